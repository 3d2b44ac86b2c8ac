=====================================
List-pointer cache: design review
=====================================

Concrete cases were worked through the architecture plan against the
requirements before any design work, and they showed faults 1 to 13. Cases 14
to 19 came from a second review of the plan, not from the derivation of the
specification. Case 20 was found in the RTL while its crossings were listed.
Case 21 was found by a bench measurement of one slice's rate, and cases 22 to
24 came from a review of its fix, four credits a slice, against the
requirements and the specification. Case 25 was found while the other credit
loops were checked against the rates that the documents state. The tables
below are the record of these cases. Each is fixed in the specification. Sizes
and margins quoted in the fixes are derived in `Specification <spec.rst>`__.

A bench run named below is one of the runs of ``tb/lpc_tb.sv``. The bench
runs were taken at commit 9b916b9 with
``signoff run signoff/lpc_top.toml --only lock,design,bench``. The lock,
design and bench checks pass there, and so does each of the eleven runs (hits,
misses, stalls, flush, rail, resets, reset_min, regport, bist, errors,
workload), with these figures:

============================  ======  ===========================================
figure                        value   use
============================  ======  ===========================================
``bench_hit_latency_cycles``  8       goal, at most 9
``bench_hit_ops_per_kcycle``  1,000   goal, at least 1,000
``bench_flush_peak_cycles``   1,225   FLUSH under the peak workload, held to the
                                      bench's flush bound
``bench_peak_start_ns``       7,028   start of the power window
``bench_peak_end_ns``         14,084  end of the power window
============================  ======  ===========================================

An item covered by the flow or by sign-off runs other than the bench stays
open until those pass.

Findings
--------

===  ========  ==========================================================  ==================================================  ==========================================================
no.  severity  failing case                                                fix                                                 covered by, status
===  ========  ==========================================================  ==================================================  ==========================================================
1    high      Fills of merged entries replay in three slices at once,     Response entries per slice at the top, given out    Bench run stalls: ``coh_rsp_ready`` held low while three
               1.5 responses a cycle against the arbiter's one, and a      as credits; an operation without a credit stays in  slices replay, every ID answered once. In the RTL every
               slice overwrites a response not yet taken, whose ID is      issue.                                              new operation and every replay reserves a response credit
               never answered. Two cycles of ``coh_rsp_ready`` low do the                                                      at issue. The bench run stalls passes.
               same.
2    high      A flush writes back line X (v1) and leaves it valid, an     A write-back of a line in flight waits for the      Bench run flush: flush, update and eviction of one line
               update makes v2, and an eviction sends v2 under another ID  earlier write's response.                           with writes completed out of order; the message model. In
               while v1 is unacknowledged. The memory completes v2 first                                                       the RTL an eviction or flush step of a line with an
               and DRAM ends with v1.                                                                                          unacknowledged write stalls in issue until that write's
                                                                                                                               response, so a line holds at most one write-back slot. The
                                                                                                                               bench run flush passes.
3    medium    With the pending match in cycle 1, an operation to a line   Match in cycle 0, registered; an operation that     Bench run misses: six operations on one missing line with
               whose queue is full has already left issue and has nowhere  cannot complete retries in issue and nothing        a slow fill; the pipeline model. In the RTL only new
               to go.                                                      younger passes it.                                  operations wait behind a held one, and fills, replays and
                                                                                                                               flush steps pass it, because the literal rule deadlocks in
                                                                                                                               the pipeline model. The bench run misses passes.
4    medium    A hit to set 5 way 2 and a fill to set 9 way 2 need data    A fill takes a whole slot pair, ahead of replays,   Bench run misses: fills return while hits stream to the
               SRAM 2 in the same write slot.                              flush steps and new operations.                     same way in other sets. The bench run misses passes.
5    medium    About nine write-backs are always outstanding in the peak   Record the occupied slots when the walk ends and    Bench run flush: FLUSH under the peak workload, done
               workload, so a flush that waits for every write-back never  wait only for those; the flush bound is stated.     within the bound. In the RTL the flush retries the failed
               completes.                                                                                                      slots once when it starts, records the slots with a write
                                                                                                                               in flight when its walk ends and ends when each recorded
                                                                                                                               slot is answered. The bench run flush passes, and its
                                                                                                                               peak-workload flush took 1,225 cycles.
6    high      BIST started under traffic takes the fill buffer's write    BIST starts only in QUIESCED, ends with a slice     Bench run bist: refused start under traffic, BIST after
               port while fills arrive and leaves zeroed arrays behind     reset, and is otherwise refused with STATUS[9].     QUIESCE, normal operation after. In the RTL BIST ends with
               valid and dirty bits, so hits return zero pointers and                                                          the slice reset under state code 6 with the clamps on, and
               dirty ways are written to wrong addresses.                                                                      the top captures the results when every ``bist_busy`` has
                                                                                                                               fallen. The bench run bist passes.
