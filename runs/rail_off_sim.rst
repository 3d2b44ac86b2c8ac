Rail-off netlist simulation
===========================

The rail-off simulation runs the top netlist with its four slices as netlists in Icarus (iverilog 13,
four-state, zero delay). The cell models are written from the kit's typical Liberty of the L, R and SL
cells by ``scripts/rail_off/liberty_cells.py``, and taps and fillers from the LEF become empty modules.
The SRAM and regfile models are our own (``scripts/rail_off/macros.v``). Every flop and latch starts
from a random value, as at power-up, and so does the content of the always-on regfiles. The slice SRAMs
start unknown.

The bench (``scripts/rail_off/rail_off_tb.sv`` with ``harness.svh``) keeps a reference model of all 768
records of its address space (six tags in eight sets of every slice, so that lines are evicted) and an
AXI memory that answers out of order after 6 to 30 cycles. The link bus takes random data in every cycle
of the run. The run goes through these steps:

- 1,500 random pointer operations, with OFF written through the register port while the last quarter
  is still being sent. The sequencer drains, flushes and isolates, and DRAM must then equal the
  reference.
- When ``rail_off_req`` has been high for 20 cycles, VDD_PC and ``rail_good`` fall. Every slice output is
  forced unknown, every slice flop and latch (5,513 a slice) is set unknown and the SRAM arrays are lost.
  The slices stay off for about 2,400 cycles while one request waits at the west port.
- ON through the register port. VDD_PC returns 20 cycles after ``rail_off_req`` falls and ``rail_good``
  12 cycles later, and the sequencer must reach RUNNING.
- 1,500 more operations, then a READ of every record, then FLUSH, and DRAM must again equal the
  reference.
- OFF again, ``rst_n`` pulsed for 40 cycles while the regulator holds the rail down, a check that the
  sequencer stays isolated with ``rail_off_req`` low, then the rail is released and every record is
  read back once more.

The run fails on any unknown bit in the top's state, on an unknown output port, on a link bit that is
not the input of two cycles before, on a response that differs from the reference, on a DRAM record
that differs after a flush, on a slice ``rst_n`` that is not low or a slice clock edge while VDD_PC is
off, and on a time-out. The top's state is every flop and latch of the top netlist and the read
registers of the four regfiles (5,930 bits at the CTS netlist of the runs recorded with 6cd01b4). It is
checked at both clock edges from the end of reset to the end of the run.

How to run
----------

``make rail-off-sim`` runs on ``build/lpc_top/final.v`` and ``build/lpc_slice/final.v`` in
``build/netsim``. ``NETSIM_TOP``, ``NETSIM_SLICE`` and ``NETSIM_BUILD`` select other netlists and another
folder. ``make rail-off-case`` runs the two bad inputs.

Results
-------

The final netlists did not exist yet, so the runs used the latest netlists of both levels. The slice
netlists were written from the slice databases with ``write_verilog``. The first three rows were recorded
with commit 6cd01b4 and the fourth, whose top has the synchronous resets, with d9a521f. The commits of
the RTL and scripts that built these netlists were not recorded. ``rail-off-sim`` has since passed on the
final netlists of ``make signoff`` at 10e1509 and at c5fd8d5 (there 13,506 cycles, 4,180 requests
accepted and answered) and of the top build at c9cd609 (``runs/lpc_top_signoff.rst``,
``runs/lpc_top_ties_clocks.rst``).

.. list-table::
   :header-rows: 1

   * - netlists
     - cycles
     - operations
     - result
     - compile, simulation
   * - top ``3_place.v``, slice ``place.odb``
     - 13,523
     - 4,177
     - pass
     - 15 s, 394 s
   * - top ``4_cts.v``, slice ``cts.odb``
     - 13,523
     - 4,177
     - pass
     - 15 s, 498 s
   * - top ``4_cts.v`` with stitched chains, slice ``grt.odb``
     - 13,523
     - 4,177
     - pass
     - 12 s, 384 s
   * - top ``4_cts.v`` with synchronous resets, slice ``grt.odb`` with stitched chains
     - 13,523
     - 4,177
     - pass after the scan_out change below
     - 14 s, 501 s

::

    cycle 2805: VDD_PC off
    cycle 2886: DRAM compared with the reference in OFF, 0 of 768 records differ
    cycle 5268: VDD_PC on
    cycle 10063: DRAM compared with the reference after the readback, 0 of 768 records differ
    run: 13523 cycles, 4177 requests accepted, 4177 answered, 0 response mismatches, 1319 line reads and 837 writes
    checks: 0 cycles with unknown always-on state (0 bits), 0 with unknown ports, 0 link errors, 128 macro notes
    NETSIM PASS

The macro notes (128 or 129) come from the first slice clock edges after power-up and after reset,
while the slice reset has not yet acted. The SRAMs then see an unknown chip enable, and the model makes
their arrays unknown, which no later read shows.

Bad inputs
----------

Both cases edit a copy of the top netlist with ``scripts/rail_off/tie_pin.py`` and run 200 operations
with ``+stop_on_error``.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - result
   * - ``rail_off_clamp_bypass.tie``
     - enable of the clamp on ``rsp_valid`` of ``u_slice1`` tied high
     - fails one cycle after VDD_PC falls: ``dut.\u_rsp_arb.count[2]$_DFF_PN0_`` and 129 more bits unknown,
       and the west ports unknown
   * - ``rail_off_lost_update.tie``
     - clamp input of bit 5 of ``wb_data`` of ``u_slice0`` tied low
     - fails in OFF: 8 of 768 records differ in DRAM, for example 0x5a078f01 where 0x5a078f21 is expected

Decisions and faults on the way
-------------------------------

- A first version gave every cell model a hook to the supply (an event on VDD_PC and a self-check on its
  own state). Icarus then took 15 min 43 s to compile the design. The hooks were replaced by a list of
  state elements that ``scripts/rail_off/netlist_state.py`` writes from the netlists, and the compile
  takes about 15 s.
- The top's clock tree netlist names 159 buffers after their own output nets (``clock_region_5_12`` is
  both a wire and a BUFx12 instance). Icarus rejects this, as the standard does, so ``netsim_run.sh``
  gives each such instance the suffix ``_cell`` in its copy of the netlist
  (``scripts/rail_off/rename_clashes.py``). The names come from ``flow/lpc_top/cts.tcl``.
- With the slice chains stitched, the first run failed after power-up: ``scan_out`` was unknown for 305
  cycles from cycle 5293, 25 cycles after VDD_PC returned. A slice chain ends on a flop without reset,
  which this model leaves unknown after power-up until the slice loads it, and the open clamp passes it
  to the port. In silicon the bit is arbitrary, and ``scan_out`` carries nothing in functional mode, so
  the 24 slice bits of ``scan_out`` are now checked only while VDD_PC is off, where the clamps must hold
  them. The five top chains' bits are checked throughout.
- With the regfile content unknown at start, the fill buffer's read register went unknown at cycle 116,
  before any rail event, because the design reads entries that it has not written. Since the regfiles are
  always on, they now start with random content as the flops do.

Not covered
-----------

- Timing: cells and macros have no delay, and clock trees are ideal in effect.
- One seed. An unrequested rail loss, AXI errors during the sequence, and ``test_mode`` are not run here;
  the RTL bench has them.
- The slice state stays unknown after power-up until the design writes it, which is more pessimistic
  than silicon. The top starts from random values, so this run does not show that the top's reset
  clears it; that is the four-state reset simulation's task.
- Unknown slice state reaching the top after the clamps open is checked only through the top's state
  and ports, not separately from the off window.
