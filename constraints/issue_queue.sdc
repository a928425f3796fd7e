# Timing constraints of issue_queue in the func and shift modes (times in ps, loads in fF)

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
} else {
  set constraint_mode func
}

# Speed grade
# The 900 MHz grade is the default. The 1.0 GHz grade keeps the register port's clock and gives
# each core-side port the same share of the shorter cycle.
if {[info exists ::CLOCK_GRADE]} {
  set clock_grade $::CLOCK_GRADE
} elseif {[info exists ::env(CLOCK_GRADE)]} {
  set clock_grade $::env(CLOCK_GRADE)
} else {
  set clock_grade 900mhz
}

switch -- $clock_grade {
  900mhz {
    set grade_period 1111
  }
  1ghz {
    set grade_period 1000
  }
  default {
    error "CLOCK_GRADE is $clock_grade, which is neither 900mhz nor 1ghz"
  }
}

switch -- $constraint_mode {
  func {
    set core_period $grade_period
    set axi_period 2222
  }
  shift {
    set core_period 10000
    set axi_period 10000
  }
  default {
    error "SIGNOFF_MODE is $constraint_mode, which is neither func nor shift"
  }
}

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name aclk -period $axi_period [get_ports s_axi_aclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload macro has a typical view only, so its arcs carry a 10% derate instead of 5%,
# and so does its setup time.
set payload_macro [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early 0.90 -cell_delay $payload_macro
set_timing_derate -late 1.10 -cell_delay $payload_macro
set_timing_derate -late 1.10 -cell_check $payload_macro

# Test controls
if {$constraint_mode eq "func"} {
  # Functional operation runs with scan shift and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The tester holds scan enable and the reset bypass on for the whole shift.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
if {$constraint_mode eq "func" && $clock_grade eq "900mhz"} {
  set dispatch_budget 445
  set load_return_budget 610
  set east_budget 445
  set output_budget 500
  set axi_budget 1110
  set test_budget 445
} elseif {$constraint_mode eq "func"} {
  set dispatch_budget 400
  set load_return_budget 550
  set east_budget 400
  set output_budget 450
  set axi_budget 1110
  set test_budget 400
} else {
  set dispatch_budget 2000
  set load_return_budget 2000
  set east_budget 2000
  set output_budget 2000
  set axi_budget 2000
  set test_budget 2000
}

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# Dispatch
set dispatch_inputs [get_ports {disp_valid disp_kind disp_src* disp_dst* disp_opcode disp_imm disp_rob}]
set_input_delay {*}$core_clock -max $dispatch_budget $dispatch_inputs
set_input_delay {*}$core_clock -min 0 $dispatch_inputs
set_output_delay {*}$core_clock -max $output_budget [get_ports disp_ready]
set_output_delay {*}$core_clock -min 0 [get_ports disp_ready]

# Wakeup to rename
set_output_delay {*}$core_clock -max $output_budget [get_ports wake_*]
set_output_delay {*}$core_clock -min 0 [get_ports wake_*]

# Issue ports
set_output_delay {*}$core_clock -max $output_budget [get_ports iss*]
set_output_delay {*}$core_clock -min 0 [get_ports iss*]

# Load returns
set_input_delay {*}$core_clock -max $load_return_budget [get_ports ld_*]
set_input_delay {*}$core_clock -min 0 [get_ports ld_*]

# Flush and core counters
set east_inputs [get_ports {flush ctr_commit ctr_fetch}]
set_input_delay {*}$core_clock -max $east_budget $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs

# Scan chains 0 to 6 and test controls
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $test_budget $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max $output_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# AXI4-Lite register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
set_input_delay {*}$axi_clock -max $axi_budget $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max $axi_budget $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Scan chain 7, which holds the aclk flops
set_input_delay {*}$axi_clock -max $test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max $output_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n is asserted asynchronously and released through the core reset synchronizer. We bound it
# to one core period so that the whole core domain is in reset from the next clk edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# rst_n has no clock of its own, so it has no hold relation to check.
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn is asserted asynchronously and released through the aclk reset synchronizer. We
# bound it to one aclk period so that the register port is idle from the next aclk edge.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] $axi_period
# s_axi_aresetn has no clock of its own, so it has no hold relation to check.
set_false_path -hold -from [get_ports s_axi_aresetn]

# Clock domain crossings
# clk and aclk are asynchronous. Request, acknowledge and the core reset flag cross through two-flop
# synchronizers. Address and write data are held while the request is high, and read data while the
# acknowledge is high, and each is sampled two destination cycles after its level changes, so one
# core period bounds their skew with room to spare.
set_max_delay -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk] $core_period
# Hold between asynchronous clocks has no meaning, since their edges take every relative phase.
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
