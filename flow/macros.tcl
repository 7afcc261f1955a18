# ==============================================================================
# macros.tcl : RAM wall, vector RAMs, row cuts and taps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_2_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Find the RAMs
# ------------------------------------------------------------------------------
# Instances are sorted by the index in their path (g_line[3] and the like), so
# the flattening's exact spelling does not matter.
proc find_rams {master_name group_pattern expected} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [$inst getName]
        if {![regexp $group_pattern $name]} {
            continue
        }
        set indices [regexp -all -inline {\[(\d+)\]} $name]
        set index [expr {[llength $indices] ? [lindex $indices end] : 0}]
        lappend found [list $index $inst]
    }
    if {[llength $found] != $expected} {
        error "macros: $master_name matching $group_pattern: found [llength $found], expected $expected"
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

set current_rams   [find_rams fakeram7_2048x39 {cur_ring}     4]
set reference_rams [find_rams fakeram7_2048x39 {ref_ring}     8]
set vector_rams    [find_rams fakeram7_256x32  {vector_store} 2]

# ------------------------------------------------------------------------------
# Line RAM wall
# ------------------------------------------------------------------------------
# Six face-to-face pairs along the north edge, current-frame RAMs at the west
# end. The left RAM of a pair is R180 and the right one MX: both put their pins
# on the channel between them, with clock, address and control at the south
# mouth and the read data at the far north end.
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set ram_master [[lindex $current_rams 0] getMaster]
set ram_width  [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set channel    6.0
set pair_width [expr {2 * $ram_width + $channel}]
set wall_y     [expr {$core_top - $ram_height}]

set slot 0
foreach inst [concat $current_rams $reference_rams] {
    set pair [expr {$slot / 2}]
    set x [expr {$core_left + $pair * $pair_width}]
    if {$slot % 2 == 0} {
        set orientation R180
    } else {
        set x [expr {$x + $ram_width + $channel}]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $wall_y] -orientation $orientation
    incr slot
}

# ------------------------------------------------------------------------------
# Vector RAMs
# ------------------------------------------------------------------------------
# Stacked against the east edge under the notch, pins facing west into the
# east region that holds compensation, blend and the output.
set notch_core_bottom 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] >= [$core xMax]} {
        set notch_core_bottom [expr {max($notch_core_bottom, [$box yMax])}]
    }
}
set notch_core_bottom [expr {$notch_core_bottom / double($dbu)}]
set vector_master [[lindex $vector_rams 0] getMaster]
set vector_width  [expr {[$vector_master getWidth] / double($dbu)}]
set vector_height [expr {[$vector_master getHeight] / double($dbu)}]
# The two stand 2.16 um (eight rows) apart: abutted, the router ran the
# lowest read-data pin of the upper RAM against the lower one's M4 metal.
set vector_gap 2.16
set y [expr {$notch_core_bottom - $vector_height}]
foreach inst $vector_rams {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $vector_width}] $y] -orientation R0
    set y [expr {$y - $vector_height - $vector_gap}]
}

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------
set rams [concat $current_rams $reference_rams $vector_rams]
foreach inst $rams {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach first $rams {
    foreach second $rams {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "macros: [$first getName] overlaps [$second getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows stop 1.08 um from every RAM. Pieces under 14 um, in the pin channels and
# in the strip between the wall and the notch, are removed, because they would
# get no tap.
tapcell \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -distance       25 \
    -halo_width_x   1.08 \
    -halo_width_y   1.08 \
    -row_min_width  14

save_stage 2_3_macros
