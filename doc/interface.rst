====================================
List-pointer cache: interface
====================================

This is what integration and the testbench see at the ports of ``lpc_top``.
The design behind the ports is in `Specification <spec.rst>`__, and the
widths, opcodes and codes are named as in ``rtl/lpc_pkg.sv``.

Every data port is registered at the top. A budget is the share of the clock
period taken outside the block, as input or output delay, from the top's
limits. In shift mode every port has 50% of the 10 ns shift period. Inputs
are driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.
The reset value is the value while the port's reset is asserted and until the
logic first changes it.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  ===  =====  =========  ======  ==================================================
port           dir  width  clock      budget  meaning
=============  ===  =====  =========  ======  ==================================================
``clk``        in   1                         core clock, 850 MHz (1.176 ns)
``rst_n``      in   1      async      50%     core reset, active low, released through 2 flops;
                                              also ARESETn of the AXI port
``reg_clk``    in   1                         register-port clock, 100 MHz, asynchronous
``reg_rst_n``  in   1      async      50%     register-port reset, active low, released
                                              through 2 flops in ``reg_clk``
=============  ===  =====  =========  ======  ==================================================

The reset synchronizers and the other two-flop synchronizers are the only
flops with an asynchronous reset. Every other flop behind the ports has a
synchronous reset on the synchronized reset of its domain and clears at the
first clock edge after assertion. ``clk`` must therefore run while ``rst_n``
is asserted, and ``reg_clk`` while ``reg_rst_n`` is asserted.

Until that edge a flop keeps its old value. Every output that could complete a
transfer in that gap is therefore gated by the synchronized reset after its
flop, and falls as soon as the reset is asserted:

==================  =============  ==================================================
output              gated by       transfer held back
==================  =============  ==================================================
``coh_req_ready``   ``rst_n``      a request accepted by the block
``coh_rsp_valid``   ``rst_n``      a response taken by the coherence engine
``axi_awvalid``     ``rst_n``      a write address
``axi_wvalid``      ``rst_n``      a write data beat
``axi_arvalid``     ``rst_n``      a read address
``axi_bready``      ``rst_n``      a write response
``axi_rready``      ``rst_n``      a read data beat
``reg_ack``         ``reg_rst_n``  a register transfer
``rail_off_req``    ``rst_n``      no handshake, held at 0 from the assertion
==================  =============  ==================================================

The data outputs beside them (``coh_rsp_data``, the AXI IDs, addresses and
write data, ``reg_rdata``) are not gated, because they carry no meaning while
their valid or acknowledge is low. ``reg_ack`` is not gated by ``rst_n``,
since no register transfer is performed while ``rst_n`` is asserted (see
`Register port`_). Inside the block the handshakes are not gated, since every
control flop they reach is reset at the same edge.

West: coherence engine
~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  =====  ======  =========  ======================================
port               dir  width  clock  budget  reset      meaning
=================  ===  =====  =====  ======  =========  ======================================
``coh_req_valid``  in   1      clk    45%                request present
``coh_req_ready``  out  1      clk    45%     0          from a flop gated by the reset; the
                                                         request is accepted at an edge where
                                                         valid and ready are high
``coh_req_data``   in   80     clk    45%                request, format below
``coh_rsp_valid``  out  1      clk    45%     0          response present, held until taken
``coh_rsp_ready``  in   1      clk    45%                the engine takes the response
``coh_rsp_data``   out  64     clk    45%     not reset  response, format below, stable while
                                                         valid
=================  ===  =====  =====  ======  =========  ======================================

``coh_req_ready`` does not depend on ``coh_req_valid``, and the block does not
require a request that was not taken to be held. ``coh_req_ready`` is low
whenever the router is stopped (every sequencer state but RUNNING).

