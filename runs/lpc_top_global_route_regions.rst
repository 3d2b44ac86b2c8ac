Top global route in the 566.19 um outline: M7 regions and the first detailed route
====================================================================================

Global route stage
------------------

In the first top run in the 566.19 um outline (flow of 55c3fe6, ``runs/lpc_outline.rst``) the global route
stage stopped in ``repair_design -max_wire_length 125`` after 45 minutes on one thread, with the first line
of its table and nothing after it. Trials from that run's clock tree database showed the same hang in a
plain ``repair_design`` after the route, with or without the length limit, and with or without
resistance-aware layer assignment, while the same length repair on the placement estimate took 9 s. A
stack of the stuck session had each inserted repeater updating its parasitics through the incremental global
router (``EstimateParasitics::ensureWireParasitic``, ``GlobalRouter::updateDirtyRoutes``), and that router in
its maze stage every time.

The stage's own route had needed 24 rounds of congestion repair (15 at c9cd609), and its resource table gave
M7 40 times its tracks::

    [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65532      (988 times; 458 at c9cd609)
    M7         Vertical      1571302      64057621          -3976.72%

M7 has twice its tracks (layer adjustment -1.0) so that the link bus keeps its column over the slices, and
regions outside the slices held 0.55 of that back. The router takes a region's share from what the
obstructions have left, and where nothing is left the unsigned capacity wraps round to 65,532. Routes of the
clock tree database with no congestion repair (7 to 12 s each, 4 threads):

.. list-table::
   :header-rows: 1

   * - M7 regions outside the slices
     - GRT-0114
     - M7 resource
     - overflow before repair
   * - strips, channels and ends (as built)
     - 988
     - 64,057,621
     - 14,389
   * - channels and ends only
     - 70
     - 7,357,889
     - 5,400
   * - strips kept 4 um from the slices' edges, channels and ends
     - 109
     - 7,033,974
     - 9,800
   * - columns between the M7 straps and obstructions, 3 um clear of them
     - 73
     - 3,046,248
     - 6,021
   * - none
     - 0
     - 3,142,604
     - 5,424

The strips' 4 um clearance takes most of the wraps away, so most of them lie in the gcells of the M7
obstructions along the slices' pin edges, which came in with 4220a5a. A negative region adjustment over the
slices, with M7 at its own tracks elsewhere, is refused by the command (STA-0572) and wraps 1,000 times when
given to the router directly. M7 with a tenth held back, as on the other layers, and no regions, had not
converged after 19 rounds.

With no regions the stage finished: 5 rounds, 2 min 21 s, 720,163 um of wire against 787,342, repair_design
in 94 s, setup +65.2 ps and hold +10.1 ps at the end of the stage, and no link run off the column or off
M7. The flow sets no region since 3123eec. With the strips kept 4 um clear, the stage was still in its
sixteenth round after 6 minutes and was stopped.

Detailed route
--------------

A development build of the top at 3123eec (slice views of the slice signed off at 1b85964, 9 threads)
reached the detailed route with setup +45.3 ps and hold +9.9 ps after global route. Its first pass ended
with 120,453 violations (20,848 at c9cd609), nearly all on M5 to M7::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    439      0   2234      0   4086      0  10197      0
    Short                0    575     31    861     28    452     97   4788    348   6093    962  20914
    eolKeepOut           0   3525      0    809      0   2751      0  15461      0  21906      0   3001

and the run was stopped in its second pass. The guides show where M7 went (length of guide boxes in um, by
where their centre lies):

.. list-table::
   :header-rows: 1

   * - M7 guides
     - west strip
     - east strip
     - channels and ends
     - over the slices
   * - c9cd609 (old outline, regions as built)
     - 7,665
     - 35,997
     - 23,052
     - 171,988
   * - 3123eec (no regions)
     - 51,675
     - 147,828
     - 66,785
     - 93,267

Without the regions the router puts four times the M7 of c9cd609 into the strips. A detailed route of only
the 13,626 nets whose guides cross the east strip between y = 200 and 370 um gave 77,440 violations after
its first pass, with the same mix of layers, so most of them belong to nets of the east strip. Removing the
regfile M7 straps (32) from the clock tree database changed neither the global route's overflow nor the east
strip's guides.

Where the detailed route fails
------------------------------

The same global-routed database was routed again at 9 threads with a marker report after
each pass (a scratch run of the route stage's command). The second pass brought the count from 120,453 to
27,131, about the ratio of c9cd609 (20,848 to 4,817). Its 25,457 markers with a place lie almost all in one
column:

.. list-table::
   :header-rows: 1

   * - place
     - markers after the second pass
   * - east strip (x over 192.5 um)
     - 20,768, of which 17,199 at x up to 200 um
   * - within 2 um of a slice's west or east edge
     - 3,385
   * - west strip
     - 1,026
   * - channels and ends
     - 278

By height 20,839 of them lie between y = 200 and 360 um (16,137 of those at x = 190 to 200 um), the rows
beside the four regfiles (y = 213.8 to 357.6 um). The column between the slices' east edge (190.458 um)
and the regfiles' halo (201.9 um) carries the slices' east pins and the AXI logic beside the regfiles, and
over the regfiles M5 straps every 1.536 um and M7 straps every 2.112 um (4220a5a) close much of those
layers. On M5 and M3 the east strip holds 5,208 and 5,031 of the markers, on M4 2,688 and on M7 1,852.
The third pass left 23,912 violations, 19,857 of its 23,509 placed markers still in the east strip, so the
column does not clear with more passes; the run was stopped there.

Regions clear of the pin bands
------------------------------

The wraps lie next to the slices. Trials on one clock tree database (a development build of the top,
whose commit was not recorded, on views of the placed slice, whose clock pin carried the unbuffered clock
net's 1.86 pF; it was set to 2 fF, and the balance point to 0, so that the tree came out as with the
routed slice's views), each a global route with 50 congestion rounds and resistance-aware layers but
without the stage's repairs, at 9 threads:

.. list-table::
   :header-rows: 1

   * - M7 twice its tracks, and 0.55 held back on
     - GRT-0114
     - M7 guides in the east strip (um)
   * - nothing (3123eec)
     - 0
     - 147,828
   * - strips, channels and ends up to the slices' edges
     - 988
     -
   * - the same, 1.5 um clear of the slices' edges
     - 132
     -
   * - the same, and 1 um clear of the regfiles
     - 132
     - 62,691
   * - gcell columns that no M7 strap or obstruction touches
     - 253
     -
   * - gcells that no M7 strap or obstruction touches, each in one region
     - 260
     - 75,180

With M7 at a tenth held back and no regions, the router was still in its 26th round after 25 minutes
and was stopped. The band along each slice pin edge (an M7 obstruction 0.6 um outside the slice) leaves
its gcells no track, and a region that reaches them wraps there: clear of the bands the count fell from
988 to 132. We did not find the gcells of the last 132; they are not the regfiles' or the straps'.

A detailed route of the fourth row's database (the same scratch command, marker report after each pass)
gave 34,605 violations after its first pass (120,453 at 3123eec) and 10,570 after its second (27,131), and
its third pass was at 10,204 at 40% when it was stopped. After the second pass the markers lay in the
east column between the slices and the regfiles (5,149, by height mostly between y = 200 and 350 um),
along the slices' edges (3,335), east of the regfiles (1,005), in the west strip (931) and in the channels
(150), now mostly on M2 to M5 (M3 1,890 and M2 1,316 in the column).

The flow now sets those regions (clear of the bands and of the regfiles), committed with the column's
blockage below in 7d74a06. In a full development build with the regions but without the blockage, on the
signed-off slice's views (its commit was not recorded), the stage finished with 132 wraps: 16 congestion
rounds, setup +46.4 ps and hold +6.3 ps after the route, +34.1 ps and +6.7 ps at the end of the stage, no
link run off the column or off M7.

Cell density in the east column
-------------------------------

The column holds the AXI logic beside the regfiles. Cell area there after the clock tree, by 50 um of
height (x = 190.5 to 202.4 um, 595 um2 a bin), in the development build without the blockage (commit not
recorded) and in the build of 7d74a06 with it:

.. list-table::
   :header-rows: 1

   * - y (um)
     - 0-100
     - 100-150
     - 150-200
     - 200-250
     - 250-300
     - 300-350
     - 350-400
     - 400-450
     - 450-566
   * - no blockage (um2)
     - 36
     - 73
     - 344
     - 334
     - 326
     - 366
     - 330
     - 128
     - 65
   * - partial blockage at 60% during global placement (um2)
     - 38
     - 147
     - 255
     - 219
     - 223
     - 242
     - 222
     - 108
     - 62

Beside the regfiles the column is packed to 56 to 61% while its rows above and below stay nearly empty.
A partial placement blockage (``create_blockage -max_density 60``) over the column along the regfiles and
50 um beyond, during global placement only, brought it to 37 to 43% (place.tcl since 7d74a06), with
setup +56.2 ps and hold +8.1 ps at the end of global route. Detailed route of both builds, each at 9
threads on the signed-off slice's views with the regions above:

.. list-table::
   :header-rows: 1

   * - violations after pass
     - 0
     - 1
     - 2
   * - regions, no blockage
     - 53,322
     - 51,262 at 20%, when the kernel stopped it for want of memory beside the other route
     -
   * - regions and the column's blockage
     - 47,207
     - 6,235
     - 3,709

The first pass of both is still mostly on M5 to M7 (with the blockage: M7 shorts 6,457, M6 end-of-line
keep-outs 7,445, V6 cut spacing 3,789), and the blockage's build then falls as c9cd609 did.

M7 demand against free tracks
-----------------------------

A count of the M7 guides in each gcell outside the slices against the M7 tracks that no strap or
obstruction closes (a track within half a wire and a spacing of a shape counts as closed) gives 10,833
gcells over, by 48,718 guides in all, on the build with the blockage (53,466 without it). The excess lies
where the regions keep off: over the regfiles (x = 200 to 215 um, y = 200 to 350 um, about 2,000 to 3,300
a 5 x 50 um bin), beside the slices' edges (x = 10 to 15 and 190 to 195 um, about 1,000 to 1,700 a bin),
and at the west strip's strap group (x = 0 to 5 um). There M7 counts twice its free tracks. Regions on every
gcell outside the slices with at least 60% of its tracks free (289 regions, in a trial whose database was
not recorded) wrapped 307 gcells, and that global route had not finished after 20 minutes (9 threads on 6
cores, beside a detailed route), so with M7 held to its real tracks outside the slices the strips do not
hold the top's vertical wiring. In the build with the blockage the detailed router made up the difference.

Full route with the blockage
----------------------------

The build with the regions and the column's blockage (7d74a06 in a development worktree, 9 threads) went on
through all twelve passes of the route stage (4,238 s):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 and 8
     - 9 to 11
   * - violations
     - 47,207
     - 6,235
     - 3,709
     - 489
     - 135
     - 45
     - 37
     - 36
     - 2

The stage's own summary::

    DRC 2 violations: {slice east edge} 2
      slice east edge, Metal Spacing on M2: 2
    ROUTE 0 nets with two or more pins and no wire
    STAGE 5_route setup WNS -153.2 ps TNS -2277.7 ps, hold WNS -11.7 ps TNS -711.9 ps

Setup on the extracted route is 209 ps worse than at the end of global route (+56.2 ps), against the 120 ps
margin. The worst path is the register port's read across from ``reg_clk`` (its ``max_delay`` of one
``clk`` period), from ``u_reg_port.xfer_addr[4]`` to ``u_reg_port.read_hold[13]``, through repeaters that
drive 70 to 75 fF and gates with 185 to 250 ps of input slew. The ECO stage's first round (4,723 s) repaired on the route's SPEF
(159 buffers and 39 resizes for slew, setup +11.6 ps on the repair's estimate, 253 hold buffers), routed
every net again (violations after each pass 54,108, 8,625, 5,551, 1,100, 431, 262, 216, 131, 99, 28, 21,
21, then 5) and extracted::

    ECO round 1: setup -153.2 ps, hold -11.7 ps, 471 slew and 2 capacitance violations before,
                 setup -20.4 ps, hold -8.0 ps, 170 slew and 0 capacitance violations after, 4723 s

Its second round had started at commit 335bfe3, when this section was written, and no record gives its
result. No sign-off run has read this layout.

Open
----

- The ECO's later rounds on the routed top (after its first: setup -20.4 ps, hold -8.0 ps, 170 slew
  violations, 5 router violations), and the top's sign-off run in this outline.
- The two M2 spacing markers at a slice's east edge.
- The route's setup loss against the global-route estimate (209 ps here) is larger than the margin.
- M7 over the regfiles and beside the slices' edges counts twice its free tracks in the global route
  (above); with M7 held to its real tracks outside the slices the global route does not finish.
- The 132 wrapped gcells that are neither at the bands nor over the regfiles.

These items are as of commit 335bfe3. The build at 86478a6 took the ECO to setup -3.6 ps after its first
round, and sign-off's timing and IR groups ran on it (``runs/lpc_top_eco_convergence.rst``). In
``make signoff`` at 9776bec, with M2 closed beside the slices (6e8c5c1), the M2 markers at the east edge
are gone and six M4 spacing markers stand at the slices' edges instead (``runs/make_signoff.rst``).
