Top VDD drop in the east strip
==============================

The top in its 216 x 566.19 um outline had an estimated VDD drop of 1.92% at global route (a development
build whose commit was not recorded), against the specification's 1.8% for the top, with the worst point
at a clock leaf buffer in the east strip beside the regfiles. We traced it to the 4.4 um wide strip of
rows between the regfiles and the east core edge, which had no VDD strap above M6 for the regfiles' whole
length, and gave that strip a VDD strap on M7 and on M5 of its own in ``flow/lpc_top/pdn.tcl`` (aa5b16f).
On the rebuilt top the estimate reads 1.99% before the change and 1.55% after it, with the worst point
moved to the fill-buffer regfile ``u_axi.u_fill_lo``.

Every figure here is an estimate, not a sign-off result. At this record's commit (2942902) no routed top
existed in this outline, so every figure comes from a clock-tree database (``4_cts.odb``) with placement
parasitics, and sign-off's own ``ir`` check had not run on any of them. It later read VDD 1.497% on the
ECO database of the build at 86478a6, which has these straps (``runs/lpc_top_eco_convergence.rst``,
section Static IR on the same database).

Method
------

The estimate is OpenROAD's ``analyze_power_grid`` on one net at a time:

- the sheet and via resistances that sign-off uses (M8 and M9 at 0.401 ohm a square);
- the 540 feed points of the floorplan (135 VDD, 270 VSS, 135 VDD_PC), each a 1.6 um square on its M9 strap;
- 39.88 mW a slice and 5.612 mW a regfile (the regfile figure rests on the typical-only regfile model);
- the standard cells' power taken by instance name from the power table of the last sign-off run on the
  old outline, which has the peak window's activity.

That table does not fit the new clock tree. Of the 656 drivers of clock nets in the development top's
database, 208 have no entry, among them the four regfile clock buffers ``clock_regfile_0`` to ``_3``
(25.7 uW each), which therefore drew nothing. The leaf buffer at the reported worst point,
``clkbuf_leaf_10_clock_region_5_6_net``, took 30.1 uW from a buffer of the same name in the old layout
that drove a regfile's clock pins, where it draws 8.6 uW here. We therefore replaced the power of every
clock-net driver by its own power at TT on the database (propagated clocks, placement parasitics), 4.77
to 4.80 mW in all. The 3,537 hold and rebuffer cells that repair adds after the tree stage's last
``global_connect`` have no supply connection until a later stage connects them, and the estimate
connects them first.

.. list-table:: Development top's clock-tree database (build commit not recorded), grid of bbbdabf, VDD
   :header-rows: 1

   * - power for the estimate
     - VDD drop
     - worst point
   * - by name only, hold cells unconnected
     - 2.14% (15.0 mV)
     - ``clkbuf_leaf_10_clock_region_5_6_net`` (213.35, 263.52 um)
   * - by name only, every cell connected
     - 2.18% (15.3 mV)
     - the same buffer
   * - clock drivers' own power, every cell connected
     - 1.88% (13.2 mV)
     - ``_33092_`` (212.33, 262.98 um), two rows below that buffer

With the clock drivers' own power the worst points are the strip's data cells, not the buffer, and
every one of the 133 cell pins over 1.8% lies between x = 211.4 and 214.4 um and y = 250 and 280 um.

Cause
-----

The rows east of the regfiles run from x = 211.356 um (the regfiles' edge at 210.806 um plus their
0.54 um halo) to the core's edge at 215.73 um. Beside ``u_axi.u_fill_lo`` (y = 250.6 to 284.2 um) they
hold the AXI write-address registers (``u_axi.aw_skid_addr``, ``u_axi.axi_awaddr``) and their logic,
587 cells drawing 424 uW, about 0.6 mA.

- The regfiles' power-grid halo cuts the top's last VDD M7 strap (x = 211.41 um) for their whole length,
  so the M8 mesh has no way down into the strip.
- Of the top's M5 straps, the ones at x = 210.25 um fall on the regfiles, which leaves one VDD M5 strap in
  the strip, at the core's edge (x = 215.63 um).
- The strip's current therefore came down the regfiles' own M7 at x = 209.3 um, ran 6 um along the M6
  straps to that edge strap, and then up to 4.2 um along the M1 and M2 rails to the cells at the strip's
  west end.

