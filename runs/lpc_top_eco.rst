Top ECO on the routed database
==============================

The ECO stage (``flow/lpc_top/eco.tcl``) reads ``6_fill.odb`` with the route stage's SPEF, repairs
slew, setup and hold with the committed margins (setup 10 ps, hold 5 ps), legalizes only the new and
resized cells, routes again and writes ``final.odb``. Every run below started from the same
``6_fill.odb``, that of ``make signoff`` in the clean clone (``runs/make_signoff.rst``), and its repair
was the same each time::

    ECO setup -93.6 ps, hold -21.0 ps, 783 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 434 slew violations.
    [INFO RSZ-0038] Inserted 304 buffers in 400 nets.
    [INFO RSZ-0094] Found 266 endpoints with setup violations.
    [INFO RSZ-0051] Resized 21 instances: 4 up, 0 up match, 0 down, 17 VT
    [INFO RSZ-0046] Found 32 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 23 hold buffers.
    ECO 397 cells changed, 793 nets with changed pins, ...

The setup repair reached +12.7 ps on the route's parasitics.

First run: changed nets' wires dropped (flow scripts of 0cb8910)
----------------------------------------------------------------

The wires of the 3,373 nets whose pins changed, and of every net on a cell within 0.3 um of a changed
cell, were destroyed; the rest were kept. The router nonetheless assigned tracks for all 415,808 guides
and swept the whole die in pass 0 (22,092 violations after 18 minutes) and pass 1 (2,558 after 20
minutes). In pass 2 it stopped::

    [ERROR DRT-1231] Pin u_axi.wq_entry\[6\]\[59\]$_DFFE_PP_/SI does not have access point

The stage's loop dropped the wires of that flop's nets and started the route again, from pass 0
(27,562 violations 20 minutes later). The run ended during that retry, with no routed result.

Diagnosis: keeping wires saved no router time, and a kept wire can leave a pin without access. From
10e1509 the ECO drops every signal wire and routes from the guides, as the route stage does.

Second run: every wire dropped (10e1509), in ``make signoff``
-------------------------------------------------------------

The route ran passes 0 to 12 without an error; violations after each pass::

    16409 4258 3289 569 212 177 156 136 117 100 74 73 73

The stage took 5,445 s (detailed route 1 h 24 min, 35 GB peak). On the flow's extraction of the result::

    STAGE 6_eco_before setup WNS -93.6 ps TNS -8256.8 ps, hold WNS -21.0 ps TNS -125.9 ps
    STAGE 6_eco setup WNS -1132.9 ps TNS -48645.4 ps, hold WNS 2.2 ps TNS 0.0 ps