East: memory controller (AXI4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All at ``clk`` with a 55% budget.

=================  ===  =====  =========  ===============================================
port               dir  width  reset      meaning
=================  ===  =====  =========  ===============================================
``axi_awvalid``    out  1      0          write address valid
``axi_awready``    in   1
``axi_awid``       out  7      not reset  {slice, write-back slot}
``axi_awaddr``     out  40     not reset  line byte address
``axi_awlen``      out  8      constant   0
``axi_awsize``     out  3      constant   3'b100
``axi_awburst``    out  2      constant   2'b01 (INCR)
``axi_wvalid``     out  1      0          write data valid
``axi_wready``     in   1
``axi_wdata``      out  128    not reset  line, record r in bits [32r+31:32r]
``axi_wstrb``      out  16     constant   all ones
``axi_wlast``      out  1      constant   1
``axi_bvalid``     in   1
``axi_bready``     out  1      0          1 from the third ``clk`` edge after ``rst_n``
                                          rises
``axi_bid``        in   7
``axi_bresp``      in   2
``axi_arvalid``    out  1      0          read address valid
``axi_arready``    in   1
``axi_arid``       out  7      not reset  {slice, 1'b0, pending entry}
``axi_araddr``     out  40     not reset  line byte address
``axi_arlen``      out  8      constant   0
``axi_arsize``     out  3      constant   3'b100
``axi_arburst``    out  2      constant   2'b01 (INCR)
``axi_rvalid``     in   1
``axi_rready``     out  1      0          1 from the third ``clk`` edge after ``rst_n``
                                          rises
``axi_rid``        in   7
``axi_rdata``      in   128               line
``axi_rresp``      in   2
``axi_rlast``      in   1                 expected 1; not used by the block
=================  ===  =====  =========  ===============================================

South and north: link layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  =====  ======  =========  ======================================
port               dir  width  clock  budget  reset      meaning
=================  ===  =====  =====  ======  =========  ======================================
``link_in_data``   in   288    clk    50%                link bus from the south
``link_out_data``  out  288    clk    50%     not reset  ``link_in_data`` two cycles later
=================  ===  =====  =====  ======  =========  ======================================

North: register port and rail control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  =========  ======  =========  ==================================
port               dir  width  clock      budget  reset      meaning
=================  ===  =====  =========  ======  =========  ==================================
``reg_req``        in   1      reg_clk    40%                transfer request, level
``reg_write``      in   1      reg_clk    40%                1 write, 0 read
``reg_addr``       in   8      reg_clk    40%                byte address
``reg_wdata``      in   32     reg_clk    40%                write data
``reg_ack``        out  1      reg_clk    40%     0          transfer acknowledge, level
``reg_rdata``      out  32     reg_clk    40%     not reset  read data, valid while ``reg_ack``
                                                             is high after a read
``rail_off_req``   out  1      clk        40%     0          asks the board to switch ``VDD_PC``
                                                             off
``rail_good``      in   1      async      40%                ``VDD_PC`` is up; 2-flop
                                                             synchronizer in ``clk``
=================  ===  =====  =========  ======  =========  ==================================

``reg_ack`` is reset by ``reg_rst_n``, and every other output here by ``rst_n``.

Test
~~~~

===============  ===  ================  ======  ==========================================
port             dir  width             budget  meaning
===============  ===  ================  ======  ==========================================
``scan_en``      in   1                 50%     1 shifts every chain
``test_mode``    in   1                 50%     1 for every scan operation, 0 in function
``scan_in``      in   ``SCAN_CHAINS``   50%     chain inputs, 30 chains
``scan_out``     out  ``SCAN_CHAINS``   50%     chain outputs, 30 chains
===============  ===  ================  ======  ==========================================

Supplies
~~~~~~~~

=============  =====================================================================
supply         use
=============  =====================================================================
``VDD``        always on: top logic, regfiles, link stages, clamps, clock gates
``VDD_PC``     board-switched: the four slices; bumps over the slices only
``VSS``        ground for both
=============  =====================================================================

Requests and responses
----------------------

==============  ==========  ====================================================
field           bits        content
==============  ==========  ====================================================
opcode          [79:76]     operation, table below
ID              [75:70]     returned with the response
record address  [69:32]     byte address [39:2]: record [33:32], slice [35:34],
                            set [43:36], tag [69:44]
operand         [31:0]      by opcode, table below
==============  ==========  ====================================================

==============  ==========  ====================================================
field           bits        content
==============  ==========  ====================================================
ID              [63:58]     the request's ID
status          [57:56]     0 done, 1 compare failed, 2 record parity error,
                            3 memory error
record_before   [55:24]     the record as stored before the operation
bwd_after       [23:12]     backward pointer as stored after the operation
fwd_after       [11:0]      forward pointer as stored after the operation
==============  ==========  ====================================================

A record is ``{parity[31], state[30:24], bwd[23:12], fwd[11:0]}`` with even
parity over all 32 bits.

======  ============  ==========================  ==============================================
code    opcode        operand                     effect when done
======  ============  ==========================  ==============================================
0       READ          unused                      none
1       WRITE         [30:0] new record body      record = {^operand[30:0], operand[30:0]};
                      ([31] ignored)              the old record's parity is not checked
2       SET_FWD       [11:0] new fwd              fwd = operand[11:0]
3       SET_BWD       [11:0] new bwd              bwd = operand[11:0]
4       SET_STATE     [6:0] new state             state = operand[6:0]
5       CAS_FWD       [23:12] compare,            if fwd == operand[23:12] then
                      [11:0] new                  fwd = operand[11:0], else compare failed
6       CAS_BWD       [23:12] compare,            if bwd == operand[23:12] then
                      [11:0] new                  bwd = operand[11:0], else compare failed
7       CAS_STATE     [14:8] compare, [6:0] new   if state == operand[14:8] then
                                                  state = operand[6:0], else compare failed
8-15    (undefined)   unused                      handled like READ; answered compare failed
======  ============  ==========================  ==============================================

Operand bits not listed are ignored. Every change rewrites the parity bit.

=====================  ======================  ==========================  ========
status                 ``record_before``       ``bwd_after``,              change
                                               ``fwd_after``
=====================  ======================  ==========================  ========
0 done                 as stored before        as stored after             as above
1 compare failed       as stored               as stored                   none
2 record parity error  as stored (bad parity)  as stored                   none
3 memory error         0                       0                           none
=====================  ======================  ==========================  ========

The highest status that applies is answered: memory error over record parity
error over compare failed over done. A record parity error is never answered
to WRITE, and an undefined opcode on a record with bad parity is answered
record parity error. Memory error is answered only in the cases listed in the
specification (fill error, miss on a failed write-back, all write-back slots
failed, tag parity error in the set, outstanding at an unrequested rail
loss).

AXI use
-------

IDs are ``{slice[1:0], slot[4:0]}``. A write's slot is its write-back slot,
and a read's slot is ``{1'b0, entry[3:0]}`` with its pending-table entry. The
fill and write-back buffers are indexed by ID, so a buffer entry is always
free for a response. Reads and writes are single 16-byte beats, one line
each, at byte address ``{tag, set, slice, 4'b0000}``.

===========================  =========  =====================================================
field                        value      reason
===========================  =========  =====================================================
``awlen``, ``arlen``         0          a line is one beat
``awsize``, ``arsize``       3'b100     16 bytes, the full data width
``awburst``, ``arburst``     2'b01      INCR, the type every subordinate supports; with one
                                        beat the type has no further effect
``wstrb``                    all ones   a write-back always carries the whole line
``wlast``                    1          every write is one beat
===========================  =========  =====================================================

Other AXI4 signals (lock, cache, protection, QoS, region, user) are not
ports of the block. Integration ties them at the memory controller to its
values for normal data access.

* W beats keep the order of their AWs. A W beat can be presented before its
  AW, at most one beat ahead of the AW channel and two ahead of AW
  acceptance, so the memory controller must accept write data ahead of its
  address, as AXI4 allows. At most four AWs are presented ahead of the
  presentation of their W beats, and at most five ahead of their acceptance.
  W beats leave at most one every three cycles.
* Read data arrives by ``rid`` in any order, one beat per read.
  ``axi_rlast`` is not checked.
* ``axi_bready`` and ``axi_rready`` are 1 from the third ``clk`` edge after
  ``rst_n`` rises, in every sequencer state.
* Any nonzero ``rresp`` or ``bresp`` is an error (SLVERR 2'b10, DECERR 2'b11,
  and EXOKAY, which a normal access never receives). A read error answers the
  miss and every operation merged into it with memory error, and the line is
  not installed. A write error keeps the line in the slice's write-back list
  marked failed, with its data in the top's buffer. The slice's WB_ERR_COUNT
  rises on every error response, retries included, its WB_ERR_ADDR latches
  the first failing line, and the next flush retries the write.

Link pass-through
-----------------

``link_out_data`` equals ``link_in_data`` as sampled two ``clk`` edges
earlier, in every sequencer state, during and after ``rst_n``, and with
``VDD_PC`` off. The two stages are on ``VDD`` and have no reset, so after
power-up the output is unknown for two cycles. In shift mode the link flops
are in the top's scan chains.

Register port
-------------

A transfer is a four-phase level handshake in the ``reg_clk`` domain:

#. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them stable while ``reg_req`` is high.
#. The block raises ``reg_ack``. A write has taken effect by then, and for a
   read ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The next transfer may start only then.

While ``rst_n`` and ``reg_rst_n`` are released, ``reg_ack`` rises at most 12
``reg_clk`` cycles after ``reg_req`` rises and falls at most 12 cycles after
``reg_req`` falls. ``reg_rdata`` and the ``clk``-side read holding register
have no reset and are loaded only by a read, so a write leaves them
unchanged. All fields of one read are sampled at the same ``clk`` edge.

Transfers across a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A transfer is performed at the ``clk`` edge at which the ``clk`` side takes
the request. That is the third ``clk`` edge after the second ``reg_clk`` edge
that samples ``reg_req`` high, or one edge later when the synchronizer
resolves late. A write's command is taken at that edge and a read's fields
are sampled there. Each side of the port is reset only by its own domain's
synchronized reset. The request synchronizer into ``clk`` has no reset, and
``rst_n`` can clear the ``clk`` side's acknowledge only once the request has
fallen, so that reset neither cuts a started acknowledge short nor performs a
request twice. A reset of one side meets a transfer as follows:

==============  ===========================  ==================================================
reset           transfer at the assertion    outcome
==============  ===========================  ==================================================
``rst_n``       performed                    completes once with the read data sampled before
                                             the reset, and ``reg_ack`` rises by the fourth
                                             ``reg_clk`` edge after the assertion
``rst_n``       requested, not performed     performed after the release, and completes then
``rst_n``       requested during the reset   performed after the release, and completes then
``reg_rst_n``   any                          abandoned, with ``reg_ack`` low from the assertion
                                             on, and a write can still be performed up to the
                                             first ``reg_clk`` edge after it
both            any                          abandoned, and the port starts as after power-up
==============  ===========================  ==================================================

No transfer is performed while ``rst_n`` is asserted. A command performed
just before ``rst_n`` is lost wherever the reset clears what it started. After
``reg_rst_n`` the ``clk`` side finishes the abandoned handshake by itself, and
the first transfer after the release meets the limits above. The bench run
``reset_edges`` asserts each reset just before and just after every edge of a
transfer and checks these outcomes.

Register map
~~~~~~~~~~~~

The registers live in the ``clk`` domain. Addresses are byte addresses with
32-bit data. Only the addresses listed are decoded (bits [1:0] = 0); any other
address reads 0 and ignores writes, and writes to read-only registers are
ignored.

===========  ===================  ======  =====  ============================================
address      name                 access  reset  content
===========  ===================  ======  =====  ============================================
0x00         ID                   RO      const  32'h4C50_4301
0x04         CTRL                 WO      0      commands, table below; reads 0
0x08         STATUS               RO      below  state and flags, table below
0x0C         BIST_FAIL            RO      0      bit 8s+m: slice s macro m failed (m 0 to 3
                                                 data way m, 4 to 7 tag way m-4)
0x10         BIST_FAIL_TOP        RO      0      [3:0] regfile r failed (0, 1 fill buffer
                                                 low and high half; 2, 3 write-back buffer)
0x14         WB_ERR_COUNT         RO      0      [8s+7:8s] slice s write-back errors,
                                                 saturating at 255
0x20 + 8s    WB_ERR_ADDR_LO(s)    RO      0      byte address [31:0] of slice s's first
                                                 failed write-back line
0x24 + 8s    WB_ERR_ADDR_HI(s)    RO      0      [7:0] byte address [39:32], [31] valid
===========  ===================  ======  =====  ============================================

BIST_FAIL and BIST_FAIL_TOP are top registers. They are loaded when a BIST
ends, cleared when a BIST start is accepted and reset by ``rst_n``. The
write-back error records live in the slices: a slice reset (on sequence, end
of BIST) clears them, and they read 0 while the slices are isolated.
WB_ERR_ADDR_LO and WB_ERR_ADDR_HI of a slice read 0 until that slice has
recorded a failed line.

CTRL is written with one command bit set. Only bits [4:0] are captured. A
write with none of them set is no command and clears no sticky bit. A write
that sets more than one of them is ignored as a whole, so no command is
taken and no sticky status bit is cleared.

===  ==========  =========================================================================
bit  command     accepted in
===  ==========  =========================================================================
0    FLUSH       RUNNING with no flush in progress: flush every slice under traffic
1    QUIESCE     RUNNING, FLUSH_ERROR: drain, flush, QUIESCED
2    OFF         RUNNING, QUIESCED, FLUSH_ERROR: drain, flush, switch the rail off
3    ON          OFF: switch the rail on; QUIESCED, FLUSH_ERROR: back to RUNNING
4    BIST_START  QUIESCED; refused in every other state
===  ==========  =========================================================================

A command that is not accepted has no effect on the state. The sticky status
bits are cleared by the write itself, accepted or not: any write of FLUSH,
OFF or QUIESCE clears STATUS[7], any command write clears STATUS[11], and a
write of ON clears STATUS[12]. A refused BIST_START sets STATUS[9].

=======  ==================  ============  =============================================
bits     field               after reset   meaning
=======  ==================  ============  =============================================
[3:0]    state               0             sequencer state code (0 ISOLATED to 11
                                           FLUSH_ERROR, as in the specification)
[4]      rail_good           0             synchronized ``rail_good``
[5]      iso_en              1             clamps on
[6]      flush busy          0             a flush started by FLUSH, OFF or QUIESCE runs;
                                           set at the start, cleared when every slice's
                                           flush is done, at the earliest 7 cycles later
[7]      flush error         0             last flush ended with error; cleared by a
                                           write of FLUSH, OFF or QUIESCE
[8]      BIST busy           0             BIST running, until its results are captured
[9]      BIST refused        0             set by a refused start; cleared by an accepted
                                           start
[10]     BIST done           0             set when BIST ends; cleared by an accepted start
[11]     stopped by error    0             OFF or QUIESCE ended in FLUSH_ERROR; cleared by
                                           any command write
[12]     rail loss seen      0             set on entering LOST; cleared by a CTRL write
                                           of ON, in any state
[13]     accepting           0             the router accepts (RUNNING)
[31:14]  0                   0
=======  ==================  ============  =============================================

Rail control
------------

``rail_off_req`` is a flop gated by ``~test_mode`` and by the synchronized
``rst_n``. It is high in POWERING_OFF and OFF only, and low during and after
``rst_n``, so a reset while the rail is off asks the board to switch it on
again, and the block powers the slices up by itself. The board answers with
``rail_good``: low after the rail is off, high after it is up. The block does
not time the board. A low pulse on ``rail_good`` shorter than two ``clk``
cycles may be missed. While the synchronized ``rail_good`` is low, the clamps
are on and the slices are held in reset in every state, and outside ISOLATED,
POWERING_OFF, OFF and POWERING_ON the block treats it as an unrequested loss.

Scan and test
-------------

Slice s chain c is at index ``SLICE_CHAINS`` x s + c (0 to 23). The top's
four ``clk`` chains of the top follow at 24 to 27 (specification, section
Scan chains), and the ``reg_clk`` chain is last, at 28.
Both clocks run at 10 ns for shift. ``test_mode`` is 1 during shift and
capture. It holds the clamps off, opens the slice clock gates and forces
``rail_off_req`` to 0. In functional operation ``test_mode`` and ``scan_en``
are 0, ``scan_in`` is ignored and ``scan_out`` carries no meaning.

Where requests meet
-------------------

Each row gives the outcome when two requests or events meet on one address
or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two operations on one record
     - They take effect in the order the west port accepted them. The later
       one's ``record_before`` includes the earlier one's change. Responses
       leave in any order.
   * - operations on different records of one line
     - Each record sees its own operations in acceptance order. The outcomes
       do not depend on one another.
   * - operations on different lines of one set
     - The outcomes are independent. The lines may evict one another, and an
       operation waits while all four ways of the set are reserved. A valid
       way with bad tag parity makes every operation on the set answer memory
       error until the slice is reset.
   * - fill against a hit
     - The fill takes a whole slot pair, so hits in other sets, on the same
       way, lose nothing. Operations on the filling line accepted after its
       miss join the pending entry and take effect after the queued ones, in
       acceptance order. No operation sees the line before its last replay.
   * - fill against an error
     - The miss and every operation merged into it are answered memory
       error. The line is not installed, and the next operation on it misses
       again.
   * - write-back against a miss on the same line (read after write)
     - The read is sent only after the write's response. After a good
       response the read returns the written line. After an error response
       the miss and the operations merged into it are answered memory error.
   * - write-back against a write-back of the same line (write after write)
     - At most one write of a line is in flight. The later one waits for the
       earlier one's response, or reuses the slot if that write failed. DRAM
       ends with the newer line.
   * - miss on a line with a failed write-back
     - Answered memory error, nothing allocated, until a retry or a newer
       write-back of the line succeeds.
   * - miss needing a write-back slot when every slot is failed
     - Answered memory error at once.
   * - FLUSH against traffic
     - The router keeps accepting until the queues of a flushing slice are
       full, and a slice takes no new operation while its walk runs (at
       least 512 cycles). When STATUS[6] falls without error, every line
       that was dirty when FLUSH was accepted and has not changed since is
       in DRAM. Lines changed after the command may or may not be written
       (order free).
   * - FLUSH against a flush in progress
     - The second FLUSH is ignored. OFF or QUIESCE accepted during a FLUSH
       waits for it to end and then runs its own flush.
   * - BIST against traffic
     - BIST_START outside QUIESCED is refused (STATUS[9]) and traffic is not
       touched. In QUIESCED and BIST no request is accepted. After BIST the
       cache is empty and every record reads its DRAM value, which is the
       coherent value because the flush preceded.
   * - QUIESCE or OFF against requests
     - Requests accepted up to the edge at which the router stops are all
       answered before the state leaves DRAINING. Later requests wait with
       ``coh_req_ready`` low until RUNNING.
   * - OFF or QUIESCE against responses not yet taken
     - DRAINING waits until every response has been taken by the west port,
       with no time limit.
   * - command against a command in progress
     - A command not accepted in the current state is ignored (for example
       ON during POWERING_OFF, or QUIESCE during DRAINING). A write with
       several command bits set is ignored as a whole.
   * - register transfer against ``rst_n``
     - The transfer completes after ``rst_n`` is released, never during it.
       A write takes effect before the reset, after it, or both (order free),
       so a CTRL write can act twice. A command landing after the reset is
       judged in the state it finds. A read returns values from before or
       after the reset (order free).
   * - register transfer against ``reg_rst_n``
     - The transfer is abandoned and ``reg_ack`` is 0. A write may or may not
       have taken effect (order free). A transfer started in the first
       ``reg_clk`` cycle after the release completes normally.
   * - requests against ``rst_n``
     - No request is accepted while ``rst_n`` is asserted. Requests
       outstanding at the reset are never answered. The first request is
       accepted when ``coh_req_ready`` rises after the on sequence.
   * - unrequested rail loss against outstanding requests
     - Every ID outstanding at the loss is answered exactly once. Responses
       already in the top's response queues or the west output register are
       delivered as they are, and every other outstanding ID is answered
       memory error (record 0, pointers 0). Requests accepted after the
       restart are answered normally. Updates not yet written back are lost,
       and every record then reads its DRAM value.
   * - unrequested rail loss against AXI transactions
     - Transactions on the bus, and at most one read and one write-back
       already taken by the AXI port, are completed, with a W for every AW,
       and their data and responses are discarded. Other write-backs and line
       reads are dropped. No fill is installed after the loss.
   * - rail loss during DRAINING, FLUSHING or BIST
     - Treated as an unrequested loss (LOST). BIST is aborted and STATUS[10]
       stays 0.
   * - ``rail_good`` returning in OFF
     - The block stays in OFF with the clamps on until ON is written.
   * - response order
     - Free, within and across slices. The ID identifies the response.
   * - a request reusing an outstanding ID
     - Not allowed at the port. The outcome is undefined.
