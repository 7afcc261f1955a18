# ==============================================================================
# touchup.tcl : last repairs on the ECO's routed block, on its extracted
# parasitics, with only the changed nets routed again
# ==============================================================================
# The ECO routes every net again from fresh global routes, so it judges its
# repairs on global routes, and its own routes read worse once extracted.
# This stage reads the ECO's extracted parasitics, which the changed nets
# alone replace by their global routes, and routes the block again along the
# global routes of the ECO for every net that it does not change.

source [file join [file dirname [info script]] corners.tcl]
set input  [setting TOUCHUP_INPUT 5_eco]
set output [setting TOUCHUP_OUTPUT 5_touchup]
set spef   $flow_dir/$input.spef
set report $flow_dir/$output.rpt
set setup_margin [setting TOUCHUP_SETUP_MARGIN_PS 15]
set hold_margin  [setting TOUCHUP_HOLD_MARGIN_PS 8]
set clock_slew   [setting TOUCHUP_CLOCK_SLEW_PS 52]
set repeater_slew [setting TOUCHUP_REPEATER_SLEW_PS 60]
set threads      [setting NUM_THREADS 8]

if {![file exists $spef]} {
    error "touchup: no extracted parasitics $spef"
}
open_stage $input
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

proc slack_line {stage} {
    set line "touchup: $stage"
    foreach corner {slow fast} {
        append line [format "  %s setup %.1f tns %.1f hold %.1f" $corner \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
    }
    return $line
}
proc note {line} {
    puts $line
    set handle [open $::report a]
    puts $handle $line
    close $handle
}
close [open $report w]

# Global routes of the nets without wires only: the routed nets keep their
# wires and the global routes that they were routed along. The detailed placer's grid is
# needed by the buffers that the repairs insert.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    if {[lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    error "touchup: the detailed placer moved $moved cells of the routed block"
}
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]
note [slack_line "$input, extracted"]

# Clock slew on the extracted wires, at SS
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

# Ports that switch keep one buffer each (sign-off's electrical check)
proc unbuffered_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in {clk scan_en}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}
set unbuffered [unbuffered_ports $block]
if {[llength $unbuffered]} {
    error "touchup: ports without a buffer in $input: $unbuffered"
}

# Clock nets whose far loads read over the bar take a repeater
# A clock net whose loads read over TOUCHUP_REPEATER_SLEW_PS at SS gets a
# repeater halfway between its driver and those loads, and those loads move
# to the repeater. The bar is sign-off's 60 ps at TT, since the slew at SS
# reads higher: on r20's ECO database a repeater at the bar of 52 ps also
# went on a RAM's clock net and on a leaf net of 15 registers, and added up
# to 5 ps of latency to the latest registers. In run r20 the far load of a tree net, 87 um from its
# BUFx16f driver, read 96.1 ps at SS, 91.7 ps at TT and 89.9 ps at FF in the
# project's clock-slew check: the slew there is the wire's, which a larger
# driver does not mend.
set repeaters 0
set repeaters_left 0
set repeater_cell [setting TOUCHUP_REPEATER_CELL BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set far {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[set slew [pin_slew $iterm]] > $repeater_slew} {
            lappend far $iterm
            set worst [expr {max($worst, $slew)}]
        }
    }
    if {$driver ne "NULL" && [llength $far]} {
        lappend slow_nets [list $net $driver $far $worst]
    }
}
foreach entry $slow_nets {
    lassign $entry net driver far worst
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
        note [format "touchup: clock net %s reads %.1f ps at SS, driven by %s, left" [$net getName] $worst $master]
        incr repeaters_left
        continue
    }
    set dbox [[$driver getInst] getBBox]
    set x0 [expr {([$dbox xMin] + [$dbox xMax]) / 2.0}]
    set y0 [expr {([$dbox yMin] + [$dbox yMax]) / 2.0}]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach iterm $far {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        lappend pins [sta_pin $iterm]
    }
    set mx [expr {($x0 + $sx / [llength $far]) / 2.0 / $dbu}]
    set my [expr {($y0 + $sy / [llength $far]) / 2.0 / $dbu}]
    set name clkbuf_touchup_$repeaters
    insert_buffer -buffer_cell $repeater_cell -load_pins $pins -location [list $mx $my] \
        -buffer_name $name -net_name clknet_touchup_$repeaters
    # insert_buffer may append a number to the names that it is given
    set repeater NULL
    foreach inst [$block getInsts] {
        if {[string match $name* [$inst getName]]} {
            set repeater $inst
        }
    }
    if {$repeater eq "NULL"} {
        error "touchup: repeater $name not found after insert_buffer"
    }
    set name [$repeater getName]
    [[$repeater findITerm Y] getNet] setSigType CLOCK
    note [format "touchup: clock net %s reads %.1f ps at SS at %d loads: repeater %s at (%.1f, %.1f)" \
        [$net getName] $worst [llength $far] $name $mx $my]
    incr repeaters
}

