# Bad floorplan for scripts/check_top_floorplan.tcl: a wide channel, a mirrored slice, a west port on the
# east edge, a link repeater outside its channel and a feed point outside its pad. The check must fail on
# channels, slice_orient, pin_sides, link_repeaters, bumps_pads and bumps_config.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slice [$block findInst u_slice3]
$slice setPlacementStatus PLACED
lassign [$slice getLocation] x y
$slice setLocation $x [expr {$y + 8 * $dbu}]

[$block findInst u_slice1] setPlacementStatus PLACED
[$block findInst u_slice1] setOrient MY

set pin [lindex [[$block findBTerm coh_req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 480}] 100000 [$die xMax] 100048

set repeater [$block findInst link_repeater_0]
$repeater setPlacementStatus PLACED
lassign [$repeater getLocation] x y
$repeater setLocation $x [expr {$y + 40 * $dbu}]

# A copy of the sign-off configuration whose first VDD feed point is moved 20 um along its strap, out of
# its bump's pad: the check must fail on bumps_pads and bumps_config.
set source_file [open signoff/lpc_top.toml]
set text [read $source_file]
close $source_file
if {![regexp {sources\.VDD = \[\s*\["M9", ([0-9.]+), ([0-9.]+)\]} $text -> bad_x bad_y]} {
  error "no VDD feed point in signoff/lpc_top.toml"
}
set moved [format {["M9", %s, %.3f]} $bad_x [expr {$bad_y + 20.0}]]
regsub {(sources\.VDD = \[\s*)\["M9", [0-9.]+, [0-9.]+\]} $text "\\1$moved" text
set config $::env(TOP_BUILD)/floorplan_bad.toml
set bad_file [open $config w]
puts -nonewline $bad_file $text
close $bad_file
