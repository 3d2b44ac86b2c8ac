# ROUNDS
# Each round repairs, routes its changes and extracts, in an OpenROAD session of its own that this script
# starts with ECO_ROUND set. A round must start from a written database, since extraction drops the
# router's patches from the session's wires. The rounds go on until the sign-off figures hold, a round gains
# nothing or eco_rounds have run, and the best database becomes 6_eco.odb, which the last ECO (vt.tcl) takes.
if {![info exists ::env(ECO_ROUND)]} {
  set build $::env(TOP_BUILD)
  # Each round takes about as long as the route stage. ECO_ROUNDS caps them for a development build.
  set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]

  proc misses {figures} {
    dict with figures {
      return [list [expr {max(0.0, -$setup)}] [expr {max(0.0, -$hold)}] $slews $loads]
    }
  }
  proc clean {figures} { expr {[misses $figures] eq {0.0 0.0 0 0}} }
  # A round gains when a slack miss shrinks by a picosecond or more, or fewer pins break a limit.
  proc gains {before after} {
    lassign [misses $before] setup_before hold_before slews_before loads_before
    lassign [misses $after] setup_after hold_after slews_after loads_after
    expr {$setup_after <= $setup_before - 1.0 || $hold_after <= $hold_before - 1.0
          || $slews_after < $slews_before || $loads_after < $loads_before}
  }
  proc describe {figures} {
    dict with figures {
      return [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slews $loads]
    }
  }

  # A round is taken only if its detailed route left no violation. In make signoff at 489a0c9 the third
  # round gained 7.7 ps of setup and left 6 router violations, one of them a short, where the second had
  # none, and the ECO took the third.
  proc route_violations {report} {
    if {![file exists $report]} { error "no router report $report" }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
  }

  # KEPT ROUNDS
  # A make signoff can end between rounds (a working session ends), and make then starts this stage
  # again. A round that ended and was checked writes a key: the stage's stamp (the hash of every input of
  # the stage) and the round's number. When the stage starts again with the same stamp, a round whose key
  # matches and whose database, SPEF and figures are all there is kept rather than run again; once a round
  # runs, the keys of every later round are dropped. Without a stamp (the ECO's bad case) no round is
  # kept.
  set stamp ""
  if {[file exists $build/stamps/eco]} {
    set channel [open $build/stamps/eco]
    set stamp [string trim [read $channel]]
    close $channel
  }
  proc round_files {build round} {
    list $build/6_eco_round$round.odb $build/6_eco_round$round.spef $build/reports/6_eco_round$round.figures \
      $build/reports/6_eco_round$round.drc.rpt $build/logs/6_eco_round$round.log
  }
  proc kept {build stamp round} {
    set key_file $build/6_eco_round$round.key
    if {$stamp eq "" || ![file exists $key_file]} { return 0 }
    foreach file [round_files $build $round] { if {![file exists $file]} { return 0 } }
    set channel [open $key_file]
    set key [string trim [read $channel]]
    close $channel
    expr {$key eq "$stamp round $round"}
  }

  set best [list $build/6_fill.odb $build/5_route.spef {}]
  for {set round 1} {1} {incr round} {
    set log $build/logs/6_eco_round$round.log
    set start [clock seconds]
    if {[kept $build $stamp $round]} {
      puts "ECO round $round: kept from an earlier start of this stage with the same inputs ($build/6_eco_round$round.key)"
      # The stage's log must show the kept round's figures as well (make greps its STAGE lines).
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[string match {STAGE *} $line]} { puts $line }
      }
      close $channel
      set failed 0
    } else {
      foreach key [glob -nocomplain $build/6_eco_round*.key] {
        if {[regexp {6_eco_round(\d+)\.key$} $key -> number] && $number >= $round} { file delete $key }
      }
      set ::env(ECO_ROUND) $round
      set failed [catch {exec openroad -no_init -threads $::env(TOP_THREADS) -exit [info script] |& tee $log >@ stdout}]
      unset ::env(ECO_ROUND)
    }

    # Every net that a repair touches must be judged on its global route.
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {[string match {*EST-0027*} $text]} { error "ECO round $round judged nets on wire-load models (EST-0027), see $log" }
    if {$failed} { error "ECO round $round failed, see $log" }

    set channel [open $build/reports/6_eco_round$round.figures]
    set result [read $channel]
    close $channel
    if {$stamp ne "" && [dict exists $result after]} {
      set channel [open $build/6_eco_round$round.key w]
      puts $channel "$stamp round $round"
      close $channel
    }
    set before [dict get $result before]
    if {$round == 1} { lset best 2 $before }
    if {[clean $before]} {
      puts "ECO round $round: nothing to mend"
      break
    }
    set after [dict get $result after]
    puts "ECO round $round: [describe $before] before, [describe $after] after, [expr {[clock seconds] - $start}] s"
    set gained [gains $before $after]
    set violations [route_violations $build/reports/6_eco_round$round.drc.rpt]
    if {$violations} {
      puts "ECO round $round: its route left $violations violations, so it is not taken"
    } elseif {$gained} {
      set best [list $build/6_eco_round$round.odb $build/6_eco_round$round.spef $after]
    }
    if {[clean $after] && !$violations} {
      puts "ECO round $round: the sign-off figures hold"
      break
    }
    if {!$gained} {
      puts "ECO round $round gained nothing; the ECO stops with the database before it"
      break
    }
    if {$round == $eco_rounds} {
      puts "ECO stops after $eco_rounds rounds with misses left"
      break
    }
  }

  lassign $best database spef figures
  puts "ECO final: [file tail $database], [describe $figures]"
  # The copy keeps the source's date, which would leave 6_eco.odb older than this stage's stamp and start
  # the stage again in every later make.
  file copy -force $database $build/6_eco.odb
  file mtime $build/6_eco.odb [clock seconds]
  file copy -force $spef $build/6_eco_after.spef
  set name [file rootname [file tail $database]]
  if {$name eq "6_fill"} {
    file copy -force $build/reports/5_route_drc.rpt $build/reports/6_eco_drc.rpt
    file copy -force $build/reports/6_eco_before.rpt $build/reports/6_eco.rpt
    file copy -force $build/reports/6_eco_before.clocks.rpt $build/reports/6_eco.clocks.rpt
  } else {
    file copy -force $build/reports/$name.drc.rpt $build/reports/6_eco_drc.rpt
    file copy -force $build/reports/$name.antennas.rpt $build/reports/6_eco_antennas.rpt
    file copy -force $build/reports/$name.rpt $build/reports/6_eco.rpt
    file copy -force $build/reports/$name.clocks.rpt $build/reports/6_eco.clocks.rpt
  }
  exit
}

