source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $build/3_gpl.odb
source $build/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# CLOCK DOMAINS
# A register's domain is the clock port reached by following its clock net back through buffers,
# inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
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

# SCAN FLOPS
# Synchronizer stages keep their asynchronous reset and stay out of every chain, as does any flop
# without a scan twin.
set domains {}
set synchronizers {}
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  set name [$inst getName]
  if {[regexp {(^|\.)u_\w+_sync\.} $name]} {
    lappend synchronizers $name
    continue
  }
  if {[$master findMTerm SI] eq "NULL"} {
    dict lappend no_twin [$master getName] $name
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk reg_clk}} { error "$name: clocked from '$clock', neither clk nor reg_clk" }
  dict lappend domains $clock $inst
}

# ORDER BY LOCATION
# Each domain's flops are sorted along a Hilbert curve over the die, started at the north-west corner
# where the top's scan ports sit, and the sorted list is cut into chains of equal length. Each chain
# starts and ends on one of the flops nearest the ports, because scan_out is timed against the core
# clock in functional mode. The long hops to and from the chain's own stretch of the curve are inside
# the chain, where a whole period is available.
proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set size [expr {$side >> 1}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
set order 10
set die_top [[$block getDieArea] yMax]
proc placed_order {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / 2 / $::dbu)}]
    set y [expr {int(($::die_top - ([$box yMin] + [$box yMax]) / 2) / $::dbu)}]
    lappend keyed [list [hilbert_index $x $y $::order] [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lappend sorted [lindex $item 2] }
  return $sorted
}

set chain_plan {clk {24 25 26 27 28} reg_clk {29}}
set chains {}
dict for {clock indices} $chain_plan {
  set parts [llength $indices]
  set flops [placed_order [dict get $domains $clock]]
  set ends [lrange $flops 0 [expr {2 * $parts - 1}]]
  set flops [lrange $flops [expr {2 * $parts}] end]
  set count [llength $flops]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $count / $parts}]
    set first [lindex $ends [expr {2 * $part}]]
    set last [lindex $ends [expr {2 * $part + 1}]]
    dict set chains [lindex $indices $part] [concat [list $first] [lrange $flops $start [expr {$end - 1}]] [list $last]]
    set start $end
  }
}

# STITCHING
# SDFH has QN only, so each flop's SI takes the previous QN and every stage inverts. The first SI
# takes the scan_in port. The last QN drives the buffer in front of scan_out, which the RTL tied low.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_qn"]
    $qn connect $net
  }
  return $net
}

# A stage 1 link flop's QN is a link net that repair leaves alone. Every hop from it gets a buffer of
# its own beside the flop, so that the hop can be buffered and delayed like any other net. Without one,
# the ECO could not mend a hold miss of 8 ps at the next flop's SI (stage1_south[157], fast corner).
proc hop_buffer {source net} {
  set name "scan_hop_[incr ::hop_buffers]"
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$source getLocation]
  $buffer setPlacementStatus PLACED
  return $output
}
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { dict set held [$net getName] 1 }
}
set hop_buffers 0

hold_link_nets 0
set ties {}
dict for {index flops} $chains {
  set previous [port_net "scan_in\[$index\]"]
  set source ""
  foreach inst $flops {
    if {$source ne "" && [dict exists $held [$previous getName]]} {
      set previous [hop_buffer $source $previous]
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    set source $inst
  }

  set out_net [port_net "scan_out\[$index\]"]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tied [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tied ne "NULL"} { lappend ties $tied }
}

# Tie cells left without a load are removed.
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst]; incr removed }
  odb::dbNet_destroy $net
}

hold_link_nets 1

# CHAIN REPORT
# One line a chain in shift order, from scan_in to scan_out. Names are the netlist's instance names.
proc netlist_name {inst} { string map {\\ ""} [$inst getName] }
set report [open $build/reports/chains.tsv w]
puts $report "chain\tlength\tfirst\tlast\tflops"
dict for {index flops} $chains {
  set names [lmap inst $flops { netlist_name $inst }]
  puts $report [join [list $index [llength $names] [lindex $names 0] [lindex $names end] {*}$names] \t]
}
close $report

set summary {}
dict for {index flops} $chains { lappend summary "$index:[llength $flops]" }
puts "CHAINS [join $summary { }]"
puts "CHAINS left out: [llength $synchronizers] synchronizer flops, [llength [concat {*}[dict values $no_twin]]] without a scan twin, $removed tie cells removed, $hop_buffers hop buffers"
foreach name [lsort $synchronizers] { puts "  synchronizer $name" }
dict for {master names} $no_twin { puts "  no scan twin: [llength $names] $master" }

# SCAN WIRES
# Chain and port wires are new, so the long ones are buffered before legalization.
estimate_parasitics -placement
repair_design

report_stage 3_stitch
write_stage 3_stitch