# Register clock arrival spread
# Sign-off's register skew is the spread of the registers' clock latency at
# SS. This timer reads it wider: on r21's final database 67.0 ps against
# sign-off's 61.9 ps, with the same registers at both ends, mostly from the
# SDC's late derate of 5% on every cell and wire of the tree.
# While the spread of clock arrival at SS exceeds TOUCHUP_SKEW_PS, each step
# takes the TOUCHUP_SKEW_ENDS latest and earliest registers that lie outside
# a window of that width from the earliest or to the latest register, and
# tries each clock buffer or clock gate up to TOUCHUP_SKEW_DEPTH levels above
# them at its TOUCHUP_SKEW_SIZES nearest other sizes. The change kept is the
# one that leaves the least excess (the sum of how far registers lie outside
# those windows) without widening the spread, if it lowers the excess by
# 0.5 ps or more and leaves every pin on the cell's clock input and output
# nets within TOUCHUP_CLOCK_SLEW_PS at SS, or within the worst slew there
# before. The excess, unlike the spread, also falls where many registers
# share the latest arrival behind their own delay buffers. The sizes are
# tried rather than ranked: on r21's final database a BUFx6f in place of a
# BUFx8 made its registers 6 ps earlier, and a BUFx4 11 ps later. A change
# of one cell reaches only the registers below the cell's parent, whose
# arrivals are read again.
set skew_target [setting TOUCHUP_SKEW_PS 56]
set skew_depth  [setting TOUCHUP_SKEW_DEPTH 3]
set skew_steps  [setting TOUCHUP_SKEW_STEPS 40]
set skew_ends   [setting TOUCHUP_SKEW_ENDS 6]
set skew_sizes  [setting TOUCHUP_SKEW_SIZES 6]
set families [list \
    [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_L}] \
    [lmap size {1 2 3 4 5} {string cat ICGx $size _ASAP7_75t_R}]]
