Top ECO convergence: crossing bound, link runs, detoured nets
=============================================================

The first ECO round on the routed top in the 566.19 um outline (development build at 7d74a06,
`lpc_top_global_route_regions <lpc_top_global_route_regions.rst>`__) left setup at -20.4 ps, hold at
-8.0 ps and 170 pins over the slew limit. We read its database and the route's before it to find why the
round did not close, and changed the flow at each cause.

Register port read across from reg_clk
--------------------------------------

The worst path before and after the round ran from ``u_reg_port.xfer_addr[4]`` (``reg_clk``) through the
read multiplexer to ``u_reg_port.read_hold[13]`` (``clk``), under a ``max_delay`` of one ``clk`` period.
The multiplexer's gates were placed from y = 484 um down to y = 189 um and back up to 415 um, along the
column beside the slices, so two of its nets carry 70 to 75 fF.

The transfer fields are loaded at the ``reg_clk`` edge that raises ``req_out`` and are read only under
``perform``, which follows the second stage of the request synchronizer. The first ``clk`` edge that can
take ``req_out`` therefore comes two periods before the edge that loads ``read_hold`` or a command
register. The fields' paths are now bounded to two periods less 352 ps (2,000 ps) for the skew between the
synchronizer's first stage and the registers that capture them. Every other path from ``reg_clk`` to
``clk`` keeps one period. The crossing entry in ``signoff/lpc_top.toml`` gives the same reason.

On the route's SPEF, read with the new SDC, the 14 field registers match the exception and the worst
field path reads +670.8 ps (required 1,975.8 ps, arrival 1,305.1 ps). The worst path of the design is then
``u_slice3`` to ``u_axi.rq_entry[12][31]`` at -64.3 ps.

Slew misses that the round left
-------------------------------

Of the 170 pins over 320 ps after the round, 127 were already over it on the route's SPEF, and 43 were
not (31 of them above 250 ps before). The worst, ``wire5187/A``, read 876 ps before and 870 ps after.

We opened ``6_fill.odb`` as the round does (wires dropped, a new global route, the route's SPEF read after
it, the parasitics source set to global routing, an incremental route started) and ran its
``repair_design``:

.. list-table:: Slew at the slow corner in the probe session (ps)
   :header-rows: 1

   * - pin
     - SPEF
     - after repair_design
   * - ``wire5187/A``
     - 876.3
     - 876.3
   * - ``place2685/A``
     - 804.1
     - 804.1
   * - ``wire4655/A``
     - 735.1
     - 320.0
   * - ``place3933/A``
     - 706.6
     - 706.6

The repair found 252 slew violations against the 471 pins that the SPEF gives, and left the rest. It
judges each net on its new global route. The round then restores the global route stage's guides to every
net whose pins did not change, and those guides lead such nets round the column beside the regfiles.
``net4655`` has 96 um between its pins; its guides hold 162 um of M7, 71 um of M5, 67 um of M4 and 48 um
of M6, and its route in the round 143, 69, 59 and 32 um with 120 vias. The route follows the guides, so the
net came out as before.

Link runs
---------

46 of the violators are the link bus's runs from the repeater between ``u_slice1`` and ``u_slice2`` to the
stage 2 flops in the north strip, 280 um of M7. ``link_repeated_240`` reads 3,757 ohm and 66.0 fF in the
round's SPEF, 0.236 fF/um against the estimate's 0.147 (the neighbouring bits couple), and up to 545 ps of
slew at its flop. In 31 of them the round's repair had put a BUFx24 at the column end of the run, which the
router then led onto M3.

Hold
----

The hold miss left at -8.0 ps is the scan input of ``u_link_pipe.stage1_south[157]``, which hangs on
``stage1_south[156]``'s QN. That net is a link net, which repair leaves alone, so no hold buffer could go
there. The other misses (-3.3 to -1.1 ps) had been repaired to +5 ps on the estimate.

Changes
-------

- ``flow/lpc_top.sdc``: the transfer fields' bound of 2,000 ps, as above.
- ``flow/lpc_top/floorplan.tcl``: a second repeater per link bit (``link_repeater_north_*``) in the
  channel between ``u_slice2`` and ``u_slice3``, so that no run spans more than one slice. The floorplan
  check counts both sets, and its bad case still fails it.
- ``flow/lpc_top/stitch.tcl``: a scan hop buffer after every stage 1 link flop, not only after long hops
  (288 buffers), so that hold repair can delay the hop.
- ``flow/lpc_top/grt.tcl``: slew repaired 20% inside the limit at global route, for the coupling that
  extraction adds (`parasitic_gap <parasitic_gap.rst>`__).
