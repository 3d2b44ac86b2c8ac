# PLACEMENT
set place_density 0.6

# TIMING REPAIR
set setup_margin 120  ;# ps: on the 100 worst endpoints extraction read 103 ps below global route, 90% of them within 125 ps
set hold_margin 10
# The ECO routes every net again, which moved repaired endpoints by up to 30 ps (setup) and 8 ps (hold)
# in its first round on the 566.19 um outline. A hold margin of 15 ps took 1,331 hold buffers there,
# against 253 at 5 ps.
set eco_setup_margin 40   ;# ps, on extracted wires, where only misses are repaired
set eco_hold_margin 10    ;# ps
set eco_slew_margin 20    ;# percent

# LONG NETS
# Repair gives every longer net a repeater. A BUFx4 at the slow corner driving M3 (36 ohm/um) with the
# capacitance that extraction gave the long nets of the c9cd609 route (0.20 fF/um, median over 4,588 nets
# beyond 50 um) has its least delay per length at 125 um, and its far end reaches the 320 ps slew limit
# at 190 um. The same buffer on the flow's estimate (32 ohm/um, 0.17 fF/um) reads 145 and 215 um, and
# repair_design warns that a length under 178 um adds delay (RSZ-0065), which rests on that estimate too.
set max_wire_length 125   ;# um

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# POWER GRID
# Straps of VDD and VSS by layer. An offset places the first strap's centre, counted from the core's
# edge (0.27 um). Every centre lies on a routing track of its layer and every pitch and strap-to-strap
# step is whole tracks, so a strap always covers the same whole tracks and the first track clear of it
# keeps the wide-metal spacing. With 10.8 um of M7 pitch an M7 track at the slices' east edge ran 2 nm
# from a VSS strap, and the detailed router left a wire on it (M7.S.1).
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.376
set m5_strap_offset 0.318
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.376
set m6_strap_offset 0.514
set m7_strap_width 0.544
set m7_strap_spacing 0.48
set m7_strap_pitch 10.816
set m7_strap_offset 3.586
set wide_spacing 0.072   ;# um on M4 to M7 beside metal wider than a wire

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
