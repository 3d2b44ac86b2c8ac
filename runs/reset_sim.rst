Four-state reset simulation
===========================

``make reset-sim`` runs ``scripts/reset_sim/reset_sim_tb.sv`` in Icarus Verilog 13 on two builds of
``lpc_top``: the RTL of ``design.json``, and the synthesized top netlist ``build/lpc_top/synth.v`` with
the slices as RTL. Kit cells come from the typical Liberty files through Yosys, the clock gate from
``scripts/scan_shift/asap7_icg_fill.v``, and the memories from copies of ``tb/models`` without their fault
hooks. Every input stays at an idle value (valids low, readies high, ``rail_good`` high, test inputs low),
``clk`` runs at 1.176 ns and ``reg_clk`` at 10 ns.

Each reset is held for the specification's minimum of four periods of its clock. At the end of the pulse
the outputs that it drives must have their reset values, and from the release on every control output
must be known at every falling edge of its clock for 400 ``clk`` cycles. The control outputs are
``coh_req_ready``, ``coh_rsp_valid``, the three AXI valids, ``axi_bready``, ``axi_rready``,
``rail_off_req`` and ``reg_ack``, with the AXI burst fields, ``axi_wstrb`` and ``axi_wlast``, which a slave
may take with a valid.

Sequences
---------

.. list-table::
   :header-rows: 1

   * - order
     - phase
     - state before the pulse
   * - both
     - both resets together
     - every flop unknown
   * - each
     - ``reg_rst_n`` alone
     - every flop unknown
   * - each
     - ``rst_n`` alone
     - ``clk`` side unknown, ``reg_clk`` side reset
   * - each
     - ``rst_n`` alone
     - running and idle
   * - each
     - ``reg_rst_n`` alone
     - running and idle

Up to commit 89f7214 ``reg_ack`` was judged from the second falling ``reg_clk`` edge after the first core
reset, because its acknowledge synchronizer was cleared only by ``rst_n``. Since the register port's
synchronizers take their own domain's reset (``runs/reg_port_reset.rst``), ``reg_ack`` is judged from the
release of the first ``reg_rst_n`` on. The RTL run at that change (976c773) passed both orders, with
``coh_req_ready`` rising 16 ``clk`` cycles after each release. The netlist was not run, since no top had
been synthesized from that RTL at 976c773, and no record shows a netlist run of it since.

Results
-------

The run at commit 347e525, with the synthesized netlist written from the synchronous-reset RTL (10
``DFFASRHQNx1`` synchronizer flops left), passed in 28 s with four Icarus runs side by side::

    reset-sim: rtl      both     PASS
    reset-sim: rtl      each     PASS
    reset-sim: netlist  both     PASS
    reset-sim: netlist  each     PASS

.. list-table::
   :header-rows: 1

   * - build
     - both
     - each
     - ``coh_req_ready`` rises after the release
   * - RTL
     - pass
     - pass
     - 16 ``clk`` cycles
   * - synthesized top, slices as RTL
     - pass
     - pass
     - 16 ``clk`` cycles

An earlier version of the bench started watching the core outputs only after both resets of the ``both``
order had ended. The bad case passed it, because the unknown ``axi_rready`` lasts a single cycle after the
core release, about 33 ns before ``reg_rst_n`` ends. The core outputs are now watched from the core release on.

Bad input
---------

``make reset-sim-case`` turns the reset assignment of ``ready_q`` in ``lpc_axi`` into a hold, in a copy of
the RTL in the build folder. Both outputs of that flop go unknown for one cycle after the release::

    RESET FAIL both from an unknown state: axi_bready is X at 7.056 ns
    RESET FAIL both from an unknown state: axi_rready is X at 7.056 ns
    reset-sim-case: the flop without reset fails as it should

The ``each`` order passes this case. ``ready_q`` is loaded with 1 while the core runs unreset before its
first pulse, and the output gate holds it low during the later pulses. With the asynchronous-reset RTL of
commit 68ea561 the same edit failed both orders, on the reset value at the end of the pulse.

Not covered
-----------

* Data outputs (``coh_rsp_data``, AXI IDs, addresses and data, ``reg_rdata``, ``link_out_data``,
  ``scan_out``) are not judged, since the interface leaves them without reset.
* Inputs stay idle. No request, register transfer or AXI response is in flight across a reset, and
  ``rail_good`` never falls.
* The final netlists are not simulated here, and the synthesized top runs with the slices as RTL.
* Only ``test_mode`` = 0 is run.
