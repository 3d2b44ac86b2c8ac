Top ECO in rounds, without wire-load models
===========================================

The development build at c9cd609 (``runs/lpc_top_ties_clocks.rst``) lost setup twice after global route:
from +29.7 ps at global route to -146.1 ps on the route's extraction, and to -222.7 ps after the ECO. This
record covers the changes of a5f3c40 (long nets before routing) and a1b1fa1 (the ECO in rounds), tried on
copies of that build's databases. The slice views are those of c5fd8d5, as in that build. The runs used 4
threads on a machine with other jobs running, so their times are longer than a build's at 12.

Cause
-----

The ECO read the route's SPEF and repaired on it. The resizer had no parasitics source for the nets that it
created or changed, so it judged them on wire-load models. The ECO log at c9cd609::

    ECO setup -146.1 ps, hold -3.2 ps, 738 slew and 1 capacitance violations
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 451 slew violations.
    [INFO RSZ-0038] Inserted 325 buffers in 416 nets.

Its repeaters came out as BUFx2 cells driving 45 to 51 fF over long routes, and the ECO ran once, so
nothing checked its result before sign-off, which read -222.7 ps and 230 pins over the 320 ps slew limit.
The slice's ECO log at c5fd8d5 holds the same warning three times.

Before the ECO, the route itself lost 176 ps on the long top nets. The worst path went through the clamp
``g_slice_edge[2].u_iso_rd_line.g_bit[5].u_clamp`` (an AND2x2), whose output net spans 29 x 173 um and was
routed over 298 um (157 um of it on M7), 71.6 fF and 594 ps of slew at SS. Extraction gave the nets beyond
50 um a median of 0.20 fF/um (0.16 to 0.20 by length), against the flow's estimate of 0.17 fF/um, and the
router had put them on M3 and M5 nearly as much as on M7 (138, 139 and 236 mm, the link bus included),
where M3 has three times M7's resistance.

Long nets before routing
------------------------

``max_wire_length`` (125 um, ``settings.tcl``) now bounds repair_design at placement and at global
route. It is the least-delay spacing of a BUFx4 at SS on M3 with the extracted capacitance above, worked
from the Liberty tables with an Elmore wire. The same buffer reaches the 320 ps slew limit at 190 um, and
on the flow's estimate (32 ohm/um, 0.17 fF/um) the two figures are 145 and 215 um. repair_design warns
that spacing under 178 um adds delay (``RSZ-0065``); that figure rests on the estimate.

The first global route runs with ``-resistance_aware``, which moves the nets that miss timing, and the
clock nets, to the layers of least resistance.

Both were run from the c9cd609 databases: the global route stage alone from ``4_cts.odb`` (twice, as it
was and with the changes), and the stages from ``2_scan.odb`` through global route with both changes.
The first reproduced c9cd609's own figures exactly.

.. list-table:: Global route stage on the c9cd609 databases, slow corner, estimates
   :header-rows: 1

   * - figure
     - c9cd609
     - global route changes only
     - placement and global route changes
   * - setup / hold after the first global route
     - -95.2 / -31.5 ps
     - -0.6 / +3.9 ps
     - -19.3 / +3.2 ps
   * - repeaters from repair_design at global route
     - 168 in 122 nets
     - 1,260 in 869 nets
     - 606 in 436 nets
   * - hold buffers at global route
     - 641
     - 57
     - 87
   * - setup / hold at the end of the stage
     - +29.7 / +8.9 ps
     - +39.6 / +10.0 ps
     - +40.0 / +10.1 ps
   * - guides of non-link nets spanning over 100 um on M3 / M5 / M7
     - 58 / 80 / 188 mm
     - 27 / 41 / 199 mm
     - 27 / 40 / 196 mm
   * - link runs off their column, off M7 over a slice
     - 4, 8
     - 4, 8
     - 3, 4
   * - clk mean arrival, SS; slice clock pins plus insertion
     - 683.3 ps; 676.7 to 687.9 ps
     - 629.9 ps; 646.9 to 673.5 ps
     - 640.0 ps; 647.4 to 673.6 ps
   * - stage time, 4 threads, other jobs running
     - 20.5 min
     - 38.8 min
     - 34.7 min

Placement with the new length put 1,706 repeaters in 1,025 nets at its second repair (1,021 long wires)
and read -161.2 ps after it, against -169.0 ps at c9cd609. The clock tree stage ended at +17.1 ps setup
and +7.8 ps hold (c9cd609: +15.4 and +7.8). The repair at global route with the shorter length takes about
as long again as the rest of that stage.

The clock nets move up too: the top's registers get their clock 43 ps earlier at SS, and the slices'
clock pins now arrive 7 to 34 ps after the top's mean instead of within 7 ps of it. The clock tree stage
balances the slices against the estimate before this route, so the balance needs a look from the clock
tree's side. Setup and hold at the end of the stage are better than before.

The ECO in rounds
-----------------

``eco.tcl`` runs each round as an OpenROAD session of its own, on the last round's database and SPEF,
because extraction drops the router's patches from the session's wires. A round drops every signal wire,
routes every net globally again, reads the SPEF, repairs, routes, fills, writes its database and extracts.
The rounds stop when setup and hold are at least 0 at both corners and no pin breaks a slew or capacitance
limit, when a round gains nothing (no slack miss 1 ps smaller and no fewer pins over a limit), or after
``eco_rounds`` (3); the best round is copied to ``final.odb``. ``flow/lpc_slice/eco.tcl`` does the same.
The slice's ECO used to keep the wires of unchanged nets. It now drops them too, since the global route at
the start of a round needs a die without wires, and its detailed route with the kept wires was no faster
than the route stage's without them (about 77 minutes each for the slice at c5fd8d5, where the route stage
took 4,610 s, ``runs/lpc_slice_signoff.rst``).

