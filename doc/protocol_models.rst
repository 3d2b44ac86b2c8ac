Protocol models
===============

The slice keeps the only up-to-date copy of a dirty line, merges operations onto lines
whose fill is still in memory, and writes lines back over AXI, which orders neither a read
after a write nor two writes with different IDs. We checked these rules with two Murphi
models before the slice RTL was written. Both are in ``model/`` and run with Rumur.

- ``lpc_messages.m`` is the message protocol between one slice and memory. Each slice
  action (lookup, merge, eviction, fill with its replays, flush step) is one atomic step,
  and memory answers every read and write in any order, with OKAY or SLVERR.
- ``lpc_pipeline.m`` is the slice pipeline cycle by cycle: read and write slots, issue
  arbitration, the pending table with its match registered in cycle 0, the retry in issue,
  the response register and the response queue at the top with its credits (two in the
  model, four in the design; the queue is as deep as the credits in both), the fill register, the line-read and write-back senders and the flush walk. Every register
  takes its next value from the values before the clock edge, as in the RTL.

A message that a state does not expect is an error in both models (a fill for an entry
that is not waiting for one, a write response for a slot with no write outstanding, a
response for an ID that has not been answered, a response that finds the top's queue
full, a second fill before ``fill_ack``).

Running the models
------------------

``make model`` at the top level, or ``make -C model``, builds and runs every size below
(target ``check``). ``make -C model faults`` runs the broken-rule variants, each of which
must be caught. Build output goes to ``BUILD`` (default ``build/model``). Each verifier
runs with 4 threads, and a run fails when it finds an error, leaves a cover unreached, or
is still running after ``LIMIT`` (300 s).

.. code-block:: sh

   make -C model BUILD=$PWD/build/model check faults

Properties
----------

Both models carry a reference model: every accepted operation is applied, in acceptance
order, to an image of the records, and every operation records how many older operations
on the same record are still open. Records are two-valued and each operation is a READ or
a WRITE of one of the two values.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - meaning
   * - ownership
     - A line is valid in at most one way and is never valid while it has a pending entry.
       At most one AXI write of a line is in flight.
   * - data
     - The owner of a line (the cache, else the newest queued or sent write-back, else
       DRAM) holds the reference value. A clean line equals the level below it. Every
       operation sees the reference value when it takes effect. When a flush completes
       without error, DRAM holds the reference value of every line that no operation
       changed during the flush.
   * - order
     - An operation takes effect, or is answered memory error, only when every older
       operation on its record has. No line read is in flight while a write of the line
       is in flight.
   * - deadlock
     - From every state reached after the last flush command, a state with no request
       open and no flush running is reachable. Software flushing is therefore never
       needed for a request to be answered. The verifier also reports a state with no
       enabled rule.

The covers listed with each model must all be reached, so that a size which cannot produce
a collision does not pass silently. A cover that a size cannot reach states so in its
first term and is vacuous at that size.

Message model
-------------

The coherence engine issues READ and WRITE requests on any line with any free ID and can
send a flush command. The slice takes the head of its input buffer and merges it onto a
pending line, hits, answers memory error for a line whose write-back failed, or misses. A
miss picks any unreserved way as victim (this covers every pseudo-LRU state), pushes a
dirty victim to the write-back list, allocates an entry and sends the line read, or holds
the read while the line has a write-back slot. A fill writes the reserved way and replays
the queued operations in order. Write-backs leave the slice one slot at a time. The flush
retries failed slots, walks the ways of the set in any order, marks the occupied slots at
the end of the walk and completes when they are done.

.. list-table:: Sizes
   :header-rows: 1

   * - size
     - lines (one set)
     - ways
     - pending entries
     - ops per entry
     - write-back slots
     - IDs in flight
     - input buffer
   * - ``messages``
     - 2
     - 2
     - 2
     - 2
     - 2
     - 3
     - 1
   * - ``messages_few_slots``
     - 3
     - 2
     - 2
     - 2
     - 1
     - 2
     - 1

