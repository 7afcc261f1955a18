# ==============================================================================
# cts.tcl : clock tree, timing and hold repair
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
open_stage [setting CTS_INPUT 3_scan]
read_constraints
set block [ord::get_db_block]
# Routing took 6 ps of hold at FF from the tree's estimate (run r07, global
# route), and the ECO repairs what it takes beyond the margin. On the r04
# placement a margin of 25 ps cost 4,007 hold buffers and one of 10 ps 1,306.
set hold_margin [setting HOLD_MARGIN_PS 15]

# Clock wires are estimated on M6, where the tree is routed. On M4 to M7 the
# routed tree's nets of 130 um reached 114 ps at TT at global route, and 79 ps
# on M6 and M7, whose resistance is 40% lower.
set_wire_rc -clock -layer M6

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

# ------------------------------------------------------------------------------
# Clock gates by sink cluster
# ------------------------------------------------------------------------------
# Placement spreads a unit's registers up to 270 um wide, and the tree builder
# then joined sinks far apart on one leaf net (209 um, 150 ps at TT in the first
# routed block). Each gate is cloned once for every part of its sinks, halved
# along the longer side until a part spans at most GATE_SPAN_UM, and each clone
# stands at the middle of its part.
set gate_span [expr {[setting GATE_SPAN_UM 100] * [$block getDbUnitsPerMicron]}]
set gate_min  [setting GATE_MIN_SINKS 8]

proc sink_box {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Halves at the middle of the longer side until each part spans at most
# gate_span or holds fewer than twice gate_min sinks
proc sink_parts {sinks} {
    lassign [sink_box $sinks] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width + $height <= $::gate_span || [llength $sinks] < 2 * $::gate_min} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set middle [expr {$axis == 0 ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    set low {}
    set high {}
    foreach iterm $sinks {
        if {[lindex [[$iterm getInst] getLocation] $axis] < $middle} {
            lappend low $iterm
        } else {
            lappend high $iterm
        }
    }
    if {[llength $low] < $::gate_min || [llength $high] < $::gate_min} {
        return [list $sinks]
    }
    return [concat [sink_parts $low] [sink_parts $high]]
}

set gate_master [[ord::get_db] findMaster [setting GATE_MASTER ICGx2_ASAP7_75t_R]]
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    set parts [sink_parts $sinks]
    $gate swapMaster $gate_master
    set index 0
    foreach part $parts {
        lassign [sink_box $part] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            set net [odb::dbNet_create $block "[$output getName]_$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        puts [format "cts: %s part %d: %d sinks over %.0f x %.0f um" [$gate getName] $index [llength $part] \
            [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
        incr index
    }
}
puts "cts: $clones clock gates cloned"
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Smaller buffers in the list keep the leaves sharp. Gates are clustered as
# macro sinks, which by default may lie 330 um apart.
# With the stream words on gated clocks, fewer registers hang on the free tree
# and the builder gave it three levels: eight nets of up to 35 loads over 230
# um, which the slew passes below could not bring under the bar (run r14: 303
# nets over after six passes, 253 ps on tree pins at TT after routing). Four
# static levels halve those nets (run r15).
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -num_static_layers [setting CTS_STATIC_LAYERS 4] \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 50 \
    -distance_between_buffers 50 \
    -branching_point_buffers_distance 50 \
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

# ------------------------------------------------------------------------------
# Clock slew at the slow corner
# ------------------------------------------------------------------------------
# The clock port reaches the root over up to 80 um of wire, so a buffer stands
# at the pin.
set clock_port [$block findBTerm clk]
set box [$clock_port getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [[$clock_port getNet] getName]] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name clkbuf_port -net_name clknet_port
set port_buffer [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set port_net [[$port_buffer findITerm Y] getNet]
$port_net setSigType CLOCK

# The tree's roots may stand 100 um from the pin, so a second buffer stands
# by them.
set roots {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend roots $iterm
    }
}
lassign [sink_box $roots] x0 y0 x1 y1
lassign [$port_buffer getLocation] port_x port_y
if {abs(($x0 + $x1) / 2 - $port_x) + abs(($y0 + $y1) / 2 - $port_y) > 50 * $dbu} {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [$port_net getName]] \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name clkbuf_root -net_name clknet_root
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
        }
    }
}

