Runs
====

One row per run that reached a stage worth recording. Timing is setup at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 10% on the typical-only SRAM and regfile models and 35 ps of uncertainty, with ideal
clocks before the tree, so every figure here is an estimate. Hold, overflow and DRC are not measured
before routing. Area is the placed instance area, macros included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - lpc_slice, 8 entries, first RTL, no setup repair
     - before a58e43f
     - detailed placement
     - -351.3
     - -973,906
     - not run
     - not run
     - not run
     - 12,886
     - `lpc_slice_placement <lpc_slice_placement.rst>`__
   * - lpc_slice, 8 entries, later RTL, setup repair
     - before a58e43f
     - detailed placement
     - -0.8
     - -1.4
     - not run
     - not run
     - not run
     - 12,732
     - `lpc_slice_placement <lpc_slice_placement.rst>`__
   * - lpc_slice, 4 entries
     - 9b916b9
     - detailed placement
     - +0.1
     - 0.0
     - not run
     - not run
     - not run
     - 12,171
     - `lpc_slice_placement <lpc_slice_placement.rst>`__
   * - lpc_top, slice views at 8 entries
     - before f04f11d
     - detailed placement
     - -0.3
     - -0.3
     - not run
     - not run
     - not run
     - not recorded
     - `lpc_top_placement <lpc_top_placement.rst>`__
   * - lpc_top, slice views at 4 entries
     - 1d7defc
     - detailed placement
     - -0.5
     - -0.5
     - not run
     - not run
     - not run
     - 94,415
     - `lpc_top_placement <lpc_top_placement.rst>`__
   * - lpc_top, kit-cell clamps, twelve enable copies, AXI B registered
     - 3ba4bab
     - detailed placement
     - +15.0
     - 0.0
     - not run
     - not run
     - not run
     - 94,468
     - `lpc_top_placement <lpc_top_placement.rst>`__
   * - lpc_slice, stitched chains, clock tree, route, ECO (development run before the last floorplan change)
     - 347e525 with uncommitted flow scripts
     - ECO on the routed database, fill, GDS
     - -23.7
     - -67.6
     - -3.4 ps (TNS -27.1)
     - none
     - 0
     - 12,750
     - `lpc_slice_clock_tree <lpc_slice_clock_tree.rst>`__
   * - lpc_top, synchronous-reset RTL, stitched chains, clock tree
     - 347e525 with uncommitted flow scripts
     - clock tree with repair
     - +2.3
     - 0.0
     - +7.0 ps
     - not run
     - not run
     - not recorded
     - none
   * - lpc_top, same, global route
     - 347e525 with uncommitted flow scripts
     - global route, repair not converged
     - -1,119.7
     - -150,893.9
     - -181.7 ps
     - not recorded
     - not run
     - not recorded
     - none
   * - lpc_slice, routed, ECO, fill; first whole sign-off run
     - flow scripts of 6098474
     - GDS and views
     - +12.4 (sign-off, SS)
     - 0.0
     - +8.1 ps (sign-off, FF)
     - 0
     - 0 (sign-off deck)
     - 12,753 (flow)
     - `lpc_slice_signoff <lpc_slice_signoff.rst>`__
   * - lpc_top, routed slice views, M6 track grid, M7 capacity for the link bus
     - 5bb7438
     - global route with repair
     - +1.4
     - 0.0
     - +8.3 ps
     - 0
     - not run
     - not recorded
     - `lpc_top_route <lpc_top_route.rst>`__
   * - lpc_slice, rebuilt from an empty build with the array-mapping synthesis; sign-off with --record
     - flow scripts of 3f1d847, sign-off at bbff15b
     - GDS and views
     - -7.7 (sign-off, SS)
     - -16.6
     - +1.4 ps (sign-off, FF)
     - 0
     - 0 (sign-off deck)
     - 12,822 (flow)
     - `lpc_slice_signoff <lpc_slice_signoff.rst>`__
   * - lpc_top, detailed route to pass 24, fill, views and GDS before the ECO; whole sign-off run
     - 5a07a08 to detailed route, views and GDS at d7cd851
     - GDS (before ECO)
     - -157.0 (sign-off, SS)
     - -5,460.3 (flow)
     - -3.8 ps (sign-off, FF)
     - 0
     - 40 (sign-off deck), 108 router violations
     - 4,894 cells without macros (sign-off)
     - `lpc_top_route <lpc_top_route.rst>`__, `lpc_top_signoff <lpc_top_signoff.rst>`__
   * - lpc_slice in make signoff (clean clone), fixed outline, margins; sign-off with --record
     - slice stages 6df0a6c, views e67e8f1, sign-off 829e130
     - GDS and views
     - +16.9 (sign-off, SS)
     - 0
     - +14.3 ps (sign-off, FF)
     - 0
     - 0 (sign-off deck)
     - 12,800 with the SRAMs (sign-off)
     - `lpc_slice_signoff <lpc_slice_signoff.rst>`__, `make_signoff <make_signoff.rst>`__
   * - lpc_top in make signoff, detailed route to pass 12 and fill
     - e67e8f1
     - fill (before ECO)
     - -93.6 (flow extraction, SS)
     - -8,256.8 (flow)
     - -21.0 ps (flow)
     - 0
     - 115 router violations
     - not read
     - `lpc_top_route <lpc_top_route.rst>`__, `make_signoff <make_signoff.rst>`__
   * - lpc_top in make signoff, ECO with every wire routed again; whole sign-off run with --record
     - 10e1509
     - final, GDS, sign-off
     - -1,132.9 (sign-off, SS)
     - -48,700 (sign-off, SS)
     - +2.2 ps (FF)
     - 0 (incremental route; 32 nets led round the slice column)
     - 73 router violations; 81 DRC markers, 1 LVS short (M8)
     - 5,050 (top cells)
     - `lpc_top_eco <lpc_top_eco.rst>`__, `lpc_top_signoff <lpc_top_signoff.rst>`__, `make_signoff <make_signoff.rst>`__
   * - lpc_top in make signoff (second clone), ECO with every track for its global route, route to M7; whole sign-off run
     - c5fd8d5
     - final, GDS, sign-off
     - -206.0 (sign-off, SS)
     - -3,442 (sign-off, SS)
     - +4.8 ps (FF)
     - 0 (incremental route; 15 nets led round the slice column)
     - 110 router violations; 28 DRC markers, 2 LVS shorts
     - 5,050 (top cells)
     - `lpc_top_eco <lpc_top_eco.rst>`__, `lpc_top_signoff <lpc_top_signoff.rst>`__, `make_signoff <make_signoff.rst>`__
   * - lpc_top development build (slice of c5fd8d5): a tie cell per load, regfile clock leaves, M6 edge pins off the straps, nine feed points a bump; whole sign-off run
     - c9cd609
     - final, GDS, sign-off
     - -222.7 (sign-off, SS)
     - -7,658 (sign-off, SS)
     - +2.6 ps (FF)
     - 0 (global route)
     - 91 router violations; 8 DRC markers, 5 LVS shorts
     - 5,036 (top cells)
     - `lpc_top_ties_clocks <lpc_top_ties_clocks.rst>`__
   * - lpc_top clock tree and global route from the c9cd609 placement (slice views of c5fd8d5), slices balanced on their port registers' mean latency
     - 50f7ac1
     - global route
     - +14.8
     - 0
     - +9.4 ps
     - 0
     - not run
     - 95,098 (slices included)
     - `lpc_top_balance_point <lpc_top_balance_point.rst>`__
   * - lpc_top on the c9cd609 databases from the scan stage: repeaters beyond 125 um, resistance-aware layer assignment
     - a5f3c40
     - global route
     - +40.0
     - 0.0
     - +10.1 ps (global route estimate)
     - 0 (global route)
     - not run
     - not read
     - `lpc_top_eco_loop <lpc_top_eco_loop.rst>`__
   * - lpc_slice in the 178.470 x 124.200 um outline, SRAM clock buffers under a VDD strap; sign-off at 1b85964
     - 0f44b44
     - sign-off
     - +0.8
     - 0
     - +14.4 ps (FF)
     - 0
     - 0 (sign-off); 1,155 router markers in the ECO's route
     - 12,941 (cells)
     - `lpc_outline <lpc_outline.rst>`__
   * - lpc_top in the 216 x 566.19 um outline on slice views before the slice's ECO, stopped in the global route stage's repair
     - 55c3fe6
     - global route
     - +10.7
     - 0
     - -7.5 ps (before repair)
     - 0
     - not run
     - 95,117 (slices included)
     - `lpc_outline <lpc_outline.rst>`__
   * - lpc_top in the 216 x 566.19 um outline on the signed-off slice's views, VDD straps over the east strip; IR estimate only
     - aa5b16f
     - clock tree
     - +15.8
     - 0
     - +7.7 ps (placement parasitics)
     - not run
     - not run
     - 95,093 (slices included)
     - `lpc_top_ir_vdd <lpc_top_ir_vdd.rst>`__
   * - lpc_top in the 216 x 566.19 um outline on the signed-off slice's views, global route without M7 regions; stopped in the detailed route's second pass
     - 3123eec
     - detailed route, first pass
     - +45.3 (global route)
     - 0
     - +9.9 ps (global route)
     - 0
     - 120,453 router violations after the first pass
     - 95,163 (slices included)
     - `lpc_top_global_route_regions <lpc_top_global_route_regions.rst>`__
   * - lpc_slice, tree buffers under the strap pairs, rebuilt from an empty build on a new machine at 6 threads; sign-off with --record (SIGNOFF PASS, runs/signoff.csv unchanged)
     - 072669d (slice flow of 423ca4f)
     - sign-off
     - +20.0
     - 0
     - +4.0 ps (TT)
     - 0
     - 0 (sign-off)
     - 42,170 (cells)
     - `lpc_slice_ir_vss <lpc_slice_ir_vss.rst>`__
   * - lpc_top in the 216 x 566.19 um outline on the rebuilt slice's views, M7 regions clear of the pin bands and regfiles, east column held to 60% density; ECO not finished
     - 7d74a06
     - fill (after 12 detailed route passes)
     - -153.2 (extracted); +56.2 (global route)
     - -2,277.7 (extracted)
     - -11.7 ps (extracted)
     - 0
     - 2 router violations (M2 spacing at a slice's east edge)
     - 95,181 (slices included, global route)
     - `lpc_top_global_route_regions <lpc_top_global_route_regions.rst>`__
   * - the same build, first ECO round (repair on the route's SPEF, every net routed again, extracted); second round not finished
     - 7d74a06
     - ECO, round 1
     - -20.4 (extracted)
     - -109.5 (extracted)
     - -8.0 ps (extracted)
     - 0
     - 5 router violations; 170 slew violations
     - not read
     - `lpc_top_global_route_regions <lpc_top_global_route_regions.rst>`__
   * - lpc_top in the 216 x 566.19 um outline on the slice views of 072669d, register port fields bounded to 2,000 ps, second link repeater, slew margin 20%
     - 86478a6
     - fill (after 12 detailed route passes)
     - -104.3 (extracted); +28.5 (global route)
     - -2,559.6 (extracted)
     - -19.6 ps (extracted)
     - 0
     - 1 router violation (M2 spacing at a slice's east edge); 317 slew violations
     - 95,340 (slices included, global route)
     - `lpc_top_eco_convergence <lpc_top_eco_convergence.rst>`__
   * - the same build, first ECO round with the new margins and guides; no second round, no sign-off run
     - 86478a6
     - ECO, round 1
     - -3.6 (extracted)
     - -3.6 (extracted)
     - +7.8 ps (extracted)
     - 0
     - 15 router violations; 20 slew violations
     - not read
     - `lpc_top_eco_convergence <lpc_top_eco_convergence.rst>`__
   * - lpc_slice in make signoff (third clone, new outline, 12 threads); sign-off with --record
     - 9776bec (stages from dbd0fa3; no slice file changed)
     - GDS and views, sign-off
     - +20.0 (sign-off, SS)
     - 0
     - +4.0 ps (sign-off, TT)
     - 0
     - 0 (sign-off deck), 0 router violations; SIGNOFF PASS
     - 12,741 with the SRAMs (sign-off)
     - `make_signoff <make_signoff.rst>`__
   * - lpc_top in make signoff (third clone), M2 closed beside the slices, route to pass 20
     - 9776bec
     - fill (before ECO)
     - -145.4 (extracted); -13.1 (global route)
     - -6,107.3 (extracted)
     - -17.5 ps (extracted)
     - 0
     - 6 router violations (M4 spacing at the slices' edges); 272 slew violations
     - not read
     - `make_signoff <make_signoff.rst>`__
   * - the same run, first ECO round
     - 9776bec
     - ECO, round 1
     - -26.1 (extracted)
     - -476.0 (extracted)
     - +7.4 ps (extracted)
     - 0
     - 16 router violations (M4 spacing at the slices' edges); 17 slew violations
     - not read
     - `make_signoff <make_signoff.rst>`__
   * - lpc_slice in make signoff (fourth clone, empty build folder, 12 threads); sign-off with --record
     - 489a0c9 (clone of 258678b; no slice file changed since 9776bec)
     - GDS and views, sign-off
     - +20.0 (sign-off, SS)
     - 0
     - +4.0 ps (sign-off, TT)
     - 0
     - 0 (sign-off deck), 0 router violations; SIGNOFF PASS
     - 5,718.4 of cells without the SRAMs (sign-off's cell_area_um2)
     - `make_signoff <make_signoff.rst>`__
   * - lpc_top in make signoff (fourth clone), M2 and M3 closed beside the slices, route to pass 20
     - 489a0c9
     - fill (before ECO)
     - -92.7 (extracted); +30.5 (global route)
     - -3,021.7 (extracted)
     - -21.4 ps (extracted)
     - 0
     - 0 router violations; 283 slew violations (140 at global route)
     - not read
     - `make_signoff <make_signoff.rst>`__
   * - the same run, first ECO round
     - 489a0c9
     - ECO, round 1
     - -39.9 (extracted)
     - -173.8 (extracted)
     - +6.0 ps (extracted)
     - 0
     - 0 router violations; 17 slew violations
     - not read
     - `make_signoff <make_signoff.rst>`__
   * - the same run, second ECO round (the release database)
     - af874f0 (flow files of 489a0c9)
     - ECO, round 2
     - -38.3 (extracted)
     - -86.2 (extracted)
     - +9.1 ps (extracted)
     - 0
     - 0 router violations; 2 slew violations
     - not read
     - `make_signoff <make_signoff.rst>`__
   * - the same run, third ECO round (not taken)
     - af874f0 (flow files of 489a0c9)
     - ECO, round 3
     - -30.6 (extracted)
     - -30.6 (extracted)
     - +8.8 ps (extracted)
     - 0
     - 6 router violations (one short), beside the regfile u_axi.u_wb_hi
     - not read
     - `make_signoff <make_signoff.rst>`__
   * - lpc_top sign-off of the release database (release 1.0), own scripts, IR maps and flat timing
     - af874f0 (flow files of 489a0c9)
     - sign-off
     - -12.5 (sign-off, SS; -9.7 at registers)
     - -51.5 (flat timing, func SS)
     - +9.1 ps (sign-off, FF)
     - 0
     - 7 V7.AUX.1 (deck on 251 of 1,254 windows); LVS and routing pass; 2 slew pins; SIGNOFF FAIL
     - 5,333.6 of cells without the macros and slices (sign-off's cell_area_um2)
     - `make_signoff <make_signoff.rst>`__, `release_1_0 <release_1_0.rst>`__
   * - lpc_top, global-route trial on 4_cts.odb of make signoff at 489a0c9, M7 at 1.5 times over the slices (2 threads)
     - 489a0c9 with one setting changed (not committed)
     - global route
     - +8.4 (global route)
     - not read
     - not read
     - 0
     - not run; 87 slew violations at global route (140 with the stage's settings); 9 link runs leave the slice column
     - not read
     - `lpc_top_column_room <lpc_top_column_room.rst>`__
   * - lpc_top, floorplan trial: regfiles at the die's east edge (column 14.742 um), floorplan to global route on the netlist and slice views of make signoff at 489a0c9 (3 threads)
     - 489a0c9 with the floorplan changed (not committed)
     - global route
     - +33.8 (global route)
     - 0
     - +10.0 ps (global route)
     - 0
     - not run; 168 slew violations at global route (140 in make signoff)
     - not read
     - `lpc_top_column_room <lpc_top_column_room.rst>`__
   * - lpc_top, global-route trials as above, M5 doubled and held back by regions (two region sets)
     - 489a0c9 with settings changed (not committed)
     - global route, stopped after 40 minutes in its congestion rounds
     - not reached
     - not reached
     - not read
     - 5,561 after 20 rounds (diagnostic)
     - not run
     - not read
     - `lpc_top_column_room <lpc_top_column_room.rst>`__
   * - lpc_top, last ECO (threshold swaps) on the release database (ECO round 2 of make signoff at af874f0)
     - f332f01 (stage script)
     - last ECO, flow extraction of the release database
     - +30.2
     - 0.0
     - +9.1 ps (fast)
     - not run
     - not run
     - not read
     - `lpc_top_last_eco <lpc_top_last_eco.rst>`__
   * - lpc_top, a repeater on net3253 with an incremental detailed route, every other wire kept
     - trial scripts (not committed) on the release database
     - detailed route, stopped in its second pass with 211 violations among the kept wires
     - not reached
     - not reached
     - not read
     - not run
     - 211 (router's first pass)
     - not read
     - `lpc_top_last_eco <lpc_top_last_eco.rst>`__
   * - lpc_top, make signoff from an empty build folder (fifth clone), stopped in the top's detailed route
     - f332f01
     - global route (slice SIGNOFF PASS)
     - -27.0
     - -27.0
     - +10.0 ps (global route)
     - not read
     - not run
     - not read
     - `lpc_top_last_eco <lpc_top_last_eco.rst>`__
   * - lpc_top, the same run from its global route stage with the repair's buffer chains removed
     - 385c2b0 (reverted at 2b8a313)
     - global route, stopped by GRT-0116 (congestion) in the incremental route after the removal
     - not reached
     - not reached
     - not read
     - GRT-0116
     - not run
     - not read
     - `lpc_top_last_eco <lpc_top_last_eco.rst>`__
   * - lpc_top, the make signoff at f332f01 resumed at 2b8a313 from its global route database
     - 2b8a313 (flow files of f332f01)
     - ECO round 1 (slice SIGNOFF PASS); before it, after the route: -182.7 ps, TNS -3,481.4 ps, hold -39.3 ps; the machine was lost in round 2
     - -120.7
     - -10,618.0
     - +1.3 ps (fast)
     - not read
     - 0 router violations
     - not read
     - `lpc_top_last_eco <lpc_top_last_eco.rst>`__
   * - lpc_slice in make signoff (sixth clone, empty build folder, four credits); sign-off with --record
     - cd77da6 (slice files of fd6ba04)
     - GDS and views, sign-off (SIGNOFF PASS)
     - +31.8 (sign-off, SS)
     - 0
     - +10.3 ps (sign-off, FF)
     - 0
     - 0 (sign-off deck), 0 router violations
     - 13,038 without the SRAMs (flow)
     - `make_signoff <make_signoff.rst>`__
   * - lpc_top in make signoff (sixth clone), five clk chains; route before the ECO
     - cd77da6
     - detailed route (0 violations); at global route +20.2 ps, hold +10.0 ps
     - -13.9
     - -188.5
     - -3.2 ps (route, before the ECO)
     - not read
     - 0 router violations
     - not read
     - `make_signoff <make_signoff.rst>`__
   * - lpc_top in make signoff (sixth clone), ECO rounds 1 and 2 and the last ECO; sign-off with --record
     - 02c0483 (flow files of cd77da6); sign-off again at 2358e5f
     - GDS and views; sign-off: every item passed, the run failed on pending rows with nothing under them
     - +29.4 (sign-off, SS; +31.2 at registers)
     - 0
     - +0.9 ps (sign-off, FF)
     - 0
     - 0 (sign-off deck, 258 rules), 0 router violations
     - 5,579 of cells without the macros and slices (sign-off's cell_area_um2)
     - `make_signoff <make_signoff.rst>`__
   * - lpc_top in make signoff (sixth clone, third start), ECO rounds 1 to 3 with sign-off's port budgets and a 24 ps hold margin at the slices' clk pins, the last ECO; sign-off with --record
     - 24d39f0 (flow); sign-off steps at de86d20
     - GDS and views; sign-off SIGNOFF PASS; flat timing pass; slice boundary fail (25.7 ps against the 24 ps margin at SS)
     - +32.6 (sign-off, SS; +33.5 at registers)
     - 0
     - +5.7 ps (sign-off, FF); +22.9 ps into the slices (flat timing, FF)
     - 0
     - 0 (sign-off deck, 258 rules), 0 router violations
     - 5,583 of cells without the macros and slices (sign-off's cell_area_um2)
     - `make_signoff <make_signoff.rst>`__, `slice_boundary <slice_boundary.rst>`__

Bench
-----

``signoff run signoff/lpc_top.toml --only lock,design,bench`` at commit 9b916b9: lock, design and bench
pass, all eleven runs pass in 21 s. Figures: bench_hit_latency_cycles 8, bench_hit_ops_per_kcycle 1,000,
bench_flush_peak_cycles 1,225, bench_peak_start_ns 7,028, bench_peak_end_ns 14,084. At the commit before
(915848e) the runs errors and regport failed; the fix is in 9b916b9 and its message gives the cause.

The mutant runs are in `lpc_top_mutants <lpc_top_mutants.rst>`__: 21 of 30 caught at 9b916b9, 27 of 30
at 3ba4bab after six directed checks were added, 28 of 30 and 19 of 20 at 347e525 with the synchronous-reset
RTL and the reset-gate checks. Coverage at 347e525 (``--only lock,design,bench,coverage``): 100% of 1,344
lines and of 616 branches, with one exclusion (the sequencer's unreachable default arm).

At 5a07a08 the bench has twelve runs (``slots`` added for the slice-level mutants,
`lpc_slice_mutants <lpc_slice_mutants.rst>`__); the top's function set passed there (bench 16 of 16 items,
coverage, mutants 28 of 30 and 19 of 20).

At 745de76 the bench holds each flush to the specification's bound (`flush_bound <flush_bound.rst>`__) and
has four more checks from the slice's control mutants; the top's function set passed there (bench 16 of 16
items, coverage 100% of 1,344 lines and of 616 branches, mutants 29 of 30 and 19 of 20).

At baf2cfd, on the RTL with four request and four response credits, ``misses`` also checks the victim of
every set after misses in the other sets of its slice. The top's function set passed there (bench 16 of 16
items, coverage 100% of 1,342 lines and of 612 branches, mutants 29 of 30 and 19 of 20), and so did the
slice's (mutants 29 of 30 and 19 of 20).

At 9a96ec8 the flush bound counts the write channel that the slices share, and the flush run flushes 256
dirty lines in every slice (`flush_bound <flush_bound.rst>`__). The top's function set passed there
(bench 16 of 16 items, coverage 100% of 1,342 lines and of 612 branches, mutants 29 of 30 and 19 of 20).

The RTL freeze and the die outline are in `rtl_freeze <rtl_freeze.rst>`__.
