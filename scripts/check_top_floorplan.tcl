# Holds the top's placed database and its flow settings to the floorplan targets of the specification.
# Run from the repository's root in openroad:
#   TOP_BUILD=build/lpc_top openroad -no_init -exit scripts/check_top_floorplan.tcl
# TOP_CHECK_ODB names the database in that folder (default 3_place.odb), and TOP_CHECK_CASE a script
# that edits it before the checks.

# TARGETS
set target_channel     12.0      ;# um between slices, and of logic between the slices and the regfiles
set target_west        12.0      ;# um of west strip
set target_strip       16.0      ;# um of north and south strip around a bump row
set target_pad_half    8.0
set target_top_layer   M7
set target_upper_grid  {M7 M8 M9}
set target_row_density 0.60      ;# standard cells and taps over the row area
set target_chains      {24 clk 25 clk 26 clk 27 clk 28 clk 29 reg_clk}
set target_chain_max   1500      ;# flops a chain
set target_sides {
  coh_*          west
  clk            west
  axi_*          east
  link_in_data*  south
  link_out_data* north
  reg_*          north
  rail_*         north
}

set build $::env(TOP_BUILD)
set placed $build/[expr {[info exists ::env(TOP_CHECK_ODB)] ? $::env(TOP_CHECK_ODB) : "3_place.odb"}]
set config [expr {[info exists ::env(TOP_CHECK_CONFIG)] ? $::env(TOP_CHECK_CONFIG) : "signoff/lpc_top.toml"}]
set failures {}
set passes 0

proc result {name ok text} {
  global failures passes
  puts [format "%-16s %-4s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {$ok} { incr passes } else { lappend failures $name }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc level {layer_name} {
  [[ord::get_db_tech] findLayer $layer_name] getRoutingLevel
}

# FLOW SETTINGS
source flow/lpc_top/settings.tcl
result settings_layers [expr {[lindex [split $signal_layers -] end] eq $target_top_layer
                              && [lindex [split $clock_layers -] end] eq $target_top_layer
                              && $top_layer eq $target_top_layer}] \
  "signal $signal_layers, clock $clock_layers"

# DATABASE
read_db $placed
if {[info exists ::env(TOP_CHECK_CASE)]} {
  puts "Case: $::env(TOP_CHECK_CASE)"
  source $::env(TOP_CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# SLICES
# One column, u_slice0 at the south to u_slice3 at the north, all R0.
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [instances_of lpc_slice]]
set names {}
foreach slice $slices { lappend names [$slice getName] }
result slices [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3}}] "south to north: $names"
if {[llength $slices] != 4} {
  puts "0 passed, [expr {[llength $failures]}] failed"
  exit 1
}
set turned {}
set columns {}
foreach slice $slices {
  if {[$slice getOrient] ne "R0"} { lappend turned "[$slice getName] [$slice getOrient]" }
  lappend columns [[$slice getBBox] xMin] [[$slice getBBox] xMax]
}
result slice_orient [expr {![llength $turned]}] [expr {[llength $turned] ? [join $turned ", "] : "all R0"}]
result slice_column [expr {[llength [lsort -unique [lrange $columns 0 end]]] == 2}] "one column"

set slice_left [um [[[lindex $slices 0] getBBox] xMin]]
set slice_right [um [[[lindex $slices 0] getBBox] xMax]]
set stack_bottom [um [[[lindex $slices 0] getBBox] yMin]]
set stack_top [um [[[lindex $slices 3] getBBox] yMax]]

# CHANNELS
set widths {}
set wide {}
for {set index 0} {$index < 3} {incr index} {
  set gap [um [expr {[[[lindex $slices [expr {$index + 1}]] getBBox] yMin] - [[[lindex $slices $index] getBBox] yMax]}]]
  lappend widths [format %.2f $gap]
  if {$gap <= 0 || $gap > $target_channel + 1e-6} { lappend wide $gap }
}
result channels [expr {![llength $wide]}] "slice to slice $widths um"
set west [expr {$slice_left - [um [$die xMin]]}]
result west_strip [expr {$west <= $target_west + 1e-6}] [format "%.2f um" $west]

