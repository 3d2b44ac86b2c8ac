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

`lpc_top` in its 216 x 566.19 um outline, the release database (`make signoff` at af874f0, after the
ECO's second round): the column of four slices with the link bus and the strips' long nets on M7 over
them, the four regfiles in the east strip, and the west and east strips of top logic (signal wires by
layer and the macros; supply straps and fill hidden). The placed top, coloured by unit, is in `doc/images/lpc_top_placed.png`
(`runs/lpc_outline.rst`).

## Since release 1.0

The RTL has changed since the release for three failing checks, each named in its commit:

- One slice took one operation every three cycles: the bench's hits run measured 333 hits per 1,000
  cycles on one slice, 625 on two and 875 on three. Both credit loops across the slice boundary take six
  cycles and held two credits. Each slice now has four request and four response credits, with a 4-entry
  input buffer and a 4-entry response queue at the top (fd6ba04): 500, 1,000 and 1,000.
- A CTRL write of ON in LOST did not clear STATUS[12], because the bit was set in every cycle of LOST (the
  rail run). It is now set on entering LOST only (3508d53).
- With the larger top, four `clk` scan chains held 1,534 flops, over the 1,500-flop limit (`make top-check`
  on the placed top). The top now has five `clk` chains and 30 scan ports (f04155c).

A review of the change against the specification added cases 21 to 24 to `doc/design_review.rst`, and the
bench gained a victim check that catches a new surviving mutant (`runs/lpc_top_mutants.rst`).

A `make signoff` of this RTL from an empty build folder is running (`runs/make_signoff.rst`, sixth clone,
at cd77da6). **The slice is signed off on it** (SIGNOFF PASS, 27 checks passed, setup +31.8 ps and hold
+10.3 ps at worst, static IR 0.253%); the rows of the targets table marked "sixth clone" are its figures.
The top was routed with 0 violations (setup -13.9 ps, hold -3.2 ps and 103 slew violations on the flow's
extraction before its ECO, against -182.7 ps, -39.3 ps and 368 in the previous run) and its ECO was
running when this was written, so **the top is not laid out or signed off on the present RTL**, and its
rows are those of the release (the RTL before these changes). The function rows give the
present RTL where the run column says so.

## Release 1.0

Release 1.0 is commit af874f0, tagged `v1.0`. Its figures come from `make signoff` in a clean clone of that
commit with an empty build folder (the fourth clone of `runs/make_signoff.rst`; the flow files equal those
of 489a0c9). The run took two working sessions on the same build folder. In the second, the top's ECO took
its third round although that round's detailed route had left 6 violations, one of them a short, so the
`make signoff` was started again with `ECO_ROUNDS=2` and the release database is the ECO's second round,
whose route is clean. `runs/release_1_0.rst` keeps the summary lines of that `make signoff` and of
`make handoff`.

**The block is not signed off.** The slice is (SIGNOFF PASS). The top's sign-off run ended SIGNOFF FAIL on
setup, slew and one DRC rule, and two own scripts failed:

- setup at func SS: -9.7 ps on 9 of 12,582 endpoints, and -12.5 ps at the output `axi_wvalid`;
- slew: 2 pins over 320 ps at SS and 1 at TT and FF, on long nets in the column beside the regfiles;
- DRC: 7 cuts of one V7 array at (209.1, 323.4 um) outside M7 and M8 (V7.AUX.1), where the power grid
  joins a short `VDD_PC` M7 stub to an M8 strap that it overlaps by 22 nm;
- `scan-sim`: two flops of the register port's request synchronizer are scan flops in no chain, so the
  check fails before any shift;
- flat timing fails setup at func SS with the top's -12.5 ps and passes the other three runs.

Every other check of both sign-off runs passes, including the top's LVS, routing, hold, clocks and static
IR. Top setup and slew, and flat timing on the same output path, had three or more recorded attempts before
this run (`runs/`); the DRC rule and the scan flops were met for the first time here, since this is the
first DRC of the top and the first scan shift check of a netlist made after 976c773. Each miss is a row of `signoff/pending` with its cause. The flow has these fixes since the release
commit: the ECO takes no round whose route left a violation and the scan stage keeps synchronizer stages
as plain flops (2365a64), and the regfile grid's halo bridges the gaps between regfiles, which removes the
grid's M7 stubs there (3f51e82); a last ECO of threshold swaps after the rounds, and new guides for every
net over a limit in a round (f332f01). None has been run to the end.

### Targets

Figures are from the release run unless the run column names another. The SRAM and regfile models are
typical-only (derated by 10%), so every timing and power figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, one hit without contention | at most 9 cycles | 8 | 1d8e712 (`make bench`); release (top sign-off, bench) |
| hit throughput, sustained stream over the slices | at least 1,000 per 1,000 cycles | 1,000 | 1d8e712 (`make bench`); release |
| slice throughput, every hit on one slice | at least 500 per 1,000 cycles | 500; 1,000 alternating over two slices and rotating over three | 1d8e712 (`make bench`); 333 on the release RTL |
| bench runs (12, from the specification) | all pass | 12 of 12; at seeds 1 to 12 too (release RTL) | 1d8e712 (`make bench`), release; seeds: `make bench-seeds` at 745de76 |
| mutants, top level | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; survivors 15 and 102 proved equivalent to the RTL by k-induction (102 under two stated assumptions) | function run at 950f3b1 and in the release; proofs by `make mutant-proofs` at 3508d53 (`runs/lpc_top_mutants.rst`) |
| mutants, slice level | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 by the design's own bench (survivors 10 and 93 proved equivalent at the slice's outputs, 90 caught only by the slice's own bench) | sixth clone, slice function run at 950f3b1 and the release; proofs by `make mutant-proofs` at 3508d53 (`runs/lpc_slice_mutants.rst`) |
| coverage, lines and branches | 90% | top 100% (1,342) and 100% (612), one exclusion of 2 points (the rail sequencer's unused state codes); slice 100% (556) and 100% (270) | function runs at 950f3b1; release: top 1,344 and 616 |
| function, structure, crossings, equivalence to RTL and synthesis, gate simulation (synthesized and final netlists) | pass | pass at both levels (release); slice pass on the present RTL | release; sixth clone (slice) |
| slice setup slack, func, SS / TT / FF | at least 0 | +31.8 / +236.6 / +308.1 ps | sixth clone |
| slice hold slack, SS / TT / FF | at least 0 | +32.4 / +21.7 / +10.3 ps | sixth clone |
| slice clocks: latency (SS), skew, port skew, clock slew | as the limits | 339.1 ps, 92.9 ps, 57.0 ps (limit 58.8), 22.2 ps | sixth clone |
| slice slew and capacitance | Liberty and SDC limits | pass (worst slew 281.3 ps at SS) | sixth clone |
| slice DRC, LVS, routing | clean | DRC pass (258 rules), LVS pass, routing 0 violations | sixth clone |
| slice static IR, VDD and VSS | at most 0.6% | 0.253%, 0.214% | sixth clone |
| slice power at TT, workload | | 40.59 mW (estimate) | sixth clone |
| top setup slack, func, SS / TT / FF | at least 0 | **-12.5** (output `axi_wvalid`; -9.7 ps at registers) / +104.3 / +172.4 ps | release |
| top setup slack, shift, SS / TT / FF | at least 0 | +889.7 / +969.8 / +1,013.2 ps | release |
| top hold slack, func and shift, SS / TT / FF | at least 0 | +30.8 / +17.4 / +9.1 ps | release |
| top clocks: port skew (clk, SS), clock slew (TT) | 58.8 ps, 60 ps | 39.8 ps, 29.2 ps; every clock item passes | release |
| top slew and capacitance | Liberty and SDC limits | **slew: 2 pins over 320 ps at SS** (`wire4624/A` 468.5 ps, `wire11925/A` 324.4 ps), 1 at TT and FF; capacitance passes | release |
| top routing and LVS | clean | routing 0 violations, 0 opens, 0 shorts; LVS pass (metal and vias traced to the cells' pins; no device deck for the kit) | release |
| top DRC (deck on 251 of 1,254 windows) | clean | **7 V7.AUX.1** at (209.1, 323.4 um) | release |
| top static IR, VDD / VSS / VDD_PC | at most 1.8% | 1.497% / 1.721% / 1.589% | release |
| flat static IR at 1.25 times the peak power, VDD / VDD_PC / VSS | at most 3% | 1.871% / 2.206% / 2.393% (estimate: SRAM and regfile currents from the specification) | release, `ir-maps` |
| top power at TT, workload | | 200.73 mW (slices at 39.96 mW each; regfiles estimate) | release |
| scan chains | one domain each, at most 1,500 flops | 24 slice chains of 937 to 938 (6 a slice), top clk 5 of 1,227, reg_clk 49 | placed slice and top at f04155c (`make slice-check`, `make top-check`), CI |
| scan shift simulation, every chain | every pattern out equal | **fail before any shift** on the release netlist (29 chains): 2 scan flops of the top netlist in no chain (`u_reg_port.u_req_sync`) | release, `scan-sim` |
| four-state reset simulation (Icarus) | no control output unknown | pass on the RTL and the synthesized top (slices as RTL), both resets and each alone | release, `reset-sim` |
| rail-off netlist simulation | no always-on bit unknown, no update lost | pass: 4,180 requests answered, 0 mismatches, 0 cycles with unknown always-on state, 0 link errors | release, `rail-off-sim` |
| memory BIST in netlist simulation, 36 SRAMs | pass | pass | release, `bist-sim` |
| clamps once, cells on their rails | pass | pass: 1,348 clamps, every cell on its rail | release, `clamp-check` |
| SLVT share, channels | at most 25%, at most 12 um | 0% at both levels; widest channel 11.99 um | release, `cell-check` |
| flat timing across the hierarchy, func and shift at SS and FF | pass | **fail at func SS**: setup -12.5 ps (hold +6.6 ps); func FF +172.4 / +4.4 ps, shift SS +889.7 / +6.6 ps, shift FF +1,013.2 / +4.4 ps (setup / hold) | release, `flat-timing` |
| slice cells (sign-off bar 1.5 x 48,000) | 72,000 | 37,956 synthesized, 44,195 placed | sixth clone |
| top cells (sign-off bar 1.5 x 24,000) | 36,000 | 26,984 synthesized, 24,815 placed (buffers and ties aside) | release |
| slice starting utilization, aspect ratio | 53%, at most 1.5 | 53.4%, 1.44 | `make slice-check` at f04155c |
| die area (outline of the RTL freeze) | slice at most 22,170 um2, top at most 122,300 um2 | slice 178.470 x 124.200 um (22,166 um2), top 216.000 x 566.190 um (122,297 um2) | release |

### Hand-off views

`make handoff` writes these into `build/handoff/` from the release build and reads them back in fresh
sessions (OpenROAD per corner, flat OpenSTA with the slice's SPEF on each instance, KLayout); the read-back
passed on every view, and `make handoff-check-case` on the same build failed on each of its bad views as it
should (`runs/release_1_0.rst`). Nothing of it is committed.

| view | files |
|---|---|
| top layout | `lpc_top/lpc_top.gds` with the slice's layout merged in (macros as empty cells), `lpc_top/lpc_top.lef` (abstract, 1,287 pins cut out of the obstructions) |
| top timing | `lpc_top/lpc_top_SS.lib`, `_TT.lib`, `_FF.lib`, one OpenROAD session a corner from an SDC without driving cells (estimate: typical-only SRAM and regfile arcs) |
| top netlists | `lpc_top/lpc_top.v`, `lpc_top/lpc_slice.v` |
| top parasitics | `lpc_top/spef/lpc_top_{SS,TT,FF}.spef` and `u_slice0` to `u_slice3` at each corner |
| constraints and power intent | `lpc_top/sdc/lpc_top_{func,shift}_{SS,TT,FF}.sdc` (as sign-off read them), `lpc_top/lpc.upf` |
| slice | `lpc_slice/lpc_slice.gds`, `.lef`, `.v`, `lpc_slice_{SS,TT,FF}.lib` and `.spef` |
| IR maps | `ir/` with the maps of `VDD`, `VDD_PC` and `VSS` at both levels and the `ir-maps` log with the flat drop at 1.25 times the peak power |
| manifest | `MANIFEST.toml`: each file with its size, hash, source and whether it is an estimate; the commit, the run's summary lines and both verdicts |

## Status

RTL freeze: the RTL is frozen at commit 347e525 (`runs/rtl_freeze.rst`). A later RTL change needs a reason
from a report or a failing test, named in its commit. Since then the register port's synchronizers take
only their own domain's reset (976c773, `runs/reg_port_reset.rst`), and since the release the slice
credits, STATUS[12] and the top's scan chains have changed (fd6ba04, 3508d53, f04155c; see above).

`make signoff` from a clean checkout (`runs/make_signoff.rst`) has run to the end four times: twice in the
earlier outline (10e1509 and c5fd8d5), and in the present outline at 9776bec (stopped after the top's first
ECO round when its machine was lost) and at af874f0, the release. Every run signed the slice off. The top
is not signed off.

Closed:
- the specification, interface and review table (item 10, the link slew, stays open with the top's slew);
  the Murphi protocol models (`make model`);
- the full RTL of both levels with synchronous resets everywhere but the synchronizer flops, and 30 scan
  ports; the self-checking testbench (12 runs) and the slice's own bench; coverage at 100% with one stated
  exclusion; mutants over both bars at both levels, with the four survivors proved equivalent at their
  outputs (`make mutant-proofs`) and slice mutant 90 caught by the slice's bench;
- scan stitching by placement at both levels, with the chain report and CI's chain checks;
- both levels' flows from an empty build folder, with a scripted ECO in rounds of repair, route and
  extraction that judges no net on wire-load models (it fails on EST-0027), keeps a finished round when a
  `make signoff` is cut between rounds, and since 2365a64 takes no round whose route left a violation;
  since f332f01 a last ECO after the rounds steps cells on failing paths to a faster threshold twin
  without moving a cell or a wire, and a round routes every net over a limit on its new guides
  (`runs/lpc_top_last_eco.rst`);
- the slice signed off in `make signoff` (SIGNOFF PASS at 9776bec, 489a0c9 and af874f0);
- the top in the freeze outline (216 x 566.19 um, twelve bump rows) routed with no violation, LVS clean,
  and within the static IR limit on every rail, at sign-off (release run);
- flat static IR at 1.25 times the peak power within 3% on every rail (release run);
- the top's hold at every corner in its own sign-off (+9.1 ps at FF) and in flat timing (+4.4 ps at func
  FF), since the slices' balance point moved to their port registers' mean (`runs/lpc_top_balance_point.rst`);
- the register port's reset change (976c773) in gate simulation, equivalence and the crossings check on the
  release netlist;
- the project's own scan shift, four-state reset, rail-off, BIST, clamp and cell checks, flat timing and IR
  maps, each shown failing on a case under `tests/cases`;
- `make handoff` with its read-back and its bad case, run on the release build, and the integration notes
  (`doc/integration.rst`);
- one slice at one operation every two cycles and STATUS[12] cleared by ON in LOST, in the RTL and the
  bench (`make bench` and the function runs at 950f3b1); five `clk` chains at the top, checked on the
  placed design;
- the documents' statements on W beats against AWs, the AXI skids on an unrequested loss, the edge that
  enters POWERING_OFF, the register port's transfer bounds and edge, and the victim rules;
- the top's pending slew row keyed to the slew items alone, so that a capacitance, fanout or port-buffer
  miss fails the run;
- the slice signed off on the present RTL (SIGNOFF PASS in the sixth clone of `runs/make_signoff.rst`);
- the specification's flush bound with several slices writing back at once (design review case 25): the
  write channel's three cycles a line and the memory's hold cycles are in the bound, and the flush run
  holds four slices of 256 dirty lines to it (`runs/flush_bound.rst`).

Open (each measured miss of the release run is a row of `signoff/pending`):
- The top's layout of the present RTL: no `make signoff` of it has run to the end, so the top is not
  signed off on it, and the pending rows are those of the release run. The `make signoff` that is running
  (`runs/make_signoff.rst`, sixth clone) signed the slice off and had routed the top (setup -13.9 ps
  before the ECO) when this was written. A whole `make signoff` takes about nine hours on this machine, more than one working
  session, so it ends only if its build folder is kept.
- Design review case 24: on a loss that the block did not request, the top's response queues can take
  unclamped slice outputs until the clamps close. The integration notes' timing of `rail_good` covers it;
  no run simulates a loss with the rail already gone.
- Top setup at func SS: -9.7 ps on 9 endpoints and -12.5 ps at `axi_wvalid` (sign-off's extraction; the
  flow's own read -38.3 ps). The ECO's third round took the flow's figure to -30.6 ps but left 6 router
  violations, and was not taken. Flat timing fails on the same output path. The last ECO (f332f01), run
  on the release database, takes setup to +30.2 ps with 30 threshold swaps and one of the two slew pins
  under the limit; sign-off's timing group read the same figures on it (setup +30.2 ps, hold +9.1 ps, only
  `wire4624/A` over the slew limit), and no other group has read it (`runs/lpc_top_last_eco.rst`).
- Top slew: 2 pins at SS. The column between the slices and the regfiles carries 807 to 935 nets across
  each cut against 718 vertical tracks, so the global router leads some over the slices on M7. Three
  router settings and a floorplan with the regfiles at the die's edge did not cure it at global route
  (`runs/lpc_top_column_room.rst`). The worst pin, `wire4624/A`, was over the limit after round 1 and
  kept its detour because round 2 resized its driver in place and gave the net its old guides back; since
  f332f01 such a net is routed on new guides (91.8 um of guides in place of 299 um on the release run's
  round 2, not yet routed). A repeater in the last ECO was tried and left out: the incremental detailed
  route walked the whole die each pass and did not clear 211 violations among the kept wires.
- Top DRC: 7 V7.AUX.1 cuts where the power grid joins a `VDD_PC` M7 stub to an M8 strap that it barely
  overlaps; the first DRC of the top in this outline. The grid is fixed since 3f51e82 and was rerun at its
  own stage only.
- `scan-sim` on the release netlist: two synchronizer flops are scan flops outside every chain. The scan
  stage is fixed since 2365a64; the chains of the release netlist have not been shifted.
- The fixes of 2365a64 (ECO choice, synchronizer flops), 3f51e82 (regfile grid) and f332f01 (last ECO,
  guides of nets over a limit) have not run to the end. A `make signoff` with them (flow files of f332f01)
  gave the slice SIGNOFF PASS again and routed the top with 0 violations (setup -182.7 ps before the ECO,
  against -92.7 ps in the release run). Its first ECO round left setup at -120.7 ps (clamp enable to
  `u_axi.wq_entry`), hold +1.3 ps and 5 slew pins; the second round was running at this commit
  (`runs/lpc_top_last_eco.rst`). A whole `make signoff` needs
  about ten hours on this machine, more than one working session. `make top-vt-case` has not run through make (its stage's bad
  case was run by hand on the release database).
- The top's constant outputs, unread inputs and clock-domain crossings are listed with their reasons in
  `signoff/lpc_top.toml`. The entry for the slices' static `rd_slot[3:2]` is taken on its reason, which the
  tool does not verify.
- The earlier slice build's ECO route at 0f44b44 (1,155 router markers after a DRT-1231 fallback) is not
  explained; the slice's ECO since then has had nothing to mend.
- Slice mutant 90 is caught only by the slice's own bench, which a release does not count, so the design's
  own bench gives 18 of 20 in the slice's control draw (`runs/lpc_slice_mutants.rst`).
- The slice is 1.5 times the plan's cell estimate even at the smallest pending table (line-state and
  pseudo-LRU flops).
- The setup repair of the global route stage strings its own buffers one after another at one spot (ten
  on the reset path to `rail_off_req`, about 170 ps, in the run at f332f01). Removing them there made the
  next incremental global route stop with congestion (GRT-0116), so they stay (`runs/lpc_top_last_eco.rst`).
- Each ECO round routes every net again (about 1.5 hours at the top), since keeping the other nets' wires
  saved no time and once stopped the router (`flow/lpc_top/eco.tcl`).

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
from the top's floorplan database. `make handoff` writes the hand-off views of the last `make signoff`
into `build/handoff` and reads them back (`make handoff-check`); `make handoff-check-case` shows the
read-back failing on three bad views.