# Sign-off holds clock pins to 60 ps at TT, and routing adds to the placement
# estimate. A buffer of the tree whose loads exceed CLOCK_SLEW_PS at SS gets a
# twin, and each takes the half of the loads on its side, so that the level
# keeps its depth and the halves their delay. Larger drivers were tried first
# and made the nets above them slower.
# Each twin loads the net above it, so the passes repeat over the whole tree
# until no net is over, up to CLOCK_SLEW_PASSES. With one pass over the tree
# and one over the leaves, 10 nets were left over at SS (worst 94.4 ps, r10),
# and a twin's parent net reached 68.1 ps at TT after routing. In run r16 the
# sixth pass still found two nets over, one behind the other, so up to eight
# passes run.
set clock_slew [setting CLOCK_SLEW_PS 50]
set_propagated_clock [all_clocks]
set slow_scene [list [sta::find_scene slow]]
proc clock_net_slew {net} {
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge $::slow_scene max 0 3])}]
            }
        }
    }
    return $slew
}
# Timing of the tree as it stands. The passes edit the netlist through the
# database, and slews read after those edits without a fresh read of the
# constraints stayed below what the same netlist gave once they were read
# again (trial of r15's placement: 11 nets over 50 ps, worst 90.4 ps, before
# the read; 4 nets, worst 159.5 ps, after it, and 153 ps at SS once routed).
# Each pass and balance step therefore reads them again first.
proc fresh_timing {} {
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# Clock nets over the bar after a step, for the log
proc clock_audit {label} {
    global block clock_slew
    fresh_timing
    set worst 0.0
    set worst_net ""
    set over 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set slew [clock_net_slew $net]
        if {$slew > $clock_slew} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_net $net
        }
    }
    set where ""
    if {$worst_net ne ""} {
        set driver [net_driver $worst_net]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
            set where [format "driver %s at (%.1f, %.1f)" [[$driver getInst] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
        set worst_net [$worst_net getName]
    }
    puts [format "cts: audit %s: %d clock nets over %s ps at SS, worst %.1f ps on %s %s" $label $over $clock_slew $worst $worst_net $where]
}
# A gate drives the root of its own tree, and takes the next size instead.
set next_gate {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
               ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set twins 0
set gates_upsized 0
set slew_passes [setting CLOCK_SLEW_PASSES 8]
# One round of slew passes over the whole tree
# A leaf net routes on the signal layers, whose detours the placement
# estimate does not see: in run r14 a leaf net with one register 65 um from
# its driver was estimated under 50 ps at SS and read 108.8 ps at TT after
# routing. A leaf net with a register farther than LEAF_REACH_UM from its
# driver counts as slow. In the first round, a tree net of at most three
# loads spread over more than REPEAT_SPAN_UM is wire-bound, and a twin there
# only moves the wire to the net above (run r15: two-load nets over 196 um at
# 137.6 ps); its farthest load takes a repeater halfway instead, whose delay
# the latency balance then meets.
set leaf_reach [expr {[setting LEAF_REACH_UM 40] * [$block getDbUnitsPerMicron]}]
set repeat_span [expr {[setting REPEAT_SPAN_UM 100] * [$block getDbUnitsPerMicron]}]
set repeaters 0
set recentred 0
set recentre_slack [expr {[setting RECENTRE_SLACK_UM 30] * [$block getDbUnitsPerMicron]}]
# The clock net nearest (cx, cy) that lies below the same gate as the
# driver's input and arrives at SS no later than that input's driver: a net
# below the driver itself arrives later, so no loop can form. It must stand
# at most half as far from (cx, cy) as the present parent, else NULL.
set reparented 0
proc gate_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}
proc nearer_parent {driver parent cx cy} {
    set input [[$driver findITerm A] getNet]
    set root [gate_root $input]
    set limit [lindex [slow_arrival "[[$parent getInst] getName]/[[$parent getMTerm] getName]"] 1]
    lassign [[$parent getInst] getLocation] px py
    set best [expr {(abs($px - $cx) + abs($py - $cy)) / 2}]
    set chosen NULL
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $input || [llength [$net getBTerms]]} {
            continue
        }
        set source [net_driver $net]
        if {$source eq "NULL" || [$source getInst] eq $driver} {
            continue
        }
        lassign [[$source getInst] getLocation] x y
        set gap [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$gap >= $best || [gate_root $net] ne $root} {
            continue
        }
        set arrival [lindex [slow_arrival "[[$source getInst] getName]/[[$source getMTerm] getName]"] 1]
        if {$arrival > $limit} {
            continue
        }
        set best $gap
        set chosen $net
    }
    return $chosen
}
proc leaf_reach_over {net} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        return 0
    }
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $::leaf_reach} {
            return 1
        }
    }
    return 0
}
proc slew_passes {passes label} {
    global block clock_slew next_gate twins gates_upsized repeaters repeat_span
    for {set pass 1} {$pass <= $passes} {incr pass} {
        fresh_timing
        set slow_nets {}
        set worst 0.0
        set far 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set slew [clock_net_slew $net]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $clock_slew} {
                lappend slow_nets $net
            } elseif {[leaf_reach_over $net]} {
                lappend slow_nets $net
                incr far
            }
        }
        puts "cts: $label pass $pass, $far leaf nets reach too far"
        if {[llength $slow_nets] == 0} {
            break
        }
        puts [format "cts: %s pass %d, %d clock nets over %s ps at SS, worst %.1f ps" $label $pass [llength $slow_nets] $clock_slew $worst]
        if {[llength $slow_nets] == 0} {
            break
        }
        set upstream 0
        foreach net $slow_nets {
            set driver NULL
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    lappend loads $iterm
                }
            }
            if {$driver eq "NULL" || [llength $loads] < 2} {
                continue
            }
            set master [[$driver getMaster] getName]
            if {[dict exists $next_gate $master]} {
                $driver swapMaster [[ord::get_db] findMaster [dict get $next_gate $master]]
                incr gates_upsized
                continue
            }
            if {![string match BUF* $master]} {
                continue
            }
            # A net whose driver already takes a slow input inherits its slew; a
            # twin would only load the slow net above it, which this pass treats
            # itself. In run r14 such twins climbed the tree pass by pass.
            set input_pin [sta::find_pin "[$driver getName]/A"]
            set input_slew 0.0
            foreach vertex [$input_pin vertices] {
                foreach edge {rise fall} {
                    set input_slew [expr {max($input_slew, [$vertex slew_scenes_string $edge $::slow_scene max 0 3])}]
                }
            }
            if {$input_slew > $clock_slew} {
                incr upstream
                continue
            }
            if {[llength [[[$driver findITerm A] getNet] getBTerms]]} {
                continue
            }
            lassign [sink_box $loads] x0 y0 x1 y1
            # A driver left far from its loads, whose own loads moved to
            # their halves in earlier passes, moves halfway toward them from
            # the driver above it (run r15: a driver 150 um from both of its
            # loads at 137.6 ps).
            lassign [$driver getLocation] dx dy
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            if {abs($cx - $dx) + abs($cy - $dy) > ($x1 - $x0 + $y1 - $y0) / 2 + $::recentre_slack} {
                set parent [net_driver [[$driver findITerm A] getNet]]
                if {$parent ne "NULL"} {
                    lassign [[$parent getInst] getLocation] px py
                    set nx [expr {($px + $cx) / 2}]
                    set ny [expr {($py + $cy) / 2}]
                    if {abs($nx - $dx) + abs($ny - $dy) > $::recentre_slack / 2} {
                        $driver setLocation $nx $ny
                        $driver setPlacementStatus PLACED
                        incr ::recentred
                        continue
                    }
                    # A driver that already stands halfway gains nothing from
                    # another move: the hop from the driver above is too long
                    # for one wire (run r16: a BUFx24 halfway between a driver
                    # 95 um away and its four loads, recentred to the same
                    # spot in every pass and left at 74.9 ps at SS, with 11
                    # loads behind it at 70.7). The tree builder had hung
                    # those loads, 30 um from the root, on a branch that runs
                    # 150 um out to the corner and back. The driver takes its
                    # clock from the nearest net of the same gate that
                    # arrives no later than the one it leaves, and stands
                    # amid its loads; the balance then pays the earlier
                    # arrival back with delay buffers beside them. A
                    # repeater in its old place serves where no such net is
                    # near.
                    set input [[$driver findITerm A] getNet]
                    set nearer [nearer_parent $driver $parent $cx $cy]
                    if {$nearer ne "NULL"} {
                        [$driver findITerm A] disconnect
                        [$driver findITerm A] connect $nearer
                        $driver setLocation $cx $cy
                        $driver setPlacementStatus PLACED
                        incr ::reparented
                        puts [format "cts: %s takes its clock from %s instead of %s" \
                            [$driver getName] [$nearer getName] [$input getName]]
                        continue
                    }
                    set repeater [odb::dbInst_create $block [$driver getMaster] clkbuf_repeat_$::repeaters]
                    set output [odb::dbNet_create $block clknet_repeat_$::repeaters]
                    $output setSigType CLOCK
                    [$repeater findITerm A] connect $input
                    [$repeater findITerm Y] connect $output
                    [$driver findITerm A] disconnect
                    [$driver findITerm A] connect $output
                    $repeater setLocation $nx $ny
                    $repeater setPlacementStatus PLACED
                    $driver setLocation $cx $cy
                    $driver setPlacementStatus PLACED
                    incr ::repeaters
                    continue
                }
            }
            set tree_loads 1
            foreach iterm $loads {
                if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                    set tree_loads 0
                }
            }
            if {$label eq "tree" && $tree_loads && [llength $loads] <= 3
                    && ($x1 - $x0) + ($y1 - $y0) > $repeat_span} {
                lassign [$driver getLocation] dx dy
                set farthest ""
                set reach -1
                foreach iterm $loads {
                    lassign [[$iterm getInst] getLocation] x y
                    set gap [expr {abs($x - $dx) + abs($y - $dy)}]
                    if {$gap > $reach} {
                        set reach $gap
                        set farthest $iterm
                    }
                }
                lassign [[$farthest getInst] getLocation] x y
                set repeater [odb::dbInst_create $block [$driver getMaster] clkbuf_repeat_$repeaters]
                set output [odb::dbNet_create $block clknet_repeat_$repeaters]
                $output setSigType CLOCK
                [$repeater findITerm A] connect $net
                [$repeater findITerm Y] connect $output
                $farthest disconnect
                $farthest connect $output
                $repeater setLocation [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]
                $repeater setPlacementStatus PLACED
                incr repeaters
                continue
            }
            set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
            set keyed {}
            foreach iterm $loads {
                lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
            }
            set keyed [lsort -integer -index 0 $keyed]
            set half [expr {[llength $keyed] / 2}]
            set first {}
            set second {}
            foreach pair [lrange $keyed 0 [expr {$half - 1}]] {
                lappend first [lindex $pair 1]
            }
            foreach pair [lrange $keyed $half end] {
                lappend second [lindex $pair 1]
            }
            set twin [odb::dbInst_create $block [$driver getMaster] clkbuf_twin_$twins]
            set output [odb::dbNet_create $block clknet_twin_$twins]
            $output setSigType CLOCK
            [$twin findITerm A] connect [[$driver findITerm A] getNet]
            [$twin findITerm Y] connect $output
            foreach iterm $second {
                $iterm disconnect
                $iterm connect $output
            }
            foreach {inst part} [list $driver $first $twin $second] {
                lassign [sink_box $part] x0 y0 x1 y1
                $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                $inst setPlacementStatus PLACED
            }
            incr twins
        }
        puts "cts: $label pass $pass, $upstream nets left to the slow net above them"
        detailed_placement -max_displacement {100 100}
    }
}
clock_audit "before the passes"
slew_passes $slew_passes tree
clock_audit "after the tree passes"

