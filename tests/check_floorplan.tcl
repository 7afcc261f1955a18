# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_dir [setting FLOW_DIR build/flow]
set database [setting CHECK_DATABASE $flow_dir/3_place.odb]
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A deliberately broken case is applied to the database before the checks
set broken_case [setting CHECK_CASE ""]
if {$broken_case ne ""} {
    source $broken_case
}

set failures 0
proc fail {topic message} {
    global failures
    puts "FAIL $topic: $message"
    incr failures
}
proc pass {topic message} {
    puts "pass $topic: $message"
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
proc box_text {box} {
    return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Outline and notch
# ------------------------------------------------------------------------------
# The die is the L-shaped polygon. The notch is its bounding box less the L.
proc polygon_points {polygon} {
    set points {}
    set vector [$polygon getPoints]
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend points [list [$point x] [$point y]]
    }
    if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    return $points
}
proc polygon_area {points} {
    set sum 0.0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        set sum [expr {$sum + double($x0) * $y1 - double($x1) * $y0}]
    }
    return [expr {abs($sum) / 2.0}]
}

set die_points [polygon_points [$block getDieAreaPolygon]]
set die [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
if {[llength $die_points] != 6} {
    fail outline "die has [llength $die_points] corners, an L has 6"
    set notch_x $width
    set notch_y $height
} else {
    # The inner corner is the vertex off the bounding box on both axes
    foreach point $die_points {
        lassign $point x y
        if {$x > [$die xMin] && $x < $width && $y > [$die yMin] && $y < $height} {
            set notch_x $x
            set notch_y $y
        }
    }
    set aspect [expr {double($width) / $height}]
    set notch_width_share  [expr {double($width - $notch_x) / $width}]
    set notch_height_share [expr {double($height - $notch_y) / $height}]
    if {abs($aspect - 1.6) > 0.01} {
        fail outline [format "bounding box %.3f x %.3f um is %.3f:1, not 1.6:1" [um $width] [um $height] $aspect]
    } elseif {abs($notch_width_share - 1.0 / 3) > 0.005 || abs($notch_height_share - 1.0 / 3) > 0.005} {
        fail outline [format "notch takes %.3f of width and %.3f of height, not a third" $notch_width_share $notch_height_share]
    } else {
        pass outline [format "%.3f x %.3f um at %.3f:1, notch %.3f x %.3f um in the north-east" \
            [um $width] [um $height] $aspect [um [expr {$width - $notch_x}]] [um [expr {$height - $notch_y}]]]
    }
}

# ------------------------------------------------------------------------------
# Utilization of the L-shaped core
# ------------------------------------------------------------------------------
set core_points [polygon_points [$block getCoreAreaPolygon]]
set core_area [expr {[polygon_area $core_points] / double($dbu) / $dbu}]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used_area / $core_area}]
set target [setting CHECK_UTILIZATION 48]
set tolerance [setting CHECK_UTILIZATION_TOLERANCE 4]
if {abs($utilization - $target) > $tolerance} {
    fail utilization [format "%.1f%% of the L-shaped core (%.0f um2), target %g%% within %g points" $utilization $core_area $target $tolerance]
} else {
    pass utilization [format "%.1f%% of the L-shaped core (%.0f um2)" $utilization $core_area]
}

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------
set notch [list $notch_x $notch_y $width $height]
set found {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        lappend found "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch]} {
        lappend found "cell [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$notch]} {
                lappend found "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$notch]} {
                lappend found "[$net getName] [[$box getTechLayer] getName] strap or via [box_text $box]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {[overlaps $box {*}$notch]} {
                lappend found "[$net getName] wire or via [box_text $box]"
                break
            }
        }
    }
}
foreach fill [$block getFills] {
    set box [odb::Rect]
    $fill getRect $box
    if {[overlaps $box {*}$notch]} {
        lappend found "fill [box_text $box]"
    }
}
if {[llength $found]} {
    fail notch "[llength $found] objects in the notch, first: [lrange $found 0 4]"
} else {
    pass notch "no row, cell, pin, wire, via, strap or fill"
}

