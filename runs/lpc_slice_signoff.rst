Slice sign-off run
==================

The first whole ``signoff run signoff/lpc_slice.toml`` (``--out build/signoff/lpc_slice``, ``-j 6``) on a
slice built by ``make slice-layout`` with the flow scripts of commit 6098474 (8 threads, ECO hold margin
10 ps, M1 and M2 rails). The run read ``final.odb`` with the sha256 ``facd5b13...``. Its verdict:

::

    SIGNOFF FAIL lpc_slice (not signed off): 26 passed; failed: mutants, rtl, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Everything physical and every timing check passed. The three failures are listed in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +12.4 / +176.8 / +250.9 ps
   * - hold slack, func and shift, SS / TT / FF
     - +27.0 / +16.5 / +8.1 ps
   * - setup slack, shift, SS
     - +5,646.6 ps
   * - clock latency (SS), skew, port skew, clock slew (TT)
     - 341.9 ps, 50.8 ps, 28.2 ps, 22.9 ps
   * - placed cells, cell area, utilization
     - 41,640, 5,626 um2 without SRAMs, 59.3%
   * - router violations, DRC violations (deck on 47 of 234 windows)
     - 0, 0 (17,515 markers in 14 rules that stock blocks break too, not judged)
   * - LVS, antenna
     - pass, not applicable (the kit has no antenna rules)
   * - static IR, VDD / VSS (limit 0.6%)
     - 0.46% / 0.48% (3.25 / 3.38 mV at ``clkbuf_sram_0``)
   * - power at TT on the workload run
     - 39.8 mW, of which the SRAMs 28.7 mW (estimate, typical-only SRAM views)
   * - coverage, lines and branches
     - 100% and 100%
   * - mutants, all / control
     - 80% (24 of 30, bar 85%) / 70% (bar 70%)

Every path through an SRAM is an estimate, because the SRAM views are typical only (derated by 10%).

Static IR
---------

A run on the slice of the previous development build (M1 rails only, flow scripts before commit d9a521f)
gave 1.15% on VDD and 1.10% on VSS, worst at ``clkbuf_sram_6`` in the top row beside the SRAMs. The M2 rails
(``flow/lpc_slice/pdn.tcl``), added against the deck's V1.S.3 corner spacing, also carry the row current to
the M5 straps, and the drop fell to 0.46% and 0.48%. The earlier run's deck found 51 V1.S.3 markers, and
this run's deck, on the same number of windows, found none.

Failures
--------

- ``rtl``: 738 of 5,425 registers differ, with 30 RTL and 48 netlist registers unpaired. The cause is in
  synthesis (the write-back queue's ``way_q`` array was widened and renamed) and is described in
  `rtl_equivalence <rtl_equivalence.rst>`__. The fix is in commit 5bb7438 and was checked through detailed
  placement only; this routed slice was synthesized before it.
- ``mutants``: 24 of 30 caught in the all draw (bar 85%). The six survivors are in the pending list.
- ``record``: ``runs/signoff.csv`` has no row yet. It is written by a ``--record`` run of the slice as rebuilt
  with the new synthesis.

Flow notes
----------

Detailed routing ended with 0 violations (77 minutes at 8 threads). On the extracted routed slice the ECO
stage read setup -26.7 ps and hold -2.4 ps, changed 536 cells and routed 1,673 nets again, which took
98 minutes. The router's own report then kept 747 violations from its fourth pass on (689 metal spacing,
mostly M1 and M2 shapes of clock-gate nets against the VSS rails), while sign-off's routing and drc checks
found none. Which of the two is right has not been settled. The stage times also show that the ECO's full
detailed route costs more than the first route, so the next round repairs with more margin before routing.

Second run: rebuilt from an empty build with the array-mapping synthesis
--------------------------------------------------------------------------

A clean clone of commit 3f1d847, with an empty build folder, ran ``make slice-layout`` (flow scripts of that
commit, 8 threads, 9,709 s in all). The clone was then brought to commit bbff15b, which changes no slice
flow file, and ran ``signoff run signoff/lpc_slice.toml --record`` (572 s) on that build (``final.odb``
sha256 ``404bb49a...``)::

    SIGNOFF FAIL lpc_slice (not signed off): 23 passed; failed: rtl, ir, slack, electrical, goals, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

``rtl`` and ``record`` failed only on their stale pending rows (the run wrote 17 figures to
``runs/signoff.csv``); ``rtl``, ``equiv``, ``mutants`` (27 of 30 and 14 of 20), ``drc``, ``lvs``,
``routing`` and ``gatesim`` pass. The new misses are in ``signoff/pending``:

::

    fail setup/func/SS: -0.007744 ns (at least 0), u_pipe/pt_push_fields[32]$_DFFE_PP_/QN to u_pipe/rsp_data[20]$_SDFFCE_PP0P_/D; 3 of 17373 endpoints miss, by 0.01664 ns in all
    fail slew/func/SS: 3 pins over; worst u_pipe/place6553/A 0.3323 ns (at most 0.32), u_pipe/_10542_/B 0.3304 ns (at most 0.32)
    fail drop/VSS: 0.634 % (at most 0.6), 4.44 mV at clkload8 (26.784, 42.66)
    fail die_width_um: 175.5 (at most 175.39)