# ------------------------------------------------------------------------------
# Latency balance at the slow corner
# ------------------------------------------------------------------------------
# The tree builder balances the gated trees against the free one coarsely, and
# the twins change the delays below them: in r10 the gated search registers
# arrived 30 ps ahead of the free ones, and the free tree itself spread 57 ps,
# against the specification's 60 ps in all. Each sink's need is the target
# latency less its arrival; the target is the CLOCK_BALANCE_PERCENTILE of the
# register arrivals. Going down from the root, a pin of the tree whose sinks all
# need at least one buffer's delay gets as many buffers in front of it as the
# least of those needs holds, so that the delay stands as high in the tree as it
# can; a register or RAM clock pin on a net of the upper tree gets its own. The
# placement estimate of r10's tree ranked the leaves as routing did (correlation
# 0.98 over 552 leaf nets, residual 5 ps standard deviation).
# The target is the latest register (CLOCK_BALANCE_PERCENTILE 100). At the
# 98th percentile, r15's sequencer stayed 20 to 50 ps behind the registers it
# feeds at the RAM mouths, which cost setup on the worst paths; on the same
# placement the latest-register target took global route from -55.6 to
# -39.3 ps at SS.
# The first pass assumes CLOCK_DELAY_UNIT_PS for a buffer; later ones measure it.
set delay_cell [setting CLOCK_DELAY_CELL BUFx4_ASAP7_75t_L]
set delay_unit [setting CLOCK_DELAY_UNIT_PS 25]
set balance_passes [setting CLOCK_BALANCE_PASSES 3]
set balance_percentile [setting CLOCK_BALANCE_PERCENTILE 100]

