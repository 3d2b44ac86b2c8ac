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
and power figure is an estimate. The runs:

- **make signoff at 489a0c9**: the fourth `make signoff` from a clean clone with an empty build folder
  (`runs/make_signoff.rst`, fourth clone). Its slice signed off (SIGNOFF PASS) with every figure equal to
  the third clone's. Its top routed with no violation, its ECO's first round kept that and reached setup -39.9 ps,
  hold +6.0 ps and 17 slew pins on the flow's extraction, and the second round was running when this was
  written; no sign-off run has read it.
- **make signoff at 9776bec**: the third clone, the first in the present outline. Its slice signed off with
  the same figures; its build folder was lost with its machine after the top's first ECO round.
- **make signoff at 10e1509 and c5fd8d5**: the first two clones, in the earlier outline (216 x 616.14 um),
  which ran every step to the end, the own scripts included.
- **slice run**: a development build of the slice in the present outline, its stages on the scripts of
  f0f6b3f and its ECO on those of ce6a42a, signed off at 423ca4f (`runs/lpc_slice_ir_vss.rst`), and built
  again from an empty build folder at 072669d with the same sign-off figures.
- **new outline**: a development build of the top at 86478a6 in the 216 x 566.19 um outline on the slice
  views of 072669d, from its floorplan to the ECO's first round (`runs/lpc_top_eco_convergence.rst`). Its
  figures are the flow's extraction, except where `signoff run --only timing` or `--only ir` is named, the
  only sign-off groups that have read it.
- **top run**: a development build of the top at c9cd609 in the earlier outline on the slice of c5fd8d5,
  from its floorplan to its full sign-off run, with the own scripts, IR maps and flat timing run on it
  (`runs/lpc_top_ties_clocks.rst`).
- **CI at 5d2ebaa**: `make ci` in a clean clone with an empty HOME (2,240 s on three cores).

