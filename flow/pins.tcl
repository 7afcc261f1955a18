# ==============================================================================
# pins.tcl : port sides from the data flow
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_3_macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Ports of a group in bus order, spread evenly over one stretch of an edge and
# snapped to the pin layer's tracks. place_pins stops on an L-shaped die, so
# every pin is placed here.
proc place_group {patterns edge from to} {
    global block width
    set names {}
    foreach term [$block getBTerms] {
        set name [string map {\\ {}} [$term getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    set names [lsort -dictionary $names]
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    if {$edge in {left right}} {
        set layer M4
    } else {
        set layer M5
    }
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $edge {
            left   { set location [list 0 $along];       set size {0.384 0.024} }
            right  { set location [list $width $along];  set size {0.384 0.024} }
            bottom { set location [list $along 0];       set size {0.024 0.384} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "pins: %2d on %-6s %8.3f to %8.3f um  %s" $count $edge $from $to $patterns]
}

# ------------------------------------------------------------------------------
# Landmarks
# ------------------------------------------------------------------------------
set die    [$block getDieArea]
set width  [microns [$die xMax]]
set height [microns [$die yMax]]

set wall_bottom $height
set reference_left $width
set vector_bottom $height
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "fakeram7_2048x39"} {
        set wall_bottom [expr {min($wall_bottom, [microns [$box yMin]])}]
        if {[string match *ref_ring* [$inst getName]]} {
            set reference_left [expr {min($reference_left, [microns [$box xMin]])}]
        }
    } else {
        set vector_bottom [expr {min($vector_bottom, [microns [$box yMin]])}]
    }
}
set middle [expr {$width / 2.0}]

# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------
# Luma enters the band under the wall from the west
place_group {s_axis_luma_*} left 5.0 [expr {$wall_bottom - 5.0}]

# The reference bus enters from the south under the reference RAMs, west of
# the clock
place_group {s_axis_ref_*} bottom [expr {$reference_left + 10.0}] [expr {$middle - 10.0}]

# Clock, reset and scan enable at the middle of the south edge
place_group {rst_n clk scan_en} bottom [expr {$middle - 3.0}] [expr {$middle + 3.0}]

# Scan inputs in the south-west part, scan outputs in the south-east part
place_group {scan_in*} bottom 10.0 [expr {$reference_left - 5.0}]
place_group {scan_out*} bottom [expr {$width * 2.0 / 3.0 + 5.0}] [expr {$width - 10.0}]

# The output leaves on the east edge under the vector RAMs
place_group {m_axis_luma_*} right 10.0 [expr {$vector_bottom - 5.0}]

# Every port placed
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$term getBPins]]} {
        error "pins: [$term getName] has no pin"
    }
}

save_stage 2_4_pins
