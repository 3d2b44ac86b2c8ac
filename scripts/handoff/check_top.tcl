set dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(HANDOFF_THREADS)
set failures {}

proc item {name passed detail} {
  puts [format "%-22s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} { lappend ::failures $name }
}

proc finish {} {
  set count [llength $::failures]
  puts "handoff check lpc_top $::corner: [expr {$count ? "FAIL ($count: $::failures)" : "pass"}]"
  exit [expr {$count > 0}]
}

# Runs a read, prints what it prints, and returns its warnings and errors. A Tcl error counts as one.
proc warnings_of {command} {
  if {[catch {tee -variable text [list uplevel #0 $command]} message]} {
    return [list "Error: $message"]
  }
  return [regexp -all -inline -line {^(?:\[WARNING.*|\[ERROR.*|Warning.*|Error.*)$} $text]
}

proc first_of {lines} {
  if {![llength $lines]} { return "" }
  return ", such as [lindex $lines 0]"
}

# FILES
set top_lef $dir/lpc_top/lpc_top.lef
set top_lib $dir/lpc_top/lpc_top_$corner.lib
set slice_lef $dir/lpc_slice/lpc_slice.lef
set slice_lib $dir/lpc_slice/lpc_slice_$corner.lib
set netlist $dir/lpc_top/lpc_top.v
set spef $dir/lpc_top/spef/lpc_top_$corner.spef
set sdc_files [list func $dir/lpc_top/sdc/lpc_top_func_$corner.sdc shift $dir/lpc_top/sdc/lpc_top_shift_$corner.sdc]
set kit_lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef]
set kit_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend kit_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  lappend kit_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set missing {}
foreach file [concat $top_lef $top_lib $slice_lef $slice_lib $netlist $spef [dict values $sdc_files] $kit_lefs $kit_libs] {
  if {![file readable $file] || [file size $file] == 0} { lappend missing $file }
}
item files [expr {![llength $missing]}] [expr {[llength $missing] ? "missing or empty: $missing" : "all present"}]
if {[llength $missing]} finish

# LEF AND LIBERTY
# The kit's standard cell views warn on a timing group of an output pin (STA-1212), which the platform
# suppresses in every flow session.
source $platform/liberty_suppressions.tcl
set found {}
foreach file [concat $kit_lefs $slice_lef] { lappend found {*}[warnings_of [list read_lef $file]] }
item lef_read [expr {![llength $found]}] "kit, slice: [llength $found] warnings[first_of $found]"
set found {}
foreach file [concat $kit_libs $slice_lib] { lappend found {*}[warnings_of [list read_liberty $file]] }
item liberty_read [expr {![llength $found]}] "kit, slice: [llength $found] warnings[first_of $found]"

# NETLIST
set found [warnings_of [list read_verilog $netlist]]
lappend found {*}[warnings_of {link_design lpc_top}]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  item netlist 0 "lpc_top did not link[first_of $found]"
  finish
}
set leaves 0
set untimed {}
foreach inst [get_cells *] {
  incr leaves
  if {[get_property $inst liberty_cell] in {"" NULL}} { lappend untimed "[get_full_name $inst] ([get_property $inst ref_name])" }
}
set slices [llength [get_cells -quiet -filter "ref_name == lpc_slice" *]]
item netlist [expr {![llength $found] && ![llength $untimed] && $slices == 4}] \
  "$leaves cells, $slices slices, [llength $untimed] without Liberty[first_of $untimed], [llength $found] warnings[first_of $found]"

# THE TOP'S OWN VIEWS
# The abstract and the timing view are read after linking, so that neither stands in for the netlist's
# top module. Each must have exactly the netlist's signal ports, with the same directions, and every pin
# of the abstract a shape inside its outline. The outline itself is held to the GDS by its own check.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}

set found [warnings_of [list read_lef $top_lef]]
set master [[ord::get_db] findMaster lpc_top]
set supplies {}
set wrong {}
if {$master eq "NULL"} {
  lappend wrong "no macro lpc_top"
} else {
  set width [$master getWidth]
  set height [$master getHeight]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    incr pins
    set name [$mterm getName]
    if {![dict exists $ports $name]} {
      lappend wrong "$name not in the netlist"
      continue
    }
    if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} { lappend wrong "$name is [$mterm getIoType]" }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
          lappend wrong "$name has a shape outside the outline"
        }
      }
    }
    if {!$shapes} { lappend wrong "$name has no shape" }
  }
  if {$pins != [dict size $ports]} { lappend wrong "$pins signal pins for [dict size $ports] ports" }
}
lappend wrong {*}$found
item top_lef [expr {![llength $wrong]}] "[dict size $ports] ports, [llength $wrong] mismatches[first_of $wrong]"

# write_timing_model gives the supplies plain input pins, which the timing view may have beside the ports.
set found [warnings_of [list read_liberty $top_lib]]
set cell [lindex [get_lib_cells -quiet lpc_top_$corner/lpc_top] 0]
set wrong {}
if {$cell eq ""} {
  lappend wrong "no cell lpc_top in library lpc_top_$corner"
} else {
  set bits 0
  foreach pin [get_lib_pins lpc_top_$corner/lpc_top/*] {
    if {![$pin is_bus] && [get_name $pin] ni $supplies} { incr bits }
  }
  if {$bits != [dict size $ports]} { lappend wrong "$bits signal pins for [dict size $ports] ports" }
  dict for {name direction} $ports {
    set pin [$cell find_liberty_port $name]
    if {$pin eq "NULL"} {
      lappend wrong "no pin $name"
    } elseif {[get_property $pin direction] ne $direction} {
      lappend wrong "$name is [get_property $pin direction]"
    }
  }
}
lappend wrong {*}$found
item top_liberty [expr {![llength $wrong]}] "cell lpc_top of lpc_top_$corner, [llength $wrong] mismatches[first_of $wrong]"

# PARASITICS
# A driver whose net reaches no load has no wiring to extract (the clock tree's dummy loads), so only
# drivers with a load count as unannotated.
set found [warnings_of [list read_spef $spef]]
item spef_names [expr {![llength $found]}] "[file tail $spef]: [llength $found] warnings[first_of $found]"

proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [[lindex $pin 0] net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} { return 0 }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { return 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { return 1 }
  }
  return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
set section 0
set sections 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set section 1
    incr sections
  } elseif {$section && [regexp {^ (\S+)$} $line -> name]} {
    if {[has_load $name]} { lappend unannotated $name } else { incr unloaded }
  }
}
if {$sections != 2} {
  item spef_annotation 0 "the annotation report has $sections of its 2 sections"
} else {
  item spef_annotation [expr {![llength $unannotated]}] \
    "[llength $unannotated] drivers with loads unannotated[first_of $unannotated], $unloaded without loads"
}

# CONSTRAINTS
# The shift SDC is read over the func one. Its clocks replace those of the same name, and a name that
# either file gives and the netlist lacks is a warning all the same.
dict for {mode sdc} $sdc_files {
  set found [warnings_of [list read_sdc $sdc]]
  set clocks [llength [all_clocks]]
  item sdc_$mode [expr {![llength $found] && $clocks > 0}] "[file tail $sdc]: $clocks clocks, [llength $found] warnings[first_of $found]"
}

finish
