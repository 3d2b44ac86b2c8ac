source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $build/5_grt.odb 1

# DETAILED ROUTE
# Last pass of the detailed router (the tool's default is 64); the ECO stage uses the same. In the run
# with the first slice views, passes 0 and 1 took 24 and 22 minutes and brought 19,856 violations to
# 4,132, and each later pass took about 4 minutes and removed about 5% of what was left (121 after pass
# 20, most on the slices' pin edges, which the abstract then covered). In the build of 86478a6 the route
# left 1 violation after pass 12 and the ECO 15 (104 after pass 10, 15 after passes 11 and 12), and each
# pass after the tenth took under two minutes there. Twenty passes give the router eight more tries at
# such a remainder for a few minutes; sign-off's drc judges what is left.
set drt_end_iter 20
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter $drt_end_iter \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/5_route_antennas.rpt

# Violations left, by type, layer and place: within 2 um of a slice's west or east edge, within 2 um of
# the die's edge, or elsewhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lpc_slice"} continue
  set box [$inst getBBox]
  lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] west]
  lappend edges [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] east]
}
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set report [open $build/reports/5_route_drc.rpt]
set kind ""
set places {}
set kinds {}
while {[gets $report line] >= 0} {
  regexp {violation type: (.*)$} $line -> kind
  if {![regexp {bbox = \( *([0-9.]+), *([0-9.]+) *\) - \( *([0-9.]+), *([0-9.]+) *\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} continue
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set place elsewhere
  foreach edge $edges {
    lassign $edge edge_x low high side
    if {abs($x - $edge_x) < 2.0 && $y > $low - 2.0 && $y < $high + 2.0} { set place "slice $side edge" }
  }
  if {$place eq "elsewhere" && ($x < 2.0 || $y < 2.0 || $x > $die_x - 2.0 || $y > $die_y - 2.0)} { set place "die edge" }
  dict incr places $place
  dict incr kinds "$place, $kind on $layer"
}
close $report
puts "DRC [tcl::mathop::+ 0 {*}[dict values $places]] violations: $places"
foreach entry [lsort [dict keys $kinds]] { puts "  $entry: [dict get $kinds $entry]" }

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1} { incr unrouted }
}
puts "ROUTE $unrouted nets with two or more pins and no wire"

# Extraction drops the router's patches from the wires, so the database is written first.
write_stage 5_route
extract_corners $build/5_route.spef
report_stage 5_route
