make signoff from a clean checkout
==================================

``make signoff`` rebuilds both levels from synthesis to GDS and then runs ``signoff run`` on the slice and
the top, and the project's own scripts. It ran in a clean clone of the repository with an empty build
folder, on a machine of 15 cores, over two sessions; the stamps of the flow (hashes of each stage's
inputs) kept every stage whose inputs had not changed when it was started again.

First clone: from an empty build folder to every step (16b8a45 to 10e1509)
--------------------------------------------------------------------------

The first start, at commit 16b8a45, stopped after 61 s: the slice floorplan had lost the site and row sizes
when its outline became fixed numbers. The fix (6df0a6c) was pulled into the clone and the run started
again. The syntheses of the first start had the same inputs and were kept by their stamps.

While the slice's stages ran (three hours), the clone was brought forward to e67e8f1. Between 6df0a6c and
e67e8f1 no file that the slice's stages up to its final netlist read changed. The slice's views were
written after the pull, so they come from e67e8f1 (the abstract with its signal pins cut out of the
obstructions). The Makefile of e67e8f1 runs the steps in lanes side by side, so the loop of the first
start was stopped between two stages and ``make signoff`` was started once more when the slice's layout
step had ended.

The slice's sign-off run then failed only on pending rows that had gone stale and on the VDD drop; the rows
were brought up to date (829e130) and the slice's run repeated: SIGNOFF OPEN. The top's ECO stopped on
DRT-1231 and its retry was still routing when the session ended (``runs/lpc_top_eco.rst``, first run).

In the next session the clone was brought to 10e1509 (the ECO drops every signal wire) and ``make
signoff`` started once more. The slice's layout and the top's stages up to fill were kept by their stamps;
every later step ran. ``build/signoff/summary.txt``::

    top-synth        PASS      1 s
    slice-layout     PASS      2 s
    slice-signoff    PASS   1444 s  SIGNOFF OPEN
    top-final        PASS   5588 s
    scan-sim         PASS    393 s
    reset-sim        PASS     41 s
    rail-off-sim     PASS    751 s
    bist-sim         PASS    396 s
    clamp-check      PASS     43 s
    cell-check       PASS     23 s
    top-signoff      FAIL   2919 s  SIGNOFF FAIL
    ir-maps          PASS     60 s
    flat-timing      FAIL    558 s

So every step has run on one build of both levels, and every check of the sign-off command reported at
both levels. The results:

- Slice: SIGNOFF OPEN, with the VDD drop (0.734% against 0.6%) its one open item; every figure equals the
  run at 829e130 (``runs/lpc_slice_signoff.rst``; ``runs/signoff.csv`` unchanged).
- Top: SIGNOFF FAIL (``runs/lpc_top_signoff.rst``): setup -1,132.9 ps at SS after the ECO, whose global
  route had led 32 nets round the slice column (``runs/lpc_top_eco.rst``, second run); three misses had
  no pending row and one row had gone stale, so the pending file was brought up to this run (8061f58).
- Own scripts: all pass on the final netlists; flat timing fails on the same setup paths (-1,132.9 ps at
  SS, -569.3 ps at FF) and passes hold in both modes.

Stage times of the top's layout (``build/lpc_top/logs/*.time``): synthesis 28 s, floorplan 13 s, grid
115 s, scan 9 s, placement 179 s, detailed placement 28 s, stitching 20 s, tree 67 s, global route 705 s,
detailed route 4,013 s, fill 52 s (these in the first session), ECO 5,445 s, views 94 s, GDS and picture
49 s. The slice's are in ``runs/lpc_slice_signoff.rst``.

Second clone: the ECO again (c5fd8d5)
-------------------------------------

To try the ECO's fix without disturbing the first clone, a second clone was made at the fix's commit with
a copy of the first clone's build folder, so that the stamps keep everything up to the top's fill, and
``make signoff`` was run in it. The first attempt (1275df6, a full global route in the ECO) stopped on
GRT-0116, the second (adf7445) on DRT-0510, and both were stopped. At c5fd8d5 every step ran; the stamps
kept the slice's layout, the top's synthesis and its stages to fill, and the slice's sign-off run was run
again. ``build/signoff/summary.txt``::

    top-synth        PASS      1 s
    slice-layout     PASS      2 s
    slice-signoff    PASS   1449 s  SIGNOFF OPEN
    top-final        PASS   4716 s
    scan-sim         PASS    295 s
    reset-sim        PASS     27 s
    rail-off-sim     PASS    606 s
    bist-sim         PASS    235 s
    clamp-check      PASS     27 s
    cell-check       PASS     17 s
    top-signoff      FAIL   2015 s  SIGNOFF FAIL
    ir-maps          PASS     34 s
    flat-timing      FAIL    404 s

- Slice: SIGNOFF OPEN as before, the same figures.
- Top: the ECO's setup -206.0 ps at SS (TT and FF pass), hold +4.8 ps (``runs/lpc_top_eco.rst``, fourth
  run). The sign-off run failed only on the port-skew row of ``signoff/pending``, which now passed
  (56.8 ps); every other check passed or was open. The rows were brought up to this run (981c22c) and
  ``make SIGNOFF_BUILT=1 top-signoff`` was run once more on the same build (``runs/lpc_top_signoff.rst``).
- Own scripts: all pass on the final netlists (rail-off: 4,180 requests answered, 0 mismatches, 0 cycles
  with unknown always-on state); flat timing fails setup at func SS only (-231.7 ps) and passes hold in
  both modes.

