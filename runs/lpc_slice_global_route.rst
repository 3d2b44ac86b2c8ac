Slice global routing
====================

Global routing runs in ``flow/lpc_slice/grt.tcl`` on the tree-built slice, followed by design and timing
repair on the routed estimates. The runs below were development runs on the RTL of the freeze (347e525). The
chosen adjustment went into the flow with commit 6cd01b4, and this record was written at dea8b76. The
commits of the runs themselves were not recorded. The first run used the adjustment that placement uses,
0.25 on every layer from M2 to M6, and gave timing that no repair could close::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0018] Total wirelength: 472777 um
    grt_routed: setup WNS -880.9 ps, TNS -349672.1 ps

Setup repair then stopped at -264 ps with 1,298 failing endpoints, and hold repair started from -531 ps.

Cause
-----

The SRAMs block M1 to M4, and M5 runs vertically, so over the SRAM row (84 um of the die's 126 um height)
M6 is the only horizontal layer. Nets between the west column, the two channels and the east column must
cross the row on M6 or go round it below the SRAMs. With a quarter of the M6 tracks withheld, the first pass
overflowed over the tag SRAMs (six tracks a gcell against seven to nine nets), and the extra iterations
removed the overflow by detours. One net from a buffer in the east channel to a flop in the west column ran
383 um for 73 um of distance::

    [INFO GRT-0237] Net net5119 global route wire length: 383.04um
        Layer M3   : 124.26um
        Layer M6   : 111.72um

Clock nets were routed as signal nets in that run as well (``Found 0 clock nets``), because the SDC was read
after the route.

Fix
---

M6 keeps all its tracks and M5 keeps 90%. M2 to M4 keep the 0.25 that pin access needs. The SDC is now read
before the route, so that the clock nets stay on M4 to M6. With the tree and placement unchanged:

.. list-table::
   :header-rows: 1

   * - adjustment M2, M3, M4, M5, M6
     - global route time
     - the net above
     - setup WNS before repair (SS)
     - failing endpoints
   * - 0.25 on all
     - 137 s
     - 383 um
     - -880.9 ps
     - 2,221
   * - 0.25, 0.25, 0.25, 0.10, 0
     - 7 s
     - 87 um
     - -78.9 ps
     - 190
   * - 0.30, 0.20, 0.15, 0.10, 0.05
     - 8 s
     - 88 um
     - -171.2 ps
     - 240

The chosen setting had no overflow. Setup and hold were repaired on the global-route estimates in the stage itself (WNS +0.6 ps at SS, hold
+9.7 ps at FF with a 10 ps margin, in the last of these runs).

Tag SRAM spacing
----------------

The first detailed route on this setting ended with two violations, both at the top pin of a lower tag SRAM,
which abutted the tag above it::

    violation type: Metal Spacing
        srcs: inst:g_sram\[1\].u_tag/u_macro net:tag_rd\[0\]
        bbox = (79.3560, 83.2800) - (79.3800, 83.3280) on Layer M4

The pin touches the upper macro's M4 obstruction, so no route can clear it. The floorplan now stands the lower
tags 0.48 um lower, and the next detailed route ended with no violation.

Not checked
-----------

The comparison rows were read in one-corner sessions, and the second and third rows were routed with
``-allow_congestion``. Only the chosen setting went on to detailed routing.