# Other sizes of a master's kind, nearest first
proc other_sizes {master} {
    foreach family $::families {
        set index [lsearch -exact $family $master]
        if {$index >= 0} {
            set order {}
            for {set other 0} {$other < [llength $family]} {incr other} {
                if {$other != $index} {
                    lappend order [list [lindex $family $other] [expr {abs($other - $index) * 2 + ($other < $index)}]]
                }
            }
            return [lmap pair [lsort -integer -index 1 $order] {lindex $pair 0}]
        }
    }
    return {}
}
# The cell that drives an instance's clock input (CLK of a register or a
# clock gate, A of a buffer), or NULL
proc clock_input {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}
proc clock_parent {inst} {
    set iterm [clock_input $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}
# Worst slew at SS on the clock input net and the output net of a cell
proc cell_slew {cell} {
    set worst 0.0
    set iterms [list [clock_input $cell]]
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend iterms $iterm
        }
    }
    foreach iterm $iterms {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} {
                set worst [expr {max($worst, [pin_slew $load])}]
            }
        }
    }
    return $worst
}
# Registers, their clock cells from the leaf up, and the registers below each cell
set reg_pins {}
set chains {}
set regs_under {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set pin [sta::find_pin "$name/CLK"]
    if {$pin eq ""} {
        continue
    }
    dict set reg_pins $name $pin
    set chain {}
    set cell [clock_parent $inst]
    while {$cell ne "NULL" && [llength $chain] < 64} {
        lappend chain $cell
        dict lappend regs_under [$cell getName] $name
        set cell [clock_parent $cell]
    }
    dict set chains $name $chain
}
proc extremes {arrivals} {
    set lo 1e9
    set hi -1e9
    set lo_reg ""
    set hi_reg ""
    dict for {name value} $arrivals {
        if {$value < $lo} {
            set lo $value
            set lo_reg $name
        }
        if {$value > $hi} {
            set hi $value
            set hi_reg $name
        }
    }
    return [list $lo $hi $lo_reg $hi_reg]
}
set arrivals {}
dict for {name pin} $reg_pins {
    dict set arrivals $name [get_property $pin arrival_max_rise]
}
lassign [extremes $arrivals] lo hi lo_reg hi_reg
note [format "touchup: register clock arrival at SS %.1f to %.1f ps, spread %.1f ps on %d registers" \
    $lo $hi [expr {$hi - $lo}] [dict size $reg_pins]]
# Excess: how far the registers lie outside a window of TOUCHUP_SKEW_PS
# that starts at the earliest or ends at the latest register
proc excess {arrivals t_lo t_hi} {
    set sum 0.0
    dict for {name value} $arrivals {
        if {$value > $t_hi} {
            set sum [expr {$sum + $value - $t_hi}]
        } elseif {$value < $t_lo} {
            set sum [expr {$sum + $t_lo - $value}]
        }
    }
    return $sum
}
set trims 0
for {set step 0} {$step < $skew_steps && $hi - $lo > $skew_target} {incr step} {
    set t_hi [expr {$lo + $skew_target}]
    set t_lo [expr {$hi - $skew_target}]
    set spread [expr {$hi - $lo}]
    set total [excess $arrivals $t_lo $t_hi]
    # Clock cells above the latest and the earliest registers outside the window
    set ends {}
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    foreach {name value} [lrange $sorted end-[expr {2 * $skew_ends - 1}] end] {
        if {$value > $t_hi} {
            lappend ends $name
        }
    }
    foreach {name value} [lrange $sorted 0 [expr {2 * $skew_ends - 1}]] {
        if {$value < $t_lo} {
            lappend ends $name
        }
    }
    set cells {}
    foreach name $ends {
        foreach cell [lrange [dict get $chains $name] 0 [expr {$skew_depth - 1}]] {
            dict set cells [$cell getName] $cell
        }
    }
    # Every other size of each cell; the change that leaves the least excess
    # without widening the spread is kept
    set best {}
    set best_excess [expr {$total - 0.5}]
    dict for {cell_name cell} $cells {
        set master [[$cell getMaster] getName]
        set sizes [lrange [other_sizes $master] 0 [expr {$skew_sizes - 1}]]
        if {![llength $sizes]} {
            continue
        }
        set parent [clock_parent $cell]
        if {$parent eq "NULL" || ![dict exists $regs_under [$parent getName]]} {
            set affected [dict keys $reg_pins]
        } else {
            set affected [dict get $regs_under [$parent getName]]
        }
        set rest $arrivals
        foreach name $affected {
            dict unset rest $name
        }
        lassign [extremes $rest] rest_lo rest_hi
        set rest_excess [excess $rest $t_lo $t_hi]
        set slew_bar [expr {max($clock_slew, [cell_slew $cell])}]
        foreach size $sizes {
            $cell swapMaster [[ord::get_db] findMaster $size]
            set new_lo $rest_lo
            set new_hi $rest_hi
            set new_excess $rest_excess
            foreach name $affected {
                set value [get_property [dict get $reg_pins $name] arrival_max_rise]
                set new_lo [expr {min($new_lo, $value)}]
                set new_hi [expr {max($new_hi, $value)}]
                if {$value > $t_hi} {
                    set new_excess [expr {$new_excess + $value - $t_hi}]
                } elseif {$value < $t_lo} {
                    set new_excess [expr {$new_excess + $t_lo - $value}]
                }
            }
            if {$new_hi - $new_lo <= $spread && $new_excess < $best_excess
                    && [cell_slew $cell] <= $slew_bar} {
                set best [list $cell $master $size $affected]
                set best_excess $new_excess
            }
        }
        $cell swapMaster [[ord::get_db] findMaster $master]
    }
    if {![llength $best]} {
        break
    }
    lassign $best cell master size affected
    $cell swapMaster [[ord::get_db] findMaster $size]
    foreach name $affected {
        dict set arrivals $name [get_property [dict get $reg_pins $name] arrival_max_rise]
    }
    lassign [extremes $arrivals] lo hi lo_reg hi_reg
    incr trims
    note [format "touchup: clock cell %s %s to %s, %d registers below its parent: spread %.1f to %.1f ps (%.1f to %.1f), excess %.1f to %.1f ps" \
        [$cell getName] $master $size [llength $affected] $spread [expr {$hi - $lo}] $lo $hi $total $best_excess]
}
note [format "touchup: %d clock cells resized; register clock arrival at SS %.1f to %.1f ps, spread %.1f ps, from %s to %s" \
    $trims $lo $hi [expr {$hi - $lo}] $lo_reg $hi_reg]