These are the figures of the README.

What the runs showed
--------------------

- The slice's stages take three hours at 12 threads: detailed route 4,610 s and the ECO 4,983 s. The ECO
  put in 1,592 hold buffers for its 16 ps margin and routed 10,925 nets again, so the top's ECO takes a
  hold margin of 5 ps.
- The detailed router used about four of its twelve threads on the slice (1 h 35 min of CPU in 24 minutes
  for its first pass) and about ten on the top (3 h 58 min of CPU in 22 minutes).
- Global route's estimate read 58 ps (slice) and 107 ps (top) better than extraction.
- An ECO's detailed route costs about as much as the first route, whether or not the unchanged wires are
  kept, and a DRT-1231 restart costs its first passes again.
- A whole ``make signoff`` takes about seven hours: slice layout 3 h, top layout 1.5 h, ECO 1.5 h, and the
  sign-off runs and own scripts about 1 h (the slice's run beside the top's layout).

Third clone: the new outline (dbd0fa3 to 9776bec)
-------------------------------------------------

The first ``make signoff`` in the outline of the RTL freeze (slice 178.470 x 124.200 um, top 216 x
566.19 um), in a clean clone with an empty build folder, started at dbd0fa3 (both layouts at 12 threads,
the top's route and ECO to pass 20). While the slice's stages ran, three commits were pulled into the
clone, each before any stage that reads its files had started: 6e8c5c1 (M2 closed for 0.1 um beside
the slices' west and east edges, read by the top's global route), 84ef507 (the top's IR row taken out of
``signoff/pending``, read by the sign-off runs) and 9776bec (the ECO keeps a finished round when the stage
is started again with the same inputs). Every stage of both levels therefore ran on the files of 9776bec;
later commits change only records and ``signoff/pending``.

``build/signoff/summary.txt`` at the end of the first working session::

    top-synth        PASS     38 s
    slice-layout     PASS   6684 s
    slice-signoff    PASS   1325 s  SIGNOFF PASS

The slice (12 threads): synthesis 67 s, floorplan 10 s, grid 11 s, scan 12 s, placement 186 s, detailed
placement 43 s, stitching 35 s, tree 459 s, global route 312 s, detailed route 5,186 s, fill 77 s, ECO 90 s
(nothing to mend), final 82 s, GDS 8 s, views 37, 34 and 34 s (one session a corner). Its sign-off run
ended SIGNOFF PASS, 27 checks passed, and ``--record`` left ``runs/signoff.csv`` unchanged: every figure
equals the development build of 072669d at 6 threads (setup +20.0 / +203.2 / +267.2 ps at SS / TT / FF,
hold +5.1 / +4.0 / +4.4 ps, VDD 0.176%, VSS 0.193%, DRC 0, LVS clean, routing 0, 39.96 mW).

The top's stages to fill: floorplan 14 s, grid 21 s, scan 11 s, placement 168 s, detailed placement
54 s, stitching 23 s, tree 102 s, global route 1,145 s, detailed route 3,842 s, fill 58 s. The flow's own
figures (``STAGE`` lines; setup at SS, hold at FF, slew and capacitance at SS)::

    STAGE 4_cts   setup WNS -20.3 ps,  hold WNS 8.0 ps,   0 slew
    STAGE 5_grt   setup WNS -13.1 ps,  hold WNS 8.6 ps,   150 slew (global-route estimate)
    STAGE 5_route setup WNS -145.4 ps, hold WNS -17.5 ps, 272 slew (extracted)
    LINK 1152 runs, 1 leave the slice column, 0 over a slice not on M7 alone; worst slew 196.5 ps

The route went from 46,847 violations after its first pass (pass 0) to 6 after its last (13 after pass 11,
6 from pass 17). All six are M4 spacing (one also end-of-line) on the slices' edges, five east and one west: with
M2 closed beside the edges, the router took the next M3 track (x = 190.521 um on the east edges) and its
VIA34s' M4 enclosure stood 43 nm from the slice's M4 (nets ``fill_data[108]``, ``net4685``,
``b_valid[3]``, ``_09140_``, read from the route's database). The M2 spacing markers of the build at
86478a6 are gone.

The ECO's first round (4,681 s: repair, global route, detailed route of every net to pass 20,
extraction)::

    STAGE 6_eco_before setup WNS -145.4 ps, hold WNS -17.5 ps, 272 slew
    ECO round 1: 57 nets over the slew or capacitance limit after repair keep their new guides
    ECO round 1: 537 cells changed, 1062 nets with changed pins, 39149 nets to route again
    STAGE 6_eco_round1 setup WNS -26.1 ps TNS -476.0 ps, hold WNS 7.4 ps, 17 slew

Its route ended at 16 violations (58,709 after the first pass, 45 after pass 11, 16 after the last), all
M4 spacing or end-of-line on the slices' edges, of the same kind as the route stage's. The round wrote its
key, so a restart of the stage keeps it. The second round
started from that database when this record was written; the top's views, GDS and sign-off run, the own
scripts, the IR maps and flat timing had not run.

What this run adds:

- The slice is signed off in ``make signoff`` from a clean checkout (SIGNOFF PASS), at 12 threads with the
  same figures as at 6.
- Closing M2 beside the slices moved the router's via problem up one layer rather than removing it. The
  fix, closing M3 in the same strips, is kept out of the flow until this run has ended, so that the clone
  and the repository share one flow; it has not been routed.
- Twelve threads did not shorten the slice's detailed route (5,186 s, against about 4,600 s at 12
  threads in the first clone and a total of about two hours at 6), but the top's detailed route took
  3,842 s against 6,174 s at 9 threads.

