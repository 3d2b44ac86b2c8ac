Register port across a reset
============================

Up to commit 89f7214 the acknowledge synchronizer of the register port (``u_reg_port.u_ack_sync``, in
``reg_clk``) took its asynchronous reset from the synchronized ``rst_n``, which is asynchronous to
``reg_clk``. Its output ``ack_s`` feeds ``req_out``, ``reg_ack_q``, the transfer-field loads and the
``reg_rdata`` enable. When ``rst_n`` is asserted close to the ``reg_clk`` edge that completes a transfer,
the clear reaches these flops at different times, and they can take different values of ``ack_s`` at that
edge. The fault was found by reading the RTL while the crossings were listed.

The run
-------

The bench got a run of its own, ``reset_edges`` (the slot cases moved into ``errors`` to keep the bench at
twelve runs). It asserts ``rst_n`` for four ``clk`` cycles at 0.05, 0.2 and 0.6 ns before and after each of
the first eight ``reg_clk`` edges of a transfer (48 transfers), and ``reg_rst_n`` for four ``reg_clk``
cycles 0.05 ns before and after each of the first 112 ``clk`` edges (224 transfers). Reads alternate
between ID and BIST_FAIL_TOP (0), so read data left from the transfer before shows, and every transfer is
followed by a read of the other register. A read raised during a ``rst_n`` of twelve ``reg_clk`` cycles
must complete only after the release.

A zero-delay simulator applies the asynchronous clear to every load at the same instant, so the run
passes on the RTL of 89f7214 (seeds 1 to 3)::

    rst_n sweep: 48 transfers, 3 with rst_n within 0.7 ns of the edge at which reg_ack rose
    reg_rst_n sweep: 224 transfers, 135 abandoned
    BENCH PASS

In a copy of that RTL in which ``reg_ack_q`` sees the cleared ``ack_s`` 0.3 ns after the other loads (a
continuous assignment with a delay, in the scratch build only), the run fails at seeds 1, 2 and 3 with
both faults. ``reg_ack`` rises with the read data of the transfer before, ``req_out`` stays high, and the
request is performed again after the release and acknowledged a second time::

    ERROR at cycle 4305: read of 0x00 with rst_n -0.20 ns from reg_clk edge 4 returned 0x00000000, expected 0x4c504301
    ERROR at cycle 4313: reg_ack rose without reg_req
    ERROR at cycle 4339: first read after rst_n -0.20 ns from reg_clk edge 4: register 0x10 reads 0x4c504301, expected 0x00000000 under mask 0xffffffff
    BENCH FAIL

Fix
---

Each side's synchronizer now takes only its own domain's reset. ``u_ack_sync`` is cleared by the
synchronized ``reg_rst_n``, so every load of ``ack_s`` sees it change at ``reg_clk`` edges alone.
``u_req_sync`` has no reset and keeps showing ``req_out`` through ``rst_n``. During ``rst_n`` the ``clk``
side's acknowledge ``ack_c`` can fall with the request but never rises, so an acknowledge that has started
is not cut short and no request is performed during the reset. A transfer performed before ``rst_n`` now
completes once with its read data, at the latest at the fourth ``reg_clk`` edge of the reset, and one not
yet performed is performed after the release. The interface document gives each case, and the bench's
register-port monitor holds ``reg_ack`` to that edge instead of to the assertion.

With the same 0.3 ns delay on the new RTL the run passes, since ``ack_s`` no longer changes between edges.
The four-state reset simulation (``make reset-sim`` in its RTL-only form) passes both orders, now judging
``reg_ack`` from the first release of ``reg_rst_n``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_edges``
     - with ``reg_ack_q`` 0.3 ns late
   * - 89f7214
     - pass
     - fail: stale read data, second acknowledge
   * - 976c773 (this change)
     - pass (seeds 1 to 12 in ``make bench-seeds``)
     - pass

``make bench-case`` shows the run failing on a copy of the RTL in which ``ack_c`` follows the request during
``rst_n`` (``tests/cases/reg_ack_during_reset.sed``)::

    ERROR at cycle 48786: register transfer completed (reg_ack rose) at reg_clk edge 6 of rst_n, limit 4
    ERROR at cycle 48838: read of 0x00 raised during rst_n: completed 1, reg_ack rose -65.8 ns after the release

Not run
-------

* No top had been synthesized from this RTL at 976c773, so gate-level simulation, equivalence, the
  crossings check and the netlist form of the reset simulation had not seen it. The later builds in the
  566.19 um outline synthesize it, but no record shows those checks run on one of them. The crossing
  entry for the core reset into the acknowledge synchronizer is removed from ``signoff/lpc_top.toml``.
* The skew was modelled on one load only, in a scratch copy, and no timing of the real clear was measured.
