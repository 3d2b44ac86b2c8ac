Hold into the slices: the top's view of the boundary against flat timing
========================================================================

Flat timing (``make flat-timing``) missed hold at func FF and shift FF on the release 1.1 layout (the
sixth clone of ``runs/make_signoff.rst``, flow files of 02c0483), while the top's sign-off and its ECO
read the same paths as met:

.. list-table:: ``scan_in[20]`` to ``u_slice3/u_line_state/valid_q[616]`` (SI), hold at FF, func mode
   :header-rows: 1

   * - session
     - input budget starts
     - slice timed by
     - slack
   * - flat timing (``physical/flat/func_FF.log``)
     - 318.0 ps
     - netlist and SPEF
     - -5.7 ps
   * - the top's sign-off (``timing/func/FF/hold.rpt``)
     - 318.0 ps
     - Liberty view, hold 133.2 ps at ``scan_in[2]``
     - +1.8 ps
   * - the flow's session (the ECO's way of reading the SDC, on ``final.odb`` with the flow's SPEF)
     - 328.4 ps
     - Liberty view
     - +12.2 ps

The ECO repairs hold to a margin of 10 ps and had left this path at +12.2 ps by its own reading. Two
differences add up to the 17.9 ps between the flow and flat timing.

Port budgets read before the wires
----------------------------------

The SDC counts each port budget from the clock pin of the register nearest the mean clock arrival
(``at_mean_arrival``) and picks that register as it is read. Sign-off and flat timing read their SPEF
first. The flow's ``load_stage`` reads the SDC right after the database, before any wire has parasitics,
so the ECO rounds and the last ECO counted from another register, whose clock arrives 10.4 ps later at
FF. With the SPEF read first, then the SDC, then the SPEF again (for the SDC's output loads), a session on
the same ``final.odb`` starts the budget at 319.4 ps and reads the path at +3.2 ps, and setup at
``axi_bready`` at +28.2 ps where sign-off reads +29.4 ps; the rest is the difference between the flow's
extraction and sign-off's. The ECO rounds and the last ECO now read their constraints that way
(``flow/lpc_top/extracted.tcl``). The stages before the ECO still read the SDC first; their figures are
estimates that the ECO corrects.

The slice's view against its netlist
------------------------------------

``make slice-boundary`` times the top twice in each mode at each corner: once flat (the slices as their
netlists with their SPEF, as ``flat-timing``) and once with the slices as their Liberty views (as the top's
sign-off), and writes the worst hold and setup slack through each slice input pin; ``clk`` is left out.
``scripts/slice_boundary.py`` compares the two. On the release 1.1 build (one thread a session, func mode;
shift mode by the same sessions in a probe before the target was written, with equal hold figures):

.. list-table:: View less flat, by slice input pin (928 pins; above 0 the view reads better)
   :header-rows: 1

   * - check
     - largest
     - median
     - least
     - worst flat slack
   * - hold, FF
     - +10.8 ps (``u_slice0/req_operand[4]``)
     - -1.5 ps
     - -18.0 ps
     - -5.7 ps (``u_slice3/scan_in[2]``)
   * - hold, SS
     - +22.6 ps (``u_slice0/req_operand[4]``)
     - +3.5 ps
     - -23.4 ps
     - +15.9 ps (``u_slice0/scan_in[3]``)
   * - setup, FF
     - +47.1 ps (``u_slice3/req_line[5]``)
     - +32.0 ps
     - +19.5 ps
     - +371.3 ps (``u_slice1/scan_in[5]``)
   * - setup, SS
     - +84.3 ps (``u_slice0/req_line[8]``)
     - +46.8 ps
     - +27.0 ps
     - +174.7 ps (``u_slice2/scan_in[0]``)

The view's constraints are single values taken with ideal transitions at the slice's pins (the views are
written from an SDC without drivers, ``flow/lpc_slice/views.tcl``), while in flat timing the top's clock
gate drives the slice's clock tree with a 37 ps transition at FF. The view reads a pin's hold up to
22.6 ps better than flat timing, and setup into every slice input 19 to 84 ps better.

What the flow keeps
-------------------

The ECO rounds and the last ECO give each slice's ``clk`` pin a hold uncertainty 24 ps above the SDC's
8 ps (``slice_hold_margin`` in ``flow/lpc_top/extracted.tcl``), which covers the largest hold difference
at either corner, so that the ECO repairs a path into a slice to the flat design's figure. Sign-off and
flat timing read the SDC alone. No setup margin is kept: the smallest flat setup slack into a slice is
174.7 ps at SS in func mode, and in shift mode the ``scan_en`` paths, where the view reads up to 338 ps
better, have 1,268 ps in flat timing.

The last ECO refused every threshold swap once the fast corner's hold WNS began below 0 (its hold floor
was never below 0), which the margin can give: on the release database with a margin of 12 ps it read
-8.8 ps and kept none of 18 swaps. The floor is now the starting WNS when that is below 0; the same trial
then kept 17 swaps (setup +22.3 to +31.2 ps).

Release 1.2: the ECO again with both changes
--------------------------------------------

``make signoff`` (sixth clone, third start, ``runs/make_signoff.rst``) made the top's ECO again at
24d39f0 on the release 1.1 placement and route. Flat timing passes in both modes at both corners: hold
+5.7 ps at FF (``axi_rdata[117]`` into ``u_axi.r_data[117]``, which sign-off reads alike) and +22.9 ps on
the paths into the slices, setup +29.1 ps at SS. ``make slice-boundary`` on the same build:

.. list-table:: View less flat, by slice input pin, release 1.2 (func mode; shift mode alike but at the ``scan_en`` pins)
   :header-rows: 1

   * - check
     - largest
     - median
     - least
     - worst flat slack
   * - hold, FF
     - +12.2 ps (``u_slice0/scan_in[2]``)
     - -1.6 ps
     - -18.1 ps
     - +22.9 ps (``u_slice0/req_id[0]``)
   * - hold, SS
     - +25.7 ps (``u_slice0/req_operand[3]``)
     - +3.3 ps
     - -23.6 ps
     - +67.4 ps (``u_slice1/req_line[0]``)
   * - setup, FF
     - +47.2 ps (``u_slice3/req_line[5]``)
     - +32.1 ps
     - +18.4 ps
     - +367.1 ps (``u_slice0/scan_in[0]``)
   * - setup, SS
     - +83.5 ps (``u_slice3/req_line[5]``)
     - +46.6 ps
     - +25.4 ps
     - +120.2 ps (``u_slice3/scan_in[1]``)

In shift mode the setup difference at the ``scan_en`` pins is +336.6 ps at SS and +194.2 ps at FF, with
1,272.6 ps of flat slack at least. The check fails: the largest hold difference, 25.7 ps at SS through
``u_slice0/req_operand[3]``, is over the 24 ps margin. At that pin the ECO added hold delay in front of the
slice (view slack at SS from 88.2 to 134.5 ps) and the difference grew from 22.4 ps; flat timing reads
+108.8 ps of hold there. Not yet tried: a larger margin, which would change the layout in front of the
pins again, and judging the hold into the slices in the ECO with the slice's netlist and SPEF, as flat
timing does.
