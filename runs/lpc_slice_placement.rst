Slice floorplan and placement timing
====================================

The slice runs through ``make slice-place``: floorplan, power grid, scan flop replacement, global
placement with electrical and setup repair, and legalization, each an OpenROAD session of its own with 4
threads. The runs were recorded with the slice flow of commit a58e43f, at ``PENDING_ENTRIES`` = 8 (the
same commit set the package to 4). The earlier RTL of the timing table is a revision from before that
commit, which git does not hold. Setup is read at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on
the SRAM models and 35 ps of uncertainty. The clock is ideal with zero latency, since no tree is built
yet.

Floorplan
---------

::

    Core 176.31 x 126.36 um from 4781.8 um2 of cells and 7022.4 um2 of macros at 53%
    [INFO TAP-0004] Inserted 2850 endcaps.
    [INFO TAP-0005] Inserted 848 tapcells.

The core is sized from the cells left after the ABC buffers are removed, at an aspect ratio of 1.40. The
eight SRAMs stand in one row along the north edge, 2 um of keep-out around each, in three back-to-back
pairs (data 0 and 1, the four tags two high, data 2 and 3), so that every pin edge faces either the west
or east logic region or one of the two 16 um channels. The row ends within one row height of the core's
north edge. After placement the design area reads 12,732 um2 (57%, with taps).

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - after global placement
     - after setup repair
     - after legalization
     - failing endpoints at the end
   * - earlier RTL, no ``repair_timing``
     - -348 ps
     - (not run)
     - -351 ps (TNS -974 ns)
     - 3,593
   * - earlier RTL, ``repair_timing -setup``
     - -363 ps
     - -143 ps
     - -145 ps (TNS -381 ns)
     - not counted
   * - later RTL, ``repair_timing -setup``
     - -181 ps (TNS -97 ns)
     - +0.1 ps
     - -0.8 ps (TNS -1.4 ps)
     - 2

With the earlier RTL every failing path began at a tag SRAM's output and ran through the tag compare, the
compare of the victim's line against the 16 write-back addresses (``u_wb_queue`` ``evict_match``), the
allocate decision in ``u_pipe`` and the 256-way write decode into ``u_line_state/valid_q`` and
``dirty_q``, ``u_plru/bits_q`` and the pending table::

    239.8  239.8 v g_sram[0].u_tag/u_macro/rd_out[23] (fakeram7_256x32)
   ...      665.7 ^ u_wb_queue/_8051_/Y (AND4x2_ASAP7_75t_L)
   ...      927.9 ^ u_pipe/_10600_/Y (AND4x2_ASAP7_75t_L)
   ...     1245.9 v u_plru/bits_q[340]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
           -127.8   slack (VIOLATED)

In the later RTL that compare is off the path. What remains within 50 ps of failing after legalization
(2,652 endpoints) is, by register group:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst slack
     - endpoints
   * - ``g_sram[*].u_tag`` read data
     - ``u_line_state/dirty_q``
     - -0.8 ps
     - 999
   * - ``u_pending/state_q``
     - ``u_pipe/flush_way``
     - 1.1 ps
     - 2
   * - ``g_sram[*].u_tag`` read data
     - ``u_plru/bits_q``
     - 1.4 ps
     - 705
   * - ``g_sram[*].u_tag`` read data
     - ``u_line_state/valid_q``
     - 17.4 ps
     - 809
   * - ``u_pending/state_q``
     - ``u_pipe/s1_victim_dirty``, ``s1_walk_found``
     - 26 to 34 ps
     - 2

Before repair the worst path ran from ``u_pending/state_q`` through the issue choice and the line-state
read multiplexer (256 sets) into ``u_pipe/s1_victim_dirty``.

Run times
---------

Synthesis 46 s, floorplan 8 s, power grid 8 s, scan 9 s, global placement with repair 180 s,
legalization 17 s; 4.5 minutes in all. A second global placement from the same scan database gave a
database identical byte for byte.

Not checked: hold (no clock tree), routing, parasitics from extraction, and the shift mode's timing beyond
sign-off's early run. The figures rest on ideal clocks and on the typical-only SRAM models, so they are
estimates.
