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
and the macros; supply straps and fill hidden), from the build of releases 1.1 and 1.2 (`make signoff`,
sixth clone of `runs/make_signoff.rst`): four data SRAMs and four tag SRAMs along the north edge, logic below, request
pins west and memory pins east.

![lpc_top routed](doc/images/lpc_top_routed.png)

`lpc_top` in its 216 x 566.19 um outline, the release 1.2 database (after the ECO's second round and the
last ECO): the column of four slices with the link bus and the strips' long nets on M7 over them, the four
regfiles in the east strip, and the west and east strips of top logic (signal wires by layer and the
macros; supply straps and fill hidden). The placed top of the same build, coloured by unit,
is in `doc/images/lpc_top_placed.png`.

## Release 1.2

Release 1.2 is commit 83e3c95. Its layouts and figures come from `make signoff` in the sixth clone of
`runs/make_signoff.rst` (a clean clone that began with an empty build folder), started a third time at
24d39f0 on the build folder of the first two starts. The slice's layout and the top's stages up to fill
are those of release 1.1, kept by their stamps; the top's ECO, last ECO, views and GDS were made again with
the flow of 24d39f0, and every sign-off step ran again on the result (the clone at de86d20 for the
sign-off steps; the commits since then change records, documents, the README and the environment of the
ECO's bad case, `make top-eco-case`).

**Both levels are signed off**: SIGNOFF PASS for `lpc_slice` and for `lpc_top`. Flat timing across the
hierarchy now passes (hold into the slices +22.9 ps at FF at worst).

**The design is not signed off**, because one own script fails: `slice-boundary`, new in this release,
finds a slice input (`u_slice0/req_operand[3]`) whose hold the slice's view reads 25.7 ps better than flat
timing at SS, over the 24 ps margin that the ECO keeps for that difference. Flat timing reads +108.8 ps of
hold on that path, so no path misses, but the margin does not cover the difference as the check demands
(`signoff/pending`, status below).

Release 1.1 (commit 2358e5f) signed off both levels, but flat timing missed hold at func FF and shift FF
by 5.7 ps on four paths from the top's `scan_in` ports into the slices' chains, which the top's sign-off
and its ECO read as met. Two causes were measured on that build (`runs/slice_boundary.rst`), and the
flow now answers each (24d39f0), the second not fully:

- The ECO read the SDC before the SPEF, so its port budgets counted from another reference register than
  sign-off's, and it read the input paths 10.4 ps better than sign-off at FF and the output paths 16.7 ps
  better at SS. The ECO rounds and the last ECO now read the SPEF first, as sign-off does.
- The slice's Liberty view reads hold at a slice input up to 22.6 ps better than flat timing (setup up to
  84.3 ps better) on the release 1.1 layout. The ECO keeps a hold margin of 24 ps at the slices' `clk`
  pins, and `make slice-boundary`, a new sign-off step, checks on every build that the margin covers the
  difference; on release 1.2 it does not (25.7 ps, above).

With the budgets read as sign-off reads them, the ECO also saw the output `axi_wvalid` at -13.5 ps after
its second round (its third gained nothing); the last ECO's 26 threshold swaps (14 of them to SLVT) took
the flow's setup from -12.0 to +31.7 ps, and sign-off reads +32.6 ps (output `axi_arvalid`; +33.5 ps at
registers).

The RTL is that of release 1.1: four request and four response credits a slice, STATUS[12] set on entering
LOST, and five top `clk` scan chains (the README of a65cf39 gives the failing checks behind them).

### Targets

