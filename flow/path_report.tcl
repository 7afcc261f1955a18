# ==============================================================================
# path_report.tcl : worst setup and hold paths of the final block
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_stage 6_final
# The SDC's helper sets the clocks propagated only once the tree is built;
# without this the report timed ideal clocks.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set views_dir [setting VIEWS_DIR build/views]
read_spef -corner slow $views_dir/tms_slow.spef
read_spef -corner fast $views_dir/tms_fast.spef

# Levels, cell delay and wire delay along one path
proc path_line {path_end} {
    set points [get_property $path_end points]
    set levels 0
    set cell 0.0
    set wire 0.0
    set previous_time ""
    set previous_pin ""
    foreach point $points {
        set pin  [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous_pin ne ""} {
            set delay [expr {$time - $previous_time}]
            if {[get_property $previous_pin direction] eq "output" || [get_property $previous_pin is_port]} {
                set wire [expr {$wire + $delay}]
            } else {
                set cell [expr {$cell + $delay}]
                incr levels
            }
        }
        set previous_pin $pin
        set previous_time $time
    }
    return [format "%8.1f  %6d  %8.1f  %8.1f  %s -> %s" \
        [get_property $path_end slack] $levels $cell $wire \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set report [setting PATH_REPORT $flow_dir/6_final_paths.rpt]
set handle [open $report w]
foreach {title delay corner} {"setup, SS, func" max slow "hold, FF, func" min fast} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] < 5} {
        error "path_report: [llength $ends] $delay paths at $corner, expected 5"
    }
    puts $handle "# $title: slack, levels (cell arcs), cell and wire delay in ps, start -> end"
    foreach path_end $ends {
        puts $handle [path_line $path_end]
    }
}
close $handle
puts [exec cat $report]
