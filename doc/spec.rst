=====================================
List-pointer cache: specification
=====================================

The list-pointer cache (LPC) sits in the NUMA node controller between the
coherence engine (west) and the memory controller (east). For every remote
line held in the node's DRAM cache, the controller keeps a 32-bit record with
the forward and backward pointers of that line's sharing list. The records
live in DRAM, and the LPC caches them, so that a list operation normally
completes in a few cycles instead of a DRAM round trip.

The block is built in ASAP7 for 850 MHz. It contains four copies of one
hardened slice partition (``lpc_slice``), each a 4-way, 256-set cache of
16-byte lines, and a top level (``lpc_top``) with the request router, the
response arbiter, the AXI4 port, isolation clamps, the rail sequencer, the
register port, BIST control and a 288-bit link pass-through. The slices are on
the board-switched supply ``VDD_PC``, and everything else is on the always-on
``VDD``.

This document derives the design from the architecture plan and the
requirements, and `Departures from the plan`_ lists where the built design
differs from the plan and why. What is seen at the ports and registers,
including the outcome wherever requests meet on one address or resource, is
specified in `Interface <interface.rst>`__. Sizes, widths and codes are named
as in ``rtl/lpc_pkg.sv``.

Records and operations
----------------------

A record is 32 bits: forward pointer ``fwd`` [11:0], backward pointer ``bwd``
[23:12], list state [30:24] and even parity [31]. The parity bit is
``^record[30:0]``, so the XOR of all 32 bits is 0 for a good record. Node IDs
are 12 bits.

A record is addressed by byte address [39:2] (38 bits):

=========  ===========================
bits       use
=========  ===========================
[1:0]      record within the line
[3:2]      slice
[11:4]     set
[37:12]    tag (26 bits)
=========  ===========================

