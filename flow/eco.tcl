# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
set input  [setting ECO_INPUT 5_route]
set spef   $flow_dir/$input.spef
set report $flow_dir/5_eco.rpt

# Extraction runs in a session of its own, because it drops the router's patches
# from the database that it reads.
if {[setting ECO_STEP ""] eq "extract"} {
    load_stage $input
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}
exec env ECO_STEP=extract openroad -no_init -exit -threads [setting NUM_THREADS 8] [info script] >@ stdout 2>@ stderr

open_stage $input
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# The repairs here are judged as sign-off judges them, with scan_en tied low.
# The SI paths keep their hold check in that mode.
set_case_analysis 0 [get_ports scan_en]
# The repairs are judged on global routes, and the ECO's own detailed route
# reads worse on extraction: in run r19 setup went from +20.2 ps to -16.6 ps
# at SS and hold from +15.0 ps to +0.7 ps at FF, on the long nets of the band
# under the RAM pin channels. The setup margin covers that, and every endpoint
# below it is repaired. A hold margin of 30 ps put 4,557 endpoints below it
# (57 at 15 ps) and its repair ran on for minutes without an end in r20's
# first start, so hold is repaired to 20 ps.
set hold_margin [setting HOLD_MARGIN_PS 20]
set setup_margin [setting SETUP_MARGIN_PS 50]

proc slack_line {stage} {
    set line "eco: $stage"
    foreach corner {slow fast} {
        append line [format "  %s setup %.1f tns %.1f hold %.1f" $corner \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
    }
    return $line
}

set handle [open $report w]
puts $handle [slack_line "routed"]
close $handle
puts [slack_line "routed"]

# The routed block stands as it is only when setup is met, hold keeps its
# margin and no pin breaks a slew or capacitance limit. In r08 the routed
# block met timing and was left with 48 pins over the slew limit.
set limits $flow_dir/5_eco_limits.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $limits
set_case_analysis 0 [get_ports scan_en]
set handle [open $limits r]
set electrical [regexp -all {VIOLATED} [read $handle]]
close $handle
set line "eco: $electrical pin limits broken, listed in $limits"
puts $line
exec echo $line >> $report

set eco_clock_slew [setting ECO_CLOCK_SLEW_PS 52]
set slow_scene [list [sta::find_scene slow]]
proc pin_slew {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew 0.0
    if {$pin eq ""} {
        return $slew
    }
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $::slow_scene max 0 3])}]
        }
    }
    return $slew
}
proc clock_nets_over {} {
    set over 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [pin_slew $iterm] > $::eco_clock_slew} {
                incr over
                break
            }
        }
    }
    return $over
}
set clock_over [clock_nets_over]
set line "eco: $clock_over clock nets over $eco_clock_slew ps at SS"
puts $line
exec echo $line >> $report

set clean [expr {$electrical == 0 && $clock_over == 0}]
foreach {corner side floor} [list slow max $setup_margin slow min $hold_margin fast min $hold_margin] {
    if {1e12 * [sta::worst_slack_scene $corner $side] < $floor} {
        set clean 0
    }
}
if {$clean} {
    puts "eco: no path to repair"
    exec echo "eco: no path to repair" >> $report
    save_stage 5_eco
    exit
}

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair
# On a routed database the repair crashes in the router's callbacks unless global
# routing is live, and global routes built over the old wires left a net open
# (RSZ-0074). Every signal wire is therefore dropped and routed again from fresh
# global routes, which keeps the placement and costs one full detailed route.
remove_fillers
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50
global_route -start_incremental
# The clock edits below are judged on the extracted parasitics, read over the
# estimate. With the global-route estimate, a buffer inserted there legalises
# itself at once, which needs the detailed placer's grid: insert_buffer
# stopped with a signal in Opendp::pointOffMacro without it. detailed_placement
# on the routed block moved no cell (trial on run r16's routed block).
detailed_placement
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
# Port buffers
# Timing repair removed some of the buffers that placement put on the ports,
# and sign-off wants one at every port that switches. A port whose net meets
# anything but one buffer gets a buffer beside it, before the repairs and
# again after them. Kept out of repair by dont_touch, a port buffer made hold
# repair stop on the scan inputs (RSZ-3009).
set dbu [$block getDbUnitsPerMicron]
set port_index 0
proc port_nets {block} {
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$net getName] in {clk scan_en}} {
            continue
        }
        lappend nets [list $bterm $net]
    }
    return $nets
}
proc lone_buffer {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return [[[lindex $iterms 0] getInst] getName]
    }
    return ""
}
proc buffer_ports_again {block} {
    global port_index dbu
    foreach pair [port_nets $block] {
        lassign $pair bterm net
        if {[lone_buffer $net] ne ""} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name port_buffer_$port_index -net_name port_net_$port_index
        incr port_index
    }
}
buffer_ports_again $block
puts "eco: $port_index port buffers added before repair"