# REGFILES
# East strip, pins facing west: R0 or MX, with at most a channel's width of logic to the slices.
set regfiles [instances_of fakeregfile_128x64]
set bad {}
set gaps {}
foreach regfile $regfiles {
  set gap [expr {[um [[$regfile getBBox] xMin]] - $slice_right}]
  lappend gaps [format %.2f $gap]
  if {[$regfile getOrient] ni {R0 MX}} { lappend bad "[$regfile getName] [$regfile getOrient]" }
  if {$gap < 0 || $gap > $target_channel + 1e-6} { lappend bad "[$regfile getName] [format %.2f $gap] um from the slices" }
}
result regfiles [expr {[llength $regfiles] == 4 && ![llength $bad]}] \
  "[llength $regfiles] facing west, east gaps [lsort -unique $gaps] um [join $bad ", "]"

# LINK REPEATERS
# Two buffers a bit, one in the channel between u_slice1 and u_slice2 and one between u_slice2 and u_slice3.
set lower 0
set upper 0
set outside 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match link_repeater_* $name]} continue
  set index [expr {[string match link_repeater_north_* $name] ? 2 : 1}]
  set low [[[lindex $slices $index] getBBox] yMax]
  set high [[[lindex $slices [expr {$index + 1}]] getBBox] yMin]
  set box [$inst getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high} {
    incr outside
  } elseif {$index == 1} {
    incr lower
  } else {
    incr upper
  }
}
result link_repeaters [expr {$lower == 288 && $upper == 288 && $outside == 0}] \
  "$lower between u_slice1 and u_slice2, $upper between u_slice2 and u_slice3, $outside elsewhere"

# BUMPS
# The sign-off's supply sources are the floorplan's feed points, each on an M9 strap of its own net and
# inside its bump's pad. Every strip holds a row or column of VDD bumps, north and south with a pad's
# width of strip on each side of the row.
set sources [exec python3 -c {
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb")).get("power", {})
for net, points in power.get("sources", {}).items():
    for layer, x, y in points:
        print(net, layer, x, y)
} $config]
set planned {}
set bump_of {}
set channel [open $build/bumps.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] net layer x y strip bump_x bump_y
  if {$bump_y eq ""} { error "bumps.tsv: no bump centre in: $line" }
  set key [format "%s %s %.3f %.3f" $net $layer $x $y]
  lappend planned $key
  dict set bump_of $key [list $bump_x $bump_y]
}
close $channel
set configured {}
foreach {net layer x y} $sources { lappend configured [format "%s %s %.3f %.3f" $net $layer $x $y] }
result bumps_config [expr {[llength $planned] && [lsort $planned] eq [lsort $configured]}] \
  "[llength $configured] sources in $config, [llength $planned] feed points in the floorplan"

