source $::env(FLOW_SCRIPTS)/top_setup.tcl
source $::env(FLOW_SCRIPTS)/top_clocks.tcl
load_stage $build/6_fill.odb 1
source $::env(FLOW_SCRIPTS)/top_fill_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# ROUTED TIMING
# The route's SPEF serves, since extraction in this session would drop the router's patches from the
# wires that the ECO keeps.
foreach corner {slow fast} { read_spef -corner $corner $build/5_route.spef }
report_stage 6_eco_before

# NOTHING TO MEND
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "ECO setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup_wns $hold_wns $slews $loads]
if {$setup_wns >= 0 && $hold_wns >= 0 && !$slews && !$loads} {
  puts "ECO nothing to mend"
  file copy -force $build/reports/5_route_drc.rpt $build/reports/6_eco_drc.rpt
  report_stage 6_eco
  report_clocks 6_eco
  write_db $build/final.odb
  exit
}

# CELLS AND PINS BEFORE THE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
proc cell_place {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_place $inst] }
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
# Cells in place before the repair are locked, so that detailed placement moves only the new and resized
# ones, and few routed nets need new wires.
remove_fillers
# GUIDES BEFORE THE REPAIR
# The incremental global route gives new guides to every net through a gcell that the repair fills
# past its capacity, and led 32 nets round the slice column over M6 and M7 (10 mm of guide more in all;
# a net of the worst reg_clk to clk path from 154 to 612 um), which took setup from -93.6 ps to
# -1,132.9 ps after the detailed route (make signoff at 10e1509, top ECO). A global route of every net
# again ended with overflow after 50 rounds and a fifth more wire. So a net whose pins are unchanged
# keeps the guides of the global route stage, and the repair's reroute sees the tracks without the
# tenth that the first global route holds back, as the detailed router does.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}
set guides_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set guides_before [$net getName] [net_guides $net]
}
global_route_layers
set_global_routing_layer_adjustment M2-M6 0.0
global_route -start_incremental
# The link nets are released for slew repair only. A run that the router led off its column can break the
# slew limit, and a buffer on it then stands beside the slices.
hold_link_nets 0
repair_design
hold_link_nets 1
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization 80 -max_buffer_percent 10
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] eq [cell_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES
# Every signal wire goes and the router starts again from the guides, those of unchanged nets as global
# route left them. With the changed nets' wires alone dropped, the router still assigned tracks and ran
# its first pass over the whole die (415,808 guides, 22,092 violations after pass 0), so keeping the other
# wires saved no time; and in pass 2 it stopped with DRT-1231 on a scan input whose net kept its wires,
# after 40 minutes, and restarted from pass 0 (make signoff of 2026-12-24, top ECO log).
proc drop_wire {net} {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_place $inst]} continue
  incr changed
}
set repinned 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  incr repinned
}
set stale 0
foreach net [$block getNets] { incr stale [drop_wire $net] }
puts "ECO $changed cells changed, $repinned nets with changed pins, $stale routed nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt
# A net keeps its guides when its pins are the same cells' same pins at the same places; a cell resized
# in place (a threshold swap) does not count as a change.
proc pin_places {pins} {
  set places {}
  foreach pin $pins { lappend places [lrange $pin 0 1] [lrange $pin 3 4] }
  return $places
}
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name]} continue
  if {[pin_places [dict get $nets_before $name]] ne [pin_places [net_pins $net]]} continue
  set old [dict get $guides_before $name]
  if {[lsort $old] eq [lsort [net_guides $net]]} continue
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach guide $old {
    lassign $guide layer via_layer x0 y0 x1 y1 congested term jumper
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $new setIsConnectedToTerm $term
    $new setIsJumper $jumper
  }
  incr restored
}
puts "ECO $restored nets with unchanged pins keep their guides"

# ROUTE
# M8 carries the supply straps; global route gives it no capacity (top_setup.tcl), and signal wires that
# the detailed router put there at the slice edges shorted to them.
set_routing_layers -signal M2-M7 -clock M4-M7
# The last pass is the route stage's (top_drt.tcl).
set drt_end_iter 12
# Should the router find a pin without access, the wires of every net on that pin's cell go and it runs
# again from the wires it has.
for {set round 1} {1} {incr round} {
  if {![catch {tee -variable output [list detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter $drt_end_iter -verbose 1]} message]} break
  if {$round == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} { error $message }
  set inst [$block findInst [file dirname $pin]]
  puts "ECO $pin has no access, its cell's nets route again"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { drop_wire [$iterm getNet] }
  }
}
check_antennas -report_file $build/reports/6_eco_antennas.rpt

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# Extraction drops the router's patches from the wires, so the database is written first.
write_db $build/final.odb
extract_corners $build/6_eco_after.spef
report_stage 6_eco
report_clocks 6_eco
