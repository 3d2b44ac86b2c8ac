# Bad case for the last ECO (flow/lpc_top/vt.tcl, make top-vt-case): one logic cell moves by one site
# after the swaps, as a threshold twin of another width would move it. The stage's layout check must stop
# with "cells moved".
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[$master getSite] getWidth]}] $y
  puts "VT case: [$inst getName] moved by one site"
  break
}
