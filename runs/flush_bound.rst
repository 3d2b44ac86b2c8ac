Flush bound of the bench
========================

The specification (Flush) bounds a flush that finds no failed slot by 2 x (256 + D + 24) + ceil(D / 16) x L
= 560 + 2 x D + ceil(D / 16) x L cycles: one read slot for each of the 256 sets and each of the D dirty
ways that the walk writes back, the 24 read slots that fills and replays of older entries can take, and the
write round trips L. The bench's ``flush_bound`` still used 608 + ceil(D / 16) x L, the form of the plan
with eight pending entries (48 lost slots and no term for D), and added 200 cycles for register polling. For
D = 0, which the takeover case of ``flush`` judges, that allowed 808 cycles where the specification allows
562 (560 and one read slot for a retry step that finds its slot taken over).

Fix
---

``flush_bound`` is now the specification's formula with no allowance. The bench cannot see a slice's
``flush_busy``, so it judges a length that the flush certainly reached. The flush starts before ``reg_ack``
rises for the FLUSH write, since a write has taken effect by then (Interface, Register port), and it still
runs when the last STATUS read that shows it busy samples, which is after that read's request. The time from
the first to the second is held to the bound, so polling can never fail a flush that keeps to it. D is still
taken as the most lines of one slice changed since the previous flush, which is at least the number that the
walk writes back. The specification's Bench runs table states the rule.

The price is resolution. The D = 0 flushes take at least 512 cycles in the slice, and they read as 425 to
433, so an overrun smaller than that shortfall (at least 80 cycles here) would pass unseen. The earlier measure (from the end of the
FLUSH write to the end of the read that shows the flush done) ran the other way and needed its allowance.

Results
-------

``make bench-seeds`` at 745de76, with the ten takeover attempts of each ``flush`` run printed by ``+trace``
(74 judged, 46 with the eviction held behind the walk, as at 23c37ee):

.. list-table::
   :header-rows: 1

   * - case
     - before (23c37ee)
     - now (745de76)
   * - takeover at the flush start, D = 0, 74 flushes at seeds 1 to 12
     - 552 to 561 cycles from the end of the write, bound 808
     - busy for at least 425 to 433 cycles, bound 562
   * - FLUSH under the peak workload, seeds 1 to 12
     - 1,225 cycles at the default seed, bound 2,032
     - busy for at least 1,020 to 1,097 cycles, bounds 1,740 to 1,968
   * - takeover with the retry waiting for the staging register (``make bench-case``)
     - 936 cycles, bound 808, fails
     - at least 808 cycles, bound 562, fails

The RTL keeps to the specification's bound at every seed, so nothing is added to ``signoff/pending``. The
bad case still fails::

    ERROR at cycle 3591: flush with a failed slot taken over at its start was busy for at least 808 cycles, bound 562 (offset 13)

The figure ``bench_flush_peak_cycles`` still runs to the end of the read that shows the flush done, but now
from the rise of ``reg_ack`` for the write. It read 1,174 in the sign-off runs at 745de76 (1,225 before).

Four slices writing back at once
--------------------------------

A probe run (a copy of the bench that also watched each slice's ``flush_busy`` and write-back ports, not
kept) flushed 256 dirty lines in every slice, one in each set. Every slice stayed busy for 3,095 to 3,108
cycles from ``flush_start``, and the longest time from a write-back leaving a slice to its response
returning was 70 cycles. The bound 560 + 2 x D + ceil(D / 16) x L gives 2,192 with that L, so it was not
true. The bench did not see it because its L, the memory model's longest write delay plus 144 cycles of
queueing and pipeline, is 174 and gives 3,856.

The cause is in ``lpc_axi`` and ``lpc_wb_queue``. The top's W issue sends one beat every three cycles, and
it takes the slices' write-backs in turn from their staging entries (``WB_CREDITS`` = 2 per slice). A walk
step that writes back waits in issue while the slice's staging register is full, which lasts until the top
takes one of the slice's entries. With four slices writing back, each slice gets one line every 12 cycles,
and that wait counts in neither term of the old bound.

The specification (Flush) now bounds a flush that finds no failed slot by 560 + 2 x D + 3 x N +
ceil(D / 16) x (L + 10). N is the number of lines that the write channel sends while the flush waits, L
runs from a W beat to its B response at the AXI port, and the 10 cycles are the top's own pipeline on both
sides of it. Each cycle in which the memory holds a valid AW or W adds one, and write-backs issued before
the flush add L + 10 once. The probe's flushes against it, at seed 1, with D as the lines that the slice
sent during its flush and N as every W beat from the flush start to the slice's end:

.. list-table::
   :header-rows: 1

   * - case
     - busy from ``flush_start`` (cycles)
     - new bound
     - old bound, L from the slice
   * - one slice, D = 0
     - 517
     - 560
     - 560
   * - one slice, 256 lines, one per set
     - 1,055
     - 2,512 (N 256, L 32)
     - 1,680 (L 38)
   * - four slices, 256 lines each, one per set
     - 3,095 to 3,108
     - 4,864 (N 1,024, L 35)
     - 2,192 (L 70), exceeded
   * - four slices, 256 lines each in sets 192 to 255
     - 3,468 to 3,494
     - 4,816
     - 2,144 (L 67), exceeded
   * - slices with 256, 128, 64 and 0 lines
     - 1,492, 1,197, 933, 517
     - 3,104, 2,303, 1,784, 560
     - 2,048, 1,304, 932 (exceeded), 560
   * - four slices, 256 lines each, ``wready`` at 30%
     - 5,678 to 5,708
     - 7,430 to 7,433 (2,601 held cycles)
     - 3,232 (L 135), exceeded
   * - four slices, 1,024 lines each
     - 12,310 to 12,318
     - 17,648
     - 6,960 (L 68), exceeded
   * - one slice, 256 lines, writes answered after 300 to 400 cycles
     - 5,983
     - 8,400 (L 400)
     - 7,568 (L 406)

By hand, with nothing queued at the start, the bound is 560 for D = 0, 1,840 + 16 x (L + 10) for one
slice of 256 lines, 4,144 + 16 x (L + 10) for four such slices, and 2,416 + 16 x (L + 10) for the slice
of 256 lines among 256, 128, 64 and 0 (N 448). The probe also ran four slices with ``awready`` at 40% and
``wready`` at 30%, four slices of 256 lines with writes answered after 300 to 400 cycles, sixteen earlier
write-backs still in flight, and FLUSH under the peak workload and under traffic to one slice. Every
slice kept to its bound, by at least 272 cycles where it wrote lines back and by 43 cycles at D = 0.

Bench
-----

The flush run now flushes 256 dirty lines in every slice twice, the second time with ``wready`` low in
70% of cycles, and holds every bounded flush to the new form. It counts W beats and held cycles at the
AXI port from before the FLUSH write to the end of polling, and measures L there as the longest time from a
W beat to its B response. Judged first against the old formula with the bench's L of 174, the second
flush failed::

    ERROR at cycle 42451: flush of 256 lines in every slice with wready at 30% was busy for at least 5306 cycles, bound 3856

The first flush passed the old formula (at least 3,010 cycles against 3,856), because the bench's L is
larger than the round trip of 70 that the probe saw. ``make bench-case`` gains a write channel that
sends one W beat every five cycles instead of three (``tests/cases/write_beat_every_five_cycles.sed``),
which must fail the first flush::

    bench: flush.seed1: ERROR at cycle 36388: flush of 256 lines in every slice was busy for at least 5076 cycles, bound 4816

The two other flush cases of ``make bench-case`` still fail as they should. A channel slowed by one cycle a
beat was also tried and passed (at least 4,005 cycles, bound 4,816), because the bound counts the 2 x D
cycles of the steps and the response waits in full as well. So a slowdown of less than two cycles a beat
goes unseen by this case.

.. list-table::
   :header-rows: 1

   * - flush in the flush run, seeds 1 to 12
     - busy for at least (cycles)
     - old bound (L 174)
     - new bound
   * - 256 lines in every slice
     - 3,010 to 3,011
     - 3,856
     - 4,816 to 4,848
   * - 256 lines in every slice, ``wready`` at 30%
     - 5,306 to 5,536
     - 3,856, fails
     - 7,096 to 7,304
   * - FLUSH under the peak workload
     - 1,020 to 1,097
     - 1,740 to 1,968 (at 745de76)
     - 1,988 to 2,136

The flush run takes 2.1 s of wall time in ``signoff run`` (1.4 s before), and all twelve runs 14.8 s
together. At 9a96ec8 ``signoff run signoff/lpc_top.toml --only lock,design,bench,coverage,mutants``
passed: bench 16 of 16 items, coverage 100% of 1,342 lines and of 612 branches, mutants 29 of 30 and 19
of 20, with survivors 15 and 102 as before.

Not run: ``make bench-seeds`` for the runs other than flush, gate-level simulation, and ``make signoff``.
The probe ran each case at one seed. The RTL is unchanged.
