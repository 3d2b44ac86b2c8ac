Mutants of the top-level bench
==============================

The first mutant run (``signoff run signoff/lpc_top.toml --only mutants -j 4``, RTL of 9b916b9, 753 s)
failed the bar over all modules::

    FAIL  mutants      1 of 2 items passed, 753 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)

Control logic passed at 17 of 20. The survivors showed what the bench never did: it used only some
write-back slots of each slice, never looked at the pseudo-LRU victim order, never lost the rail with no
request outstanding, and had no way to make a regfile fail its BIST.

The bench got six directed checks, all derived from what the ports show: every write-back slot of every
slice filled and then failed, with the retry flush checked against DRAM; the victim order of every set in
every slice read from the AW addresses after four misses; a rail loss with nothing outstanding after all
64 IDs have been shown on ``coh_req_data`` with ``coh_req_valid`` low; and a stuck bit in each regfile
through a fault hook of the regfile model, so that BIST_FAIL_TOP must read 0xF. The victim order is now
stated in the specification.

The run of ``make function`` at 3ba4bab (the clamp and AXI changes were in by then, so the draw moved a
little) passed::

    PASS  mutants      2 of 2 items passed, 322 s
            all: 90 % (at least 85), 27 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - 9b916b9, first bench
     - 21 of 30 (70%)
     - 17 of 20 (85%)
   * - 3ba4bab, sharpened bench
     - 27 of 30 (90%)
     - 19 of 20 (95%)

Four survivors remained then: ``req_in`` of the register port never reset, the write-back regfile's read
enable stuck at 1, the flush's retry-done condition, and one clamp-enable copy stuck open.

Survivors at 46718ed
--------------------