# Clock nets on routed parasitics
# A leaf net routes on the signal layers, and one under the crowded RAM mouths
# took 85 um of wire for 17 registers within 39 um of its driver (run r15:
# 75 ps at SS and 71.4 ps at TT at sign-off, against 47.5 ps estimated on
# placement). A clock net whose extracted slew at SS exceeds
# ECO_CLOCK_SLEW_PS takes the next size of its driver. A change of size keeps
# the net's extracted wire, so the timing repair below sees it as routed.
# Splits of such nets between the driver and a twin on the same input were
# tried in run r16: each twin loaded the net above it and moved the driver,
# the net above two splits read 214.9 ps at TT at sign-off, and the sequencer
# registers below it lost 33.4 ps of setup and 39.6 ps of hold at FF, since
# the new nets were timed here without their wires.
set next_buffer {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                 BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set next_gate {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
               ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
# A larger driver sharpens only its own output. Where the wire adds more than
# ECO_CLOCK_WIRE_PS between the driver's output and its slowest load, the
# loads in the half of the net away from the driver take a twin of the
# driver instead, on the driver's input and amid those loads; the driver
# stays where it is. In run r17 a leaf net detoured 21 um south around a
# crowded band (104 um of wire for loads 48 um apart): 29.2 ps at its
# driver's output and 89.2 ps at its far registers at SS, and 84.8 ps at
# TT at sign-off after its driver had been upsized. The input net is a tree
# net, routed on M6 and M7. The changed nets keep the extracted parasitics
# of their old wires until the ECO's own route, which leaves the twin's
# loads timed late by the detour.
set eco_clock_wire [setting ECO_CLOCK_WIRE_PS 30]
set clock_twins 0
set twin_index 0
set clock_upsized 0
set clock_left {}
set twin_parents {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set driver_pin NULL
    set loads {}
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set driver_pin $iterm
        } else {
            lappend loads $iterm
            set slew [expr {max($slew, [pin_slew $iterm])}]
        }
    }
    if {$slew <= $eco_clock_slew || $driver eq "NULL"} {
        continue
    }
    set master [[$driver getMaster] getName]
    set input [$driver findITerm A]
    # Only a leaf net takes a twin: in run r18 a twin on a tree net
    # (clknet_3_6_0_clk_regs) put 67.1 ps on the branch to the sequencer's
    # registers, and that launch latency cost setup at sign-off.
    set leaf 1
    foreach iterm $loads {
        if {[regexp {^(BUF|INV|ICG|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
        }
    }
    if {$leaf && $slew - [pin_slew $driver_pin] > $eco_clock_wire && [llength $loads] >= 2
            && [string match BUF* $master] && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
        set middle [expr {$axis == 0 ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        set driver_side [expr {[lindex [$driver getLocation] $axis] < $middle}]
        set far {}
        foreach iterm $loads {
            if {([lindex [[$iterm getInst] getLocation] $axis] < $middle) != $driver_side} {
                lappend far $iterm
            }
        }
        if {[llength $far] > 0 && [llength $far] < [llength $loads]} {
            # An ECO on an ECO's database finds the earlier twins' names taken
            while {[$block findInst clkbuf_eco_twin_$twin_index] ne "NULL"
                    || [$block findNet clknet_eco_twin_$twin_index] ne "NULL"} {
                incr twin_index
            }
            set twin [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_twin_$twin_index]
            set output [odb::dbNet_create $block clknet_eco_twin_$twin_index]
            incr twin_index
            $output setSigType CLOCK
            [$twin findITerm A] connect [$input getNet]
            [$twin findITerm Y] connect $output
            set xs {}
            set ys {}
            foreach iterm $far {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
                $iterm disconnect
                $iterm connect $output
            }
            $twin setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            $twin setPlacementStatus PLACED
            incr clock_twins
            puts [format "eco: clock net %s at %.1f ps, %.1f ps at its driver: %d of %d loads to twin %s" \
                [$net getName] $slew [pin_slew $driver_pin] [llength $far] [llength $loads] [$twin getName]]
            # The net above takes the twin's input pin and the wire to it: in
            # run r18 a twin's input read 97.3 ps at TT at sign-off. Its
            # driver takes the next size.
            set parent [$input getNet]
            foreach iterm [$parent getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set above [$iterm getInst]
                set above_master [[$above getMaster] getName]
                if {[dict exists $next_buffer $above_master] && [lsearch -exact $twin_parents [$above getName]] < 0} {
                    $above swapMaster [[ord::get_db] findMaster [dict get $next_buffer $above_master]]
                    lappend twin_parents [$above getName]
                    puts [format "eco: twin input net %s: driver %s to %s" [$parent getName] [$above getName] [dict get $next_buffer $above_master]]
                }
            }
            continue
        }
    }
    if {[dict exists $next_buffer $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $next_buffer $master]]
        incr clock_upsized
        puts [format "eco: clock net %s at %.1f ps: driver %s to %s" [$net getName] $slew [$driver getName] [dict get $next_buffer $master]]
    } elseif {[dict exists $next_gate $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $next_gate $master]]
        incr clock_upsized
        puts [format "eco: clock net %s at %.1f ps: gate %s to %s" [$net getName] $slew [$driver getName] [dict get $next_gate $master]]
    } else {
        lappend clock_left [$net getName]
    }
}
set line "eco: $clock_twins clock nets split by a twin, $clock_upsized clock drivers upsized over $eco_clock_slew ps at SS; left: [llength $clock_left] $clock_left"
puts $line
exec echo $line >> $report

# Every net is timed on global routes from here on. The ECO routes the whole
# block again, so the extracted wires read above are not the wires that it
# builds, and the nets made or changed through the database have none. In run
# r18 the repair read +10.1 ps at SS with the old extracted wires on the
# unchanged nets and no wire on the twins' nets, and sign-off -54.5 ps on the
# ECO's own routes. The changed nets are routed first, and the estimate is
# made again with the constraints, whose slews go stale after edits made
# through the database (specification, section 7.1).
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
puts [slack_line "clock edits, on global routes"]
exec echo [slack_line "clock edits, on global routes"] >> $report

# Slew and capacitance, after the cloned gates of earlier repair
# The repair skips a net held by case analysis, so scan_en is free while it
# runs and every SE pin is seen on one tree.
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::slew_margin
    set_case_analysis 0 [get_ports scan_en]
}
repair_electrical

repair_timing -setup -setup_margin $setup_margin -repair_tns [setting REPAIR_TNS_PERCENT 100]
repair_electrical
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use $dont_use_cells

# Ports whose buffer the repair removed get one again, and none may be left
buffer_ports_again $block
set unbuffered {}
foreach pair [port_nets $block] {
    lassign $pair bterm net
    if {[lone_buffer [$bterm getNet]] eq ""} {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} {
    error "eco: ports still without a buffer: $unbuffered"
}
puts "eco: $port_index port buffers added in all"

# Only new and resized cells move: the rest is locked while they are legalised
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend touched $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        # A cell that the repair moved may stand off the sites, and is
        # legalised with the new cells (run r16: four split clock drivers
        # locked off the sites, four router shorts on M1 and no fill)
        lappend touched $inst
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
# With the other cells locked, one wire buffer of repair_design found no site
# within the placer's default reach in r11 (DPL-0036). New cells may travel
# as far as the scan stage lets its buffers travel.
detailed_placement -max_displacement {300 300}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}

# Timing and limits of the repaired block before its detailed route, on
# global routes
puts [slack_line "repaired, before detailed route"]
exec echo [slack_line "repaired, before detailed route"] >> $report
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $flow_dir/5_eco_limits_repaired.rpt
set_case_analysis 0 [get_ports scan_en]
set handle [open $flow_dir/5_eco_limits_repaired.rpt r]
set line "eco: [regexp -all {VIOLATED} [read $handle]] pin limits broken after the repair, listed in $flow_dir/5_eco_limits_repaired.rpt"
close $handle
puts $line
exec echo $line >> $report

# Nets whose pins changed or moved
set rerouted {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] 1
        }
    }
}
global_route -end_incremental -congestion_report_file $flow_dir/5_eco_congestion.rpt
detailed_route -output_drc $flow_dir/5_eco_drc.rpt -verbose 1

set violations 0
if {[file exists $flow_dir/5_eco_drc.rpt]} {
    set handle [open $flow_dir/5_eco_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set handle [open $report a]
puts $handle "eco: [llength $touched] cells added or resized on [dict size $rerouted] nets, $violations detailed-route violations"
close $handle
save_stage 5_eco

# The ECO's own routes, extracted in a session of their own as above, give
# the block's timing as sign-off will read it
exec env ECO_STEP=extract ECO_INPUT=5_eco openroad -no_init -exit -threads [setting NUM_THREADS 8] [info script] >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_eco.spef
}
exec echo [slack_line "after the ECO's detailed route, extracted"] >> $report
exec cat $report >@ stdout
