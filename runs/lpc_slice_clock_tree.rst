Slice clock tree
================

The tree is built by ``flow/lpc_slice/cts.tcl`` on the legalized slice, with clock wires estimated on M5
(``set_wire_rc -clock -layer M5``, 19 ohm/um against the platform's 51) and BUFx4, BUFx8 and BUFx12 in LVT,
with BUFx12 at the root. LVT buffers are the faster flavour, and BUFx12 keeps the slew on the long branches
that the SRAM row forces between the bottom row, the two side columns and the two channels. The eight SRAM
clock pins are disconnected before the tree is built. The stage then re-reads the SDC with
``clock_tree_built`` set, so that the port delays count from the registers' mean arrival, and repairs setup
at the slow corner and hold at the fast one with both loaded (hold margin 10 ps).

The runs were development runs on the RTL of the freeze (347e525), with flow scripts that were not yet
committed. The stage and this record were committed together in 6cd01b4, and the script version of each run
was not recorded. The figures below are insertion delays of the 5,467 registers, measured as sign-off does
(midway between early and late arrival, clock gates and SRAMs left out), and clock slew at the registers'
clock pins at the typical corner, where the specification allows 60 ps. All were read after a quick global
route of each variant on the same placed database.

.. list-table::
   :header-rows: 1

   * - variant
     - insertion at SS, min / mean / max (ps)
     - clock pins over 60 ps at TT (worst)
     - note
   * - clusters of up to 50 sinks, 60 um
     - 335 / 393 / 452
     - 511 (141 ps)
     - leaf buffers drive 50 flops
   * - default clusters
     - 339 / 379 / 438
     - 104 (142 ps)
     - gated branches of ``u_pending`` and ``u_pipe``
   * - default, then ``repair_clock_nets -max_wire_length 40``
     - 381 / 438 / 531
     - 6 (63 ps)
     - slew mended, skew and insertion worse
   * - default, one gate copy each 40 um square
     - 346 / 389 / 461
     - 2 (217 ps)
     - two registers left on a trunk net
   * - gate copies and stray registers moved (chosen)
     - 343 / 389 / 441
     - 0 (27 ps)
     -

Cause
-----

Synthesis gives one ICGx1 to each bank of enabled registers, and some banks are spread over the whole
slice. One pending-table entry, for example, has fields in the west column beside data SRAM 0 and in the
channel east of data SRAM 1::

    Net clknet_2_1_0_u_pending/_3562_ global route wire length: 137.94um
     clkbuf_2_1_0_u_pending/_3562_/Y output (BUFx12_ASAP7_75t_L) (66, 81)
     u_pending/ops_q[1][163]$_DFFE_PP_/CLK input (SDFHx1_ASAP7_75t_L) 0.38-0.49 (18, 110)
     u_pending/ops_q[1][174]$_DFFE_PP_/CLK input (SDFHx1_ASAP7_75t_L) 0.38-0.49 (75, 110)

The tree builder puts every gate on a short tree of its own and gives each gate's registers an H-tree from
the gate, so such a branch ends in leaf wires of 140 um, with 100 to 140 ps of slew at the typical corner.
The tree builder also left two ungated registers on trunk nets, 60 um and more from their driver
(``req_fields_q[26]`` at 217 ps).

Fix
---

Before the tree is built, every gate is swapped to ICGx4 and copied into each 40 um square that holds some
of its registers, each copy placed amid them with the same clock, enable and test enable (99 copies for 46
gates). After the tree, registers left on a trunk net move to the nearest ungated leaf. The enables now drive
several gates, which cost setup on the gating checks before repair (-252 ps at placement) but not after it.

Each SRAM gets its own BUFx12 beside its clock pin, because the pin loads 25 fF. Hung on the net that feeds
the nearest leaf buffer, tag SRAM 0 was clocked at 512 ps against the registers' 376 ps, and hold repair
inserted 4,422 buffers, mostly at SRAM inputs (50 ps of hold in their models). The buffer's input now walks
up the tree until the SRAM comes before the registers' mean arrival, and takes the nearest of those nets::

    SRAM clock: g_sram\[0\].u_tag/u_macro on clknet_3_2_0_clk_regs, nearest leaf 88.9 um away, 395.6 ps against the registers' 400.9 ps
    SRAM clock: g_sram\[1\].u_tag/u_macro on clknet_5_6_0_clk_regs, nearest leaf 47.7 um away, 416.1 ps against the registers' 400.9 ps

With that, hold repair in the stage inserted 3,379 buffers. Most of them sit on scan paths, where a chain
link between registers of different leaves has no logic to absorb the skew.

Not checked
-----------

The variants were compared on global-route estimates, not on extracted wires. Skew between gated and
ungated registers stays large (about 100 ps at SS), which the port skew check may not accept; the final
figures are in the routed run's record.