7    high      With ``VDD_PC`` off, releasing ``rst_n`` puts the           Reset into ISOLATED, leave it only through the on   Bench run rail: power-up with ``rail_good`` low, ``rst_n``
               sequencer in its running state, the clamps open, and        sequence after the synchronized ``rail_good`` is    while off; rail-off netlist simulation. In the RTL the
               unknown slice outputs reach ``coh_rsp_*`` and the AXI       high, and force isolation while it is low.          clamps are on and the slice clocks gated in ISOLATED,
               valids.                                                                                                         POWERING_OFF, OFF, POWERING_ON and LOST, and the clamps
                                                                                                                               open 2 cycles after the slice reset is released. The bench
                                                                                                                               run rail passes. The rail-off netlist simulation has since
                                                                                                                               passed on the final netlists of ``make signoff`` at
                                                                                                                               10e1509 and c5fd8d5 and of the top build at c9cd609
                                                                                                                               (``runs/lpc_top_signoff.rst``,
                                                                                                                               ``runs/lpc_top_ties_clocks.rst``), so the item is closed.
                                                                                                                               It has not yet run in the 566.19 um outline.
8    medium    A write-back answered SLVERR frees its slot, a later miss   Keep the failed address, answer misses on it with   Bench run errors: SLVERR on a chosen write-back, then
               reads the old line with status done, and the off sequence   memory error, count errors and latch the first      misses, flush and OFF. In the RTL a newer write-back of
               drops the rail with the update lost.                        address, end the flush with error, which stops OFF  the line reuses the failed slot, and a flush ends with
                                                                           in FLUSH_ERROR.                                     error on any error response during its retries or its
                                                                                                                               walk, or on a slot that it recorded. The bench run errors
                                                                                                                               passes.
9    medium    After ``rst_n`` alone in mid-transfer the memory            ``rst_n`` is the AXI port's ARESETn and resets the  Bench runs resets and reset_min: each reset alone and
               controller still holds an AW whose data never comes, and    memory controller's port with it; the read-data     together, in mid-traffic and in each cycle of a register
               later W beats land one address off. A register read can     holding register has no reset.                      transfer, at minimum length. In the RTL no register
               complete with reset data.                                                                                       transfer is performed while ``rst_n`` is asserted (case
                                                                                                                               20), and both read-data registers have no reset. Both
                                                                                                                               bench runs pass.
10   medium    Stage 1 to stage 2 of the link is 545 um of M7, which       One repeater per bit on ``VDD`` in the channel      Top sign-off electrical check and the flat timing script
               gives 501 to 802 ps of slew against 320 ps at the slow      between ``u_slice1`` and ``u_slice2``, and since    on the link nets. The top flow places the 576 repeaters
               corner.                                                     commit f69f597 a second one between ``u_slice2``    (``BUFx8_ASAP7_75t_L``) in those two channels, and the
                                                                           and ``u_slice3``.                                   floorplan check in CI holds them there. The estimate of
                                                                                                                               212 to 337 ps was made for the 612 um link of the 616.14
                                                                                                                               um die with one repeater. In release 1.1 sign-off's
                                                                                                                               electrical check passes with 0 pins over the slew limit
                                                                                                                               (worst 291.4 ps at SS), and flat timing's only misses
                                                                                                                               are hold on four ``scan_in`` paths into the slices, none
                                                                                                                               on the link (``runs/make_signoff.rst``, sixth clone), so
                                                                                                                               the item is closed.
11   medium    7,022 um2 of macros and about 4,000 um2 of cells need       Size the core from the first synthesis; 172.0 x     Floorplan check in CI, reporting the starting utilization.
               about 20,800 um2 of core at 53%, more than 170 x 115 um.    122.04 um at the plan's estimate.                   At 8 entries the first slice floorplan (commit a58e43f,
                                                                                                                               ``runs/lpc_slice_placement.rst``) derived a core of about
                                                                                                                               176 x 126 um at 53.0%, 57% after placement, and the top
                                                                                                                               floorplan run at commit f04f11d used slice views of 175.39
                                                                                                                               x 126.36 um. The slice is built at 4 entries in the
                                                                                                                               outline of the RTL freeze, fixed at 53% and re-shaped at
                                                                                                                               the same area to 178.470 x 124.200 um (commit 0f44b44).
                                                                                                                               Sign-off's outline goals pass on it
                                                                                                                               (``runs/lpc_outline.rst`` at 1b85964,
                                                                                                                               ``runs/lpc_slice_ir_vss.rst`` at 423ca4f), so the item is
                                                                                                                               closed.
