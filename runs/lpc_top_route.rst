Top detailed route
==================

The top routes in ``flow/lpc_top/drt.tcl`` on the globally routed top, and then goes through fill, the
ECO, the final views and the GDS merge. The runs up to the section Run with the routed slice views are
development runs made before commit 5bb7438, which carries their fixes and in which they were recorded.
Their commits were not recorded. The first row of the table in Link runs round the slices matches the
global-route figures that commit d9a521f gives for its build (setup +0.5 ps, hold -6.0 ps).

The first detailed route stopped in its first pass, 18 minutes in, at 60% of the die::

    Completing 50% with 21092 violations.
    [ERROR DRT-0255] Maze Route cannot find path of net g_slice_edge\[0\].u_iso_rsp_data.in\[25\] in worker of routeBox ( 11970 71820 ) ( 15960 75810 ).
    [ERROR DRT-0255] Maze Route cannot find path of net req_operand\[100\] in worker of routeBox ( 11970 558600 ) ( 15960 562590 ).
    Completing 60% with 21094 violations.

Every failing net ended on a slice pin on M6 at the slices' west edge, and the router warned about 1,036
slice pins (all M6 pins of the four slices)::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_slice0/b_err

Slice pins off the top's tracks
-------------------------------

The slice places its M6 pins on its own M6 tracks (offset 0.016 um, pitch 0.064 um), and its M4 pins on its
M4 tracks (0.012, 0.048). The floorplan put the slice origins on multiples of 2.16 um, where the rows meet
the M4 tracks, so the M4 pins lay on the top's tracks but the M6 pins lay 16 nm off them (the stack started
at 36.72 um). Each M6 pin pair is 0.128 um apart, so an off-track access on one pin leaves the wire no room
beside its neighbour, and the M6 obstruction of the abstract covers everything east of the pins.

The cause was confirmed on a cut of the routed database (the slice and the 43 nets within 30 um of its west
edge between y = 55 and 85 um). With the top's M6 tracks as they were, the router stopped with DRT-0255 on
``rsp_credit[0]`` and ``rsp_data[25]`` in 17 s. With the M6 tracks moved onto the slice's pins it ended with
no violation after two passes. The power grid near the edge is not involved: the top's M5 and M6 straps in
the west strip end at x = 6.2 um, and the nearest M7 strap is 0.8 um east of the pins.

The floorplan now starts the slice stack on a multiple of 8.64 um, where the rows, the M4 tracks and the M6
tracks meet, and the slice pitch (138.24 um) is a multiple of it. The stack moves 2.16 um down (south strip
34.56 um, north strip 40.50 um); die, bumps and regfiles stay. The floorplan stops with an error when a
slice signal pin lies off the top's tracks of its layer. On the old placement that guard reported the 1,036
pins.

Link runs round the slices
--------------------------

The global-route check of the link bus counted only runs with a guide over a slice, and reported 15 pins
over the 320 ps limit. Counted over every link run, 203 of the 864 runs left the slice column and ran
through the side strips on M2 and M3, and 141 link inputs were over 320 ps at the slow corner (worst
1,250 ps at ``u_link_pipe.out_data[251]``). All of them belonged to bits 0 to 46 and 241 to 287, within
about 30 um of a slice edge.

The global router takes 5 of M7's 9 tracks a gcell over the slices even with M8 above it (capacity 9,
usage 6 before any net, against 1 in the strips). The link bits near the slice edges then found the
nearly empty strips cheaper. With the link nets alone on the die, 80 runs still left the column, so the
other nets' congestion is not the cause.

M7 now gets a global-route adjustment of -1.0 (twice its tracks), and the strips and channels get a region
adjustment of 0.55 on M7, which brings them back to their former 8 free tracks a gcell. Over the slices
8 of 9 tracks are then free. Three times the tracks (-2.0 with 0.70 outside) left no run off the column,
but the total wire length grew by a tenth and global routing took 8 minutes instead of 1. The global-route
check now counts every link run and lists the runs that leave the column. The ECO releases the link nets
for slew repair, so that a run still off its column can get a buffer.

Results at global route after repair. The first row is the last run before these changes (stack at
36.72 um), the other two are the new floorplan on the same clock tree, with the development views of the
slice. The check of the second row still counted only runs over a slice.