The second size exists because a line never holds two slots. With two lines and two slots
every slot can fail but no miss can then need a new one, so the rule for a miss when every
slot has failed needs a third line.

Covers: merge onto a pending line, full operation queue, miss waiting for a write-back,
two write-backs in flight, write-back replacing a failed write, write-back waiting behind
an outstanding write of its line, write error with a newer write-back queued, waiting miss
answered memory error, fill error with merged operations, flush retry, flush ending with
error, flush skipping a line because every slot has failed, miss refused because every
slot has failed.

Pipeline model
--------------

Each clock rule is one cycle. The slice alternates read slots and write slots. In a read
slot the response register moves to the top's response queue and issue arbitrates fill,
replay, flush step and new operation, registers the pending match and reads the SRAM
words of the set. In the following write slot, cycle 1 decides the operation from the
registered match, the tags read in cycle 0 and the current valid, dirty and reserved
flops: merge, hit, memory error, allocation or one of the stalls in the architecture plan
(section Slice), which leave the operation in issue. The waiting-miss logic, the line-read
sender (one per cycle), the write-back sender (one per cycle), the write-response handling
and the flush wait run every cycle.

The top and memory are parameters of the clock rule. In any cycle the west port may take
the head of the response queue (the credit returns in a pulse one cycle later), memory may
return one fill (OKAY with the line from DRAM at that moment, or SLVERR) and one write
response (OKAY, which updates DRAM, or SLVERR), and the top may start a flush. A line read
and a write-back are taken by the top in the cycle that the slice sends them.

.. list-table:: Sizes
   :header-rows: 1

   * - size
     - lines (one set)
     - ways
     - pending entries
     - ops per entry
     - write-back slots
     - IDs in flight
     - input buffer
     - response credits
     - flush commands
   * - ``pipeline``
     - 2
     - 2
     - 2
     - 2
     - 1
     - 3
     - 2
     - 2
     - no
   * - ``pipeline_sets``
     - 3
     - 2
     - 2
     - 2
     - 1
     - 2
     - 2
     - 2
     - no
   * - ``pipeline_flush``
     - 2
     - 2
     - 1
     - 2
     - 1
     - 2
     - 1
     - 2
     - yes

Flush commands multiply the state space by about 35, so the flush runs at two IDs and one
pending entry, and the other sizes run without flush. A full table and a set with every way
reserved need three lines, so they have their own size.

Covers: merge, full operation queue, no response credit for a request and for a replay,
full table, set with every way reserved, full write-back queue for a request and for a
flush step, miss refused with every slot failed, fill and replay passing a held request,
top response queue full, miss waiting for a write-back, write-back failed under a waiting
miss, write response in the cycle that allocates a miss on its line, write response in the
cycle of the flush snapshot, flush retry, flush skipping a line, flush ending with error.

Two assertions check the plan's timing claims in every cycle: the pending match registered
in cycle 0 still equals the table in cycle 1, and the SRAM word read in cycle 0 equals the
array in cycle 1 (no data bypass is needed).

Results
-------

All sizes pass. Figures are from one run of ``make -C model check faults`` on the models
as committed in a58e43f, which no later commit has changed, with Rumur v2025.02.02 (Debian
package 2025.02.02-1) and GCC 12.4.0, 4 threads, on a 15-core machine with other jobs
running. The whole run took 15 min 51 s. Run time includes the deadlock (liveness) pass,
which takes most of it.

.. list-table::
   :header-rows: 1

   * - size
     - state bits
     - states
     - rules fired
     - run time
     - result
   * - ``messages``
     - 152
     - 5,795,734
     - 30,216,869
     - 134 s
     - pass
   * - ``messages_few_slots``
     - 126
     - 3,699,550
     - 18,842,342
     - 74 s
     - pass
   * - ``pipeline``
     - 190
     - 1,046,761
     - 8,776,374
     - 119 s
     - pass
   * - ``pipeline_sets``
     - 186
     - 858,701
     - 6,938,314
     - 96 s
     - pass
   * - ``pipeline_flush``
     - 160
     - 4,060,053
     - 22,740,333
     - 134 s
     - pass