Slew after the first ECO round: where the long nets go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 17 pins over the slew limit after the first round (the flow's report on ``6_eco_round1.odb`` with its
SPEF at the slow corner; worst ``g_slice_edge[0].u_iso_wb_data.g_bit[21].u_clamp/A`` at 646.1 ps) were
read against their nets in the round's database. Every one of the 16 nets that the script could name (the clamp's escaped name was not found)
runs north and south in the column between the slices and the regfiles (x = 179 to 212 um, y = 196 to
378 um), and its wire is 1.6 to 4.3 times the half-perimeter of its pins: for example ``net2730``
(``place2731/Y`` at (198.2, 280.9) to ``wire11480/A`` at (193.9, 354.6), 78 um apart) has 331.5 um of
wire, 192 um of it on M7. Its route leaves the column west on M6 at y = 283.7 um, runs north on M7 over
``u_slice2`` at x = 148.7 um to the gap above it (y = 414 um), east on M6 and M4 to the die's east strip,
south on M7 at x = 214.4 um and west on M6 at y = 354.7 um. ``net3829`` does the same (y = 281.5 to
419.1 um on M7 over the slice).

Two things make that path the shortest free one. Between y = 283 and 355 um the vertical tracks of the
column (M3, M5, M7, 12 um wide beside the regfiles) are taken by the buses between the slices' east pins
and ``u_axi`` (2,864 nets with more than 20 um of vertical guide there in the build of 86478a6, 165 of
them the write-back data clamps' outputs); and a net on M7 over a slice cannot come down beside the slice,
because M7 is closed along the slices' pin edges (from the slice's straps to 0.6 um outside it, against
the via stacks into the pin pockets) and the slice blocks M1 to M6, so it can only leave M7 over the
gaps between the slices. This is the cause of the slew row in ``signoff/pending``; no fix has been tried
in a route.

The column is not full on every layer, though. Counting the vertical signal wires that cross four
horizontal cuts of the column (x = 190.458 to 202.446 um) in the same database, against its tracks less
the supply straps (M3 0.036 um pitch, 333 tracks; M5 0.048 um, about 240; M7 0.064 um, about 160 beside
1.63 um of VDD and VSS M7)::

    y = 240 um   M3 232   M5 193   M7 119
    y = 300 um   M3 240   M5 197   M7 114
    y = 320 um   M3 235   M5 191   M7 122
    y = 340 um   M3 257   M5 201   M7 123

So about three quarters of each layer's tracks are used at these cuts, and the detours come from where
the nets must change layer (the regfiles' pins, the gaps between the slices and the column's ends), which
this count does not show. Finding those places is the next step.

Fourth clone: from an empty build folder again (258678b and 489a0c9)
--------------------------------------------------------------------

The build folder of the third clone was lost with its machine, so ``make signoff`` started again in a new
clean clone at 258678b with an empty build folder, on a machine of the same size (15 cores, 47 GB). The
commit 489a0c9 (M3 closed with M2 for 0.1 um beside each slice's west and east edge) was pulled into the
clone while the slice's detailed route ran, before any top stage had started, so every stage of both
levels ran on the flow files of 489a0c9. Later pulls, up to af874f0, brought records only, so the clone
stood at af874f0 when its last steps ran, and release 1.0 names that commit. This machine ran the same stages about 17% slower than the last
one (the slice's detailed route 6,068 s against 5,186 s).

``build/signoff/summary.txt`` when this was written::

    top-synth        PASS     41 s
    slice-layout     PASS   7925 s
    slice-signoff    PASS   1431 s  SIGNOFF PASS

The slice (12 threads): synthesis 75 s, floorplan 14 s, grid 12 s, scan 14 s, placement 244 s, detailed
placement 59 s, stitching 44 s, tree 543 s, global route 387 s, detailed route 6,068 s, ECO 110 s
(nothing to mend), fill 89 s, final 114 s, GDS 10 s, views 52, 46 and 40 s. Its sign-off run ended
SIGNOFF PASS with 27 checks passed and every figure equal to the third clone's (setup +20.0 ps at SS,
hold +4.0 ps at TT, 39.957 mW), and ``--record`` left ``runs/signoff.csv`` unchanged. The detailed route
spends most of its time in its first passes, on about four of its twelve threads (the tool's cpu time
against its elapsed time)::

    pass 0: 14,295 violations, 26 min (cpu 1 h 43 min)
    pass 1:  1,919 violations, 33 min (cpu 2 h 9 min)
    pass 2:  1,267;  then 43, 2, 2, 0

The top's stages to fill: floorplan 21 s, grid 26 s, scan 14 s, placement 209 s, detailed placement
77 s, stitching 30 s, tree 118 s, global route 1,136 s, detailed route 3,805 s, fill 68 s. Up to the tree
every figure equals the third clone's, and from the global route on they differ, since the M3 strips
change the router's capacity beside the slices::

    STAGE 4_cts        setup WNS -20.3 ps,  hold WNS 8.0 ps,   0 slew
    STAGE 5_grt_routed setup WNS -11.1 ps,  hold WNS 5.4 ps,   189 slew (global-route estimate)
    STAGE 5_grt        setup WNS 30.5 ps,   hold WNS 10.2 ps,  140 slew (global-route estimate)
    LINK 1152 runs, 0 leave the slice column, 0 over a slice not on M7 alone; worst slew 174.9 ps
    STAGE 5_route      setup WNS -92.7 ps TNS -3,021.7 ps, hold WNS -21.4 ps, 283 slew (extracted)

The detailed route ended with no violation for the first time at the top: 45,829 after pass 0, 5,684,
3,308, 441, 187 and 21 after pass 5, 20 for most of the later passes and 0 after the last (pass 20). The
M4 spacing markers of the third clone's route (VIA34s on the first free M3 track beside a slice) are
gone. The route lost 123 ps of setup against the end of global route (+30.5 to -92.7 ps), against
158 ps in the third clone.

The ECO's first round (5,309 s)::

    ECO round 1: 61 nets over the slew or capacitance limit after repair keep their new guides
    ECO round 1: 495 cells changed, 971 nets with changed pins, 39037 nets to route again
    STAGE 6_eco_round1 setup WNS -39.9 ps TNS -173.8 ps, hold WNS 6.0 ps, 17 slew

Its detailed route also ended with no violation (57,019 after pass 0, 41 after pass 10, 0 after the
last). The round wrote its key.

The session ended in the second round. In the next session the build folder was still there, and
``make signoff`` was started again in the same clone: the slice's steps were kept by their stamps (its
sign-off run ran again and passed with the same figures), round 1 was kept by its key, and rounds 2 and 3
ran::

    ECO round 2: 91 cells changed, 180 nets with changed pins, 39434 nets to route again
    STAGE 6_eco_round2 setup WNS -38.3 ps TNS -86.2 ps, hold WNS 9.1 ps TNS 0.0 ps, 2 slew and 0 capacitance violations
    ECO round 3: 21 cells changed, 49 nets with changed pins, 39509 nets to route again
    STAGE 6_eco_round3 setup WNS -30.6 ps TNS -30.6 ps, hold WNS 8.8 ps TNS 0.0 ps, 2 slew and 0 capacitance violations
    ECO stops after 3 rounds with misses left
    ECO final: 6_eco_round3.odb, setup -30.6 ps, hold 8.8 ps, 2 slew and 0 capacitance violations