.. list-table::
   :header-rows: 1

   * - figure
     - first run (6098474 scripts)
     - second run (3f1d847 scripts, clean build)
   * - setup slack, func, SS / TT / FF
     - +12.4 / +176.8 / +250.9 ps
     - -7.7 / +142.4 / +216.4 ps
   * - hold slack, func and shift, SS / TT / FF
     - +27.0 / +16.5 / +8.1 ps
     - +27.5 / +15.7 / +1.4 ps
   * - clock latency (SS), skew, port skew, clock slew (TT)
     - 341.9, 50.8, 28.2, 22.9 ps
     - 353.5, 104.5, 55.8 (bar 58.8), 23.3 ps
   * - synthesized cells, placed cells, cell area
     - 37,535, 41,640, 5,626 um2
     - 37,375, 42,320, 5,695 um2
   * - die
     - 175.392 x 126.360 um
     - 175.500 x 126.360 um
   * - DRC, LVS, router violations
     - 0 (47 of 234 windows), pass, 0
     - 0 (47 of 234 windows), pass, 0
   * - static IR, VDD / VSS (limit 0.6%)
     - 0.46% / 0.48%
     - 0.51% / 0.63%
   * - power at TT on the workload run
     - 39.8 mW
     - 39.9 mW (SRAMs 28.7 mW, estimate)

Flow stages of the second build: global route repaired setup to -0.2 ps and hold to +9.8 ps; detailed route
ended with 0 violations in 5,104 s; on the extracted routes the ECO read setup -72.6 ps, hold +5.4 ps and
12 slew violations, changed 163 cells, routed 935 nets again and ended with 0 router violations in
3,454 s; the final stage read setup -7.7 ps and hold +1.4 ps. Global route's estimate was 72 ps short of the
extracted slack here, against 30 ps in the first build, and the ECO did not recover all of it. The next
slice round repairs at global route with a setup margin of that size and with slew margin, and takes the
die outline of the RTL freeze as fixed numbers instead of deriving it from the synthesized area.

Third run: make signoff from a clean clone
------------------------------------------

A clean clone with an empty build folder ran ``make signoff``. The slice's stages ran with the flow scripts
of commit 6df0a6c, and the clone was brought forward while they ran, to e67e8f1 before the views stage
(which writes the abstract with the signal pins cut out of its obstructions); no other file that the slice's
stages read changed. The slice now has the die outline of the RTL freeze as fixed numbers, a setup margin of
30 ps up to detailed route, 10 ps of setup and 16 ps of hold margin in the ECO, a slew margin of 5% in
repair, and 12 threads a stage. Stage times: synthesis 53 s, placement stages 230 s, tree and global route
about 6 minutes, detailed route 4,610 s, ECO 4,983 s, final 73 s, GDS 7 s, views 90 s.

The sign-off run inside ``make signoff`` failed only where pending rows had gone stale, and on the VDD
drop. With the rows brought up to date (commit 829e130) the run was repeated on the same build::

    SIGNOFF OPEN lpc_slice (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    fail drop/VDD: 0.734 % (at most 0.6), 5.14 mV at delaybuf_12_clk (27.324, 125.01)

Setup, slew, the VSS drop and the die outline, the four misses of the second run, pass. It wrote its
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run (make signoff)
   * - setup slack, func, SS / TT / FF
     - -7.7 / +142.4 / +216.4 ps
     - +16.9 / +190.8 / +260.7 ps
   * - hold slack, func and shift, SS / TT / FF
     - +27.5 / +15.7 / +1.4 ps
     - +29.4 / +22.2 / +14.3 ps
   * - clock latency (SS), skew, port skew, clock slew (TT)
     - 353.5, 104.5, 55.8, 23.3 ps
     - 348.1, 83.5, 47.9, 19.6 ps
   * - placed cells, cell area, utilization
     - 42,320, 5,695 um2
     - 43,387, 5,778 um2, 60.0% with the SRAMs
   * - die
     - 175.500 x 126.360 um
     - 175.392 x 126.360 um
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0 (47 of 234 windows), pass, 0
   * - static IR, VDD / VSS (limit 0.6%)
     - 0.51% / 0.63%
     - 0.73% / passes (under 0.6%)
   * - power at TT on the workload run
     - 39.9 mW
     - 39.9 mW (SRAMs 28.7 mW, estimate)
   * - mutants, all and control
     - 27 of 30, 14 of 20
     - 27 of 30, 14 of 20

Global route repaired to +30.1 ps of setup and +9.7 ps of hold, and extraction after detailed route read
-28.1 ps, so the estimate was 58 ps short again. The ECO then changed 2,942 cells, 1,592 of them hold
buffers for the 16 ps margin (1,561 endpoints), and routed 10,925 nets again. That is why it took longer
than the first route. The top's ECO therefore repairs hold with a 5 ps margin only.

The VDD drop is the one open item of the slice and is listed in ``signoff/pending``. Of the 307,425 points
in ``ir/VDD.voltage.csv`` only 14 exceed 0.6%, all in the top row at x = 26.6 to 27.8 um, beside data SRAM 0,
where the SRAM clock buffer ``clkbuf_sram_0`` and a clock delay buffer draw. How that row reaches the grid
has not been looked into.

Fourth and fifth runs: the same build in make signoff at 10e1509 and c5fd8d5
----------------------------------------------------------------------------

``make signoff`` ran the slice's sign-off step again on the same slice build: in the first clone at
10e1509 (1,444 s) and in the second clone, whose build folder is a copy of the first's, at c5fd8d5
(1,449 s). Both ended ``SIGNOFF OPEN`` with the VDD drop (0.734%) as the one open item, and ``--record``
wrote the same slice figures to ``runs/signoff.csv`` as the third run (no line of the file changed).
