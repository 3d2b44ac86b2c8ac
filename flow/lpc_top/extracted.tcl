# TIMING ON THE EXTRACTED TOP
# Shared by the ECO rounds (eco.tcl) and the last ECO (vt.tcl), which judge the routed top on its SPEF.

# PORT BUDGETS
# The SDC counts every port budget from the clock pin of the register nearest the mean clock arrival
# (at_mean_arrival), and chooses that register as it is read. load_stage reads the SDC before any wire has
# parasitics, so the rounds counted from another register than sign-off, which reads its SPEF first: on
# the release 1.1 database the flow's input budget at the fast corner began 328.4 ps after the clock edge,
# sign-off's 318.0 ps, and the flow read hold at scan_in[20] into u_slice3 10.4 ps better than sign-off.
# Here the SPEF is read first, then the SDC, then the SPEF again, since a load that the SDC sets after
# the nets are reduced is seen only when they are read again. The same database then begins its input
# budget 319.4 ps after the edge.
proc load_extracted {database spef} {
  read_db $database
  set ::clock_tree_built 1
  source $::env(FLOW_SCRIPTS)/rc.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set ::extracted_spef $spef
}

proc read_extracted_constraints {} {
  foreach corner {slow fast} { read_spef -corner $corner $::extracted_spef }
  read_sdc $::env(TOP_SDC)
  foreach corner {slow fast} { read_spef -corner $corner $::extracted_spef }
  slice_pin_hold_margin
}

# HOLD MARGIN AT THE SLICES' INPUTS
# The top times each slice by its Liberty view, whose hold constraints are single values, taken with ideal
# transitions at the slice's pins (views.tcl reads the SDC without its drivers). On the release
# 1.1 layout, flat timing with the slice's netlist and SPEF read the worst hold path through each of the
# 928 slice input pins (the supplies, clk and the rail controls left out) up to 10.8 ps below the same
# path timed on the view at the fast corner (u_slice0 req_operand[4]) and up to 22.6 ps below it at the
# slow corner (the same pin), in func and shift mode alike; at scan_in[2] of u_slice3 flat timing read
# -5.7 ps at the fast corner where the view read +1.8 ps. Each slice's clk pin therefore gets a hold
# uncertainty larger than the SDC's by slice_hold_margin, which covers the largest difference seen at
# either corner, so that the rounds repair a path into a slice to the flat design's figure and not to the
# view's. The margin counts only in the flow; sign-off and flat timing judge the paths with the SDC alone.
set slice_hold_margin 24.0   ;# ps

proc slice_pin_hold_margin {} {
  set channel [open $::env(TOP_SDC)]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$} $text]
  if {[llength $found] != 2} { error "$::env(TOP_SDC): no single hold uncertainty for all clocks" }
  set uncertainty [expr {[lindex $found 1] + $::slice_hold_margin}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lpc_slice"} { lappend pins [get_pins [$inst getName]/clk] }
  }
  if {[llength $pins] != 4} { error "[llength $pins] slice clk pins, not 4" }
  set_clock_uncertainty -hold $uncertainty $pins
  puts [format "HOLD UNCERTAINTY %.1f ps at the clk pins of %d slices (SDC %.1f ps)" $uncertainty [llength $pins] \
    [lindex $found 1]]
}
