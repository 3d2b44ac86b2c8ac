Final netlist against the RTL
=============================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. It pairs registers
by name first and by behaviour after that. A sign-off run of a routed slice synthesized before commit
5bb7438 failed it while ``equiv`` (final netlist against ``synth.v``) passed. The commit of that build was
not recorded. The first whole sign-off run of the slice (flow scripts of 6098474,
``runs/lpc_slice_signoff.rst``) also failed ``rtl`` on this cause, with 738 differing registers against
707 here::

    rtl fail
      note: 30 registers of the RTL have no partner: u_wb_queue.way_q[6][0], u_wb_queue.way_q[7][0], ...
      note: 48 registers of the final netlist have no partner: req_fields_q[31], u_pending.ops_q[0][119], ...
      item registers: 707 of 5425 registers' next states differ from the RTL: u_wb_queue.way_q[1][0], ...
      item macros: 28 of 728 macro inputs are undecided, with differences elsewhere: ...

Cause
-----

Only two points were listed as ``differs`` (``u_wb_queue.way_q[1][0]`` and ``[1][1]``). The other 705 were
``unmatched``, which means they differ only through registers that have no partner. ``synth.v`` gave the same
failure against the RTL, so the layout flow was not involved, as ``equiv`` had already shown.

The write-back queue holds ``way_q`` as an array of 16 two-bit entries. Each entry is read and written at
its own constant index. Yosys's ``memory`` pass inside ``synth`` (``memory_share`` and ``opt_mem_widen``)
merged those 16 ports into a single 32-bit word. After ``memory_map`` the flops were named
``way_q[0][0..15]`` and ``way_q[1][0..15]``, by bit of that word. The RTL reader of the check names them by
entry and bit (``way_q[0..15][0..1]``). Four names exist on both sides, and two of them belong to different
flops. A SAT query on the synthesized write-back queue shows which entry each flop loads from:

.. list-table::
   :header-rows: 1

   * - netlist flop
     - loaded when ``push_slot`` is
     - RTL register
   * - ``way_q[0][1]``
     - 0
     - ``way_q[0][1]``
   * - ``way_q[0][2]``
     - 1
     - ``way_q[1][0]``
   * - ``way_q[1][0]``
     - 8
     - ``way_q[8][0]``

The check paired ``way_q[1][0]`` of the netlist with ``way_q[1][0]`` of the RTL and found a difference. A pair
that does not hold also refutes the check's guesses for the registers left over, which it then drops rather
than matching them by behaviour. So the 28 other ``way_q`` flops, the two ``u_plru.new_mask_q`` bits (one
constant, one merged with ``new_bits_q[0]``) and the dead operand bit 31 of the operation fields were left
without partners. Everything that reads them was then reported as ``unmatched``.

With the names set right, the netlist matches the RTL. We renamed the 32 ``way_q`` flops of the routed netlist
by that mapping and ran the check's own code on it. Every point was proved or passed the random runs. Twenty
registers remain only in the netlist (the operand's bit 31 along the operation path, which the RTL reader
drops as unread), and they change no compared point.

The same thing happens in an eight-entry array of two-bit words synthesized on its own with ``synth``.
The flops come out as ``q[0][0..7]`` and ``q[1][0..7]``, and after ``memory -nowiden`` as
``q[0..7][0..1]``.

Fix
---

``flow/lpc_slice/synth.tcl`` wraps ``synth`` in the same way that it already wraps ``dfflibmap``. Before the
first call, it runs ``proc`` and ``memory -nowiden``. This maps the arrays to flops with the RTL's entry and bit
names, and before ``synth`` could widen them. Every other array of the slice already had matching names,
and they are unchanged. The top has no array of this kind. Its ``wq_entry``, ``rq_entry`` and ``wid_entry``
keep their entry names with the stock script, so ``flow/lpc_top`` is unchanged.

Results
-------

The runs below were made while the fix was developed, and were recorded with it in commit 5bb7438.

.. list-table::
   :header-rows: 1

   * - netlist
     - ``equiv``
     - ``rtl``
   * - slice, routed database of the failing run
     - pass
     - fail, 707 of 5,425 registers, 28 macro inputs undecided
   * - the same, ``way_q`` flops renamed by entry (check's code on the netlist file)
     - not run
     - pass, 39 of 17,400 points on random cycles only
   * - slice ``synth.v`` before the fix (check's code on the netlist file)
     - not run
     - fail, 703 of 5,425 registers
   * - slice ``synth.v`` with the fix (check's code on the netlist file)
     - not run
     - pass, 39 of 17,397 points on random cycles only
   * - slice ``place.odb`` with the fix (scan flops and chains in place)
     - pass, 5,466 of 5,466 registers
     - pass, 5,417 of 5,450 registers proved, 39 points on random cycles only
   * - top ``synth.v`` (check's code on the netlist file)
     - not run
     - pass, full proof
   * - top ``5_grt.odb``, with net names changed as described below, against a new ``synth.v`` of the same RTL
     - pass, 5,674 of 5,674 registers
     - pass, full proof

The 39 points that are not proved are the data SRAMs' ``ce_in`` and ``we_in``, ``rsp_data`` bits, the line
state's dirty updates and ``u_pipe.s1_retry_slot[4]``. Each was undecided within the check's conflict limit,
and none differed in 64 random runs of 20,000 cycles.

The fix costs little. The slice has 5,466 flops instead of 5,467, and the synthesized area is 11,594 um2
instead of 11,583 um2, all of the difference in the write-back queue. At detailed placement, setup was
-0.2 ps WNS and 12,182 um2 of instances, against -1.4 ps and 12,175 um2 from the previous synthesis.

Open
----

- The slice was taken only through detailed placement with the new ``synth.v``. ``rtl`` and ``equiv`` on the
  routed slice waited for the next full run. Both passed on the slice rebuilt with the flow of 3f1d847
  (``runs/lpc_slice_signoff.rst``, second run), where ``rtl`` failed only on its stale pending row.
- Sign-off could not read the top's netlist when these runs were made. Several top stages create an
  instance and a net with the same name (``channel_crossing_N``, ``clock_delay_N``, ``clock_feed_*``,
  ``clock_region_*``, ``scan_hop_N``, 156 names at global route). Yosys then rejects the written Verilog
  (``Cannot add cell `\channel_crossing_1' because a signal with the same name was already created``), and
  so does every check that reads it. The top results above were taken after those nets had been renamed in a
  copy of the database. Commit 5bb7438 gives the top's own nets names apart from the instance names, and
  the top's first whole sign-off run passed ``equiv`` and ``rtl`` (``runs/lpc_top_signoff.rst``).
- The check that the flow makes for arrays larger than ``SYNTH_MEMORY_MAX_BITS`` now sees no memories,
  because they are mapped before it runs. The slice's largest array is the pending table's ``ops_q``
  (704 bits).
