Parasitic gap: global route estimate against extraction
=======================================================

Both levels repair setup on the global route's estimate (``estimate_parasitics -global_routing`` with the
platform's per-layer values, and M8 and M9 from ``flow/lpc_top/rc.tcl`` at the top) and are judged
on the routed layout's extraction. After the route the slice lost 58 ps and the top 176 ps against the
global route, although both had repaired to a setup margin (30 ps at the slice, 40 ps at the top). We
measured where that gap comes from, layer by layer and path by path, and derived the margins from it.

Builds compared:

- slice: the build of c5fd8d5 (second clone of ``runs/make_signoff.rst``, old 175.392 x 126.360 um
  outline), ``grt.odb`` against ``spef/route.spef``, the flow's extraction of the filled route before the
  ECO;
- top: the development build at c9cd609 (``runs/lpc_top_ties_clocks.rst``), ``5_grt.odb`` against
  ``5_route.spef``.

In each pair the two databases hold the same netlist, so every net and endpoint has a partner. Sign-off
extracts with the same rules and via resistances. On one final database of each level, the sign-off run's
``parasitics/SS.spef`` held the same values as the flow's ``lpc_*_slow.spef`` when compared line by line.
Which builds' sign-off runs were compared was not recorded.

Method
------

Every OpenROAD session (26Q2, two threads) was opened as the flow's stage opens it, from the build's
commit, with the stage's SDC. Setup was read at the slow corner, and the sessions reproduced the flow's
own figures:

.. list-table:: Stage figures reproduced, setup WNS / TNS at SS
   :header-rows: 1

   * - level
     - global route estimate
     - extraction of the route
     - gap at WNS
   * - slice
     - +30.1 ps / 0
     - -28.1 ps / -77.0 ps (10 endpoints)
     - 58 ps
   * - top
     - +29.7 ps / 0
     - -146.1 ps / -4,345.8 ps (161 endpoints)
     - 176 ps

