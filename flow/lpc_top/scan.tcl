source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $build/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP REPLACEMENT
# Every flop without a reset becomes its scan twin of the same drive and threshold voltage, with the
# enable on scan_en. The scan input loops back to the flop's own output until the chains are stitched,
# which keeps each flop's function and adds no net. Flops with an asynchronous reset have no scan twin
# and are kept. Synchronizer stages stay plain flops too, since stitching leaves them out of every chain:
# the request synchronizer of the register port lost its reset in 976c773, became two scan flops in no
# chain, and the scan shift check failed on them in make signoff at 489a0c9.
set scan_en [[$block findBTerm scan_en] getNet]
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]
      || [regexp {(^|\.)u_\w+_sync\.} [$inst getName]]} {
    if {[string match DFF* $master_name]} { dict incr kept $master_name }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_qn"]
    [$inst findITerm QN] connect $output
  }

  # The scan flop has two more pins, so it is created beside the old one and takes over its name,
  # place and connections.
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  $scan setOrient [$inst getOrient]
  $scan setLocation {*}[$inst getLocation]
  $scan setPlacementStatus [$inst getPlacementStatus]
  foreach pin {CLK D QN VDD VSS} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect $output
  incr replaced
}
puts "SCAN replaced $replaced flops, kept $kept"

report_stage 2_scan
write_stage 2_scan