# ONE ROUND
set round $::env(ECO_ROUND)
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/clocks.tcl
source $::env(FLOW_SCRIPTS)/extracted.tcl
if {$round == 1} {
  set database $build/6_fill.odb
  set spef $build/5_route.spef
} else {
  set database $build/6_eco_round[expr {$round - 1}].odb
  set spef $build/6_eco_round[expr {$round - 1}].spef
}
# The SDC is read with the SPEF, after the global route (extracted.tcl).
load_extracted $database $spef
source $::env(FLOW_SCRIPTS)/fill_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# WIRES
# Every signal wire goes, and the router starts again from the guides, those of unchanged nets as global
# route left them. With the changed nets' wires alone dropped, the router still assigned tracks and ran
# its first pass over the whole die (415,808 guides, 22,092 violations after pass 0), so keeping the other
# wires saved no time; and in pass 2 it stopped with DRT-1231 on a scan input whose net kept its wires,
# after 40 minutes, and restarted from pass 0 (make signoff of 2026-12-24, top ECO log).
proc drop_wire {net} {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}
set stale 0
foreach net [$block getNets] { incr stale [drop_wire $net] }

# GUIDES BEFORE THE ROUND
# The incremental global route gives new guides to every net through a gcell that the repair fills
# past its capacity, and led 32 nets round the slice column over M6 and M7 (10 mm of guide more in all;
# a net of the worst reg_clk to clk path from 154 to 612 um), which took setup from -93.6 ps to
# -1,132.9 ps after the detailed route (make signoff at 10e1509, top ECO). So a net whose pins are
# unchanged keeps the guides of the global route stage, and the repair's reroute sees the tracks without
# the tenth that the first global route holds back, as the detailed router does.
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

# GLOBAL ROUTE
# The repair takes the parasitics of the nets that it creates or changes from their incremental global
# route, which starts from the routes of every net. Those that the global router takes from the guides of
# a routed database miss pins, and repair_design stopped on them (RSZ-0074, a route to 1 of 27 pins, and
# 17 of 18 in the slice), so every net is routed again here. Its guides serve only as the start of the
# incremental route, and nets with unchanged pins get theirs back, so overflow left in it does not stop the
# round.
# The detailed router leaves its preferred access points on the pins, and the global router counted them
# against the routing edges of a routed slice and stopped (GRT-0229, usage 2,609 over a limit of 2,600).
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
remove_fillers
global_route_layers
set_global_routing_layer_adjustment M2-M6 0.0
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/reports/6_eco_round${round}_congestion_all.rpt