# Feed squares are as wide as the 1.6 um M9 strap, and each must lie inside its bump's pad.
set feed_half 0.8
set counts {}
set misplaced {}
set off_strap {}
set off_pad {}
set rows {}
set bumps_seen {}
foreach key $configured {
  lassign $key net layer x y
  if {[dict exists $bump_of $key]} {
    lassign [dict get $bump_of $key] bump_x bump_y
  } else {
    # A point that the floorplan does not list is judged against the nearest bump of its net.
    set best ""
    dict for {planned_key centre} $bump_of {
      if {[lindex $planned_key 0] ne $net} continue
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$centre] }
    }
    if {$best eq ""} { lappend off_pad "$net ($x, $y) with no bump of its net"; continue }
    lassign $best distance bump_x bump_y
  }
  if {abs($x - $bump_x) > $target_pad_half - $feed_half + 1e-6 || abs($y - $bump_y) > $target_pad_half - $feed_half + 1e-6} {
    lappend off_pad "$net ($x, $y) of the bump at ($bump_x, $bump_y)"
  }
  set over [expr {$bump_x > $slice_left && $bump_x < $slice_right && $bump_y > $stack_bottom && $bump_y < $stack_top}]
  if {$bump_y < $stack_bottom} {
    set strip south
  } elseif {$bump_y > $stack_top} {
    set strip north
  } elseif {$bump_x < $slice_left} {
    set strip west
  } elseif {$bump_x > $slice_right} {
    set strip east
  } else {
    set strip slices
  }
  if {![dict exists $bumps_seen "$bump_x $bump_y"]} {
    dict set bumps_seen "$bump_x $bump_y" $net
    dict incr counts "$net $strip"
    if {$net eq "VDD" && $strip in {north south}} { dict lappend rows $strip $bump_y }
  } elseif {[dict get $bumps_seen "$bump_x $bump_y"] ne $net} {
    lappend misplaced "two nets at the bump ($bump_x, $bump_y)"
  }
  if {($net eq "VDD_PC" && !$over) || ($net eq "VDD" && $over)} { lappend misplaced "$net ($x, $y)" }
  set found 0
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach wire [$supply getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} { set found 1 }
      }
    }
  }
  if {!$found} { lappend off_strap "$net ($x, $y)" }
}
set missing {}
foreach strip {west east north south} {
  set vdd [expr {[dict exists $counts "VDD $strip"] ? [dict get $counts "VDD $strip"] : 0}]
  puts [format "  %-6s VDD %2d, VSS %2d bumps" $strip $vdd [expr {[dict exists $counts "VSS $strip"] ? [dict get $counts "VSS $strip"] : 0}]]
  if {!$vdd} { lappend missing $strip }
}
puts [format "  %-6s VDD_PC %2d, VSS %2d bumps" slices \
  [expr {[dict exists $counts "VDD_PC slices"] ? [dict get $counts "VDD_PC slices"] : 0}] \
  [expr {[dict exists $counts "VSS slices"] ? [dict get $counts "VSS slices"] : 0}]]
result bumps_strips [expr {[llength $sources] > 0 && ![llength $missing]}] \
  [expr {[llength $missing] ? "no VDD bump in: $missing" : "a VDD row or column in every strip"}]
result bumps_nets [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "wrong net for its place: [lrange $misplaced 0 5]" : "VDD_PC over the slices only"}]
result bumps_straps [expr {![llength $off_strap]}] \
  [expr {[llength $off_strap] ? "not on an M9 strap of its net: [lrange $off_strap 0 5]" : "every feed point on its net's M9 strap"}]
result bumps_pads [expr {[llength $configured] && ![llength $off_pad]}] \
  [expr {[llength $off_pad] ? "feed square outside its pad: [lrange $off_pad 0 5]" : "every feed square inside its bump's pad"}]
set thin {}
foreach {strip low high} [list south [um [$die yMin]] $stack_bottom north $stack_top [um [$die yMax]]] {
  set room 0
  if {[dict exists $rows $strip]} {
    foreach y [dict get $rows $strip] {
      if {$y - $target_pad_half >= $low - 1e-6 && $y + $target_pad_half <= $high + 1e-6} { set room 1 }
    }
  }
  if {!$room || $high - $low < $target_strip - 1e-6} { lappend thin [format "%s %.2f um" $strip [expr {$high - $low}]] }
}
result bumps_rows [expr {![llength $thin]}] \
  [expr {[llength $thin] ? "no room for a pad row: $thin" : [format "south %.2f um, north %.2f um" $stack_bottom [expr {[um [$die yMax]] - $stack_top}]]}]