A line lives in DRAM at byte address ``{tag, set, slice, 4'b0000}``. It is 128
bits wide and record ``r`` occupies bits [32r+31:32r]. The tag word in the tag
SRAM is ``{^tag, 5'b0, tag}``, so the XOR of its 32 bits is 0 when it is good.
Valid and dirty bits are flops, and a way counts as reserved while a
pending-table entry holds it, so a slice reset empties the cache in one cycle.

The operations are READ, WRITE, SET_FWD, SET_BWD, SET_STATE, CAS_FWD, CAS_BWD
and CAS_STATE. A SET replaces one field. A CAS replaces one field only if its
stored value equals the compare value in the operand. WRITE replaces the whole
record and computes its parity, and it ignores the parity of the old record,
so WRITE is the way to repair a record with a parity error. Every change
rewrites the parity bit. A WRITE, SET or CAS answered done makes the line
dirty, also when the value stays the same. Other outcomes leave the line as
it was. Opcodes 8 to 15 are handled exactly like READ, including a miss and
its fill, and change nothing. Encodings and operand bits are in the interface
document.

Every operation is answered with one of four statuses:

* memory error (3): the operation did not take effect.
* record parity error (2): the stored record has bad parity and nothing
  changed. Never answered to WRITE. Opcodes 8 to 15 on such a record get
  this status too.
* compare failed (1): a CAS compare did not match, or the opcode is 8 to 15,
  and nothing changed.
* done (0).

Where several apply, the highest code wins, in the order of the list. Memory
error is answered in exactly these cases:

* The fill of the line returned SLVERR or DECERR, or the write-back of the
  line that the miss waited for returned an error (`Write-back list`_).
* The operation misses and the line is in the slice's write-back list marked
  failed.
* The operation misses, needs a write-back slot for its victim, and every slot
  is failed.
* The set holds a valid way whose tag word has bad parity. The tag words of
  all valid ways are checked for new operations, merges and replays. On an
  error nothing is changed, allocated or merged, and a replay that meets it
  leaves its queue.
* The request was outstanding at an unrequested rail loss and its response
  had not yet reached the top's response queues (`Unrequested rail loss`_).

Operations on one record take effect in the order in which the west port
accepted them. Responses leave in any order and carry the request ID. The
coherence engine never reuses an ID before its response has been taken. The
top keeps a 64-bit vector of outstanding IDs, set on accept and cleared when
the response leaves.

Units
-----

Slice partition, one module per file:

==========================  ====================================================
module                      function
==========================  ====================================================
``lpc_slice``               partition top, boundary registers, SRAM ports
``lpc_slice_pipe``          input buffer, fill register, read-modify-write
                            pipeline, response register and credit
``lpc_pending_table``       pending-update table, ``PENDING_ENTRIES`` (4),
                            line-read sender
``lpc_wb_queue``            write-back list (``WB_SLOTS``, 16), staging
                            register, error records
``lpc_line_state``          valid and dirty bits per way and set
``lpc_plru``                pseudo-LRU, 3 bits per set
``lpc_flush``               flush retries, walk and completion
``lpc_mbist``               March C- engine for the slice's 8 SRAMs
``lpc_sram_256x128``        data SRAM wrapper (``fakeram_256x128``), one per way
``lpc_sram_256x32``         tag SRAM wrapper (``fakeram7_256x32``), one per way
==========================  ====================================================

Top level:

==========================  ===================================================  ===============
module                      function                                             place
==========================  ===================================================  ===============
``lpc_router``              input register with skid, slice select by address    west strip
                            [3:2], 2-entry queue per slice, outstanding-ID
                            vector
``lpc_rsp_arb``             response queues, round robin over the slices,        west strip
                            west output register with a 64-bit skid
``lpc_axi``                 AR, AW and W issue, R and B return by ID, one        east strip
                            fill data register shared by the slices
``lpc_regfile_128x64``      fill and write-back buffers, 2 wrappers each         east strip
                            (``fakeregfile_128x64``), 128 entries by AXI ID
``lpc_iso_and``             clamp on every slice output                          beside the pins
``lpc_rail_seq``            rail sequencer, slice reset, clamp and clock-gate    north strip
                            enables
``lpc_clock_gate``          slice clock gates (ICGx1)                            west strip
``lpc_reg_port``            register port, four-phase crossing                   north strip
``lpc_sync``                two-flop synchronizer                                north strip
``lpc_rst_sync``            reset synchronizers                                  north strip
``lpc_bist_ctrl``           BIST start and results, March C- on the regfiles     north strip
``lpc_link_pipe``           two always-on link register stages                   south and
                                                                                 north strips
==========================  ===================================================  ===============

Every slice output comes from a flop, and every slice input, ``rst_n``
included, goes straight into a flop. Every top data port is registered at the
top. A path across the slice boundary is therefore a wire and a clamp between
two flops. Requests, responses, line reads and write-backs cross the boundary
under credits (``REQ_CREDITS``, ``RSP_CREDITS``, ``RD_CREDITS``,
``WB_CREDITS``), so neither side overwrites an entry that the other has not
taken. The top sends the next fill to a slice only after that slice's
``fill_ack``. All slice outputs are active high, so every clamp is one
``AND2x2_ASAP7_75t_R`` cell per bit (``out = in & iso_n``) and clamps to 0. The slice is timed with its own port
budget: 40% of the period outside the slice on every port, a
``BUFx4_ASAP7_75t_R`` driver and 10 fF of load.

Sizes
-----

``PENDING_ENTRIES`` may be 4 to 10. The first ORFS synthesis of ``lpc_slice``
(ASAP7, LVT and RVT cells), recorded with the slice RTL at commit a58e43f in
``runs/lpc_slice_synthesis.rst``, gave:

===================  ========  ===================  ======
``PENDING_ENTRIES``  cells     without ABC buffers  flops
===================  ========  ===================  ======
4                    36,432    32,705               5,423
8                    40,517    36,466               6,337
10                   42,541    38,253               6,795
===================  ========  ===================  ======

Each entry costs about 1,020 cells and 230 flops. These figures are for a
2-entry input buffer. The built slice has four entries, which adds about 160
flops (two entries of 78 bits, and one bit more in each of the buffer's
pointers, its count and the response credit counter). We set
``PENDING_ENTRIES`` = 4, the value nearest the plan's estimate of 24,000
cells. A slice still has 1.5 times the estimate, because the line-state bits (2,048 flops, about
12,000 cells) and the pseudo-LRU bits (768 flops, about 4,500 cells) are
flops, each with a synchronous reset, an enable multiplexer and an input to a
256-way read multiplexer.

A rough mapping of the top's RTL, written into this document at commit
4266b0c before the top had a synthesis flow, gave about 5,564 flops and
23,500 ASAP7 cells, against the plan's estimate of 12,000 cells. The mapping
itself has no run record. The synthesized top at the RTL freeze (commit
347e525) had 5,670 flops and 26,843 cells (``runs/rtl_freeze.rst``), with two
request and two response credits per slice. Four of each add 524 flops: 512
in the response queues, 8 in their head pointers and counts and 4 in the
router's credit counters. Most of the top is storage that the package sizes fix:

=================================================================  =============
top unit                                                           flops
=================================================================  =============
write-back staging (4 slices x ``WB_CREDITS`` x 168 bits)          1,344
line-read queues (4 slices x ``RD_CREDITS`` x 38 bits)             608
response queues (4 slices x ``RSP_CREDITS`` x 64 bits)             1,024
west output register and skid                                      128
link stages (2 x 288)                                              576
router (input register, skid, slice queues, outstanding IDs)       about 1,200
=================================================================  =============

The clamps add about 1,340 AND gates.

Slice pipeline
--------------

The SRAMs are single-port, so a slice alternates a read slot and a write slot
and issues one operation every two cycles. The first cycle after the slice
reset is a read slot. The internal reset follows the ``rst_n`` port by one
cycle, because that port is registered too.

A request enters the boundary register and then a 4-entry input buffer
(``REQ_CREDITS``). When the buffer is empty, the request issues straight from
the boundary register, so the buffer costs no latency. A fill passes the
boundary register into a holding register, where it waits for its read slot.

=====  ============  ==========================================================
cycle  stage         work
=====  ============  ==========================================================
0      issue         arbitration (fill, then replay, then flush step, then new
                     operation); pending-table and write-back list match,
                     registered; line state, pseudo-LRU bits and reserved
                     ways of the set, registered; set index to all 8 SRAMs
                     in the read slot
1      read/modify   tags and lines of all 4 ways arrive; tag compare and tag
                     parity; victim choice; the modified line and its parity
                     computed for every way in parallel; the hit way is
                     written at the end of this cycle, in the write slot
2      respond       response register at the slice boundary
=====  ============  ==========================================================

The hit selects only the write enable, so the way multiplexer stays off the
path from SRAM clock-to-output through the compare to the write enable. A hit
needs no bypass, because its write lands before the next read. The line-state
and pseudo-LRU writes of cycle 1 are registered and land one cycle later, and
the next issue reads them through a bypass. This keeps the late write enables
off the 256-set decode.

A new operation or a replay issues only with a free response credit. One
operation is in flight at a time, so the credit stays reserved until the
response register is loaded at the end of cycle 1 and takes it. A merge or a
stall leaves it unused. Fills and flush steps produce no response and never
wait for a credit.

A new operation that cannot complete in cycle 1 stays in issue and tries again
in the next read slot. It stalls on a full pending table, a full operation
queue in its entry, a set with all 4 ways reserved, or a dirty victim that
cannot be written back yet (staging register full, no free write-back slot,
or an unacknowledged write of the victim line). Only new operations wait
behind it. Fills, replays and flush steps still issue ahead of it, because
holding them deadlocks (`Protocol models <protocol_models.rst>`__).

Pending table
~~~~~~~~~~~~~

Each of the ``PENDING_ENTRIES`` entries holds the line address ({tag, set}),
the reserved victim way, the state of its line read and an ordered queue of up
to ``PENDING_OPS`` (4) operations (opcode, record, operand, ID). The match
runs in cycle 0 and is registered. Operations issue two cycles apart, so the
table seen in cycle 0 already holds the previous operation's allocation or
merge, and back-to-back operations to one line see each other. A match wins
over a tag hit.

The reserved bits are not kept in flops. A way is reserved exactly while an
in-use entry with the same set holds it, so the reserved ways of a set are
decoded from the table in cycle 0.

* Miss without a match: an entry is allocated in cycle 1 and the victim way is
  reserved. The victim is the lowest-index way that is empty and unreserved,
  or else the tree pseudo-LRU way, steered around reserved ways. At the root
  the half that the bits point to is taken unless both of its ways are
  reserved, and within the half the way that the bits point to unless it is
  reserved. The victim's valid bit is cleared at the allocation, so its old
  line misses from then on, and after a failed fill the way is empty. A dirty
  victim (read in the same slot) goes to the write-back list, and the line
  read is sent to the top with the entry index as its AXI read slot.
* Match: the operation joins the entry's queue.
* Fill: takes a whole slot pair and writes only the reserved way's tag word
  and data. It therefore never meets a hit's write in the same cycle. The
  top sends the next fill to the slice only after ``fill_ack``.
* Replay: the queued operations pass through the pipeline in order, ahead of
  new operations. The entry is freed, and the line becomes valid for hits,
  only after the last replay.
* Fill with an error response, or failure of the write-back that the line
  read waited for: every queued operation is answered memory error, nothing
  is installed, no read is sent, the reservation is dropped and the entry is
  freed. The next access to the line misses again.

The pseudo-LRU bits are updated on hits, whatever their status, and on
allocations, but not on replays or fills. They form the usual 4-way binary
tree: an access sets the bits on its way's path to point away from it, and
the victim is the way that the bits point to. The victim order is therefore
observable at the AXI port, and the bench checks it.

Write-back list
~~~~~~~~~~~~~~~

A slice has ``WB_SLOTS`` write-back slots. The slot number is the AXI write
slot, and the line's data waits in the top's write-back buffer at entry
{slice, slot}. A slot is free, busy (write unacknowledged) or failed. The
slice's staging register holds one write-back until the top has room for it
(``WB_CREDITS`` entries per slice). AXI orders neither a read after a write
nor two writes with different IDs, so the slice keeps these rules:

* A line holds at most one slot. A slot filled by a flush records that its
  line is still cached at (set, way), so an eviction or a later flush step
  finds the line's slot without a tag compare. The record is cleared when the
  way is reallocated.
* Write after write: an eviction or flush step of a line whose slot is busy
  stalls in issue until that write's response. A line in a failed slot reuses
  that slot, and its new data overwrites the top's buffer entry. At most one
  write of a line is in flight, and the newest data is issued last.
* Read after write: a miss on a line with a busy slot allocates its entry and
  holds the line read until that write's response. If the write fails, the
  miss and the operations merged into it are answered memory error.
* A good write response frees the slot. An error response marks it failed:
  the address stays, the data stays in the top's buffer, the slice's error
  count rises (saturating at 255) and the first failing line is latched.
* A miss on a line in a failed slot is answered memory error without
  allocation. A hit on such a line is an ordinary hit.
* When every slot is failed, a miss that needs a slot is answered memory
  error, and a flush step that needs one skips the line, leaves it dirty and
  sets the flush error.
* A way whose tag word has bad parity is never written back, by eviction or
  by flush.

Flush
~~~~~

A flush is started by the FLUSH command (under traffic) or by the sequencer
for OFF and QUIESCE, with a ``flush_start`` pulse to every slice.
``flush_busy`` rises two cycles after the pulse, and a new pulse restarts the
flush. A slice then:

#. retries every failed slot once (``wb_valid`` with ``wb_retry``, and the
   top sends AW and W again from its buffer),
#. walks all 256 sets in read slots, where each step writes back one valid
   dirty way with a good tag word and leaves it valid and clean, so a set with
   k dirty ways takes k + 1 steps,
#. records the slots that have a write in flight when the walk ends, leaving
   out a slot that is answered in that cycle, and is done when each recorded
   slot has been answered.

The flush ends with error (``flush_err``) if any write-back of the slice is
answered with an error while the retries or the walk run, if a recorded slot
is answered with an error, or if the walk met a dirty way with a bad tag word
or skipped a line because every slot was failed. An error counts even when a
newer write of the same line succeeds later. A slot whose retry fails stays
failed, so a later miss on its line is answered memory error until a newer
write-back of the line or the retry of a later flush succeeds. Later
write-backs do not hold the flush, and lines dirtied behind the walk stay
dirty.

Flush steps rank above new operations, so a slice takes no new operation
while its retries and its walk run, at least 512 cycles. The walk loses read
slots only to the fills and replays of entries allocated before it started,
at most ``PENDING_ENTRIES`` x (2 + ``PENDING_OPS``) = 24 slots. A flush that
finds no failed slot has nothing to retry, and its steps take
2 x (256 + D + 24) = 560 + 2 x D cycles, where D is the number of lines that
the walk writes back.

A step that writes back can also wait, while the staging register is full or
every slot is busy, and after the walk the flush waits for its recorded slots.
The staging register empties only as the top takes the slice's write-backs.
The top takes them from the four slices in turn onto one write channel, which
sends at most one line every three cycles, so when several slices write back
at once the channel sets the pace for all of them. The flush ends within

``560 + 2 x D + 3 x N + ceil(D / WB_SLOTS) x (L + 10)`` cycles,

where:

* N is the number of lines that the write channel sends, for every slice,
  while the flush waits. The lines sent from the flush start to its end bound
  it.
* L is the longest time from a W beat to its B response at the AXI port. The
  10 cycles are the top's own, five from a write-back step to its W beat and
  five from the B response until the slot can be used again or the flush
  ends.

Every cycle in which the memory controller holds a valid AW or W adds one
cycle. Write-backs issued before the flush add L + 10 once, if one of them is
still unanswered when the walk needs its slot or ends. A walk that writes
nothing back never waits, so a flush with D = 0 and no such write-back ends
within 560 cycles.

When only the flush runs, as in OFF and QUIESCE, N is at most the sum of D
over the four slices plus the write-backs queued at the start. These are at
most 16: three per slice in its staging register and the top's entries, and
four at the AXI port. For four slices of 256 dirty lines each and nothing
queued, N is at most 1,024 and the bound 4,144 + 16 x (L + 10) cycles. Under traffic the evictions of slices
whose walks have ended count in N as well. The terms are added because the
walk, the channel and the responses are not relied on to overlap.

The operation in flight at the flush start can take a failed slot over for a
newer write-back of its line. That slot is no longer failed when the retries
reach it, so its retry step sends nothing and does not wait for the staging
register, and the flush keeps the bound above with one read slot (2 cycles)
added.

Idle and status outputs
~~~~~~~~~~~~~~~~~~~~~~~

``idle`` is a registered AND of: boundary register and input buffer empty,
nothing in cycle 1, no fill held, pending table empty, staging register
empty, and every response, line-read and write-back credit returned.
``wb_pending`` (some slot busy) lags the list by one cycle. ``bist_busy``
rises two cycles after ``bist_start``, and ``bist_fail`` is cleared by the
start and by the slice reset.

Latency and throughput
----------------------

Latency counts clock edges from the edge that accepts the request (edge 0) to
the first edge at which the response can be taken. A hit is registered at
edges 0 to 6: router input register, router queue head, slice boundary
register, SRAM read, slice response register, response queue at the top,
west output register. The slice issues from its boundary register in the
cycle after edge 2. The response can be taken at edge 7, or at edge 8 when
the request meets a write slot. The limit is 9, which leaves one stage for
timing repair.

A slice issues in every read slot only while its request and response
credits come back in time. Counted in edges from the one that takes the
credit, the two loops are:

========  ==========================================================  =======
loop      path of the credit                                          cycles
========  ==========================================================  =======
request   router output register (n), slice boundary register         6 (7)
          (n+1), issue and cycle 1, ``req_credit`` (n+3), router
          ``credit_in`` (n+4) and counter (n+5), next send (n+6)
response  slice response register (m), top response queue (m+1),      6 to 8
          grant and ``rsp_credit`` (m+2), slice boundary register
          (m+3) and counter (m+4), next issue, response register
          loaded again (m+6)
========  ==========================================================  =======

A request that reaches the slice in its write slot issues one cycle later, so
its credit takes seven cycles. The credit then comes back in step with the
read slots, and every later trip takes six. The response register always
loads at the end of a write slot, so a response granted at once frees its
credit in time for the read slot at m+4. When two slices load their response
registers in the same cycle, the second is granted one cycle later and its
credit misses that read slot, so its loop takes eight cycles. A loop of k
cycles with c credits carries c operations per k cycles, so one operation per
two cycles needs c of at least k/2: three request credits and four response
credits. We set ``REQ_CREDITS`` = ``RSP_CREDITS`` = 4, so a slice alone takes
one operation every two cycles (500 per 1,000 cycles) whatever the phase at
which its requests arrive, and two slices that alternate do so as well. Fewer
than four response credits would hold the second slice of such a pair to
three operations per eight cycles. Four slices at that rate give two operations per cycle
of hit capacity, and the router accepts one request per cycle, so the west
port sustains one hit per cycle when the addresses rotate over the slices.
The bench reports ``hit_latency_cycles`` (at most 9), the worst case of its
hits, ``hit_ops_per_kcycle`` (at least 1,000) and ``slice_ops_per_kcycle``
(at least 500, every hit on one slice). The bench run at commit 3508d53
measured 8, 1,000 and 500.

Rail sequence
-------------

The sequencer ``lpc_rail_seq`` owns the clamp enables, the slice
clock-gate enable, the slice reset and ``rail_off_req``. Its state code reads
in STATUS[3:0].

====  ============  ======  ======  ===========  =======  ============  ====================================================
code  state         clamps  clocks  slice reset  router   rail_off_req  leaves when
====  ============  ======  ======  ===========  =======  ============  ====================================================
0     ISOLATED      on      gated   asserted     stopped  0             synchronized ``rail_good`` high: 1
1     STARTING      on      on      8 edges      stopped  0             slice reset released, 2 cycles later: 2
2     RUNNING       off     on      off          accepts  0             QUIESCE or OFF: 3
3     DRAINING      off     on      off          stopped  0             drained, and no FLUSH command's flush running: 4
4     FLUSHING      off     on      off          stopped  0             flush done, AXI idle and no ``wb_pending``: 5 for
                                                                        QUIESCE, 7 for OFF; flush error: 11
5     QUIESCED      off     on      off          stopped  0             ON: 2; OFF: 3; BIST_START: 6
6     BIST          off     on      at the end   stopped  0             BIST results captured and slice reset released: 2
7     POWERING_OFF  on      gated   asserted     stopped  1             synchronized ``rail_good`` low: 8
8     OFF           on      gated   asserted     stopped  1             ON: 9
9     POWERING_ON   on      gated   asserted     stopped  0             synchronized ``rail_good`` high: 1
10    LOST          on      gated   asserted     stopped  0             clean-up done: 0
11    FLUSH_ERROR   off     on      off          stopped  0             OFF or QUIESCE: 3; ON: 2
====  ============  ======  ======  ===========  =======  ============  ====================================================

Drained means that the router is empty (queues empty, every request credit
home, ``coh_req_ready`` low), the top's response queues and the west output
register are empty, the outstanding-ID vector is zero and every slice reports
``idle``, all for 4 consecutive cycles. The 4 cycles cover the boundary
registers between a slice taking a request and its ``idle`` falling. Every
accepted request has then been answered and its response taken by the west
port. The flush in FLUSHING is done when every slice's ``flush_busy`` is low,
looked at only after a 7-cycle guard because ``flush_busy`` rises two cycles
after ``flush_start``. FLUSHING then waits for the AXI port to be idle and for
every slice's ``wb_pending`` to be low. The clamps go on, the slice clocks
stop and ``rail_off_req`` rises at the same clock edge, the one that enters
POWERING_OFF.

In STARTING the slice clocks run, the slice reset is held for
``SLICE_RESET_CYCLES`` (8) edges of the gated clock, and the clamps open 2
cycles after its release. The end of BIST uses the same reset, with the state
code staying 6 and the clamps on.

Commands are written to CTRL:

============  ================================  ===========================================
command       accepted in                       effect
============  ================================  ===========================================
FLUSH         RUNNING, no flush in progress     flush every slice; the router keeps accepting
QUIESCE       RUNNING, FLUSH_ERROR              drain, flush, QUIESCED
OFF           RUNNING, QUIESCED, FLUSH_ERROR    drain, flush, power off, OFF
ON            OFF, QUIESCED, FLUSH_ERROR        OFF: power on; otherwise back to RUNNING
BIST_START    QUIESCED                          BIST; refused elsewhere (STATUS[9])
============  ================================  ===========================================

A command that is not valid in the current state is ignored. A CTRL write
that sets more than one command bit is ignored as a whole. FLUSH is ignored
while a flush is active. OFF from QUIESCED goes through DRAINING and FLUSHING
again. OFF or QUIESCE accepted while a FLUSH command's flush is still running
waits in DRAINING until that flush ends and then runs its own. The link stages
run in every state.

Unrequested rail loss
~~~~~~~~~~~~~~~~~~~~~

While the synchronized ``rail_good`` is low, the clamps and the slice reset
are forced on in every state. In any state other than ISOLATED,
POWERING_OFF, OFF and POWERING_ON the sequencer goes to LOST: the router
stops and STATUS[12] is set. As in every on sequence, the slice reset clears
the router, the AXI read and write-back queues, the fill state and the top's
credit counters for the slices. The response queues are not cleared, and
their responses are still delivered. The AR and AW skids are not cleared, so
at most one read and one write-back that the AXI port had taken but not yet
presented at the loss are presented after it and completed like the rest.
In LOST the top

* completes every AXI transaction on the bus and in the skids, with a W for
  every AW, and discards the read data and write responses,
* drops the other write-backs and line reads and the fills not yet delivered,
* once the response queues and the west output register are empty, answers
  every ID still set in the outstanding vector with memory error (record 0,
  pointers 0), one ID per cycle.

LOST ends when the AXI counters are zero, the router and the response path
are empty and the outstanding vector is zero, for 4 consecutive cycles. The
sequencer then goes to ISOLATED and runs the normal on sequence once the
synchronized ``rail_good`` is high. Memory error goes only to requests
outstanding at the loss, and requests accepted after the restart are answered
normally. A fill can never be installed into a slice that has been
reset since its read was sent. The dirty lines of the slices are lost with
the rail, and the coherent value of every record becomes the DRAM image once
the completed writes have landed.

Resets
------

===============  ============  ============================  ==============  ==========================================
reset            domain        assertion and release         minimum         resets
===============  ============  ============================  ==============  ==========================================
``rst_n``        ``clk``       asynchronous assertion,       4 ``clk``       top ``clk`` logic, the sequencer (to
                               release through 2 flops       cycles          ISOLATED), the AXI port (it is ARESETn)
``reg_rst_n``    ``reg_clk``   asynchronous assertion,       4 ``reg_clk``   the register port's ``reg_clk`` side
                               release through 2 flops       cycles
slice reset      slice clock   synchronous, from a           8 gated-clock   every slice flop that has a reset: valid,
                               sequencer flop                edges           dirty, pending table, write-back list,
                                                                             pipeline, error records
===============  ============  ============================  ==============  ==========================================

Only the two-flop synchronizers (``lpc_sync`` and ``lpc_rst_sync``) have an
asynchronous reset, eight flops in all, and they stay out of the scan chains
together with the register port's request synchronizer, which has no reset
because it must follow the request through ``rst_n``. Every other
top flop has a synchronous reset on the synchronized reset of its domain,
because the kit's scan flops have no reset pin and the design is full scan.
The link stages and the registers whose content is qualified by a valid bit
have no reset, and the register port's acknowledge flop is cleared by
``rst_n`` only once its request has fallen. A synchronous reset acts only at the next clock edge, so every
output that could complete a transfer is gated by the synchronized reset after
its flop and falls as soon as the reset is asserted. The interface document
lists these outputs. In shift, with ``rst_n`` and ``reg_rst_n`` held high, no
chain flop is reset asynchronously, and the only clock gates in the top are
the slice clock gates, which ``test_mode`` holds open.

Four cycles are enough for ``rst_n`` and ``reg_rst_n``: the first edge of the
reset clears every flop of the domain, the release synchronizer needs two
edges, and two more cover the memory controller's port, which is reset with
``rst_n``. Both clocks must run during their resets. The minimum holds also
when a reset is asserted from an arbitrary state. The slice reset is held for
eight cycles because it passes the slice's boundary flop and its distribution
before the three pipeline stages see it, although a single cycle of it clears
every slice flop that has a reset. The top clears its router and AXI queues
for the slices and reloads its credit counters in the same cycles. The slice
reset is asserted only by the sequencer, and a slice clock is running whenever
the reset must act (STARTING and the end of BIST).

Each reset alone:

* ``rst_n``: while it is asserted ``coh_req_ready``, ``coh_rsp_valid``, every
  AXI valid, ``axi_rready``, ``axi_bready`` and ``rail_off_req`` are 0. The
  sequencer, the clamp enables and the slice clock enable take their reset
  values at the first ``clk`` edge of the reset, so a running slice sees one
  more clock edge after the assertion, with the clamps still open. After
  release the sequencer is in ISOLATED, and the slices are reset through the
  on sequence. The ``reg_clk`` side is not reset, and no register transfer is
  performed while ``rst_n`` is asserted. A transfer that was performed before
  the assertion still completes, and one that was not is performed after the
  release. The interface document gives each case.
* ``reg_rst_n``: ``reg_ack`` is 0, and a transfer in progress is abandoned.
  The ``clk`` side returns to idle by itself, and traffic is not disturbed.
  Both read-data registers (``clk`` side and ``reg_rdata``) have no reset and
  are loaded only by a read.
* Both together: every transfer is abandoned and the block starts as after
  power-up.

No port accepts a transfer while the logic behind it is in reset. The first
request after ``rst_n`` is accepted when ``coh_req_ready`` rises, after
``rail_good`` has been seen and the on sequence has ended. The order of events
across a reset is given in the interface document.

BIST
----

Memory BIST runs March C- on all 36 SRAMs: one ``lpc_mbist`` per slice for its
8 macros and ``lpc_bist_ctrl`` at the top for the four regfiles, each with
all its macros in parallel. A start is accepted only in QUIESCED, where the
router is stopped, the slices are drained and flushed, no AXI transaction is
outstanding and no write-back slot is failed, so neither the arrays nor the
buffers hold live data. All engines run at once. A 256-word macro takes
10 x 256 = 2,560 operations, so a slice engine runs for about 2,561 cycles
(3 us). The regfiles are written with all bits enabled. The top captures the
results (BIST_FAIL, BIST_FAIL_TOP) when every slice's ``bist_busy`` has
fallen, and STATUS[8] stays high until then. The slices are then reset for 8
edges with the clamps on, which clears the valid and dirty bits and the
pending table, before the sequencer returns to RUNNING. A rail loss during
BIST aborts every engine without a capture and leaves STATUS[10] clear.

Power intent
------------

================  ===========================================================
supply            cells
================  ===========================================================
``VDD``           top logic, the four regfiles, the link flops and repeaters,
                  the clamps, the clock gates, the sequencer
``VDD_PC``        the four slices, SRAMs included
``VSS``           everything
================  ===========================================================

Both rails run at one voltage, so there are no level shifters. ``VDD_PC`` is
switched on the board, so there is no power switch on the die, and no slice
state is retained: the off sequence flushes before the clamps go on. The
clamps are 88 ``lpc_iso_and`` instances in the RTL, one on every slice
output port (337 bits per slice, 1,348 ``AND2x2_ASAP7_75t_R`` cells in all,
instantiated in the RTL so that synthesis cannot merge them into the logic
behind), placed on ``VDD`` beside the slice pins. One enable register would
drive all 1,348 cells through a buffer tree of about 700 ps (top placement
at commit 1d7defc, ``runs/lpc_top_placement.rst``), so the sequencer
keeps twelve copies with the same input and reset, one for each slice's west
outputs, east outputs and status outputs. Each copy gives
``iso_n = open | test_mode``, so test mode holds the clamps off. ``iso_en``
(STATUS[5]) is a thirteenth copy that feeds only the register.
Slice inputs need no clamps. The slice's own supply net is named ``VDD``,
and the top connects it to ``VDD_PC``.

The UPF (``flow/lpc.upf``) names the domains ``PD_TOP`` (the top, on ``VDD``)
and ``PD_SLICE`` (``u_slice0`` to ``u_slice3``, on ``VDD_PC``), the supplies
``VDD``, ``VDD_PC`` and ``VSS`` and the power states ``ALL_ON`` and
``SLICES_OFF``. Its twelve isolation strategies, one for each enable copy,
name the clamp cells (``set_isolation -instance``) with the copy's ``iso_n``
as the isolation signal, sense low, clamp value 0, location parent and ``-no_shift``. OpenROAD's ``read_upf`` does not
take the supply commands, so the UPF is a hand-off view and not an input of
the flow.

The slices route M1 to M6 with straps on M5 and M6. The top adds ``VDD_PC``
and ``VSS`` straps on M7 over the slices and an M8/M9 mesh for both rails,
fed from the bumps.

Clocking and test
-----------------

===========  ========  ===========================  =================================
clock        period    sinks                        notes
===========  ========  ===========================  =================================
``clk``      1.176 ns  top flops, regfiles, the     enters at the middle of the west
                       four slice clock gates       edge
``reg_clk``  10 ns     ``reg_clk`` side of the      asynchronous to ``clk``; enters
                       register port                at the north edge
===========  ========  ===========================  =================================

Both have 35 ps of setup and 8 ps of hold uncertainty.

In shift mode both clocks run at 10 ns (100 MHz) with ``test_mode`` at 1.
``scan_en`` switches between shift and capture with the shift clocks, so it
is timed as a port with half the shift period inside the block. The ``clk`` tree is balanced against the mean clock
latency of each slice's port registers (the registers on paths to and from
slice ports, ``scan_en`` aside), which the slice's view step writes beside
its timing views, so that the registers on both sides of a slice boundary see
the same clock arrival on average. Each slice clock
gate (``ICGx1_ASAP7_75t_R`` in ``lpc_clock_gate``) sits in the west strip
beside its slice's clock pin, which is on the slice's west edge, so the gated
trees stay short. Its enable comes from the sequencer, and its test enable is
``test_mode``. Inside a slice, synthesis inserts further ICGx1 gates (Yosys
``clockgate``). In the first synthesis (commit a58e43f, 8 entries) 64 gates
took 2,874 of the 6,337 flops. Flops
whose synchronous reset has priority over the enable (line state,
pseudo-LRU, counters) are not gated, and the gates' test enable is joined to
``scan_en`` at the scan stage. Cells are LVT and RVT, except at the top's last
ECO, which may give a cell on a failing path its SLVT twin.

