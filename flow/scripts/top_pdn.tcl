source $::env(FLOW_SCRIPTS)/top_setup.tcl
load_stage $build/2_floorplan.odb
source $build/floorplan.tcl
set block [ord::get_db_block]

# SUPPLIES
# VDD is always on and feeds every cell of the top and the regfiles. VDD_PC is switched on the board
# and feeds the slices only. VSS is shared.
foreach {name type} {VDD POWER VSS GROUND VDD_PC POWER} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  $net setSpecial
  $net setSigType $type
}
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpc_slice"} { lappend slice_names [$inst getName] }
}
# The first rule that matches a pin wins, so the slices' rule comes first.
add_global_connection -net VDD_PC -inst_pattern "^([join $slice_names |])$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Every slice must sit on VDD_PC and every other cell on VDD, since a rule that matches nothing
# leaves a cell on the wrong rail without an error.
set wrong {}
foreach inst [$block getInsts] {
  set power [$inst findITerm VDD]
  if {$power eq "NULL"} continue
  set expected [expr {[$inst getName] in $slice_names ? "VDD_PC" : "VDD"}]
  if {[$power getNet] eq "NULL" || [[$power getNet] getName] ne $expected} { lappend wrong [$inst getName] }
}
if {[llength $wrong]} { error "cells on the wrong supply: [lrange $wrong 0 20]" }

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PC

# STANDARD CELL GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
  -offset $m6_strap_offset -nets {VDD VSS}

# UPPER GRID
# M7 straps of all three nets cross the whole die: over the slices VDD_PC and VSS take their pins,
# elsewhere VDD and VSS take the strips' M6 straps. The upper straps run to the die's edge, so that the
# bump rows of the north and south strips land on them.
set core_x [lindex [ord::get_core_area] 0]
set core_y [lindex [ord::get_core_area] 1]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0 -nets {VDD VSS VDD_PC} \
  -extend_to_boundary

# M8 is a mesh of narrow straps, VDD, VSS and VDD_PC thirty times to a bump pitch, with VSS on each
# bump row. Sign-off feeds a bump into a square as wide as its M9 strap, and that square then covers an
# M8 strap of the bump's own net, so the current goes straight down through the V8 array under it.
# Straps under 0.5 um wide need 0.04 um of spacing where wider ones need 0.5 to 1 um, so narrow straps
# also cover more of the layer. The pitch is rounded to the 1 nm grid, which leaves the north row's
# straps 0.12 um high, still inside the squares.
set m8_width 0.48
set m8_spacing 0.072
set m8_pitch [expr {$bump_pitch / 30.0}]
set m8_offset [expr {fmod($bump_y0 - $m8_width - $m8_spacing - $core_y + $bump_pitch, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -nets {VDD VSS VDD_PC} -extend_to_boundary

# M9 carries one strap of each net under every bump column, VDD to the west of the bump, VSS under it
# and VDD_PC to the east, so that each bump lands on its own net.
set m9_width 1.6
set m9_offset [expr {$bump_x0 - $strap_offset - $core_x}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing 2.0 -pitch $bump_pitch -offset $m9_offset \
  -nets {VDD VSS VDD_PC} -extend_to_boundary

# Between the columns M9 is filled with pairs of straps, VSS and VDD_PC over the slices and VDD and VSS
# in the east strip, where the regfiles draw their current from bumps 100 um apart. pdngen silently
# drops a strap that comes within 2 um of another add_pdn_stripe's strap, so each run of pairs keeps
# 2.2 um from its neighbours.
set pair_spacing 1.0
set pair_pitch [expr {2 * ($m9_width + $pair_spacing)}]
set pair_clearance 2.2
proc add_m9_pairs {from to nets} {
  set count [expr {int(floor(($to - $from + $::pair_spacing) / $::pair_pitch))}]
  if {$count < 1} { return $from }
  add_pdn_stripe -grid top -layer M9 -width $::m9_width -spacing $::pair_spacing -pitch $::pair_pitch \
    -offset [expr {$from + $::m9_width / 2.0 - $::core_x}] -number_of_straps $count -nets $nets -extend_to_boundary
  return [expr {$from + $count * $::pair_pitch - $::pair_spacing}]
}
for {set column 0} {$column < $bump_columns - 1} {incr column} {
  set left [expr {$bump_x0 + $column * $bump_pitch + $strap_offset + $m9_width / 2.0 + $pair_clearance}]
  set right [expr {$bump_x0 + ($column + 1) * $bump_pitch - $strap_offset - $m9_width / 2.0 - $pair_clearance}]
  set end [add_m9_pairs $left [expr {min($right, $slice_right)}] {VSS VDD_PC}]
  if {$right > $slice_right} { add_m9_pairs [expr {$end + $pair_clearance}] $right {VDD VSS} }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the upper vias at the deck's spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The slices' supply pins are M6 straps, joined to the M7 straps above them.
define_pdn_grid -name slices -macro -instances $slice_names -halo {0.54 0.54 0.54 0.54} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# The regfiles' supply pins are M4 rails, 8.3 um long and 0.768 um apart for each net. The top's M5
# straps cross a regfile only once or twice for each net, so the regfile grid has M5 straps of its own
# every 1.536 um, joined to the rails below and to the top's M6 straps above.
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 -halo {0.54 0.54 0.54 0.54} -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.536 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

foreach net {VDD VSS VDD_PC} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

report_stage 2_pdn
write_stage 2_pdn
