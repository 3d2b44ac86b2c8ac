# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at 100 MHz, each through its own chains.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The regfile has a single timing view for every corner, so its own arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Shift mode: the clamps are off and the slice clock gates open. scan_en is not held: it switches between
# shift and capture with the shift clocks, so it is an input with the shift period's port budget (below),
# and its tree to the scan flops and the slices' scan_en pins is timed.
set_case_analysis 1 [get_ports test_mode]

# SLICE CLOCKS
# With test_mode at 1 the clock gates' test enable is constant, and OpenSTA then passes no edge through
# them. Each gate's output carries the slice clock as a clock of its own, so that the slices' paths
# are timed in shift.
set gate_index 0
foreach gate [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == output"] {
  create_generated_clock -name slice_clk$gate_index -source [get_ports clk] -divide_by 1 $gate
  incr gate_index
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Half of the shift period outside the block on every port, counted from the mean clock arrival.
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[29]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[29]}]
set async_inputs [get_ports {clk reg_clk rst_n reg_rst_n rail_good test_mode}]
set clk_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $reg_inputs $port] < 0 && [lsearch -exact $async_inputs $port] < 0} { lappend clk_inputs $port }
}
set clk_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $reg_outputs $port] < 0} { lappend clk_outputs $port }
}
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
# scan_en also reaches the register port's chain, which shifts on reg_clk: the same budget from that clock.
set_input_delay {*}$reg_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# ASYNCHRONOUS INPUTS
# rst_n and reg_rst_n are asserted asynchronously and released through two-flop synchronizers, and
# rail_good is synchronized by two flops, so these ports have no input delay. Their paths need no hold
# check, and their delay inside the block is bounded to one core clock period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n rail_good}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n rail_good}]

# CLOCK DOMAIN CROSSINGS
# The register port handshake is synchronized on each side and its fields are held stable around it,
# so these paths only need to settle within one shift period, and have no hold check. The slice clocks
# are clk behind the open slice clock gates and are crossed in the same way. Without them scan_en, which
# also carries a reg_clk budget for the register port's chain, meets every slice flop as a reg_clk path
# with a hold check that the short reg_clk tree (about 60 ps against 650 ps at SS) cannot meet.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks {clk slice_clk*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk slice_clk*}] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks {clk slice_clk*}]
set_false_path -hold -from [get_clocks {clk slice_clk*}] -to [get_clocks reg_clk]
