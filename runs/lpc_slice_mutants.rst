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

Survivors
---------

These are the tool's lines. None was shown to be equivalent; each is an open weakness of the bench.

- 10 (all): ``rtl/lpc_pending_table.sv:154``, ``rst_n`` stuck at 1 in the reset branch of
  ``u_pending.replay_pick_q``. The register is loaded before each use, so its value after reset may not
  reach a port; this was argued, not proved.
- 17 (all): ``rtl/lpc_line_state.sv:74``, ``dirty_set_q[1]`` stuck at 1 in the store of ``dirty_q``. Way 1
  would stay dirty after it is cleaned. The ``slots`` run's checks on clean ways in sets 60 and 61 did not
  catch it; the note does not say which set's flop was mutated, and that was not looked into.
- 20 (all): address bit 0 of the write port of ``u_pending.err_q`` inverted.
- 90, 91, 93, 103, 108, 109 (control): ``wb_pending`` stuck at 0 in the write-back queue, an inverted slot
  compare in ``g_entry[2].alloc_answered``, ``bist_we`` stuck at 1 into the tag SRAM 2 write enable, the
  write-back queue's ``!push_retry`` stuck at 1, the flush's ``write_err`` taken in F_WALK, and the
  pipeline's ``issue_any`` inverted into ``s1_queue_full``. The control draw sits at its bar (70%).
