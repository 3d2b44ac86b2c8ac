Top scan chains
===============

The top's chains are stitched by ``flow/lpc_top/stitch.tcl`` on the globally placed database, before
legalization. The figures are from a development build of the top recorded with commit d9a521f. The commit
of the build itself was not recorded. The scan shift simulation of ``make signoff`` at 10e1509 shifted
chains of the same lengths (``runs/lpc_top_signoff.rst``). Every top flop except the ten synchronizer
stages is a scan flop after the synchronous-reset RTL, so the stage left out only the synchronizers::

    CHAINS 24:1402 25:1403 26:1403 27:1403 28:49
    CHAINS left out: 10 synchronizer flops, 0 without a scan twin, 0 tie cells removed, 3 hop buffers

The ``clk`` flops are sorted along a Hilbert curve over the die, started at the north-west corner where the
top's scan ports are, and cut into four chains of equal length. The ``reg_clk`` flops of the register port
form chain 28. Chain order and names are in ``build/lpc_top/reports/chains.tsv``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - chain wire, flop to flop (um)
     - median hop (um)
     - hops over 30 um
   * - 24
     - clk
     - 1,402
     - 3,293
     - 1.4
     - 6
   * - 25
     - clk
     - 1,403
     - 3,762
     - 1.4
     - 7
   * - 26
     - clk
     - 1,403
     - 3,407
     - 1.4
     - 5
   * - 27
     - clk
     - 1,403
     - 3,616
     - 1.3
     - 7
   * - 28
     - reg_clk
     - 49
     - 103
     - 1.6
     - 0

Chain ends
----------

In the first run each chain took one quarter of the curve as it came, so chain 27 ended on a link flop in
the south strip, 600 um from ``scan_out[27]`` on the north edge. ``scan_out`` carries the 50% port budget of
``clk`` in functional mode, and that path failed by 196 ps after the tree::

    u_link_pipe.stage1_south[237]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)      804.3
    wire9568/Y (BUFx16f_ASAP7_75t_L)                                  1354.0
    scan_out[27] (out)                                               1434.6
    slack (VIOLATED)                                                  -196.4

The eight flops first on the curve, nearest the ports, now open and close the chains, and each chain runs
from its first flop to its own quarter of the curve and back to its last flop. The two long hops lie inside
the chain, where the whole period is available and sign-off's functional mode does not time the scan input.
Setup after the tree went from -196.4 ps to +1.2 ps. A stage 1 link flop's QN is a link net that repair
leaves alone, so a long hop from such a flop starts at a buffer of its own (the three hop buffers above).

Check
-----

``scripts/check_top_floorplan.tcl`` traces each chain from its ``scan_in`` port through buffers to the next
SI and on to ``scan_out``, and holds it to the targets: five chains, the ``clk`` chains within one flop of
each other and none over 1,500 flops, every scan flop on exactly one chain, no synchronizer on any, one
clock a chain, and ``chains.tsv`` equal to the traced order. On the placed database all 23 items pass. The
case ``tests/cases/top_chains_bad.tcl`` drops three flops from chain 25 and moves a ``reg_clk`` flop into
chain 24, and the check fails it as ``make top-check-case`` requires::

    chains_length    FAIL  lengths 24:1403 25:1400 26:1403 27:1403 28:48, clk chains within 3, longest 1403 of at most 1500
    chains_cover     FAIL  5657 flops on chains, 3 scan flops on none ...
    chains_domains   FAIL  24 on clk reg_clk
    chains_report    FAIL  chains.tsv differs from the layout: 24 25 28

Not checked here: that the chains shift. The scan shift simulation on the final netlists does that.

Five clk chains for four credits
--------------------------------

Four request and four response credits per slice add 528 flops at the top (the response queues and their
pointers, and the router's credit counters). The placement of the top with four chains on the placed
slice's views (``make top-place`` with ``TOP_SLICE_VIEWS=build/lpc_slice/views_placed``) stitched::

    CHAINS 24:1533 25:1534 26:1534 27:1534 28:49

which breaks the 1,500-flop limit and puts the scan time at 30.7 ms, over the 30 ms target. By the
specification's rule ceil(flops / 1,500) the top now has five ``clk`` chains (``TOP_CLK_CHAINS`` = 5,
``SCAN_CHAINS`` = 30). The reg_clk chain moves to index 29, and the SDCs, the floorplan's pin list, the
stitching plan, the check's targets and its bad case follow. The slice's synthesized netlist does not
change with the package's chain count: the slice synthesis of the new package was byte-identical to the
one before, so no slice stage after synthesis ran again.

Run in a scratch clone with the change (top synthesis to placement, 4 threads, on the placed slice's
views), ``make top-check top-check-case``::

    chains_length    pass  lengths 24:1227 25:1227 26:1227 27:1227 28:1227 29:49, clk chains within 0, longest 1227 of at most 1500
    chains_cover     pass  6184 flops on chains, 0 scan flops on none , 0 on several
    chains_domains   pass  24 to 28 on clk, 29 on reg_clk
    27 passed, 0 failed
    top: the check fails tests/cases/top_floorplan_bad.tcl as it should
    top: the check fails tests/cases/top_chains_bad.tcl as it should

The bad case now moves a flop of chain 29 into chain 24::

    chains_length    FAIL  lengths 24:1228 25:1224 26:1227 27:1227 28:1227 29:48, clk chains within 4, longest 1228 of at most 1500

The slice's floorplan check on the same placed slice reads chains of 937 and 938 flops (5,626 scan flops).
The chains of a final netlist have not been shifted in simulation yet.