# ------------------------------------------------------------------------------
# RAMs
# ------------------------------------------------------------------------------
set line_rams {}
set vector_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_2048x39 { lappend line_rams $inst }
        fakeram7_256x32  { lappend vector_rams $inst }
    }
}
set core [$block getCoreArea]
if {[llength $line_rams] != 12 || [llength $vector_rams] != 2} {
    fail rams "[llength $line_rams] line RAMs and [llength $vector_rams] vector RAMs, expected 12 and 2"
} else {
    set wall {}
    foreach inst $line_rams {
        lappend wall [list [[$inst getBBox] xMin] $inst]
    }
    set wall [lsort -integer -index 0 $wall]
    set problems {}
    set previous_right ""
    for {set slot 0} {$slot < 12} {incr slot} {
        set inst [lindex $wall $slot 1]
        set name [$inst getName]
        set box  [$inst getBBox]
        set want [expr {$slot % 2 == 0 ? "R180" : "MX"}]
        if {[$inst getOrient] ne $want} {
            lappend problems "$name is [$inst getOrient], slot $slot wants $want"
        }
        if {[$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} {
            lappend problems "$name is not upright"
        }
        if {abs([$box yMax] - [$core yMax]) > 0.1 * $dbu} {
            lappend problems "$name top at [um [$box yMax]] um, not on the north core edge"
        }
        if {[$box xMax] > $notch_x} {
            lappend problems "$name reaches past the west two thirds"
        }
        if {$slot < 4 && ![string match *cur_ring* $name] || $slot >= 4 && ![string match *ref_ring* $name]} {
            lappend problems "$name in slot $slot: current-frame RAMs go west of the reference RAMs"
        }
        if {$previous_right ne ""} {
            set gap [um [expr {[$box xMin] - $previous_right}]]
            if {$slot % 2 == 1 && ($gap < 4.0 || $gap > 8.0)} {
                lappend problems [format "pin channel before %s is %.3f um" $name $gap]
            }
            if {$slot % 2 == 0 && abs($gap) > 0.01} {
                lappend problems [format "pair before %s is %.3f um away, not back to back" $name $gap]
            }
        }
        set previous_right [$box xMax]

        # Pins face the channel, clock at the south mouth
        set clock [[$inst findITerm clk] getBBox]
        set channel_side [expr {$slot % 2 == 0 ? [$box xMax] : [$box xMin]}]
        if {abs([$clock xMin] - $channel_side) > 0.1 * $dbu && abs([$clock xMax] - $channel_side) > 0.1 * $dbu} {
            lappend problems "$name pins do not face its channel"
        }
        if {[um [expr {[$clock yMin] - [$box yMin]}]] > 27.0} {
            lappend problems "$name clock pin is [um [expr {[$clock yMin] - [$box yMin]}]] um from the mouth"
        }
    }
    foreach inst $vector_rams {
        set box [$inst getBBox]
        if {[$box xMin] < $notch_x || [$box yMax] > $notch_y} {
            lappend problems "[$inst getName] is outside the east region"
        }
    }
    if {[llength $problems]} {
        fail rams "[llength $problems] problems: [join $problems {; }]"
    } else {
        pass rams "six R180/MX pairs along the north edge, current ring west, vector RAMs in the east region"
    }
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# RAMs, their pin channels and the strip between the wall and the notch hold
# no row, and every row piece is long enough to hold taps.
set keep_outs {}
set wall_right 0
foreach inst [concat $line_rams $vector_rams] {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set wall_right [expr {max($wall_right, [$box xMax])}]
    }
}
for {set slot 0} {$slot + 1 < [llength $wall]} {incr slot 2} {
    set left  [[lindex $wall $slot 1] getBBox]
    set right [[lindex $wall [expr {$slot + 1}] 1] getBBox]
    lappend keep_outs [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
}
lappend keep_outs [list $wall_right $notch_y $notch_x $height]
set bad_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [expr {[$box xMax] - [$box xMin]}]] < 14.0} {
        lappend bad_rows "[$row getName] under 14 um"
        continue
    }
    foreach zone $keep_outs {
        if {[overlaps $box {*}$zone]} {
            lappend bad_rows "[$row getName] in a keep-out"
            break
        }
    }
}
if {[llength $bad_rows]} {
    fail rows "[llength $bad_rows] rows: [lrange $bad_rows 0 4]"
} else {
    pass rows "no row under a RAM, in a pin channel or beside the notch, none under 14 um"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
proc port_place {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        return ""
    }
    set box [lindex [$bpin getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}

set reference_left $width
set reference_right 0
foreach inst $line_rams {
    if {[string match *ref_ring* [$inst getName]]} {
        set reference_left  [expr {min($reference_left, [[$inst getBBox] xMin])}]
        set reference_right [expr {max($reference_right, [[$inst getBBox] xMax])}]
    }
}
set edge_tolerance [expr {0.5 * $dbu}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set place [port_place $bterm]
    if {$place eq ""} {
        lappend misplaced "$name has no pin"
        continue
    }
    lassign $place x y layer
    set west   [expr {$x < $edge_tolerance}]
    set east   [expr {$x > $width - $edge_tolerance}]
    set south  [expr {$y < $edge_tolerance}]
    set middle [expr {abs($x - $width / 2.0) < 0.05 * $width}]
    switch -glob $name {
        s_axis_luma_* { set ok $west }
        s_axis_ref_*  { set ok [expr {$south && $x >= $reference_left && $x <= $reference_right}] }
        m_axis_luma_* { set ok [expr {$east && $y < $notch_y}] }
        clk - rst_n - scan_en { set ok [expr {$south && $middle}] }
        scan_in*      { set ok [expr {$south && $x < $width / 3.0}] }
        scan_out*     { set ok [expr {$south && $x > $width * 2.0 / 3.0}] }
        default       { set ok 0 }
    }
    if {!$ok} {
        lappend misplaced [format "%s at (%.3f %.3f)" $name [um $x] [um $y]]
    }
    if {[string range $layer 1 end] > 7} {
        lappend misplaced "$name on $layer"
    }
    incr counted
}
if {[llength $misplaced]} {
    fail pins "[llength $misplaced] ports off their side: [lrange $misplaced 0 5]"
} else {
    pass pins "$counted ports on their sides"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals stay on M1 to M7 in the database and in every flow script, and the
# supply pins are on M9.
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            lappend high "[$net getName] on [$layer getName]"
            break
        }
    }
}
foreach script [glob -nocomplain flow/*.tcl] {
    set handle [open $script r]
    set text [read $handle]
    close $handle
    foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-(?:signal|clock)\s+M\d+-M(\d+)} $text] {
        if {$top > 7} {
            lappend high "[file tail $script] routes up to M$top"
        }
    }
}
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} {
        lappend high "no $supply pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                lappend high "$supply pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {[llength $high]} {
    fail layers "[llength $high] problems: [lrange $high 0 5]"
} else {
    pass layers "signals on M1 to M7, supply pins on M9"
}

# ------------------------------------------------------------------------------
# No SLVT
# ------------------------------------------------------------------------------
set slvt {}
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        lappend slvt [$inst getName]
    }
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            lappend slvt "library cell [$master getName]"
            break
        }
    }
}
if {[llength $slvt]} {
    fail slvt "[llength $slvt] SLVT cells: [lrange $slvt 0 4]"
} else {
    pass slvt "no SLVT cell in the database or its libraries"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Every register is a scan flop whose SE is reached from scan_en through
# buffers only.
set enable_nets [dict create]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port ne "NULL" && [$scan_enable_port getNet] ne "NULL"} {
    set queue [list [$scan_enable_port getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $enable_nets [$net getName]]} {
            continue
        }
        dict set enable_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
}
proc on_scan_enable {iterm} {
    global enable_nets
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [dict exists $enable_nets [$net getName]]}]
}
set plain {}
set loose {}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {![string match SDFH* [$master getName]]} {
        lappend plain [$inst getName]
        continue
    }
    incr scan_flops
    if {![on_scan_enable [$inst findITerm SE]]} {
        lappend loose [$inst getName]
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {[llength $plain] || [llength $loose] || !$scan_flops} {
    fail scan "$scan_flops scan flops, [llength $plain] plain registers [lrange $plain 0 2], [llength $loose] with SE off scan_en [lrange $loose 0 2]"
} else {
    pass scan "$scan_flops registers, all SDFH with SE on scan_en"
}
if {$stitched == 0} {
    puts "note scan: no chain is stitched in [file tail $database], so chain count and balance are not judged here"
}

# ------------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