note [slack_line "clock edits, changed nets on global routes"]

# Repairs: setup to its margin with every endpoint below it, then hold where
# it is below its margin. Buffers are not removed, so the port buffers stay.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
set_dont_use $dont_use_cells
# repair_design is left out: it builds a tree from the global routes of every
# net, and a routed net has none (RSZ-0074 on the first trial). Slew and
# capacitance are counted here and judged by sign-off.
set limits $flow_dir/${output}_limits.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $limits
set_case_analysis 0 [get_ports scan_en]
set handle [open $limits r]
note "touchup: [regexp -all {VIOLATED} [read $handle]] pin limits broken after the repairs, listed in $limits"
close $handle
set unbuffered [unbuffered_ports $block]
if {[llength $unbuffered]} {
    error "touchup: ports without a buffer after the repairs: $unbuffered"
}

# Only new and resized cells move: the rest is locked while they are legalised
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
            || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
            || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend touched $inst
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {100 100}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
note [slack_line "repaired, changed nets on global routes"]

# Detailed route along the kept global routes
# The changed nets take new global routes; every other net keeps the global
# route that the ECO's detailed route followed. A detailed route that kept
# the unchanged nets' wires stopped in its third pass with DRT-1231 (a pin
# without access point) at the same scan pins of two registers that the
# touch-up had neither changed nor moved, in two trials on r20's ECO
# database, the second with access points computed again for every cell
# first; a third attempt with those pins' nets unrouted was not completed.
# Every signal wire is therefore dropped and the block routed again along
# its global routes, as the ECO routes it.
set rerouted {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] 1
        }
    }
}
global_route -end_incremental -congestion_report_file $flow_dir/${output}_congestion.rpt
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set drc_report $flow_dir/${output}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr antenna_rounds
}
if {![design_is_routed]} {
    write_db $flow_dir/${output}_failed.odb
    error "touchup: nets left unrouted, database in $flow_dir/${output}_failed.odb"
}
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
note "touchup: [llength $touched] cells added, resized or moved, $repeaters clock repeaters ($repeaters_left left), [dict size $rerouted] nets changed, every net routed again, $violations detailed-route violations, $antenna_rounds antenna rounds"
save_stage $output

# The block as routed, extracted in a session of its own as in the ECO
exec env ECO_STEP=extract ECO_INPUT=$output openroad -no_init -exit -threads $threads \
    [file join [file dirname [info script]] eco.tcl] >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/$output.spef
}
note [slack_line "after its detailed route, extracted"]