Each model has a ``FAULT`` constant that breaks one rule. ``make -C model faults`` requires
every variant to be caught by the named check.

.. list-table::
   :header-rows: 1
   :widths: 16 50 24 10

   * - variant
     - broken rule
     - caught by
     - states
   * - messages 1
     - the line read goes out while the line has a write-back slot
     - data
     - 1,151
   * - messages 2
     - a waiting miss sends its read after the write response even when it is SLVERR
     - data
     - 36,400
   * - messages 3
     - a write-back of a line with a write in flight takes a new slot and is sent at once
     - ownership
     - 15,697
   * - messages 4
     - a write-back of a line with a write in flight takes a new slot and waits for the
       earlier response
     - data
     - 139,431
   * - messages 5
     - a failed write frees its slot
     - data
     - 1,297
   * - messages 6
     - the flush completes when the walk ends
     - data (flush)
     - 12,113
   * - messages 7 (few slots)
     - a miss or flush step that needs a slot waits when every slot has failed
     - deadlock
     - 2,393,586
   * - pipeline 1
     - a held new operation keeps issue from fills, replays and flush steps
     - deadlock
     - 1,028,350
   * - pipeline 2
     - the response credit is checked at issue and taken when the response is sent
     - response queue overflow
     - 27,725
   * - pipeline 3
     - a waiting miss learns of a failed write-back only from the response pulse
     - deadlock
     - 1,046,761
   * - pipeline 4 (flush)
     - a flush slot is done at its next write response
     - data (flush)
     - 643,135

What the models leave out
-------------------------

- One set of one slice. The router, the response arbiter across slices and the AXI
  arbiter are not modelled. In the pipeline model the top takes every line read and
  write-back at once, so the read and write-back credits never hold the slice.
- One record per line, two record values, READ and WRITE only. SET, CAS and the opcodes
  answered like READ take the same path through the pipeline. Compare failure, record
  parity and tag parity are not modelled, and DECERR is treated as SLVERR.
- The pseudo-LRU state is replaced by a free choice among unreserved ways, and the flush
  visits the ways of the set in any order.
- The error count and the first failing address are not modelled.
- Reset, the rail sequencer, rail loss, BIST and the register port are not modelled.
- The message model has no response path. Its operations finish when they take effect.
- The deadlock check asks that the idle state be reachable. It cannot show starvation
  under an unfair stream of requests, for example a flush slot that a hot line keeps busy.
- Sizes are minimal. The set-conflict size and the flush size run with two IDs.
- Both models keep the queued form of rule 1. The RTL's stall of a write-back behind an
  outstanding write of its line and its stricter flush error (rule 8) are not modelled.

Rules fixed by the models
-------------------------

These rules had to be decided to write the models, and the specification states them as
the slice RTL implements them. Where the RTL takes another form of a rule, the difference
follows the rule.

1. A line holds at most one write-back slot. A write-back of a line that already has a
   slot (written, queued, failed or waiting for a retry) uses that slot and keeps its AXI
   ID. Its data waits in the slice until the slot has no write outstanding, so at most one
   write of a line is ever in flight. A slot holds at most one queued write, and a further
   write-back of the line is held in issue as a full write-back queue.
   The RTL queues no data in the slot. An eviction or flush step of a line whose slot has a
   write outstanding stalls in issue until that write's response, and then takes a free slot,
   or reuses the line's slot if the write failed. A line still holds at most one slot, and
   the newest data is still issued last.
2. A write response with SLVERR or DECERR marks the slot failed only when no newer write of
   the line is queued. A queued newer write is sent in the same slot instead, and the
   error is still counted and recorded. In the RTL no newer write can be queued, so an error
   always marks the slot failed, and the stalled write-back then reuses it.