# POWER GRID
# M7 straps over the slices and an M8/M9 mesh, for each supply.
set short {}
foreach net {VDD VDD_PC VSS} {
  set layers {}
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach wire [$supply getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} { dict incr layers [[$box getTechLayer] getName] }
      }
    }
  }
  foreach layer $target_upper_grid {
    if {![dict exists $layers $layer]} { lappend short "$net $layer" }
  }
}
set unpowered {}
foreach slice $slices {
  set pin [$slice findITerm VDD]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "VDD_PC"} { lappend unpowered [$slice getName] }
}
result grid [expr {![llength $short] && ![llength $unpowered]}] \
  [expr {[llength $short] || [llength $unpowered] ? "missing straps: $short; slices not on VDD_PC: $unpowered" : "M7, M8 and M9 on VDD, VDD_PC and VSS; slices on VDD_PC"}]

# Every strap on M5 to M7 has its centre on a routing track of its layer, so that it covers whole tracks.
set off_track {}
set straps 0
foreach net {VDD VDD_PC VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} continue
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M6 M7}} continue
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] start count step
        set twice [expr {[$box xMin] + [$box xMax]}]
      } else {
        lassign [$grid getGridPatternY 0] start count step
        set twice [expr {[$box yMin] + [$box yMax]}]
      }
      incr straps
      if {($twice - 2 * $start) % (2 * $step)} {
        lappend off_track [format "%s %s at %.4f" $net [$layer getName] [expr {$twice / 2.0 / $dbu}]]
      }
    }
  }
}
result strap_tracks [expr {$straps && ![llength $off_track]}] \
  [expr {[llength $off_track] ? "[llength $off_track] of $straps off the tracks: [lrange $off_track 0 5]" : "$straps strap shapes on M5 to M7, each centred on a track"}]

# M7 is closed along both pin edges of every slice, from inside its outline to beyond it.
set reach [expr {round(0.5 * $dbu)}]
set open_edges {}
foreach slice $slices {
  set box [$slice getBBox]
  foreach {edge x} [list west [$box xMin] east [$box xMax]] {
    set closed 0
    foreach obstruction [$block getObstructions] {
      set area [$obstruction getBBox]
      if {[[$area getTechLayer] getName] ne "M7"} continue
      if {[$area xMin] <= $x - $reach && [$area xMax] >= $x + $reach
          && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} { set closed 1 }
    }
    if {!$closed} { lappend open_edges "[$slice getName] $edge" }
  }
}
result edge_bands [expr {![llength $open_edges]}] \
  [expr {[llength $open_edges] ? "M7 open at: $open_edges" : "M7 closed 0.5 um either side of every slice edge"}]

# An M5 or M6 pin at the die's edge, extended 2 um into the die as its first wire, keeps the wide-metal
# spacing from every strap of its layer.
set straps_on {}
foreach net {VDD VDD_PC VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} continue
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      dict lappend straps_on [[$box getTechLayer] getName] [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set space [expr {round($wide_spacing * $dbu)}]
set run [expr {round(2.0 * $dbu)}]
set crowded {}
set edge_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M5 M6} || ![dict exists $straps_on $layer]} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$x0 <= [$die xMin]} { set x1 [expr {$x1 + $run}] }
      if {$x1 >= [$die xMax]} { set x0 [expr {$x0 - $run}] }
      if {$y0 <= [$die yMin]} { set y1 [expr {$y1 + $run}] }
      if {$y1 >= [$die yMax]} { set y0 [expr {$y0 - $run}] }
      incr edge_pins
      foreach strap [dict get $straps_on $layer] {
        lassign $strap net sx0 sy0 sx1 sy1
        if {$sx0 < $x1 + $space && $sx1 > $x0 - $space && $sy0 < $y1 + $space && $sy1 > $y0 - $space} {
          lappend crowded [format "%s %s (%.3f um from %s)" [$bterm getName] $layer \
            [um [expr {max($sx0 - $x1, $x0 - $sx1, $sy0 - $y1, $y0 - $sy1, 0)}]] $net]
          break
        }
      }
    }
  }
}
result pin_clearance [expr {$edge_pins && ![llength $crowded]}] \
  [expr {[llength $crowded] ? "[llength $crowded] pins near a strap: [lrange $crowded 0 3]" : "$edge_pins M5 and M6 edge pins clear of the straps by $wide_spacing um"}]