.. list-table::
   :header-rows: 1

   * - floorplan, M7 adjustment
     - wire length (um)
     - link runs off the column
     - link inputs over 320 ps
     - worst link slew (ps)
     - setup / hold WNS (ps)
   * - 36.72 um, 0.10
     - 786,875
     - 203
     - 141
     - 1,250
     - +0.5 / -6.0
   * - 34.56 um, 0.10
     - not read
     - not counted
     - 16 (over a slice)
     - 593
     - -65.4 / +1.7
   * - 34.56 um, -1.0 and 0.55 outside
     - 776,774
     - 4
     - 4
     - 467
     - +2.0 / -1.9

The -65.4 ps of the second row is the ``reg_clk`` to ``clk`` crossing into ``u_reg_port.read_hold`` (bounded
by ``set_max_delay``), which the placement shift lengthened. The four slow link inputs of the last row are
on runs that still leave the column (bits 12, 280, 286 and 287).

Run with the routed slice views
-------------------------------

``make top-final`` at commit 5bb7438 ran from the floorplan with the slice views of the build in
`lpc_slice_signoff <lpc_slice_signoff.rst>`__ and the slice stack on the 8.64 um grid. The floorplan's pin
guard passed, and the stages through global routing gave::

    STAGE 4_cts setup WNS 6.3 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
    STAGE 5_grt_routed setup WNS -222.5 ps TNS -24705.7 ps, hold WNS -9.4 ps TNS -198.2 ps
    LINK 864 runs, 5 leave the slice column, 2 over a slice not on M7 alone; worst slew 486.4 ps at u_link_pipe.out_data\[282\]$_DFF_P_/D, 4 pins over 320 ps
    STAGE 5_grt setup WNS 1.4 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps

Global routing had no overflow (7.8% of the resources used). At the slow corner the top's clk registers are
reached at 706.9 to 796.4 ps (mean 737.1 ps), and each slice's pin arrival plus its view's insertion delay
(334.7 ps) comes 0.3 to 12.1 ps after that mean. At the fast corner the slices come 19 to 38 ps before the
top's mean, since the balance is struck at the slow corner.

Detailed route
--------------

In that run the router gave no DRT-0419 warning (1,036 before) and no DRT-0255. The first pass ended after
24 minutes at 18.3 GB (peak)::

    [INFO DRT-0199]   Number of violations = 19856.

The second pass ended with 4,132, the twelfth with 170 and the fifteenth with 140, and the run was still
in its sixteenth pass at commit 3f1d847, when those counts were recorded.

A development run on the same scripts with the earlier slice views ended its first pass with 20,210
violations, also without DRT-0255, and was stopped at 40% of the second pass (16,060). The later passes,
fill, the ECO, the final views and the GDS merge had not run at commit 10f00de, when this section was
written. The next section gives the routed violation count, the routed timing and the ECO's first run.

Detailed route to pass 24, fill and the ECO
-------------------------------------------

A second ``make top-final`` (commit 5a07a08, the same stages up to global routing, whose database it
reused) ran the detailed route with its last pass set to 24. It repeated the first run's counts exactly
(19,856 after pass 0, 4,132 after pass 1, 121 after pass 20) and ended in 6,695 s::

    [INFO DRT-0199]   Number of violations = 103.
    ROUTE 0 nets with two or more pins and no wire
    STAGE 5_route setup WNS -157.0 ps TNS -5460.3 ps, hold WNS -20.9 ps TNS -514.4 ps

Of the 91 markers in the router's last report, 57 lie where top nets meet a slice's obstruction at its
pin edges (x = 12.0 to 12.35 um and 187.2 to 187.4 um), mostly M6 shorts and end-of-line keep-outs, and
the via stacks that the router dropped just inside a slice's edge. The slice's abstract is written with
``-bloat_occupied_layers``, so M1 to M6 are one obstruction over the whole slice, pins included, and its
M6 pins are 0.069 um long; an exact abstract of the routed slice shows the slice's own wires in the first
0.2 um along that edge, so such vias can be real shorts. The seven shorts to VDD on M4 at x = 0.52 um
that the earlier passes showed (die-edge pins on a rail's track, boxed in by the grid's M2-M5 via stacks
under the first M5 strap) were gone by pass 24; the floorplan of commit 8ded336 keeps those pins off the
rails' rows in any case, and that floorplan was not yet used in this build.

Setup fell from +1.4 ps at global route to -157.0 ps on the extracted route. The worst paths are the
``reg_clk`` to ``clk`` crossing into ``u_reg_port.read_hold`` under its ``set_max_delay`` of 1,176 ps: an
AND3x1 drove 19.5 fF at global route and 28.8 fF after routing (slew 305 ps, then 459 ps). Next come
``u_slice0`` to ``u_axi.wq_entry`` paths at -78 ps.

