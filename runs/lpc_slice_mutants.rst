Mutants of the slice, through the top-level bench
=================================================

The slice's sign-off draws its mutants from the slice RTL and runs them through the top-level bench, where
each mutant sits in all four slice instances (the tool's note: "tested through a level above, as
lpc_tb.dut.u_slice0, ... u_slice3").

The first whole sign-off run of the slice (``runs/lpc_slice_signoff.rst``, bench of 11 runs) caught 24 of
30 in the all draw, against the bar of 85%. Its six survivors were in the pending table replay pick's reset,
a dirty-set bit, a write-back slot bit, the error array's write address, the write-back way data and the
resident-match index.

The bench got a twelfth run, ``slots``, in slice 0 (``doc/spec.rst``, Bench runs): a way left clean by a
flush walk or by an eviction must never be written back again; sixteen flush write-backs fail and hold
every slot, and each line, dirtied again and evicted, must reuse its own failed slot under the same AWID;
fill errors hit alternate pending entries and then all four at once, with the merged operations answered.

Run at commit 5a07a08, ``signoff run signoff/lpc_slice.toml --only lock,design,bench,coverage,mutants -j 3``
(523 s for the mutants)::

    FAIL  mutants      2 of 3 items passed, 523 s
            fail pending/all: nothing fails under the pending row lpc_slice:mutants:all: remove the row
    all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

The only failing item was the stale pending row, which was then removed (commit 8ded336). The top's own
function set passed at 5a07a08 with the same bench (bench 16 of 16 items, coverage, mutants 2 of 2).

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - slice sign-off run, 11 bench runs
     - 24 of 30 (80%)
     - 14 of 20 (70%)
   * - 5a07a08, 12 bench runs
     - 27 of 30 (90%)
     - 14 of 20 (70%)
   * - 46718ed, two more checks (below)
     - 29 of 30 (97%)
     - 14 of 20 (70%)

Survivors
---------

These are the tool's lines. None was shown to be equivalent.

- 10 (all): ``rtl/lpc_pending_table.sv:154``, ``rst_n`` stuck at 1 in the reset branch of
  ``u_pending.replay_pick_q``. Without its reset the register still takes ``replay_open != '0`` at every
  edge, and the first edge of the slice reset empties every entry, so it is 0 from the second edge on. The
  sequencer holds the slice reset for 8 edges of a running clock, and the pipeline is in reset over the
  same edges, so no input of the top can make the difference reach a port. No test was written for it.
- 17 (all): ``rtl/lpc_line_state.sv:74``, ``dirty_set_q[1]`` stuck at 1 in the store of ``dirty_q``. Way 1
  of one set stays dirty after it is refilled clean. The clean-way checks of the slot cases looked at sets
  60 and 61 only. Caught now by ``misses``: after the victim-order misses every way of every set holds a
  line that was only read, and a flush must write none of them back.
- 20 (all): address bit 0 of one write port of ``u_pending.err_q`` inverted. In the Verilog that the tool
  writes, this is the write of entry 1 when its wait for a line's write-back is answered, which then lands
  in entry 0. The waiting miss of the ``errors`` run always took entry 0. Caught now by ``errors``: slow
  fills in other sets hold the lower entries, so that the miss waiting for a failing write-back takes each
  of entries 1 to 3 in turn, and its operations must be answered memory error.
- 90, 91, 93, 103, 108, 109 (control): ``wb_pending`` stuck at 0 in the write-back queue, an inverted slot
  compare in ``g_entry[2].alloc_answered``, ``bist_we`` stuck at 1 into the tag SRAM 2 write enable, the
  write-back queue's ``!push_retry`` stuck at 1, the flush's ``write_err`` taken in F_WALK, and the
  pipeline's ``issue_any`` inverted into ``s1_queue_full``. The control draw sits at its bar (70%).

The two new checks were first seen to fail with each mutation copied by hand into a scratch copy of the RTL
(``dirty_q`` of way 1 in set 137 stored as 1, and the entry-1 write sent to entry 0)::

    ERROR at cycle 25470: line 0x12dfc2a25, only ever read, was written back 1 times
    ERROR at cycle 15021: READ id 42 record 0x2210540b5c (slice 3 set 181 tag 0x2210540 rec 0) ... expected status 3 ..., observed status 0 ...

Run at commit 46718ed, ``signoff run signoff/lpc_slice.toml --only lock,design,bench,mutants -j 2``
(812 s for the mutants)::

    PASS  mutants      2 of 2 items passed, 812 s
            note: survivor 10 (all): rtl/lpc_pending_table.sv:154: u_flush.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_pending.replay_pick_q
    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

The bench there has the runs of ``design.json`` at that commit, with ``reset_edges`` and without ``slots``,
whose cases moved into ``errors``. The six survivors of the control draw were not worked on, and the
control draw still sits at its bar.

Survivor 10 argued equivalent at the ports
------------------------------------------

This is an argument, not a proof. Mutant 10 was proved equivalent later, at the slice's own outputs and
one cycle at a time from reset (Proofs of 10 and 93, and 90 at the slice's ports, below, at 4441b5f).

Mutant 10 takes the reset away from ``replay_pick_q`` in the pending table. The register is loaded at
every edge with ``replay_open != '0``, which depends only on the entry states and on ``pop``. At the first
edge of the slice's internal reset the entry states and the pipeline's ``s1_replay`` (which drives ``pop``)
take their reset values, so from the second edge on the register holds 0, as the reset would have made it. For the one cycle in between, a stale
``replay_valid`` can only start a replay in the issue stage while the pipeline is itself in reset. That
cycle loads the stage registers that have no reset and reads the SRAMs, and changes nothing else, because
the SRAM write enables and every valid of the pipeline come from flops that the same reset clears. The
stage registers are loaded again by the next issue before anything uses them.

The difference could reach a port only if the slice left reset after a single edge. The slice reset is
asserted only by the sequencer, and ``slice_rst_n`` rises only out of STARTING and out of the reset at the
end of BIST, in both cases after 8 edges of the running slice clock (Resets, in the specification). A rail
loss or ``rst_n`` that cuts a reset short sends the sequencer through ISOLATED and STARTING again. The
internal reset, one boundary flop later, therefore always lasts at least 8 edges, and no input of the top
shows the mutant. A reset of one edge at the slice's own port does show it, so no proof with that port free
can exist. No test was written for it.

Run at 23c37ee, whose ``flush`` run has a new case in slice 3 (``runs/lpc_top_mutants.rst``),
``signoff run signoff/lpc_slice.toml --only lock,design,bench,mutants -j 3`` on a clean copy (470 s for the
mutants)::

    PASS  bench        15 of 15 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 470 s
            note: survivor 10 (all): rtl/lpc_pending_table.sv:154: u_flush.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_pending.replay_pick_q
    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

The six control survivors (90, 91, 93, 103, 108, 109) are unchanged, and the control draw still sits at its
bar. Coverage was not run again.

Control survivors worked through
--------------------------------

The check at bbbdabf (``signoff run signoff/lpc_slice.toml --only lock,design,bench,mutants -j 2``, 683 s
for the mutants) left the control draw at its bar with the same six survivors::

    note: survivor 90 (control): rtl/lpc_wb_queue.sv:178: u_wb_queue.wb_pending stuck at 0
    note: survivor 91 (control): rtl/lpc_pending_table.sv:234: 'b_slot == alloc_wait_slot' inverted, in the logic of u_pending.g_entry[2].alloc_answered
    note: survivor 93 (control): rtl/lpc_slice.sv:483: bist_we stuck at 1 in 'bist_busy ? bist_we : pipe_tag_we[w]', in the logic of g_sram[2].tag_we
    note: survivor 103 (control): rtl/lpc_wb_queue.sv:129: '!push_retry' stuck at 1, in the logic of u_wb_queue.way_q
    note: survivor 108 (control): rtl/lpc_flush.sv:77: 'state_q == F_WALK' stuck at 1 in '(state_q == F_RETRY) || (state_q == F_WALK)', in the logic of u_flush.write_err
    note: survivor 109 (control): rtl/lpc_slice_pipe.sv:311: u_pipe.issue_any inverted as the condition of 'if (issue_any) begin', in the logic of u_pipe.s1_queue_full
    control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

We looked for a difference at the top's ports for each. Four got a bench check, and two change nothing at
the ports.

- 91: pending entry 2 takes a write response for any other slot, arriving in its allocation cycle, as the
  answer to the write that its line waits for, and sends the line read while the line's write is
  unanswered. The bench released only the line's own response around an allocation. ``misses`` now holds
  the write-back of a line in slice 0, misses on it in each pending entry in turn (slow misses in other sets
  hold the lower entries), and lets another line's write response go 0 to 8 cycles after the READ is
  accepted.
- 103: a retry also loads the slot's way register, with the way that the retry step happens to compute, so
  a line still cached in a failed slot loses its link to that slot when its retry fails again. Its next
  eviction then takes a free slot under another AWID. The tool's mutant sits in slot 10 alone. In the slot
  cases of ``errors`` sixteen lines now fail their walk write-back and then their retry, and each, dirtied
  again and evicted, must reuse its slot and AWID. The dirty way moves by one in each of four rounds,
  because a first version with the four lines of one set in slots 0 to 3 did not reach slot 10 and the
  tool's run at 2da77fe still listed 103 (17 of 20). Slot 10's line showed the fault in ways 1, 2 and 3 and
  not in way 0.
- 108: every error response counts for the flush error, also in F_WAIT for a slot that was not recorded
  when the walk ended. (An error in F_IDLE is cleared by the next start and never reaches STATUS.) In
  ``flush`` the walk's write of one line is now held well past the walk, a line dirtied after the walk is
  evicted and answered SLVERR, and the flush must end without error once the held write is answered OKAY.
- 109: ``s1_queue_full`` is loaded in the cycles without an issue, so a new operation sees its entry's
  queue as it was one cycle before its issue. That differs only when the operation issued in the read slot
  just before merged into the same queue and filled it. ``misses`` now queues three operations on a slow
  fill in every slice and holds two more in the slice's input buffer behind a flush walk, so that they
  issue in consecutive read slots after the walk. The RTL's own assertion on a merge into a full queue
  catches this in our simulations, but sign-off drops assertions from its mutants.

Each mutation was copied by hand into a scratch copy of the RTL with the RTL's assertions removed, as the
tool's mutants have none, and ``make bench-case`` now runs the four cases (``tests/cases``). Seed 1 gave::

    ERROR at cycle 40899: AXI AR: read of line 0x12f9ca818 (slice 0 set 6) while its write-back is outstanding
    ERROR at cycle 7122: line 0x8840e71b8 in way 2: 3 writes, last AWID 0x00, expected the eviction after two failed writes in slot 0x0a
    ERROR at cycle 27732: flush ended with error after a write-back issued behind its walk failed: STATUS 0x00002092
    ERROR at cycle 56856: response for ID 58, which is not outstanding (status 0 record_before 0x10fd586d bwd_after 0xfd5 fwd_after 0x86d)

Run at 745de76, ``signoff run signoff/lpc_slice.toml --only lock,design,bench,mutants -j 2`` (892 s for the
mutants)::

    PASS  bench        15 of 15 items passed, 108 s
    PASS  mutants      2 of 2 items passed, 892 s
            note: survivor 10 (all): rtl/lpc_pending_table.sv:154: u_flush.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_pending.replay_pick_q
            note: survivor 90 (control): rtl/lpc_wb_queue.sv:178: u_wb_queue.wb_pending stuck at 0
            note: survivor 93 (control): rtl/lpc_slice.sv:483: bist_we stuck at 1 in 'bist_busy ? bist_we : pipe_tag_we[w]', in the logic of g_sram[2].tag_we
    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - bbbdabf
     - 29 of 30 (97%)
     - 14 of 20 (70%)
   * - 2da77fe, four checks, 103 in slots 0 to 3 only
     - 29 of 30 (97%)
     - 17 of 20 (85%)
   * - 745de76, 103 over every slot and way
     - 29 of 30 (97%)
     - 18 of 20 (90%)

Survivors 90 and 93 argued equivalent at the ports
--------------------------------------------------

Neither was proved here. The arguments follow, with the simulations at 745de76 that back them. Mutant 93
was later proved equivalent at the slice's outputs, and mutant 90 was found to change the slice's own
output ``wb_pending`` (Proofs of 10 and 93, and 90 at the slice's ports, below).

**90.** The slice's ``wb_pending`` is read only by the sequencer, in FLUSHING, which moves on at
``flushed && axi_idle && !(|wb_pending_q)``. FLUSHING follows DRAINING, so every slice is drained (pending
table and staging register empty) and the router stays stopped. After the walk no new operation, replay or
retry is left to push a write-back, so the busy slots only go away, and the flush waits for each slot that
was busy at the end of the walk. The last busy bit therefore falls at the latest at the edge E at which the
slice's ``flush_busy`` falls, ``wb_pending`` falls at E+1 and the sequencer's copy at E+2. ``flush_busy``
reaches the sequencer at E+1, and ``flushed`` is set at E+2. In the first cycle with ``flushed`` set the
copy of ``wb_pending`` is already 0, so the term never holds the state, and no port of the top differs.
The term only restates the flush's own wait. In a scratch copy of the RTL, a probe that raises an error
whenever the copy of ``wb_pending`` is set in FLUSHING with ``flushed`` set never fired in the twelve runs at
seeds 1 to 12 (745de76), and the mutation copied by hand passed the same 144 runs.

**93.** The write enable of tag SRAM 2 is held at 1 while ``bist_busy`` is high, so every read cycle of the
March C- engine writes as well. The chip enable still follows the engine, and the word written in a read
cycle is the value of the element's own write: the one that the next cycle writes to the same address in
elements 1 to 4, and 0 in the last element, whose reads expect 0. Both the bench's SRAM model and the kit's
``fakeram7_256x32`` model return the old word in a cycle that writes. Every read therefore returns what it
would without the mutant, each word takes the same sequence of values one cycle earlier, and the stuck bits
that the bench injects act at a write, so BIST_FAIL reads the same. After BIST the slice reset clears the
valid bits, and the tag words written during BIST are never used. Outside BIST the enable is unchanged. A
macro that returned the new word in a write cycle would show the mutant as a BIST failure of tag way 2, but
neither model does, so no bench input can show it. The mutation copied by hand passed ``bist`` at seeds 1 to
12 (745de76).

Run at a7adf81 and proofs
-------------------------

``signoff run signoff/lpc_slice.toml --only lock,design,bench,mutants -j 2`` at a7adf81 (1,398 s for the
mutants) left the same three survivors::

    PASS  bench        15 of 15 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 1398 s
            note: survivor 10 (all): rtl/lpc_pending_table.sv:154: u_flush.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_pending.replay_pick_q
            note: survivor 90 (control): rtl/lpc_wb_queue.sv:178: u_wb_queue.wb_pending stuck at 0
            note: survivor 93 (control): rtl/lpc_slice.sv:483: bist_we stuck at 1 in 'bist_busy ? bist_we : pipe_tag_we[w]', in the logic of g_sram[2].tag_we

We looked again for a difference at the top's ports that the specification defines, and found none for any
of the three, so the bench is unchanged. The proofs use the method of ``runs/lpc_top_mutants.rst`` (Proofs
of 15 and 102, ``make mutant-proofs``).

**10** is not proved. The scope is the whole slice, with its eight SRAMs as shared models whose output
after a cycle without ``ce_in`` is unknown and seen by each copy as a word of its own, so SRAM outputs are
not compared. ``scripts/formal/mutants/slice10.sed`` replaces the reset load of ``replay_pick_q`` by its
normal load, which is the tool's change for that register alone. The assumptions are the slice reset as
the sequencer drives it:

- ``rst_n`` and the boundary flop ``reset_n_q`` are low at the start, so the copies start one edge into a
  reset, as at power-up.
- Once asserted, ``rst_n`` stays low for at least two edges. The specification asks for eight edges of a
  running clock and lets only the sequencer assert it (Resets), so two is the weaker condition.

``replay_pick_q`` may differ while ``reset_n_q`` is low, and the fourteen stage-1 registers without a reset
(``s1_set``, ``s1_fields`` and the others that an issue loads) may differ as well, since the replay that
the mutant starts in the reset loads them. Invariants require ``replay_pick_q`` equal once ``reset_n_q`` is
high, the stage-1 registers equal whenever a stage-1 operation is valid, the SRAM outputs equal after every
issue that read them and every BIST read, and the March engine busy while it runs.

The base case passes from the common start for five steps (0 to 4, ``--bounded --depth 8``), and its check of
step 5 did not end within the run's limit of 53 minutes. The induction did not end either: at depth 3 it was
still on the third of its four queries when the run's limit stopped it after 115 minutes, and at depth 2 on
the last of three after 20 minutes. An earlier run at depth 4, with a counter in place of the boundary flop in
the reset assumption and without the last invariants, was stopped after 40 minutes, and ABC's ``dprove`` on
the same miter as an AIG (12,221 latches, 187,712 AND nodes) gave no answer in 15 minutes. The result is
therefore undecided, and no equivalence is claimed. Before the present form, the induction failed only on
states that no run reaches, such as a one-edge reset that the assumption's own counter let through or the
March engine running without ``bist_busy``. The proof does fail as it should on a mutation that is not
equivalent: with the reset value of ``replay_pick_q`` set to 1
(``tests/cases/proof_replay_pick_reset_high.sed``) the base case shows ``replay_pick_q`` differing after the
reset at step 2. A check that merges the logic the two copies share, with the reset assumption built into the
circuit, would be the next thing to try.

**90** is still open. The bench cannot show it, for the reason given above: the sequencer's
``wb_pending`` term only repeats the flush's own wait in a drained slice. The equivalence holds only at the
top, where the term is read, and it rests on the drain, the stopped router and the flush of all four slices
at once. A proof would need the sequencer and a slice together, with the router's and the AXI block's
behaviour in DRAINING and FLUSHING as assumptions (no request after the drain, fills only for outstanding
reads, write responses only for busy slots), or a lemma proved on the slice that ``flush_busy`` falls only
with every write-back slot free when no operation enters after the flush starts. Neither was written.

**93** is still open. Both SRAM models return the old word in a cycle that writes, so the extra writes of
the March reads change no read, and no bench input shows them. The shared macro model of the proofs does
not apply, because the mutant writes tag SRAM 2 where the RTL does not. A proof needs two arrays for that
macro and an invariant that allows them to differ only at the address of the March step whose write is
still to come, and, after a BIST cut short by a reset, only in sets whose way 2 the same reset has made
invalid. The last element's reads write 0 over words that must already be 0, so the invariant also needs
the March contents of the array. It was not written.

Proofs of 10 and 93, and 90 at the slice's ports
------------------------------------------------

We took the three survivors of the check at a7adf81 again and asked whether each is equivalent to the RTL
at the slice's own outputs. Mutants 10 and 93 are now proved equivalent there, in every cycle after the
slice's reset, by ``make mutant-proofs``. Mutant 90 is not equivalent at the slice's outputs, because the
register that it changes is the slice's output ``wb_pending``. It stays a survivor, and the argument above
that no input of the top shows it is still not proved.

Why the earlier proof of 10 did not end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The k-induction of ``mutant_proof.py`` holds each flop of the two copies as a variable of its own and ties
the pairs with equalities. A SAT solver does not merge logic through such equalities, so it must prove the
two copies of the slice's next-state logic equal gate by gate. At depth 1 the base case passed in 41 s,
and the induction step failed within two minutes, first on a state that only a reset of one edge reaches,
then on the March engine running and finishing at once. With both ruled out by invariants (in the cycle
after an internal reset edge every pending entry is free and no stage-1 operation is valid, and the engine
never runs and finishes together), the step was stopped after 20 minutes on one core without an answer.
We also tried ABC's ``pdr`` on a miter that holds the shared flops once, but its AIG could not be written
(Yosys stopped on 'x' bits left in the miter), and we did not go on with it once the method below
answered.

Method
~~~~~~

``scripts/formal/step_proof.py`` checks one clock cycle at a time. Both copies are read, flattened and cut
from their macros as before, and every flop is cut into its value before and after the edge. A flop that
the two copies must agree on is held as one value, so that Yosys merges the logic it feeds, and both copies
must compute the same next value for it. All names of one flop share the net of its next value, so each of
the slice's 5,469 flop bits is held once by that net, and the script stops if the names fall into
different flops in the two copies.

Flops and SRAM outputs that may differ form groups, each with a condition under which both copies must
hold the same value. The proof consists of

- a check from reset, in which both copies start with every flop and SRAM output equal and the start
  conditions hold, and
- one check for each choice of the group conditions before the edge, in which a group whose condition
  holds is held as one value and any other group as a value of each copy, and the invariants are assumed.

Each check asserts that every output and every SRAM write is equal in both copies, that every shared flop
gets the same next value, that each group is equal after the edge wherever its condition then holds, and
that the invariants hold after the edge. Together the checks are an induction of one cycle, so the
equalities hold in every cycle after reset. A choice of conditions that no state satisfies is reported as
empty. Each check is one SAT problem (SymbiYosys ``bmc`` of depth 1, smtbmc with yices, one core). With
``--bounded N`` the script instead runs N cycles from reset, each fed by the last, so that a failure there
is a real difference between the copies.

The SRAM model is the one of the top's proofs. Contents are free, a read that both copies make at one
address in one cycle gives both one word, any other read gives each copy a word of its own (so an SRAM
output after an idle cycle may differ), a cycle that writes reads the old word, and both copies must write
alike.

Mutant 10
~~~~~~~~~

The assumptions are those of the earlier proof, both from the slice reset as the sequencer drives it
(Resets, in the specification):

- ``rst_n`` and the boundary flop ``reset_n_q`` are low at the start, as at power-up;
- once asserted, ``rst_n`` stays low for at least two edges (the sequencer holds it for eight).

The environment keeps ``reset_n_q`` of the cycle before as a value of its own. The groups are

- the fourteen stage-1 registers without a reset, equal while a stage-1 operation is valid;
- the eight SRAM outputs, equal after the read of a new operation, a replay or a flush walk step, and after
  a March read;
- ``replay_pick_q``, equal unless the internal reset is asserted and was asserted in the cycle before.

The invariants are that the March engine is busy while it runs or finishes and never does both, and that
in the cycle after an internal reset edge every pending entry is free and no stage-1 operation is valid.

Mutant 93
~~~~~~~~~

The mutant also writes tag SRAM 2 in every read cycle of the March engine, so the two copies' arrays
differ and the shared model cannot stand for that macro. The proof holds both copies' words at one free
address of tag SRAM 2 exactly. A read there returns each copy's own word, a write there changes it, and a
read of any other address gives both copies one word. Because the address is free, what the checks show
for it holds for every address, and a cycle that reads another address at which the real arrays differ is
covered by the check whose tracked address that is. The assumptions are

- both copies start one edge into the slice reset (``reset_n_q`` low), as at power-up, and every input is
  free afterwards, including ``rst_n`` of any length, a BIST start at any time, and fills and write
  responses for any slot;
- an SRAM returns the old word in a cycle that writes, as the bench's model and the kit's
  ``fakeram7_256x32`` model both do. A macro that returned the new word would show the mutant as a BIST
  failure of tag way 2.

The groups are the seven other SRAM outputs, as for 10, and the output of tag SRAM 2, equal after the read
of a new operation, a replay or a flush walk step whose line state has way 2 valid, and after a March
read. The invariants are

- the March engine is busy while it runs or finishes, never both, its element is at most 5, and the write
  phase comes only in elements 1 to 4;
- the RTL copy's tracked word holds the March contents, which is the element's write value once the
  element has passed the address, in elements 1 to 4 the previous element's value before that, and 0
  throughout element 5;
- at most one stage-1 operation is valid, only in the write slot, a fill or replay in stage 1 is on its
  entry's set and way, a replay also on an entry in the replay state with its error bit, and the replay
  candidate is an entry in the replay state with its set;
- the two copies' tracked words differ only in the write phase of elements 1 to 4 at that address, with
  the mutant's word the element's write value, while the first element of a restarted March has not reached
  the address, or outside BIST with way 2 of that set invalid, not about to be set valid by the line-state
  update register or a replay in stage 1, and held by no pending entry that was filled without error.

Runs
~~~~

We ran ``make mutant-proofs`` and ``make proof-case`` side by side at 4441b5f, one core each. Both passed,
in 11 min 54 s each, with the top's two proofs in 123 s and 86 s. In the check names the digits give the
choice for each group in the order listed above, 1 where its condition holds.

.. list-table::
   :header-rows: 1

   * - survivor
     - check
     - result
     - time (s)
   * - 10
     - reset
     - pass
     - 21
   * - 10
     - cycle_111, cycle_101, cycle_011, cycle_010, cycle_001, cycle_000
     - pass
     - 30, 36, 46, 26, 44, 24
   * - 10
     - cycle_110, cycle_100 (a stage-1 operation in the cycle after an internal reset edge)
     - empty
     - 22, 21
   * - 10
     - all nine
     - proved
     - 282
   * - 93
     - reset
     - pass
     - 26
   * - 93
     - cycle_11, cycle_10, cycle_00
     - pass
     - 40, 56, 49
   * - 93
     - cycle_01 (the condition of tag SRAM 2 without that of the other SRAMs, which it implies)
     - empty
     - 26
   * - 93
     - all five
     - proved
     - 210

The bad case of 10 (``tests/cases/proof_replay_pick_reset_high.sed``, the reset value of ``replay_pick_q``
set to 1) runs three cycles from reset and fails in the third, where the pick differs with the reset
released::

    proof: bounded: FAIL in 98 s
    proof:   engine_0: ##   0:00:10  Assert failed in proof_top: proof_top.v:97098.5-97098.147 (_witness_.check_assert_proof_top_v_97098_48371)
    proof: the case fails as it should

The failing assertion is the group of ``replay_pick_q`` after the third cycle.

The bad case of 93 (``tests/cases/proof_tag2_bist_read_inverse.sed``) makes the mutant's change and writes
the inverse of the element's value in the read cycles. The check with both groups held as one fails in
element 5 at address 0x7f, where the RTL copy's word is 0 and the changed copy writes all ones in the read
cycle with no write to follow. The change is not equivalent at the ports. After a BIST without a reset a
valid line of way 2 keeps its valid bit with a tag of all ones instead of 0, and a lookup with tag 0 hits
in the RTL and misses in the changed copy::

    proof: reset: PASS in 24 s
    proof: cycle_11: FAIL in 52 s
    proof:   engine_0: ##   0:00:24  Assert failed in proof_top: proof_top.v:32518.5-32518.11922 (_witness_.check_assert_proof_top_v_32518_48886)
    proof: the case fails as it should

The failing assertion is the invariant on where the tracked words may differ.

Mutant 90
~~~~~~~~~

The tool forces the output of ``u_wb_queue.wb_pending`` to 0, and that register drives the slice's port
``wb_pending`` directly, so every write-back that is outstanding shows the mutant at the slice's outputs.
``scripts/formal/slice90_cover.sby`` covers ``wb_pending`` on the write-back queue from its reset and
reaches it in the fourth cycle (cycle 0 in reset, a push into slot 15 in cycle 1, ``busy_q[15]`` high in
cycle 2, ``wb_pending`` high in cycle 3), while the mutant's register stays 0::

    summary:   reached cover statement wb_pending_cover._witness_.check_964 at wb_pending_cover.sv:57.7-57.26 step 3
    DONE (PASS, rc=0)

The top uses the port only in the sequencer's exit from FLUSHING, where the argument above finds it
redundant. If that holds, no test through the top can catch 90, and a test has to look at the slice's
port. A better test would be an extra bench of the slice alone (``[[extra_bench]]`` in
``signoff/lpc_slice.toml``, which counts for the mutant check) that evicts a dirty line with its write
response held and checks that ``wb_pending`` is high from the edge after the write-back leaves on
``wb_valid`` until shortly after its write response, and low whenever no write-back is outstanding. It had
not been written at commit c8cb9d2, when this section was recorded. The slice bench that followed is in A
slice bench for mutant 90, below.

.. list-table::
   :header-rows: 1

   * - survivor
     - before
     - now
   * - 10 (all)
     - argued; k-induction stopped after 115 minutes
     - proved equivalent at the slice's outputs, one cycle at a time from reset
   * - 90 (control)
     - argued equivalent at the top
     - not equivalent at the slice's outputs (its own port); equivalence at the top argued, not proved
   * - 93 (control)
     - argued; no proof
     - proved equivalent at the slice's outputs, with tag SRAM 2 tracked at one free address

Sign-off's mutant check was not run again at c8cb9d2. Its own proof is unchanged, so it still listed all
three as survivors, and the bars stood at 29 of 30 and 18 of 20. No proof covers the top with mutant 90.
The check at 678f733 with the slice bench caught 90 (A slice bench for mutant 90, below).

A slice bench for mutant 90
---------------------------

Mutant 90 holds the slice's output ``wb_pending`` at 0. The top reads that port only in FLUSHING, where
the flush already waits for the same write-backs, so we gave the slice a bench of its own
(``tb/lpc_slice_tb.sv``), registered as an ``[[extra_bench]]`` of ``signoff/lpc_slice.toml`` at seeds 1
and 2. It instantiates ``lpc_slice`` alone and plays the top's side of every port as the specification
describes it: requests under ``REQ_CREDITS``, a response credit returned as each response leaves the
top's queue, line reads under ``RD_CREDITS`` with one fill at a time after ``fill_ack``, write-backs into
a staging queue of ``WB_CREDITS`` entries whose credit returns when the AW issues, write responses held
for a drawn delay, ``flush_start`` pulses and the sequencer's slice reset of 8 edges.

The check follows Write-back list and Idle and status outputs in the specification: a slot is busy while
its write is unacknowledged, and ``wb_pending`` (some slot busy) lags the list by one cycle. The bench sees
a write-back when it leaves on ``wb_valid`` and its end when the bench sends the write response, which
enters the slice through its input register.

.. list-table::
   :header-rows: 1

   * - cycles
     - ``wb_pending``
   * - from the cycle after a write-back leaves on ``wb_valid`` to the cycle after its write response
     - must be 1
   * - up to 3 cycles after the response (input register, list, ``wb_pending`` register), up to 6 cycles
       after the top's staging queue was full (a write-back waiting for a credit is already busy), and up
       to 3 cycles after the slice reset is asserted
     - may be 1
   * - every other cycle after the first reset, failed slots included
     - must be 0

The scenario runs evictions over three sets with the AW side stalling now and then, misses with write
responses held 300 to 500 cycles so that all 16 slots are busy, a flush whose write-backs fail at random
(every slot ends failed) and a second flush that retries them, a flush under traffic, and a slice reset
with at least four writes outstanding, followed by a last flush. The bench also predicts every response,
holds the slice to its credits, checks ``idle``, the error count and first failing line, ``flush_err``
and each retry's line, and compares DRAM with every touched line after each flush without errors.

At seeds 1 and 2 on the RTL (678f733, ``run_bench.py --extra-bench``, 43 s with the build)::

    slice bench: 390 write-backs (16 retries), at most 16 outstanding, 874 responses, wb_pending checked high in 7017 cycles and low in 2755, 9827 cycles
    slice bench: 393 write-backs (16 retries), at most 16 outstanding, 875 responses, wb_pending checked high in 7039 cycles and low in 2778, 9874 cycles

Each run takes about 0.05 s of simulation. ``tests/cases/wb_pending_stuck_low.sed`` makes mutant 90's
change (``wb_pending <= 1'b0`` in place of ``|busy_q``) and drops the assertions, and ``make bench-case``
runs the slice bench on that copy, which fails at both seeds with the new check. The whole target passed
in 13 min 14 s at 0a8bffd (a comment change after 678f733), all eight cases failing as they should, the
slice bench's last::

    bench: seed1: ERROR at cycle 163: wb_pending low while the write-back to slot 0 sent in cycle 162 is outstanding
    bench: seed2: ERROR at cycle 117: wb_pending low while the write-back to slot 0 sent in cycle 116 is outstanding
    bench: the case fails as it should (seed1, seed2)

Runs
~~~~

All runs used three cores (``-j 3``). ``signoff run signoff/lpc_slice.toml --only design,bench`` at 678f733
passed in 73 s (design 14 of 14, bench 15 of 15 in 71 s). Its bench check runs only the bench of
``designs/lpc_slice.json``, so the 15 items are those of before and the extra bench is not among them.
The extra bench runs on the unmutated RTL in coverage and in the mutant check.

The first run with coverage and mutants, at d503e4e, failed after 3 min 51 s. Both checks build with
Verilator's split C++ functions, and the forked process that drew the AW stalls lost its variable::

    ERROR coverage     1 of 2 items passed, 210 s
            error run: make exited with 2: Vbench___024root__0.cpp:243:79: error: '__Vfork_1__sync' was not declared in this scope
    ERROR mutants      0 of 1 items passed, 230 s

The stalls are now drawn in the top-side block (678f733). ``signoff run signoff/lpc_slice.toml --only
design,bench,coverage,mutants`` then passed in 15 min 42 s, 938 s of it in the mutant check::

    PASS  coverage     3 of 3 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 938 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/lpc_pending_table.sv:154: u_flush.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_pending.replay_pick_q
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 93 (control): rtl/lpc_slice.sv:483: bist_we stuck at 1 in 'bist_busy ? bist_we : pipe_tag_we[w]', in the logic of g_sram[2].tag_we

``mutants.csv`` gives ``90,control,caught,lpc_slice_tb.seed=2``, and the run's log shows the new check's
message from cycle 117 on. Coverage stayed at 556 of 556 lines and 270 of 270 branches.

.. list-table::
   :header-rows: 1

   * - figure
     - a7adf81
     - 678f733
   * - mutants, all
     - 29 of 30, survivor 10
     - 29 of 30, survivor 10
   * - mutants, control
     - 18 of 20, survivors 90 and 93
     - 19 of 20, survivor 93
   * - control at a release (the design's own bench alone)
     - 18 of 20
     - 18 of 20

An extra bench does not count at a release, so there 90 is still a survivor of the control draw, which
remains above its bar. Not run: the lock check, gate-level simulation and the rest of the slice's
sign-off, and the top's function set, whose bench is unchanged.

Runs after the credit change
----------------------------

The slice's function group on the RTL with four request and four response credits and the STATUS[12] fix
(63f9d83, ``signoff run signoff/lpc_slice.toml --only lock,design,bench,coverage,mutants -j 2``, 1,020 s
for the mutants) left only the two survivors that are proved equivalent (Proofs of 10 and 93, and 90 at the
slice's ports, above). No survivor was new, so this level got no new check::

    PASS  bench        15 of 15 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 1020 s
            note: survivor 10 (all): rtl/lpc_pending_table.sv:154: u_flush.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_pending.replay_pick_q
            note: survivor 93 (control): rtl/lpc_slice.sv:483: bist_we stuck at 1 in 'bist_busy ? bist_we : pipe_tag_we[w]', in the logic of g_sram[2].tag_we
    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 90 was caught by the slice bench in both runs. The draw holds two faults of the pseudo-LRU set decode,
``g_set[231].selected`` stuck at 0 and ``g_set[163].selected`` stuck at 1, and ``misses`` caught both. At
this level each sits in all four slices, so the victim order check finds it in one of them. The top's
mutant 107, the second kind in slice 3 alone, survived, and ``misses`` got a check for it (Mutants of the
top-level bench, Survivor 107 after the credit change).

The same command with ``-j 3`` at baf2cfd, with that check, gave the same two survivors and the same counts
(774 s for the mutants). Coverage stayed at 556 of 556 lines and 270 of 270 branches in both runs::

    PASS  bench        15 of 15 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 774 s
    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Two mutants changed the run that the tool names. 7 was caught by ``stalls`` instead of hanging in
``resets``, and 109 hung in ``errors`` instead of failing ``misses``. The tool names one run, so we ran 109
through ``misses`` of the baf2cfd bench by its ``+signoff_mutant=109`` command, and it still fails there with
``response for ID 11, which is not outstanding``. The two ``make bench-case`` entries on ``misses``
(``queue_full_from_write_slot.sed`` and ``entry2_answered_by_other_slot.sed``) still fail as they should.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - 63f9d83, four credits
     - 29 of 30 (97%), survivor 10
     - 19 of 20 (95%), survivor 93
   * - baf2cfd, victim after misses in other sets
     - 29 of 30 (97%), survivor 10
     - 19 of 20 (95%), survivor 93

Not run: the lock check had no lock to compare with (N/A in both runs), and gate-level simulation and the
rest of the slice's sign-off were not run.