proc sink_pin_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        if {[dict exists $corners slow]} {
            return [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return ""
}

# Sinks below a net: {register pins} and {RAM pins}, with their arrivals
proc tree_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return ram
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        return register
    }
    if {[string match BUF* $name]} {
        return buffer
    }
    if {[string match ICG* $name]} {
        return gate
    }
    return other
}
proc tree_output {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [[$inst findITerm GCLK] getNet]
    }
    return [[$inst findITerm Y] getNet]
}

# Least need below each tree pin, keyed by the pin's full name
proc least_need {net target} {
    global need_at
    set least ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [tree_kind $inst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$kind in {register ram}} {
            set arrival [sink_pin_arrival $name]
            if {$arrival eq ""} {
                continue
            }
            set need [expr {$target - $arrival}]
            dict set need_at $name $need
        } elseif {$kind in {buffer gate}} {
            set output [tree_output $inst]
            if {$output eq "NULL"} {
                continue
            }
            set need [least_need $output $target]
            if {$need eq ""} {
                continue
            }
            dict set need_at $name $need
        } else {
            continue
        }
        if {$least eq "" || $need < $least} {
            set least $need
        }
    }
    return $least
}

set delay_buffers 0
set delay_buffers_added {}
proc insert_delays {net added} {
    global need_at delay_unit delay_cell delay_buffers delay_buffers_added block
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [tree_kind $inst]
        if {$kind eq "other"} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $need_at $name]} {
            continue
        }
        set count [expr {int(floor(([dict get $need_at $name] - $added) / $delay_unit))}]
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        for {set index 0} {$index < $count} {incr index} {
            set input_net [$iterm getNet]
            insert_buffer -buffer_cell $delay_cell -net [sta::find_net [$input_net getName]] \
                -load_pins [sta::find_pin $name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkbuf_delay_$delay_buffers -net_name clknet_delay_$delay_buffers
            # The tool may append a number to the names given
            set new_net [$iterm getNet]
            $new_net setSigType CLOCK
            lappend delay_buffers_added [[[net_driver $new_net] getInst] getName]
            incr delay_buffers
        }
        if {$count < 0} {
            set count 0
        }
        if {$kind in {buffer gate}} {
            insert_delays [tree_output $inst] [expr {$added + $count * $delay_unit}]
        }
    }
}

