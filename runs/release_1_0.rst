Release 1.0
===========

Release 1.0 is commit af874f0, tagged ``v1.0``. Its build is the fourth ``make signoff`` from a clean
clone with an empty build folder (`make_signoff <make_signoff.rst>`__, fourth clone). Every stage of it
ran on the flow files of 489a0c9, which af874f0 leaves unchanged. The run took two working sessions on
the same build folder, and its last start set ``ECO_ROUNDS=2``, so that the ECO took its second round
(route clean) rather than its third (6 router violations, one a short).

The block is not signed off. The slice signed off, and the top's sign-off ended SIGNOFF FAIL on setup at
func SS, slew, and one DRC rule. The own scan shift simulation and flat timing failed too. The misses stand
in ``signoff/pending`` with their causes.

make signoff
------------

``build/signoff/summary.txt`` of the last start::

    top-synth        PASS      1 s
    slice-layout     PASS      2 s
    top-final        PASS    167 s
    slice-signoff    PASS   1671 s  SIGNOFF PASS
    scan-sim         FAIL      1 s
    reset-sim        PASS     34 s
    rail-off-sim     PASS   1185 s
    bist-sim         PASS    354 s
    clamp-check      PASS     23 s
    cell-check       PASS     15 s
    top-signoff      FAIL   2429 s  SIGNOFF FAIL
    ir-maps          PASS     42 s
    flat-timing      FAIL    732 s

The stages kept by their stamps took 7,925 s (slice layout), 41 s (top synthesis) and, for the top up to
fill, 5,504 s in the first session. The ECO's rounds took 5,309 s, 5,911 s and 5,524 s.

The sign-off verdicts::

    SIGNOFF PASS lpc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL lpc_top (not signed off): 25 passed; failed: drc, slack; open: electrical; not applicable:
    lock, frozen, antenna, rebuilt, faults, record

    fail setup/func/SS: -0.009668 ns (at least 0), u_rail_seq.g_clamp[7].open_q$_DFF_P_/QN to
         u_axi.rq_entry[8][5]$_DFFE_PP_/D; 9 of 12582 endpoints miss, by 0.03902 ns in all
    fail output_setup/func/SS: -0.01246 ns (at least 0), u_rst_sync.rst_out_n$_DFF_PN0_/QN to axi_wvalid;
         1 of 635 endpoints miss, by 0.01246 ns in all
    fail slew/func/SS: 2 pins over; worst wire4624/A 0.4685 ns (at most 0.32), wire11925/A 0.3244 ns
    fail rule/V7.AUX.1: 7 of 'V7 must be inside M7 and M8' at (209.13, 323.37) in lpc_top, ...

The top's figures as recorded by sign-off (``runs/signoff.csv``)::

    figures: synth_cells=26984 die_area_um2=1.223e+05 core_area_um2=1.2187e+05 cell_area_um2=5333.6
    wire_length_um=7.257e+05 power_mw=200.73 period_ns=1.176 setup_slack_ns=-0.01246
    hold_slack_ns=0.009074 timed_endpoints=32115 exceptions=16 excepted_endpoints=11673

The own scripts and flat timing::

    scan-sim: FAIL 2 scan flops of the top netlist are in no chain, first u_reg_port.u_req_sync.meta$_DFF_P_
    flat VDD: 13.10 mV (1.871%) at 1.25 times peak power (10.48 mV at peak) ..., limit 3%: PASS
    flat VDD_PC: 15.44 mV (2.206%) at 1.25 times peak power (12.35 mV at peak) ..., limit 3%: PASS
    flat VSS: 16.75 mV (2.393%) at 1.25 times peak power (13.40 mV at peak) ..., limit 3%: PASS
    flat timing func SS: FAIL (1)     setup worst -12.5 ps, hold worst 6.6 ps
    flat timing func FF: pass         setup worst 172.4 ps, hold worst 4.4 ps
    flat timing shift SS: pass        setup worst 889.7 ps, hold worst 6.6 ps
    flat timing shift FF: pass        setup worst 1013.2 ps, hold worst 4.4 ps

make handoff
------------

``make handoff`` in the same clone, on the release build (314 s)::

    handoff inputs: present, 8 of them as sign-off read them, slices u_slice0 u_slice1 u_slice2 u_slice3
    HANDOFF wrote build/handoff/lpc_top/lpc_top_SS.lib
    HANDOFF wrote build/handoff/lpc_top/lpc_top.lef, 1287 signal pin shapes cut out of the obstructions
    HANDOFF wrote build/handoff/lpc_top/lpc_top_TT.lib
    HANDOFF wrote build/handoff/lpc_top/lpc_top_FF.lib
    merge gds: lpc_slice in build/lpc_top/final.gds: already merged (462042 shapes, as in
    build/lpc_slice/final.gds), copied to build/handoff/lpc_top/lpc_top.gds
    handoff: 44 files, 1795 MB, build/handoff/MANIFEST.toml
    handoff check lpc_top SS: pass
    handoff check flat SS: pass
    handoff check lpc_top TT: pass
    handoff check flat TT: pass
    handoff check lpc_top FF: pass
    handoff check flat FF: pass
    handoff check lpc_top.gds: pass
    handoff check lpc_slice.gds: pass
    handoff-check: every view reads back
    handoff: written to build/handoff and read back in 314 s

Each read-back item passed at every corner (the SS lines)::

    netlist                PASS  37482 cells, 4 slices, 0 without Liberty, 0 warnings
    top_lef                PASS  1287 ports, 0 mismatches
    top_liberty            PASS  cell lpc_top of lpc_top_SS, 0 mismatches
    spef_names             PASS  lpc_top_SS.spef: 0 warnings
    spef_annotation        PASS  0 drivers with loads unannotated, 169 without loads
    sdc_func               PASS  lpc_top_func_SS.sdc: 2 clocks, 0 warnings
    sdc_shift              PASS  lpc_top_shift_SS.sdc: 6 clocks, 0 warnings
    flat_netlist           PASS  206190 leaf cells, 4 slices, 0 without Liberty, 0 mismatches, 0 warnings
    flat_spef_names        PASS  top and 4 slice copies: 0 warnings
    flat_spef_annotation   PASS  0 drivers with loads unannotated, 1985 without loads
    gds_top_cell           PASS  top cells lpc_top
    gds_layers             PASS  47 layers, metals M1 to M9
    gds_outline            PASS  die area 216.000 x 566.190 um at (0, 0), lpc_top.lef 216 x 566.19 um

``make handoff-check-case`` on the same hand-off (a copy of hard links with three bad views)::

    handoff-check-case: the renamed net, the unknown port, the V9 cut and the second top cell fail as they should

The manifest records commit af874f0 with ``clean = false``: the files that ``make signoff`` itself writes
into the checkout (the IR maps and routed picture in ``doc/images`` and ``runs/signoff.csv``) were
modified, and are committed after the release commit with this record. Fourteen of its 44 files are
marked as estimates (typical-only macro arcs, empty macro cells, macro power).

What the release does not hold
------------------------------

- The four sign-off misses, the scan shift simulation and flat timing above, each a row of
  ``signoff/pending``.
- The flow's fixes of 2365a64 (the ECO's choice of round and the synchronizer flops) and 3f51e82 (the
  regfile grid's halo, for the V7 cuts) came after the release commit and have not run to the end.
- Every timing, power and IR figure through or beside an SRAM or regfile rests on the kit's
  typical-only, layout-less models and is an estimate.