On the rebuilt top, cells just west of the regfiles read 10.5 to 11.2 mV on the same rows and the
strip's west end 13.9 mV, so the strip added about 3 mV.

Attempts
--------

Each attempt was laid first on the placed database as it stood (the grid rebuilt on the development
top's ``4_cts.odb``), then where it gained, through the flow from ``2_pdn`` with
``make top-cts TOP_THREADS=2`` on the slice views of the slice's signed-off build. A grid change leaves
placement and the tree as they were: the rebuilt top's stage figures are the same with and without it
(``4_cts`` setup +15.8 ps, hold +7.7 ps).

1. Regfile halo of 0.3 um on the east side, so that the last VDD M7 strap would be kept. pdngen still cut
   the strap, and the drop went from 1.88% to 1.90%. Dropped.
2. A VDD M7 strap over the strip, on the M7 track nearest the middle between the last VDD strap and the
   core's edge (x = 213.584 um). The M8 mesh now reaches the strip's M6 straps directly. On the
   development database 1.88% fell to 1.72%. On the rebuilt top 1.99% fell to 1.81%, with the worst point
   at ``_31345_`` (211.79, 265.14 um), still 1.5 mV along the rail from the edge strap.
3. In addition, a VDD M5 strap just inside the strip's west end, so that every rail in the strip is fed
   from both ends. At x = 211.836 um it read 1.55% on the rebuilt top, but it came 0 um from the north
   edge pin ``reg_rdata[25]``, and the floorplan check's ``pin_clearance`` failed. The strap now takes the
   nearest M5 track that keeps the wide-metal spacing from the north and south edge pins (x = 211.932 um),
   and the rebuilt top reads 1.55% there as well.

.. list-table:: VDD along the worst row (y = 265.14 um), rebuilt top
   :header-rows: 1

   * - grid
     - strip's west end (x = 211.4 um)
     - edge strap (x = 215.7 um)
     - regfile ``u_axi.u_fill_lo``
   * - bbbdabf
     - 13.9 mV
     - 12.4 mV
     - 11.6 mV
   * - M7 strap (attempt 2)
     - 12.7 mV
     - 11.1 mV
     - 11.0 mV
   * - M7 and M5 straps (attempt 3)
     - 10.5 mV
     - 10.3 mV
     - 10.9 mV

Result
------

.. list-table:: Static drop on the rebuilt top's clock-tree database (estimate)
   :header-rows: 1

   * - net
     - grid of bbbdabf
     - east strip straps
     - worst point after
   * - VDD
     - 1.99% (13.9 mV)
     - 1.55% (10.9 mV)
     - ``u_axi.u_fill_lo`` (206.63, 267.50 um); the strip's worst is 10.85 mV
   * - VSS
     - 1.71% (12.0 mV)
     - 1.71% (12.0 mV)
     - boundary cell in the west strip (11.39, 60.21 um)
   * - VDD_PC
     - 1.59% (11.1 mV)
     - 1.59% (11.1 mV)
     - ``u_slice0`` supply pin (101.22, 78.66 um)

VSS and VDD_PC are unchanged, as the new straps carry VDD only. With the cells' power taken by name only,
as in the earlier estimate, VDD reads 2.30% before (at ``_31345_``) and 1.69% after (at the strip's leaf
buffer with its borrowed 30.1 uW). The VDD that remains is the regfiles' own, which draw about 32 mA
from VDD bumps 100 um apart in the east column.

The floorplan check passes all 27 items on the rebuilt top's placement, among them ``strap_tracks``
(922 strap shapes, 920 before), ``edge_bands`` and ``pin_clearance``, and ``make top-check-case`` still
sees each bad case fail.

What was not run
----------------

- Global and detailed routing, extraction and the ECO of the rebuilt top, so the straps' cost in routing
  tracks and their DRC were not known at this record's commit. Both are full-height and take one track
  column each in the east strip. Later builds with the straps were routed
  (``runs/lpc_top_global_route_regions.rst``, ``runs/lpc_top_eco_convergence.rst``).
- Sign-off's ``ir`` check, which ran later on the build at 86478a6 (above). The estimate uses placement
  parasitics, cell power from another layout for all but the clock drivers, and no power for about 5,100
  cells without an entry in the table (mostly hold buffers, taps and boundary cells).
- The VDD row of ``signoff/pending`` belonged to the last sign-off run (old outline) and was left as it
  was. The IR row was removed at 84ef507, after the run on the build at 86478a6.