Signals cross between ``clk`` and ``reg_clk`` only through the register
port's four-phase handshake, with ``lpc_sync`` two-flop synchronizers on the
request and acknowledge. The address, write data and read data are held
stable by the handshake. The address and write data are bounded to 2,000 ps
(two ``clk`` periods less 352 ps of skew between the request synchronizer and
the registers that read them), because the ``clk`` side reads them only two
``clk`` edges after it can first capture the request, and the read data to
one ``clk`` period. ``rail_good`` enters through a two-flop synchronizer. Each
such exception carries its reason in the constraints.

In test mode the clamps are held off, the slice clock gates are open and
``rail_off_req`` is 0, whatever the sequencer's state. Both rails are on in
test.

Scan chains
~~~~~~~~~~~

The design is full scan with SDFH flops, one clock domain per chain, and the
slices have their own chains. Chains are stitched in the flow, and in the RTL
every ``scan_out`` is tied to 0. A chain holds at most about 1,500 flops.
The slice counts below are from the first ORFS synthesis of ``lpc_slice``
(commit a58e43f), the top's ``clk`` count from the rough mapping of its RTL
(`Sizes`_), and the ``reg_clk`` count from the RTL.

All chains shift together, so the longest chain sets the test time. With S
flops in a domain split over P chains, the scan test application time
reduction paper, section 2, gives the total test clock cycles as
``TTC = T x (S/P + 1) + S/P``. We assume T = 2,000 stuck-at patterns, which is
usual for a full-scan block of this size without compression. The ATPG's
count replaces it. The target is 30 ms of scan test at the 100 MHz shift
clock. That is the time that chains at the 1,500-flop limit give
(2,000 x 1,501 + 1,500 = 3,003,500 cycles). A single chain of all 27,300
flops would take about 0.55 s.

