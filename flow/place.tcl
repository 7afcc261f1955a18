# ==============================================================================
# place.tcl : global placement, repair and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_5_pdn
read_corner_liberty SS
set_parasitics
read_sdc [setting SDC_FUNC constraints/tms_func.sdc]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Synthesis leaves a single tie cell of each kind, so every load gets its own
repair_tie_fanout */TIELOx1_ASAP7_75t_R/L
repair_tie_fanout */TIEHIx1_ASAP7_75t_R/H

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY 0.60]
save_stage 3_1_global

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement

# The repair tools skip a net held by case analysis, so scan_en is freed while
# the ports get their buffers and repair_design builds its tree to every SE
# pin, and then held again.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -slew_margin $::slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

# Gates that the timing repair cloned or resized load their input nets anew
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::slew_margin
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
# Repair buffers on the long RAM nets land in the pin channels, up to 170 um
# from the nearest row, so they may travel that far to legalize.
detailed_placement -max_displacement {200 200}
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets by the rules that the grid stage stored
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set report [setting PLACE_REPORT $flow_dir/3_place.rpt]
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "place: [exec head -4 $report]"

save_stage 3_place