3. A miss on a line that holds a slot that is not failed allocates its entry and holds the
   line read until the slot is freed by a successful write response. If the slot becomes
   failed instead, every operation queued on the entry is answered memory error, the entry
   is freed and the reserved way is released. The waiting entry watches the slot's state,
   not the response pulse. The RTL entry takes the slot's state at allocation, a response
   in that same cycle included, and the slot's response after it, which is the same thing
   while at most one write of the line is in flight.
4. A miss on a line whose slot is failed (no write outstanding or queued) is answered
   memory error without allocation. A hit on such a line is an ordinary hit, because a
   flush leaves a clean copy valid.
5. When every slot is failed, a miss whose dirty victim has no slot is answered memory
   error without allocation, and a flush step on such a line skips it, leaves it dirty and
   sets the flush error. While any slot is not failed, both wait as for a full write-back
   queue.
6. A flush sends the retries of all failed slots when it starts, before the walk. A newer
   write-back of a slot whose retry has not been sent yet cancels the retry and is sent
   instead. The RTL sends each retry once, and a slot whose retry fails stays failed until
   a newer write-back of the line or the next flush. A retry step that finds its slot
   reused by a newer write-back skips it.
7. A flush step examines one way of one set in a read slot. A dirty valid line is pushed to
   the write-back list, marked clean and left valid.
8. When the walk ends, every slot with a write outstanding, queued or waiting for a retry
   is marked. A marked slot is done when it has none of these left, which is a state and
   not a response pulse, so a response in the snapshot cycle counts. A slot that is
   already failed when the walk ends counts as done with error. The flush ends with error
   when a marked slot ends failed or a line was skipped. A slot whose first write failed
   but whose newer write succeeded ends without error, because memory holds the newest
   data. The RTL marks only the slots with a write in flight when the walk ends, because a
   failed slot is not sent again, and leaves out a slot answered in that cycle. It clears a
   mark at the slot's next response, which is the last one while nothing is queued behind
   a write (rule 1). Its error rule is stricter than this one. Every error response during
   the retries or the walk ends the flush with error, as does an error on a marked slot,
   even when a newer write of the line succeeds later. A slot that is failed when the walk
   ends has therefore already set the error, and a write-back stalled behind a marked slot
   does not undo that slot's error (test 4).
9. Issue arbitrates fill, replay, flush step and new operation in every read slot. A new
   operation held in issue is passed by fills, replays and flush steps. Only younger new
   operations stay behind it.
10. The response credit is checked and taken in cycle 1, when the operation completes.
    Merges take none. The memory-error answers of a failed fill or of a failed write-back
    under a waiting miss go through the replay path and take credits like any response.
    The RTL requires a free credit at issue for every new operation and replay, merges
    included, and takes it when the response register is loaded at the end of cycle 1.
    Only one operation is in flight, so no other can take the credit in between.
11. A fill with error turns its entry into an error replay. Each queued operation,
    including any merged before the entry is freed, is answered memory error. After the
    last one the entry is freed and the reserved way released.
12. The slice sends at most one line read and one write-back per cycle, and holds one fill.
    The top sends the next fill for a slice only after ``fill_ack``.

Both timing claims of the architecture plan (section Slice) hold in the pipeline model.
The registered pending match is never stale, because the table changes only in cycle 1 of
the single operation in flight, and the hit path needs no data bypass.

Rules that the models showed to be incomplete
---------------------------------------------

- "A miss to a line in the write-back list sends its read only after that write's
  response" loses the update when the response is an error. The read then returns the old
  line from DRAM (variant messages 2). Rule 3 closes this.
- "A write-back of a line already in the list waits for the earlier write's response"
  together with "a newer write-back reuses the failed slot" still loses the update when the
  newer write-back takes a slot of its own and the earlier write fails afterwards. The
  line then holds a failed slot with the older data, and the next flush writes it over the
  newer data (variant messages 4). Rule 1 closes this.