``make function``'s command with two cores (``signoff run signoff/lpc_top.toml --only
lock,design,bench,coverage,mutants -j 2``) at commit 46718ed, whose bench has ``reset_edges`` and the
slot cases inside ``errors``, passed with the same three survivors as the mutants run at 976c773 (the
register-port change, before the slice's two new checks) and as the top's sign-off run at c5fd8d5::

    PASS  coverage     4 of 4 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 1107 s
            note: survivor 15 (all): rtl/lpc_regfile_128x64.sv:13: u_axi.u_wb_hi.ren stuck at 1 at pin ren_in of u_axi.u_wb_hi.u_macro
            note: survivor 29 (all): rtl/lpc_slice_pipe.sv:608: '!retry_failed' stuck at 0, in the logic of u_slice3.u_pipe.flush_retry_done
            note: survivor 102 (control): rtl/lpc_rail_seq.sv:398: u_rail_seq.clamp_iso_n[10] stuck at 1
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

No test was found that can catch any of the three, and none was added for them:

- 15: the write-back regfile's read is taken into ``axi_wdata`` one edge after the edge that reads it,
  and the BIST compares one edge after its read as well. A read at every edge therefore gives the same
  value at every use, and the output never differs. The tool's rule for idle RAM pins did not set it
  aside.
- 29: a retry step for a slot that is no longer failed waits for a free staging register instead of
  ending at once. A slot heals between the flush start and its step only when a newer write of its line
  succeeds in that window, and the wait then only delays the flush. No write, answer or status bit
  changes, and the specification gives no cycle bound that the delay breaks.
- 102: the copy drives the east clamps of slice 3 (line reads, fill acknowledge, write-backs). The top
  clears and holds its read, fill and write-back queues for a slice while ``slice_rst_n`` is low, and the
  sequencer drops ``slice_rst_n`` at the same edge as it closes the clamps. In the two cycles of STARTING
  in which the slice is out of reset behind closed clamps, its valid outputs are 0. The copy is therefore
  hidden in the RTL bench, and only a powered-off slice, whose outputs are unknown, shows it: the
  rail-off netlist simulation does, and its bad case ties one clamp open. A rail loss at each of 16 cycles
  after a miss in a set of four dirty ways, in each slice, was tried in the ``rail`` run and did not catch
  it, so it was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - 976c773, ``--only lock,design,bench,mutants -j 2`` (1,503 s)
     - 28 of 30 (93%)
     - 19 of 20 (95%)
   * - 46718ed bench
     - 28 of 30 (93%)
     - 19 of 20 (95%)

Survivors at 1b85964, and the flush with a slot taken over
----------------------------------------------------------

The mutant check at 1b85964 (``signoff run signoff/lpc_top.toml --only lock,design,bench,mutants -j 2``,
829 s) left the same three survivors::

    PASS  mutants      2 of 2 items passed, 829 s
            note: survivor 15 (all): rtl/lpc_regfile_128x64.sv:13: u_axi.u_wb_hi.ren stuck at 1 at pin ren_in of u_axi.u_wb_hi.u_macro
            note: survivor 29 (all): rtl/lpc_slice_pipe.sv:608: '!retry_failed' stuck at 0, in the logic of u_slice3.u_pipe.flush_retry_done
            note: survivor 102 (control): rtl/lpc_rail_seq.sv:398: u_rail_seq.clamp_iso_n[10] stuck at 1
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

We looked at each again for a difference at the ports that the specification defines.

**29 is caught now.** Its retry step waits for a free staging register even when the slot is no longer
failed. Two things must meet for that to show. Only the operation in flight at the flush start can take a
failed slot over before its retry, by evicting a dirty line whose earlier write-back failed. The staging
register is full only while the slice's write-back credits are out, which takes a stalled AW channel. The
flush then has nothing to retry and writes nothing back, so the specification's bound for D = 0 applies,
while the mutant's flush waits for AW before it walks. The specification now states that such a retry sends
nothing and does not wait for the staging register (Flush).

The ``flush`` run got a case in slice 3 before its other flushes. In each of ten attempts a flush that fails
leaves a cached line in a failed slot, a hit dirties the line again and three misses make it the victim of
its set. With ``awready`` low, four evictions in other sets fill the AW register, its skid and both
write-back entries of the slice. The line's eviction is then sent a set number of cycles after ``reg_req``
of the FLUSH write rises, and AW is let go 400 cycles after the write, so that the stalled writes are
answered before the walk ends. A flush that finds the slot taken over writes the line once and must end
within ``flush_bound`` for D = 0 (808 cycles with the polling allowance). A second write of the line shows
that the eviction was held behind the walk and that the flush retried the old data, and that flush is not
judged. The offset moves one cycle later after an eviction ahead of the flush and one cycle earlier after a
held one, so it stays at the edge between them, and the case fails unless both kinds were seen.

The mutation copied by hand into a scratch copy of the RTL (``tests/cases/flush_retry_waits_for_staging.sed``,
which changes every slice) failed ``flush`` at seeds 1 to 6. The RTL passes ``flush`` at seeds 1 to 12
(``make bench-seeds`` at 23c37ee), where the 74 judged flushes took 552 to 561 cycles and 46 attempts had
the eviction held::

    ERROR at cycle 3591: flush with a failed slot taken over at its start took 936 cycles, bound 808 (offset 13)
    ERROR at cycle 2012: flush with a failed slot taken over at its start took 944 cycles, bound 808 (offset 12)

``make bench-case`` runs this case. The tool's own mutant (slice 3 alone) was caught by ``flush`` at the
same cycle as the first line above.

**15, argued equivalent at the ports** (proved later, in Proofs of 15 and 102 below). With ``ren`` stuck
at 1 the upper write-back regfile reads at every edge
instead of only at the edges where ``w_read`` or the BIST read step is high. Its read data is used in two
places, each one edge after a read: ``axi_wdata`` loads ``wb_rdata`` at the edge after ``w_read``, and
``lpc_bist_ctrl`` compares ``rf_rdata`` at the edge after ``step_read`` (``check``). ``w_read`` never comes
at two edges in a row. At each use the read register still holds the word of the edge before, which the RTL
reads too, because the model's read register takes the next word at the same edge at which the using flop
takes the old one. The extra reads change ``rdata`` only between uses, and nothing else reads it, so no input
shows a difference at a port. The tool's rule for unused reads did not set it aside.

**102, argued equivalent in the RTL** (proved later under the assumptions given in Proofs of 15 and 102
below). ``clamp_iso_n[10]`` drives the east clamps of slice 3 (``rd_*``,
``fill_ack`` and ``wb_*`` apart from ``wb_pending``). Stuck at 1 they let these outputs through while the
sequencer has the clamps on. The top uses them only through ``rd_valid``, ``wb_valid`` and ``fill_ack``:
its read and write-back queue counters and its fill state are cleared and held while ``slice_rst_n`` is low,
and a queue entry that a valid writes during the reset is written again before it is read. The clamps are on
while ``slice_rst_n`` is high only in the last two cycles of STARTING and of the reset at the end of BIST.
The slice has then been in reset for at least six edges of its running clock, so its valids are 0. An RTL
slice keeps its state while the rail is off, so nothing that the bench can drive (``test_mode`` opens
every clamp in both designs) shows a difference at the ports. It shows only with a slice whose state is
unknown, which is what the rail-off netlist simulation checks. We ran it (``scripts/rail_off/netsim_run.sh``
with ``+requests=200 +stop_on_error``) on a scratch copy of the top netlist of the development build at
c9cd609, with the slice netlist of c5fd8d5, in which the enable pin of every east clamp of ``u_slice3`` (209
cells) was tied high. It failed before the first workload, while the slices were still held after
power-up::

    NETSIM ERROR at cycle 105: always-on state elements are unknown
      cycle 105: dut.\u_axi.fill_ack_q[3]$_SDFF_PN0_ .state
      cycle 105: dut.\u_axi.rq_entry[12][0]$_DFFE_PP_ .state
    checks: 40 cycles with unknown always-on state (207 bits), 0 with unknown ports, 0 link errors, 64 macro notes

The project's own case for that run (``rail_off_clamp_bypass.tie``, a west clamp of ``u_slice1``) shows the
same kind of failure.

Run at 23c37ee
~~~~~~~~~~~~~~

``signoff run signoff/lpc_top.toml --only lock,design,bench,mutants -j 3`` on a clean copy of 23c37ee
(528 s for the mutants)::

    PASS  bench        16 of 16 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 528 s
            note: survivor 15 (all): rtl/lpc_regfile_128x64.sv:13: u_axi.u_wb_hi.ren stuck at 1 at pin ren_in of u_axi.u_wb_hi.u_macro
            note: survivor 102 (control): rtl/lpc_rail_seq.sv:398: u_rail_seq.clamp_iso_n[10] stuck at 1
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - 1b85964, ``-j 2`` (829 s)
     - 28 of 30 (93%)
     - 19 of 20 (95%)
   * - 23c37ee, flush takeover case (528 s)
     - 29 of 30 (97%)
     - 19 of 20 (95%)

The two survivors stay in the draw, since the tool replaces only what it proves or sets aside. Coverage was
not run again.

Run at 745de76
~~~~~~~~~~~~~~

With the four checks for the slice's control survivors and the specification's flush bound
(``runs/lpc_slice_mutants.rst``, ``runs/flush_bound.rst``), ``signoff run signoff/lpc_top.toml --only
lock,design,bench,coverage,mutants -j 2`` passed with the same two survivors (916 s for the mutants)::

    PASS  bench        16 of 16 items passed, 130 s
    PASS  coverage     4 of 4 items passed, 177 s
    PASS  mutants      2 of 2 items passed, 916 s
            note: survivor 15 (all): rtl/lpc_regfile_128x64.sv:13: u_axi.u_wb_hi.ren stuck at 1 at pin ren_in of u_axi.u_wb_hi.u_macro
            note: survivor 102 (control): rtl/lpc_rail_seq.sv:398: u_rail_seq.clamp_iso_n[10] stuck at 1
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Coverage stays at 100% of 1,344 lines and of 616 branches.

Proofs of 15 and 102
--------------------

Neither survivor changes anything at the ports that the specification makes checkable (above), so no bench
check was added for them. We proved both equivalent to the RTL with Yosys and SymbiYosys instead (``make
mutant-proofs``, outside CI, ``scripts/formal/mutant_proof.py``, run at 2932d20 on one core each, with
``make proof-case`` for the bad cases).

The tool's line for a survivor names the file, the line and the signal, and a sed script in
``scripts/formal/mutants`` makes exactly that change in a copy of the RTL. Both copies of a scope of the
design are read with ``read_slang`` and flattened, and a generated top drives them with the same inputs.
Every macro is cut out and replaced by one model that both copies share. Both copies must write it alike,
each has its own read register, and its contents are free, so a read that both make at the same address in
the same cycle returns one word to both and any other read returns a word of its own. The copies start in
the same state, which may be any state, and every output, every register and every macro write must agree
in every cycle, apart from the registers that the mutant is allowed to change. These equalities are proved
by k-induction (smtbmc with yices), which gives an unbounded result, and the base case runs from the common
start to the same depth.

.. list-table::
   :header-rows: 1

   * - survivor
     - scope
     - assumptions
     - result
     - time
   * - 15
     - ``lpc_axi`` with ``lpc_bist_ctrl``
     - none
     - proved, k-induction depth 3
     - 95 s
   * - 102
     - ``lpc_rail_seq``, ``lpc_axi`` and the east clamps of every slice
     - ``rst_n`` at the start; slice 3's outputs after its reset, proved on the slice
     - proved, k-induction depth 4
     - 79 s

**15.** The scope holds the only reader of the regfiles' read data outside ``lpc_axi``, because
``lpc_top`` passes ``rf_rdata`` to ``lpc_bist_ctrl`` alone, so its outputs cover every port of the top that
the mutant could reach. No input is constrained. Only the read register of ``u_wb_hi`` may differ, and every
other register, the AXI and slice ports and the BIST results agree from any common state. The regfile model
holds its read register while ``ren_in`` is low, as the bench's model does. The proof fails as it should
with ``ren`` stuck at 0 instead (``tests/cases/proof_wb_hi_never_read.sed``): the base case shows
``axi_wdata`` and ``fail_top`` differing at step 2.

**102.** The scope is wired as in ``lpc_top``, with bit 10 of the clamp enables kept inside and the other
eleven as outputs. Two assumptions are made:

- ``rst_n`` is low in the first cycle. The core reset is asserted asynchronously from power-up (Resets, in
  the specification), and nothing before it is judged. It may be asserted again at any later cycle.
- Slice 3, whose outputs are free inputs of the scope, puts ``rd_valid``, ``wb_valid`` and ``fill_ack``
  low two edges of its clock after an edge at which ``slice_rst_n`` was low, and its clock has an edge at
  the end of every cycle with ``slice_clk_en`` high. ``scripts/formal/slice_reset_outputs.sv`` proves the
  first part on the slice RTL from any state with every other input free (k-induction, 21 s): the three
  outputs are registers that the slice's internal reset clears, one boundary flop after ``rst_n``. A
  ``wb_valid`` without its reset (``tests/cases/proof_wb_valid_unreset.sed``) fails it at step 2. The
  second part is what ``lpc_clock_gate`` does with ``slice_clk_en``. In test mode the gate gives more
  edges, which the assumption leaves out, so it only asks less of the slice.

The other free inputs stand for the router, the other slices and the register port, which are the same in
both designs and so agree as long as every output of the scope does. The mutant may change the four
read-queue entries and the two write-back entries of slice 3, which a valid written during the slice reset
overwrites, and ``fill_ack_q``. Invariants require each queue entry to agree whenever the queue's head and
count make it live. Further invariants give what the sequencer keeps after a reset: ``iso_en`` is the
inverse of every clamp enable copy, ``count`` stays at 9 or below, the slice clocks run in STARTING and
BIST, and in STARTING and in the reset after BIST the clamps are on and ``slice_rst_n`` is high exactly from
count 8 on. All of them are proved in the same induction. With the east clamps of slice 3 stuck closed
instead (``tests/cases/proof_clamp_east3_shut.sed``) the base case fails at step 15, where the write-back
queue counters differ once the power-up sequence has opened the clamps; ``make proof-case`` runs it at depth
24.

Both proofs are of the RTL alone. An unpowered slice, whose outputs are unknown, is outside them, and the
rail-off netlist simulation is still what shows mutant 102 there. Sign-off still lists both as survivors.
Its own proof starts from zeros with every instance cut out (``signoff help function``), which leaves the
regfile's read register and the slice's reset outside it. The top's mutant check was not run again for
this, and the bars stand at 29 of 30 and 19 of 20.

Survivor 107 after the credit change
------------------------------------

On the RTL with four request and four response credits per slice and the STATUS[12] fix (63f9d83), the
top's function group (``signoff run signoff/lpc_top.toml --only lock,design,bench,coverage,mutants -j 3``)
passed with one new survivor in the control draw beside 15 and 102::

    PASS  mutants      2 of 2 items passed, 990 s
            note: survivor 107 (control): rtl/lpc_plru.sv:45: 'touch_set_q == SET_W'(s)' stuck at 1, in the logic of u_slice3.u_plru.g_set[84].selected

With the mutation, set 84 of slice 3 takes the pseudo-LRU update of every access to slice 3. The victim
order check of ``misses`` interleaves the sets, so set 84 does see the other sets' touches, but each set's
hits come in a random way order, so the sets' states are unrelated and whether another set's touch moves the
victim of set 84 is left to chance. At seed 1, which sign-off runs, all four victims of set 84 in slice 3
came out as the tree predicts. We made the same change by hand in a scratch copy of the RTL, on ``u_slice3``
alone (``tests/cases/plru_set84_takes_every_touch.sed``), and the bench of 63f9d83 passed ``misses`` at seed
1 and failed it at seeds 2 and 3::

    ERROR at cycle 21758: victim order: slice 3 set 84 way 3 written back 0 times after miss 2, expected way 3

The new check (``victim_after_other_sets`` in ``misses``, right after the victim order) makes every
disturbing touch move the victim:

- Writes to all four ways of every set of every slice, in a random order with the last to way 2 or 3,
  leave every way dirty and every set pointing to way 0 or 1.
- One miss per set in ascending set order, interleaved over the slices, touches way 0 or 1 of its own set.
  A set that also took the touch of an earlier set points to way 2 or 3 instead, and the AW address of its
  eviction shows it.
- A second round in descending order, whose victims are all in way 2 or 3, covers the first sets of the
  first round, which few other misses precede. A touch is written one cycle after its access, so the miss
  just before a set may not yet have reached that set's bits when it reads them.
- A flush then leaves every line clean, as the victim order left them, so the rest of the run starts as
  before.

With the new check the case fails at seed 1 in both rounds, and ``make bench-case`` has it::

    ERROR at cycle 32656: victim after misses in other sets: slice 3 set 84 way 1 written back 0 times in the ascending round, expected way 1
    ERROR at cycle 35744: victim after misses in other sets: slice 3 set 84 way 3 written back 0 times in the descending round, expected way 3
    bench: the case fails as it should (misses)

To see that it holds for sets at either end of both rounds, a scratch copy gave the fault to set 0 of slice 0,
set 255 of slice 1, set 1 of slice 2 and set 254 of slice 3, switched on only after the victim order's
flush so that the model entered the new check in step. ``misses`` failed at seeds 1 and 2 on all four sets,
in both rounds. The RTL passes ``misses`` at seeds 1 to 3 (``scripts/bench/run_bench.py --runs misses``).
The run takes 82,065 cycles at seed 1 instead of
65,271, and 3.0 s in sign-off's bench, whose twelve runs simulated in 14.6 s together.

The top's function group at baf2cfd (``-j 2``, the same command otherwise) caught 107 in ``misses`` with the
lines above, and left the two survivors that are proved equivalent (Proofs of 15 and 102)::

    PASS  bench        16 of 16 items passed, 200 s
    PASS  coverage     4 of 4 items passed, 229 s
    PASS  mutants      2 of 2 items passed, 1344 s
            note: survivor 15 (all): rtl/lpc_regfile_128x64.sv:13: u_axi.u_wb_hi.ren stuck at 1 at pin ren_in of u_axi.u_wb_hi.u_macro
            note: survivor 102 (control): rtl/lpc_rail_seq.sv:398: u_rail_seq.clamp_iso_n[10] stuck at 1
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - 63f9d83, four credits
     - survivor 15
     - survivors 102 and 107
   * - baf2cfd, victim after misses in other sets
     - 29 of 30 (97%), survivor 15
     - 19 of 20 (95%), survivor 102

Coverage stays at 100%, now of 1,342 lines and 612 branches. Not run: the other bench runs at more seeds
(``make bench-seeds``), the ``make bench-case`` entries other than this one and the two on ``misses`` (both
still fail as they should), gate-level simulation and the rest of the top's sign-off. The lock check had no
lock to compare with (N/A). The slice's runs at the same commits are in Mutants of the slice, through the top-level
bench, under Runs after the credit change.
