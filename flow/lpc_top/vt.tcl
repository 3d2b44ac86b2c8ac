# LAST ECO: THRESHOLDS
# Mends the setup and slew misses that the ECO rounds leave on the routed top, without routing again. A
# cell on a failing path steps to the next faster threshold of the same cell (R to L, L to SL): the twins
# share size, pins and metal, so no cell moves, no wire changes and the ECO's extraction still holds.
# Reads the ECO's database and the extraction that chose it (6_eco.odb, 6_eco_after.spef), and writes
# final.odb and the list of changed cells, reports/6_vt_changes.tsv.
# On a copy of the release database (make signoff at af874f0, ECO round 2) 30 swaps took the flow's setup
# from -38.3 to +30.2 ps with hold unchanged, and the slew of wire4624/A from 468.5 to 424.6 ps, still
# over the limit of 320 ps: a slew that the threshold cannot mend is left to the ECO rounds' repeaters.
# A repeater here would need a route, and the detailed router, started on the routed database with the
# other nets' wires kept, walked the whole die in each pass (31 min for the first at 6 threads), found
# 211 violations among the kept wires, and had cleared none of them when stopped 30% into its second pass.
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/clocks.tcl
source $::env(FLOW_SCRIPTS)/extracted.tcl
set start [clock seconds]
load_extracted $build/6_eco.odb $build/6_eco_after.spef
source $::env(FLOW_SCRIPTS)/fill_cells.tcl

# SLVT CELLS
# The stages before this one read the L and R LEF only, so every SLVT Liberty cell lacked a LEF master and
# was marked dont_use when the database was linked (ORD-2056). This stage reads the SL LEF and frees them.
# The specification allows at most 25% SLVT cells; the cell check counts them.
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
read_extracted_constraints
report_stage 6_vt_before

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc figures {} {
  dict create setup [sta::worst_slack -max -scene slow] tns [sta::total_negative_slack -max -scene slow] \
    hold_slow [sta::worst_slack -min -scene slow] hold_fast [sta::worst_slack -min -scene fast] \
    slews [sta::max_slew_violation_count] loads [sta::max_capacitance_violation_count]
}
proc describe {figures} {
  dict with figures {
    format "setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps slow %.1f ps fast, %d slew and %d capacitance violations" \
      $setup $tns $hold_slow $hold_fast $slews $loads
  }
}
set before [figures]
puts "VT before: [describe $before]"

# LAYOUT BEFORE THE CHANGES
proc cell_place {inst} {
  list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  list [$wire count] [$wire length]
}
set places_before {}
foreach inst [$block getInsts] { dict set places_before [$inst getName] [cell_place $inst] }
set wires_before {}
foreach net [$block getNets] { dict set wires_before [$net getName] [net_wire $net] }

# TWINS
# A cell steps only to a twin whose size, site, symmetry, type, pins (name, direction, use and every shape)
# and obstructions match; the implant layers carry the threshold and are left out. Any other difference
# stops the stage.
proc footprint {master} {
  set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
    [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90] [$master getType]]
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "IMPLANT"} continue
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list $shape [lsort $pins] [lsort $obstructions]
}
set twins {}
proc faster_twin {master} {
  set name [$master getName]
  if {[dict exists $::twins $name]} { return [dict get $::twins $name] }
  set twin ""
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    set candidate [$::db findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $vt]]
    if {$candidate ne "NULL" && [llength [get_lib_cells -quiet [$candidate getName]]]} {
      if {[footprint $master] ne [footprint $candidate]} { error "VT $name and [$candidate getName] differ in footprint" }
      set twin $candidate
    }
  }
  dict set ::twins $name $twin
  return $twin
}

# Cells of the data path, endpoint first. The walk stops at the first pin on a clock net, which is the
# launching register's clock pin, so no clock cell is taken.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} break
    if {[$iterm isOutputSignal]} { lappend cells [$iterm getInst] }
  }
  return $cells
}
proc endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports $name] }
  get_property $pin slack_max
}

# A swap is kept when the endpoint gains at least vt_min_gain, the slow corner's setup WNS does not drop,
# hold stays above the floor and no new slew violation appears. The floor is the fast corner's starting
# WNS less vt_hold_allowance, but not below 0; a starting WNS below 0, which the hold margin at the slices'
# clk pins can give (extracted.tcl), is itself the floor, so that a swap never worsens it and the swaps
# are not all refused (a trial on the release 1.1 database with a margin of 12 ps read -8.8 ps, and kept
# none of 18 swaps).
set vt_hold_allowance 3.0
set vt_min_gain 0.5
set hold_start [dict get $before hold_fast]
set hold_floor [expr {min($hold_start, max(0.0, $hold_start - $vt_hold_allowance))}]
set swaps {}
proc try_swap {inst endpoint} {
  set old [$inst getMaster]
  set twin [faster_twin $old]
  if {$twin eq "" || [$inst isDoNotTouch]} { return 0 }
  set slack [endpoint_slack $endpoint]
  set wns [sta::worst_slack -max -scene slow]
  set slews [sta::max_slew_violation_count]
  $inst swapMaster $twin
  set gain [expr {[endpoint_slack $endpoint] - $slack}]
  if {$gain >= $::vt_min_gain && [sta::worst_slack -max -scene slow] >= $wns - 0.05
      && [sta::worst_slack -min] >= $::hold_floor && [sta::max_slew_violation_count] <= $slews} {
    lappend ::swaps [list [$inst getName] [$old getName] [$twin getName]]
    return 1
  }
  $inst swapMaster $old
  return 0
}

