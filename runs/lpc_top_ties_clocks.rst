Top: tie cells, regfile clocks, edge pins and bump feed points
===============================================================

The first complete sign-off of the top (``make signoff`` at c5fd8d5, ``runs/lpc_top_signoff.rst``) left
four misses whose cause was plain from its reports. Commit 8522da2 fixes them, and c9cd609 takes back an
unrelated change to the slice's abstract that 8522da2 had picked up, so the top below reads the slice
views of c5fd8d5. This record covers one development build of the top at c9cd609, from the floorplan
to the final layout, with the slice's layout, views and sign-off run of c5fd8d5 (the second clone of
``runs/make_signoff.rst``). It is not a ``make signoff`` from a clean checkout.

Causes and fixes
----------------

- One TIEHIx1 drove a constant net of 290 pins (the synchronizers' SETN pins, the regfiles' write masks
  and 33 buffers), 28.3 ns of slew at SS. The top never split tie fanout, as the slice does. The
  floorplan stage now runs ``repair_tie_fanout`` for both tie cells, which put in 36 TIELO and 289 TIEHI
  cells, one a load.
- Each regfile's two clock pins (25 fF each) were hung on the nearest flop leaf of the tree, which then
  drove about 20 flops and 50 fF; 80 clock pins of ``u_axi`` read 90.3 ps of slew at TT, against 60 ps.
  Each regfile now gets a BUFx12 leaf of its own, fed from the net that feeds that leaf.
- ``scan_in[10]`` lay on the track of a VDD M6 strap, which starts 0.03 um from the pin's end: an LVS
  short and M6.AUX.3. An M6 pin on the west or east edge now keeps its centre a strap's half width, its
  own half width and one spacing from every strap's centre. Eight of the 48 M6 edge pins had been that
  close; none is now.
- Sign-off fed each bump at one point, a square as wide as the M9 strap, so a bump reached its strap
  through 1.6 um of its length. A bump's pad is 16 um square and joins its strap along the whole 16 um,
  so the floorplan now writes nine points a bump, 1.6 um apart along the strap and centred on the bump,
  into ``[power]`` of ``signoff/lpc_top.toml`` (585 points). The floorplan check compares the table with
  the floorplan's points and fails a point outside its bump's pad (``tests/cases/top_floorplan_bad.tcl``
  moves one point 20 um along its strap and fails ``bumps_pads`` and ``bumps_config``).

With the new feed points alone, sign-off's ``ir`` check on the c5fd8d5 layout (``--only ir``) read::

    fail drop/VDD: 1.9584 % (at most 1.8), 13.7 mV at u_axi.u_fill_hi.u_macro (203.548, 252.384)
    fail drop/VDD_PC: 2.1206 % (at most 1.8), 14.8 mV at u_slice0 (99.684, 95.937)

and VSS passed, against 2.58%, 2.75% and 2.33% with one point a bump.

Stages
------

