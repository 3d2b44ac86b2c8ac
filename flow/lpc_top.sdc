# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The regfile has a single timing view for every corner, so its own arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Sign-off holds scan_en and test_mode at 0 in this mode. The flow leaves them free, so that shift paths
# are repaired as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # test_mode is static in every mode that sign-off times, so the flow times paths through its value but
  # none that start at it. Otherwise the clamp enable would be repaired as if it switched within a core
  # clock cycle. scan_en switches only in test, with the 10 ns shift clock, where sign-off's shift mode
  # gives it half the period inside the block. The flow, which times at the core period, gives it the same
  # 5 ns inside by an input delay of the core period less 5 ns (set below, after the port budgets), so
  # that its tree is built and repaired to the shift mode's budget, not a core cycle's.
  set_false_path -from [get_ports test_mode]
}

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each delay is the share of the period spent outside the block, counted from the mean clock arrival.
proc port_budget {pattern clock percent} {
  set delay [expr {[get_property [get_clocks $clock] period] * $percent / 100.0}]
  set reference [at_mean_arrival $clock]
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# west, coherence engine
port_budget coh_* clk 45

# east, memory controller
port_budget axi_* clk 55

# south and north, link layer
port_budget link_* clk 50

# north, register port and rail control
port_budget {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} reg_clk 40
port_budget rail_off_req clk 40

# test and scan
port_budget {test_mode scan_en} clk 50
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The flow's budget for scan_en: 5 ns inside the block, as in shift mode (see TEST CONTROLS).
  set_input_delay {*}[at_mean_arrival clk] -max [expr {[get_property [get_clocks clk] period] - 5000}] [get_ports scan_en]
}
set scan_ports {}
for {set chain 0} {$chain < 29} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $scan_ports clk 50
port_budget {scan_in[29] scan_out[29]} reg_clk 50

# ASYNCHRONOUS INPUTS
# rst_n and reg_rst_n are asserted asynchronously and released through two-flop synchronizers, and
# rail_good is synchronized by two flops, so these ports have no input delay. Their paths need no hold
# check, and their delay inside the block is bounded to one core clock period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n rail_good}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n rail_good}]

# REGISTER PORT CROSSING
# The four-phase handshake is synchronized on each side, and the address, data and read data it
# qualifies are held stable from before the request until after the acknowledge, so these paths have no
# hold check and settle within one core clock period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The core clock side reads the transfer fields only under perform, which is taken two clk edges after
# the first edge that can capture the request, so their paths get two periods less 352 ps for the skew
# between the request synchronizer and the registers that capture them.
set_max_delay 2000 -ignore_clock_latency -from [get_cells {u_reg_port.xfer_*}] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