==========================  ======  ======  =======  ===========  ========
domain                      S       P       S/P      TTC          time
==========================  ======  ======  =======  ===========  ========
slice, 4 entries (each)     5,423   6       904      1,810,904    18.1 ms
slice, 10 entries (each)    6,795   6       1,133    2,269,133    22.7 ms
top ``clk``                 6,135   2       3,068    6,141,068    61.4 ms
top ``clk``                 6,135   4       1,534    3,071,534    30.7 ms
top ``clk``                 6,135   5       1,227    2,457,227    24.6 ms
top ``reg_clk``             53      1       53       108,053      1.1 ms
==========================  ======  ======  =======  ===========  ========

The top's ``clk`` count is that of the placed top with four request and
four response credits per slice. ``SLICE_CHAINS`` = 6 keeps a slice chain
within the limit over the whole range of ``PENDING_ENTRIES``. The top's
``clk`` flops fit neither two chains nor four: 1,534 flops a chain break the
limit and would set the block's scan time at 30.7 ms. By the rule
ceil(flops / 1,500) the top needs five ``clk`` chains of about 1,227 flops,
which meet the limit and the target and set the block's scan time at about
24.6 ms. The package therefore sets ``TOP_CLK_CHAINS`` = 5, and ``scan_in``
and ``scan_out`` are ``SCAN_CHAINS`` = 30 bits wide. The ``reg_clk`` side
takes one chain.