- "The flush completes when the recorded slots are acknowledged" loses data when the
  acknowledgement is taken to be the next write response: a retry of older data answers
  first while the walk's newer data is still queued (variant pipeline 4). It also hangs
  when a recorded slot failed during the walk, because no further response comes. Rule 8
  closes both.
- With the retries of failed slots at the end of the walk and every slot failed, the walk
  skips every dirty line that needs a slot, so a flush ends with error even when memory
  has recovered. Rule 6 moves the retries to the start.

Counterexamples as bench tests
------------------------------

Each variant's trace becomes a directed test at the top-level ports. The lines are in
slice 0, set 5. Line A is tag 1 (record address ``0x00_0000_1050``, AXI address
``0x00_0000_4140``), and lines B to E are tags 2 to 5 of the same set (AXI addresses
``0x8140``, ``0xC140``, ``0x1_0140``, ``0x1_4140``). "Evict A" means misses on B, C, D
and E, and on further tags of set 5 if needed, until an AW carries A's address. The
memory model starts with record A.0 = V, returns read data from its image when it accepts
the AR, and applies a write when it sends an OKAY write response. X and Y are WRITE operands
``0x0000_0011`` and ``0x0000_0022``.

1. Read held behind a write-back (messages 1). WRITE A.0 := X (miss, answered done with
   V). Evict A, and hold the write response of A for 200 cycles. READ A.0. Expect no AR
   for A before the B handshake of A's write, and the READ answered done with X.
2. Write-back failure under a waiting miss (messages 2, pipeline 3). As test 1, but accept
   WRITE A.0 := Y while A's write is outstanding and answer that write with SLVERR. Expect
   the WRITE answered memory error (record and pointers 0), no AR for A, ``WB_ERR_COUNT``
   slice 0 equal to 1 and ``WB_ERR_ADDR`` equal to A. A further READ A.0 is answered memory
   error. Then FLUSH with memory answering OKAY: one AW for A with X, flush without error,
   and READ A.0 returns X. For the pipeline variant, repeat with the SLVERR response moved
   over a window of 8 cycles around the acceptance of the WRITE, so that it meets cycle 1
   of the miss. Every run must answer the WRITE within a bound.
3. Two write-backs of one line (messages 3). WRITE A.0 := X. FLUSH, and hold the write
   response of A. WRITE A.0 := Y (hit). Evict A. Expect no second AW for A until the first
   write's response, then an AW for A with Y. The eviction stalls in issue meanwhile, and
   the new write may take any free slot. The memory model completes writes out of order
   whenever it holds two. At the end memory holds Y.
4. Write error behind a newer write-back (messages 4). As test 3, but answer the first
   write of A with SLVERR after the eviction. Expect the next AW for A at once, with Y and
   the same AWID. Answer it OKAY. Expect the flush to end with error, because its marked
   slot was answered with an error while the write of Y was still stalled in issue,
   ``WB_ERR_COUNT`` equal to 1, no later write of A with X (also after a second FLUSH),
   and READ A.0 after another eviction returning Y.
5. Failed write kept (messages 5). WRITE A.0 := X. FLUSH, answer A's write SLVERR. Expect
   flush error (``STATUS[7]``) and ``WB_ERR_ADDR`` equal to A. Evict A (no AW, A is
   clean). READ A.0 is answered memory error. FLUSH with OKAY: AW for A with X and the
   same AWID, flush without error. READ A.0 returns X.
6. Flush waits for its writes (messages 6). WRITE A.0 := X. FLUSH, and hold the write
   response of A for 500 cycles. Expect ``STATUS[6]`` (flush busy) until that response.
   With SLVERR the flush ends with error.