.. list-table:: Top stages, c5fd8d5 (second clone) against c9cd609 (development build), slow corner
   :header-rows: 1

   * - stage
     - c5fd8d5
     - c9cd609
   * - clk skew after the tree, SS / FF
     - 70.8 / 53.0 ps
     - 50.3 / 45.0 ps
   * - global route, setup / hold
     - +13.5 / +9.0 ps
     - +29.7 / +8.9 ps, no overflow
   * - detailed route (flow's extraction), setup / hold
     - -93.6 / -21.0 ps
     - -146.1 / -3.2 ps
   * - router violations after pass 12
     - 115
     - 93
   * - ECO: cells changed, setup / hold after it
     - 397; -206.0 / +4.8 ps
     - 416; -222.7 / +2.6 ps
   * - router violations after the ECO's pass 12
     - 110
     - 91

The route lost 176 ps against global route. The worst path before the ECO runs from
``u_rail_seq.g_clamp[7].open_q`` through the clamp ``g_slice_edge[2].u_iso_rd_line.g_bit[5].u_clamp``,
which drives 71.6 fF (594 ps of slew) from the east edge of ``u_slice2`` to ``u_axi.rq_entry`` 128 um
further south. After the ECO the worst path is a different one::

    Startpoint: u_reg_port.xfer_addr[4]$_DFFE_PP_ (reg_clk)   Endpoint: u_reg_port.read_hold[31]$_DFFE_PP_ (clk)
         2   51.3  343.2  105.8  338.5 ^ wire12139/Y (BUFx2_ASAP7_75t_L)
         1   44.7  221.1   69.3  966.5 v wire11875/Y (BUFx2_ASAP7_75t_L)
                                  -222.7   slack (VIOLATED)

Both ``wire`` cells are the ECO's repeaters. The ECO repairs on the route's SPEF, so every net that it
creates has no parasitics and the repair judges it on wire-load models (``EST-0027`` in the ECO's log):
its setup repair started from -72.3 ps, where the SPEF read -146.1 ps, and ended at +10.5 ps. The
routed repeaters then drive 45 to 51 fF from BUFx2 cells.

Sign-off
--------

``make SIGNOFF_BUILT=1 top-signoff`` on this build ended ``SIGNOFF FAIL`` only on the pending row for
clock slew at TT, which now passes::

    fail pending/slew/*/TT: nothing fails under the pending row lpc_top:clocks:slew/*/TT: remove the row

With the rows brought up to this run, the repeated run read:

::

    SIGNOFF OPEN lpc_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, electrical,
    levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.22272 ns (at least 0), u_reg_port.xfer_addr[4]$_DFFE_PP_/QN to u_reg_port.read_hold[31]$_DFFE_PP_/D; 240 of 12580 endpoints miss, by 7.658 ns in all
    fail slew/func/SS: 230 pins over; worst _35909_/A1 0.8246 ns (at most 0.32)
    fail drop/VDD: 2.3964 % (at most 1.8), 16.8 mV at clock_regfile_0 (198.288, 267.3)
    fail drop/VDD_PC: 2.1206 % (at most 1.8), 14.8 mV at u_slice0 (99.684, 95.937)
    fail shorts: 5 shorts: VDD to net2394, net11805 to net4769, fill_data[125] to net3793, net3950 to net3955 to net4425, net3952 to net3957
    fail rule/M7.S.1: 8 of 'Min. horizontal spacing between M7 : 32nm' at (187.20, 317.17) in lpc_top ...

Setup at TT and FF passes (+117.4 and +241.0 ps), hold passes at every corner in both modes (+30.4,
+16.2 and +2.6 ps), and every clock item passes (port skew 45.7 ps at SS, clock slew 29.5 ps at TT).
Power at TT is 200.05 mW.

Against c5fd8d5: the tie net and the clock slew misses are gone, VSS passes and VDD_PC reads 2.12% (was 2.75%), the LVS
short at ``scan_in[10]`` and the M6.AUX.3 markers are gone. New or worse: setup (-222.7 ps), VDD drop
(2.40%, now worst at the new buffer ``clock_regfile_0`` beside the regfiles), three more LVS shorts on M7
at the slices' east edge and one to VDD on M3 at (189.6, 184.1 um), and M6 spacing (not a short) between
``scan_in[10]`` and ``scan_out[21]`` and the VDD straps' ends at x = 0.55 um, so the pin clearance is not
yet enough for the router's wire beside a 0.288 um strap.

Project scripts and flat timing
-------------------------------

On this build's final netlists, with the slice's of c5fd8d5: ``scan-sim``, ``reset-sim``,
``rail-off-sim``, ``bist-sim``, ``clamp-check``, ``cell-check`` and ``ir-maps`` pass. The IR maps in ``doc/images`` are now
this build's::

    lpc_top VDD: 1288729 points, worst 16.77 mV (2.40%) at clock_regfile_0 (198.3, 267.3) um
    lpc_top VDD_PC with slices: 1229700 points, 4 block copies pasted, worst 19.98 mV (2.85%) at u_slice0/delaybuf_12_clk (39.3, 159.6) um
    lpc_top VSS with slices: 2518429 points, 4 block copies pasted, worst 15.41 mV (2.20%) at u_slice2/clkbuf_sram_0 (39.0, 435.8) um

Flat timing (``flat-timing``) fails func at both corners and passes shift::

    mode func, corner SS:  setup worst -222.7 ps, hold worst 7.8 ps
    mode func, corner FF:  setup worst 129.1 ps, hold worst -32.4 ps, total -3840.7 ps
    mode shift, corner SS: setup worst 1050.8 ps, hold worst 13.0 ps
    mode shift, corner FF: setup worst 1095.7 ps, hold worst 2.6 ps

The hold miss at FF is on input ports, worst ``axi_rdata[6]`` to ``u_axi.r_data[6]``, whose input delay
refers to a mean clock arrival of 308.6 ps in the flat netlist, where the capture flop is clocked at
432.9 ps. The SDC's reference is the mean arrival at the clock's registers, and in the flat netlist
that mean takes in the slices' registers. The top's tree balances each slice's clock pin against the
view's insertion delay, the slice's latest register, so the slices' registers arrive earlier than the
top's and pull the mean down. The top's own sign-off, which sees the slices through their views, reads
+2.6 ps at FF. Paths into the slices' scan inputs also miss hold by up to 10.9 ps in func mode at FF.

Left open
---------

- Setup: the ECO's repair on wire-load models. A second ECO round on the extracted result, or
  parasitics estimated for the new nets, was not tried.
- The router's via stacks from M7 into the slices' pin pockets at the slice edges, and M7 tracks 2 nm
  from the VSS M7 strap at the east edge, give the shorts and spacing there. A band of M7 obstruction
  along the slices' pin edges was tried on global route only: no M7 guide then stays in the edge
  columns. No detailed route was run with it.
- IR: an M7 net order of VDD_PC, VSS, VDD and M7 VDD and VSS straps in the regfile grid read VDD 1.56%,
  VDD_PC 1.52% and VSS 1.70% in OpenROAD's grid analysis on the c5fd8d5 global-route database (the same
  set-up read sign-off's figures on that layout exactly). Not routed or signed off.
- Port references in flat timing and the slice balance point (mean against latest register), above.
