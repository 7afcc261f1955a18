# ==============================================================================
# route.tcl : global and detailed routing on M2 to M7
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
open_stage 4_cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Layers
# Pins stay on M1. M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc slack_line {stage} {
    set line "route: $stage"
    foreach corner {slow fast} {
        append line [format "  %s setup %.1f tns %.1f hold %.1f" $corner \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
    }
    return $line
}

# Global route
set congestion $flow_dir/5_congestion.rpt
pin_access
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose} message]} {
    write_db $flow_dir/5_grt_failed.odb
    puts "route: global route stopped with overflow ($message)"
    puts "route: congestion markers are in $congestion, the database in $flow_dir/5_grt_failed.odb"
    exit 1
}
estimate_parasitics -global_routing
set report $flow_dir/5_route.rpt
puts [slack_line "global route"]
set handle [open $report w]
puts $handle [slack_line "global route"]
close $handle

# Repair on global routes
# Global-route timing follows the routed block closely (run r18: -230.4 ps at
# SS on global routes, -234.2 ps extracted after detailed route), while
# placement's estimate missed the detours under the RAM pin channels. Setup is
# therefore repaired here, to a margin, with the changed nets routed again
# incrementally, so that detailed route starts from a block that meets setup
# and the ECO is left with small repairs. The detailed placer's grid is needed
# by the buffers that the repair inserts.
global_route -start_incremental
detailed_placement
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [setting ROUTE_SETUP_MARGIN_PS 30] -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_congestion_repaired.rpt
estimate_parasitics -global_routing
puts [slack_line "global route, repaired"]
set handle [open $report a]
puts $handle [slack_line "global route, repaired"]
close $handle
report_checks -path_delay max -scenes slow -group_path_count 5 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
save_stage 5_grt

# Detailed route
set drc_report $flow_dir/5_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# Antennas, where the kit has rules
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}

if {![design_is_routed]} {
    write_db $flow_dir/5_route_failed.odb
    puts "route: nets left unrouted, database in $flow_dir/5_route_failed.odb"
    exit 1
}

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "route: $violations detailed-route violations, $antenna_rounds antenna rounds"
set handle [open $report a]
puts $handle "detailed-route violations $violations"
puts $handle "antenna rounds $antenna_rounds"
close $handle

save_stage 5_route
