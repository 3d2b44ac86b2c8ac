# BUFFER CHAINS
# The setup repair can string buffers of its own (rebuffer*) one after another at one spot, each driving
# only the next. In the global route stage of make signoff at f332f01 ten BUFx4f and BUFx6f stood within
# 1 um of each other on the path from the reset synchronizer to rail_off_req and added about 170 ps of
# delay; that path was the stage's worst (-27.0 ps), and with the ten removed the stage read -13.3 ps, its
# hold unchanged. A repair buffer whose output drives only the input of another buffer within reach_um is
# removed. Nets held by the floorplan (link bits) and nets on a port are left alone. remove_buffers with
# an empty list removes every buffer, so it is called only with names.
proc remove_buffer_chains {stage {reach_um 5.0}} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [$in isDoNotTouch] || [$out isDoNotTouch]
        || [llength [$in getBTerms]] || [llength [$out getBTerms]]} continue
    set sinks {}
    foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
    if {[llength $sinks] != 1} continue
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {![string match BUF* [[$next getMaster] getName]] || [[$sink getMTerm] getName] ne "A"} continue
    lassign [$inst getLocation] x0 y0
    lassign [$next getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $reach} continue
    lappend names $name
  }
  puts "CHAINS $stage: [llength $names] repair buffers that drive only a buffer within $reach_um um removed"
  if {[llength $names]} { remove_buffers {*}$names }
}