- Extraction was run again with the flow's rules on the routed database. Its SPEF was identical to the
  flow's, and the wires, decoded junction by junction, gave each net's routed length per layer (their sums
  equal the router's per-layer totals).
- The estimate's own wire length per layer and net came from estimates with one layer at 1 fF/um and the
  others at nothing, so each net's capacitance in the written SPEF is its length on that layer.
- Extracted capacitance (ground and coupling) and resistance per um of each layer were fitted by least
  squares over all signal nets, against routed length per layer and via count. The medians of nets with
  at least 90% of their length on one layer agree with the fit to within 7% on M3 to M6. They differ by
  11% on the top's M2 (16 such nets) and by 13% on its M7, whose nets split into two groups (see below).
- Slack was taken at every setup endpoint. To separate clock and data, the routed session read SPEF
  files in which the clock nets (those of signal type CLOCK) or the data nets come from extraction and the
  rest from the estimate.

Note that ``estimate_parasitics -spef_file`` writes node capacitances that add up to less than each net's
``*D_NET`` total (3,669 fF short over the top, 4,394 fF over the slice). In the nets that we read, the
missing nodes were those of the via stacks over the pins. Read back as written, it timed the top at
+41.0 ps against +29.7 ps in the session. With each net's shortfall put back on its pins, the SPEF
reproduced the session to within 3.4 ps at every endpoint of the top and 0.8 ps at the slice, and all
split figures below rest on that corrected file.

Per layer
---------

In the tables, C/um of the estimate is the platform's value, which the estimate applies exactly. Extracted
C/um and R/um are per um of routed wire. The length ratio is routed over estimated length.

.. list-table:: Slice signal nets (41,061), estimate against extraction
   :header-rows: 1

   * - layer
     - estimate length (um)
     - routed length (um)
     - length ratio
     - estimate C/um (fF)
     - extracted ground / coupling C/um (fF)
     - extracted C/um (fF)
     - C/um ratio
     - R/um estimate / extracted (ohm)
   * - M2
     - 117,407
     - 62,439
     - 0.53
     - 0.185
     - 0.081 / 0.074
     - 0.156
     - 0.84
     - 46.2 / 29.9
   * - M3
     - 92,172
     - 94,002
     - 1.02
     - 0.154
     - 0.055 / 0.111
     - 0.165
     - 1.07
     - 36.3 / 31.2
   * - M4
     - 36,691
     - 51,561
     - 1.41
     - 0.189
     - 0.067 / 0.115
     - 0.182
     - 0.96
     - 20.3 / 17.9
   * - M5
     - 25,087
     - 25,260
     - 1.01
     - 0.172
     - 0.057 / 0.147
     - 0.204
     - 1.19
     - 19.3 / 18.2
   * - M6
     - 65,408
     - 65,175
     - 1.00
     - 0.176
     - 0.055 / 0.140
     - 0.194
     - 1.10
     - 11.9 / 11.4

.. list-table:: Top signal nets (37,401), estimate against extraction
   :header-rows: 1

   * - layer
     - estimate length (um)
     - routed length (um)
     - length ratio
     - estimate C/um (fF)
     - extracted ground / coupling C/um (fF)
     - extracted C/um (fF)
     - C/um ratio
     - R/um estimate / extracted (ohm)
   * - M2
     - 89,339
     - 44,046
     - 0.49
     - 0.185
     - 0.100 / 0.010
     - 0.110
     - 0.60
     - 46.2 / 30.3
   * - M3
     - 212,380
     - 210,883
     - 0.99
     - 0.154
     - 0.043 / 0.126
     - 0.169
     - 1.10
     - 36.3 / 31.3
   * - M4
     - 31,392
     - 42,400
     - 1.35
     - 0.189
     - 0.072 / 0.112
     - 0.184
     - 0.97
     - 20.3 / 17.3
   * - M5
     - 142,466
     - 145,708
     - 1.02
     - 0.172
     - 0.050 / 0.150
     - 0.200
     - 1.17
     - 19.3 / 18.7
   * - M6
     - 24,849
     - 24,022
     - 0.97
     - 0.176
     - 0.053 / 0.246
     - 0.299
     - 1.70
     - 11.9 / 10.0
   * - M7
     - 238,206
     - 237,797
     - 1.00
     - 0.147
     - 0.110 / 0.045
     - 0.155
     - 1.06
     - 12.5 / 12.3

A via added 17.7 ohm (slice) and 17.4 ohm (top) in the fit, against 17.2 ohm in the rules, and the
routes have 1.6 to 1.7 times the global routes' vias. The extracted R/um is lower than the platform's on
every layer. The platform's values are a correlation on other designs, so they need not match these
rules layer by layer.

.. list-table:: Totals, estimate against extraction
   :header-rows: 1

   * - nets
     - C estimate / extracted (fF)
     - C ratio
     - coupling share
     - R ratio
     - length ratio
   * - slice signal
     - 58,633 / 53,238
     - 0.91
     - 0.60
     - 0.84
     - 0.89
   * - slice clock (1,113)
     - 3,036 / 2,333
     - 0.77
     - 0.42
     - 0.80
     - 0.87
   * - top signal
     - 118,977 / 127,732
     - 1.07
     - 0.58
     - 0.88
     - 0.95
   * - top clock (607)
     - 2,290 / 1,937
     - 0.85
     - 0.48
     - 0.81
     - 0.86

The estimate puts about twice the routed length on M2 and 35% to 41% too little on M4. On M3, M5 and M6
the lengths match, and the extracted capacitance per um is 7% to 19% above the estimate's (70% at the
top's M6), with coupling making up 67% to 82% of it. The slices block M1 to M6, so the top's M6 is used
only in the strips and channels beside them. Most M7 nets are close to the estimate (single-layer M7
nets read a median of 0.134 fF/um), but a tenth of them read 0.207 fF/um or more. Clock nets come out
15% to 23% lighter than estimated at both levels, and shorter.

Slack on the worst 100 endpoints
--------------------------------

The endpoints are the 100 worst by extraction. The clock part is the slack lost when only the clock
nets take their extracted parasitics; the data part is the rest.

.. list-table:: Estimate minus extracted slack (ps), worst 100 endpoints by extraction
   :header-rows: 1

   * - level
     - mean
     - median
     - 90th percentile
     - largest
     - clock part (mean)
     - data part (mean)
   * - slice
     - 32.3
     - 37.9
     - 56.4
     - 69.1
     - 10.5
     - 21.8
   * - top
     - 103.0
     - 104.7
     - 124.5
     - 205.8
     - 25.9
     - 77.2

Over every endpoint the median gap is -9.2 ps at the slice (extraction is faster there) and -0.5 ps at
the top. The gap sits on a few groups of paths. At the slice, 79 of the 100 start at
``u_pipe/pt_push_fields`` or ``u_pipe/s1_valid_ways`` and 17 at ``scan_en``. At the top, 60 start at the
slices' ``wb_valid`` and ``rsp_valid`` pins and 29 at the rail sequencer's clamp enables
(``u_rail_seq.g_clamp[].open_q``), and 75 end at ``u_axi.wq_entry`` or ``u_axi.rq_entry``.

On the worst path to each endpoint, extraction moves the capture clock earlier by 43.5 ps (slice) and
40.9 ps (top) on average, and the launch clock by only 34.2 ps and 17.5 ps (median 3.9 ps at the top,
where most paths launch in a slice). The clock nets come out lighter than estimated, and the registers
that capture these paths gain more from it than the ones that launch them. At the top the clock's
arrival at the slices' clock pins hardly moves. The tree was balanced on the estimate, so this skew is
left in the routed layout.

The data part is coupling on crowded nets. We scaled every signal net whose extracted capacitance per
um lay above the layer's typical value (fitted on relative error, so that the median net keeps its
value) down to that value, and kept the clock nets extracted:

.. list-table:: Extracted slack with the crowded nets at typical capacitance
   :header-rows: 1

   * - level
     - extracted WNS / TNS
     - crowded nets at typical C
     - recovered on the worst 100 (mean)
   * - slice
     - -28.1 ps / -77.0 ps
     - +30.7 ps / 0 (27,216 nets scaled, 6,892 fF)
     - 45.5 ps
   * - top
     - -146.1 ps / -4,345.8 ps
     - -18.8 ps / -320.6 ps (26,516 nets scaled, 13,982 fF)
     - 55.0 ps

At the slice this removes the data part and more. At the top it removes 55 of the 77 ps. The worst path
before the ECO is the top's clearest case::

    u_rail_seq.g_clamp[7].open_q$_DFF_P_/QN -> g_slice_edge[2].u_iso_rd_line.g_bit[5].u_clamp/Y
      -> u_axi.rq_entry[10][5]$_DFFE_PP_/D
    clamp output net, estimate: 47.5 fF of wire, 298.5 um, 137 ps of wire delay
    clamp output net, extraction: 69.5 fF of wire (74% coupling), 297.7 um, 222 ps of wire delay
    slack: +59.6 ps on the estimate, -146.1 ps extracted

The repeater chain from ``u_slice0``'s ``wb_valid`` pin to its clamp (nets ``net4747`` to ``net4749``)
gains 24% to 37% of capacitance at 70% to 83% coupling and lies on 32 of the 100 paths.

Scaling the estimate per layer
------------------------------

The factors that best fit each net's extracted capacitance from its estimated length per layer are:

.. list-table:: Capacitance factors on ``set_layer_rc`` fitted over the signal nets
   :header-rows: 1

   * - level
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - slice
     - 0.750
     - 1.049
     - 0.989
     - 1.190
     - 1.102
     -
   * - top
     - 0.810
     - 1.128
     - 0.983
     - 1.172
     - 1.700
     - 1.057

Applied with ``set_layer_rc`` (with each layer's resistance given again, since ``-capacitance`` alone
leaves the layer without resistance), they give:

.. list-table:: Scaled estimates (in the global route session) against extraction, worst 100 endpoints
   :header-rows: 1

   * - level
     - estimate
     - WNS on the estimate
     - gap mean / 90th percentile / largest
   * - slice
     - platform values
     - +30.1 ps
     - 32.4 / 56.4 / 69.0 ps
   * - slice
     - fitted factors
     - +25.8 ps
     - 36.8 / 66.6 / 79.7 ps
   * - slice
     - 0.908 on every layer
     - +46.7 ps
     - 55.2 / 80.2 / 92.3 ps
   * - top
     - platform values
     - +29.7 ps
     - 103.2 / 124.6 / 206.3 ps
   * - top
     - fitted factors
     - -58.1 ps
     - 66.6 / 107.9 / 156.3 ps
   * - top
     - 1.074 on every layer
     - -18.3 ps
     - 78.5 / 112.4 / 161.8 ps

