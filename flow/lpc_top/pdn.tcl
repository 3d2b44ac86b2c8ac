source $::env(FLOW_SCRIPTS)/setup.tcl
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
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
  -offset $m6_strap_offset -nets {VDD VSS}

# UPPER GRID
# M7 straps of all three nets cross the whole die: over the slices VDD_PC and VSS take their pins,
# elsewhere VDD and VSS take the strips' M6 straps. The upper straps run to the die's edge, so that the
# bump rows of the north and south strips land on them.
# VDD_PC comes first, and the offset puts one of its straps over the middle of the slices (x = 101.2 um).
# Static IR analysis feeds each M6 supply pin of a slice at the pin's centre, and with the nearest
# VDD_PC strap 1.9 um east of it that M6 stub carried 2.6 mA and a third of the VDD_PC drop.
set core_x [lindex [ord::get_core_area] 0]
set core_y [lindex [ord::get_core_area] 1]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch \
  -offset $m7_strap_offset -nets {VDD_PC VSS VDD} -extend_to_boundary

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
# every 1.536 um, joined to the rails below and to the top's M6 straps above. The top's M7 pitch leaves
# at most one VDD strap over a regfile, so the grid also lays M7 straps of VDD and VSS every 2.112 um,
# which replace the top's M7 there and take the current up to M8.
# A macro grid's offsets count from the regfile's corner, which the slice width moves, so each offset
# is taken to the track nearest the wanted one.
proc track_offset {layer_name wanted} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] start count step
    set corner [lindex $::regfile_origin 0]
  } else {
    lassign [$grid getGridPatternY 0] start count step
    set corner [lindex $::regfile_origin 1]
  }
  set dbu [$::block getDbUnitsPerMicron]
  set track [expr {$start + round(($corner + $wanted * $dbu - $start) / double($step)) * $step}]
  return [expr {double($track - $corner) / $dbu}]
}
set regfile_origins {}
set regfile_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lappend regfile_origins [$inst getLocation]
  set regfile_east [expr {max($regfile_east, [[$inst getBBox] xMax])}]
}
if {[llength [lsort -unique [lmap origin $regfile_origins {lindex $origin 0}]]] != 1} {
  error "the regfiles do not share one x: $regfile_origins"
}
set regfile_origin [lindex $regfile_origins 0]
# The halo reaches across the gaps between regfiles (up to 3.12 um). With 0.54 um all round, the top grid
# kept 1.7 um stubs of its M7 straps in the gaps, and pdngen joined a VDD_PC stub to the M8 strap that it
# overlapped by 22 nm, with cuts outside both (7 V7.AUX.1 markers in make signoff at af874f0).
set regfile_halo 0.54
set regfile_gap_halo 1.62
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 \
  -halo [list $regfile_halo $regfile_gap_halo $regfile_halo $regfile_gap_halo] -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch 1.536 \
  -offset [track_offset M5 0.3] -nets {VDD VSS}
add_pdn_stripe -grid regfiles -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch 2.112 \
  -offset [track_offset M7 0.5] -nets {VDD VSS}
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

# EAST STRIP
# The regfiles' halo cuts the last VDD M7 strap for their whole length, and the top's M5 straps beside
# them fall inside it. The cells between the regfiles and the east edge then drew their current through
# 6 um of M6 from the regfiles' own M7 and along 4 um of rail from the one M5 strap at the core's edge,
# which gave the top's worst VDD drop. The strip gets full-height VDD straps of its own: M7 midway
# between the last VDD strap and the core's edge, and M5 on the track nearest a point 0.5 um inside the
# strip's west end that keeps the wide-metal spacing from the M5 pins of the north and south edges.
set dbu [$block getDbUnitsPerMicron]
set core_east [lindex [ord::get_core_area] 2]
set m7_step [expr {$m7_strap_width + $m7_strap_spacing}]
set last_vdd [expr {$core_x + $m7_strap_offset + 2 * $m7_step}]
set last_vdd [expr {$last_vdd + floor(($core_east - $last_vdd) / $m7_strap_pitch) * $m7_strap_pitch}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridPatternX 0] start count step
set wanted [expr {($last_vdd + $core_east) / 2.0 * $dbu}]
set east_m7 [expr {double($start + round(($wanted - $start) / $step) * $step) / $dbu}]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -number_of_straps 1 \
  -offset [expr {$east_m7 - $core_x}] -nets {VDD} -extend_to_boundary

set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "M5"} { lappend edge_pins [list [$shape xMin] [$shape xMax]] }
    }
  }
}
set space [expr {round($wide_spacing * $dbu)}]
set half [expr {round($m5_strap_width * $dbu / 2.0)}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] start count step
set wanted [expr {$regfile_east + ($regfile_halo + 0.5) * $dbu}]
set track [expr {$start + round(($wanted - $start) / $step) * $step}]
foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
  set x [expr {$track + $shift * $step}]
  set clear 1
  foreach pin $edge_pins {
    lassign $pin low high
    if {$x - $half < $high + $space && $x + $half > $low - $space} { set clear 0 }
  }
  if {$clear} break
}
if {!$clear} { error "no M5 track in the east strip clear of the edge pins" }
set east_m5 [expr {double($x) / $dbu}]
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -number_of_straps 1 \
  -offset [expr {$east_m5 - $core_x}] -nets {VDD}
puts [format "EAST STRIP VDD straps on M7 at %.3f um and on M5 at %.3f um" $east_m7 $east_m5]

pdngen

foreach net {VDD VSS VDD_PC} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# SLICE PIN EDGES
# M7 is closed to signal wires along each slice edge that carries pins, from the ends of the slice's
# own M6 straps inside it to 0.6 um outside it, a little more than a global routing cell. The slice has
# no M7, so the global router put the edge pins' layer changes into the routing cells that straddle the
# outline, and the detailed router dropped via stacks from M7 onto M4 and M6 pins inside the slice
# (shorts and spacing to its obstructions). Each pin is now reached along its own layer from outside.
set band_outside [expr {round(0.6 * $dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]
set bands 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "lpc_slice"} continue
  if {[$inst getOrient] ne "R0"} { error "[$inst getName] is not R0" }
  set width [$master getWidth]
  set strap_west $width
  set strap_east 0
  set pin_west 0
  set pin_east 0
  foreach mterm [$master getMTerms] {
    set power [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {$power} {
          set strap_west [expr {min($strap_west, [$shape xMin])}]
          set strap_east [expr {max($strap_east, [$shape xMax])}]
        } else {
          if {[$shape xMin] == 0} { set pin_west 1 }
          if {[$shape xMax] == $width} { set pin_east 1 }
        }
      }
    }
  }
  set box [$inst getBBox]
  set x [$box xMin]
  if {$pin_west} {
    odb::dbObstruction_create $block $m7 [expr {$x - $band_outside}] [$box yMin] [expr {$x + $strap_west}] [$box yMax]
    incr bands
  }
  if {$pin_east} {
    odb::dbObstruction_create $block $m7 [expr {$x + $strap_east}] [$box yMin] [expr {$x + $width + $band_outside}] [$box yMax]
    incr bands
  }
}
if {$bands != 8} { error "M7 closed along $bands slice edges, expected both edges of four slices" }
puts "BANDS M7 closed along $bands slice edges"

report_stage 2_pdn
write_stage 2_pdn
