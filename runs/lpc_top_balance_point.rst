Top: flat timing reference and the slices' clock balance point
==============================================================

Flat timing of the development top at c9cd609 (slice of c5fd8d5) failed hold at FF by 32.4 ps on input
ports, for example ``axi_rdata[6]`` to ``u_axi.r_data[6]``, where the top's own sign-off read +2.6 ps.
Both runs read the same SDC, whose port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``). The top's sign-off reads the slices and regfiles as macros, so its mean takes
the top's 5,617 ``clk`` registers only. Flat timing reads the slice netlists, so the mean also took in
the 4 x 5,466 slice registers, and the input delays started at 308.6 ps against 432.9 ps at the
capturing flop::

    0.0  308.6 v input external delay
         411.9   data arrival time
       432.9  432.9   clock network delay (propagated)
         -32.4   slack (VIOLATED)

The slices' registers arrive early because the top's tree balanced each slice clock pin against the
insertion delay of the slice's view, which is the latest register's latency without derate (362.4 ps at
SS), while the registers on the slice's port paths average 335.1 ps with the late derate.

Changes
-------

- Flat timing (50f7ac1) keeps the register lists to the top's own registers while the SDC is read, and
  reads the parasitics ahead of the SDC and again after it, as sign-off does. It fails when a port
  delay's reference pin is not a top register's clock pin (``tests/cases/flat_slice_reference.sdc``,
  ``make flat-timing-case``).
- The slice's view step (50f7ac1) writes the mean late latency of its port registers for each corner
  to ``views/clock_balance.txt`` (``scan_en``'s fanout aside, since it reaches every scan flop). The
  top's tree balances the slice clock pins on that figure at SS instead of the view's insertion delay.
- The shift SDC (1d3de36) adds the slice clocks to the ``reg_clk`` crossings. With ``scan_en`` no
  longer held in shift (0f44b44), its ``reg_clk`` budget met every slice flop with a hold check.

What was run
------------

Flat timing ran on the top's sign-off outputs of the c9cd609 build (netlists and SPEF of both levels),
one session a mode and corner::

    FLAT_TOP=build/signoff/lpc_top FLAT_SLICE=build/signoff/lpc_slice FLAT_MODE=func FLAT_CORNER=FF \
      sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

The slice's view step ran on the routed slice of c5fd8d5 (its Liberty views and abstract came out
identical to those of that build), once a corner, and on the placed slice of the new outline, where the
clocks are ideal and the figure is 0::

    CLOCK BALANCE slow: 560 port registers, mean latency 335.1 ps
    CLOCK BALANCE typical: 560 port registers, mean latency 259.5 ps
    CLOCK BALANCE fast: 560 port registers, mean latency 215.6 ps

The top's clock tree and global route ran twice from a copy of the c9cd609 build's ``3_place.odb``
with the slice views of c5fd8d5 and the SDC of 0f44b44, with ``-threads 2``: once with the stage
scripts of 0f44b44 and once with those of 50f7ac1. The boundary figures were read at the end of each
stage session, with that stage's parasitics estimate. They rest on the slice's views and the regfiles'
typical-only model, so they are estimates.

Flat timing
-----------

.. list-table:: Flat timing on the c9cd609 build, worst slack in ps
   :header-rows: 1

   * - mode, corner
     - before (c9cd609 script and SDC)
     - after (50f7ac1 script)
     - top's own sign-off
   * - func SS, setup / hold
     - -222.7 / +7.8
     - -222.7 / +29.4
     - -222.7 / +30.4
   * - func FF, setup / hold
     - +129.1 / -32.4
     - +172.2 / +2.6
     - +172.2 / +2.6
   * - shift SS, setup / hold, SDC of c9cd609
     - +1,050.8 / +13.0
     - +1,050.8 / +29.4
     - +1,050.8 / +30.4
   * - shift FF, setup / hold, SDC of c9cd609
     - +1,095.7 / +2.6
     - +1,095.7 / +2.6
     - +1,095.7 / +2.6
   * - shift SS, setup / hold, SDC of 0f44b44
     -
     - +746.2 / -264.6
     -
   * - shift SS, setup / hold, SDC of 1d3de36
     -
     - +746.2 / -2.8
     -
   * - shift FF, setup / hold, SDC of 0f44b44
     -
     - +1,095.7 / -191.4
     -
   * - shift FF, setup / hold, SDC of 1d3de36
     -
     - +1,095.7 / -19.2
     -

Each mode's constraints read without a warning. The port budgets now count from the pins that the
top's sign-off chose (``u_axi.wq_entry[6][66]`` and ``u_reg_port.reg_rdata[4]`` at SS,
``u_router.entry1[92]`` and ``u_reg_port.reg_rdata[0]`` at FF). With the SPEF read before the SDC, as
in sign-off, the pin at FF moved from ``u_rail_seq.slice_clk_en`` to the sign-off's. Flat timing and
the top's sign-off now agree to 1 ps in every mode and corner of the c9cd609 SDC.