No scale closes the gap. At the slice the factors do nothing for the worst endpoints, because the loss
sits on a few crowded nets and not on a layer's average. At the top the fitted factors take a third of
the gap on the worst endpoints (103.2 to 66.6 ps on average). We keep the platform's values in the
flow. Should the top take the fitted factors into ``flow/lpc_top/rc.tcl``, the model below gives
100 ps of margin on that estimate a WNS of -56.3 ps (36 failing endpoints, 859 under the margin) and
120 ps a WNS of -36.3 ps (4 failing, 1,133 under it).

Margins
-------

A setup margin lifts every endpoint below it on the estimate, so the extracted slack that a margin
leaves can be read from the measured gap of each endpoint, assuming that repair reaches the margin and
the route gives each endpoint the same gap:

.. list-table:: Extracted slack left by a margin, from each endpoint's measured gap
   :header-rows: 1

   * - margin (ps)
     - slice: endpoints under it, WNS, failing
     - top: endpoints under it, WNS, failing
   * - 30
     - 0, -28.1 ps, 10
     - 1, -146.1 ps, 161
   * - 40
     - 37, -26.4 ps, 7
     - 15, -146.1 ps, 161
   * - 60
     - 112, -6.4 ps, 2
     - 138, -146.1 ps, 152
   * - 70
     - 157, +1.5 ps, 0
     - 230, -136.3 ps, 147
   * - 100
     - 786, +31.0 ps, 0
     - 588, -106.3 ps, 83
   * - 120
     - 1,637, +51.0 ps, 0
     - 880, -86.3 ps, 17

We propose:

- slice: ``setup_margin`` 70 ps (from 30), to be set in ``flow/lpc_slice/settings.tcl`` once the
  slice build that reads it has finished. It covers the largest gap among the worst 100 (69.1 ps) and
  lifts 157 endpoints on the estimate. The slice's global route met its 30 ps margin in full, so 70 ps
  should be reachable. The slice's hold repair keeps the same setup margin, so hold buffers will have
  less room on those paths.
- top: ``setup_margin`` 120 ps (from 40), set in ``flow/lpc_top/settings.tcl``. It covers the gap of
  83% of the worst 100 (the 90th percentile is 124.5 ps) and, by the model above, leaves 17 failing
  endpoints instead of 161. Repair then works on 880 endpoints instead of 15. The remaining WNS is the
  clamp path above, whose 205.8 ps of gap no margin can be expected to cover (at 40 ps the top's repair
  stopped at +29.7 ps). It needs a change in the layout of the clamp's 298 um output net.

Each flow uses one margin for the repair after the clock tree (on the placement estimate) and for the
one on global routes, so the values apply to both. The ECO margins (10 ps of setup on extracted wires)
are unchanged.

Not measured
------------

- The placement estimate was not compared with extraction, since global route's repair changes the
  netlist in between. The margins above rest on the global route's gap alone.
- The slice was measured in its old outline. The re-shaped slice (178.470 x 124.200 um) and the top
  built on it may crowd other nets.
- Hold was not analysed. In passing, the worst hold slack went from +9.7 to +1.5 ps at the slice and from
  +8.9 to -3.2 ps at the top between the estimate and extraction.
- Only the slow corner. The timer grounds coupling capacitance, so crosstalk's delay change is not in
  these figures.
- Timing uses the typical-only SRAM and regfile models, so every slack here is an estimate.
- The ECO was left out: the route's SPEF before the ECO was compared, and the nets that the ECO creates
  are timed on wire-load models in its own session.
- The clock and data delays of single paths come from reports that round arrival times to 1 ps.
- The model of the margins assumes that repair reaches the margin and that the route keeps each
  endpoint's gap; neither was checked with a build.
