Top: the last ECO and the ECO's guides for nets over the slew limit
===================================================================

What was left after the release
-------------------------------

``make signoff`` at af874f0 (`make_signoff <make_signoff.rst>`__) left the top with setup -9.7 ps at
``u_axi.rq_entry[8][5]`` and -12.5 ps at ``axi_wvalid`` at func SS, and two pins over the slew limit of
320 ps: ``wire4624/A`` (468.5 ps) and ``wire11925/A`` (324.4 ps). The flow's own extraction of that
database (ECO round 2) read setup -38.3 ps and the same two slew pins. A trial script on a copy of that
database swapped 30 cells to faster thresholds and took the flow's setup to +30.2 ps
(`make_signoff <make_signoff.rst>`__, last section). This record covers the stage made from it, a trial of
repeaters in that stage, and the cause of ``wire4624/A``.

The last ECO (``flow/lpc_top/vt.tcl``)
--------------------------------------

The ECO rounds now write ``6_eco.odb``, and a stage after them writes ``final.odb``. It reads the SL
LEF, frees the SLVT cells (the stages before it read their Liberty but no LEF, so they stay dont_use
there, ORD-2056), and steps cells to the next faster threshold of the same cell (R to L, L to SL):

* the driver of each net over the slew limit, while the slew at the pin falls;
* then, in batches, the cells on the worst path to each endpoint below +30 ps at the slow corner, up to
  the launching register's clock pin. A swap is kept when the endpoint gains 0.5 ps or more, the slow
  corner's WNS does not drop, hold stays above the fast corner's starting WNS less 3 ps, and no new slew
  violation appears.

A twin is used only when its size, site, symmetry, type, pins (every shape) and obstructions match, the
implant layers left out. At the end every cell must keep its place and every net its wires, else the
stage stops. The flow's GDS merge, the pictures and the hand-off now read the SL LEF and GDS as well.

Run on the release database (``final.odb`` of make signoff at af874f0 as ``6_eco.odb``, with its
``6_eco_after.spef``), with the stage script of f332f01, 4 threads, 89 s::

    STAGE 6_vt_before setup WNS -38.3 ps TNS -86.2 ps, hold WNS 9.1 ps TNS 0.0 ps, 2 slew and 0 capacitance violations
    VT slew wire11925/A: driver wire5943 BUFx12_ASAP7_75t_SL, slew 309.2 ps
    VT slew wire4624/A: driver place3254 BUFx4_ASAP7_75t_SL, slew 424.6 ps
    VT batch 1: 85 endpoints below 30.0 ps, 28 swaps kept, setup WNS 30.2 ps TNS 0.0 ps (slow), hold WNS 30.8 ps slow 9.1 ps fast, 1 slew and 0 capacitance violations, 70 s
    VT cells swapped 30 in 32 steps: {R to SL} 2 {L to SL} 15 {R to L} 13
    VT SLVT share 17 of 37474 standard cells (0.05%), fillers and taps left out
    VT layout: 0 cells moved, 0 nets with changed wires, check_placement passed, 17 threshold pairs compared in footprint
    STAGE 6_vt setup WNS 30.2 ps TNS 0.0 ps, hold WNS 9.1 ps TNS 0.0 ps, 1 slew and 0 capacitance violations

These are the trial's figures again, now from the flow's stage, on the flow's extraction. Sign-off's
timing group then read that database (``signoff run signoff/lpc_top.toml --only timing -j 2``, in a clone
of d04b3c5 whose build folder held this ``final.odb`` and the release run's synthesis netlist and slice
views; sign-off extracts by itself)::

    FAIL  slack        48 of 50 items passed
            fail pending/setup/func/SS: nothing fails under the pending row lpc_top:slack:setup/func/SS: remove the row
            fail pending/output_setup/func/SS: nothing fails under the pending row lpc_top:slack:output_setup/func/SS: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst wire4624/A 0.4246 ns (at most 0.32)
    figures: period_ns=1.176 setup_slack_ns=0.030197 hold_slack_ns=0.009074 timed_endpoints=32115

So sign-off's setup (+30.2 ps) and hold (+9.1 ps) agree with the flow's, and every slack item passes;
the two failing items are only the release run's pending rows, which no longer have anything under them.
``wire4624/A`` is the one pin left over the slew limit (424.6 ps at SS, 397.8 at TT, 383.5 at FF, in both
modes). This is a reading of the timing group alone: no GDS was written from this database, and DRC,
LVS, power and IR were not run on it.

