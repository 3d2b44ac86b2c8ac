# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top_out [setting FLAT_TOP build/signoff/lpc_top]
set slice_out [setting FLAT_SLICE build/signoff/lpc_slice]
set build [setting FLAT_BUILD build/physical/flat]
set path_count [setting FLAT_PATHS 5]
# FLAT_SLICE_VIEW times each slice by this Liberty view instead of its netlist and SPEF, as the top's
# sign-off does; FLAT_PINS writes the worst hold and setup slack through each slice input pin to a file.
# scripts/slice_boundary.py compares the two.
set slice_view [setting FLAT_SLICE_VIEW ""]
set pins_file [setting FLAT_PINS ""]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set sdc_files {func flow/lpc_top.sdc shift flow/lpc_top_shift.sdc}
set roles {SS slow TT typical FF fast}
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "flat timing $::mode $::corner: FAIL ([llength $::failures])"
    exit 1
  }
  puts "flat timing $::mode $::corner: pass"
  exit 0
}

# INPUT FILES
if {![dict exists $sdc_files $mode] || ![dict exists $roles $corner]} {
  fail "unknown mode $mode or corner $corner"
  finish
}
# FLAT_SDC stands in for the failure cases under tests/cases.
set sdc [setting FLAT_SDC [dict get $sdc_files $mode]]
set top_netlist $top_out/layout/final.v
set slice_netlist $slice_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
set slice_spef $slice_out/parasitics/$corner.spef
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  lappend libraries $platform/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  lappend libraries $platform/$macro.lib
}
if {$slice_view ne ""} {
  lappend libraries $slice_view
  set slice_files {}
} else {
  set slice_files [list $slice_netlist $slice_spef]
}
foreach file [concat $top_netlist $top_spef $slice_files $sdc $libraries] {
  if {![file readable $file]} { fail "missing $file" }
}
if {[llength $failures]} finish
puts "mode $mode, corner $corner"
puts "top   $top_netlist, $top_spef"
if {$slice_view ne ""} {
  puts "slice view $slice_view"
} else {
  puts "slice $slice_netlist, $slice_spef"
}

# LIBRARIES
# An ICG whose enable or test enable is held at 1 passes no rising edge in OpenSTA, because the condition on
# its falling arc disables the default arc. The sequential views are read from copies without that
# condition, as sign-off reads them, so that the slices' gated registers stay clocked in shift mode.
file mkdir $build/liberty
foreach file $libraries {
  if {[string match *_SEQ_* $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set file $build/liberty/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $file
}

# NETLISTS
if {$slice_view eq ""} { read_verilog $slice_netlist }
read_verilog $top_netlist
if {[catch {link_design lpc_top} message]} {
  fail "link: $message"
  finish
}

set unlinked {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaves
  if {[get_property $inst liberty_cell] in {"" NULL}} { lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])" }
}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$slice_view ne ""} {
    if {$cell eq "" || [get_property $cell ref_name] ne "lpc_slice" || [get_property $cell is_hierarchical]} {
      fail "$slice is not linked to the slice view"
    }
  } elseif {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fail "$slice is not linked to the slice netlist"
  }
}
puts "$leaves leaf cells"
if {[info exists ::env(FLAT_CASE)]} {
  puts "case $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}
if {[llength $unlinked]} { fail "[llength $unlinked] cells without a timing view, such as [lrange $unlinked 0 4]" }

# PARASITICS
# Sign-off writes the slashes of a flat layout's names as they are and sets the divider to a bar. The
# Verilog reader keeps those slashes escaped, so each file is copied with its slashes escaped and the
# usual divider, and read from the copy.
proc readable_copy {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set body [string first "\n*NAME_MAP" $text]
  if {$body < 0} { set body [string first "\n*PORTS" $text] }
  if {$body < 0} { set body [string first "\n*D_NET" $text] }
  if {$body < 0} { error "$file holds no net" }
  set head [string range $text 0 $body]
  if {[regexp -line {^\*DIVIDER\s+\|} $head]} {
    regsub -line {^\*DIVIDER\s+\|} $head {*DIVIDER /} head
    set text $head[string map [list {\/} {\/} / {\/}] [string range $text [expr {$body + 1}] end]]
  }
  set copy $::build/parasitics/[file tail [file dirname [file dirname $file]]]_[file tail $file]
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

proc read_parasitics {} {
  read_spef $::top_copy
  if {$::slice_view ne ""} return
  foreach slice $::slices {
    read_spef -path $slice $::slice_copy
  }
}
# The parasitics are read ahead of the SDC, as in sign-off, because the SDC measures the clock arrivals
# for its port budgets as it is read.
set top_copy [readable_copy $top_spef]
if {$slice_view eq ""} { set slice_copy [readable_copy $slice_spef] }
read_parasitics

# CONSTRAINTS
# The SDC takes its sign-off branches from these variables, as in sign-off's own sessions.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival at the registers. The top's own sign-off reads the slices
# and regfiles as macros, so its mean takes the top's registers only. Here the slices are netlists, and
# their registers, which the top's tree clocks apart from its own, would move the mean and with it every
# port budget. The register lists are held to the top's own registers while the SDC is read, so that
# both runs judge one budget.
set macro_cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 lpc_slice}
proc top_register {inst} {
  expr {[$inst parent] eq [sta::top_instance] && [[$inst cell] name] ni $::macro_cells}
}
rename ::sta::all_registers ::sta::all_registers_everywhere
proc ::sta::all_registers {args} {
  set pins [expr {[lsearch -regexp $args {^-(data|clock|async|output)_pins$}] >= 0}]
  set found {}
  foreach object [::sta::all_registers_everywhere {*}$args] {
    if {[top_register [expr {$pins ? [$object instance] : $object}]]} { lappend found $object }
  }
  return $found
}
sta::redirect_string_begin
set sdc_error [catch {source $sdc} message]
set sdc_text [sta::redirect_string_end]
rename ::sta::all_registers {}
rename ::sta::all_registers_everywhere ::sta::all_registers
puts -nonewline $sdc_text
if {$sdc_error} {
  fail "$sdc: $message"
  finish
}
set sdc_warnings [regexp -all -line {^Warning} $sdc_text]
if {$sdc_warnings} { fail "$sdc_warnings warnings while reading $sdc" }

# PORT BUDGET REFERENCES
# Every reference pin of a port delay, as the constraints were read, must be a clock pin of a top register.
set written $build/${mode}_$corner.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set references {}
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]] {
  dict set references $name 1
}
close $channel
set wrong 0
foreach name [dict keys $references] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![top_register [$pin instance]]} {
    puts "  not a top register: $name"
    incr wrong
  } else {
    puts "port budgets count from $name"
  }
}
if {![dict size $references]} { fail "no port delay counts from a register's clock pin" }
if {$wrong} { fail "$wrong port budget references are not a top register's clock pin" }
if {![dict size $references] || $wrong} finish

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load that the SDC sets after the timer has reduced the nets is not seen until the parasitics are
# read again.
read_parasitics