12   low       For a die 540 um high no grid origin puts a ``VDD`` bump    Choose outline and origin together. The top         The floorplan check in CI covers the ``VDD`` bumps per
               row in both a 12 um south strip and a 20 um north strip.    floorplan has origin (8, 8), 17.28 and 16.326 um    strip and the room for a pad row in the south and north
                                                                           strips and a 216 x 566.19 um die (commit 0f44b44;   strips. Sign-off's static IR with the bumps as sources
                                                                           37.26 and 37.80 um strips and a 216 x 616.14 um     passes every rail in the 566.19 um outline (VDD 1.497%,
                                                                           die before it).                                     VSS 1.721%, VDD_PC 1.589% against 1.8%, ECO database of
                                                                                                                               the build at 86478a6,
                                                                                                                               ``runs/lpc_top_eco_convergence.rst``), so the item is
                                                                                                                               closed.
13   low       Regfiles 8.36 um wide in a 25 to 28 um east strip leave 17  At most 12 um of logic between the slices and the   The floorplan check in CI covers the gap between the
               to 20 um between them and the slices.                       regfiles.                                           slices and the regfiles and the channel widths, which are
                                                                                                                               11.988 um and 11.928 um in the floorplan of commit 0f44b44
                                                                                                                               (11.99 um and 11.88 um at f04f11d). The check passes all
                                                                                                                               27 items on the placed top in that outline
                                                                                                                               (``runs/lpc_outline.rst``), so the item is closed.
===  ========  ==========================================================  ==================================================  ==========================================================

Further cases
-------------

===  ========  ==========================================================  ==================================================  ==========================================================
no.  severity  failing case                                                fix                                                 covered by, status
===  ========  ==========================================================  ==================================================  ==========================================================
14   high      The drain for OFF and QUIESCE looked only at the router     Drained also requires the top's response queues     Bench run rail: OFF with responses waiting at the west
               and slices. Responses still in the top's queues, or held    and the west output register empty, so every        port. In the RTL the drain also needs every request credit
               in the west output register by ``coh_rsp_ready``, were      response has been taken.                            home and the outstanding-ID vector zero, for 4 consecutive
               overwritten once the slice reset gave the slices fresh                                                          cycles. The bench run rail passes.
               response credits.
15   high      During scan shift the sequencer's flops carry test data,    ``rail_off_req`` is its flop gated by               Scan shift simulation through every chain; bench run rail
               so ``rail_off_req`` toggles and the board may switch        ``~test_mode``.                                     with ``test_mode`` high. The bench run rail passes. The
               ``VDD_PC`` off in test.                                                                                         scan shift simulation, which fails if ``rail_off_req``
                                                                                                                               rises, has since passed on the final netlists of
                                                                                                                               ``make signoff`` at 10e1509 and c5fd8d5 and of the top
                                                                                                                               build at c9cd609 (``runs/lpc_top_signoff.rst``,
                                                                                                                               ``runs/lpc_top_ties_clocks.rst``), so the item is closed.
16   high      A failed write-back kept its slot for good. Once every      Every flush retries every failed slot, a good       Bench run errors: flush retry ending with error, good
               slot had failed, a miss that needed one waited forever,     retry frees it, a newer write-back of the line      retry, slot reuse, all slots failed. In the RTL every
               and no flush could succeed.                                 reuses it, and a miss that finds every slot failed  flush retries each failed slot once, when it starts. A
                                                                           is answered memory error.                           slot whose retry fails stays failed and ends the flush
                                                                                                                               with error. The bench run errors passes.
17   high      After an unrequested rail loss, a read sent before the      LOST completes every issued AXI transaction and     Bench run rail: unrequested loss with reads outstanding.
               loss returns once the slices have restarted, and its fill   discards its data, clears the buffers and queues,   In the RTL LOST ends only when the AXI counters are zero,
               is installed under a pending entry that now holds another   answers every outstanding ID with memory error,     the router and response path are empty and the ID vector
               line.                                                       and only then lets the on sequence start.           is zero for 4 cycles, and only requests outstanding at the
                                                                                                                               loss get memory error. The bench run rail passes.