proc slew_violators {} {
  tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $violators \n] {
    if {[string match *VIOLATED* $line] && [llength [get_pins -quiet [lindex $line 0]]]} {
      lappend pins [lindex $line 0]
    }
  }
  lsort -unique $pins
}

# SLEW BY THRESHOLD
# The driver of each violating net steps one threshold at a time, as long as the slew at the pin falls.
foreach name [slew_violators] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  set driver [[$net getFirstOutput] getInst]
  while {[set twin [faster_twin [$driver getMaster]]] ne ""} {
    set old [$driver getMaster]
    set slew [get_property [get_pins $name] slew_max]
    $driver swapMaster $twin
    if {[get_property [get_pins $name] slew_max] >= $slew || [sta::worst_slack -min] < $hold_floor} {
      $driver swapMaster $old
      break
    }
    lappend swaps [list [$driver getName] [$old getName] [$twin getName]]
  }
  puts [format "VT slew %s: driver %s %s, slew %.1f ps" $name [$driver getName] [[$driver getMaster] getName] \
    [get_property [get_pins $name] slew_max]]
}

# SETUP BY THRESHOLD
# Each batch takes the endpoints below the target at the slow corner, worst first, and tries the cells on
# the worst path to each, one threshold step a batch. The target lies above zero because the flow's and
# sign-off's extractions differ by endpoint: in make signoff at af874f0 both read -9.7 ps at
# u_axi.rq_entry[8][5], while at axi_wvalid the flow read -38.3 ps and sign-off -12.5 ps.
set vt_setup_target 30.0
set vt_batches 6
for {set batch 1} {$batch <= $vt_batches} {incr batch} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $vt_setup_target -sort_by_slack] {
    lappend ends [list [get_full_name [[$path_end vertex] pin]] [path_cells $path_end]]
  }
  if {![llength $ends]} break
  set stepped {}
  set kept 0
  foreach end $ends {
    lassign $end endpoint cells
    foreach inst $cells {
      if {[endpoint_slack $endpoint] >= $vt_setup_target} break
      if {[dict exists $stepped [$inst getName]]} continue
      dict set stepped [$inst getName] 1
      incr kept [try_swap $inst $endpoint]
    }
  }
  puts "VT batch $batch: [llength $ends] endpoints below $vt_setup_target ps, $kept swaps kept, [describe [figures]],\
    [expr {[clock seconds] - $start}] s"
  if {!$kept} break
}
set swapped [figures]
puts "VT after the swaps: [describe $swapped]"

# CHECKS
# Every cell keeps its place and every net its wires.
# The bad case (make top-vt-case) changes the layout here, and the check must stop the stage.
if {[info exists ::env(TOP_VT_CASE)]} { source $::env(TOP_VT_CASE) }
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} continue
  if {[dict get $places_before $name] ne [cell_place $inst]} { incr moved }
}
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires_before $name]} continue
  if {[dict get $wires_before $name] ne [net_wire $net]} { incr rewired }
}
if {[dict size $places_before] != [llength [$block getInsts]] || [dict size $wires_before] != [llength [$block getNets]]} {
  error "VT the swaps changed the number of cells or nets"
}
if {$moved || $rewired} { error "VT $moved cells moved and $rewired nets rewired" }
check_placement -verbose

# REPORT
# A cell can step twice, so the list gives each cell's first and last master.
set changed {}
foreach swap $swaps {
  lassign $swap name from to
  if {![dict exists $changed $name]} { dict set changed $name [list $from $to] }
  dict set changed $name [list [lindex [dict get $changed $name] 0] $to]
}
set counts {}
dict for {name pair} $changed {
  lassign $pair from to
  dict incr counts "[regsub {.*_ASAP7_75t_} $from {}] to [regsub {.*_ASAP7_75t_} $to {}]"
}
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || ![string match *_ASAP7_75t_* $master]} continue
  incr logic
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set channel [open $build/reports/6_vt_changes.tsv w]
puts $channel "# Written by flow/lpc_top/vt.tcl: cells given a faster threshold"
puts $channel "instance\tfrom\tto"
dict for {name pair} $changed { puts $channel [join [concat [list $name] $pair] \t] }
close $channel
puts "VT cells swapped [dict size $changed] in [llength $swaps] steps: $counts"
puts [format "VT SLVT share %d of %d standard cells (%.2f%%), fillers and taps left out" $slvt $logic [expr {100.0 * $slvt / $logic}]]
puts "VT layout: $moved cells moved, $rewired nets with changed wires, check_placement passed,\
  [llength [lsearch -all -not -exact [dict values $twins] ""]] threshold pairs compared in footprint"

# DATABASE
# The swaps change no wire, so the ECO's extraction stays the final one.
write_db $build/final.odb
file copy -force $build/6_eco_after.spef $build/6_vt.spef
report_stage 6_vt
report_clocks 6_vt
report_check_types -max_slew -max_capacitance -violators -digits 1
puts "VT before: [describe $before]"
puts "VT after:  [describe [figures]]"
puts "VT took [expr {[clock seconds] - $start}] s"