# The SRAMs inside the slices have a single typical view. Their arcs carry the doubled derate that the
# slice's own constraints give them, which the top's SDC cannot name.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# ANNOTATION
# A net that reaches no load has no wiring to extract, so only drivers with loads count. The clock tree's
# dummy loads have no output net at all.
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
if {![regexp -line {^Found \d+ unannotated drivers} $annotation]} { fail "no annotation report" }
set missing {}
set partial {}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "missing" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    if {![has_load $name]} {
      incr unloaded
    } else {
      lappend $section $name
    }
  }
}
puts "parasitics: [llength $missing] drivers without, [llength $partial] partly without, $unloaded without loads"
foreach name [lrange $missing 0 49] { puts "  without parasitics: $name" }
foreach name [lrange $partial 0 49] { puts "  partly without parasitics: $name" }
if {[llength $missing]} { fail "[llength $missing] drivers without parasitics, such as [lrange $missing 0 4]" }
if {[llength $partial]} { fail "[llength $partial] drivers with parasitics in part, such as [lrange $partial 0 4]" }
if {[llength $unlinked] || [llength $missing] || [llength $partial]} finish

# WORST SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "setup worst %.1f ps, total %.1f ps" $setup $setup_tns]
puts [format "hold worst %.1f ps, total %.1f ps" $hold $hold_tns]
if {$setup < 0} { fail [format "setup slack %.1f ps" $setup] }
if {$hold < 0} { fail [format "hold slack %.1f ps" $hold] }

# WORST PATHS ACROSS SLICE BOUNDARIES
set inputs {}
set outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
}
puts "slice boundary: [llength $inputs] input and [llength $outputs] output pins"
foreach {kind side} {setup max hold min} {
  foreach {direction pins} [list into $inputs "out of" $outputs] {
    puts "\n$kind paths $direction the slices"
    report_checks -path_delay $side -through $pins -group_path_count $path_count -endpoint_path_count 1 \
      -format end -digits 1
    report_checks -path_delay $side -through $pins -group_path_count 1 -fields {slew cap} -digits 1
  }
}

# SLACK THROUGH EACH SLICE INPUT PIN
# In ps, hold then setup, or "none" where no constrained path passes. A slice's own view ends its paths at
# the pin, so there the paths are taken to the pin. clk is left out, and so are the supplies, which the
# view gives as plain input pins.
if {$pins_file ne ""} {
  set channel [open $pins_file w]
  puts $channel "# pin hold_ps setup_ps, $mode $corner, [expr {$slice_view ne "" ? "slice view" : "flat"}]"
  foreach pin $inputs {
    set name [get_full_name $pin]
    if {[regexp {/(clk|VDD|VSS)$} $name]} continue
    set line $name
    foreach side {min max} {
      if {$slice_view ne ""} {
        set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
      }
      if {[llength $ends]} {
        append line [format " %.2f" [expr {[[lindex $ends 0] slack] * 1e12}]]
      } else {
        append line " none"
      }
    }
    puts $channel $line
  }
  close $channel
  puts "slack through [llength $inputs] slice input pins written to $pins_file"
}

# WORST PATHS
foreach {kind side} {setup max hold min} {
  puts "\nworst $kind path"
  report_checks -path_delay $side -group_path_count 1 -digits 1
}

finish