In the development placement of both levels with five top chains
(``runs/lpc_top_scan_chains.rst``, the top on the placed slice's views), each
slice has 5,626 scan flops in chains of 937 and 938, the five top ``clk``
chains hold 1,227 flops each, and the ``reg_clk`` chain holds 49 flops
against the 53 counted from the RTL. The synchronizer flops stay off every chain. No scan shift
simulation has run on these 30 chains yet.

Floorplan
---------

The slices stand in one column, ``u_slice0`` at the south to ``u_slice3`` at
the north, all R0, with channels of at most 12 um between them (11.928 um in
the present floorplan, `Die outline and bump grid`_). Requests enter from the
west and memory traffic leaves to the east, so each slice's west edge faces
the router and arbiter strip and its east edge faces the AXI strip. No bus
runs through a channel. The link bus runs south to north on M7 over the
slices (which route only up to M6), with stage 1 in the south strip and stage
2 in the north strip, both on ``VDD``. Each link bit is repeated on ``VDD``
in the channel between ``u_slice1`` and ``u_slice2`` and again in the channel
between ``u_slice2`` and ``u_slice3`` (the second repeater since commit
f69f597, `Link repeater`_).

Inside a slice the eight SRAMs stand in one row along the north edge, flush
with the core: data 0 and 1 back to back, the four tag SRAMs two high in the
middle, then data 2 and 3. Each pair is an R0 macro and a mirrored (MY) one,
so every pin edge (M4) faces the west or east logic region or one of the two
16 um channels. The tags sit in the middle because their compare drives the
write enables of all four data SRAMs. Macros are flipped but never turned by
90 degrees, and each has a 2 um keep-out.

=====  ===================================================================
edge   slice pins
=====  ===================================================================
west   ``clk``, ``rst_n``, ``req_*``, ``rsp_*``, ``idle``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
east   ``rd_*``, ``fill_*``, ``wb_*``, ``b_*``, ``flush_*``, ``err_*``,
       ``bist_*``
=====  ===================================================================

The slice's grid has M1 rails and M5 and M6 straps, and its pins are on M6.
Over the SRAMs the M5 straps run every 2.7 um above the macros' M4 supply
pins.

In the east strip the four regfiles (8.36 x 33.6 um) face west, with at most
12 um of logic between them and the slices.

Slice outline
~~~~~~~~~~~~~

Starting utilization counts standard cells and macros over the core, so
core = (A + M) / 0.53, where A is the standard-cell area after ABC's buffers
are removed and M the macro area. The height is sqrt(core / 1.4) rounded up to
whole rows, and the width is core / height rounded up to whole sites. Up to
commit 16b8a45 the flow's floorplan stage applied these steps to the netlist
on every run. Since then the outline is fixed (below).

====================================  =============  ====================================================
input                                 value          source
====================================  =============  ====================================================
standard-cell area A, 8 entries       4,781.8 um2    first ORFS synthesis of ``lpc_slice``, ABC buffers
                                                     removed at the floorplan
standard-cell area, 4 entries         4,420.6 um2    same run, ABC buffers (3,727 cells) still in
macro area M                          7,022.4 um2    4 x 16.72 x 84 + 4 x 8.36 x 42
starting utilization                  0.53           requirements
aspect (width over height)            1.40           flow setting
row height, site width                0.27, 0.054    cell library
====================================  =============  ====================================================

When these steps were written (commit 4266b0c), the floorplan had run only at
8 entries:

* Core: (4,781.8 + 7,022.4) / 0.53 = 22,272 um2.
* Height: sqrt(22,272 / 1.4) = 126.13 um, rounded up to 468 rows, 126.36 um.
* Width: 22,272 / 126.36 = 176.26 um, rounded up to 3,265 sites, 176.31 um.

The outline was 176.31 x 126.36 um at 53.0% starting utilization, and after
placement the design area was 57% of the core (``runs/lpc_slice_placement.rst``).
At 4 entries the same steps on the synthesized area with the ABC buffers still
in give 21,591 um2, 124.20 um (460 rows) by 173.88 um (3,220 sites). That was
an estimate, since the buffers are removed before the floorplan, and the
outline was derived again from the 4-entry netlist.

The floorplan stage at the RTL freeze (commit 347e525) derived 175.392 x
126.360 um from the 4-entry netlist (``runs/rtl_freeze.rst``), and commit
16b8a45 fixed that outline in the flow. Commit 0f44b44 re-shaped it at the
same area to 178.470 x 124.200 um (core 176.310 x 122.040 um), the height
that lets the top stack four slices within twelve bump rows
(``flow/lpc_slice/settings.tcl``, ``runs/lpc_outline.rst``). The slice is built
at 4 entries in that outline, and the floorplan stage stops on a netlist that
would fill more than 60% of the fixed core.

Die outline and bump grid
~~~~~~~~~~~~~~~~~~~~~~~~~

Bumps sit on a 50 um checkerboard from the origin (8, 8) um, with ``VDD_PC``
and ``VSS`` over the slices and ``VDD`` and ``VSS`` elsewhere. Every strip
must hold ``VDD`` bumps, and the pads (16 um) of a bump row in the south or
north strip must lie within that strip. The top flow's floorplan stage
derives the outline from the slice views on every run.

The present die is 216.000 x 566.190 um (122,297 um2) with five bump columns
and twelve bump rows, from the floorplan of commit 0f44b44 on the 178.470 x
124.200 um slice (``runs/lpc_outline.rst``). The slice stack starts at
17.28 um, the first multiple of 8.64 um (rows, M4 and M6 tracks) clear of the
south pad, and the slices follow at a pitch of 136.128 um, the largest
multiple of 0.192 um (M4 and M6 tracks) that keeps a channel within 12 um, so
the channels are 11.928 um. The west strip and the gap between the slices and
the regfiles are the most whole sites within 12 um (222 sites, 11.988 um). The
north strip is 16.326 um. The sign-off limits hold the freeze's area as a goal
(``die_area_um2`` at most 22,170 um2 for the slice and 122,300 um2 for the
top), and the configurations hold this outline's width and height. The
integration notes give the outline, bump and pin tables (section Floorplan).

The first top floorplan, run at commit f04f11d on slice views of 175.39 x
126.36 um, is kept below, because it led to the re-shape. It took the
channels as the most whole rows within 12 um (44 rows, 11.88 um) and the west
strip and the gap to the regfiles as 222 sites (11.99 um), and its outline was
a goal at RTL freeze.

* Width: the slices span x = 11.99 to 187.38 um. The fifth bump column
  (x = 208) is the first one east of them, and the die ends 8 um beyond it,
  at 216.00 um. The east strip (28.62 um) holds the 11.99 um gap, the 8.36 um
  regfiles and 8.27 um to the die edge.
* Height: the slices with their channels take 4 x 126.36 + 3 x 11.88 =
  541.08 um. The south and north rows must be at least 541.08 + 2 x 8 =
  557.08 um apart, which takes 12 pitches (600 um). The die ends 8 um above
  the north row, at 616 um, or 616.14 um in whole rows. The 42.92 um left
  beyond two 16 um strips is shared between them, with the south strip
  rounded down to whole rows, so the south strip is 37.26 um and the north
  strip 37.80 um.
* At this slice height the north row needs the 12th pitch. A slice of at
  most (550 - 16 - 3 x 11.88) / 4 = 124.59 um would fit 11 pitches and give a
  566 um die.

=============  ===================================  ==========================
feature        position (um)                        bumps
=============  ===================================  ==========================
die            216.000 x 616.140 (133,086 um2)      65, 5 columns by 13 rows
west strip     x 0 to 11.99, column x = 8           5 ``VDD``, 6 ``VSS``
slices         x 11.99 to 187.38, y from 37.26,     17 ``VDD_PC``, 16 ``VSS``
               175.50, 313.74, 451.98
channels       y from 163.62, 301.86, 440.10,
               11.88 high
east strip     x 187.38 to 216, regfiles from       5 ``VDD``, 6 ``VSS``
               x 199.37, column x = 208
south strip    y 0 to 37.26, row y = 8              3 ``VDD``, 2 ``VSS``
north strip    y 578.34 to 616.14, row y = 608      3 ``VDD``, 2 ``VSS``
=============  ===================================  ==========================

In that floorplan the corner bumps counted with the south and north strips,
and the row at y = 308 lay over the channel between ``u_slice1`` and
``u_slice2`` and counted with the slices.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the peak workload's power. Drop is
proportional to current, so this is 3% / 1.25 = 2.4% at peak power, the power
that the workload run's peak window gives. The drops of the top's grid and a
slice's grid add on ``VDD_PC``, so the 2.4% is shared: 1.8% for the top's grid
(bumps, M8/M9 mesh, M7 straps) and 0.6% inside each slice (M5/M6 straps to the
cells). The slice takes the small share because the M7 straps above it feed
its grid every few micrometres, so its own current travels only short
distances. ``VDD`` lies entirely in the top's grid and is held to the same
1.8%.

Link repeater
~~~~~~~~~~~~~

The flow places two ``BUFx8_ASAP7_75t_L`` repeaters per link bit, one in the
channel between ``u_slice1`` and ``u_slice2`` and one between ``u_slice2``
and ``u_slice3``, so that no run spans more than one slice, and the inverter
that synthesis leaves behind each stage 1 flop stands in the channel between
``u_slice0`` and ``u_slice1`` (``flow/lpc_top/floorplan.tcl``). The second
repeater came with commit f69f597, after extraction of the 566.19 um outline
read 0.236 fF/um and up to 545 ps of slew on the 280 um runs from the first
repeater to stage 2 (``runs/lpc_top_eco_convergence.rst``, section Link runs).

The estimate below was made for the 616.14 um die of commit f04f11d with one
repeater per bit, and is kept as the reason for the repeaters. Stage 1 sat
at the foot of the south strip (y about 1.8 um) and stage 2 at the top of the
north strip (y about 614 um), so a link bit ran about 612 um
on M7 at 12.5 ohm/um and 0.15 to 0.24 fF/um. The slew of a distributed line
is about 0.9 x r x c x L x L:

* unrepeated: 0.9 x 12.5 x 0.24 x 612 x 612 = 1,011 ps (632 ps at
  0.15 fF/um), against the 320 ps limit at the slow corner,
* one repeater in the channel between ``u_slice1`` and ``u_slice2``
  (y about 308 um) leaves two segments of about 306 um: 253 ps of wire slew
  (158 ps at 0.15 fF/um).

The flow then inserted one ``BUFx4_ASAP7_75t_L`` per bit as the repeater. Its
slow-corner rise transition at 160 ps of input slew is 222 ps into a
segment's 73 fF, and the root-sum-square estimate of the far-end slew is
sqrt(222 x 222 + 253 x 253) = 337 ps, 17 ps over the limit. At 0.15 fF/um
(46 fF) it is 142 ps, and the estimate is 212 ps. At the high wire
capacitance the estimate therefore leaves no margin, and the electrical
check of the routed top decides. The 288 repeaters took about 29 um2 of the
channel's 2,084 um2.

Departures from the plan
------------------------

* ``PENDING_ENTRIES`` is 4 instead of the planned 8, to stay nearest the cell
  estimate (`Sizes`_). Both levels still exceed the plan's cell estimates.
* The reserved bits are not flops. A way is reserved exactly while a pending
  entry of its set holds it, so the table decodes them. This saves 1,024
  flops with their set decode and read multiplexer.
* Flush steps rank above new operations, as in the plan's arbitration order,
  and a walk step writes back one way, so a set with k dirty ways takes k + 1
  steps. A slice therefore takes no new operation for at least 512 cycles
  during a flush, and the router's queues fill behind it. We keep this order
  because it keeps request traffic out of the walk's read slots.
* A new operation held in issue is passed by fills, replays and flush steps,
  and only new operations wait behind it. The plan's "nothing younger passes
  it" deadlocks in the pipeline model.
* A write-back of a line whose earlier write is unacknowledged stalls in
  issue. The message model instead queues its data in the line's slot. Both
  keep one slot per line and issue the newest data last.
* Failed slots are retried once, when a flush starts and before its walk, so
  that the walk finds free slots. When the walk ends, only the slots with a
  write in flight are recorded, because a failed slot is not sent again and
  would never be answered. Every error response during the retries or the
  walk ends the flush with error, and a slot whose retry fails stays failed.
* The slice clock gates stand in the west strip beside each slice's clock
  pin, not in the north strip with the sequencer, so the four gated trees
  stay short.
* Each slice has four request and four response credits, and the top's
  response queue of each slice four entries, where the plan has two. The
  request loop takes six or seven cycles and the response loop six to eight,
  so two credits would hold a slice to one operation every three cycles
  (`Latency and throughput`_).
* There is no ``lpc_iso_or``, because no slice output is active low.
* The top has five ``clk`` scan chains, where the plan has two
  (`Scan chains`_).
* The hit latency is the plan's: edge 7, or edge 8 on a write slot, with the
  slice boundary register as the plan's slice input stage. The bench's worst
  case of 8 is the write-slot case.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model (``tb/lpc_tb_pkg.sv``) keeps the coherent value of every
record touched: the DRAM image plus the cached copies. It applies the
operations in the order in which the west port accepted them and predicts
each response. Errors are decided by the bench's memory model (read and write
error responses, delays) and by its SRAM models (tag and data faults). An
operation answered memory error has no effect, and memory error is accepted
only in the cases listed under `Records and operations`_. After an
unrequested rail loss the coherent value becomes the DRAM image.

