Top sign-off runs
=================

make signoff at c5fd8d5: the final layout after the fourth ECO
--------------------------------------------------------------

What was judged: the top's ``final.odb`` of ``make signoff`` in the second clone (``runs/make_signoff.rst``),
whose stages up to fill are those of the first clone and whose ECO keeps the detailed route on M2 to M7
and gives the incremental global route every track (``runs/lpc_top_eco.rst``, fourth run). In that
``make signoff`` the step took 2,015 s::

    SIGNOFF FAIL lpc_top (not signed off): 20 passed; failed: clocks; open: routing, ir, drc, lvs, slack,
    electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The one failure was a pending row with nothing under it::

    fail pending/port_skew/func/SS/clk: nothing fails under the pending row lpc_top:clocks:port_skew/func/SS/clk: remove the row

The rows were brought up to this run (981c22c) and the run repeated on the same build
(``make SIGNOFF_BUILT=1 top-signoff``, same command with ``--record``)::

    SIGNOFF OPEN lpc_top (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical,
    levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The open items, with the tool's lines::

    fail setup/func/SS: -0.20602 ns (at least 0), u_rail_seq.g_clamp[4].open_q$_DFF_P_/QN to u_axi.wq_entry[2][88]$_DFFE_PP_/D; 50 of 12580 endpoints miss, by 3.442 ns in all
    fail slew/func/SS: 441 pins over; worst u_reg_port.u_reg_rst_sync.meta$_DFF_PN0_/D 28.34 ns (at most 0.32), u_reg_port.u_reg_rst_sync.meta$_DFF_PN0_/SETN 28.34 ns (at most 0.32)
    fail slew/func/TT: 90.273 ps (at most 60), u_axi.pick_err_q$_DFFE_PP_/CLK; 80 of 5670 pins over
    fail drop/VDD: 2.5836 % (at most 1.8), 18.1 mV at u_axi.u_fill_hi.u_macro (203.548, 252.384)
    fail drop/VSS: 2.325 % (at most 1.8), 16.3 mV at u_slice2 (99.684, 372.033)
    fail drop/VDD_PC: 2.7507 % (at most 1.8), 19.3 mV at u_slice2 (99.684, 372.417)
    fail shorts: 2 shorts: VDD to scan_in[10], _10710_ to net3585 to net3623 to net3626
    fail shorts: 6 shorts: VDD to scan_in[10] on M6 at 0.553 238.480 um, net3626 to net3628 on M7 at 187.344 198.160 um, net3585 to net3626 on M7 at 187.344 294.128 um, ... and 1 more
    fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (0.55, 238.46) in lpc_top, (0.55, 238.50) in lpc_top; stock blocks have none
    fail rule/M7.S.1: 26 of 'Min. horizontal spacing between M7 : 32nm' at (187.20, 362.63) in lpc_top, (187.20, 362.63) in lpc_top, (187.20, 258.49) in lpc_top and 23 more; stock blocks have none
    fail lpc_slice: .../signoff/lpc_slice/report.json says OPEN [open: listed at the block's level]

The slew lines repeat for TT and FF and in shift mode (240 and 209 pins). The routing check also listed
shorts and spacing markers on M4 to M7 at the slices' west and east pin edges (x = 12.0 to 12.4 and
187.2 to 187.4 um; 126 markers in all). Against the run at 10e1509: setup at SS from -1,132.9 to -206.0 ps,
TT and FF now pass, the M8 wires and their markers are gone (no net above M7), capacitance passes, port
skew passes; new are the M7 spacing markers and shorts between top nets at the slice's east edge, where
the route now stays below M8.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -206.0 / +115.2 / +174.8 ps
   * - hold slack, func and shift, SS / TT / FF
     - +25.7 / +15.4 / +4.8 ps
   * - setup slack, shift, SS / TT / FF
     - +1,006.8 / +1,041.0 / +1,059.5 ps
   * - clock arrival at the top's registers, clk, SS / TT / FF
     - 591.3 / 453.7 / 374.5 ps
   * - clock skew, port skew, clock slew (TT)
     - 123.4 ps, 56.8 ps, 90.3 ps
   * - cells (slices and buffers aside), placed cells, registers
     - 24,659 (at most 36,000), 36,343, 5,670
   * - utilization of the top's core (macros included)
     - 71.7%
   * - wire length
     - 736,034 um (M7 240,086 um, M3 220,507 um)
   * - power at TT, workload
     - 200.2 mW (slices 4 x 39.88 mW and regfiles in the 182.0 mW of macros; regfiles estimate)
   * - DRC deck
     - 258 rules on 273 of 1,364 windows; 28 markers

Project scripts, flat timing and IR maps in the same make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Own scripts, each PASS: ``scan-sim`` (29 chains, lengths 49 to 1,403, ones, random and four-state, 0
failed, 295 s), ``reset-sim`` (27 s), ``rail-off-sim`` (13,506 cycles, 4,180 requests accepted and
answered, 0 response mismatches; 0 cycles with unknown always-on state, 0 with unknown ports, 0 link
errors; 606 s), ``bist-sim`` (235 s), ``clamp-check`` and ``cell-check``.

``flat-timing`` (404 s for the four runs)::

    func SS:  setup worst -231.7 ps, total -3666.4 ps; hold worst 25.7 ps     FAIL: setup slack -231.7 ps
    func FF:  setup worst 157.9 ps;  hold worst 2.6 ps                        pass
    shift SS: setup worst 1006.8 ps; hold worst 25.7 ps                       pass
    shift FF: setup worst 1059.5 ps; hold worst 2.6 ps                        pass

Flat setup at SS reads 25.7 ps worse than the top's run through the slice's view, and flat hold at FF
2.2 ps worse; both would be margins to keep in the next round.

``ir-maps``::

    lpc_top VDD: 1288257 points, worst 18.08 mV (2.58%) at u_axi.u_fill_hi.u_macro (203.5, 252.4) um
    lpc_top VDD_PC with slices: 1229700 points, 4 block copies pasted, worst 24.39 mV (3.48%) at u_slice2/delaybuf_12_clk (39.3, 436.1) um
    lpc_top VSS with slices: 2517957 points, 4 block copies pasted, worst 19.79 mV (2.83%) at u_slice2/clkbuf_sram_0 (39.0, 435.8) um
    lpc_slice VDD: 307425 points, worst 5.14 mV (0.73%) at delaybuf_12_clk (27.3, 125.0) um
    lpc_slice VSS: 307425 points, worst 3.51 mV (0.50%) at clkbuf_sram_0 (27.0, 124.7) um

make signoff at 10e1509: the final layout after the first whole ECO
---------------------------------------------------------------------

What was judged: the top's ``final.odb`` of ``make signoff`` in the clean clone (``runs/make_signoff.rst``),
after the ECO with every wire routed again (``runs/lpc_top_eco.rst``, second run), with the slice views,
netlist, SPEF and GDS of the same run. The step ran ``signoff run signoff/lpc_top.toml --record -j 8 --out
build/signoff/lpc_top -D slice_views=build/lpc_slice/views`` and took 2,919 s::

    SIGNOFF FAIL lpc_top (not signed off): 20 passed; failed: slack, clocks; open: routing, ir, drc, lvs,
    electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Passed: size, structure, design, equiv, bench, crossings, coverage, gatesim, rtl, placement, mutants, grid,
power, macros, parasitics, corners, exceptions, constrained, sdc, goals. Structure and crossings pass on
the final layout with the constant outputs, unread inputs and crossings that ``signoff/lpc_top.toml``
lists. Slack and clocks failed because three misses had no pending row and the hold row had gone stale;
``signoff/pending`` was brought up to this run afterwards (8061f58), and the run was not repeated with it.

The tool's lines for each miss::

    fail setup/func/SS: -1.1329 ns (at least 0), u_reg_port.xfer_addr[2]$_DFFE_PP_/QN to u_reg_port.read_hold[16]$_DFFE_PP_/D; 168 of 12580 endpoints miss, by 48.7 ns in all
    fail setup/func/TT: -0.7907 ns (at least 0), u_reg_port.xfer_addr[2]$_DFFE_PP_/QN to u_reg_port.read_hold[16]$_DFFE_PP_/D; 69 of 12580 endpoints miss, by 16.29 ns in all
    fail setup/func/FF: -0.56935 ns (at least 0), u_reg_port.xfer_addr[2]$_DFFE_PP_/QN to u_reg_port.read_hold[16]$_DFFE_PP_/D; 49 of 12580 endpoints miss, by 6.027 ns in all
    fail pending/hold/*/FF: nothing fails under the pending row lpc_top:slack:hold/*/FF: remove the row
    fail port_skew/func/SS/clk: 0.058823 ns (at most 0.0588), u_link_pipe.stage1_south[77]$_DFF_P_/CLK at 0.5333, mean 0.5922; 2 of 1308 port registers over
    fail slew/func/TT: 90.308 ps (at most 60), u_axi.pick_err_q$_DFFE_PP_/CLK; 80 of 5670 pins over
    fail slew/func/SS: 617 pins over; worst u_reg_port.u_reg_rst_sync.meta$_DFF_PN0_/D 28.61 ns (at most 0.32)
    fail capacitance/func/SS: 12 pins over; worst g_slice_edge[2].u_iso_rd_line.g_bit[30].u_clamp/Y 105.5 fF (at most 92.16), wire11779/Y 103.7 fF (at most 92.16)
    fail drop/VDD: 2.5854 % (at most 1.8), 18.1 mV at u_axi.u_fill_hi.u_macro (203.548, 252.384)
    fail drop/VSS: 2.3254 % (at most 1.8), 16.3 mV at u_slice2 (99.684, 372.033)
    fail drop/VDD_PC: 2.7507 % (at most 1.8), 19.3 mV at u_slice2 (99.684, 372.417)
    fail shorts: 1 shorts: VDD to VDD_PC to VSS to fill_data[74]
    fail top_layer: 17 nets above M7: fill_data[74] on M8 at 187.536 244.996 um, net10839 on M8 at 187.536 379.476 um, ... and 12 more
    fail shorts: 25 shorts: VDD to net2376 on M3 at 189.613 321.840 um, VDD to scan_out[5] on M6 at 0.553 103.251 um, VDD to scan_in[10] on M6 at 0.553 238.480 um, ... and 20 more
    fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (0.55, 238.46) in lpc_top, (0.55, 238.50) in lpc_top; stock blocks have none
    fail rule/M8.L.1: 37 of 'Minimum feature length of M8 : 40nm' at (187.56, 271.64) in lpc_top, ... and 34 more; stock blocks have none
    fail rule/M8.S.1: 42 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (187.44, 274.96) in lpc_top, ... and 39 more; stock blocks have none
    fail lpc_slice: .../signoff/lpc_top/report.json says OPEN [open: listed at the block's level]

The ``lpc_slice`` line is quoted as first recorded, with the build folder's path shortened. It names the
top's report where the run at c5fd8d5 names the slice's, and the run's log is not kept, so the path could
not be checked. The slew and capacitance lines repeat for TT and FF and for shift mode. The routing check
also listed end-of-line and spacing markers on M3, M6 and M8 at the slices' east edge (x = 187.4 um), 73
in all.

Diagnosis:

- Setup: the ECO's incremental global route led 32 nets round the slice column (``runs/lpc_top_eco.rst``);
  the routed layout before the ECO read -93.6 ps on the flow's extraction.
- M8: the ECO's detailed route put 17 nets on M8 beside the slices' east and west edges, where the M8
  straps run: the LVS short, the M8 DRC markers and most router markers. The route stage's layout of the
  previous build had none (its run is below).
- Slew: one TIEHIx1 drives a constant-one net of 290 pins (the synchronizers' set pins, the regfiles'
  write masks and 33 buffers, net ``_23738_`` in the netlist). The flow never splits tie fanout.
- Clock slew and port skew: 80 clock pins of ``u_axi`` at 90.3 ps at TT, and two link-pipe registers
  59 ps early against the 58.8 ps limit.
- IR: the new grid (``runs/lpc_top_power_grid.rst``) brought VDD from 11.2% to 2.59%; the regfiles still
  draw from VDD bumps 100 um apart.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -1,132.9 / -790.7 / -569.3 ps
   * - hold slack, func and shift, SS / TT / FF
     - +25.4 / +15.5 / +2.2 ps
   * - setup slack, shift, SS / TT / FF
     - +1,008.6 / +1,043.1 / +1,061.9 ps
   * - clock arrival at the top's registers, clk, SS / TT / FF
     - 592.2 / 454.5 / 375.2 ps
   * - clock skew, port skew, clock slew (TT)
     - 128.9 ps, 58.8 ps, 90.3 ps
   * - cells (slices and buffers aside)
     - 24,659 (at most 36,000)
   * - die, core and cell area
     - 133,086 um2, 132,637 um2, 5,050 um2 (top cells only)
   * - wire length
     - 754,360 um
   * - power at TT, workload
     - 200.2 mW (each slice counted at its own run's 39.88 mW; regfiles estimate)
   * - DRC deck
     - 258 rules on 273 of 1,364 windows

Project scripts in the same make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final netlists and databases of this build (``build/signoff/summary.txt``), each step PASS:

- ``scan-sim``: 29 chains, lengths 49 to 1,403, patterns ones, random and four-state (1,915, 1,915 and
  1,467 clocks), 0 failed (393 s).
- ``reset-sim``: RTL, and the netlist with both resets and each alone, PASS (41 s).
- ``rail-off-sim``: PASS (751 s); ``bist-sim``: PASS (396 s).
- ``clamp-check`` (43 s) and ``cell-check`` (23 s): PASS.

Flat timing
~~~~~~~~~~~

``flat-timing`` in the same make signoff (both final netlists, each slice copy's SPEF by path; 209,927 leaf
cells; 558 s for the four runs)::

    func SS:  setup worst -1132.9 ps, total -49794.2 ps; hold worst 25.4 ps     FAIL: setup slack -1132.9 ps
    func FF:  setup worst -569.3 ps, total -6049.6 ps;   hold worst 2.2 ps      FAIL: setup slack -569.3 ps
    shift SS: setup worst 1008.6 ps; hold worst 25.4 ps                         pass
    shift FF: setup worst 1061.9 ps; hold worst 2.2 ps                          pass

Each run reported ``parasitics: 0 drivers without, 0 partly without, 2118 without loads``. The worst
flat setup equals the top's sign-off run. Into the slices, the worst setup paths are the fill data::

    max_delay/setup group clk
    u_slice3/fill_data_q[77]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1712.6 2176.9 -464.3 (VIOLATED)
    u_slice2/fill_data_q[77]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1708.1 2079.0 -370.9 (VIOLATED)
    u_slice3/fill_data_q[108]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1712.1 2021.9 -309.8 (VIOLATED)

(``fill_data[77]`` and ``fill_data[108]`` are among the nets that the ECO's global route lengthened.) The
shift-mode hold misses of the previous build (-36.2 ps at the slices' scan inputs) are gone. Which change
removed them was not isolated: this build has new slice views, a new top placement and tree, and the ECO's
hold repair.

IR maps
~~~~~~~

``ir-maps`` in the same make signoff drew the five maps in ``doc/images``. The two slice maps there are
still this run's. The top maps were replaced by later runs, last by those of the build at c9cd609
(``runs/lpc_top_ties_clocks.rst``)::

    lpc_top VDD: 1288257 points, worst 18.10 mV (2.59%) at u_axi.u_fill_hi.u_macro (203.5, 252.4) um
    lpc_top VDD_PC with slices: 1229700 points, 4 block copies pasted, worst 24.39 mV (3.48%) at u_slice2/delaybuf_12_clk (39.3, 436.1) um
    lpc_top VSS with slices: 2517957 points, 4 block copies pasted, worst 19.79 mV (2.83%) at u_slice2/clkbuf_sram_0 (39.0, 435.8) um
    lpc_slice VDD: 307425 points, worst 5.14 mV (0.73%) at delaybuf_12_clk (27.3, 125.0) um
    lpc_slice VSS: 307425 points, worst 3.51 mV (0.50%) at clkbuf_sram_0 (27.0, 124.7) um

The maps with slices add each slice copy's own drop to the top's at its place, so they read higher than
the top's own run (2.75% VDD_PC, 2.33% VSS), which stops at the slice pins.

Earlier run: the routed layout before the ECO (previous build)
--------------------------------------------------------------

What was judged
~~~~~~~~~~~~~~~

The top's ECO stage had not finished (``runs/lpc_top_route.rst``), so the first whole sign-off run of the
top judged the routed and filled database before the ECO. In a separate work tree at commit d7cd851,
``6_fill.odb`` of ``make top-final`` (stages to detailed route at commit 5a07a08, 103 router violations after
pass 24) was taken as ``final.odb``, and the committed stages wrote the netlist, DEF, SPEF and GDS
(``make -o build/lpc_top/final.odb build/lpc_top/final.gds``, with the GDS fix of fe0e27d). The slice
views, netlist and GDS in it are those of the slice's first sign-off build (flow scripts of 6098474), for
which the top was placed and its tree balanced. The slice rebuilt from an empty build with the flow of
3f1d847 (``runs/lpc_slice_signoff.rst``, second run) was not used at the top.
The floorplan of that build is the one before 8ded336 (die-edge pins on the rails' tracks).

``signoff run signoff/lpc_top.toml --out build/signoff/lpc_top -D slice_views=build/lpc_slice/views``
took 1,769 s::

    SIGNOFF FAIL lpc_top (not signed off): 19 passed; failed: structure, crossings, routing, ir, drc, lvs,
    slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, equiv, bench, placement, coverage, gatesim, rtl, parasitics, grid, corners,
mutants, power, macros, exceptions, constrained, sdc, goals. Every miss is a row of ``signoff/pending``.

Misses, with the tool's lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    fail constant_output: 52 constant outputs not listed under [[allow]] what = "constant_output": axi_araddr[0], axi_araddr[1], axi_araddr[2], axi_araddr[3], axi_arburst[0] and 47 more
    fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": axi_rlast, reg_wdata[10], reg_wdata[11], reg_wdata[12], reg_wdata[13] and 23 more
    fail unlisted/func: 431 crossings with no [[crossing]] entry: rail_good (asynchronous) to u_rail_seq.u_rail_good_sync.meta (clk), reg_rst_n (asynchronous) to u_reg_port.u_reg_rst_sync.rst_out_n (reg_clk), rst_n (asynchronous) to u_rst_sync.rst_out_n (clk) and 11 more.
    fail slew/func/SS: 711 pins over; worst u_reg_port.u_reg_rst_sync.meta$_DFF_PN0_/D 22.15 ns (at most 0.32)
    fail port_buffers: 54 ports meet logic with no buffer or pad between: axi_arready, coh_req_valid, coh_rsp_ready, reg_ack, reg_rst_n and 49 more
    fail setup/func/SS: -0.15697 ns (at least 0), u_reg_port.xfer_addr[2]$_DFFE_PP_/QN to u_reg_port.read_hold[18]$_DFFE_PP_/D; 178 of 12580 endpoints miss, by 5.449 ns in all
    fail hold/func/FF: -0.003781 ns (at least 0), u_axi.r_data[25]$_DFF_P_/QN to u_axi.u_fill_lo.u_macro/wdata_in[25]; 4 of 12577 endpoints miss, by 0.008002 ns in all
    fail slew/func/TT: 80.23 ps (at most 60), u_axi.wq_entry[1][0]$_DFFE_PP_/CLK; 80 of 5670 pins over
    fail shorts: 5 shorts: fill_data[117] to g_slice_edge[0].u_iso_bist_fail.in[6] to net3572 to net3573, g_slice_edge[2].u_iso_err_line.in[25] to g_slice_edge[2].u_iso_wb_data.in[26] to net9710, _00709_ to req_operand[85], g_slice_edge[2].u_iso_rsp_data.in[53] to req_line[107] to req_line[131], g_slice_edge[1].u_iso_rsp_data.in[16] to req_valid[1]
    fail drop/VDD: 11.165 % (at most 1.8), 78.2 mV at u_axi.u_fill_lo.u_macro (203.548, 289.104)
    fail drop/VSS: 3.7677 % (at most 1.8), 26.4 mV at u_axi.u_fill_lo.u_macro (203.548, 288.72)
    fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at (0.48, 289.45) in lpc_top, (0.52, 289.45) in lpc_top, (0.52, 267.85) in lpc_top and 31 more; stock blocks have none
    fail rule/M7.S.1: 6 of 'Min. horizontal spacing between M7 : 32nm' at (187.20, 218.90) in lpc_top, (187.20, 218.90) in lpc_top, (187.20, 218.90) in lpc_top and 3 more; stock blocks have none
    fail shorts: 12 shorts: _00709_ to req_operand[85] on M4 at 11.944 409.068 um, g_slice_edge[1].u_iso_rsp_data.in[16] to req_valid[1] on M6 at 11.909 241.040 um, ...
    fail lpc_slice: no run of its own has judged this GDS; see 'signoff help levels'
    error run: runs/signoff.csv has no row for lpc_top: run once with --record, and commit it

The routing check listed M6 shorts, end-of-line and spacing markers and M2 to M5 shorts at x = 11.9 to
12.35 um and 187.2 to 187.4 um, the slices' west and east pin edges, and M7 spacing to VSS at the east edge.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -157.0 / +123.9 / +176.1 ps
   * - hold slack, func, SS / TT / FF
     - +11.5 / +3.3 / -3.8 ps
   * - setup slack, shift, SS
     - +1,029.3 ps
   * - clock latency (SS), skew, port skew, clock slew (TT)
     - 629.0 ps, 111.9 ps, 48.2 ps, 80.2 ps
   * - placed cells, cell area without macros, utilization
     - 34,433, 4,894 um2, 71.6%
   * - router violations (sign-off's count), DRC violations (deck on 273 of 1,364 windows)
     - 108, 40 (153,239 markers in 17 rules that stock blocks break too, not judged)
   * - static IR, VDD / VSS / VDD_PC (limit 1.8%)
     - 11.2% / 3.8% / 0% (0 mV at ``u_slice3``; why VDD_PC reads no drop was not looked into)
   * - power at TT on the workload run
     - 39.8 mW, of which the regfiles 22.4 mW (estimate)

Readings
~~~~~~~~

- The shorts at the slices' edges are the router's unfinished work: the abstract of the slice is one M1 to
  M6 obstruction with 0.069 um M6 pins at its edge, and the router dropped vias just inside it. LVS finds
  five of them to be real shorts in the merged GDS.
- The M4.S.2 markers at x = 0.48 to 0.52 um are the die-edge pins on the rails' tracks; the floorplan of
  commit 8ded336 keeps them off, and was not yet in this build.
- The 22 ns slew is on the ``reg_rst_n`` net, which the flow leaves without a port buffer; 54 ports meet
  logic directly. The top flow has no ``buffer_ports`` step yet.
- The IR drop is worst at the regfile ``u_axi.u_fill_lo``, which the regfile macro grid joins from its M4
  rails to the M5 straps only.
- ``levels`` fails because the slice's own run of this GDS was in another folder; ``make signoff`` runs both
  levels into one folder. ``record`` has no top row, since this is not the committed final database.

Project scripts on the same layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same work tree, on the same netlists and databases (slice: first sign-off build):

- ``make scan-sim``: 29 chains, lengths 49 to 1,403, patterns ones, random and four-state, 0 failed, PASS
  (349 s).
- ``make bist-sim``: PASS (compile 20 s, simulation 306 s).
- ``make rail-off-sim``: ``0 cycles with unknown always-on state (0 bits), 0 with unknown ports, 0 link
  errors``, NETSIM PASS (714 s).
- ``make clamp-check``: 1,348 clamps, each slice 337 outputs with 337 clamps, 0 unclamped, 0 in series;
  every cell on its rail; PASS. ``make clamp-check-case`` failed on its bad case as it should.
- ``make cell-check``: SLVT share 0%, 10 channels, widest 11.99 um; PASS. ``make cell-check-case`` failed on
  its bad case as it should.
- ``make reset-sim`` (RTL and the synthesized top): PASS.

Flat timing
~~~~~~~~~~~

``make flat-timing SIGNOFF_SLICE=...`` in the same work tree, with the top's sign-off folder of this run
and the slice's first sign-off folder (both netlists, each slice copy's SPEF by path; 201,029 leaf cells;
374 s for the four runs). Every run failed, and the target failed with them::

    func SS:  setup worst -157.0 ps, total -11280.3 ps; hold worst 21.9 ps        FAIL: setup slack -157.0 ps
    func FF:  setup worst 180.5 ps;  hold worst -3.8 ps, total -7.8 ps             FAIL: hold slack -3.8 ps
    shift SS: setup worst 1029.3 ps; hold worst -36.2 ps, total -393.2 ps          FAIL: hold slack -36.2 ps
    shift FF: setup worst 1087.1 ps; hold worst -20.9 ps, total -557.4 ps          FAIL: hold slack -20.9 ps

Each run reported ``parasitics: 0 drivers without, 0 partly without, 2054 without loads``. The func
figures equal the top's own sign-off run. The shift misses are new: they are the paths from the top's
``scan_in`` ports through the top into each slice's first scan flop, which the top's run, timing the slice
through its Liberty view, passed (hold +11.5 ps at SS)::

    min_delay/hold group slice_clk0
    u_slice0/req_line_q[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  779.5  743.3  -36.2 (VIOLATED)
    u_slice0/req_line_q[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  780.5  748.1  -32.5 (VIOLATED)
    u_slice0/req_fields_q[19]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  785.9  755.5  -30.4 (VIOLATED)

So the slice's view hides about 50 ps of hold on its scan inputs in shift mode; the next round repairs
those paths at the top with flat timing as the judge, or gives the slice's scan inputs hold margin inside.

IR maps
~~~~~~~

``make ir-maps`` drew the five maps then in ``doc/images``, since replaced by later runs (above), from the
voltage files of the two sign-off runs (the slice's is its first build)::

    lpc_top VDD: 1291998 points, worst 78.16 mV (11.17%) at u_axi.u_fill_lo.u_macro (203.5, 289.1) um, colours 0 to 12.6 mV
    lpc_top VDD_PC with slices: 1242512 points, 4 block copies pasted, worst 3.25 mV (0.46%) at u_slice0/clkbuf_sram_0 (39.0, 159.6) um, colours 0 to 16.8 mV
    lpc_top VSS with slices: 2534510 points, 4 block copies pasted, worst 26.37 mV (3.77%) at u_axi.u_fill_lo.u_macro (203.5, 288.7) um, colours 0 to 16.8 mV
    lpc_slice VDD: 310628 points, worst 3.25 mV (0.46%) at clkbuf_sram_0 (27.0, 125.0) um
    lpc_slice VSS: 310628 points, worst 3.38 mV (0.48%) at clkbuf_sram_0 (27.0, 124.7) um

On the top's VDD map nearly the whole always-on area is over the 1.8% scale, not only the regfile; only the
north strip reads below it. The VDD_PC map shows the slices' own drop and no drop from the top (the top's
VDD_PC check read 0 mV), which was not looked into.
