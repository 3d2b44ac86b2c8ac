# Bad chains for scripts/check_top_floorplan.tcl: three flops dropped from chain 25, and a reg_clk flop
# of chain 29 moved into chain 24. The check must fail on chains_length, chains_cover, chains_domains and
# chains_report.
set block [ord::get_db_block]

proc chain_flops {index} {
  set channel [open $::build/reports/chains.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $index} { close $channel; return [lrange $fields 4 end] }
  }
  close $channel
  error "chain $index not in chains.tsv"
}
proc flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}
proc move_si {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# chain 25 loses its tenth to twelfth flops, whose SI loop back to their own QN
set flops [chain_flops 25]
move_si [flop [lindex $flops 12]] [[[flop [lindex $flops 9]] findITerm SI] getNet]
foreach name [lrange $flops 9 11] {
  set dropped [flop $name]
  move_si $dropped [[$dropped findITerm QN] getNet]
}

# the tenth flop of chain 29 goes between the tenth and eleventh of chain 24
set flops [chain_flops 29]
set moved [flop [lindex $flops 9]]
move_si [flop [lindex $flops 10]] [[$moved findITerm SI] getNet]
set after [flop [lindex [chain_flops 24] 10]]
move_si $moved [[$after findITerm SI] getNet]
move_si $after [[$moved findITerm QN] getNet]