Bench runs
~~~~~~~~~~

The self-checking bench ``tb/lpc_tb.sv`` drives the top with a coherence
engine, an AXI memory model (``tb/lpc_axi_mem.sv``), the rail regulator and a
register host. The memory model is reset by ``rst_n`` at the clock edge, as a
slave with a synchronous reset is. Its readies and valids therefore stay up
from the assertion of ``rst_n`` to the next edge, and a handshake output of the
top that the reset does not gate completes a transfer at that edge.

=============  ==============================================================
run            what it checks
=============  ==============================================================
hits           Single hits for latency, back-to-back operations on one
               record, every opcode including 8 to 15 on every slice with CAS
               matches and mismatches, random ``coh_rsp_ready``. Streams
               of READ hits to one slice (``slice_ops_per_kcycle``, at
               least 500), alternating over two slices and rotating over
               three (1,000 per 1,000 cycles each).
misses         Victim order of the tree pseudo-LRU in every set of every
               slice, and a flush after it that must write back none of the
               lines that were only read. The victim of every set again after
               misses in the other sets of its slice, which must leave its
               pseudo-LRU bits alone, with one miss per set in ascending and
               then in descending set order. Merges, evictions of dirty lines
               and reads after write-back with slow writes. A READ held
               behind the write-back of its line, also in each pending
               entry while another line's write is answered around its
               allocation. Six operations on one missing line with a slow
               fill, and in every slice two more held behind a flush walk
               that issue in consecutive read slots as the queue fills.
               Fills against hits in other sets, a full table and a set
               with every way reserved, random misses with read data out
               of order.