Round 2 (5,911 s) routed with no violation. Round 3 (5,524 s) ended its detailed route with 6, all beside
the regfile ``u_axi.u_wb_hi`` (x = 194 to 212 um, y = 296 to 344 um): two M4 spacing markers at the
regfile's pins, three M3 spacing markers to ``VDD`` and one M6 short between
``g_slice_edge[0].u_iso_wb_data.out[2]`` and ``u_axi.u_wb_hi.rdata[5]``. The ECO judged its rounds on
timing alone and took round 3 as the final database. The own scripts then started on it beside the top's
sign-off run, and ``scan-sim`` failed at once (below).

Since the short would fail LVS, ``make signoff`` was stopped four minutes into the top's sign-off run and
started again with ``ECO_ROUNDS=2``, the ECO's cap for a development build, so that the ECO kept rounds 1
and 2 by their keys and took round 2. The ECO stage then failed although it had written ``final.odb``,
because make looks for the stage's STAGE lines in its log and a kept round printed none. Since
``final.odb`` was newer than the stage's stamp, the next ``make signoff`` (again with ``ECO_ROUNDS=2``)
went on from the views. Both faults are fixed in the flow since 2365a64: the ECO takes no round whose
detailed route left a violation, and a kept round prints its STAGE line. On this run's own round files,
the fixed ECO takes round 2 (``ECO round 3: its route left 6 violations, so it is not taken``), as
``ECO_ROUNDS=2`` did.

``scan-sim`` failed on the round-3 netlist before any shift::

    scan-sim: FAIL 2 scan flops of the top netlist are in no chain, first u_reg_port.u_req_sync.meta$_DFF_P_

Since 976c773 the register port's request synchronizer takes no reset, so its two flops were mapped
to plain flops, which the top's scan stage replaces with scan flops. Stitching leaves every synchronizer
stage out of the chains, so the two scan flops belong to no chain. The check is right and the flow was
wrong: since 2365a64 the scan stage keeps synchronizer stages as plain flops. This run's netlist has the
two flops and fails the check.

The rest of the run, on the ECO's second round (``build/signoff/summary.txt`` of the last start; the
slice's sign-off ran again beside the top's final steps, with the same figures)::

    top-synth        PASS      1 s
    slice-layout     PASS      2 s
    top-final        PASS    167 s
    slice-signoff    PASS   1671 s  SIGNOFF PASS
    scan-sim         FAIL      1 s
    reset-sim        PASS     34 s
    rail-off-sim     PASS   1185 s
    bist-sim         PASS    354 s
    clamp-check      PASS     23 s
    cell-check       PASS     15 s
    top-signoff      FAIL   2429 s  SIGNOFF FAIL
    ir-maps          PASS     42 s
    flat-timing      FAIL    732 s

This is the first sign-off run of a ``make signoff`` top in the present outline. Its verdict::

    SIGNOFF FAIL lpc_top (not signed off): 25 passed; failed: drc, slack; open: electrical; not applicable:
    lock, frozen, antenna, rebuilt, faults, record

    fail setup/func/SS: -0.009668 ns (at least 0), u_rail_seq.g_clamp[7].open_q$_DFF_P_/QN to
         u_axi.rq_entry[8][5]$_DFFE_PP_/D; 9 of 12582 endpoints miss, by 0.03902 ns in all
    fail output_setup/func/SS: -0.01246 ns (at least 0), u_rst_sync.rst_out_n$_DFF_PN0_/QN to axi_wvalid;
         1 of 635 endpoints miss, by 0.01246 ns in all
    fail slew/func/SS: 2 pins over; worst wire4624/A 0.4685 ns (at most 0.32), wire11925/A 0.3244 ns
    fail rule/V7.AUX.1: 7 of 'V7 must be inside M7 and M8' at (209.13, 323.37) in lpc_top, (209.20,
         323.37) in lpc_top, (209.28, 323.37) in lpc_top and 4 more; stock blocks have none

