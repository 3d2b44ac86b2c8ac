Scan shift simulation
=====================

``make scan-sim`` shifts a pseudo-random pattern through all 29 chains of the two netlists together: the
top's netlist with its four ``lpc_slice`` instances taken from the slice's netlist. ``test_mode`` and
``scan_en`` are 1, ``rst_n`` and ``reg_rst_n`` stay high, and ``clk`` and ``reg_clk`` run at 10 ns, with
``reg_clk`` a quarter period later so that a chain crossing from ``clk`` to ``reg_clk`` flops comes out
short. Every other input is held at 0, apart from ``rail_good`` at 1.

The chain lengths come from each level's ``reports/chains.tsv``. Slice chain c of slice s is top chain
6s + c, and chains 24 to 28 come from the top's report. Before simulating, the runner checks that every
scan flop of each netlist sits in exactly one chain of its report, that every flop listed is a scan flop
of the netlist, and that the top's scan ports are 29 bits wide. Each chain must repeat its input after
exactly its length in clocks, inverted when the length is odd, and ``rail_off_req`` must stay 0.

Cell models are built by Yosys from the typical Liberty files of the three threshold voltages. The clock
gates and the fill, decoupling and tap cells, which Liberty leaves out, are in
``scripts/scan_shift/asap7_icg_fill.v``, and the memories come from ``tb/models``. Three runs are made:

.. list-table::
   :header-rows: 1

   * - run
     - simulator
     - start
     - pattern after the longest chain
   * - ones
     - Verilator 5.046
     - every flop and memory bit at 1
     - 512 bits
   * - random
     - Verilator 5.046
     - random flops and memories
     - 512 bits
   * - four-state
     - Icarus 13
     - every flop unknown
     - 64 bits

Verilator has no X, so an unknown bit shows there only as a result that depends on the start. The Icarus
run fails a chain that delivers X.

Results
-------

The final netlists did not exist yet, so the runs used netlists written from the latest databases: the
top after its clock tree, with its chains stitched, and the slice after global routing. These runs were
recorded with commit 6cd01b4. The commits of the RTL and scripts that built the netlists were not
recorded. All three runs passed. Every chain repeated its pattern after exactly its length, and
``rail_off_req`` never rose::

    SCAN chain  0 length   911 bits  1004 pass
    SCAN chain 23 length   912 bits  1003 pass
    SCAN chain 24 length  1402 bits   513 pass
    SCAN chain 28 length    49 bits  1866 pass
    SCAN 29 chains, 1915 clocks, 0 failed, rail_off_req seen high 0 times
    SCAN PASS

The run on the final netlists of both levels was made later, in ``make signoff`` at 10e1509: 29 chains,
lengths 49 to 1,403, 1,915, 1,915 and 1,467 clocks for the ones, random and four-state runs, 0 failed.
It passed again at c5fd8d5 and on the top build at c9cd609 (``runs/lpc_top_signoff.rst``,
``runs/lpc_top_ties_clocks.rst``).