stalls         ``coh_rsp_ready`` held low while three slices replay, a full
               write-back list in every slice, back-pressure on every AXI
               channel and on the response port.
flush          Quiet flush and QUIESCE during a flush. A flush held by its
               unanswered write, answered OKAY and then SLVERR. Flush, update
               and eviction of one line with writes completed out of order.
               A dirty line in a failed slot evicted as FLUSH starts, while
               earlier write-backs wait on a stalled AW channel, and the
               flush within the bound for D = 0 when it finds the slot taken
               over. A write-back answered with an error after the walk,
               while the flush waits for a held write, must not end the
               flush with error. Two flushes of 256 dirty lines in every
               slice within the bound, the second with ``wready`` low in 70%
               of cycles, and FLUSH under the peak workload within its
               bound. A flush is held to its bound by the time from the
               rise of ``reg_ack`` for its FLUSH write to the start of the
               last STATUS read that still shows it busy. D is taken as the
               most lines of one slice changed since the previous flush, and
               N, the held cycles and L are counted at the AXI port from
               before the FLUSH write to the end of polling.
rail           Power-up with ``rail_good`` low, OFF with responses waiting,
               commands ignored in OFF, ``test_mode`` holding
               ``rail_off_req`` low, ON, QUIESCE and ``rst_n`` while off.
               Unrequested losses with nothing and with misses outstanding,
               and 12 losses under a hit stream at three points in every
               slice. A write of ON in a LOST held by an untaken response
               clears STATUS[12]. ``rail_good`` returning in OFF.
