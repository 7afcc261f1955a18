# ==============================================================================
# cts.tcl : clock tree, timing and hold repair
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
open_stage [setting CTS_INPUT 3_scan]
read_constraints
set block [ord::get_db_block]
# The first routed block missed hold at FF by 17 ps on the RAM write data, one
# register from the macro, so the margin covers routing's change.
set hold_margin [setting HOLD_MARGIN_PS 25]

# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# RAM clocks off the tree
# The tree builder puts macros on a tree of their own, which clocked them well ahead of
# the registers. They are taken off here and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName] has no clock"
    }
    lappend macro_clocks [list $inst [$net getName]]
    $pin disconnect
}
puts "cts: [llength $macro_clocks] RAM clock pins taken off the tree"

# Tree
# With BUFx12f alone, the nets feeding the leaf buffers reached 150 ps at SS on
# the routed block; smaller buffers in the list keep the leaves sharper.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -balance_levels \
    -repair_clock_nets

# Nets of the tree below a net that feed registers
proc register_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                # the tree's dummy loads drive nothing
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                set registers 1
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc distance {box x y} {
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# RAM clocks on the register tree
# Each RAM gets a twin of its nearest leaf buffer, placed halfway from that buffer to
# the RAM clock pin, so that its 25 fF pin loads no leaf and neither wire grows long.
# The twin hangs on the net that brings the RAM's clock arrival nearest the
# registers' mean at SS: the leaf buffer's input, or one of the two levels above it.
# The arrival on each is taken as that net's arrival plus the leaf buffer's delay.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
    dict for {clock corners} $arrival {
        if {[dict exists $corners slow]} {
            return [list $clock [sta::time_sta_ui [dict get $corners slow]]]
        }
    }
    error "cts: no clock arrives at $pin"
}

foreach entry $macro_clocks {
    lassign $entry inst net_name
    set pin  [$inst findITerm clk]
    set box  [$pin getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set root [$block findNet $net_name]

    set nearest NULL
    set best   -1
    foreach leaf [register_leaves $root] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} {
            continue
        }
        set gap [distance [[$driver getInst] getBBox] $x $y]
        if {$best < 0 || $gap < $best} {
            set best $gap
            set nearest $driver
        }
    }
    if {$nearest eq "NULL" || ![string match BUF* [[[$nearest getInst] getMaster] getName]]} {
        $pin connect $root
        puts "cts: [$inst getName] clock back on [$root getName]"
        continue
    }

    set leaf_buffer [$nearest getInst]
    set suffix [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_ram_$suffix]
    set output [odb::dbNet_create $block clknet_ram_$suffix]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $pin connect $output
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $buffer setPlacementStatus PLACED

    # Candidate nets from the leaf upwards
    lassign [slow_arrival [$leaf_buffer getName]/A] clock leaf_input
    lassign [slow_arrival [$leaf_buffer getName]/Y] clock leaf_output
    set mean [mean_clock_arrival $clock slow]
    set best_net NULL
    set best_gap -1
    set level $leaf_buffer
    for {set step 0} {$step < 3} {incr step} {
        set net [[$level findITerm A] getNet]
        lassign [slow_arrival [$level getName]/A] clock arrival
        set gap [expr {abs($arrival + $leaf_output - $leaf_input - $mean)}]
        if {$best_gap < 0 || $gap < $best_gap} {
            set best_gap $gap
            set best_net $net
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set level [$driver getInst]
    }
    [$buffer findITerm A] connect $best_net
    puts [format "cts: %s clock from clkbuf_ram_%s on %s, about %.1f ps from the mean" \
        [$inst getName] $suffix [$best_net getName] $best_gap]
}

# The RAM twins' wires. A general cut of the clock wires at 40 um moved the
# leaf arrivals apart by 236 ps, so only slew and capacitance are repaired.
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement {100 100}

# Port budgets follow the tree
read_constraints
estimate_parasitics -placement

set report $flow_dir/4_cts.rpt
report_clock_skew -setup -scenes slow > $report
report_clock_skew -hold -scenes fast >> $report
report_clock_latency >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report

# Setup at SS, then hold at SS and FF
# The HB delay cells are freed for hold alone; they buffer long nets too weakly.
repair_timing -setup -repair_tns [setting REPAIR_TNS_PERCENT 50] -verbose
set before [llength [$block getInsts]]
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
set_dont_use $dont_use_cells
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Results
set handle [open $report a]
puts $handle "\nhold buffers $hold_buffers"
foreach corner {slow fast} {
    puts $handle [format "%-5s setup wns %7.1f ps  tns %9.1f ps  hold wns %7.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
        [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
}
foreach clock [all_clocks] {
    set clock [get_name $clock]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        puts $handle [format "%-10s %-5s mean register latency %6.1f ps" $clock $corner $mean]
        foreach entry $macro_clocks {
            set pin [sta::find_pin [[lindex $entry 0] getName]/clk]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $arrival $clock $corner]} {
                puts $handle [format "%-10s %-5s %-40s %+6.1f ps from the mean" $clock $corner [sta::get_full_name $pin] \
                    [expr {[sta::time_sta_ui [dict get $arrival $clock $corner]] - $mean}]]
            }
        }
    }
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
puts [exec sed -n {/^hold buffers/,/from the mean$/p} $report]

save_stage 4_cts