proc register_arrivals {net} {
    set times {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [tree_kind $inst]
            if {$kind eq "register"} {
                set arrival [sink_pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$arrival ne ""} {
                    lappend times $arrival
                }
            } elseif {$kind in {buffer gate}} {
                set output [tree_output $inst]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return [lsort -real $times]
}

set clock_root_net [[$block findBTerm clk] getNet]
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    fresh_timing
    sta::worst_slack_cmd max
    set times [register_arrivals $clock_root_net]
    set count [llength $times]
    set target [lindex $times [expr {min($count - 1, int($count * $balance_percentile / 100.0))}]]
    puts [format "cts: balance pass %d, %d register clock pins from %.1f to %.1f ps at SS, target %.1f ps, delay unit %.1f ps" \
        $pass $count [lindex $times 0] [lindex $times end] $target $delay_unit]
    set need_at {}
    least_need $clock_root_net $target
    set before $delay_buffers
    set delay_buffers_added {}
    insert_delays $clock_root_net 0.0
    puts "cts: balance pass $pass, [expr {$delay_buffers - $before}] delay buffers inserted"
    if {$delay_buffers == $before} {
        break
    }
    detailed_placement -max_displacement {100 100}
    # The delay of one buffer as inserted, for the next pass
    fresh_timing
    sta::worst_slack_cmd max
    set delays {}
    foreach name $delay_buffers_added {
        set in [sink_pin_arrival $name/A]
        set out [sink_pin_arrival $name/Y]
        if {$in ne "" && $out ne ""} {
            lappend delays [expr {$out - $in}]
        }
    }
    if {[llength $delays]} {
        set delay_unit [expr {max(5.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
    }
}
set times [register_arrivals $clock_root_net]
puts [format "cts: %d delay buffers; register clock pins from %.1f to %.1f ps at SS (placement estimate)" \
    $delay_buffers [lindex $times 0] [lindex $times end]]


# Clock slew after the twins and the delay buffers
# The delay buffers change the loads of the nets that take them, and in run
# r15 sixteen nets were over 50 ps after the balance (worst 112 ps, two-load
# gate outputs). A second round of slew passes follows the balance; a twin
# keeps its level's depth, so the balance holds.
clock_audit "after the balance"
slew_passes [setting CLOCK_SLEW_PASSES_AFTER 3] balanced

fresh_timing
set worst 0.0
set over 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set slew [clock_net_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $clock_slew} {
            incr over
        }
    }
}
puts [format "cts: %d twin buffers, %d repeaters, %d drivers moved to their loads, %d drivers on a nearer parent, %d gates upsized, %d clock nets left over %s ps at SS, worst %.1f ps" \
    $twins $repeaters $recentred $reparented $gates_upsized $over $clock_slew $worst]

# Port budgets follow the tree
clock_audit "before the constraints"
read_constraints
estimate_parasitics -placement
clock_audit "after the constraints"

set report $flow_dir/4_cts.rpt
report_clock_skew -setup -scenes slow > $report
report_clock_skew -hold -scenes fast >> $report
report_clock_latency >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report

# Far loads of register outputs
# A scan register drives its output with the weakest stage of the kit. The
# reference ring's word registers stand at the RAM mouths, and their selects
# 60 to 70 um away: on r15's routed block 221 pins were over the 320 ps limit
# at SS, nearly all on such nets, whose placement estimate had been under
# the repair's aim. Each register output with a load farther than
# FAR_LOAD_UM gets a buffer beside it for the loads beyond NEAR_LOAD_UM; the
# scan neighbour stays on the register.
set far_load  [expr {[setting FAR_LOAD_UM 40] * $dbu}]
set near_load [expr {[setting NEAR_LOAD_UM 20] * $dbu}]
set far_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach output {QN Q} {
        set iterm [$inst findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        lassign [$inst getLocation] dx dy
        set reach 0
        set beyond {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            lassign [[$load getInst] getLocation] x y
            set gap [expr {abs($x - $dx) + abs($y - $dy)}]
            set reach [expr {max($reach, $gap)}]
            if {$gap > $near_load} {
                lappend beyond [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            }
        }
        if {$reach <= $far_load || [llength $beyond] == 0 || [llength [$net getBTerms]]} {
            continue
        }
        insert_buffer -buffer_cell [setting FAR_LOAD_BUFFER BUFx4_ASAP7_75t_R] -net [sta::find_net [$net getName]] \
            -load_pins $beyond -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
            -buffer_name far_buffer_$far_buffers -net_name far_net_$far_buffers
        incr far_buffers
    }
}
puts "cts: $far_buffers register outputs buffered for loads beyond [setting FAR_LOAD_UM 40] um"
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

# Setup at SS, then hold at SS and FF
# The HB delay cells are freed for hold alone; they buffer long nets too weakly.
repair_timing -setup -repair_tns [setting REPAIR_TNS_PERCENT 50] -verbose

clock_audit "after setup repair"
# Gates that the timing repair cloned or resized load their input nets anew
repair_design -slew_margin $::slew_margin
clock_audit "after repair_design"
set before [llength [$block getInsts]]
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
set_dont_use $dont_use_cells
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
clock_audit "after hold repair"

# Repair buffers on the RAM nets may sit in a pin channel, up to 170 um from
# the nearest row; two found no site within the default reach (DPL-0036, run
# r13 at SEARCH_X = 4), so they may travel as far as in the ECO.
detailed_placement -max_displacement {300 300}
check_placement -verbose
clock_audit "after legalisation"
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