# PIN SIDES AND LAYERS
set wrong {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern edge} $target_sides {
    if {$side eq "" && [string match $pattern $name]} { set side $edge }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend wrong "$name unplaced"; continue }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[level [[$shape getTechLayer] getName]] > [level $target_top_layer]} { lappend high $name }
      set edges {}
      if {[$shape xMin] <= [$die xMin]} { lappend edges west }
      if {[$shape xMax] >= [$die xMax]} { lappend edges east }
      if {[$shape yMin] <= [$die yMin]} { lappend edges south }
      if {[$shape yMax] >= [$die yMax]} { lappend edges north }
      if {![llength $edges] || ($side ne "" && $side ni $edges)} { lappend wrong "$name on [expr {[llength $edges] ? $edges : "no edge"}]" }
    }
  }
}
result pin_sides [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong: [lrange $wrong 0 5]" : "coh and clk west, axi east, link_in south, link_out, reg and rail north"}]

# Signal pins and wires, the slices' pins and obstructions included, stay on M1 to M7.
set blocked {}
foreach slice $slices {
  foreach mterm [[$slice getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [level $target_top_layer]} {
          lappend blocked "[$mterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach box [[$slice getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [level $target_top_layer]} {
      lappend blocked "obstruction on [$layer getName]"
    }
  }
  break
}
set routed_high 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 7} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $target_top_layer]} { incr routed_high; break }
  }
}
result layers [expr {![llength $high] && ![llength $blocked] && !$routed_high}] \
  "[llength [lsort -unique $high]] pins and $routed_high nets above $target_top_layer, slice pins and obstructions below it: [expr {[llength $blocked] ? [lsort -unique $blocked] : "yes"}]"

# SCAN CHAINS
# Traced from each of the top's scan_in ports through buffers to the next SI and on to scan_out. The
# clk flops share five chains of equal length within one flop, and the reg_clk flops take one.
# SI pins and output ports reached from a net through buffers and inverters
proc follows {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set traced {}
set broken {}
foreach {index clock} $target_chains {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set ending ""
  while {$net ne "NULL" && [llength $flops] <= 4 * $target_chain_max} {
    set next [follows $net]
    set next_flops [lsearch -all -inline -index 0 $next flop]
    set next_ports [lsearch -all -inline -regexp -index 1 [lsearch -all -inline -index 0 $next port] {^scan_out}]
    if {[llength $next_flops] == 1 && ![llength $next_ports]} {
      set inst [lindex $next_flops 0 1]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } elseif {![llength $next_flops] && [llength $next_ports] == 1} {
      set ending [lindex $next_ports 0 1]
      break
    } else {
      set ending "[llength $next_flops] flops and [llength $next_ports] ports"
      break
    }
  }
  if {$ending ne "scan_out\[$index\]"} { lappend broken "$index ends on '$ending' after [llength $flops] flops" }
  dict set traced $index $flops
}
result chains_traced [expr {![llength $broken]}] \
  [expr {[llength $broken] ? [join $broken ", "] : "[dict size $traced] chains from scan_in to scan_out"}]

# lengths
set lengths {}
set clk_lengths {}
foreach {index clock} $target_chains {
  set length [llength [dict get $traced $index]]
  lappend lengths "$index:$length"
  if {$clock eq "clk"} { lappend clk_lengths $length }
}
set spread [expr {[llength $clk_lengths] ? [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] : 0}]
set longest [tcl::mathfunc::max 0 {*}[lmap entry $lengths {lindex [split $entry :] 1}]]
result chains_length [expr {$spread <= 1 && $longest <= $target_chain_max && $longest > 0}] \
  "lengths $lengths, clk chains within $spread, longest $longest of at most $target_chain_max"

# every scan flop on exactly one chain, and no synchronizer on any
set member {}
foreach {index clock} $target_chains {
  foreach inst [dict get $traced $index] { dict lappend member [$inst getName] $index }
}
set missing {}
set repeated {}
set synchronizers 0
set on_chain {}
set no_twin 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  set name [$inst getName]
  set synchronizer [regexp {(^|\.)u_\w+_sync\.} $name]
  if {$synchronizer} { incr synchronizers }
  if {[dict exists $member $name]} {
    if {$synchronizer} { lappend on_chain $name }
    if {[llength [dict get $member $name]] > 1} { lappend repeated $name }
  } elseif {[$master findMTerm SI] ne "NULL" && !$synchronizer} {
    lappend missing $name
  } elseif {!$synchronizer} {
    incr no_twin
  }
}
result chains_cover [expr {![llength $missing] && ![llength $repeated]}] \
  "[dict size $member] flops on chains, [llength $missing] scan flops on none [lrange $missing 0 2], [llength $repeated] on several"
