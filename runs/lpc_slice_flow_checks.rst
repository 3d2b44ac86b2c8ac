Slice flow checks on bad inputs
===============================

The slice flow stops on an unconstrained endpoint, on a constraint that matches nothing, on an illegal
macro and on an unconnected supply pin (``flow/lpc_slice/checks.tcl``), and ``scripts/check_floorplan.tcl``
holds the placed database to the floorplan and scan targets. Each was run once on a bad input kept under
``tests/cases`` and failed as intended. The good database passes all of them (``make slice-ci``). The runs
were recorded with the slice flow at commit a58e43f.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - constraint matching nothing
     - ``slice_unmatched.sdc`` (floorplan stage, ``SLICE_SDC``)
     - ``1 problems in tests/cases/slice_unmatched.sdc: [WARNING STA-0366] port 'rsp_dta*' not found.``
   * - unconstrained endpoint
     - ``slice_unconstrained.sdc`` (floorplan stage, ``SLICE_SDC``)
     - ``timing setup is incomplete: Warning: There are 169 output ports missing set_output_delay.``
   * - illegal macro
     - ``slice_macro_overlap.tcl`` on the floorplan
     - ``g_sram\[0\].u_data/u_macro is turned (R90)``, ``... lies outside the core``,
       ``... overlaps g_sram\[1\].u_data/u_macro``
   * - unconnected supply
     - ``slice_unconnected_supply.tcl`` on the placed database
     - ``1 supply pins off their nets: b_err_q$_DFF_P_/VDD is unconnected``
   * - floorplan and scan targets
     - ``slice_floorplan_bad.tcl`` (``SLICE_CHECK_CASE``) on the placed database
     - ``floorplan check failed: orientation keepouts pin_sides scan_share``

Two of the checks first passed bad inputs and were mended before these runs:

- A misspelt bus written as ``rsp_dat*`` still matched ``rsp_data``, so the case now uses ``rsp_dta*``.
- ``unset_output_delay`` leaves the port looking constrained to ``check_setup`` while ``report_checks``
  calls its paths unconstrained. The case therefore leaves the write-back outputs out of the SDC, which
  ``check_setup -no_output_delay`` reports.

The supply check also found a real fault during development: the buffers that ``buffer_ports`` and
``repair_design`` insert have no supply connection until ``global_connect`` runs again, which both
placement stages now do before the check.

Sign-off's early run first failed its ``sdc`` item on every port (``no [[timing.port]] gives input_ns``),
because the slice's limits set no port budgets. The slice's configuration now states its own budget (40%
of the period outside, ``BUFx4_ASAP7_75t_R`` as driver, 10 fF of load), matching the SDC, and the run
gives ``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions, constrained and sdc passed.
