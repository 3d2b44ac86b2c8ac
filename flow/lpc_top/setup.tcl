set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)
file mkdir $build/reports

# LIBRARIES
source $platform/liberty_suppressions.tcl
# Slow corner for setup, fast corner for hold. The slice views come from its own flow. The SLVT cells
# are read for the last ECO (vt.tcl), which alone reads their LEF: in the stages before it they have no
# LEF master and are marked dont_use when the database is linked (ORD-2056).
define_corners slow fast
foreach {corner kit_corner slice_lib} [list slow SS $::env(SLICE_LIB_SLOW) fast FF $::env(SLICE_LIB_FAST)] {
  foreach vt {LVT RVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $file $vt $kit_corner]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $slice_lib
}

source $::env(FLOW_SCRIPTS)/settings.tcl

# From the clock tree on, the SDC is read with the tree built, so that the clocks are propagated and the
# port delays refer to the registers' mean arrival.
proc load_stage {db {tree_built 0}} {
  read_db $db
  if {$tree_built} { set ::clock_tree_built 1 }
  read_sdc $::env(TOP_SDC)
  source $::env(FLOW_SCRIPTS)/rc.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# LINK BUS
# Each link bit keeps the two repeaters that the floorplan gives it. Repair would otherwise buffer the
# long segments by the placement estimate, which puts 2.6 times M7's resistance on them, and the
# extra buffers were legalized off the bit's column. The nets are released for hold repair only.
proc hold_link_nets {state} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match link_repeater_* [$inst getName]]} continue
    [[$inst findITerm Y] getNet] setDoNotTouch $state
    set net [[$inst findITerm A] getNet]
    while {1} {
      $net setDoNotTouch $state
      set driver [[$net getFirstOutput] getInst]
      if {[[$driver getMaster] findMTerm CLK] ne "NULL" || [$driver findITerm A] eq "NULL"} break
      set net [[$driver findITerm A] getNet]
    }
  }
}

# GLOBAL ROUTING LAYERS
# The global router closes the top routing layer over a macro whose obstructions reach the layer
# below, which left the link bus no room over the slices. M8 is therefore given to the router with
# no capacity, so that M7 stays open there and nothing is routed on M8. A tenth of each layer is held
# back. With the stock quarter the strips beside the slices ran out of room and global routing had
# not converged after 20 rounds.
# Even so, the router takes 5 of M7's 9 tracks a gcell over the slices, where nothing below reaches M7.
# Link bits within about 30 um of a slice edge were then led round the slice column through the side
# strips on M2 and M3 (203 of the 864 link runs, up to 1,250 ps of slew), so M7 gets twice its tracks,
# and outside the slices 0.55 is held back again, which leaves the strips and channels their former 8.
# With M7 doubled there too, the east strip took four times the M7 of c9cd609 and the detailed route
# left 120,453 violations after its first pass, most on M5 to M7 beside the regfiles.
# The router subtracts a region's share from what the obstructions have left, and wraps round below
# zero (GRT-0114, capacity 65,532). The M7 bands along the slices' pin edges leave their gcells no track
# and the regfile grid's M7 straps leave few, so the regions keep 1.5 um clear of the slices' edges and
# 1 um of the regfiles: 988 wrapped gcells with the regions up to the slices, 132 so.
proc global_route_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M2-M6 0.10
  set_global_routing_layer_adjustment M7 -1.0
  set_global_routing_layer_adjustment M8 1.0

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slices {}
  set regfiles {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      lpc_slice          { lappend slices [$inst getBBox] }
      fakeregfile_128x64 { lappend regfiles [$inst getBBox] }
    }
  }
  set slices [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $slices]
  set left [[lindex $slices 0] xMin]
  set right [[lindex $slices 0] xMax]
  set west [expr {$left - round(1.5 * $dbu)}]
  set east [expr {$right + round(1.5 * $dbu)}]
  set clear [expr {round(1.0 * $dbu)}]
  set regfile_west [expr {[tcl::mathfunc::min {*}[lmap box $regfiles {$box xMin}]] - $clear}]
  set regfile_east [expr {[tcl::mathfunc::max {*}[lmap box $regfiles {$box xMax}]] + $clear}]
  set regfile_south [expr {[tcl::mathfunc::min {*}[lmap box $regfiles {$box yMin}]] - $clear}]
  set regfile_north [expr {[tcl::mathfunc::max {*}[lmap box $regfiles {$box yMax}]] + $clear}]

  set outside [list [list [$die xMin] [$die yMin] $west [$die yMax]] \
    [list $east [$die yMin] [$die xMax] $regfile_south] [list $east $regfile_north [$die xMax] [$die yMax]] \
    [list $east $regfile_south $regfile_west $regfile_north] [list $regfile_east $regfile_south [$die xMax] $regfile_north] \
    [list $left [$die yMin] $right [[lindex $slices 0] yMin]] [list $left [[lindex $slices end] yMax] $right [$die yMax]]]
  for {set index 1} {$index < [llength $slices]} {incr index} {
    lappend outside [list $left [[lindex $slices $index-1] yMax] $right [[lindex $slices $index] yMin]]
  }
  foreach box $outside {
    set_global_routing_region_adjustment [lmap value $box {expr {double($value) / $dbu}}] -layer M7 -adjustment 0.55
  }
}