result chains_sync [expr {![llength $on_chain] && $synchronizers > 0}] \
  "$synchronizers synchronizer flops and $no_twin flops without a scan twin left out, [llength $on_chain] synchronizers on a chain [lrange $on_chain 0 2]"

# one clock a chain
set mixed {}
foreach {index clock} $target_chains {
  set clocks {}
  foreach inst [dict get $traced $index] { dict incr clocks [clock_port [[$inst findITerm CLK] getNet]] }
  if {[dict keys $clocks] ne $clock} { lappend mixed "$index on [dict keys $clocks]" }
}
result chains_domains [expr {![llength $mixed]}] \
  [expr {[llength $mixed] ? [join $mixed ", "] : "24 to 28 on clk, 29 on reg_clk"}]

# the chain report that the shift simulation reads
set report_file $build/reports/chains.tsv
set differ {}
if {[file exists $report_file]} {
  set channel [open $report_file]
  gets $channel
  set reported {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set reported [lindex $fields 0] [lrange $fields 4 end]
    if {[lindex $fields 1] != [llength $fields] - 4 || [lindex $fields 2] ne [lindex $fields 4] || [lindex $fields 3] ne [lindex $fields end]} {
      lappend differ "[lindex $fields 0] header"
    }
  }
  close $channel
  foreach {index clock} $target_chains {
    set names [lmap inst [dict get $traced $index] { string map {\\ ""} [$inst getName] }]
    if {![dict exists $reported $index] || [dict get $reported $index] ne $names} { lappend differ $index }
  }
} else {
  lappend differ "no $report_file"
}
result chains_report [expr {![llength $differ]}] \
  [expr {[llength $differ] ? "chains.tsv differs from the layout: $differ" : "chains.tsv gives each chain in shift order"}]

# UTILIZATION
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set density [expr {$cells / $rows}]
result utilization [expr {$density <= $target_row_density}] \
  [format "%.1f%% of the core (cells %.0f, macros %.0f um2, core %.0f um2); cells fill %.1f%% of the rows" \
     [expr {100 * ($cells + $macros) / $core_area}] $cells $macros $core_area [expr {100 * $density}]]
puts [format "die %.3f x %.3f um, %.0f um2" [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]

# CLAMPS
# Reported only: the distance from each slice output to its single load.
set near 0
set shared 0
set far 0
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $slice} { lappend loads $load }
    }
    if {[llength $loads] != 1} { incr shared; continue }
    lassign [$iterm getAvgXY] ok x y
    set box [[[lindex $loads 0] getInst] getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    if {$distance <= 3.0} { incr near } else { incr far }
  }
}
puts "clamps: $near slice outputs with their single load within 3 um, $far farther, $shared with several loads"

puts "$passes passed, [llength $failures] failed"
if {[llength $failures]} {
  puts "failed: $failures"
  exit 1
}
