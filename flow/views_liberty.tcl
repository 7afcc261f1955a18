# ==============================================================================
# views_liberty.tcl : timing model of the final block at one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set views_dir [setting VIEWS_DIR build/views]
set corner    [setting VIEW_CORNER slow]
set process   [dict get {slow SS typical TT fast FF} $corner]

# Only this corner's Liberty is loaded. With several corners in one session the
# model takes the slow clock-to-output at every corner.
read_db $views_dir/work/tms.odb
read_corner_liberty $process
read_spef $views_dir/tms_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC is the functional one without set_driving_cell, because the model
# would count the clock port's driver into every arc. scan_en is freed, as in
# the flow, so that the shift paths and scan_en get arcs as well.
set ::clock_tree_built 1
read_sdc $views_dir/work/tms_func_model.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

write_timing_model -library_name tms_$corner -cell_name tms $views_dir/tms_$corner.lib
puts "views_liberty: $views_dir/tms_$corner.lib at $process"