Hold was mended, setup was ten times worse. The worst path, from the stage's report::

    Startpoint: u_reg_port.xfer_addr[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
    Endpoint: u_reg_port.read_hold[16]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
         5  134.5   32.7   88.8  513.2 v wire4091/Y (BUFx12f_ASAP7_75t_R)
         6   96.6  152.2  852.9 1366.1 v _40648_/Y (OR2x4_ASAP7_75t_L)
         1    0.9   56.7  623.6 1989.7 v _40718_/Y (OA222x2_ASAP7_75t_R)
                            2270.0   data arrival time
                     1176.0 1176.0   max_delay
                            -1132.9   slack (VIOLATED)

The net of ``_40648_/Y`` (``_21823_``) kept its seven pins through the ECO, yet its global route guides
grew from 70 boxes and 154 um to 120 boxes and 612 um: in the final DEF it runs on M6 from x = 160.8 to
95.1 um along the channel between two slices, on M7 down the middle of the slice column for 129 um, and
back. Comparing the guides of ``6_fill.odb`` and ``final.odb`` net by net (a scratch OpenROAD session):

- 38,086 nets in both; 355 got new guides, 317 of them nets whose pins changed and 38 whose pins did not;
- 32 grew by more than half and 20 um (12 with unchanged pins, 4.0 mm of guide more; 20 with changed
  pins, 6.3 mm more), among them clamp outputs of ``g_slice_edge[2].u_iso_rd_line`` (about 200 um to
  650 um) and ``fill_data`` bits.

So the incremental global route, which rips up every net through a gcell that the repair fills past its
capacity, led these nets round through the only room left: M7 over the middle of the slices, where the
link bus leaves tracks free. The sign-off run on this layout saw the same (``runs/lpc_top_signoff.rst``),
and also 17 nets on M8 at the slice edges, which the global route gives no capacity but the detailed
router may still use: they short to the M8 straps (LVS) and break M8 length and spacing rules.

Third run: every net routed globally again (1275df6), stopped
--------------------------------------------------------------

After the incremental route, ``global_route -congestion_iterations 50`` routed every net again on the
repaired placement, as the global route stage does. It did not converge::

    M5             1287907        233529           18.13%             0 /  1 /  1
    M6              962183         70354            7.31%             1 /  0 /  4
    Total         15314198       1481752            9.68%             1 /  1 /  5
    [INFO GRT-0018] Total wirelength: 939697 um
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The global route stage's first route had 783,949 um with no overflow, on the placement before its own
repairs. A fifth more wire would cost timing everywhere, so this was reverted (3a0b877).

Fourth run: unchanged nets keep their guides (adf7445, c5fd8d5)
-----------------------------------------------------------------

A net whose pins are the same cells' same pins at the same places keeps the guides of the global route
stage; a cell resized in place (a threshold swap) does not count as a change. The incremental route sees
every track (no tenth held back on M2 to M6, as the detailed router sees them), so that fewer changed nets
are pushed off their path, and the detailed route stops at M7 (``set_routing_layers -signal M2-M7``).

The first start (adf7445) compared the cells' masters as well and restored no net (``ECO 0 nets with
unchanged pins keep their guides``): no net whose pins kept their masters and places had new guides, so
the 38 nets of the second run whose pins kept their names each had a cell resized or moved. It then
stopped on ``[ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.``
c5fd8d5 mends both. It ran in ``make signoff`` in a second clone (``runs/make_signoff.rst``) and took
4,602 s. It again restored no net (``ECO 0 nets with unchanged pins keep their guides``): every net with
new guides has a pin that moved or changed. Violations after each pass of the detailed route::

    17877 4453 3552 563 309 221 207 179 170 167 152 134 110

(74 shorts, 33 spacing, 3 end-of-line.) On the flow's extraction::

    STAGE 6_eco_before setup WNS -93.6 ps TNS -8256.8 ps, hold WNS -21.0 ps TNS -125.9 ps
    STAGE 6_eco setup WNS -206.0 ps TNS -3383.5 ps, hold WNS 4.8 ps TNS 0.0 ps

A scratch session that ran this stage's repair and incremental global route on the same ``6_fill.odb``
and compared the guides (``SCRATCH`` lines, not committed) counted 15 nets grown by more than half and
20 um, 3.1 mm of guide more, against 32 and 10.3 mm in the second run: so the tracks that the incremental
route now sees, not the restored guides, halved the count and took two thirds off the extra guide. The worst path still runs through one of
them, a clamp output that went from 201 to 551 um of guide::

    24   28.4   41.2   79.3 1159.4 ^ wire10774/Y (BUFx16f_ASAP7_75t_R)
     1   82.1  676.9  153.4 1312.8 ^ g_slice_edge[1].u_iso_wb_data.g_bit[88].u_clamp/Y (AND2x2_ASAP7_75t_R)
     2   26.5  193.4  537.9 1850.7 ^ wire11782/Y (BUFx2_ASAP7_75t_L)
     1    0.7   22.4   97.0 1947.7 ^ _36010_/Y (AO21x1_ASAP7_75t_R)
                            1947.8   data arrival time

Setup is still worse after the ECO than before it (-206.0 against -93.6 ps), and hold passes. The nets
that the ECO's cells move are still led round the slice column; why the global route finds no room for
them beside the slices was not read from its congestion map in this round.
