Slice synthesis and cell count
==============================

The slice was synthesized with the ORFS Yosys script at the slow corner (``CORNER = WC``), LVT and RVT
cells, no adder map, ``SYNTH_ARGS = -noabc`` and ABC's delay script, with the hierarchy kept
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``). ``DFFHQx4`` is barred on the command line
(``make slice-synth``). A wrapper of ``dfflibmap`` in ``flow/lpc_slice/synth.tcl`` runs Yosys's
``clockgate`` ahead of flop mapping.

Cell count
----------

We synthesized the slice RTL recorded in commit a58e43f at three values of ``PENDING_ENTRIES`` (8 was the
package value at the time, the other two in scratch copies of the package). ABC's buffers are removed at the
floorplan, so the count without them is the logic that gets placed.

.. list-table::
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - cells
     - of which ABC buffers
     - cells without them
     - flops
     - area (um2, with macros)
   * - 4
     - 36,432
     - 3,727
     - 32,705
     - 5,423
     - 11,443
   * - 8
     - 40,517
     - 4,051
     - 36,466
     - 6,337
     - 11,985
   * - 10
     - 42,541
     - 4,288
     - 38,253
     - 6,795
     - 12,256

Each pending entry costs about 1,020 cells (925 without buffers) and 230 flops. The plan's estimate of
24,000 cells is out of reach through this parameter: the line state (2,048 flops, about 12,000 cells with
their 256-way read multiplexers and write decode) and the pseudo-LRU bits (768 flops, about 4,500 cells)
alone take 16,500 cells. An earlier revision of the RTL, which git does not hold, gave 50,103 cells at 8
entries.

Clock gating
------------

``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8``::

    Converted 2874 FFs.
    64 objects.

64 gates take 2,874 of the 6,337 flops: the 32 operation slots of the pending table (45 bits each), its
read line, the 16 write-back line addresses, the write-back staging line and data, the two input buffer
entries, the fill data register and the response data. Flops with a synchronous reset that has priority
over the enable (line state, pseudo-LRU, counters) are left alone by the pass, as are banks under 8 bits.
The gates' SE pins are joined to ``scan_en`` at the scan stage.

Scan
----

::

    Scan:  6337  DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L
    Scan: 64 clock gates with SE on scan_en
    Scan: 6337 scan flops, 0 other registers

Not run: equivalence of the netlist against the RTL, and any simulation of the netlist.

Choice of ``PENDING_ENTRIES``
-----------------------------

Four entries, the lowest value allowed, come nearest the 24,000-cell estimate, so the package was set to
4. The synthesis of the slice at 4 entries after the flush fix (``make slice-synth``, commit 9b916b9) gave
37,543 cells and 11,583 um2 with the macros.
