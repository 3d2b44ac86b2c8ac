# LPC: list-pointer cache of the NUMA node controller

The list-pointer cache sits between the coherence engine and the memory controller of the node controller
and caches the 32-bit sharing-list records (forward and backward pointers, list state, parity) that live in
DRAM. It is built in ASAP7 for 850 MHz: four copies of one hardened slice partition (`lpc_slice`, a 4-way,
256-set cache of 16-byte lines with a read-modify-write pipeline, a pending-update table and a write-back
list), each on the board-switched supply `VDD_PC`, and a top level (`lpc_top`) on the always-on `VDD` with
the request router, response arbiter, AXI4 port with fill and write-back buffers, isolation clamps, rail
sequencer, register port, BIST control and a 288-bit two-stage link pass-through.

![lpc_slice routed](doc/images/lpc_slice_routed.png)

`lpc_slice` in its 178.470 x 124.200 um outline after detailed routing, ECO and fill (signal wires by layer
and the macros; supply straps and fill hidden), from the development build of the slice whose sign-off
ended SIGNOFF PASS at 423ca4f (`runs/lpc_slice_ir_vss.rst`): four data SRAMs and four tag SRAMs along the
north edge, logic below, request pins west and memory pins east.

![lpc_top routed](doc/images/lpc_top_routed.png)

`lpc_top` in its 216 x 566.19 um outline after detailed routing and fill, before the ECO, from the
development build at 7d74a06 (`runs/lpc_top_global_route_regions.rst`): the column of four slices with the
link bus and the strips' long nets on M7 over them, the four regfiles in the east strip, and the west and
east strips of top logic. The placed top, coloured by unit, is in `doc/images/lpc_top_placed.png`
(`runs/lpc_outline.rst`).

## Targets and results

