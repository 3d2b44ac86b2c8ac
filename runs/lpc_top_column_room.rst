Top: routing room in the column beside the regfiles
===================================================

The top's slew misses at global route (140 pins on 81 nets in ``make signoff`` at 489a0c9) lie on nets in
the column between the slices' east edge (x = 190.458 um) and the regfiles (x = 202.446 to 210.806 um,
y = 213.84 to 357.6 um). Their guides run 2.3 to 5.8 times their pins' spread, west through a channel
between slices, north or south on M7 over a slice and back through another channel
(`make_signoff <make_signoff.rst>`__, fourth clone). We measured the room in that column, tried three
router settings on a copy of that run's ``4_cts.odb``, and moved the regfiles east in a floorplan trial,
each judged at global route. No detailed route was run,
so every figure below is the global router's and the flow's parasitic estimate.

Method
------

Each trial ran a copy of ``flow/lpc_top/`` at 489a0c9 with one change in ``global_route_layers``
(``setup.tcl``), as the grt stage with its environment from ``flow/lpc_top.mk`` at two threads, and one
``write_db`` added after the first global route so that its guides could be counted. The unchanged copy at
two threads gave every figure of the 12-thread stage in ``make signoff`` (wire length 769,921 um, the
STAGE, LINK and GUIDES lines), so the trials compare with that run.

Counts on the first route's database:

- detoured column nets: nets with every pin at x >= 185 um and y = 180 to 390 um, pins at least 40 um
  apart, whose guides run more than twice that spread;
- real tracks: track positions on M3, M5 and M7 at 14 horizontal cuts through the regfiles' span
  (y = 218.8 to 348.8 um), less those covered by a special wire, an obstruction or a macro that blocks
  the layer;
- the router's room: capacity less usage of each global-routing cell, read from the cell grid that
  ``global_route`` writes.

The cause
---------

A typical cut, at y = 298.8 um, first global route with the stage's settings:

=============================  ======================  ======================  ==============
band                           real tracks M3/M5/M7    router's room M3/M5/M7  nets crossing
=============================  ======================  ======================  ==============
column, 12.0 um                330 / 238 / 150 = 718   288 / 199 / 161 = 648   595
over the regfiles, 8.4 um      0 / 138 / 59 = 197      1 / 47 / 118 = 166      108
east of the regfiles, 5.2 um   144 / 99 / 72 = 315     121 / 89 / 88 = 298     191
over the slices, M7 only       2,305                   1,868                   385
=============================  ======================  ======================  ==============

- The column is too narrow for its nets. At the 14 cuts, 807 to 935 nets with every pin in the column
  cross, against 718 real vertical tracks, and the router fills its 633 to 682 there to 85 to 92%.
- East of the slices as a whole there is room (1,230 real tracks against about 900 crossings), but the
  router sees only a third of M5 over the regfiles (47 against 138 tracks at the cut). We read this as
  the router reducing the layer above a macro's obstructions, as it does M7 over the slices.
- M7 over the slices is real and almost empty (385 of 2,305 tracks, about 300 of them link runs), and
  its doubling in the flow draws the column's nets onto it. Those detours are legal but long, hence the
  slew.

Trials
------

=============================  ===========  ===========  ============  ============  =================  ========
global route                   slew after   detoured     slew at end   setup, first  LINK               time
                               first route  column nets  (nets)        / end (ps)
=============================  ===========  ===========  ============  ============  =================  ========
stage's settings               189          172          140 (81)      -11.1 / 30.5  clean              1,601 s
M7 at 1.5 times over the       118          112          87 (51)       -16.4 / 8.4   9 runs leave the   1,687 s
slices (0.38 held back                                                               slice column
outside them)
M5 doubled, held back 0.55 by  stopped      \-           \-            \-            \-                 over
seven regions off the slices   after 40                                                                 40 min
and regfiles                   min
M5 doubled, held back 0.55 by  stopped      \-           \-            \-            \-                 over
four regions over all but      after 40
the regfiles                   min
=============================  ===========  ===========  ============  ============  =================  ========

- M7 at 1.5 times is the only change that routes, and it breaks the link bus rule: nine link runs leave
  the slice column (for example ``link_relayed_0`` on M5 and M3 in the west strip). It also gives up
  22 ps of setup at the end of the stage.
- Both M5 trials stalled in the congestion rounds. A 20-round diagnostic of the first started at five
  times the stage's overflow (10,380 against 2,071) and still had 5,561 after 20 rounds, most of it on M6
  over the slices' east and west edges. M5 doubled without regions routes clean (fourth clone,
  `make_signoff <make_signoff.rst>`__), so the stall comes from the regions on a doubled M5, whichever
  regions are used.

None of the three goes into the flow. Each is a recorded attempt at the top's slew, beside c9cd609,
86478a6, 9776bec and 489a0c9, as is the floorplan trial below.

Regfiles at the die's east edge
-------------------------------

At about 60 vertical tracks per micrometre, 807 to 935 crossings need 13.5 to 15.6 um of column, or 17 to
20 um at 80% fill, against 12 um (arithmetic from the counts). We therefore moved the regfile stack east
to x = 205.2 um (on the 2.16 um macro grid, 2.17 um inside the core's edge, the same y), which widens the
column from 11.988 to 14.742 um, and rebuilt the top from its floorplan to global route at three threads
on the synthesized netlist and slice views of ``make signoff`` at 489a0c9. The east strip's M7 VDD strap
had to move east of the regfiles' halo, and the floorplan check's 12 um limit on the gap beside the slices
had to be raised for the wider column. Nothing of this was committed.

====================================  ===============  ===============
figure                                489a0c9          regfiles east
====================================  ===============  ===============
setup after the tree                  -20.3 ps         -22.1 ps
first route: overflow, wire length    0, 769,921 um    0, 777,201 um
slew after the first route            189              178
detoured column nets, first route     172              201
end of the stage: setup, hold         +30.5, +10.2 ps  +33.8, +10.0 ps
end of the stage: slew pins (nets)    140 (81)         168 (97)
LINK and GUIDES                       clean            clean
====================================  ===============  ===============

The die's width is fixed, so the move only shifts tracks from the strip east of the regfiles into the
column, and the router's free room across the column, the regfiles and the east strip stays at about
1,080 to 1,160 tracks a cut. The nets still go round over the slices, and the stage ends with more slew
pins than before. One placement of each floorplan was compared, so differences of this size may be
placement noise, but nothing points to a gain. It is not taken.

What is left is fewer crossings (less logic with pins in the column, or a wider die) or more vertical
room beside the regfiles than the router now sees. Neither has been tried.

Not checked: detailed route, extraction, hold and the clock tree for any trial; the router's cause for
the M5 stall.