Bad case. ``tests/cases/top_vt_moved_cell.tcl`` moves one logic cell by one site after the swaps. The
stage, run on the same database with ``TOP_VT_CASE`` set (the environment of ``make top-vt-case``, by hand,
since no build folder held a ``6_eco.odb`` of this flow yet), stopped as it should::

    VT case: wire4592 moved by one site
    Error: vt.tcl, 225 VT 1 cells moved and 0 nets rewired

``make top-vt-case`` itself has not run.

A repeater in the last ECO: tried and left out
----------------------------------------------

``wire4624/A`` stays at 424.6 ps with its driver at SLVT, so it needs a repeater or a larger driver, and
either means a route. The trial (scripts outside the repository) took the threshold-swapped release
database, ran the stage's global route (27 to 34 s), put a ``BUFx6f_ASAP7_75t_L`` halfway between
``place3254`` and ``wire4624`` (legalized 0.2 um away), routed the two split nets incrementally and
kept every other net's wires:

* with every other net's guides kept, the detailed router assigned tracks to all 248,983 vertical and
  204,304 horizontal wires of the die, as a full route does (stopped);
* with their guides removed, it assigned 18 wires only, but its first pass still walked the whole die
  (31 min 3 s at 6 threads, 25 GB peak) and found 211 violations among the kept wires, spread over the
  die (M1 and M2 spacing 57 and 110, shorts 20, others 24). Its second pass had cleared none of them when
  it was stopped 30% in (9 min). ``OpenROAD`` 26Q2's ``insert_buffer`` stopped with a signal in both its
  global router (``addDirtyNet``, no routes yet) and its legalizer (``legalCellPos``), so the trial made
  the buffer with ``odb`` calls;
* with the preferred access points kept (the ECO rounds clear them before their global route), the first
  pass met the same violation counts to 50% (stopped).

The release database passed sign-off's DRC apart from the 7 ``V7.AUX.1`` cuts, so the 211 are the
detailed router's reading of wires that it did not lay in that session, and it does not mend them without
their guides. The last ECO therefore swaps thresholds only, and the slew that a threshold cannot mend is
left to the ECO rounds.

Why the ECO rounds left ``wire4624/A``
--------------------------------------

Round 1's extraction already read ``wire4624/A`` at 542.3 ps (16 nets over a limit then). The repair of
round 2 resized its driver ``place3254`` from BUFx3 to BUFx4 in place, so the net's pins kept their places,
and the round gave it back the guides of the route stage: 59 guides, 299.25 um between two cells 80 um
apart (south 46 um, then 124 um north on M7 at x = 181 um). The route followed them, and the round left
the pin at 468.5 ps. The round's guides are restored only for nets whose pins did not move, so that
unchanged nets keep their first route (the record of make signoff at 10e1509 in ``flow/lpc_top/eco.tcl``);
nets over the limit after the repair already kept the new ones.

Fix (f332f01): a net over the slew or capacitance limit on its extracted wires keeps the round's new
guides as well. The round's repair, run again on the release run's round-1 database with this change and
stopped before its route (4 threads, 5 min)::

    ECO round 2: 16 nets over the slew or capacitance limit on their extracted wires
    ECO round 2: 10 nets over the slew or capacitance limit after repair keep their new guides
    ECO round 2: 91 cells changed, 180 nets with changed pins, 39434 nets to route again
    ECO round 2: 26067 nets with unchanged pins keep their guides
    net3253: 10 guides, 91.77 um (59 guides, 299.25 um before)

The other figures are those of the release run's round 2 (91 cells, 180 nets; 26,069 nets kept their
guides there). The routed result is that of the next ``make signoff``.

One more step was tried there and left out: a repeater halfway on each of the 10 nets still over the limit
after the repair. In the release run those 10 nets, routed on their new guides, were all under the limit
after round 2 (its two slew pins were on ``net3253`` and ``net5942``), so the repeaters would add cells
and delay for nothing that the record shows.

``wire11925/A`` (``net5942``) was under the limit after round 1 and over it after round 2's route, so no
round saw it before its last route; its driver's threshold takes it to 309.2 ps in the last ECO.

Buffer chains of the setup repair
---------------------------------

A ``make signoff`` at f332f01 (fifth clone, empty build folder) passed the slice (SIGNOFF PASS, 1,720 s)
and reached the top's detailed route. Its global route stage read::

    STAGE 5_grt_routed setup WNS 22.2 ps TNS 0.0 ps, hold WNS -6.5 ps TNS -29.9 ps, 174 slew and 0 capacitance violations
    STAGE 5_grt setup WNS -27.0 ps TNS -27.0 ps, hold WNS 10.0 ps TNS 0.0 ps, 142 slew and 0 capacitance violations