Routing (0 violations, 0 opens, 0 shorts), LVS, static IR (``VDD`` 1.497%, ``VSS`` 1.721%, ``VDD_PC``
1.589%), clocks (port skew 39.8 ps at SS, clock slew 29.2 ps at TT), hold at every corner (+30.8, +17.4 and
+9.1 ps at SS, TT and FF) and setup at TT and FF pass, as do function, structure, crossings, equivalence,
gate simulation, coverage and mutants. Sign-off's extraction reads setup 25.8 ps better than the flow's
(-12.5 against -38.3 ps at ``axi_wvalid``), and the same two slew pins.

The V7 cuts lie in one via array of ``VDD_PC`` at y = 323.366 to 323.398 um. The top grid's ``VDD_PC``
M7 strap there is cut short by the regfile grid's M7 straps, and its 1.7 um stub (y = 321.709 to
323.398 um) overlaps the ``VDD_PC`` M8 strap (y = 323.376 to 323.856 um) by 22 nm, where pdngen still put
a 1 x 7 array of cuts. This is the first DRC of the top in this outline.

The regfiles stand 3.12 um apart, and their grid's halo of 0.54 um left a band of 2 um between each pair
where the top grid kept stubs of its M7 straps: seven stubs of 0.5 to 1.9 um (three of ``VDD``, three of
``VSS`` and this one of ``VDD_PC``). Since the fix after the release, the regfile grid's halo is 1.62 um
at the regfiles' south and north edges, so that the halos meet across the gaps. The top's grid stage
rerun on the release run's netlist with the fix keeps none of the stubs, and a count of the V7 arrays of
the supply nets (21,092) finds none outside the M7 and M8 shapes of its net, where the grid stage of the
release run had one (this one). The fix has not run beyond the grid stage; its effect on the drop was
not measured.

The own scripts: reset, rail-off (4,180 requests answered, 0 mismatches), BIST, clamps (1,348) and cells
(0% SLVT, widest channel 11.99 um) pass on the final netlists. ``ir-maps`` passes for the first time
(flat drop at 1.25 times the peak power: ``VDD`` 1.871%, ``VDD_PC`` 2.206%, ``VSS`` 2.393% against 3%).
Flat timing fails setup at func SS on the top's output path (-12.5 ps, total -51.5 ps) and passes the
other three runs; its hold is +6.6 ps at SS and +4.4 ps at FF in both modes, which the earlier outline's
-32.4 ps at func FF did not reach.

After the release, a threshold-voltage trial on a copy of the release database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Swaps to a faster threshold voltage of the same cell keep every footprint, pin and wire, so they need no
routing. A trial script swapped cells on the failing setup paths and on the drivers of the two slew nets,
and timed the result on the flow's extraction of the release database (not sign-off's)::

    figure (flow extraction)      before            after
    setup WNS / TNS, slow         -38.3 / -86.2 ps  +30.2 / 0.0 ps
    axi_wvalid                    -38.3 ps          +40.0 ps
    hold WNS, slow / fast         +30.8 / +9.1 ps   +30.8 / +9.1 ps
    slew violations               2                 1
    SLVT cells                    0                 17 of 37,474

It swapped 30 cells (13 RVT to LVT, 15 LVT to SLVT, 2 RVT to SLVT), mostly buffers, with no cell moved and
``check_placement`` clean. ``wire11925/A`` fell from 324.4 to 309.2 ps. ``wire4624/A`` stays at 424.6 ps
at SS: its net runs 233 um from one BUFx4, already SLVT, and needs a repeater or a larger driver, so a
route. The flow reads only LVT and RVT views (Liberty, LEF and GDS), so such a stage needs the SLVT views
added first. Sign-off has not read the result, and no GDS was written from it.

Slew at global route: the column beside the regfiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 140 slew violations at the end of global route were read on a copy of ``5_grt.odb`` with the stage's
estimate: 81 nets, all in the column beside the regfiles and running north and south (x = 178 to 215 um, y = 188 to
386 um; the regfiles stand at x = 202.446 to 210.806 um, y = 213.84 to 357.6 um), with 65 to 125 um
between their pins and 2.3 to 5.8 times that length of guide. The worst::

    net4954                                slew 724.8 ps  pins 107.3 um apart  guides 508.4 um  BUFx12f
    g_slice_edge[1].u_iso_wb_data.out[61]  slew 713.5 ps  pins 100.0 um apart  guides 392.2 um  AND2x2
    net4973                                slew 684.3 ps  pins 108.5 um apart  guides 490.8 um  BUFx16f

