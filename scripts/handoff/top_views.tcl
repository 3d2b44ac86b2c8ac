set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set slice_views $::env(HANDOFF_SLICE_VIEWS)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set spef_name [dict get {SS slow TT typical FF fast} $corner]
set_thread_count $::env(HANDOFF_THREADS)

# LIBERTY
# One corner a session: with several loaded, a view takes the slow clock-to-output at the fast corner.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $slice_views/lpc_slice_$spef_name.lib

# DATABASE AND PARASITICS
read_db $top/final.odb
read_spef $top/lpc_top_$spef_name.spef

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model counts an input's driving cell into every arc from that input, which made the
# slice's view 25 ps faster for hold than flat timing. The func SDC is read with set_driving_cell
# disabled, and the chip gives the ports its own drivers.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc flow/lpc_top.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name lpc_top_$corner -cell_name lpc_top $out/lpc_top_$corner.lib
puts "HANDOFF wrote $out/lpc_top_$corner.lib"
if {$corner ne "SS"} { exit }

# ABSTRACT
# Each occupied layer becomes one obstruction over the whole die, which also covers the signal pins. Each
# pin shape is cut out of its layer's obstruction with three minimum spacings around it, as for the slice's
# abstract, so that a chip route reaches the pin along its own track.
write_abstract_lef -bloat_occupied_layers $out/lpc_top.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set cuts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [expr {3 * [$layer getSpacing]}]
      dict lappend cuts [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}

proc subtract {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend result $rect
      continue
    }
    if {$cy0 > $y0} { lappend result [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend result [list $x0 $cy1 $x1 $y1] }
    set upper [expr {min($y1, $cy1)}]
    set lower [expr {max($y0, $cy0)}]
    if {$cx0 > $x0} { lappend result [list $x0 $lower $cx0 $upper] }
    if {$cx1 < $x1} { lappend result [list $cx1 $lower $x1 $upper] }
  }
  return $result
}

set file [open $out/lpc_top.lef]
set lines [split [read $file] "\n"]
close $file
set output {}
set in_obs 0
set layer ""
set carved 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend output $line
    continue
  }
  if {$in_obs && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && [dict exists $cuts $layer]} {
    set rects [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    foreach cut [dict get $cuts $layer] { set rects [subtract $rects $cut] }
    foreach rect $rects {
      lappend output [format "     RECT  %s ;" [join [lmap value $rect {expr {double($value) / $dbu}}] " "]]
    }
    incr carved [llength [dict get $cuts $layer]]
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  lappend output $line
}
if {!$carved} { error "no signal pin was cut out of the abstract's obstructions" }
set file [open $out/lpc_top.lef w]
puts -nonewline $file [join $output "\n"]
close $file
puts "HANDOFF wrote $out/lpc_top.lef, $carved signal pin shapes cut out of the obstructions"