The slice is signed off, in `make signoff` from a clean checkout and in its development builds. The top is
not signed off.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, one hit without contention | at most 9 cycles | 8 | bench run hits, `make function`, CI at 5d2ebaa |
| hit throughput, sustained stream over the slices | at least 1,000 per 1,000 cycles | 1,000 | bench run workload, `make function`, CI at 5d2ebaa |
| bench runs (12, from the specification) | all pass | 12 of 12, and at seeds 1 to 12 | mutant checks and `make bench-seeds` at 745de76 |
| mutants, top level | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; survivors 15 and 102 proved equivalent to the RTL by k-induction (102 under two stated assumptions) | top function set at 745de76; proofs by `make mutant-proofs`, `runs/lpc_top_mutants.rst` |
| mutants, slice level | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (18 of 20 by the design's own bench, which is what a release counts); survivors 10 and 93 proved equivalent to the RTL at the slice's outputs, one cycle at a time from reset; 90 caught by the slice bench's `wb_pending` check | slice mutant check at 678f733 with the slice bench (earlier at 745de76 and a7adf81); proofs by `make mutant-proofs`, `runs/lpc_slice_mutants.rst` |
| coverage, lines and branches | 90% | top 100% (1,344 lines) and 100% (616 branches), one exclusion of 2 points (the rail sequencer's unused state codes); slice 100% (556) and 100% (270) | top: `make function`, CI at 5d2ebaa; slice: make signoff at 489a0c9 |
| slice setup slack, func, SS / TT / FF | at least 0 | +20.0 / +203.2 / +267.2 ps | make signoff at 489a0c9 and 9776bec, slice run |
| slice hold slack, func and shift, SS / TT / FF | at least 0 | +5.1 / +4.0 / +4.4 ps | make signoff at 489a0c9 and 9776bec, slice run |
| slice clock latency, skew, port skew, clock slew | as the limits | 371.6 ps (SS), 87.5 ps, 43.9 ps, 25.9 ps | make signoff at 489a0c9 and 9776bec, slice run |
| slice slew, capacitance at SS | Liberty and SDC limits | pass | make signoff at 489a0c9 and 9776bec, slice run |
| slice DRC, LVS, routing | clean | DRC 0 (deck on 47 of 234 windows), LVS pass, routing check 0 violations; the flow's route 0 violations, and its ECO found nothing to mend | make signoff at 489a0c9 and 9776bec, slice run |
| slice static IR, VDD and VSS | at most 0.6% | VDD 0.176%, VSS 0.193% | make signoff at 489a0c9 and 9776bec, slice run |
| slice power at TT, workload | | 39.96 mW (estimate) | make signoff at 489a0c9 and 9776bec, slice run |
| slice final netlist against the RTL (`rtl`, `equiv`) | pass | pass | make signoff at 489a0c9 and 9776bec, slice run |
| top detailed route | 0 violations | make signoff at 489a0c9: 0 after the route stage and 0 after the ECO's first round (M2 and M3 closed beside the slices); make signoff at 9776bec: 6 after the route stage and 16 after the ECO's first round, all M4 spacing at the slices' edges (VIA34s on the first free M3 track); development build at 86478a6: 1 and 15 (M2 spacing at the slices' east edge; M5 to M7 over `u_axi.u_wb_hi`); old outline: route stage 93, ECO 91 | make signoff at 489a0c9 and 9776bec (`runs/make_signoff.rst`); development build at 86478a6 (`runs/lpc_top_eco_convergence.rst`); old: top run |
| top setup slack, func, SS / TT / FF | at least 0 | make signoff at 489a0c9, flow's extraction at SS: -39.9 ps after the ECO's first round (-92.7 ps after the route stage, +30.5 ps at global route). New outline, sign-off's timing run on the ECO's first round: +12.6 / +120.0 / +177.2 ps (the flow's extraction read -3.6 ps at the port `axi_wvalid`; -104.3 ps before the ECO, +28.5 ps at global route). Old outline: -222.7 / +117.4 / +241.0 ps | make signoff at 489a0c9; new outline: development build at 86478a6, `signoff run --only timing`; old: top run |
| top setup slack, shift, SS / TT / FF | at least 0 | +1,050.8 / +1,079.5 / +1,095.7 ps | top run |
| top hold slack, func and shift, SS / TT / FF | at least 0 | make signoff at 489a0c9, flow's extraction at FF: +6.0 ps after the ECO's first round (-21.4 ps after the route stage). New outline: +30.1 / +17.5 / +7.8 ps (-19.6 ps at FF on the flow's extraction before the ECO). Old outline: +30.4 / +16.2 / +2.6 ps | make signoff at 489a0c9; new outline: development build at 86478a6, `signoff run --only timing`; old: top run |
| top clocks: latency (clk, SS), skew, port skew, clock slew (TT) | as the limits | port skew 45.7 ps (SS), clock slew 29.5 ps (TT); every clock item passes | top run |
| top slew and capacitance | Liberty and SDC limits | make signoff at 489a0c9: 17 pins after the ECO's first round on the flow's extraction (283 after the route stage, 140 at global route, on nets in the column beside the regfiles). Make signoff at 9776bec: 17 pins after the ECO's first round on the flow's extraction (272 before it). New outline, development build: 20 pins over 320 ps at SS (18 at TT and FF), worst 613.2 ps at `place3945/A`, after the ECO's first round (317 before it); capacitance passes. Old outline: 230 pins at SS, worst 824.6 ps | make signoff at 489a0c9 and 9776bec; new outline: development build at 86478a6, `signoff run --only timing`; old: top run |
| top LVS | clean | 5 shorts: four on M7 at the slices' east edge, one to VDD on M3 at (189.6, 184.1 um) | top run (old outline; not yet run in the new one) |
| top DRC (deck on 273 of 1,364 windows) | clean | 8: M7.S.1 at the slices' east edge | top run (old outline; not yet run in the new one) |
| top static IR, VDD / VSS / VDD_PC | at most 1.8% | new outline: 1.497% / 1.721% / 1.589% (pass). Old outline: 2.40% / pass / 2.12% (nine feed points a bump); with the slices' own drop added, VSS 2.20%, VDD_PC 2.85% | new outline: development build at 86478a6, `signoff run --only ir` with the slice's run beside it (`runs/lpc_top_eco_convergence.rst`); old: top run and `ir-maps` |
| flat static IR at 1.25 times the peak power, VDD / VDD_PC / VSS | at most 3% | 2.996% / 3.568% (miss) / 2.752% (estimate: SRAM and regfile currents from the specification) | top run, `ir-maps` as of 3ff22b2 (`runs/ir_flat.rst`) |
| top power at TT, workload | | 200.05 mW (slices at 39.88 mW each; regfiles estimate) | top run |
| top function, structure, crossings, equivalence, gate simulation | pass | pass | top run |
| scan chains | one domain each, at most 1,500 flops | 24 slice chains of 911 (6 a slice), top clk 1,402 to 1,403, reg_clk 49 | `make slice-ci`, `make top-check`, CI at 5d2ebaa |
| scan shift simulation, 29 chains | every pattern out equal | pass on the final netlists (3 patterns, up to 1,915 clocks) | make signoff at 10e1509 and c5fd8d5, top run at c9cd609 (earlier outline), `scan-sim` (`runs/lpc_top_signoff.rst`) |
| four-state reset simulation (Icarus) | no control output unknown | pass on the RTL and on the synthesized top netlist (slices as RTL) with both resets and each alone | make signoff at 10e1509 and c5fd8d5, top run at c9cd609, `reset-sim` (`runs/reset_sim.rst` for the method) |
| rail-off netlist simulation | no always-on bit unknown, no update lost | pass on the final netlists: 4,180 requests answered, 0 mismatches, 0 cycles with unknown always-on state, 0 unknown ports, 0 link errors | make signoff at 10e1509 and c5fd8d5, top run at c9cd609, `rail-off-sim` (`runs/rail_off_sim.rst` for the method) |
| memory BIST in netlist simulation, 36 SRAMs | pass | pass on the final netlists | make signoff at 10e1509 and c5fd8d5, top run at c9cd609, `bist-sim` (`runs/bist_sim.rst` for the method) |
| clamps once, cells on their rails | pass | pass: 1,348 clamps, every cell on its rail | make signoff at 10e1509 and c5fd8d5, top run at c9cd609, `clamp-check` on the final top |
| SLVT share, channels | at most 25%, at most 12 um | 0% at both levels; widest channel 11.99 um (earlier outline; 11.988 um in the present floorplan, `runs/lpc_outline.rst`) | make signoff at 10e1509 and c5fd8d5, top run at c9cd609, `cell-check` on the final top |
| slice cells (sign-off bar 1.5 x 48,000) | 72,000 | 37,375 synthesized, 42,170 placed | synthesized: make signoff at 489a0c9; placed: slice rebuild at 072669d |
| top cells (sign-off bar 1.5 x 24,000) | 36,000 | 26,835 synthesized, 24,659 placed (buffers and ties aside) | synthesized: top run at c9cd609; placed: make signoff at 10e1509 and c5fd8d5 |
| slice starting utilization, aspect ratio | 53%, at most 1.5 | 53.0%, 1.44 | `make slice-floorplan`, slice run |
| die area (outline of the RTL freeze) | slice at most 22,170 um2, top at most 122,300 um2 | slice 178.470 x 124.200 um, 22,166 um2 (goal passes); top 216.000 x 566.190 um, 122,297 um2 (floorplan; the top's sign-off has not run in this outline) | slice run, `runs/lpc_outline.rst` |
| flat timing across the hierarchy, func and shift at SS and FF | pass | fail: setup -222.7 ps (func SS), hold -32.4 ps on input ports (func FF); both shift runs pass | top run, `flat-timing` |

## Status

RTL freeze: the RTL is frozen at commit 347e525 (`runs/rtl_freeze.rst`). A later RTL change needs a reason
from a report or a failing test, named in its commit. Since then the register port's synchronizers take
only their own domain's reset (976c773, `runs/reg_port_reset.rst`).

`make signoff` from a clean checkout (`runs/make_signoff.rst`) ran to the end twice in the earlier outline
(10e1509, and its top steps again at c5fd8d5): both levels to GDS, `signoff run` on the slice and the top
with both modes at every corner, the own scripts, the IR maps and flat timing. The slice's run ended
SIGNOFF OPEN on its VDD drop there, and the top's SIGNOFF OPEN once its pending rows were brought up to it
(981c22c). In the present outline it ran at 9776bec (third clone) and at 489a0c9 (fourth clone,
from an empty build folder after the third clone's folder was lost with its machine). Both signed the slice
off (SIGNOFF PASS, equal figures). Neither has reached the top's sign-off run: the third stopped after the
top's first ECO round, and the fourth was in the top's second ECO round when this was written. The top is not signed off.

Closed:
- the specification, interface and review table (item 10, the link slew, stays open with the top's slew);
  the Murphi protocol models (`make model`);
- the full RTL of both levels with synchronous resets everywhere but eight synchronizer flops, and 29 scan
  ports; the self-checking testbench (12 runs) and the slice's own bench; coverage at 100% with one stated
  exclusion; mutants over both bars at both levels, with the four survivors proved equivalent at their
  outputs (`make mutant-proofs`) and slice mutant 90 caught by the slice's bench;
- scan stitching by placement at both levels, with the chain report and CI's chain checks;
- both levels' flows from an empty build folder, with a scripted ECO in rounds of repair, route and
  extraction that judges no net on wire-load models (it fails on EST-0027) and keeps a finished round when
  a `make signoff` is cut between rounds; the slice to GDS and views in the present outline (each timing
  view written in a session of its own from constraints without driving cells, the abstract with its
  signal pins cut out of the obstructions);
- the slice signed off in `make signoff` (SIGNOFF PASS at 9776bec and 489a0c9): outline goal, VDD and VSS
  drop, setup and hold at every corner, DRC, LVS and routing;
- the top's floorplan in the freeze outline (216 x 566.19 um, twelve bump rows) with straps on whole
  tracks, M7 closed along the slices' pin edges, die-edge pins clear of strap ends, full-height VDD straps
  in the east strip, and M2 and M3 closed for 0.1 um beside the slices' west and east edges; the top routes
  with no violation (`make signoff` at 489a0c9, route stage);
- the top's static IR in the present outline (`signoff run --only ir` on the build at 86478a6, every rail
  within 1.8%);
- the project's own scan shift, four-state reset, rail-off, BIST, clamp and cell checks, flat timing and IR
  maps, each shown failing on a case under `tests/cases`, and each passing on the earlier outline's final
  netlists (the reset simulation on the synthesized top with the slices as RTL);
- `make handoff` with its read-back and its bad case, and the integration notes (`doc/integration.rst`),
  both waiting for a signed-off top for their final figures.

Open (each measured miss of a sign-off run is a row of `signoff/pending`):
- `make signoff` at 489a0c9 must finish: the top's ECO rounds 2 and 3, views, GDS and sign-off run, the
  own scripts, the IR maps and flat timing. It takes longer than a working session on this machine (slice
  layout 2.2 hours, its sign-off run 24 minutes beside the top, the top to fill 1.5 hours, each ECO round
  about 1.5 hours and up to three, the top's sign-off run and own scripts about an hour). It goes on by the
  stages' stamps and the ECO's round keys only where its build folder survives.
- Top slew: 140 pins at the end of global route, 283 after the route stage and 17 after the ECO's first
  round (make signoff at 489a0c9, flow's extraction), on 81 nets in the column between the slices and the
  regfiles whose global routes run 2.3 to 5.8 times their pins' spread, up over the slices on M7 and back
  through the channels. The global router counts M3 and M5 in the column about 90% full and closes most of
  M5 over the regfiles, whose obstructions reach M4 only; a trial global route with M5 doubled took the
  column's detoured nets from 225 to 35, and M5 over the regfiles alone has not yet been tried
  (`runs/make_signoff.rst`).
- Top setup: -39.9 ps after the ECO's first round, -92.7 ps after the route stage and +30.5 ps at global
  route (make signoff at 489a0c9, flow's extraction; hold +6.0 ps after the round). The route loses 123 ps
  against global route, about the 120 ps margin that placement and global route repair to. Sign-off's
  timing run read +12.6 ps at SS after one ECO round on the build at 86478a6; none has read a
  `make signoff` top in this outline.
- Top DRC and LVS have not run in the present outline (5 LVS shorts and 8 M7.S.1 markers at the slices'
  east edge in the top run at c9cd609, whose causes the floorplan changes above address).
- Flat IR at 1.25 times the peak power: VDD_PC 3.568% against 3% in the top run at c9cd609 (VDD 2.996%,
  VSS 2.752%); not run in the present outline.
- Flat timing has not run in the present outline. At c9cd609 it failed setup (-222.7 ps, func SS) and
  hold on input ports (-32.4 ps, func FF); the hold cause, the slices' balance point, has been fixed in the
  flow since 50f7ac1 (`runs/lpc_top_balance_point.rst`).
- The slice's hold slack is 4.0 ps at TT and 4.4 ps at FF; flat timing has not read the present slice.
- The top's balance on the resistance-aware global route put the slices' port registers 22 to 50 ps after
  the top's register mean at SS in the top run at 55c3fe6 (`runs/lpc_outline.rst`).
- The earlier slice build's ECO route at 0f44b44 (1,155 router markers after a DRT-1231 fallback) is not
  explained; the slice's ECO since then has had nothing to mend.
- The top's constant outputs, unread inputs and clock-domain crossings are listed with their reasons in
  `signoff/lpc_top.toml`; the structure and crossings checks passed with them in the top run. The entry for
  the slices' static `rd_slot[3:2]` is taken on its reason, which the tool does not verify.
- The register port's reset change (976c773) has been run on the RTL only, and the top synthesized from
  it; gate-level simulation, equivalence, the crossings check and the netlist reset simulation wait for the
  top's sign-off run (`runs/reg_port_reset.rst`).
- Slice mutant 90 is caught only by the slice's own bench, which a release does not count, so the design's
  own bench gives 18 of 20 in the slice's control draw (`runs/lpc_slice_mutants.rst`).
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