Fill stopped with ``[ERROR DPL-0050] No fillers found for RVTN``: the top's filler list had only LVT
fillers. Commit bbff15b adds the RVT ones for the fill, ECO and views stages.

The ECO stage then read 711 slew violations on the extracted route, inserted 283 buffers against 385 of
them, resized 31 cells for setup (repair ending at +0.4 ps on its estimate) and inserted 421 hold buffers
(hold -20.9 to +10.0 ps); 775 cells changed and 3,303 routed nets lost their wires. Its detailed route
swept the whole die again (20,320 violations after pass 0, 2,506 after pass 1, 18 and 17 minutes) and then
stopped at pass 2 on a pin without access point::

    [ERROR DRT-1231] Pin u_axi.wq_entry\[6\]\[158\]$_DFFE_PP_/SE does not have access point

The stage drops that cell's wires and routes again from pass 0; the second retry met the same error on
``u_rsp_arb.entry0[56]/SI``. The third and last retry was killed by the kernel's out-of-memory killer
60% into its second pass (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:23566576kB``),
after 7,824 s of the stage, while the top's sign-off run, flat timing and the netlist simulations of
`lpc_top_signoff <lpc_top_signoff.rst>`__ ran beside it on the same 47 GB machine. That is a fault of how
the runs were packed, not of the stage. At commit 5b597b1 the stage therefore had not shown whether it
converges. Each retry costs about 40 minutes, so the ECO as written takes longer than the first route. Its
next form should keep the repair small (margins before routing) and find cells without pin access before
the route starts. The later ECO runs are in ``runs/lpc_top_eco.rst``.

Sign-off baseline on the routed top before the ECO
--------------------------------------------------

So that every top check has a figure while the ECO runs, the filled database before the ECO
(``6_fill.odb``) was taken as ``final.odb`` in a separate work tree at commit d7cd851 and went through the
committed views and GDS stages (``make -o build/lpc_top/final.odb build/lpc_top/final.gds``). The GDS merge
first failed (``Cannot determine format from filename in Layout.write``, output named ``final.gds.new``);
commit fe0e27d is the fix. The picture ``doc/images/lpc_top_routed.png`` was drawn from this database at
5b597b1 and has since been replaced (last at 279f5fa, from the build at 7d74a06). The slice views
and GDS in it are those of the slice's first sign-off build. The sign-off run on it is in
`lpc_top_signoff <lpc_top_signoff.rst>`__.

Not checked
-----------

- The M7 adjustment was compared at global route only. Whether the detailed router holds the link runs
  on M7 over the slices, and their slews after extraction, waits for the routed database.
- The floorplan's pin guard was seen to fail on the old placement (1,036 pins). It compares each pin's
  centre with the horizontal tracks of its layer, which fits the slice's M4 and M6 pins on its east and west
  edges. A slice pin on a vertical layer would need a check against the layer's vertical tracks.

Route in make signoff
---------------------

The top of ``make signoff`` (flow scripts of e67e8f1, 12 threads, the slice's routed views with the carved
abstract) changed in four ways since the route above: a buffer at every port, the clamps moved beside their
slice pins before repair (repaired first, the slice outputs had got buffers, which were moved in place of
the clamps: 760 ps through one clamp at global route in a development run before 54b49bc, whose commit was
not recorded), the slice clock gates sized to ICGx4 (the RTL's ICGx1 drove the slice clock pin with 447 ps
of slew), and a setup margin of 40 ps up to detailed route. Stage times: floorplan 13 s, grid 115 s,
placement stages 227 s, tree 67 s, global route 705 s, detailed route 4,013 s, fill 52 s.

Global route repaired to setup +13.5 ps and hold +9.0 ps; the clock tree's registers sit at 681.2 ps mean
latency (SS) with 116.5 ps of spread, and the slices' sums (arrival plus insertion from their views) lie
within 7 ps of it. The detailed router's violations after each pass were::

    20804 4618 3714 614 303 244 214 188 177 173 141 130 115

against 19,856, 4,132 and 121 after pass 20 in the route above. After pass 12 the layout was extracted:
setup -93.6 ps (266 endpoints), hold -21.0 ps, 783 slew violations. Global route's estimate was thus
107 ps better than extraction, even with the 40 ps margin.