``net4954`` has 130 um of its guides on M7 over a slice, and reaches it through the channel between
the slices on M4 and M6, as the third clone's routed nets did. The detour is thus made by the global
router, not by the detailed router, and the repair at global route does not hold against it: repair
found 184 slew violations and put in 586 buffers, and the incremental routes after it led the new nets
round again. Counting the vertical guides that cross five cuts of the column (y = 240 to 340 um, in the
global router's 0.567 um cells) shows the column's M3 and M5 with 5 to 20 guides a cell and M7 with 7 to
9 (its share after the 0.55 held back there), while M5 over the regfiles carries only 1 to 5 guides a cell.
The global router's own map of the same route was read with ``gui::dump_heatmap Routing`` in OpenROAD's
GUI under Xvfb (a batch session reports no data for it), after a global route of ``5_grt.odb`` with the
stage's layers and adjustments. Its congestion (usage, blockages included, against capacity) beside
``u_slice2`` and the regfiles (y = 290 to 340 um), mean of the 0.567 um cells::

    layer  over the slice  column   over the regfiles  east of the regfiles
    M3     100%            91%      95%                87%
    M5     100%            88%      90%                74%
    M7     62%             75%      73%                73%

So the column is nearly full on M3 and M5 in the router's own count, and M7 over the slices is the
emptiest vertical layer near it. Over the regfiles M5 reads 90% although it carries only 1 to 5 guides a
cell and the regfile grid's M5 straps cover about a fifth of it (a VDD and VSS pair of 0.12 um every
1.536 um), so the router counts most of that M5 as blocked. The straps are not the cause: with the 68 M5
strap shapes over the regfiles taken out of a copy of the database, the same global route read 88%
there. The router thus largely closes M5 over the regfiles, whose obstructions reach M4, as it partly closes M7 over the
slices, whose obstructions reach M6 (``flow/lpc_top/setup.tcl`` gives M7 twice its tracks for that
reason). A region adjustment cannot give the capacity back, since the tool takes only positive ones
(STA-0572 on -4.0). Two trial global routes of the same copy, each from the stage's layers and
adjustments, were compared on the 1,419 nets whose pins lie in the column (x from 185 um, y = 180 to
390 um, at least 40 um apart)::

    global route                         nets over twice   extra guide   M7 guide over
                                         their spread                    the slices
    stage's settings                     225               35,465 um     22,279 um
    M5 at twice its tracks everywhere    35                2,931 um      378 um

Doubling M5 everywhere also overstates it in the column (88% there becomes 64%), so it is no fix as it
stands. The same with the M7 regions outside the slices and regfiles applied to M5 (0.55 held back, so
that only the regfiles keep the doubled M5) had not finished its global route after 30 minutes and was
stopped, as the M7 regions once hung when they reached the slices' edges. Giving the router M5 over the
regfiles alone is the next step, to be judged at global route. A net between two pins in the column is therefore cheapest over the slice on
M7, through the channels, although that is three to five times its length. Relieving it needs vertical
room beside the regfiles or fewer nets through there; no fix has been tried.

Sixth clone: four credits, STATUS[12] and five top chains (from 55fcdbd)
------------------------------------------------------------------------

