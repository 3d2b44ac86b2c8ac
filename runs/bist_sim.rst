Memory BIST netlist simulation
==============================

The BIST simulation uses the same netlists, cell models, macro models and bench harness as the rail-off
simulation. The SRAM and regfile models count the reads and writes of every macro and the words that each
touched. A fault hook makes one bit of one word stuck at one in one macro, chosen by plusargs
(``+stuck_macro``, ``+stuck_address``, ``+stuck_bit``). The macro index is 8s+m for SRAM m of slice s,
which is also its bit in BIST_FAIL, and 32+r for regfile r.

The bench (``scripts/bist_sim/bist_tb.sv``) runs these steps:

- 300 random pointer operations, with a BIST_START written while they run, which must be refused.
- QUIESCE, and DRAM must equal the reference model.
- BIST_START, then STATUS is read until BIST busy falls and BIST done is set.
- Every one of the 36 macros must have been written and read at every word, at least five times over
  (March C-), since the start.
- BIST_FAIL and BIST_FAIL_TOP must read 0.
- The sequencer must return to RUNNING, and 300 more operations and a flush must leave DRAM equal to the
  reference.

``make bist-sim`` runs it on the final netlists, and ``make bist-case`` runs the three bad inputs.

Results
-------

The final netlists did not exist yet, so the runs used the latest netlists of both levels, with the
slices written from their databases. The first three rows were recorded with commit 6cd01b4 and the
fourth, whose top has the synchronous resets, with d9a521f. The commits of the RTL and scripts that built
these netlists were not recorded. ``bist-sim`` has since passed on the final netlists of ``make signoff``
at 10e1509 (396 s) and c5fd8d5 (235 s) and of the top build at c9cd609 (``runs/lpc_top_signoff.rst``,
``runs/lpc_top_ties_clocks.rst``).

.. list-table::
   :header-rows: 1

   * - netlists
     - cycles
     - BIST cycles
     - result
     - compile, simulation
   * - top ``3_place.v``, slice ``place.odb``
     - 5,717
     - 2,602
     - pass
     - 17 s, 161 s
   * - top ``4_cts.v``, slice ``cts.odb``
     - 5,717
     - 2,602
     - pass
     - 14 s, 201 s
   * - top ``4_cts.v`` with stitched chains, slice ``grt.odb``
     - 5,717
     - 2,602
     - pass
     - 15 s, 178 s
   * - top ``4_cts.v`` with synchronous resets, slice ``grt.odb`` with stitched chains
     - 5,717
     - 2,602
     - pass
     - 13 s, 206 s

::

    cycle 4144: BIST done after about 2602 cycles, STATUS 0x00002412
      slice 0 macro 0: 1280 writes over 256 words, 1280 reads over 256 words
      regfile 0: 640 writes over 128 words, 640 reads over 128 words
    cycle 4144: 36 of 36 macros exercised
    cycle 4297: BIST_FAIL 0x00000000, BIST_FAIL_TOP 0x00000000
    NETSIM PASS

Every SRAM showed 1,280 writes and 1,280 reads over its 256 words, and every regfile 640 of each over its
128 words.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - result
   * - ``bist_stuck_sram.args``
     - bit 19 of word 90 of tag way 1 in slice 2 (macro 21) stuck at one
     - fails, BIST_FAIL 0x00200000 and BIST_FAIL_TOP 0, exactly the faulty macro
   * - ``bist_stuck_regfile.args``
     - bit 40 of word 90 of regfile 2 (write-back buffer, low half) stuck at one
     - fails, BIST_FAIL 0 and BIST_FAIL_TOP 0x00000004, exactly the faulty macro
   * - ``bist_slice_not_started.tie``
     - ``bist_start`` of ``u_slice2`` tied low in a copy of the top netlist
     - fails, the eight SRAMs of slice 2 show no access

The third case also shows a weakness of the design: BIST ends with done set and BIST_FAIL 0 when a slice
engine never starts, because the top only waits for the busy levels to fall. A slice engine whose start
is lost is found only by this count in simulation.

Not covered
-----------

- Timing, as in the rail-off simulation.
- Faults other than one stuck-at-one bit. The March C- sequence itself is judged only by the access
  counts and the two stuck bits.
- A rail loss during BIST, which the RTL bench runs.