18   medium    Tag parity was stored but never checked, so a flipped tag   Check tag parity on every valid way at every        Bench run errors: corrupted tag word. In the RTL the tag
               bit makes a line hit under a wrong address or write back    lookup, answer memory error and allocate nothing;   word is {^tag, 5'b0, tag}, and the XOR of its 32 bits is
               to one.                                                     never write such a way back and end the flush with  checked on every valid way for new operations, merges and
                                                                           error.                                              replays. The bench run errors passes.
19   medium    WRITE was refused with record parity error like every       WRITE ignores the old record's parity and writes a  Bench run errors: record with bad parity, WRITE, then
               other operation, so a record with bad parity could never    good one.                                           READ. The bench run errors passes.
               be repaired.
20   high      The acknowledge synchronizer of the register port was       Each side's synchronizer is reset only from its     Bench run reset_edges: each reset just before and just
               cleared by ``rst_n``, which is asynchronous to              own domain. The request synchronizer has no reset,  after every edge of a transfer, and a read raised during
               ``reg_clk``, and its output fed ``req_out``, ``reg_ack``,   and ``rst_n`` clears the ``clk`` side's             ``rst_n``. In a copy of the RTL of 89f7214 with the clear
               the transfer fields and the ``reg_rdata`` enable. An        acknowledge only once the request has fallen, so a  reaching ``reg_ack`` 0.3 ns late, the run fails with stale
               assertion next to the ``reg_clk`` edge that completes a     performed transfer completes once and no transfer   read data and a second acknowledge. The RTL of 976c773
               transfer could leave them disagreeing, with an acknowledge  is performed during the reset.                      passes with and without that delay
               carrying stale read data or a second acknowledge after the                                                      (``runs/reg_port_reset.rst``).
               reset.
21   high      One slice took one operation every three cycles: READ hits  Four request and four response credits per slice,   Bench run hits: READ hits to one slice
               back to back to slice 0 were accepted at 333 per 1,000      with a 4-entry input buffer in the slice and        (``slice_ops_per_kcycle``, at least 500) and alternating
               cycles, 625 when they alternate over two slices and 875     4-entry response queues at the top.                 over two and three slices (1,000 per 1,000 cycles). The
               over three. Both credit loops across the slice boundary                                                         run failed on the RTL with two credits and passes with
               take six cycles and held two credits.                                                                           four (500, 1,000, 1,000).
22   medium    With four credits the top has 6,135 clk scan flops, so      Five clk chains (``TOP_CLK_CHAINS`` = 5,            ``make top-check`` and CI: five clk chains of 1,227 flops
               four clk chains hold 1,534 flops, over the 1,500-flop       ``SCAN_CHAINS`` = 30).                              and the reg_clk chain of 49 on the placed top
               limit, and the scan time grows to 30.7 ms against 30 ms.                                                        (``runs/lpc_top_scan_chains.rst``).
23   low       The derivation of the credit loops gave seven cycles for    Derivation corrected: the request loop takes six    Bench run hits: hits alternating over slices 0 and 1 at
               the request loop and six for the response loop, which       cycles after a credit's first trip, the response    1,000 per 1,000 cycles, which passes.
               would allow three response credits. A response of the       loop six to eight. Four response credits are the
               second of two slices that load their response registers in  least that keeps the pair at one operation every
               the same cycle is granted one cycle later, so its credit    two cycles each.
               misses the next read slot and that loop takes eight
               cycles. With three response credits two alternating slices
               would take 750 hits per 1,000 cycles.
24   medium    On a loss that the block did not request, the top's         None in the design. The integration notes require   Integration notes, board regulator. No run covers a loss
               response queues take the collapsing slice's unclamped       ``rail_good`` to fall at least four clk cycles      with the rail already gone: the rail-off simulation forces
               outputs until the clamps go on, and they are not cleared    before ``VDD_PC`` leaves its range, which covers    the slice outputs unknown only after a requested OFF.
               in LOST, so a wrong response could reach the coherence      the synchronizer and the clamp enable.
               engine.
25   medium    With 256 dirty lines in every slice and a FLUSH, each       The bound adds three cycles for every line that     Bench run flush: 256 lines in every slice, with wready
               slice stayed busy about 3,100 cycles, where the flush       the write channel sends while the flush waits,      high and at 30%, held to the new bound; the second fails
               bound gave 2,192 with the 70-cycle write round trip seen    takes L at the AXI port with the top's 10 cycles,   the old one (5,306 against 3,856). ``make bench-case``:
               there. The top sends one W beat every three cycles for the  and adds the cycles the memory holds AW or W.       one W beat every five cycles fails it
               whole block, and a walk step waits for its staging                                                              (``runs/flush_bound.rst``).
               register while the top's entries are full, which neither
               term of the bound counted.
===  ========  ==========================================================  ==================================================  ==========================================================
