Slice VSS drop at the clock tree, and the slice signed off
==========================================================

The slice's sign-off at 1b85964 (layout from the flow of 0f44b44) failed on its VSS drop only::

    fail drop/VSS: 0.614 % (at most 0.6), 4.3 mV at clkbuf_2_0__f_clk (67.446, 79.38)

The worst points all lie in one row that starts at x = 66.96 um, at the east end of a data SRAM's halo,
and the drop falls off eastwards (4.30 mV at the buffer, 3.28 mV 1 um further east). The core's M5 straps
are VDD and VSS pairs every 5.4 um, and the pair west of the buffer stops at the halo, so the row is fed
from the east alone. The buffer, a BUFx12 of the clock tree that switches every cycle, stood 3.2 um of M1
and M2 rail from the VSS strap at x = 70.69 um. The same class of point set the VDD drop beside data
SRAM 0 at c5fd8d5, where the SRAM clock buffers now stand under a strap.

Fix
---

After the tree is built, ``flow/lpc_slice/cts.tcl`` legalizes the cells and moves every tree buffer
(``clkbuf_*`` and ``delaybuf_*``, 1,018 in this build) to the nearest free place under a VDD/VSS strap
pair within five rows of its own, holds them fixed while the other cells are legalized around them, and
frees them again. The largest move was 9.72 um and the mean register latency at the slow corner moved
from 401.0 to 407.6 ps; the tree's setup and hold skew figures stayed within 2 ps (232.6 to 231.0 and
-153.3 to -151.7 ps). A first version that placed the buffers before legalization moved some of them
more than 100 um out of the SRAM channels, and was replaced.

Estimate
--------

The drop was estimated with OpenROAD's ``analyze_power_grid`` on each net, fed at the slice's own M6
supply pins, with the per-layer sheet and via resistances of the extraction rules and the per-instance
power of the sign-off run at 1b85964 (its power report, matched by instance name). On the signed-off
database this estimate gives the sign-off figures back, so the method is taken to hold for the tree
databases too. It is an estimate: the tree database lacks the hold buffers and the wires, and its cells
take the power of the cells of the same name in the final layout.

.. list-table::
   :header-rows: 1

   * - database
     - VDD
     - VSS
   * - final layout at 1b85964 (sign-off: 0.576% and 0.614%)
     - 0.58%
     - 0.61%
   * - its clock tree database, before the change
     - 0.72%
     - 0.73%
   * - clock tree database of the change (f0f6b3f)
     - 0.19%
     - 0.18%

Build and sign-off
------------------

A development build of the slice then ran from its floorplan with the flow of f0f6b3f (the tree buffers
above and the setup margin at 70 ps) at 6 threads, on a machine with other jobs running, and with the ECO
of ce6a42a, whose first round had stopped on GRT-0229 in the global route of the routed slice (the
detailed router's access points, now cleared first). The route left setup and hold met on extracted wires,
so the ECO's round found nothing to mend and the routed database became final.

==========================  ========================  =======================
stage                       1b85964 sign-off build     this build
==========================  ========================  =======================
CTS, setup / hold           +31.4 / +9.9 ps           +58.3 / +10.0 ps
global route                +26.9 / +10.0 ps          +35.7 / +9.6 ps
detailed route              0 violations, 5,660 s     0 violations, 6,589 s (6 threads)
extracted, before the ECO   -18.6 / +5.3 ps           +20.0 / +4.4 ps
ECO                         2,150 cells, 9,244 s      nothing to mend, 89 s
==========================  ========================  =======================

Sign-off ran at 423ca4f (``make slice-signoff``, the layout as built), after the slice's VSS row had been
taken out of ``signoff/pending``; a first run at ce6a42a had failed only on that row (``nothing fails under
the pending row``). The tool's lines::

    PASS  ir           2 of 2 items passed, 939 s
            drop/VDD: 0.17586 % (at most 0.6), 1.23 mV at clkload0 (67.149, 79.11)
            drop/VSS: 0.19343 % (at most 0.6), 1.35 mV at g_sram[0].u_tag/u_macro (85.048, 101.904)
    setup/func/SS 0.020022 ns, u_pipe/pt_push_fields[32]$_DFFE_PP_/QN to g_sram[0].u_data/u_macro/wd_in[95]
    hold/func/TT  0.004001 ns, req_fields_q[8]$_DFF_P_/QN to u_pipe/buffer_q[0][76]$_DFFE_PP_/SI
    mutants: all 29 of 30 caught (2 others proved equivalent), control 18 of 20
    SIGNOFF PASS lpc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other figure passes as well: setup +20.0 / +203.2 / +267.2 ps and hold +5.1 / +4.0 / +4.4 ps at SS /
TT / FF in func (shift setup above 5.38 ns), clock latency 371.6 ps at SS, skew 87.5 ps, port skew 43.9 ps,
clock slew 25.9 ps at TT, no slew or capacitance pin over its limit (worst slew 305.4 ps at SS against 320),
0 router violations, DRC 0 on the deck's windows, LVS clean, 39.96 mW at TT over the workload. The figures
went to ``runs/signoff.csv``. ``lock`` was not compared (the build's checkout holds no lock folder) and
``levels`` does not apply to the slice.

This build ran at 6 threads, where the flow then pinned 12, and its stages before the ECO were made with
the scripts of f0f6b3f, which match 423ca4f's except for the ECO; a ``make signoff`` at 12 threads may
route differently. The hold slack left at TT and FF is 4.0 to 4.4 ps. Flat timing across both levels can
read hold inside a block a few ps worse than the block alone, so it may still show hold misses inside the
slices; it has not run on this slice.

Later builds
------------

Commit 072669d pinned the slice flow at 6 threads (dbd0fa3 later set 12). Its commit message records that
the slice was built again at that commit from an empty build folder on a new machine at 6 threads and gave
the signed-off figures again (SIGNOFF PASS, setup +20.0 ps, hold +4.0 ps, 39.957 mW, ``runs/signoff.csv``
unchanged). No other record of that build was kept, so its stage figures and cell counts are not known.
``make signoff`` at 9776bec then built the slice at 12 threads from a clean checkout and signed it off
with the same figures (``runs/make_signoff.rst``).