Each figure names its run. The SRAM and regfile models are typical-only (derated by 10%), so every timing
figure is an estimate. Figures marked "make signoff" come from `make signoff` (`runs/make_signoff.rst`):
it ran to the end in a clean clone at 10e1509, and again at c5fd8d5 in a second clone whose build folder
was a copy of the first's, so that the stamps kept the slice's layout (flow scripts of 6df0a6c, views of
e67e8f1) and the top's stages to fill (e67e8f1), and the top's ECO, views, GDS, both sign-off runs and the
own scripts ran at c5fd8d5. The slice's figures marked "slice run" come from a development build of the slice
in its new outline, built at 6 threads from its floorplan with the slice flow of 423ca4f, and its sign-off run
at 423ca4f, which ended SIGNOFF PASS (`runs/lpc_slice_ir_vss.rst`). The slice was built again from an empty
build folder on a new machine at 072669d (`make slice-layout` and `make slice-signoff`, 6 threads), and its
sign-off run ended SIGNOFF PASS with the same figures: `runs/signoff.csv` came out unchanged. The first
`make signoff` in the new outline (clean clone, 12 threads, every stage on the files of 9776bec,
`runs/make_signoff.rst`, third clone) built the slice to GDS and views and its sign-off run ended SIGNOFF
PASS with every figure equal again; its top had reached the ECO's second round when these figures were
written (route 6 violations, setup -145.4 ps before the ECO and -26.1 ps after its first round on the flow's
extraction, 17 slew violations), and no sign-off run had read the top.
The top's figures marked "top run" come from a later development build of the top at c9cd609, from its
floorplan to its sign-off run, on the slice of c5fd8d5 (`runs/lpc_top_ties_clocks.rst`); the own scripts,
IR maps and flat timing were run again on that build. Figures marked "new outline" come from a development
build of the top at 86478a6 in the 216 x 566.19 um outline, from its floorplan to the ECO's first round, on
the slice's views of 072669d (`runs/lpc_top_eco_convergence.rst`); they are the flow's own extraction, except where
`signoff run --only timing` is named, which is the only sign-off run that has read that layout. The slice is signed off in its development builds only; no
`make signoff` from a clean checkout has passed, and the top is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, one hit without contention | at most 9 cycles | 8 | bench run hits, `make function` |
| hit throughput, sustained stream over the slices | at least 1,000 per 1,000 cycles | 1,000 | bench run workload, `make function` |
| bench runs (12, from the specification) | all pass | 12 of 12, and at seeds 1 to 12 | mutant checks and `make bench-seeds` at 745de76 |
| mutants, top level | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; survivors 15 and 102 proved equivalent to the RTL by k-induction (102 under two stated assumptions) | top function set at 745de76; proofs by `make mutant-proofs`, `runs/lpc_top_mutants.rst` |
| mutants, slice level | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (18 of 20 by the design's own bench, which is what a release counts); survivors 10 and 93 proved equivalent to the RTL at the slice's outputs, one cycle at a time from reset; 90 caught by the slice bench's `wb_pending` check | slice mutant check at 678f733 with the slice bench (earlier at 745de76 and a7adf81); proofs by `make mutant-proofs`, `runs/lpc_slice_mutants.rst` |
| coverage, lines and branches | 90% | 100% and 100% (one exclusion) at both levels | `make function`, slice sign-off run |
| slice setup slack, func, SS / TT / FF | at least 0 | +20.0 / +203.2 / +267.2 ps | make signoff at 9776bec and slice run |
| slice hold slack, func and shift, SS / TT / FF | at least 0 | +5.1 / +4.0 / +4.4 ps | make signoff at 9776bec and slice run |
| slice clock latency, skew, port skew, clock slew | as the limits | 371.6 ps (SS), 87.5 ps, 43.9 ps, 25.9 ps | make signoff at 9776bec and slice run |
| slice slew, capacitance at SS | Liberty and SDC limits | pass | make signoff at 9776bec and slice run |
| slice DRC, LVS, routing | clean | DRC 0 (deck on 47 of 234 windows), LVS pass, routing check 0 violations; the flow's route 0 violations, and its ECO found nothing to mend | make signoff at 9776bec and slice run |
| slice static IR, VDD and VSS | at most 0.6% | VDD 0.176%, VSS 0.193% | make signoff at 9776bec and slice run |
| slice power at TT, workload | | 40.0 mW (28.7 mW SRAMs, estimate) | make signoff at 9776bec and slice run |
| slice final netlist against the RTL (`rtl`, `equiv`) | pass | pass | make signoff at 9776bec and slice run |
| top detailed route | 0 violations | make signoff at 9776bec: 6 after the route stage and 16 after the ECO's first round, all M4 spacing at the slices' edges (VIA34s on the first free M3 track); development build at 86478a6: 1 and 15 (M2 spacing at the slices' east edge; M5 to M7 over `u_axi.u_wb_hi`); old outline: route stage 93, ECO 91 | make signoff at 9776bec (`runs/make_signoff.rst`); development build at 86478a6 (`runs/lpc_top_eco_convergence.rst`); old: top run |
| top setup slack, func, SS / TT / FF | at least 0 | new outline, sign-off's timing run on the ECO's first round: +12.6 / +120.0 / +177.2 ps (the flow's extraction read -3.6 ps at the port `axi_wvalid`; -104.3 ps before the ECO, +28.5 ps at global route). Old outline: -222.7 / +117.4 / +241.0 ps | new outline: development build at 86478a6, `signoff run --only timing`; old: top run |
| top setup slack, shift, SS / TT / FF | at least 0 | +1,050.8 / +1,079.5 / +1,095.7 ps | top run |
| top hold slack, func and shift, SS / TT / FF | at least 0 | new outline: +30.1 / +17.5 / +7.8 ps (-19.6 ps at FF on the flow's extraction before the ECO). Old outline: +30.4 / +16.2 / +2.6 ps | new outline: development build at 86478a6, `signoff run --only timing`; old: top run |
| top clocks: latency (clk, SS), skew, port skew, clock slew (TT) | as the limits | port skew 45.7 ps (SS), clock slew 29.5 ps (TT); every clock item passes | top run |
| top slew and capacitance | Liberty and SDC limits | make signoff at 9776bec: 17 pins after the ECO's first round on the flow's extraction (272 before it). New outline, development build: 20 pins over 320 ps at SS (18 at TT and FF), worst 613.2 ps at `place3945/A`, after the ECO's first round (317 before it); capacitance passes. Old outline: 230 pins at SS, worst 824.6 ps | new outline: development build at 86478a6, `signoff run --only timing`; old: top run |
| top LVS | clean | 5 shorts: four on M7 at the slices' east edge, one to VDD on M3 at (189.6, 184.1 um) | top run (old outline; not yet run in the new one) |
| top DRC (deck on 273 of 1,364 windows) | clean | 8: M7.S.1 at the slices' east edge | top run (old outline; not yet run in the new one) |
| top static IR, VDD / VSS / VDD_PC | at most 1.8% | new outline: 1.497% / 1.721% / 1.589% (pass). Old outline: 2.40% / pass / 2.12% (nine feed points a bump); with the slices' own drop added, VSS 2.20%, VDD_PC 2.85% | new outline: development build at 86478a6, `signoff run --only ir` with the slice's run beside it (`runs/lpc_top_eco_convergence.rst`); old: top run and `ir-maps` |
| flat static IR at 1.25 times the peak power, VDD / VDD_PC / VSS | at most 3% | 2.996% / 3.568% (miss) / 2.752% (estimate: SRAM and regfile currents from the specification) | top run, `ir-maps` as of 3ff22b2 (`runs/ir_flat.rst`) |
| top power at TT, workload | | 200.05 mW (slices at 39.88 mW each; regfiles estimate) | top run |
| top function, structure, crossings, equivalence, gate simulation | pass | pass | top run |
| scan chains | one domain each, at most 1,500 flops | 24 slice chains of 911 to 912, top clk 1,402 to 1,403, reg_clk 49 | `make slice-ci`, `make top-check` |
| scan shift simulation, 29 chains | every pattern out equal | pass on the final netlists (3 patterns, up to 1,915 clocks) | make signoff and the top run, `scan-sim` (`runs/lpc_top_signoff.rst`) |
| four-state reset simulation (Icarus) | no control output unknown | pass on the RTL and on the netlist with both resets and each alone | make signoff and the top run, `reset-sim` (`runs/reset_sim.rst` for the method) |
| rail-off netlist simulation | no always-on bit unknown, no update lost | pass on the final netlists: 4,180 requests answered, 0 mismatches, 0 cycles with unknown always-on state, 0 unknown ports, 0 link errors | make signoff and the top run, `rail-off-sim` (`runs/rail_off_sim.rst` for the method) |
| memory BIST in netlist simulation, 36 SRAMs | pass | pass on the final netlists | make signoff and the top run, `bist-sim` (`runs/bist_sim.rst` for the method) |
| clamps once, cells on their rails | pass | pass: 1,348 clamps, every cell on its rail | make signoff and the top run, `clamp-check` on the final top (both runs) |
| SLVT share, channels | at most 25%, at most 12 um | 0% at both levels (36,298 top cells at c9cd609, 43,387 slice cells); widest channel 11.99 um | make signoff and the top run, `cell-check` on the final top (both runs) |
| slice cells (sign-off bar 1.5 x 48,000) | 72,000 | 37,375 synthesized, 42,170 placed | make signoff, slice run |
| top cells (sign-off bar 1.5 x 24,000) | 36,000 | 26,835 synthesized, 24,659 placed (buffers and ties aside) | make signoff, top run |
| slice starting utilization, aspect ratio | 53%, at most 1.5 | 53.0%, 1.44 | `make slice-floorplan`, slice run |
| die area (outline of the RTL freeze) | slice at most 22,170 um2, top at most 122,300 um2 | slice 178.470 x 124.200 um, 22,166 um2 (goal passes); top 216.000 x 566.190 um, 122,297 um2 (floorplan; the top's sign-off has not run in this outline) | slice run, `runs/lpc_outline.rst` |
| flat timing across the hierarchy, func and shift at SS and FF | pass | fail: setup -222.7 ps (func SS), hold -32.4 ps on input ports (func FF); both shift runs pass | top run, `flat-timing` |

## Status

RTL freeze: the RTL is frozen at commit 347e525 (`runs/rtl_freeze.rst`). A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Since then the register port's synchronizers
take only their own domain's reset (976c773, `runs/reg_port_reset.rst`).

`make signoff` has run from a clean checkout to the end (`runs/make_signoff.rst`): both levels to GDS,
`signoff run` on the slice and then the top with both modes at every corner and every check reporting,
the own scripts, the IR maps and flat timing, on one build (10e1509), and its top steps again after an ECO
fix (c5fd8d5), both in the old outline. There the slice's run ended SIGNOFF OPEN with its VDD drop as the
one open item; the top's run at c5fd8d5 failed only on a pending row that had gone stale, and with the rows
brought up to it (981c22c) the repeated run ended SIGNOFF OPEN. The first `make signoff` in the new
outline (9776bec) signed the slice off (SIGNOFF PASS) and had not reached the top's sign-off run when this
was written. The top is not signed off.

Closed: the specification, interface and review table; the Murphi protocol models (`make model`); the full
RTL of both levels with synchronous resets everywhere but eight synchronizer flops; 29 scan ports; the
self-checking testbench (12 runs); coverage at 100%; mutants over both bars at both levels; scan stitching
by placement at both levels with the chain report and CI's chain checks; both levels' flows from an empty
build to GDS with a scripted ECO on the routed database, and the slice's hand-off views (each timing view
written in a session of its own, the abstract with its signal pins cut out of the obstructions); the project's own scan
shift, four-state reset, rail-off, BIST, clamp and cell checks, each shown failing on a case under
`tests/cases`, and all passing on the final netlists; flat timing and IR maps of both levels.

A development build of the top at c9cd609 (`runs/lpc_top_ties_clocks.rst`), on the slice of c5fd8d5, fixed
the tie net's fanout, the clock slew at TT, the LVS short at the die-edge pin `scan_in[10]` and the IR
feed model (nine points a bump along its strap under the 16 um pad), and its sign-off run ended
SIGNOFF OPEN with the rows of `signoff/pending` brought up to it. The top's figures above are still those of
that build, in the old outline.

Since then (up to the commit that carries this text), in the flow and checks, each run only as far as its
record says:
- the outline of the freeze as the specification's area goal: the slice re-shaped to 178.470 x 124.200 um
  and the top to 216 x 566.19 um (twelve bump rows); the slice built and signed off in it, and the top
  placed and globally routed in it (`runs/lpc_outline.rst`);
- the SRAM clock buffers under a VDD M5 strap, which cleared the slice's VDD drop (0.734% to 0.576%);
- `scan_en` timed in shift as a port with half the shift period inside the block, and given that budget in
  the top's flow instead of a false path;
- top straps on whole routing tracks, M7 closed along the slices' pin edges, die-edge pins clear of strap
  ends by the wide-metal spacing, and the M7 grid change over the slices and the regfiles, with three new
  floorplan check items; tried at global route and in a detailed route of a window of the top only
  (0 violations after pass 8), not in a full route;
- repeaters on top nets beyond 125 um and resistance-aware layer assignment before routing, a 120 ps
  placement and global-route setup margin from the measured gap (`runs/parasitic_gap.rst`), and an ECO in
  rounds of repair, route and extraction that judges no net on wire-load models and fails on EST-0027
  (`runs/lpc_top_eco_loop.rst`; only its first round's repair has run on a full top);
- flat timing on the top's own register reference, and each slice clock pin balanced on the mean latency of
  the slice's port registers (`runs/lpc_top_balance_point.rst`);
- the flat IR figure at 1.25 times the peak power against 3% in `ir-maps` (`runs/ir_flat.rst`);
- `make handoff` with its read-back, the integration notes (`doc/integration.rst`) and the layout pictures;
- every slice clock tree buffer under a VDD/VSS M5 strap pair, for the slice's VSS drop at a tree buffer,
  and the slice's setup margin at 70 ps from the measured gap; the slice rebuilt with them signed off
  (SIGNOFF PASS at 423ca4f, VDD 0.176%, VSS 0.193%, setup +20.0 ps at SS, `runs/lpc_slice_ir_vss.rst`);
- the ECO stage dates its final database when it copies it, so that a later make no longer starts the
  ECO again;
- the top's global route without the M7 regions outside the slices, whose capacity wrapped round on the
  gcells of the M7 obstructions and hung the repair after global route; the stage now finishes in minutes,
  but the detailed route does not converge (`runs/lpc_top_global_route_regions.rst`);
- full-height VDD straps on M7 and M5 in the top's east strip (estimated top VDD drop 1.99% to 1.55% on the
  clock tree database, `runs/lpc_top_ir_vdd.rst`);
- the ECO rounds clear the detailed router's access points before their global route, which stopped on a
  routed slice with GRT-0229;
- bench checks for four of the slice's six control-draw survivors and the flush bound at the
  specification's figure (`runs/lpc_slice_mutants.rst`, `runs/flush_bound.rst`);
- the top's stage scripts in `flow/lpc_top/`, named as the slice's in `flow/lpc_slice/`;
- the flow's thread counts pinned at those of the development builds (slice 6, top 9), so that
  `make signoff` repeats them (072669d);
- the top's M7 regions outside the slices again, kept clear of the slices' pin bands and of the regfiles,
  and the column between the slices and the regfiles held to 60% of the placement density beside the
  regfiles during global placement; a development build of the top on the slice's final views routed
  to 2 violations after twelve passes (47,207 after the first), with setup -153.2 ps and hold -11.7 ps on
  the route's extraction before the ECO (`runs/lpc_top_global_route_regions.rst`);
- equivalence proofs of surviving mutants (`make mutant-proofs`, `make proof-case`, outside CI): top
  mutants 15 and 102 proved by k-induction, slice mutants 10 and 93 proved one clock cycle at a time with
  the flops that both copies share held once; slice mutant 90 found to change the slice's own output;
- the register port's transfer fields bounded to two `clk` periods less 352 ps (2,000 ps) across from
  `reg_clk`, since they are read only two edges after the request's first capture; a second repeater per
  link bit between `u_slice2` and `u_slice3`; a scan hop buffer after every stage 1 link flop; slew repaired
  20% inside the limit at global route and in the ECO; ECO margins of 40 ps (setup) and 10 ps (hold) from
  its first round's spread; and every net that the ECO's repair leaves over the slew or capacitance limit
  routed on its new guides (`runs/lpc_top_eco_convergence.rst`);
- a bench of the slice alone (`tb/lpc_slice_tb.sv`, an extra bench of the slice's sign-off) that checks
  `wb_pending` against the write-backs sent and not yet answered, and catches slice mutant 90
  (`runs/lpc_slice_mutants.rst`);
- both layouts at 12 threads and the top's route and ECO to pass 20 (dbd0fa3); M2 closed for 0.1 um
  beside each slice's west and east edge (6e8c5c1); the ECO keeps a finished round when its stage starts
  again with the same inputs, so that a `make signoff` cut between rounds goes on (9776bec); the top's
  IR row taken out of `signoff/pending` after `signoff run --only ir` passed every rail in the new outline
  (84ef507). The first `make signoff` in the new outline runs on these (`runs/make_signoff.rst`).

Open (each measured miss of a sign-off run is a row of `signoff/pending`):
- `make signoff` at 9776bec (third clone, `runs/make_signoff.rst`) had not ended when this was written:
  the slice is signed off in it (SIGNOFF PASS); the top had routed to 6 violations and its ECO's first
  round reached setup -26.1 ps, hold +7.4 ps and 17 slew violations on the flow's extraction, with 16 router
  violations (M4 spacing at the slices' edges, where the router puts VIA34s on the first free M3 track;
  closing M3 there as well is written but kept out of the flow until this run ends). The top's second ECO
  round, views, GDS, its sign-off run, the own scripts, the IR maps and flat timing were still to run.
- Before that run, a development build of the top at
  86478a6 (the top flow of main at 6a4939c, slice views of 072669d) routed to 1 violation, and one
  ECO round took it to setup -3.6 ps (the port `axi_wvalid`), hold +7.8 ps and 20 slew violations on the
  flow's extraction, with 15 router violations left by the ECO's route (7 M2 spacing markers on the
  slices' east edge, 8 shorts and spacing markers on M5 to M7 over the regfile `u_axi.u_wb_hi`)
  (`runs/lpc_top_eco_convergence.rst`). Sign-off's timing group on that database passes setup and hold at
  every corner in both modes (setup +12.6 ps at SS) and fails only on the stale pending row for setup,
  with 20 slew pins open. No second ECO round, no views, GDS or full sign-off run has read it. The route still loses 133 ps of setup against global route, and the global route still counts M7
  over the regfiles and beside the slices' edges at twice its free tracks.
- `make signoff` takes longer than a working session at 12 threads: slice layout 1.9 hours and its sign-off
  run 22 minutes (beside the top), the top to fill 1.5 hours, each ECO round 1.3 hours (up to three), and
  the top's sign-off run and own scripts about an hour. It goes on across sessions by the stages' stamps
  and the ECO's round keys.
- Top (development build at c9cd609, old outline): setup -222.7 ps at SS after the ECO (-146.1 ps before
  it); 91 router violations, 5 LVS shorts and 8 M7.S.1 markers at the slices' pin edges; VDD 2.40% and
  VDD_PC 2.12% against 1.8%; 230 slew pins at SS. In the new outline the static IR passes on every rail
  (development build at 86478a6); DRC and LVS have not run there.
- Flat IR at 1.25 times the peak power on that build: VDD_PC 3.568% against 3% (VDD 2.996%, VSS 2.752%).
- Slice: signed off in development builds (6 threads, sign-off at 423ca4f and again from an empty build at
  072669d) and in `make signoff` at 9776bec (12 threads), each with the same figures. Its hold slack is 4.0 ps at TT and 4.4 ps at FF, and flat timing has
  not run on it. The earlier build's ECO route (1,155 router markers after a DRT-1231 fallback) is not
  explained; the ECO in rounds did not reach its route in this build, having nothing to mend.
- The top's balance on the resistance-aware global route puts the slices' port registers 22 to 50 ps after
  the top's register mean at SS.
- The top's constant outputs, unread inputs and clock-domain crossings are listed with their reasons in
  `signoff/lpc_top.toml`; the structure and crossings checks pass with them on the final layout. The
  entry for the slices' static `rd_slot[3:2]` is taken on its reason, which the tool does not verify.
- Global route's estimate read 58 ps (slice) and 176 ps (top, worst endpoint) better than extraction after
  detailed route (`runs/parasitic_gap.rst`); the margins are now 70 ps (slice) and 120 ps (top), and
  neither has been judged on an extracted layout.
- The register port's reset change (976c773) has been run on the RTL only, and the top synthesized from
  it; gate-level simulation, equivalence, the crossings check and the netlist reset simulation have not
  run on it (`runs/reg_port_reset.rst`).
- Top mutants 15 (all) and 102 (control) and slice mutants 10 (all) and 93 (control) survive the
  sign-off command's mutant check. 15 and 102 are proved equivalent to the RTL by k-induction
  (`make mutant-proofs`, outside CI; 15 with every input free, 102 assuming the core reset at the start and
  the slice's reset outputs, which a proof on the slice gives), and `make proof-case` shows each proof failing
  on a change that is not equivalent (`runs/lpc_top_mutants.rst`). Slice mutants 10 and 93 are proved
  equivalent to the RTL at every output of the slice in every cycle after its reset (`make mutant-proofs`,
  one cycle at a time; 10 assuming a reset of at least two edges, 93 with every input free after the
  power-up reset and an SRAM that reads the old word in a cycle that writes), each with its bad case in
  `make proof-case`. Slice mutant 90, which holds the slice's port `wb_pending` at 0, is caught by the
  slice bench (`tb/lpc_slice_tb.sv`, an extra bench of `signoff/lpc_slice.toml`), and the slice's mutant
  check at 678f733 lists only 10 and 93 (19 of 20 in control). An extra bench does not count at a release,
  where 90 is still a survivor of the design's own bench (18 of 20), because the top reads `wb_pending`
  only where the flush already waits for it (`runs/lpc_slice_mutants.rst`). The top's check has not been
  run again.
- The slice is 1.5 times the plan's cell estimate even at the smallest pending table (line-state and
  pseudo-LRU flops).

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lpc_pkg.sv` holds the sizes (`PENDING_ENTRIES`) |
| `tb/` | top-level testbench, the slice's own bench, reference model, AXI memory model, SRAM and regfile models |
| `model/` | Murphi models of the slice's message protocol and pipeline |
| `flow/` | ORFS synthesis settings, SDC by level and mode, own OpenROAD stages, `lpc.upf` |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | floorplan and scan checks, own simulations (scan shift, reset, rail-off, BIST), clamp, cell and IR-map scripts, flat timing, layout picture, the floorplan tables of the integration notes |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that each own check is shown to fail on |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with `read_slang`, Verilator,
KLayout and Python 3. `make model` also needs rumur (`apt-get install rumur`), and runs outside CI.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/lpc_top.toml --only lock,design,bench,coverage,mutants` (`make function`; coverage since the RTL freeze), the slice flow
through placement with its chains stitched, `signoff run --early` on the placed slice, the top's synthesis
and placement (with the slice views written from the placed slice, an estimate) and the early sign-off run on
its netlist, and the floorplan and scan checks of both levels with their bad cases.

`make signoff` (outside CI, hours) rebuilds both levels to GDS, runs `signoff run` on `lpc_slice` and then
`lpc_top`, and then the own scripts: `scan-sim`, `reset-sim`, `rail-off-sim`, `bist-sim`, `clamp-check`,
`cell-check`, `ir-maps` and `flat-timing`. Each step runs even when an earlier one failed, and
`build/signoff/summary.txt` lists each result. Other targets: `make slice-place`, `make slice-layout`,
`make top-place`, `make top-final`, `make model`, `make bench`, outside CI `make bench-seeds` (every run at
seeds 1 to 12) and `make bench-case` (the reset, flush-bound and five slice-mutant checks, each on its bad
case), `make mutant-proofs` (the equivalence proofs of surviving mutants, with yosys and sby) and `make proof-case`
(each proof on a change that is not equivalent), and `make integration-tables`, which writes the outline, bump and pin tables of `doc/integration.rst`
from the top's floorplan database.
