# ==============================================================================
# tms_func.sdc : functional mode at 850 MHz, ps and fF
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Scan enable is low in functional mode, so every scan flop takes D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The line and vector RAMs have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports s_axis_ref_tready]

# ------------------------------------------------------------------------------
# Port budgets from the mean clock arrival at the registers
# ------------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

# Luma input and its downstream ready
set luma_inputs [get_ports {s_axis_luma_tdata* s_axis_luma_tvalid s_axis_luma_tuser* s_axis_luma_tlast m_axis_luma_tready}]
set_input_delay {*}$outside -max 470 $luma_inputs
set_input_delay {*}$outside -min 0   $luma_inputs

# Reference input
set ref_inputs [get_ports {s_axis_ref_tdata* s_axis_ref_tvalid s_axis_ref_tuser s_axis_ref_tlast}]
set_input_delay {*}$outside -max 640 $ref_inputs
set_input_delay {*}$outside -min 0   $ref_inputs

# Reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 470 $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs

# Outputs
set_output_delay {*}$outside -max 530 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
