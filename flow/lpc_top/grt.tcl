source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/clocks.tcl
load_stage $build/4_cts.odb 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# M2 AND M3 BESIDE THE SLICES
# The slices' abstract blocks M2 up to their edges. The detailed router ran M3 on the first track outside
# a slice's east edge (x = 190.476 um) and dropped VIA23s there, whose M2 enclosure stood 13 nm from the
# slice's M2 (7 of the ECO's 15 violations and the route's one in the build of 86478a6: nets net5845,
# net2021, net5938, net3829). No top cell stands within the slices' 0.54 um halo, so M2 was closed for
# 0.1 um outside each slice's west and east edge, which kept every VIA23 off those tracks. The router then
# ran M3 on the first free track beside the edge (x = 190.521 um) and dropped VIA34s there, whose M4
# enclosure stood 43 nm from the slice's M4 (all 6 violations of the route and all 16 of the ECO's first
# round in make signoff at 9776bec). M3 is closed in the same strips, so that no via to M2 or M4 stands
# on the tracks next to a slice's edge. No special wire and no cell lies in the strips on M1 to M3.
set obstructions 0
foreach layer_name {M2 M3} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lpc_slice"} continue
    set box [$inst getBBox]
    set strip [expr {round(0.1 * $dbu)}]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
    incr obstructions 2
  }
}
if {$obstructions != 16} { error "expected M2 and M3 strips beside four slices, made $obstructions" }

# GLOBAL ROUTE
global_route_layers
route_crossings
pin_access

# LONG NETS ON UPPER LAYERS
# The global router assigns layers by congestion alone, and put the long nets of c9cd609 on M3 and M5 as
# much as on M7, where M3 has three times M7's resistance. Resistance-aware layer assignment moves the nets
# that miss timing to the layers of least resistance, as far as their tracks allow. It moves the clock
# nets as well, which shifts the top's clock arrivals against the slices' clock pins (cts.tcl balances
# them on the estimate before this route).
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_grt_congestion.rpt -verbose \
  -resistance_aware
estimate_parasitics -global_routing
report_stage 5_grt_routed
report_clocks 5_grt_routed

# REPAIR ON GLOBAL ROUTES
# Slew is repaired 20% inside the limit, for the coupling that extraction adds to the estimate's
# capacitance (10% to 70% per um on M3 to M6 in runs/parasitic_gap.rst).
repair_design -max_wire_length $max_wire_length -slew_margin 20
global_route -start_incremental
route_crossings
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
# The link nets stay held here: a changed link net is routed again off its column.
repair_timing -hold -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 40
global_route -start_incremental
route_crossings
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_grt_congestion_timing.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the repair is expected to find nothing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/5_grt_antennas.rpt
estimate_parasitics -global_routing

# LINK BUS
# Each bit's runs cross the slice column, where the slices block M1 to M6, so they must be routed on M7
# there and never leave the column for the strips beside it. The inputs at the far end of each run are
# held to 320 ps at the slow corner.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpc_slice"} { lappend slice_boxes [$inst getBBox] }
}
set column_left [[lindex $slice_boxes 0] xMin]
set column_right [[lindex $slice_boxes 0] xMax]
# A guide counts as over a slice when it reaches more than a global routing cell into it.
set margin [expr {round(1.2 * $dbu)}]
proc over_slice {box} {
  foreach slice $::slice_boxes {
    if {[$box xMax] > [$slice xMin] + $::margin && [$box xMin] < [$slice xMax] - $::margin
        && [$box yMax] > [$slice yMin] + $::margin && [$box yMin] < [$slice yMax] - $::margin} { return 1 }
  }
  return 0
}
set off_layer {}
set off_column {}
set link_nets 0
set worst_slew 0.0
set worst_pin ""
set slow_pins {}
set runs {}
foreach inst [$block getInsts] {
  if {![string match link_repeater_* [$inst getName]]} continue
  dict set runs [[$inst findITerm Y] getNet] 1
  set net [[$inst findITerm A] getNet]
  while {1} {
    dict set runs $net 1
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] findMTerm CLK] ne "NULL" || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
}
foreach net [dict keys $runs] {
  incr link_nets
  set layers {}
  set outside 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[over_slice $box]} { dict set layers [[$guide getLayer] getName] 1 }
    if {[$box xMin] < $column_left || [$box xMax] > $column_right} { set outside 1 }
  }
  if {[dict size $layers] && [dict keys $layers] ne "M7"} { lappend off_layer "[$net getName] [dict keys $layers]" }
  if {$outside} { lappend off_column [$net getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin $name }
    if {$slew > 320.0} { lappend slow_pins [format "%s %.1f" $name $slew] }
  }
}
puts [format "LINK %d runs, %d leave the slice column, %d over a slice not on M7 alone; worst slew %.1f ps at %s, %d pins over 320 ps" \
  $link_nets [llength $off_column] [llength $off_layer] $worst_slew $worst_pin [llength $slow_pins]]
foreach entry [lrange $off_column 0 9] { puts "  off the column: $entry" }
foreach entry [lrange $off_layer 0 9] { puts "  off M7: $entry" }
foreach entry [lrange $slow_pins 0 19] { puts "  slow: $entry" }

# Nothing may be routed above M7.
set high 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 7} { incr high; break }
  }
}
puts "GUIDES $high nets with a guide above M7"
if {$high} { error "$high nets are routed above M7" }

report_stage 5_grt
report_clocks 5_grt
write_stage 5_grt