# CHANNEL CROSSINGS
# Over the slices no horizontal layer is free, and the global router does not find its way round a
# slice for a net whose pins all lie beside slice bodies on both sides. Such a net gets a buffer in
# the channel or strip nearest its driver, which takes over the pins on the far side.
set crossing_index 0
proc route_crossings {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lpc_slice"} { lappend slices [$inst getBBox] }
  }
  set slices [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $slices]
  set left [[lindex $slices 0] xMin]
  set right [[lindex $slices 0] xMax]
  set lanes [list [expr {([[$block getDieArea] yMin] + [[lindex $slices 0] yMin]) / 2}]]
  for {set index 1} {$index < [llength $slices]} {incr index} {
    lappend lanes [expr {([[lindex $slices $index-1] yMax] + [[lindex $slices $index] yMin]) / 2}]
  }
  lappend lanes [expr {([[lindex $slices end] yMax] + [[$block getDieArea] yMax]) / 2}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend pins [list $bterm $x $y]
    }
    set west 0
    set east 0
    set beside 1
    foreach pin $pins {
      lassign $pin term x y
      if {$x < $left} { set west 1 } elseif {$x > $right} { set east 1 }
      set inside 0
      foreach box $slices { if {$y > [$box yMin] && $y < [$box yMax]} { set inside 1 } }
      if {!$inside} { set beside 0 }
    }
    if {!$west || !$east || !$beside} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found driver_x driver_y
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found driver_x driver_y
    }
    set lane [lindex [lsort -command [list apply {{y a b} {expr {abs($a - $y) < abs($b - $y) ? -1 : 1}}} $driver_y] $lanes] 0]
    incr added
    set name "channel_crossing_[incr ::crossing_index]"
    set buffer [odb::dbInst_create $block $master $name]
    set far [odb::dbNet_create $block "${name}_net"]
    foreach pin $pins {
      lassign $pin term x y
      if {($driver_x < $left) != ($x < $left) && $term ne $driver} {
        $term disconnect
        $term connect $far
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far
    $buffer setLocation [expr {($left + $right) / 2}] $lane
    $buffer setPlacementStatus PLACED
  }
  if {$added} {
    global_connect
    detailed_placement
  }
  puts "CROSSINGS $added nets led through a channel"
}

# PARASITICS
# ASAP7 has one set of extraction rules. The SPEF is read back for each corner, since a single read
# leaves the fast corner's hold a few ps off.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_verilog $::build/$name.v
}

# TIMING SUMMARY
proc report_stage {name} {
  set report $::build/reports/$name.rpt
  set wns [format %.1f [sta::worst_slack -max]]
  set tns [format %.1f [sta::total_negative_slack -max]]
  set hold_wns [format %.1f [sta::worst_slack -min]]
  set hold_tns [format %.1f [sta::total_negative_slack -min]]
  set channel [open $report w]
  puts $channel "stage $name setup_wns_ps $wns setup_tns_ps $tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns"
  close $channel
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
    -format full_clock_expanded -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_design_area >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
    -format full_clock_expanded -digits 1 >> $report
  puts "STAGE $name setup WNS $wns ps TNS $tns ps, hold WNS $hold_wns ps TNS $hold_tns ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