7. Every slot failed (messages 7). Make ``WB_SLOTS`` write-backs of distinct lines fail
   with SLVERR (evictions), so every slot of slice 0 is failed. Dirty a further line G of
   slice 0 and issue a miss whose victim is G: expect memory error at once. FLUSH with
   every retry answered SLVERR: expect the flush to end with error in bounded time with G
   still dirty. FLUSH with OKAY: every retry succeeds, G is written, no error.
8. Held request behind a full queue (pipeline 1). Delay every fill by 300 cycles. Send six
   back-to-back operations to A (more than ``PENDING_OPS``). Expect the fill to be taken
   while the sixth operation is held, all six answered in acceptance order with the
   record values of the reference model, and no younger operation to slice 0 answered
   before the held one is accepted into the queue.
9. Response credits (pipeline 2). Hold ``coh_rsp_ready`` low. Send to slice 0 two
   operations on A (miss and merge) and a READ of a resident line so that the replays and
   the hit complete in consecutive slot pairs. Release ``coh_rsp_ready`` after 100 cycles.
   Expect every ID answered exactly once.
10. Flush waits for the walk's newer data (pipeline 4). WRITE A.0 := X. FLUSH, answer A's
    write SLVERR (flush error). WRITE A.0 := Y (hit). FLUSH again: expect the retry of A
    with X and then a write of A with Y. The walk does not write A back before the retry
    is answered, so the write of Y follows the retry's response, in any free slot. Answer the
    retry OKAY at once and the second write after 200 cycles. Expect ``STATUS[6]`` until
    the second write's response, the flush without error and memory holding Y. Repeat with
    the retry answered SLVERR: the write of Y then reuses A's slot and memory holds Y once
    it is answered OKAY, but the flush ends with error, because the retry failed during the
    walk.

The bench runs each test on fresh lines of its own rather than on lines A to E, and the
checks that answer them are listed below. The memory model fails any AR of a line whose
write is unanswered and any second AW of a line while its first is unanswered, so the
rules behind tests 1 and 3 are checked in every run as well.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - test
     - run
     - bench check
   * - 1
     - misses
     - A READ held behind a write-back, in every slice. The write response of the
       evicted line is held for 200 cycles, and the READ must be neither answered nor
       sent to memory before it, then return the written record.
   * - 2
     - errors
     - A miss waiting for a write-back that fails, with the SLVERR response released
       0 to 5 cycles after the miss is accepted. Both operations are answered memory
       error, the line is not read again, and the repair flush writes the old data.
   * - 3
     - flush
     - Flush, update and eviction of one line with the flush's write delayed by 500
       cycles, in every slice. Memory holds the newest data at the end.
   * - 4
     - errors
     - A write-back stalled behind a write that fails. The eviction stays in issue
       for 300 cycles, then takes the failed slot under the same AWID. The flush ends
       with error, the slice's ``WB_ERR_COUNT`` rises by one, and a second flush
       writes nothing.
   * - 5
     - errors
     - A clean eviction from a failed slot. The eviction writes nothing, a READ of
       the line is answered memory error, and the repair flush retries it under the
       AWID of its failed write.
   * - 6
     - flush
     - A flush held by its unanswered write. ``STATUS[6]`` stays set for the 500
       cycles that the response is held, and the flush ends with error when that
       response is SLVERR.
   * - 7
     - errors
     - All slots failed in every slice, a miss with a dirty victim answered memory
       error, fifteen flushes whose retries all fail ending with error, and a flush
       with good retries that writes every line.
   * - 8
     - misses
     - Six operations on one missing line with a 300-cycle fill, in every slice,
       followed by an operation on another line of the same set.
   * - 9
     - stalls
     - Responses blocked while three slices replay, three rounds, with every ID
       answered exactly once.
   * - 10
     - errors
     - A flush retry ahead of the walk's newer data. The retry's response is held
       for 700 cycles, past the walk's arrival at the line, and the newer data must not
       be written before it. The newer write is then delayed by 300 cycles, and the
       flush must not end before it is answered. With the retry answered SLVERR, the
       newer data reuses the slot under the same AWID and the flush ends with error.
