RTL freeze
==========

The RTL is frozen at commit 347e525. From here on, a change to ``rtl/`` needs a reason from a report,
a review or a failing test, and the commit that makes it names that reason.

Last changes before the freeze
------------------------------

* ``TOP_CLK_CHAINS`` went from 2 to 4, so ``scan_in`` and ``scan_out`` are 29 bits wide. Two ``clk``
  chains of about 2,800 flops would have broken the 1,500-flop chain limit and doubled the top's scan time
  (specification, section Scan chains).
* Every top flop except the ten synchronizer flops (``lpc_sync``, ``lpc_rst_sync``) now has a
  synchronous reset. ASAP7's scan flops have no reset pin, so the 631 flops with an asynchronous reset
  could not join a chain. The handshake outputs are ANDed with the synchronized reset, so that no port
  completes a transfer in the cycle in which its reset asserts.

=============================  ==========  =========
synthesized top                before      after
=============================  ==========  =========
``DFFASRHQNx1``                631         10
``DFFHQNx1``                   5,037       5,660
cells                          26,374      26,843
=============================  ==========  =========

The bench passed all 11 runs before and after, coverage is 100% of lines and branches (one exclusion), and
the mutants give 28 of 30 and 19 of 20.

Die outline
-----------

The outline follows from the slice's 53% starting utilization and the top floorplan (specification,
section Floorplan):

=============  =========  ==========  ===========
level          width um   height um   area um2
=============  =========  ==========  ===========
``lpc_slice``  175.392    126.360     22,162.5
``lpc_top``    216.000    616.140     133,086.2
=============  =========  ==========  ===========

These figures are the floorplan stage's (``make slice-floorplan``, ``make top-floorplan``) at the freeze
commit, and they stood in the sign-off configurations as goals on ``die_width_um`` and ``die_height_um``.
Since commit 0f44b44 the limits hold the freeze's area as a goal on ``die_area_um2`` (22,170 um2 and
122,300 um2), and the configurations hold the re-shaped outline's width and height (178.47 x 124.2 um and
216 x 566.19 um, ``runs/lpc_outline.rst``).