Figures are from the release 1.2 run (`make signoff`, sixth clone, third start) unless the run column names
another.
The SRAM and regfile models are typical-only (derated by 10%), so every timing and power figure is an
estimate.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, one hit without contention | at most 9 cycles | 8 | release 1.2 (top sign-off, bench); 1d8e712 (`make bench`) |
| hit throughput, sustained stream over the slices | at least 1,000 per 1,000 cycles | 1,000 | release 1.2; 1d8e712 (`make bench`) |
| slice throughput, every hit on one slice | at least 500 per 1,000 cycles | 500; 1,000 alternating over two slices and rotating over three | release 1.2 (goal `bench_slice_ops_per_kcycle`); 1d8e712 (`make bench`); 333 on the RTL of release 1.0 |
| bench runs (16, from the specification) | all pass | 16 of 16 | release 1.2; seeds 1 to 12: `make bench-seeds` at 745de76 (RTL of release 1.0) |
| mutants, top level | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; survivors 15 and 102 proved equivalent to the RTL by k-induction (102 under two stated assumptions) | release 1.2; proofs by `make mutant-proofs` at 3508d53 (`runs/lpc_top_mutants.rst`) |
| mutants, slice level | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (18 of 20 by the design's own bench: survivors 10 and 93 proved equivalent at the slice's outputs, 90 caught only by the slice's own bench) | release 1.2; proofs by `make mutant-proofs` at 3508d53 (`runs/lpc_slice_mutants.rst`) |
| coverage, lines and branches | 90% | top 100% (1,342) and 100% (612), one exclusion of 2 points (the rail sequencer's unused state codes); slice 100% (556) and 100% (270) | release 1.2 |
| function, structure, crossings, equivalence to RTL and synthesis, gate simulation (synthesized and final netlists) | pass | pass at both levels | release 1.2 |
| slice setup slack, func, SS / TT / FF | at least 0 | +31.8 / +236.6 / +308.1 ps | release 1.2 |
| slice hold slack, SS / TT / FF | at least 0 | +32.4 / +21.7 / +10.3 ps | release 1.2 |
| slice clocks: latency (SS), skew, port skew, clock slew | as the limits | 339.1 ps, 92.9 ps, 57.0 ps at FF (limit 58.8), 22.2 ps | release 1.2 |
| slice slew and capacitance | Liberty and SDC limits | pass (worst slew 281.3 ps at SS) | release 1.2 |
| slice DRC, LVS, routing | clean | DRC pass (258 rules), LVS pass, routing 0 violations | release 1.2 |
| slice static IR, VDD and VSS | at most 0.6% | 0.253%, 0.214% | release 1.2 |
| slice power at TT, workload | | 40.59 mW (estimate) | release 1.2 |
| top setup slack, func, SS / TT / FF | at least 0 | +32.6 (output `axi_arvalid`; +33.5 ps at registers) / +120.0 / +168.2 ps | release 1.2 |
| top setup slack, shift, SS / TT / FF | at least 0 | +654.7 / +1,063.1 / +1,082.9 ps | release 1.2 |
| top hold slack, func and shift, SS / TT / FF | at least 0 | +30.8 / +17.4 / +5.7 ps | release 1.2 |
| top clocks: port skew (clk, SS), clock slew (TT) | 58.8 ps, 60 ps | 41.2 ps, 37.5 ps; every clock item passes | release 1.2 |
| top slew and capacitance | Liberty and SDC limits | pass: 0 pins over (worst slew `wire11207/A` 293.9 ps at SS against 320 ps) | release 1.2 |
| top routing and LVS | clean | routing 0 violations, 0 opens, 0 shorts; LVS pass (metal and vias traced to the cells' pins; no device deck for the kit) | release 1.2 |
| top DRC (deck on 251 of 1,254 windows) | clean | 0 violations (258 rules) | release 1.2 |
| top static IR, VDD / VSS / VDD_PC | at most 1.8% | 1.515% / 1.748% / 1.614% | release 1.2 |
| flat static IR at 1.25 times the peak power, VDD / VDD_PC / VSS | at most 3% | 1.894% / 2.334% / 2.452% (estimate: SRAM and regfile currents from the specification) | release 1.2, `ir-maps` |
| top power at TT, workload | | 204.09 mW (slices at 40.59 mW each; regfiles estimate) | release 1.2 |
| scan chains | one domain each, at most 1,500 flops | 24 slice chains of 937 to 938 (6 a slice), top clk 5 of 1,227, reg_clk 49 | placed slice and top at f04155c (`make slice-check`, `make top-check`), CI; release 1.2 (`scan-sim`, lengths 49 to 1,227) |
| scan shift simulation, every chain | every pattern out equal | pass: 30 chains, random and four-state patterns, 0 failed | release 1.2, `scan-sim` |
| four-state reset simulation (Icarus) | no control output unknown | pass on the RTL and the synthesized top (slices as RTL), both resets and each alone | release 1.2, `reset-sim` |
| rail-off netlist simulation | no always-on bit unknown, no update lost | pass: 4,186 requests answered, 0 mismatches, 0 cycles with unknown always-on state, 0 link errors | release 1.2, `rail-off-sim` |
| memory BIST in netlist simulation, 36 SRAMs | pass | pass: 36 of 36 macros exercised, BIST_FAIL 0 | release 1.2, `bist-sim` |
| clamps once, cells on their rails | pass | pass: 1,348 clamps, every cell on its rail | release 1.2, `clamp-check` |
| SLVT share, channels | at most 25%, at most 12 um | 0.04% at the top (14 SLVT cells of 39,397), 0.00% at the slice; widest channel 11.99 um | release 1.2, `cell-check` |
| flat timing across the hierarchy, func and shift at SS and FF | pass | pass: hold +5.7 ps at FF (+22.9 ps on the paths into the slices, -5.7 ps in release 1.1), func SS +29.1 / +30.8 ps, shift SS +654.7 / +30.8 ps (setup / hold) | release 1.2, `flat-timing` |
| slice boundary: hold through each slice input, slice view against flat timing | view at most the ECO's 24 ps margin better | **fail**: +25.7 ps at SS (`u_slice0/req_operand[3]`, flat hold there +108.8 ps), +12.2 ps at FF; setup +18.4 to +83.5 ps (+336.6 ps at the `scan_en` pins in shift mode) better on the view | release 1.2, `slice-boundary` |
| slice cells (sign-off bar 1.5 x 48,000) | 72,000 | 37,956 synthesized, 33,913 in the final layout (buffers and ties aside) | release 1.2 |
| top cells (sign-off bar 1.5 x 24,000) | 36,000 | 29,495 synthesized, 27,142 in the final layout (buffers and ties aside) | release 1.2 |
| slice starting utilization, aspect ratio | 53%, at most 1.5 | 53.4%, 1.44 | `make slice-check` at f04155c |
| die area (outline of the RTL freeze) | slice at most 22,170 um2, top at most 122,300 um2 | slice 178.470 x 124.200 um (22,166 um2), top 216.000 x 566.190 um (122,297 um2) | release 1.2 |

### Hand-off views

`make handoff` writes these into `build/handoff/` from the release build and reads them back in fresh
sessions (OpenROAD per corner, flat OpenSTA with the slice's SPEF on each instance, KLayout). On the
release 1.2 build (339 s, 44 files, 1,782 MB) the read-back passed on every view, and
`make handoff-check-case` on the same build failed on each of its bad views as it should
(`runs/make_signoff.rst`, sixth clone, third start). Nothing of it is committed.

| view | files |
|---|---|
| top layout | `lpc_top/lpc_top.gds` with the slice's layout merged in (macros as empty cells), `lpc_top/lpc_top.lef` (abstract, 1,289 pin shapes cut out of the obstructions) |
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
only their own domain's reset (976c773, `runs/reg_port_reset.rst`), and since release 1.0 the slice
credits, STATUS[12] and the top's scan chains have changed (fd6ba04, 3508d53, f04155c).

`make signoff` from a clean checkout (`runs/make_signoff.rst`) has run to the end five times: twice in the
earlier outline (10e1509 and c5fd8d5), and in the present outline at 9776bec (stopped after the top's first
ECO round when its machine was lost), at af874f0 (release 1.0, top not signed off) and in the sixth clone
(release 1.1, both levels SIGNOFF PASS, flat timing failed), whose third start made the top's ECO again
(release 1.2). A whole `make signoff` takes about nine hours on this machine (slice layout 3.75 hours, top
layout and ECO 4 to 4.5 hours, sign-off steps 1.25 hours), more than one working session, so it ends only
if its build folder is kept between sessions.

Closed:
- the specification, interface and review table; the Murphi protocol models (`make model`);
- the full RTL of both levels with synchronous resets everywhere but the synchronizer flops, and 30 scan
  ports; the self-checking testbench (16 runs) and the slice's own bench; coverage at 100% with one stated
  exclusion; mutants over both bars at both levels, with the four survivors proved equivalent at their
  outputs (`make mutant-proofs`) and slice mutant 90 caught by the slice's bench;
- one slice at one operation every two cycles (500 hits per 1,000 cycles on one slice, 1,000 on two and
  three) and STATUS[12] cleared by ON in LOST, in the RTL, the bench and the release 1.1 sign-off;
- scan stitching by placement at both levels (five `clk` chains at the top), with the chain report and CI's
  chain checks; every one of the 30 chains shifted in netlist simulation (`scan-sim`);
- both levels' flows from an empty build folder, with a scripted ECO in rounds of repair, route and
  extraction that judges no net on wire-load models (it fails on EST-0027), keeps a finished round when a
  `make signoff` is cut between rounds, takes no round whose route left a violation, and ends with a last
  ECO that steps cells on failing paths to a faster threshold twin without moving a cell or a wire
  (`runs/lpc_top_last_eco.rst`);
- the slice and the top signed off (SIGNOFF PASS) in the release 1.1 and 1.2 runs: the top's setup, slew
  and DRC rows of release 1.0 hold no miss any more (release 1.2: setup +32.6 ps, 0 slew pins, 0 DRC
  violations), and the top is routed with no violation, LVS clean and within the static IR limit on every
  rail;
- flat static IR at 1.25 times the peak power within 3% on every rail;
- the register port's reset change (976c773) in gate simulation, equivalence and the crossings check;
- the project's own scan shift, four-state reset, rail-off, BIST, clamp and cell checks, flat timing, the
  slice boundary comparison and IR maps, each shown failing on a case under `tests/cases`; all but the
  slice boundary comparison pass on release 1.2;
- hold into the slices in flat timing: the ECO reads its port budgets as sign-off does and keeps a 24 ps
  hold margin at the slices' `clk` pins (release 1.2: flat hold into the slices +22.9 ps at worst,
  -5.7 ps in release 1.1);
- `make handoff` with its read-back and its bad case on the release 1.2 build, and the integration notes
  (`doc/integration.rst`); `make top-vt-case` and `make top-eco-case` on the same build (the last ECO and
  the ECO fail their bad cases);
- the documents' statements on W beats against AWs, the AXI skids on an unrequested loss, the edge that
  enters POWERING_OFF, the register port's transfer bounds and edge, and the victim rules;
- the specification's flush bound with several slices writing back at once (design review case 25): the
  write channel's three cycles a line and the memory's hold cycles are in the bound, and the flush run
  holds four slices of 256 dirty lines to it (`runs/flush_bound.rst`).

Open (each measured miss is a row of `signoff/pending`):
- `slice-boundary` fails on release 1.2: at SS the slice's view reads the hold of `u_slice0/req_operand[3]`
  25.7 ps better than flat timing, and the ECO's margin at the slices' `clk` pins is 24 ps (22.6 ps was the
  largest difference on the release 1.1 layout, from which the margin was taken). Flat timing reads
  +108.8 ps of hold there, and the largest difference at FF is +12.2 ps. At that pin the difference
  grew from 22.4 ps as the ECO added hold delay in front of it (its view slack at SS from 88.2 to
  134.5 ps), so a larger margin can move the difference again. Not yet tried: a larger margin in a new
  ECO, or judging the hold into the slices in the ECO with the slice's netlist and SPEF, as flat timing
  does.
- The slice's Liberty view reads setup into every slice input 18 to 84 ps better than flat timing, and
  337 ps better at the `scan_en` pins in shift mode (`runs/slice_boundary.rst`). The flow keeps no setup margin for it; flat timing checks these paths, and
  their least flat setup slack is +120.2 ps (func SS, `u_slice3/scan_in[1]`) in release 1.2.
- The top's stages before the ECO (placement to fill) and the views stage's summary line still read the
  SDC before any wire has parasitics, so their port budgets count from another reference register than
  sign-off's; the ECO rounds and the last ECO read them as sign-off does.
- Design review case 24: on a loss that the block did not request, the top's response queues can take
  unclamped slice outputs until the clamps close. The integration notes' timing of `rail_good` covers it;
  no run simulates a loss with the rail already gone.
- The top's constant outputs, unread inputs and clock-domain crossings are listed with their reasons in
  `signoff/lpc_top.toml`. The entry for the slices' static `rd_slot[3:2]` is taken on its reason, which the
  tool does not verify.
- The earlier slice build's ECO route at 0f44b44 (1,155 router markers after a DRT-1231 fallback) is not
  explained; the slice's ECO since then has had nothing to mend or has routed clean.
- Slice mutant 90 is caught only by the slice's own bench, which a release does not count, so the design's
  own bench gives 18 of 20 in the slice's control draw (`runs/lpc_slice_mutants.rst`).
- The slice is 1.5 times the plan's cell estimate even at the smallest pending table (line-state and
  pseudo-LRU flops).
- The setup repair of the global route stage strings its own buffers one after another at one spot (ten
  on the reset path to `rail_off_req`, about 170 ps, in the run at f332f01). Removing them there made the
  next incremental global route stop with congestion (GRT-0116), so they stay (`runs/lpc_top_last_eco.rst`).
- Each ECO round routes every net again (about 70 minutes at the top, 100 at the slice), since keeping the
  other nets' wires saved no time and once stopped the router (`flow/lpc_top/eco.tcl`).

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lpc_pkg.sv` holds the sizes (`PENDING_ENTRIES`) |
| `tb/` | top-level testbench, the slice's own bench, reference model, AXI memory model, SRAM and regfile models |
| `model/` | Murphi models of the slice's message protocol and pipeline |
| `flow/` | ORFS synthesis settings, SDC by level and mode, own OpenROAD stages, `lpc.upf` |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | floorplan and scan checks, own simulations (scan shift, reset, rail-off, BIST), clamp, cell and IR-map scripts, flat timing and the slice boundary comparison, layout picture, the floorplan tables of the integration notes |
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
its netlist, the floorplan and scan checks of both levels with their bad cases, and the slice boundary
comparison on its bad inputs (`make slice-boundary-case`).

`make signoff` (outside CI, hours) rebuilds both levels to GDS, runs `signoff run` on `lpc_slice` and then
`lpc_top`, and then the own scripts: `scan-sim`, `reset-sim`, `rail-off-sim`, `bist-sim`, `clamp-check`,
`cell-check`, `ir-maps`, `flat-timing` and `slice-boundary` (the slack through each slice input pin, flat
and on the slice's Liberty view, against the hold margin that the top's ECO keeps at the slices' clock
pins). Each step runs even when an earlier one failed, and
`build/signoff/summary.txt` lists each result. Other targets: `make slice-place`, `make slice-layout`,
`make top-place`, `make top-final`, `make model`, `make bench`, outside CI `make bench-seeds` (every run at
seeds 1 to 12) and `make bench-case` (the reset, flush-bound and five slice-mutant checks, each on its bad
case), `make mutant-proofs` (the equivalence proofs of surviving mutants, with yosys and sby) and `make proof-case`
(each proof on a change that is not equivalent), and `make integration-tables`, which writes the outline, bump and pin tables of `doc/integration.rst`
from the top's floorplan database. `make handoff` writes the hand-off views of the last `make signoff`
into `build/handoff` and reads them back (`make handoff-check`); `make handoff-check-case` shows the
read-back failing on three bad views.