The build folder of the fifth clone (``runs/lpc_top_last_eco.rst``) was lost with its machine. ``make
signoff`` started again in a new clone with an empty build folder, at a local commit (55fcdbd, not on
main) that held only the package's four request and four response credits and the top's response queues
of that depth, so that the slice's three hours could start while the tests and the rest of the change
were written. The slice's files of that commit equal those of fd6ba04 on main. The clone was brought to
main three times while the slice's layout ran, each time before any stage that reads the changed files
had started: to 63f9d83 (STATUS[12], the bench, the documents), to f80aba7 (five top ``clk`` chains,
``TOP_CLK_CHAINS`` = 5 in the package) and to 1d8e712 (the bench's new victim check). The package's
chain count is read by the slice's synthesis only. That synthesis was run again in the clone at once,
and its netlist was byte-identical to the one being laid out, so every later slice stage kept its stamp.
The top's synthesis of the first group (``top-synth``, old RTL) is repeated by ``top-final``, whose
stamp sees the new RTL.

Slice, at 12 threads (``build/lpc_slice/logs/*.time``): synthesis 64 s, floorplan 12 s (53.4% of the
fixed core, 53.0% at the freeze), grid 9 s, scan 11 s, placement 199 s, stitching 39 s, legalization
47 s, tree 433 s, global route 265 s, detailed route 5,784 s (0 violations), fill 79 s. After the route,
on the flow's extraction::

    eco_round1_routed: setup WNS 41.3 ps, TNS 0.0 ps, hold WNS -5.3 ps, TNS -5.3 ps, 46489 instances without fillers, 12941 um2 of instances

The ECO's first round put in 750 hold buffers and 10 repair buffers (2,083 cells changed), routed
43,254 nets again and took 6,294 s; it needed no second round::

    ECO round 1: setup 41.3 ps, hold -5.3 ps, 15 slew and 0 capacitance violations before, setup 31.8 ps, hold 10.3 ps, 0 slew and 0 capacitance violations after, 6294 s
    final: setup WNS 31.8 ps, TNS 0.0 ps, hold WNS 10.3 ps, TNS 0.0 ps, 47818 instances without fillers, 13038 um2 of instances

The slice's layout step took 13,509 s in all (3.75 hours, 2.7 in the release run), most of it in the two
detailed routes. The clone was brought to cd77da6 (the flush bound and its bench cases) before the
sign-off steps began.

The slice's sign-off run (``build/signoff/summary.txt``)::

    top-synth        PASS     40 s
    slice-layout     PASS  13509 s
    slice-signoff    PASS   1716 s  SIGNOFF PASS

    SIGNOFF PASS lpc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It reads setup +31.8 / +236.6 / +308.1 ps and hold +32.4 / +21.7 / +10.3 ps (func, SS / TT / FF), port
skew 57.0 ps (at most 58.8), clock slew 22.2 ps, worst data slew 281.3 ps, static IR 0.253% (VDD) and
0.214% (VSS), 40.59 mW at TT on the workload, 37,956 synthesized cells, and mutants 29 of 30 and 19 of 20
(survivors 10 and 93). The figures went to ``runs/signoff.csv``.

The top, at 12 threads beside the slice's sign-off run: synthesis 39 s, floorplan 22 s, grid 29 s, scan
19 s, placement 243 s, stitching 37 s, legalization and repair 87 s, tree 149 s, global route 1,185 s::

    STAGE 3_place setup WNS -1.2 ps TNS -2.4 ps, hold WNS -24.5 ps TNS -5149.9 ps, 22 slew and 0 capacitance violations
    STAGE 4_cts setup WNS -0.0 ps TNS -0.0 ps, hold WNS 6.7 ps TNS 0.0 ps, 25 slew and 0 capacitance violations
    STAGE 5_grt setup WNS 20.2 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps, 27 slew and 0 capacitance violations

The fifth clone read -27.0 ps at the same point. The detailed route took 3,721 s and ended with 0
violations::

    STAGE 5_route setup WNS -13.9 ps TNS -188.5 ps, hold WNS -3.2 ps TNS -6.3 ps, 103 slew and 0 capacitance violations

against -182.7 ps, hold -39.3 ps and 368 slew violations in the fifth clone at the same point.

The session ended in the ECO's first round. In the next session the build folder was still there, and
``make signoff`` was started again in the clone at 02c0483 (records and README only since cd77da6): the
stamps kept every finished stage, the slice's sign-off run was repeated (SIGNOFF PASS again, 2,041 s, every
figure as before) and the ECO began its first round again. Its rounds (``build/lpc_top/logs/6_eco.log``)::

    ECO round 1: 70 nets over the slew or capacitance limit on their extracted wires
    ECO round 1: 256 cells changed, 510 nets with changed pins, 41077 nets to route again
    ECO round 1: setup -13.9 ps, hold -3.2 ps, 103 slew and 0 capacitance violations before, setup 23.0 ps, hold -12.9 ps, 1 slew and 0 capacitance violations after, 4429 s
    ECO round 2: 64 cells changed, 133 nets with changed pins, 41280 nets to route again
    ECO round 2: setup 23.0 ps, hold -12.9 ps, 1 slew and 0 capacitance violations before, setup 22.3 ps, hold 7.6 ps, 0 slew and 0 capacitance violations after, 4069 s
    ECO round 2: the sign-off figures hold
    ECO final: 6_eco_round2.odb, setup 22.3 ps, hold 7.6 ps, 0 slew and 0 capacitance violations

Both rounds' detailed routes ended with 0 violations. The last ECO (threshold swaps, ``final.log``)::

    VT cells swapped 16 in 16 steps: {R to L} 15 {L to SL} 1
    VT SLVT share 1 of 39327 standard cells (0.00%), fillers and taps left out
    STAGE 6_vt setup WNS 31.2 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 0 slew and 0 capacitance violations

The top's stages took: ECO 8,500 s, fill 76 s, last ECO 99 s, views 94 s; ``top-final`` 8,737 s in this
start. The summary of this start (``build/signoff/summary.txt``)::

    top-synth        PASS      1 s
    slice-layout     PASS      2 s
    slice-signoff    PASS   2041 s  SIGNOFF PASS
    top-final        PASS   8737 s
    scan-sim         PASS    400 s
    reset-sim        PASS     28 s
    rail-off-sim     FAIL    770 s
    bist-sim         FAIL    334 s
    clamp-check      PASS     32 s
    cell-check       PASS     21 s
    top-signoff      FAIL   2422 s  SIGNOFF FAIL
    ir-maps          PASS     36 s
    flat-timing      FAIL    810 s

The top's sign-off run failed only on its pending rows, under which nothing failed any more::

    FAIL  electrical   13 of 14 items passed, 493 s
            fail pending/slew/*: nothing fails under the pending row lpc_top:electrical:slew/*: remove the row
    FAIL  slack        48 of 50 items passed, 496 s
            fail pending/setup/func/SS: nothing fails under the pending row lpc_top:slack:setup/func/SS: remove the row
            fail pending/output_setup/func/SS: nothing fails under the pending row lpc_top:slack:output_setup/func/SS: remove the row
    FAIL  drc          3 of 4 items passed, 2414 s
            fail pending/rule/V7.AUX.1: nothing fails under the pending row lpc_top:drc:rule/V7.AUX.1: remove the row
    SIGNOFF FAIL lpc_top (not signed off): 25 passed; failed: drc, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other item passed. Its figures: setup +29.4 ps at func SS (output ``axi_bready`` from the reset
synchronizer; +31.2 ps at registers), +126.9 ps at TT and +184.8 ps at FF; hold +29.1 / +13.2 / +0.9 ps
(SS / TT / FF; the FF path is ``axi_awready`` to ``u_axi.axi_awaddr[31]``); shift setup +655.1 ps at SS;
slew 0 pins over (worst ``wire11323/A`` 291.4 ps at SS against 320), capacitance 0 pins over; clk port
skew 40.8 ps (at most 58.8), clock slew 41.2 ps at TT (at most 60); static IR VDD 1.517%, VSS 1.748%,
VDD_PC 1.614% (at most 1.8%); DRC 258 rules with 0 violations; routing 0 violations, 0 opens, 0 shorts;
LVS pass; 204.09 mW at TT on the workload; 29,495 synthesized cells, 27,142 in the final layout
(buffers and ties aside); mutants 29 of 30 and 19 of 20; coverage 100% of 1,342 lines and 612 branches.

``scan-sim`` shifted all 30 chains (lengths 49 to 1,227) with random and four-state patterns, 0 failed.
``ir-maps``: flat drop at 1.25 times the peak power VDD 1.896%, VDD_PC 2.334%, VSS 2.452% (at most 3%,
estimate). ``reset-sim``, ``clamp-check`` (1,348 clamps) and ``cell-check`` (widest channel 11.99 um)
passed.

``rail-off-sim`` and ``bist-sim`` failed the same way, at the first watched edge after reset::

    NETSIM ERROR at cycle 105: always-on state elements are unknown
      cycle 105: dut.\u_axi.ar_skid_addr[11]$_DFFE_PP_ .state
    checks: 589 cycles with unknown always-on state (163 bits), 0 with unknown ports, 0 link errors, 195 macro notes

The 163 bits are ``u_axi.ar_skid_addr`` (31), ``ar_skid_id`` (4) and the read data of both write-back
regfiles (128). A trace of the input cone of one skid bit in a copy of the harness (``+stop_on_error``,
40 s) showed the cause: the testbench's AXI memory model resets its outputs on ``negedge rst_n`` or at a
clock edge, and ``rst_n`` is low from time 0, so at the first clock edge ``axi_arready`` was still unknown.
The reset synchronizer's output had not yet reached the logic at that edge, so ``ar_skid_valid`` took the
unknown for one cycle, and the skid's data registers, which hold until they are loaded, kept it. The
unknown came from the model, not from a slice; the earlier netlists' logic happened not to pass it. With
the model's outputs at their reset values from time 0 (2358e5f), the rail-off run on the same netlists
passed (200 requests a workload, 0 cycles with unknown always-on state).

Flat timing passed func SS and shift SS (setup +27.5 ps, hold +15.9 ps) and missed hold at func FF and
shift FF by 5.7 ps (total -10.3 ps) on four paths from a ``scan_in`` port of the top to the first flop of
a slice chain, the worst ``scan_in[20]`` to ``u_slice3/u_line_state/valid_q[616]`` (SI) through the top's
input buffer and ten hold buffers inside the slice. The top's own sign-off, which times the slice by its
Liberty view, reads these paths as met; flat timing of a hardened block reads a few picoseconds less hold
than the block's own view. This is the ``flat-timing`` row of ``signoff/pending``.

The pending rows that nothing failed under were removed and the model fixed (2358e5f). The clone was
brought to that commit, and the steps that read those files were run again on the same build with
``make signoff SIGNOFF_STEPS="top-signoff+rail-off-sim,bist-sim+rail-off-case,bist-case ir-maps,flat-timing"``.
Its summary::

    rail-off-case    PASS    175 s
    rail-off-sim     PASS    743 s
    bist-case        PASS    726 s
    bist-sim         PASS    343 s
    top-signoff      PASS   2495 s  SIGNOFF PASS
    ir-maps          PASS     45 s
    flat-timing      FAIL    818 s

    SIGNOFF PASS lpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure of the top's sign-off equals the first start's (the ``figures:`` lines are identical), and
``--record`` wrote them to ``runs/signoff.csv``. Flat timing gave the first start's figures again (func FF and shift FF
hold -5.7 ps, the ``flat-timing`` row of ``signoff/pending``). The rail-off run answered 4,186 requests with 0
mismatches and 0 cycles with unknown always-on state; the BIST run exercised 36 of 36 macros with
BIST_FAIL 0. With the fixed model the bad cases still fail as they should: the bypassed clamp of
``rail-off-case`` lets 319 always-on bits become unknown, and ``bist-case`` finds both stuck bits and the
unstarted slice.

Two scratch clones of the same commit, which are not part of this run, were used beside it:

* The top placed on views of the slice's routed database before its ECO, to global route (6 threads):
  setup -8.9 ps at ``axi_arvalid``, from the reset synchronizer through eight buffers of the reset tree
  and the output's gate, with every clamp enable path at +115 ps or more on the global route's estimate.
* The same placement with each output's reset gate moved onto a branch of its own from the synchronizer
  (a change to ``flow/lpc_top/place.tcl``, not committed): at placement the ``coh_*`` outputs gained
  about 100 ps, but the AXI outputs, 200 to 300 um from the synchronizer, gained little or lost
  (``axi_bready`` +1.2 to -42.0 ps) and the stage's worst slack went from -0.4 ps (the first scratch clone)
  to -42.0 ps, so it was left out.

On the same build, at 2358e5f: ``make handoff`` wrote the hand-off views (44 files, 1,780 MB; the top's
abstract with 1,289 pin shapes cut out) and read every view back in 457 s (the top's Liberty view and the
flat netlist with the slices' SPEF at SS, TT and FF, both GDS files); ``make handoff-check-case`` failed on
the renamed net, the unknown port, the V9 cut and the second top cell as it should; ``make top-vt-case``
ended ``top: the last ECO fails tests/cases/top_vt_moved_cell.tcl as it should``; and ``make
top-pictures`` drew ``doc/images/lpc_top_placed.png`` and ``lpc_top_routed.png`` from this build (``make
slice-picture`` the slice's).
