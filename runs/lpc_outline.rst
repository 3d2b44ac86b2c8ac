Outline of the RTL freeze: slice re-shaped, top to twelve bump rows
====================================================================

The specification's limits now hold the outline of the RTL freeze as a goal on ``die_area_um2``: at most
22,170 um2 for the slice and 122,300 um2 for the top. The slice of the freeze (175.392 x 126.360 um) made
the top 616.14 um tall, thirteen bump rows. This record covers the re-shape, one development build of the
slice in the new outline with its sign-off run, and the top in the new outline up to global route.

Derivation
----------

The top stacks the four slices in one column between a 16 um VDD bump strip at each end. We keep:

- the first slice on a multiple of 8.64 um (rows, M4 and M6 tracks) clear of the south pad: 17.28 um;
- a slice pitch on a multiple of 0.192 um (M4 and M6 tracks), so that every slice pin lies on a top track
  (the floorplan checks it), with channels of at most 12 um;
- the stack's top below the pad of the north row at 558 um, that is at most 550 um.

A slice die of 124.200 um (460 rows) gives a pitch of 136.128 um (11.928 um channels) and a stack top of
549.864 um, so the die is 566.19 um (566 um rounded up to whole rows) with a north strip of 16.33 um. At the
freeze's area the widest slice on the site grid is 178.470 um: 178.470 x 124.200 um, 22,166 um2, aspect
1.44. The top stays 216 um wide (five bump columns), 122,297 um2. The slice's core is 176.310 x 122.040 um.

Two fixes came with the new outline:

- The locked link flops in the new north rows overlapped a tap cell after the stitching stage's repair
  resized one (``u_link_pipe.out_data[184]`` to SDFHx2, DPL-0033). Each now reserves the widest scan flop.
- The slice's worst VDD drop (0.734% at c5fd8d5) lay beside data SRAM 0, where the SRAM clock buffer stood
  4 um of M1 and M2 rail from the nearest VDD M5 strap, whose neighbour stops at the SRAM's halo. Each
  SRAM clock buffer now stands under the nearest VDD M5 strap on the logic side (``flow/lpc_slice/cts.tcl``).

Slice
-----

The slice was built from its floorplan with the flow of 0f44b44 (synthesis reused, the RTL of the slice being
unchanged) in a development build folder, at 12 threads on a machine with other jobs running. The views were
written with ``views.tcl`` of 6c72742, which adds the balance point (``clock_balance.txt``: 335.1 ps at SS
over 563 port registers). Sign-off ran at 1b85964 (``make slice-signoff``).

==========================  ========================  =======================
stage                       c5fd8d5, old outline      this build
==========================  ========================  =======================
CTS, setup / hold           +31.6 / +9.9 ps           +31.4 / +9.9 ps
global route                +30.1 / +9.7 ps           +26.9 / +10.0 ps
detailed route              0 violations, 4,610 s     0 violations, 5,660 s
extracted, before the ECO   -28.1 / +1.5 ps           -18.6 / +5.3 ps
flow's final report         +16.9 / +14.3 ps          +0.8 / +14.4 ps
ECO                         2,942 cells, 4,983 s      2,150 cells, 9,244 s
==========================  ========================  =======================

The ECO stage was the old one (one repair on the route's SPEF, then an incremental route). Its route stopped
with DRT-1231 on ``u_flush/walk_set[4]`` (a pin without access), routed that cell's nets again, and ended
with 1,155 router markers that stayed the same from the fifth to the last pass (686 metal spacing, 221
end-of-line keep-out, 92 shorts, mostly on M2 and M3). Sign-off's own routing check, which routes tiles again
and reads the wiring, found 0 violations, 0 shorts and 0 opens, and its DRC and LVS passed; we have not
found why the two disagree. The ECO of 2561ed3 drops every wire and routes the whole slice again, which
avoids that path; it has not run on this slice. A ``make`` started later in this build folder began that
ECO and was stopped before it wrote any database.

Sign-off (``build/signoff/lpc_slice``) ended SIGNOFF FAIL with one failing check:

::

    FAIL  ir           1 of 3 items passed, 747 s
            fail drop/VSS: 0.61429 % (at most 0.6), 4.3 mV at clkbuf_2_0__f_clk (67.446, 79.38)
            fail pending/drop/VDD: nothing fails under the pending row lpc_slice:ir:drop/VDD: remove the row

VDD now reads 0.576% (pass), also at ``clkbuf_2_0__f_clk``. The row for VDD is replaced by one for VSS.
Everything else passed: setup +0.8 / +173.4 / +242.2 ps and hold +25.8 / +20.2 / +14.4 ps at SS / TT / FF in
func, port skew 45.3 ps, clock slew 24.0 ps, DRC 0 on 47 of 234 windows, LVS, the goals (22,166 um2, 178.47 x
124.2 um), bench, coverage and mutants. Power at TT in the workload is 39.9 mW (28.7 mW in the SRAMs, an
estimate on their typical-only models). ``scan_en`` is timed in shift now: +5.33 ns setup at SS.

Top
---

The top was run from synthesis (RTL of 9ed0df7, the register port's reset fix) with the flow of 55c3fe6 up to
global route, on slice views written from the slice's routed database before its ECO (``fill.odb``, same
pins as the final views; the views were written by hand with the slice's ``final.tcl`` and ``views.tcl``).
Its figures are estimates, and it is not the build that ``make`` would make from the final slice.

- Floorplan: 216.000 x 566.190 um, 5 x 12 bumps, south strip 17.28 um, north strip 16.33 um. The floorplan
  check passes all 27 items on the placed database (with the placed slice views, in the CI path too), and
  fails every bad case as it should.
- Placement: setup -9.5 ps after repair; CTS +9.2 / +9.0 ps (balance target 638.1 ps at SS).
- Global route: 0 overflow, 787,342 um of wire, setup +10.7 ps and hold -7.5 ps before the stage's repair.
  The slices' clock pins plus their port registers' mean latency arrive 22 to 50 ps after the top's
  register mean at SS (the resistance-aware layer assignment moves clock nets up).
- The stage's ``repair_design -max_wire_length 125`` ran on one thread for 45 minutes with no progress
  line after its first and was stopped. Detailed route, the ECO and sign-off were not run.

The top's sign-off figures in the README and ``signoff/pending`` therefore remain those of the development
build at c9cd609 in the old outline.
