source $::env(FLOW_SCRIPTS)/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(SLICE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design lpc_top
read_sdc $::env(TOP_SDC)
source $::env(FLOW_SCRIPTS)/rc.tcl

# TIES
# One tie cell for each load. A single TIEHIx1 drove 290 pins (the synchronizers' SETN pins, the
# regfiles' write masks and 33 buffers) with 28.3 ns of slew at the slow corner in the first sign-off.
# Placement puts each tie beside its load.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
proc snap {value step} { expr {round($value / $step) * $step} }
proc um {value} { expr {double($value) / $::dbu} }

# MACROS BY QUERY
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set slices [instances_of lpc_slice]
set regfiles [instances_of fakeregfile_128x64]
if {[llength $slices] != 4 || [llength $regfiles] != 4} {
  error "expected 4 slices and 4 regfiles, found [llength $slices] and [llength $regfiles]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [um [$regfile_master getWidth]]
set regfile_height [um [$regfile_master getHeight]]

# OUTLINE AND BUMP GRID
# The east gap is rounded down to whole sites, so it stays within 12 um.
set east_gap [expr {floor(12.0 / $site_width) * $site_width}]
set west_strip [snap 12.0 $site_width]
set bump_pitch 50.0
set pad_half 8.0
set slice_left $west_strip
set slice_right [expr {$slice_left + $slice_width}]

# Macro origins sit on multiples of 2.16 um, where the rows (0.27 um) meet the M4 tracks (0.048 um),
# so that the regfiles' M4 pins lie on the top's tracks. Off the tracks, the router found no access to
# some slice pins (DRT-0073). The slices also have M6 pins (0.064 um tracks): from 2.16 um their M6 pins
# lay 16 nm off the top's tracks, and the detailed router found no path from 6 of them (DRT-0255). So
# the stack starts on a multiple of 8.64 um (rows, M4 and M6 tracks), and the slices follow at a pitch
# that is a multiple of 0.192 um (M4 and M6 tracks), the largest that keeps each channel within 12 um.
set macro_grid 2.16
set slice_grid 8.64
set track_grid 0.192
set slice_pitch [expr {floor(($slice_height + 12.0) / $track_grid + 1e-9) * $track_grid}]
set channel [expr {$slice_pitch - $slice_height}]
set stack_height [expr {3 * $slice_pitch + $slice_height}]

# Bump rows: the south row sits a pad's half height above the die's edge, and its pad is the south strip.
# The stack starts on the first multiple of the slice grid clear of that pad. The north row is the first
# one whose pad lies clear of the stack, and the die ends at its pad's edge, rounded up to whole rows.
set bump_y0 $pad_half
set stack_bottom [expr {ceil(2 * $pad_half / $slice_grid - 1e-9) * $slice_grid}]
set stack_top [expr {$stack_bottom + $stack_height}]
set bump_rows [expr {int(ceil(($stack_top + $pad_half - $bump_y0) / $bump_pitch - 1e-9)) + 1}]
set die_height [expr {$bump_y0 + ($bump_rows - 1) * $bump_pitch + $pad_half}]
set die_height [expr {ceil($die_height / $row_height - 1e-9) * $row_height}]
set south_strip $stack_bottom
# Each end strip must hold its row of VDD bumps whole: a pad is 16 um square.
if {$stack_bottom < 2 * $pad_half - 1e-6 || $die_height - $stack_top < 2 * $pad_half - 1e-6} {
  error [format "bump strips of %.3f and %.3f um, under the 16 um pad" $stack_bottom [expr {$die_height - $stack_top}]]
}

# Bump columns: the first sits in the west strip with its pad inside the die, the last is the first
# column east of the slices. The die ends a pad's half width beyond it.
set bump_x0 $pad_half
set bump_columns [expr {int(ceil(($slice_right - $bump_x0) / $bump_pitch)) + 1}]
set east_column [expr {$bump_x0 + ($bump_columns - 1) * $bump_pitch}]
set die_width [snap [expr {max($east_column + $pad_half, $slice_right + $east_gap + $regfile_width + 2.0)}] $site_width]
puts [format "FLOORPLAN die %.3f x %.3f um, slices %.3f x %.3f um, south strip %.3f, north strip %.3f, bump origin (%.3f, %.3f), %d x %d bumps" \
  $die_width $die_height $slice_width $slice_height $south_strip [expr {$die_height - $stack_top}] $bump_x0 $bump_y0 $bump_columns $bump_rows]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $row_height $row_height [expr {$die_width - $row_height}] [expr {$die_height - $row_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70

# SLICES
# One column, u_slice0 at the south, all R0, so request pins face west and memory pins face east.
set index 0
foreach slice $slices {
  set y [expr {$stack_bottom + $index * $slice_pitch}]
  place_inst -name [$slice getName] -origin [list $slice_left $y] -orientation R0 -status FIRM
  incr index
}

# Every slice pin must lie on a track of the top, since the slice pitch need not be a multiple of the
# track pitches.
set off_track {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($center - $origin) % $step} { lappend off_track "[$slice getName]/[[$iterm getMTerm] getName] [$layer getName]" }
  }
}
if {[llength $off_track]} {
  error "[llength $off_track] slice pins off the top's tracks: [lrange $off_track 0 9]"
}

# REGFILES
# East strip, pins facing west towards the slices, stacked about the die's middle.
set regfile_gap 1.08
set regfile_x [expr {$slice_right + $east_gap}]
set column_height [expr {4 * $regfile_height + 3 * $regfile_gap}]
set y [snap [expr {($stack_bottom + $stack_top - $column_height) / 2.0}] $macro_grid]
foreach regfile $regfiles {
  place_inst -name [$regfile getName] -origin [list $regfile_x $y] -orientation R0 -status FIRM
  set y [expr {ceil(($y + $regfile_height + $regfile_gap) / $macro_grid - 1e-9) * $macro_grid}]
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.54

# PINS
# Spread a list of pins evenly along one edge, on the tracks of the given layer.
# An M4 pin on the west or east edge keeps off the rails' rows: the grid's M2-M5 via stacks put an M4
# pad on every rail under the first M5 straps, 0.03 um from the pin's end, and the router found no way
# out of a pin on a rail's track (shorts to VDD on M4 at x = 0.52 um in the first detailed route).
# An M6 pin on the west or east edge, and an M5 pin on the south or north edge, keeps off the tracks
# that the straps of its layer block. The straps end a few hundredths of a micron beyond the pin, and
# the wire that leaves the pin runs on past their ends, so its centre stays a strap's half width, its
# own half width and the wide-metal spacing from each strap's centre. A pin on a strap's track
# (scan_in[10] at y = 238.48 um) was shorted to VDD in the first sign-off's LVS, and with the plain
# spacing the wires from scan_in[10] and scan_out[21] still came 0.063 um from the VDD straps' ends.
proc on_rail {layer coordinate} {
  if {$layer eq "M4"} {
    set rail [expr {round($coordinate / 0.27) * 0.27}]
    return [expr {abs($coordinate - $rail) < 0.07}]
  }
  if {$layer in {M5 M6}} {
    set name [string tolower $layer]
    set width [set ::${name}_strap_width]
    set pitch [set ::${name}_strap_pitch]
    set first [expr {$::row_height + [set ::${name}_strap_offset]}]
    set wire [dict get {M5 0.024 M6 0.032} $layer]
    set clearance [expr {$width / 2.0 + $wire / 2.0 + $::wide_spacing - 1e-6}]
    foreach centre [list $first [expr {$first + $width + [set ::${name}_strap_spacing]}]] {
      set phase [expr {fmod($coordinate - $centre, $pitch)}]
      if {$phase < 0} { set phase [expr {$phase + $pitch}] }
      if {min($phase, $pitch - $phase) < $clearance} { return 1 }
    }
    return 0
  }
  return 0
}
proc place_edge {pins side layer from to} {
  set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  lassign [dict get $tracks $layer] offset track width
  set pitch [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $pitch / 2.0}]
  set clear_rails [expr {($layer in {M4 M6} && $side in {west east}) || ($layer eq "M5" && $side in {south north})}]
  set used {}
  foreach pin $pins {
    set coordinate [expr {$offset + round(($position - $offset) / $track) * $track}]
    if {$clear_rails} {
      # Nearest free track off the rails (M4) or the straps (M5, M6).
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
        set candidate [expr {$coordinate + $step * $track}]
        if {![on_rail $layer $candidate] && [format %.3f $candidate] ni $used} break
      }
      if {[on_rail $layer $candidate] || [format %.3f $candidate] in $used} {
        error "no free $layer track beside the rails for $pin near $coordinate"
      }
      set coordinate $candidate
      lappend used [format %.3f $coordinate]
    }
    switch $side {
      west  { set location [list 0 $coordinate]; set size [list 0.48 $width] }
      east  { set location [list $::die_width $coordinate]; set size [list 0.48 $width] }
      south { set location [list $coordinate 0]; set size [list $width 0.48] }
      north { set location [list $coordinate $::die_height]; set size [list $width 0.48] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [get_ports $pattern] { lappend matched [get_full_name $port] }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
proc bus_bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# west: coherence engine, requests below the middle, responses above, clock and reset between
set middle [expr {($stack_bottom + $stack_top) / 2.0}]
place_edge [port_names coh_req_valid coh_req_ready coh_req_data*] west M4 [expr {$middle - 120}] [expr {$middle - 2}]
place_edge {clk rst_n} west M4 [expr {$middle - 2}] [expr {$middle + 2}]
place_edge [port_names coh_rsp_valid coh_rsp_ready coh_rsp_data*] west M4 [expr {$middle + 2}] [expr {$middle + 100}]

# east: memory controller, reads beside the fill buffer and writes beside the write-back buffer
place_edge [port_names axi_ar* axi_r*] east M4 $stack_bottom $middle
place_edge [port_names axi_aw* axi_w* axi_b*] east M4 $middle $stack_top

# south and north: link bus, one bit every nine M7 tracks over the slice column
set link_pitch 0.576
set link_from [expr {$slice_left + ($slice_width - 288 * $link_pitch) / 2.0}]
set link_to [expr {$link_from + 288 * $link_pitch}]
place_edge [bus_bits link_in_data 288] south M5 $link_from $link_to
place_edge [bus_bits link_out_data 288] north M5 $link_from $link_to

# west, on M6 clear of the coherence pins: each slice's scan ports beside it
for {set slice 0} {$slice < 4} {incr slice} {
  set ports {}
  for {set chain [expr {6 * $slice}]} {$chain < 6 * $slice + 6} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set low [expr {$stack_bottom + $slice * ($slice_height + $channel) + $slice_height / 2.0 - 6.0}]
  place_edge $ports west M6 $low [expr {$low + 12.0}]
}

# north: test controls and the top's own chains west of the link bus, register port and rail control east of it
set top_chains {}
for {set chain 24} {$chain < 30} {incr chain} { lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_edge [concat {test_mode scan_en} $top_chains] north M5 1.0 [expr {$link_from - 1.0}]
place_edge [port_names reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* rail_*] north M5 \
  [expr {$link_to + 1.0}] [expr {$die_width - 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

# LINK BUS
# Each bit runs from its stage 1 flop in the south strip to its stage 2 flop in the north strip on
# M7 over the slices. The flow inserts one buffer per bit in the channel between u_slice1 and u_slice2
# and one between u_slice2 and u_slice3, so that no run spans more than one slice. The 280 um run from
# the first buffer to the north strip read 0.236 fF/um in extraction against the estimate's 0.147
# (coupling to the neighbouring bits), and up to 545 ps of slew at the slow corner. The flops and
# buffers are placed here on the bit's own column and locked.
proc is_flop {inst} { expr {[[$inst getMaster] findMTerm CLK] ne "NULL"} }
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  return ""
}

# Follow buffers and inverters from a port to the flop that it feeds or that drives it.
proc port_flop {port_name} {
  set bterm [$::block findBTerm $port_name]
  set net [$bterm getNet]
  set downstream [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$downstream} {
      set loads {}
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
      if {[llength $loads] != 1} { error "$port_name: [llength $loads] loads on [$net getName]" }
      set iterm [lindex $loads 0]
      set inst [$iterm getInst]
      if {[is_flop $inst]} { return $iterm }
      foreach out [$inst getITerms] { if {[$out isOutputSignal]} { set net [$out getNet] } }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { error "$port_name: [$net getName] has no driver" }
      set inst [$driver getInst]
      if {[is_flop $inst]} { return $driver }
      set input [single_input $inst]
      if {$input eq ""} { error "$port_name: [$inst getName] is not a buffer or an inverter" }
      set net [$input getNet]
    }
  }
  error "$port_name: no flop within 8 cells"
}

# Place a cell on its row as close to x as the taps and the cells placed before it allow. A flop
# reserves the width of the largest scan flop (SDFHx4), since its scan twin replaces it after the power
# grid and repair may size that up. With the twin's own width, the stitching stage's repair sized a
# stage 2 flop (out_data[184]) to SDFHx2 over a tap cell, and detailed placement failed.
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
proc lock_at {inst x row_y reserve} {
  set y [expr {round($row_y * $::dbu)}]
  set width [expr {round(max($reserve, [um [[$inst getMaster] getWidth]]) * $::dbu)}]
  set site [expr {round($::site_width * $::dbu)}]
  set core_x [expr {round($::row_height * $::dbu)}]
  set wanted [expr {$core_x + round(($x - [um $width] / 2.0 - $::row_height) / $::site_width) * $site}]
  set taken [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
  for {set step 0} {$step < 200} {incr step} {
    set left [expr {$wanted + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    set free 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0; break }
    }
    if {$free} break
  }
  if {!$free} { error "no room for [$inst getName] near x $x on row $row_y" }
  dict lappend ::occupied $y [list $left [expr {$left + $width}]]
  set orient ""
  foreach row [$::block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { set orient [$row getOrient] }
  }
  if {$orient eq ""} { error "no row at y $row_y for [$inst getName]" }
  $inst setOrient $orient
  $inst setLocation $left $y
  $inst setPlacementStatus LOCKED
}

set repeater_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set flop_reserve [um [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_R] getWidth]]
set south_rows [list [expr {$row_height * 5}] [expr {$row_height * 6}] [expr {$row_height * 7}]]
set north_top [expr {$die_height - $row_height * 7}]
set north_rows [list $north_top [expr {$north_top - $row_height}] [expr {$north_top - 2 * $row_height}]]
set channel_bottom [expr {$stack_bottom + 2 * $slice_height + $channel}]
set channel_middle [snap [expr {$channel_bottom + $channel / 2.0}] $row_height]
set repeater_rows [list [expr {$channel_middle - $row_height}] $channel_middle]
set upper_middle [snap [expr {$channel_bottom + $slice_pitch + $channel / 2.0}] $row_height]
set upper_rows [list [expr {$upper_middle - $row_height}] $upper_middle]
set first_channel [snap [expr {$stack_bottom + $slice_height + $channel / 2.0}] $row_height]
set inverter_rows [list [expr {$first_channel - $row_height}] $first_channel]
for {set bit 0} {$bit < 288} {incr bit} {
  set x [expr {$link_from + ($bit + 0.5) * $link_pitch}]
  set first [[port_flop "link_in_data\[$bit\]"] getInst]
  set second_d [[[port_flop "link_out_data\[$bit\]"] getInst] findITerm D]
  set second [$second_d getInst]
  set driven [$second_d getNet]
  set repeater [odb::dbInst_create $block $repeater_master "link_repeater_$bit"]
  set repeated [odb::dbNet_create $block "link_repeated_$bit"]
  set upper [odb::dbInst_create $block $repeater_master "link_repeater_north_$bit"]
  set relayed [odb::dbNet_create $block "link_relayed_$bit"]
  $second_d disconnect
  $second_d connect $relayed
  [$repeater findITerm A] connect $driven
  [$repeater findITerm Y] connect $repeated
  [$upper findITerm A] connect $repeated
  [$upper findITerm Y] connect $relayed
  # The stage 1 flop drives a 300 um run alone, so it takes the strongest drive that its scan twin
  # fits in the row.
  $first swapMaster [[ord::get_db] findMaster [regsub {x[0-9]+_} [[$first getMaster] getName] x3_]]
  lock_at $first $x [lindex $south_rows [expr {$bit % 3}]] $flop_reserve
  lock_at $second $x [lindex $north_rows [expr {$bit % 3}]] $flop_reserve
  lock_at $repeater $x [lindex $repeater_rows [expr {$bit % 2}]] 0
  lock_at $upper $x [lindex $upper_rows [expr {$bit % 2}]] 0

  # Synthesis leaves an inverter behind the stage 1 flop, since the flops have QN only. It goes in
  # the channel between u_slice0 and u_slice1 on the bit's column, as a second repeater, since the
  # flop alone took the 300 um run to the channel above to 330 ps at the slow corner.
  set driver [[$driven getFirstOutput] getInst]
  while {![is_flop $driver]} {
    $driver swapMaster [[ord::get_db] findMaster [regsub {x[0-9p]+_} [[$driver getMaster] getName] x4_]]
    lock_at $driver $x [lindex $inverter_rows [expr {$bit % 2}]] 0
    set input [single_input $driver]
    if {$input eq ""} { error "link bit $bit: [$driver getName] is not a buffer or an inverter" }
    set driver [[[$input getNet] getFirstOutput] getInst]
  }
}

puts "LINK 288 bits: stage 1 flops, inverters, two repeaters and stage 2 flops placed and locked"

# BUMPS
# Checkerboard on the bump grid: VDD_PC and VSS over the slices, VDD and VSS elsewhere. Each bump
# feeds the M9 strap of its own net under its pad, and sign-off uses the points as the supply sources.
# A bump's pad is 16 um square and joins its strap along the whole 16 um that it covers, so a bump
# gives nine feed points on its strap, one strap width (1.6 um, the side of sign-off's feed square)
# apart and centred on the bump. One point a bump would feed the strap through 1.6 um of its length.
set strap_offset 3.6
set feed_step 1.6
set feed_points 9
set sources {}
set bumps [open $build/bumps.tsv w]
puts $bumps "net\tlayer\tx\ty\tstrip\tbump_x\tbump_y"
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set over_slices [expr {$x > $slice_left && $x < $slice_right && $y > $stack_bottom && $y < $stack_top}]
    if {($column + $row) % 2} {
      set net VSS
      set strap_x $x
    } elseif {$over_slices} {
      set net VDD_PC
      set strap_x [expr {$x + $strap_offset}]
    } else {
      set net VDD
      set strap_x [expr {$x - $strap_offset}]
    }
    if {$y < $stack_bottom} {
      set strip south
    } elseif {$y > $stack_top} {
      set strip north
    } elseif {$x < $slice_left} {
      set strip west
    } elseif {$x > $slice_right} {
      set strip east
    } else {
      set strip slices
    }
    for {set point 0} {$point < $feed_points} {incr point} {
      set feed_y [expr {$y + ($point - ($feed_points - 1) / 2) * $feed_step}]
      puts $bumps [format "%s\tM9\t%.3f\t%.3f\t%s\t%.3f\t%.3f" $net $strap_x $feed_y $strip $x $y]
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
    }
  }
}
close $bumps

# The same points as sign-off's supply sources, for the [power] table of its configuration.
set fragment [open $build/bumps.toml w]
foreach net {VDD VDD_PC VSS} {
  puts $fragment "sources.$net = \["
  set points [dict get $sources $net]
  for {set index 0} {$index < [llength $points]} {incr index 3} {
    puts $fragment "  [join [lrange $points $index [expr {$index + 2}]] {, }],"
  }
  puts $fragment "\]"
}
close $fragment

set geometry [open $build/floorplan.tcl w]
foreach name {die_width die_height slice_left slice_right stack_bottom stack_top channel east_gap west_strip
              bump_x0 bump_y0 bump_pitch bump_columns bump_rows strap_offset link_from link_pitch} {
  puts $geometry "set $name [set $name]"
}
close $geometry

report_stage 2_floorplan
write_stage 2_floorplan