resets         ``rst_n`` in mid-traffic and across a register transfer.
               Each reset asserted inside a clock period while one gated
               output and the other side of its transfer are up
               (``coh_req_ready``, ``coh_rsp_valid``, AW with W, AR, R, B,
               ``rail_off_req``, and ``reg_ack`` for ``reg_rst_n``). Every
               gated output must be low just after the assertion and before
               the next edge, and no transfer may complete at that edge.
               ``reg_rst_n`` in mid-traffic with an access right after it,
               and again under hits rotating over the slices, which the west
               port must accept in every cycle of the reset.
reset_min      Each reset at its minimum length from a random state, alone
               and together, with ``reg_rst_n`` also under the hit stream.
               ``rst_n`` in each ``clk`` cycle and ``reg_rst_n`` in each
               ``reg_clk`` cycle of a register transfer, with a read right
               after each.
reset_edges    ``rst_n`` 0.05 to 0.6 ns before and after each of the first
               eight ``reg_clk`` edges of a transfer, and ``reg_rst_n`` just
               before and after each of its first 112 ``clk`` edges. Each
               transfer must end as the interface document gives, reads
               alternate so that stale read data shows, and the next read
               must return its own register. A read raised during ``rst_n``
               completes only after the release.
regport        Every address read under traffic, writes to read-only and
               undefined addresses, CTRL reading 0, unaligned addresses, read
               data held across a write, CTRL writes with several command
               bits, back-to-back transfers.
bist           Refused start under traffic. BIST after QUIESCE without
               faults and with a stuck bit in every data macro, every tag
               macro and every top register file, each followed by normal
               operation. Rail loss during BIST.
errors         Opcodes 8 to 15 on hits and misses, fill errors, record parity
               and WRITE repair, error priority, write-back errors with
               ``WB_ERR_COUNT`` and ``WB_ERR_ADDR``, flush retries, OFF and
               QUIESCE stopped by a flush error. Failed-slot reuse under the
               same AWID, a clean eviction from a failed slot, a miss waiting
               on a failing write-back at six release points and in each
               pending entry, a write-back stalled behind a write that fails,
               and a flush retry ahead of the walk's newer data. All slots
               failed, error-count saturation at 255, error records while
               isolated, tag parity. First, in slice 0, a way left clean by a
               flush walk or by an eviction is never written back again,
               sixteen failed flush write-backs hold every slot and each
               line, dirtied again and evicted, reuses its own failed slot
               under its AWID, which must hold also when the next flush's
               retries fail again, with the dirty line in each way in turn,
               and fill errors hit alternate pending entries and then all
               four at once, with the merged operations answered. ``rst_n``
               then clears what these cases leave.
workload       Sustained hits rotating over slices (``hit_ops_per_kcycle``)
               and the peak phase (``peak_start_ns``, ``peak_end_ns``) for
               power.
=============  ==============================================================

Protocol models
~~~~~~~~~~~~~~~

The message protocol between slice and memory and the slice pipeline are
model-checked in Murphi (``make model``). What the models cover, what they
leave out and what they decided is in `Protocol models
<protocol_models.rst>`__, and each counterexample is a bench case.

Own checks
~~~~~~~~~~

These scripts cover what the sign-off command does not measure:

* scan shift simulation through every chain, with ``rail_off_req`` held at 0
* four-state reset simulation in Icarus: after each reset no control output
  (``coh_req_ready``, ``coh_rsp_valid``, the AXI valids and readies,
  ``reg_ack``, ``rail_off_req``) is unknown
* flat timing of the routed top with the routed slices, with the port budgets
  counted from the mean clock arrival at the top's own registers, as in the
  top's sign-off
* the slice boundary: the worst hold and setup slack through each slice input
  pin, flat and with the slices as their Liberty views, where the view may
  read a pin's hold better than flat timing by no more than the hold margin
  that the top's ECO keeps at the slices' ``clk`` pins
* rail-off netlist simulation: flush, isolate and drop ``VDD_PC`` (slice
  outputs forced unknown) with the link running, restore and rerun the
  workload, with no always-on flop or port unknown and no update lost
* BIST netlist simulation on every SRAM
* clamp and rail check: every ``VDD_PC`` output clamped once, every cell on
  its domain's rail
* SLVT share of at most 25% of cells (the flows use LVT and RVT cells; only
  the top's last ECO takes SLVT twins)
* utilization and floorplan checks in CI: starting utilization, keep-outs, pin
  sides, macro orientation, gaps, ``VDD`` bumps per strip, chains, routing
  layers.

Sign-off
~~~~~~~~

Sign-off is the installed command ``signoff``, configured in
``signoff/lpc_slice.toml`` and ``signoff/lpc_top.toml`` with the limits in
``signoff/lpc_slice.limits.toml`` and ``signoff/lpc_top.limits.toml``. The
slice is run first, then the top. CI runs
``signoff run signoff/lpc_top.toml --only lock,design,bench`` and
``signoff run --early`` on each level, and ``make signoff`` rebuilds both
levels from a clean checkout and runs the command and the own checks. Misses
stand in ``signoff/pending`` with their figures until they are closed.