The resizer now takes the parasitics of new and changed nets from their incremental global route
(``est::set_parasitics_src global_routing``), and every other net keeps its extracted ones. Three traps
came up on the way:

- Routes that the global router takes from the guides of the routed database miss pins, and repair_design
  stopped on them::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew1980/Y' and net 'net1979' at grid (204345, 178125): found route to 1 pins, expected 27

  and on the slice, with the guides loaded first, on a route to 17 of 18 pins. A global route of every net
  at the start of the round, on the die without its wires, gives complete routes. With the wires still in
  place the same error came back (1 of 27 on the top, 1 of 3 on the slice).
- The Steiner source (``placement``) avoids those routes, but repair_timing then stopped with
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``
- The global route replaces every net's parasitics with its estimate (setup -146.1 to -45.1 ps, hold -3.2
  to -106.3 ps on the top), so the SPEF is read after it.

A round whose log holds ``EST-0027`` fails the stage, and the repair stops at the first command that reports
it. ``make top-eco-case`` runs the ECO with ``tests/cases/top_eco_wire_load.tcl``, which takes the source
away, and expects that failure::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    Error: eco.tcl, 209 repair_design judged nets on wire-load models (EST-0027)
    Error: eco.tcl, 87 ECO round 1 judged nets on wire-load models (EST-0027), see build/lpc_top/eco_case/logs/6_eco_round1.log
    top: the ECO fails tests/cases/top_eco_wire_load.tcl as it should

``tests/cases/slice_eco_wire_load.tcl`` does the same to the slice's ECO (``SLICE_ECO_CASE``), which
failed in the same way when run by hand; the slice's make file has no target for it yet.

Results
-------

The first round's repair ran on a copy of c9cd609's ``6_fill.odb`` and ``5_route.spef``, up to the route.
Against the ECO of c9cd609 on the same database:

.. list-table:: First ECO round on the c9cd609 fill database, slow corner
   :header-rows: 1

   * - figure
     - ECO at c9cd609
     - a1b1fa1, up to the route
   * - parasitics of new and changed nets
     - wire-load models (``EST-0027`` three times)
     - incremental global route, no ``EST-0027``
   * - repair_design
     - 451 slew violations, 325 repeaters in 416 nets
     - 451 slew violations, 345 repeaters in 402 nets
   * - setup repair, start and end on the repair's own parasitics
     - 111 endpoints, -72.3 to +10.5 ps
     - 113 endpoints, -207.9 to +12.2 ps
   * - hold repair
     - 7 endpoints, 8 buffers
     - 4 endpoints, 4 buffers (-3.2 to +5.0 ps)
   * - cells changed, nets with changed pins
     - 416, 849
     - 425, 832
   * - after the route, on extraction
     - -222.7 ps setup, 230 pins over the slew limit (sign-off)
     - not run

On wire-load models the repair saw the link buffers that repair_design adds as fast (-72.3 ps after
repair_design); on their global routes it saw -207.9 ps and sized them up. The round took 7.5 minutes and
about 4.6 GB up to the route, on 4 threads. The ECO at c9cd609 took 56 minutes and 29.6 GB at 12 threads,
most of it in its detailed route, and each round routes as much, so three rounds take about three hours.

The rounds themselves were run on a reduced case: the same database with the detailed route left out and
the round's input SPEF standing in for its extraction, so that the figures after each round mean nothing
and only the sequence is shown. The driver's log::

    ECO round 1: setup -146.1 ps, hold -3.2 ps, 738 slew and 1 capacitance violations before, setup -34.4 ps, hold -10.5 ps, 170 slew and 0 capacitance violations after, 450 s
    ECO round 2: setup -34.4 ps, hold -10.5 ps, 170 slew and 0 capacitance violations before, setup -18.4 ps, hold -10.5 ps, 168 slew and 0 capacitance violations after, 276 s
    ECO round 3: setup -18.4 ps, hold -10.5 ps, 168 slew and 0 capacitance violations before, setup -17.8 ps, hold -0.1 ps, 170 slew and 0 capacitance violations after, 295 s
    ECO stops after 3 rounds with misses left
    ECO final: 6_eco_round3.odb, setup -17.8 ps, hold -0.1 ps, 170 slew and 0 capacitance violations

Each round started from the last one's database and SPEF, none reported ``EST-0027``, and the reports and
``final.odb`` came from round 3. The stop on a round that gains nothing, and the round that finds nothing
to mend, did not come up.

Not run
-------

- The top's full flow from placement to sign-off with a5f3c40; the figures above end at global route.
- A full round with its detailed route and extraction, on the top or the slice. A round on 4 threads
  takes about two hours and more than 12 GB of memory, which the machine did not have free at the time
  (commit f253a23). Whether a round gains on extraction, and how many rounds the top needs, was open at
  that commit. Later builds ran full rounds (``runs/lpc_top_global_route_regions.rst``,
  ``runs/lpc_top_eco_convergence.rst``).
- The slice's ECO beyond its first repair. On the c5fd8d5 slice the first round read no ``EST-0027``, put
  in 6 repeaters and 1,509 hold buffers, and ended at setup +11.7 ps and hold +16.0 ps on its own
  estimate (9.4 minutes, 3.9 GB before the route). Its detailed route took 77 minutes at 12 threads in the
  ECO at c5fd8d5, so each round of the slice's ECO costs about that.
- Sign-off on any of these databases.
