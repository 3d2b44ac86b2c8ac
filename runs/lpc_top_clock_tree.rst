Top clock tree
==============

The top's tree is built by ``flow/lpc_top/cts.tcl`` on the legalized top, with clock wires estimated on
M5 (``set_wire_rc -clock -layer M5``) and BUFx8 and BUFx12 in LVT, BUFx12 at the root. The four regfiles'
``wclk`` and ``rclk`` and the four slice clock gates are taken off the clock net before the tree is built.
Each regfile pin then joins the nearest leaf of the register tree, and each clock gate gets a feed of its
own from the ``clk`` port. The stage re-reads the SDC with ``clock_tree_built`` set and repairs setup at the
slow corner and hold at the fast one (hold margin 10 ps).

The figures below are from development builds of the top recorded with commit d9a521f. The commits of the
builds themselves were not recorded. Since commit 50f7ac1 the tree balances each slice on its port
registers' mean latency instead of the view's insertion delay used here
(``runs/lpc_top_balance_point.rst``).

Slice insertion delay
---------------------

``write_timing_model`` gives the slice's ``clk`` pin a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc, rise and fall, which is the latency of the slice's own tree from its pin. The
routed views have 283 / 310 ps (min, rise / fall) and 370 / 407 ps (max) at the slow corner, and 241 ps
(max, rise) at the fast one. Because the views are written with propagated clocks, the same latency is also
folded into the setup, hold and clock-to-output arcs, which refer to the slice pin. ``clock_tree_synthesis``
reads the max arcs (the mean of rise and fall) for a sink that has them, puts such sinks on a macro tree and
the registers on a tree of their own, and its latency balancer adds delay buffers until a register's
arrival matches a macro pin's arrival plus that delay. It sees the slice pins through the clock gates.

We do not use that balancer. With one tree over the die, the tree builder's result was:

    CLOCKS clk slow registers 5617 latency 542.3 to 730.1 ps, mean 629.8, skew 187.8 ps
    CLOCKS u_slice0/clk slow arrival 252.6 ps, insertion 410.0, sum 662.6 against the top's 629.8

The registers sit in long strips around the slice column: 1,837 in the west strip, 2,995 in the east strip
and 577 in the link rows. One H-tree over that outline spread the leaf inputs over 150 ps. The die is
therefore cut into 36 x 40 um tiles (33 hold registers), each tile's ``clk`` registers get a buffer at
their centre, and the tree builder makes one small tree a tile under a common root, with
``-no_insertion_delay``. Then each tile's mean register latency and each slice's pin arrival plus its
``max_clock_tree_path`` rise value are brought up to the latest of them at the slow corner by chains of
BUFx4 ahead of the tile buffer or the clock gate. The delay that every tile needs goes ahead of the root,
where the tiles share it. A second pass corrects the first by the delay a buffer was seen to add (about
25 ps).

Results after the tree stage, with the routed slice views, placement parasitics and the M5 clock estimate
(from ``build/lpc_top/reports/4_cts.clocks.rpt``):

.. list-table::
   :header-rows: 1

   * - variant
     - registers at SS, min / mean / max (ps)
     - skew SS / FF (ps)
     - slice pin + insertion against the top's mean, SS (ps)
   * - one tree, tree builder's balancer (snapshot views)
     - 542 / 630 / 730
     - 188 / 149
     - -2 to +33
   * - tiles, tree builder's balancer (snapshot views)
     - 779 / 858 / 927
     - 148 / 85
     - -62 to +19
   * - tiles, own balance (routed views, chosen)
     - 740 / 753 / 790
     - 50 / 33
     - +3 to +16

At the fast corner the slices come 19 to 29 ps earlier than the top's mean, since the balance is struck at
the slow corner and the slice's tree scales differently from the BUFx4 chains.

The slice clock pins are reached at 385 to 399 ps at the slow corner, and with 370 ps of insertion they set
the target. The feed from the port is a BUFx16f beside the port and one BUFx12 every 100 um. Fed from the common
tree instead, the clock gates were reached at 297 to 440 ps on the snapshot views, about 150 ps later at
worst, and every tile would have been raised by as much.

Costs
-----

The top's registers are clocked about 750 ps after the port at the slow corner, so the 5% derates on the
clock path weigh about 75 ps on every input port's hold check, whose launch is the register at the mean
arrival (``at_mean_arrival``). Hold repair at the tree put in 5,380 BUFx2 for 1,592 endpoints. On the
snapshot views, an analysis of the same repair found 640 of its endpoints on input ports, 66 on scan inputs
and about 130 on the regfiles' write data, which the regfile model wants held 40 to 50 ps.

We also tried balancing the tiles again on global routes, in a session of its own before the global route
stage. The skew went from 96 to 90 ps at the slow corner and the mean latency up by 43 ps, while one global
route to the next moved the skew by more than that. The stage took 6 minutes and was dropped. The skew on
global routes is in `lpc_top_route <lpc_top_route.rst>`__.

Not checked here: clock slew at the typical corner (only slow and fast are loaded in the flow), and the skew
on extracted parasitics, which sign-off reports.