- ``flow/lpc_top/setup.tcl``: each stage's summary line gives the slew and capacitance violations too.
- ``flow/lpc_top/eco.tcl`` and ``settings.tcl``: slew repaired 20% inside the limit, setup margin 40 ps
  and hold margin 10 ps from the round's spread (repaired endpoints moved by up to 30 ps and 8 ps), and
  every net that is still over the slew or capacitance limit after the repair keeps its new guides.

The round's script up to the route ran on the old ``6_fill.odb`` with these settings (hold margin 15 ps at
that time): the repair found 437 slew violations and inserted 343 buffers in 396 nets, 116 nets over the
limits kept their new guides, setup repair ended at +41.8 ps on its estimate, and hold repair put in 1,331
buffers, against 253 at 5 ps, which is why the hold margin is 10 ps.

Global route
------------

The top was built again from its floorplan with these changes (development worktree at 86478a6, 9 threads, the
slice's views of the empty build at 072669d). A second slew repair after timing repair was tried as well.
Started outside an incremental route, each repeater that it made routed the changed nets again at once,
and it had not got through its 39,188 nets after 25 minutes. Inside an incremental route the repair took
a few minutes (132 slew violations at 20%, 616 buffers in 407 nets), but the incremental route's end had
not finished after 17 minutes in the crowded column. It was left out, so the slew that timing repair
leaves is mended by the ECO.

.. list-table:: End of global route, estimate at the slow corner
   :header-rows: 1

   * - build
     - setup WNS
     - hold WNS
     - slew violations
     - link runs, worst slew
     - clk skew (SS)
   * - 7d74a06
     - +56.2 ps
     - +8.1 ps
     - not counted
     - 864, 227.7 ps
     - 65.4 ps
   * - this build
     - +28.5 ps
     - +10.0 ps
     - 140 (179 on the first route, 558 buffers in 382 nets)
     - 1,152, 174.9 ps
     - 44.1 ps

Setup repair started at -245.9 ps against its 120 ps margin and ended at +37.6 ps on its estimate. The
stage ended at +28.5 ps after hold repair and the incremental routes.

Detailed route
--------------

The route stage ran its twelve passes in 6,174 s (the first 35 minutes of its first pass shared six cores
with a CI trial): 46,262, 5,959, 3,359, 399, 119, 55, 38, then 2, 2, 1 and 1 violations. The stage's own
summary::

    DRC 1 violations: {slice east edge} 1
      slice east edge, Metal Spacing on M2: 1
    ROUTE 0 nets with two or more pins and no wire
    STAGE 5_route setup WNS -104.3 ps TNS -2559.6 ps, hold WNS -19.6 ps TNS -74.7 ps, 317 slew and 0 capacitance violations

.. list-table:: Route stage, extracted, slow corner for setup and fast for hold
   :header-rows: 1

   * - build
     - setup WNS / TNS
     - hold WNS / TNS
     - slew violations
     - router violations
   * - 7d74a06
     - -153.2 / -2,277.7 ps
     - -11.7 / -711.9 ps
     - 471
     - 2
   * - this build
     - -104.3 / -2,559.6 ps
     - -19.6 / -74.7 ps
     - 317
     - 1

The register port's read no longer appears among the 30 worst paths. The worst is a write-back data bit of
``u_slice1`` into the write-back buffer, ``u_rail_seq.g_clamp[4].open_q`` through the clamp
``g_slice_edge[1].u_iso_wb_data.g_bit[52].u_clamp`` (AND2x2, 64.1 fF at 533 ps of slew) and ``place2710``
(BUFx3, 52.7 fF, 363.5 ps) to ``u_axi.wq_entry[3][52]``: the same long nets in the column beside the
regfiles that the ECO's slew repair has to split. Setup lost 133 ps against the end of global route. The
worst hold misses are ``scan_in[20]``, ``scan_in[18]`` and ``scan_in[21]`` into ``u_slice3`` (-19.6 to
-9.6 ps at the fast corner).

ECO, first round
----------------

The ECO stage ran one round (``ECO_ROUNDS=1``, 5,213 s) on the routed database::

    [INFO RSZ-0034] Found 302 slew violations.
    [INFO RSZ-0038] Inserted 177 buffers in 282 nets.
    ECO round 1: 74 nets over the slew or capacitance limit after repair keep their new guides
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 141 hold buffers.
    ECO round 1: 394 cells changed, 779 nets with changed pins, 39019 nets to route again
    ECO round 1: 25811 nets with unchanged pins keep their guides
    ECO round 1: setup -104.3 ps, hold -19.6 ps, 317 slew and 0 capacitance violations before,
                 setup -3.6 ps, hold 7.8 ps, 20 slew and 0 capacitance violations after, 5213 s

Setup repair ended at +0.6 ps on its estimate, short of the 40 ps margin. Its detailed route left 15
violations after the twelfth pass (57,105, 9,654, 6,773, 2,123, 1,064, 772, 538, 408, 336, 104, 15, 15):
seven M2 spacing markers at x = 190.458 um, on the slices' east edge, and eight shorts, spacing and
cut-spacing markers on M5 to M7 and V5 at x = 207.8 to 208.3 um, y = 292 to 299 um, over the regfile
``u_axi.u_wb_hi``.

.. list-table:: ECO rounds on the 566.19 um outline, extracted
   :header-rows: 1

   * - build
     - setup WNS / TNS
     - hold WNS
     - slew violations
     - router violations
   * - 7d74a06, round 1
     - -20.4 / -109.5 ps
     - -8.0 ps
     - 170
     - 5
   * - this build, round 1
     - -3.6 / -3.6 ps
     - +7.8 ps
     - 20
     - 15

The one setup miss is the output port ``axi_wvalid``, from ``u_rst_sync.rst_out_n`` through ``_26565_``
(NOR2x2), against the port budget. No second round has run, and no sign-off run has read the full
layout.

Sign-off timing on the ECO's database
-------------------------------------

``signoff run signoff/lpc_top.toml --only timing`` read the ECO's final database (``final.odb``, the first
round's) in the development worktree, with the signoff configuration of 86478a6 (9.5 minutes)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 20 pins over; worst place3945/A 0.6132 ns (at most 0.32), wire4483/A 0.5916 ns (at most 0.32)
    FAIL  slack        48 of 49 items passed
            fail pending/setup/func/SS: nothing fails under the pending row lpc_top:slack:setup/func/SS: remove the row
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed

.. list-table:: Sign-off's timing figures, extracted by the tool
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +12.6 ps
     - +120.0 ps
     - +177.2 ps
   * - setup slack, shift
     - +872.7 ps
     - +958.6 ps
     - +1,006.4 ps
   * - hold slack, func and shift
     - +30.1 ps
     - +17.5 ps
     - +7.8 ps
   * - slew violations, func and shift
     - 20
     - 18
     - 18

Clock latency 565.2 ps, skew 60.3 ps, port skew 37.0 ps, clock slew 29.8 ps. Every setup and hold item
passes, so the pending row for setup at func SS (from the old outline) no longer matches and the slack
check fails on it alone. The flow's -3.6 ps at ``axi_wvalid`` reads +12.6 ps in sign-off's own extraction
and port budget. The run left out every group but timing (no routing, DRC, LVS, IR or function checks),
and the layout still has the ECO's 15 router violations.

With the setup row removed from ``signoff/pending`` and the slew row brought to these figures, the same
run gave::

    PASS  slack        48 of 48 items passed
    OPEN  electrical   7 of 13 items passed
    SIGNOFF PARTIAL lpc_top (not signed off): 7 passed; open: electrical; not run: lock, design, ...

Static IR on the same database
------------------------------

``signoff run signoff/lpc_top.toml --only ir`` on the ECO's database of the build at 86478a6 (the first
static IR of the top in the 216 x 566.19 um outline). The first attempt had no slice sign-off report beside
it, so the sign-off command gave each slice no power (``power/instances.tsv``: 0.0 for ``u_slice0`` to
``u_slice3``) and read VDD_PC at 0 mV; that reading is void. With the slice's sign-off run of 072669d
(SIGNOFF PASS, 39.96 mW) under ``build/signoff/lpc_slice``, as in ``make signoff``, the run gave::

    drop/VDD     1.4971 % (at most 1.8), 10.5 mV at u_axi.u_fill_lo.u_macro (206.626, 267.504)
    drop/VSS     1.721 % (at most 1.8), 12 mV at u_slice2 (101.223, 350.529)
    drop/VDD_PC  1.589 % (at most 1.8), 11.1 mV at u_slice0 (101.223, 78.657)
    pending/drop/* nothing fails under the pending row lpc_top:ir:drop/*: remove the row

Every rail of the top is inside the 1.8% in the new outline (the old outline read VDD 2.40% and VDD_PC
2.12% at c9cd609), so the IR row of ``signoff/pending`` is removed. The flat maps (``make ir-maps``) need
the sign-off run's layout group as well, and have not run on this build.