# EXTRACTED TIMING BEFORE THE ROUND
# The global route gives every net its estimated parasitics (setup -45.1 ps where the SPEF reads
# -146.1 ps), so the SPEF is read after it, and the SDC with it.
read_extracted_constraints
if {$round == 1} {
  report_stage 6_eco_before
  report_clocks 6_eco_before
}
proc figures {} {
  dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slews [sta::max_slew_violation_count] loads [sta::max_capacitance_violation_count]
}
set before [figures]
set channel [open $build/reports/6_eco_round$round.figures w]
puts $channel [list before $before]
close $channel
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 && ![dict get $before slews] && ![dict get $before loads]} exit

# Nets over the slew or capacitance limit on their extracted wires. Such a net is routed on its new guides
# even when its pins stay in place: in make signoff at af874f0 the repair of round 2 resized the driver of
# net3253 (place3254, BUFx3 to BUFx4) in place, the net got back the 59 guides (299 um) of its detour round
# the column between two cells 80 um apart, and its route again read 468.5 ps at wire4624/A.
proc over_limit_nets {} {
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL"} { dict set nets [$net getName] 1 }
  }
  return $nets
}
set over_before [over_limit_nets]
puts "ECO round $round: [dict size $over_before] nets over the slew or capacitance limit on their extracted wires"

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
# The repair keeps the extracted parasitics of the nets that it leaves alone, and a net that it creates or
# changes gets parasitics from its incremental global route. Without a source set here, the resizer judges
# such nets on wire-load models (EST-0027), and the repeaters of the ECO at c9cd609 came out as BUFx2 cells
# driving 45 to 51 fF. A repair that still reports EST-0027 stops the round.
proc repair {args} {
  tee -variable output $args
  if {[string match {*EST-0027*} $output]} { error "[lindex $args 0] judged nets on wire-load models (EST-0027)" }
}
if {[info exists ::env(TOP_ECO_CASE)]} { source $::env(TOP_ECO_CASE) }
est::set_parasitics_src global_routing
global_route -start_incremental
# The link nets are released for slew repair only. A run that the router led off its column can break the
# slew limit, and a buffer on it then stands beside the slices.
hold_link_nets 0
repair repair_design -slew_margin $eco_slew_margin
hold_link_nets 1

# The repair judges each net on its new global route. A net that the old guides led round the crowded
# column can read well there and still break the slew limit on its extracted wires (wire5188 at 876 ps,
# unchanged by the first round at 7d74a06), so such a net is routed on its new guides.
set detoured {}
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
foreach line [split $violators "\n"] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![$net isDoNotTouch]} { dict set detoured [$net getName] 1 }
}
puts "ECO round $round: [dict size $detoured] nets over the slew or capacitance limit after repair keep their new guides"
repair repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 80
repair repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization 80 \
  -max_buffer_percent 10

# Cells in place before the repair are locked, so that detailed placement moves only the new and resized
# ones.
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
puts "ECO round $round: $changed cells changed, $repinned nets with changed pins, $stale nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_round${round}_congestion.rpt

# A net keeps its guides when its pins are the same cells' same pins at the same places; a cell resized
# in place (a threshold swap) does not count as a change. A net that was over a limit on its extracted
# wires, or still is after the repair, keeps its new guides.
proc pin_places {pins} {
  set places {}
  foreach pin $pins { lappend places [lrange $pin 0 1] [lrange $pin 3 4] }
  return $places
}
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict exists $detoured $name] || [dict exists $over_before $name]} continue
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
puts "ECO round $round: $restored nets with unchanged pins keep their guides"

# ROUTE
# M8 carries the supply straps; global route gives it no capacity (setup.tcl), and signal wires that
# the detailed router put there at the slice edges shorted to them.
set_routing_layers -signal M2-M7 -clock M4-M7
# The last pass is the route stage's (drt.tcl).
set drt_end_iter 20
set report $build/reports/6_eco_round$round
detailed_route -output_drc $report.drc.rpt -droute_end_iter $drt_end_iter -verbose 1
check_antennas -report_file $report.antennas.rpt

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# EXTRACTED TIMING
# Extraction drops the router's patches from the wires, so the database is written first.
write_db $build/6_eco_round$round.odb
extract_corners $build/6_eco_round$round.spef
report_stage 6_eco_round$round
report_clocks 6_eco_round$round
set channel [open $build/reports/6_eco_round$round.figures w]
puts $channel [list before $before after [figures]]
close $channel