With the SDC of 0f44b44, shift hold failed by 264.6 ps at SS on ``scan_en`` to the slices' ``SE`` pins,
launched on its ``reg_clk`` budget (57.2 ps of clock latency) and captured on ``slice_clk3`` (664.9 ps).
With the slice clocks in the crossings, what remains (-2.8 ps at SS, -19.2 ps at FF) is ``scan_en``'s
``clk`` budget to top flops (``u_link_pipe.out_data[2]``), which the c9cd609 netlist never had repaired,
because ``scan_en`` was held constant when it was built. The flow now times that port with a hold
check, so a new build repairs it.

Top clock tree and global route
-------------------------------

.. list-table:: Top from the c9cd609 placement, estimates, ps
   :header-rows: 1

   * - figure
     - before (0f44b44 scripts)
     - after (50f7ac1 scripts)
   * - balance target at SS; delay buffers at the root, tiles and gates, second pass
     - 667.1; 3 + 88 + 20
     - 639.8; 2 + 85 + 22
   * - top ``clk`` registers, mean latency SS / FF
     - 668.0 / 419.8
     - 640.7 / 403.9
   * - slice port registers against the top's mean, SS
     - -29.3 to -18.3
     - -1.9 to +9.1
   * - same, FF
     - -41.0 to -30.0
     - -25.1 to -14.1
   * - hold repair at CTS: endpoints, buffers
     - 1,458; 4,563
     - 1,103; 3,881
   * - after CTS: setup / hold WNS
     - +15.4 / +7.8
     - +15.5 / +7.7
   * - after CTS: top to slice, setup SS / hold FF
     - +147.1 / +78.8
     - +183.6 / +65.8
   * - after CTS: slice to top, setup SS / hold FF
     - +65.1 / +10.7
     - +42.2 / +10.6
   * - after CTS: slice to top endpoints below 100 ps setup at SS
     - 45 of 2,748
     - 86 of 2,748
   * - after global route: slice port registers against the top's mean, SS / FF
     - -34.0 to -22.7 / -47.8 to -26.2
     - -12.4 to +0.6 / -35.6 to -21.7
   * - hold repair at global route: endpoints, buffers
     - 471; 641
     - 620; 509
   * - after global route: setup / hold WNS
     - +29.7 / +8.9
     - +14.8 / +9.4
   * - after global route: top to slice, setup SS / hold FF
     - +147.6 / +65.3
     - +186.2 / +60.8
   * - after global route: slice to top, setup SS / hold FF
     - +52.3 / +10.0
     - +51.3 / +10.0

After the tree the mean arrival at the slices' port registers sits within 10 ps of the top's at SS,
where it was 18 to 29 ps early. The slice clock pins stay where they were (303.7 to 314.7 ps at SS),
and the target falls by 27.3 ps, so the top's tiles get fewer delay buffers and its registers are
clocked 27 ps earlier. At FF the slices remain 14 to 25 ps early, because the balance is made at SS only
and the top's tree and the slices' paths do not scale alike between the corners. Hold repair after the
tree has 355 fewer endpoints to mend and puts in 682 fewer buffers.

After the tree the shift trades setup between the two directions at SS. Paths into the slices gain
36 ps and paths out of them lose 23 ps. The paths out of the slices are the tighter ones (42.2 ps at
``u_rsp_arb.entry0[26]``), and the skew of the former balance had been in their favour. After global
route and its repair the paths out of the slices read 51.3 ps against 52.3 ps before, and the paths in
gain 39 ps. The top's worst path at global route is no boundary path in either run. It fell from
+29.7 ps (``u_rail_seq.g_clamp[4].open_q`` through a clamp to ``u_axi.wq_entry[2][122]``) to +14.8 ps
(the input ``axi_awready`` to ``u_axi.aw_valid_q``), and both runs end global route without a failing
endpoint. The two hold repairs together put in 5,204 buffers before and 4,390 after.

Not run
-------

- Detailed route, the ECO and sign-off of the top with the new balance point; the figures above end at
  global route. The later builds in the 566.19 um outline route and run the ECO with it
  (``runs/lpc_top_global_route_regions.rst``, ``runs/lpc_top_eco_convergence.rst``).
- Flat timing of the new tree: it needs the routed and extracted top.
- The views of the re-shaped slice: its routed build was still running at this record's commit
  (27f31fc). Its views, written later with ``views.tcl`` of 6c72742, give 335.1 ps at SS over 563 port
  registers (``runs/lpc_outline.rst``).
