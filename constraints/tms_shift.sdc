# ==============================================================================
# tms_shift.sdc : scan shift mode at 100 MHz, ps and fF
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks shift_clk]
set_clock_uncertainty -hold  8  [get_clocks shift_clk]

# Scan enable is high while shifting, so every scan flop takes SI and every
# clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival shift_clk]

set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