The worst path ran from the reset synchronizer ``u_rst_sync.rst_out_n`` to the output ``rail_off_req``
through ten buffers of the setup repair (``rebuffer11377`` to ``rebuffer11386``, BUFx2 to BUFx6f) that
stood within 1 um of each other at (170, 288) um, each driving only the next, about 170 ps in all. They
fix no hold: the fast corner's hold slack through them was +157.1 ps. This is the trap that 'signoff help
closing' describes for repair_timing's rebuffer chains. Read on a copy of that stage's database, with the
stage's estimate (scripts outside the repository)::

    before: setup -27.0 ps, hold +10.0 ps, 142 slew violations
    10 repair buffers that drive only a buffer within 5 um: rebuffer11377, 11379 to 11386, 11400
    after:  setup -13.3 ps (axi_arvalid), hold +10.0 ps, 142 slew violations; rail_off_req no longer among the worst five

Tried at 385c2b0 and reverted at 2b8a313: the global route stage, after its setup repair, and each ECO
round, after its own, removed every repair buffer (``rebuffer*``) whose output drives only the input of
another buffer within 5 um, with link nets and nets on a port left alone. The make signoff at f332f01 was
stopped in its top's detailed route and started again at 385c2b0 from the global route stage. The stage
removed the same ten buffers (``RSZ-0026 Removed 10 buffers``), and the incremental global route after the
hold repair then stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A second try in the same clone, with the removal inside an incremental route of its own (a working-tree
change, not committed), stopped the same way at that route's end. Without the removal the stage's
incremental routes end clean (the run at f332f01). The ECO removes buffers inside its incremental route
too, so the step was taken out of both stages; the chain stays in the layout, and the last ECO's threshold
swaps are what act on that path now. The run went on from the global route database of f332f01, whose
inputs equal those of 2b8a313: by hand, its stamp was written again by make's own stamp rule and the
database's date set after it, so that make took it.

The run with these changes, to the ECO
--------------------------------------

The clone of the make signoff above went on at 2b8a313 (flow files equal to f332f01's) from its global
route database: the slice passed again (SIGNOFF PASS, 1,547 s), and the top's detailed route (3,848 s at
12 threads) ended with 0 violations. The stage figures on the flow's extraction::

    STAGE 5_grt setup WNS -27.0 ps TNS -27.0 ps, hold WNS 10.0 ps TNS 0.0 ps, 142 slew and 0 capacitance violations
    STAGE 5_route setup WNS -182.7 ps TNS -3481.4 ps, hold WNS -39.3 ps TNS -1120.9 ps, 368 slew and 1 capacitance violations

(The first line is from the stage's report of the f332f01 run; the stage's log was overwritten by the
stopped starts.) The release run read -92.7 ps and 283 slew violations at the same point. The worst paths
run from the clamp enables ``u_rail_seq.g_clamp[4]`` and ``[7].open_q`` through the slices' output clamps
to ``u_axi.wq_entry``; on the worst, ``place2731`` (BUFx3) drives 66.6 fF at 369.4 ps of slew and its
load adds 278.7 ps.

The ECO's first round (13:25 to 14:40 UTC, 12 threads) routed to 0 violations::

    ECO round 1: 195 nets over the slew or capacitance limit on their extracted wires
    ECO round 1: 76 nets over the slew or capacitance limit after repair keep their new guides
    ECO round 1: 910 cells changed, 1748 nets with changed pins, 38660 nets to route again
    STAGE 6_eco_round1 setup WNS -120.7 ps TNS -10618.0 ps, hold WNS 1.3 ps TNS 0.0 ps, 5 slew and 0 capacitance violations

Against the release run's first round (setup -39.9 ps, hold +6.0 ps, 17 slew violations) it leaves fewer
slew violations and a much worse setup: the repair put in 573 hold buffers (195 there), and the worst
endpoints are still ``u_axi.wq_entry[3][*]`` from the clamp enable ``u_rail_seq.g_clamp[4].open_q``
(-110.3 to -120.7 ps on the worst eight). The second round had begun its route when this was written
(2 nets over a limit after its repair, 125 cells changed). The machine and its build folder were lost before the
round ended, so this run has no later figures; the next ``make signoff`` started from an empty build
folder with a changed RTL (``runs/make_signoff.rst``, sixth clone).

Not done
--------

* Only sign-off's timing group has read a database of the last ECO (the release database with the
  swaps); ``make signoff`` with the last ECO was running when this was written.
* The repeater trial's DRC report was not written (the runs were stopped), so the 211 violations were read
  from the router's summary only.
