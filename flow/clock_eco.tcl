# ==============================================================================
# clock_eco.tcl : clock nets measured again after the ECO's own routing
# ==============================================================================
# The ECO routes every signal net again, clock nets among them, so a clock net
# that it measured on the block as first routed may come out of its routing
# with a different path. In run r17 the leaf net clknet_1_0__leaf_clock_pipe[3]_1
# read 89.2 ps at SS before the ECO, took a larger driver, and read 84.8 ps
# at TT at sign-off on five register clock pins after the ECO's reroute (104 um
# of wire on M2 to M6 for pins within 49 x 9 um, the registers 22 to 31 um
# from the driver and four delay buffers on its other side). This stage
# measures every pin of the tree at TT on the extracted parasitics of the
# ECO's result, gives the slow loads of a net over CLOCK_ECO_PS a twin of
# their driver, and routes only the nets that changed.

set corner_views {slow SS typical TT fast FF}
source [file join [file dirname [info script]] corners.tcl]
set input  [setting CLOCK_ECO_INPUT 5_eco]
set output 5_clock
set report $flow_dir/$output.rpt
set bar    [setting CLOCK_ECO_PS 54]

# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads. The check session measures the
# stage's result in the same way.
proc extract_to {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
}
proc read_timing {spef} {
    foreach corner [dict keys $::corner_views] {
        read_spef -corner $corner $spef
    }
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::func_sdc
}
proc pin_slew {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew 0.0
    if {$pin eq ""} {
        return $slew
    }
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $::typical_scene max 0 3])}]
        }
    }
    return $slew
}
proc slack_line {stage} {
    set line "clock_eco: $stage"
    foreach corner {slow typical fast} {
        append line [format "  %s setup %.1f hold %.1f" $corner \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
    }
    return $line
}
# Clock nets with a load pin over the bar at TT: {net slew} pairs
proc nets_over {block} {
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set worst [expr {max($worst, [pin_slew $iterm])}]
            }
        }
        if {$worst > $::bar} {
            lappend over [list $net $worst]
        }
    }
    return $over
}

set step [setting CLOCK_ECO_STEP ""]
if {$step eq "extract"} {
    load_stage $input
    extract_to $flow_dir/${input}_clock.spef
    exit
}
if {$step eq "check"} {
    load_stage $output
    set block [ord::get_db_block]
    extract_to $flow_dir/${output}.spef
    read_timing $flow_dir/${output}.spef
    set_case_analysis 0 [get_ports scan_en]
    set typical_scene [list [sta::find_scene typical]]
    set over [nets_over $block]
    set line "clock_eco: after its routing, [llength $over] clock nets over $bar ps at TT"
    foreach pair $over {
        append line [format " %s %.1f" [[lindex $pair 0] getName] [lindex $pair 1]]
    }
    exec echo $line >> $report
    exec echo [slack_line "after its routing, extracted"] >> $report
    exit
}

set threads [setting NUM_THREADS 8]
exec env CLOCK_ECO_STEP=extract openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
open_stage $input
set block [ord::get_db_block]
read_timing $flow_dir/${input}_clock.spef
set_case_analysis 0 [get_ports scan_en]
set typical_scene [list [sta::find_scene typical]]

set handle [open $report w]
puts $handle [slack_line "as the ECO left it, extracted"]
close $handle
set over [nets_over $block]
set line "clock_eco: [llength $over] clock nets over $bar ps at TT"
foreach pair $over {
    append line [format " %s %.1f" [[lindex $pair 0] getName] [lindex $pair 1]]
}
puts $line
exec echo $line >> $report
if {[llength $over] == 0} {
    save_stage $output
    exit
}

# Edits inside an incremental global route, which then routes only the nets
# whose pins changed or moved
remove_fillers
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# The loads over the bar go to a twin of the driver on the driver's own
# input, placed amid them. The driver and its other loads stay where they
# are, so only the moved loads change their arrival. A net whose loads are
# all over takes the next driver size instead.
set next_buffer {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                 BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set next_gate {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
               ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set changed {}
set touched {}
set twins 0
foreach pair $over {
    set net [lindex $pair 0]
    set driver NULL
    set loads {}
    set slow {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
            if {[pin_slew $iterm] > $bar} {
                lappend slow $iterm
            }
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] && [llength $slow] < [llength $loads]} {
        set input [[$driver findITerm A] getNet]
        set twin [odb::dbInst_create $block [$driver getMaster] clock_eco_twin_$twins]
        set twin_net [odb::dbNet_create $block clock_eco_net_$twins]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect $input
        [$twin findITerm Y] connect $twin_net
        set sx 0
        set sy 0
        foreach iterm $slow {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
            $iterm disconnect
            $iterm connect $twin_net
        }
        $twin setLocation [expr {$sx / [llength $slow]}] [expr {$sy / [llength $slow]}]
        $twin setPlacementStatus PLACED
        lappend touched $twin
        foreach name [list [$net getName] [$input getName] [$twin_net getName]] {
            dict set changed $name 1
        }
        puts [format "clock_eco: %s at %.1f ps: %d of %d loads to twin %s" \
            [$net getName] [lindex $pair 1] [llength $slow] [llength $loads] [$twin getName]]
        incr twins
    } elseif {[dict exists $next_buffer $master] || [dict exists $next_gate $master]} {
        set table [expr {[dict exists $next_buffer $master] ? $next_buffer : $next_gate}]
        $driver swapMaster [[ord::get_db] findMaster [dict get $table $master]]
        lappend touched $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
        puts [format "clock_eco: %s at %.1f ps: driver %s to %s" \
            [$net getName] [lindex $pair 1] [$driver getName] [dict get $table $master]]
    } else {
        puts [format "clock_eco: %s at %.1f ps left: driver %s" [$net getName] [lindex $pair 1] $master]
    }
}

# Only the new and resized cells move while they are legalised
set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $touched $inst] < 0 && ![$inst isFixed]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {100 100}
dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
# Routing of the changed nets
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $flow_dir/5_clock_congestion.rpt
detailed_route -output_drc $flow_dir/5_clock_drc.rpt -verbose 1
set violations 0
if {[file exists $flow_dir/5_clock_drc.rpt]} {
    set handle [open $flow_dir/5_clock_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
if {![design_is_routed]} {
    error "clock_eco: nets left unrouted"
}
set line "clock_eco: $twins twins, [llength $touched] cells added or resized, [dict size $changed] nets routed again, $violations detailed-route violations"
puts $line
exec echo $line >> $report
save_stage $output

# The result, extracted and measured in a session of its own
exec env CLOCK_ECO_STEP=check openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
exec cat $report >@ stdout
