# ==============================================================================
# ucm_slice.sdc: timing constraints of the matcher slice
# ==============================================================================

# Times are in ps and loads in fF. SIGNOFF_MODE picks the mode, and the flow
# leaves it unset.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
  error "ucm_slice.sdc: unknown mode '$mode'"
}

# ==============================================================================
# Clocks
# ==============================================================================

# lite_clk is given exactly twice the core period, so that the timer finds the
# aligned edges of the two synchronous clocks.
if {$mode eq "shift"} {
  set core_period 10000.0
  set lite_period 10000.0
} else {
  set core_period 1066.667
  set lite_period 2133.334
}

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# The two clocks may arrive up to 20 ps apart at the slice boundary, so
# crossing paths carry that skew on top of the uncertainty, both ways.
set_clock_uncertainty -setup 55 -from [get_clocks clk]      -to [get_clocks lite_clk]
set_clock_uncertainty -hold  25 -from [get_clocks clk]      -to [get_clocks lite_clk]
set_clock_uncertainty -setup 55 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  25 -from [get_clocks lite_clk] -to [get_clocks clk]

# Clocks are propagated once the tree is built and ::clock_tree_built is set,
# as the flow does before it reads this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Without a mode scan_en is left free, so that shift paths get hold repair
# together with the functional paths.
if {$mode eq "func"} {
  # Functional mode holds scan_en low, so flip-flops take D and clock gates
  # follow their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, so flip-flops take SI and every clock
  # gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# ==============================================================================
# Electrical
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 120 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their cells take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ==============================================================================
# Port budgets
# ==============================================================================

# Budgets count from the mean clock arrival at the registers. Scan ports have
# 40% of their clock's period in every mode, and during shift every other
# port has the same.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival lite_clk]

if {$mode eq "shift"} {
  set request_input  [expr {0.4 * $core_period}]
  set request_output [expr {0.4 * $core_period}]
  set result_input   [expr {0.4 * $core_period}]
  set result_output  [expr {0.4 * $core_period}]
  set lite_budget    [expr {0.4 * $lite_period}]
} else {
  set request_input  430
  set request_output 530
  set result_input   430
  set result_output  530
  set lite_budget    1070
}
set scan_core_budget [expr {0.4 * $core_period}]
set scan_lite_budget [expr {0.4 * $lite_period}]

# Request stream, west edge
set request_inputs  [get_ports {s_axis_req_tvalid s_axis_req_tdata[*] s_axis_req_tkeep[*]
                                s_axis_req_tlast s_axis_req_tuser[*]}]
set request_outputs [get_ports s_axis_req_tready]

set_input_delay  {*}$core_clock -max $request_input  $request_inputs
set_input_delay  {*}$core_clock -min 0               $request_inputs
set_output_delay {*}$core_clock -max $request_output $request_outputs
set_output_delay {*}$core_clock -min 0               $request_outputs

# Result stream, east edge
set result_inputs  [get_ports m_axis_res_tready]
set result_outputs [get_ports {m_axis_res_tvalid m_axis_res_tdata[*]}]

set_input_delay  {*}$core_clock -max $result_input  $result_inputs
set_input_delay  {*}$core_clock -min 0              $result_inputs
set_output_delay {*}$core_clock -max $result_output $result_outputs
set_output_delay {*}$core_clock -min 0              $result_outputs

# AXI4-Lite, south edge
set lite_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                             s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*]
                             s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

set_input_delay  {*}$lite_clock -max $lite_budget $lite_inputs
set_input_delay  {*}$lite_clock -min 0            $lite_inputs
set_output_delay {*}$lite_clock -max $lite_budget $lite_outputs
set_output_delay {*}$lite_clock -min 0            $lite_outputs

# Scan, south edge, with chains 0 to 6 on clk and chain 7 on lite_clk
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6]}]
set scan_lite_inputs  [get_ports scan_in[7]]
set scan_lite_outputs [get_ports scan_out[7]]

set_input_delay  {*}$core_clock -max $scan_core_budget $scan_core_inputs
set_input_delay  {*}$core_clock -min 0                 $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_clock -min 0                 $scan_core_outputs
set_input_delay  {*}$lite_clock -max $scan_lite_budget $scan_lite_inputs
set_input_delay  {*}$lite_clock -min 0                 $scan_lite_inputs
set_output_delay {*}$lite_clock -max $scan_lite_budget $scan_lite_outputs
set_output_delay {*}$lite_clock -min 0                 $scan_lite_outputs

# scan_en reaches the flip-flops and clock gates of both domains. It counts
# from clk alone, whose edges meet those of lite_clk, so that it is held to
# the core period and not to the later lite_clk budget.
set scan_enable_budget $scan_core_budget

# Without a mode, scan_en is timed against the functional period, which no
# mode has: func holds it at 0 and shift runs at 10 ns. The flow gives it no
# input delay, so that repair does not chase those paths.
if {$mode eq ""} {
  set scan_enable_budget 0
}
set_input_delay  {*}$core_clock -max $scan_enable_budget [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0                 [get_ports scan_en]

# ==============================================================================
# Resets
# ==============================================================================

# rst_n and lite_rst_n are asserted asynchronously and feed only the first
# stage of their synchronizers. The zero input delay only marks them as
# constrained, since the maximum delays below replace their setup checks.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$lite_clock 0 [get_ports lite_rst_n]

# The asynchronous reset's wire to the first synchronizer stage is bounded
# by one functional core period in every mode
set_max_delay 1066.667 -ignore_clock_latency -from [get_ports rst_n]
# The asynchronous reset has no hold check, since the synchronizer resolves
# any arrival
set_false_path -hold -from [get_ports rst_n]

# The asynchronous reset's wire to the first synchronizer stage is bounded
# by one functional core period in every mode
set_max_delay 1066.667 -ignore_clock_latency -from [get_ports lite_rst_n]
# The asynchronous reset has no hold check, since the synchronizer resolves
# any arrival
set_false_path -hold -from [get_ports lite_rst_n]
