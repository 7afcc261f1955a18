# ==============================================================================
# place.tcl : global placement, repair and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_5_pdn
read_corner_liberty SS
set_parasitics
read_sdc [setting SDC_FUNC constraints/tms_func.sdc]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Synthesis leaves a single tie cell of each kind, so every load gets its own
repair_tie_fanout */TIELOx1_ASAP7_75t_R/L
repair_tie_fanout */TIEHIx1_ASAP7_75t_R/H

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The read nets run straight down their pin channel, which has no rows, so a
# repair buffer on them was legalized up to 130 um away and the net detoured
# through it (run r13). They stay unbuffered, and are marked before global placement,
# whose timing mode keeps the buffers of its own repair.
set read_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set_dont_touch [get_nets [[$iterm getNet] getName]]
            incr read_nets
        }
    }
}
puts "place: $read_nets RAM read nets held unbuffered"

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY 0.60]

# ------------------------------------------------------------------------------
# Stream words beside their RAMs
# ------------------------------------------------------------------------------
# Each word register takes its RAM's output straight from the pin, so it must
# sit at the mouth of that RAM's pin channel. Global placement pulled the
# current-ring words toward their readers, and the unbuffered read net then
# took 911 ps at global route (run r13). The words are moved to the mouth,
# legalized and held there while the rest is placed again around them.
set block [ord::get_db_block]
set wall_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set wall_bottom [expr {min($wall_bottom, [[$inst getBBox] yMin])}]
    }
}
set mouth_offset [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
# In the current ring, the pixel selects of each RAM (one-hot flops copied
# per RAM) and its registered pixel go to the same mouth, so that the path
# from the words to the pixel register stays at the pin channel. The
# reference ring's selects stay free: its pixel is registered beside the
# readers, and selects at the mouths took the pipeline advance across the
# wall (-4.1 ps after the tree, run r15). Global
# placement pulled the current ring's pixel registers toward their readers,
# 13 wire buffers from the words (-7.1 ps at placement, run r15).
proc mouth_slot {name} {
    if {[regexp {^(u_cur_ring|u_ref_ring)\.u_[a-z]+_stream\.buffer\\?\[(\d+)\\?\]} $name -> ring index]} {
        set slots [expr {$ring eq "u_ref_ring" ? 8 : 4}]
        return [list $ring word [expr {($index % ($slots * 30)) / 30}]]
    }
    if {[regexp {^(u_cur_ring)\.u_[a-z]+_stream\.pick\\?\[(\d+)\\?\]} $name -> ring index]} {
        return [list $ring pick [expr {$index / 6}]]
    }
    if {[regexp {^(u_cur_ring)\.u_[a-z]+_stream\.g_slot_registers\.slot_q\\?\[(\d+)\\?\]} $name -> ring index]} {
        return [list $ring pixel [expr {$index / 10}]]
    }
    return {}
}
set moved {word 0 pick 0 pixel 0}
set mouth_cells {}
foreach inst [$block getInsts] {
    set found [mouth_slot [$inst getName]]
    if {$found eq ""} {
        continue
    }
    lassign $found ring kind slot
    # Database names keep the netlist's escaped brackets
    set macro [$block findInst "$ring.g_line\\\[$slot\\\].u_ram.u_macro"]
    if {$macro eq "NULL"} {
        set macro [$block findInst "$ring.g_line\[$slot\].u_ram.u_macro"]
    }
    if {$macro eq "NULL"} {
        error "place: no RAM $ring.g_line\[$slot\] for [$inst getName]"
    }
    set pin [[$macro findITerm "rd_out\[0\]"] getBBox]
    $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {$wall_bottom - $mouth_offset}]
    dict incr moved $kind
    lappend mouth_cells $inst
}
# The pixel select between the words and a pixel register goes to the same
# mouth: global placement had put it beside the readers before the registers
# moved, and incremental placement left it there, 300 um from both ends
# (-176 ps at placement, run r15).
proc mouth_cone {inst x y depth} {
    set cells {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach source [[$iterm getNet] getITerms] {
            if {![$source isOutputSignal]} {
                continue
            }
            set driver [$source getInst]
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
                continue
            }
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            lappend cells $driver
            # Buffers that global placement kept from its timing repair do
            # not count as a level
            set next [expr {[regexp {^(BUF|INV)} [[$driver getMaster] getName]] ? $depth : $depth - 1}]
            if {$next > 0} {
                lappend cells {*}[mouth_cone $driver $x $y $next]
            }
        }
    }
    return $cells
}
# They are held with the registers through the incremental placement, which
# otherwise spread them 300 um again (-28.9 ps at placement, run r15).
set cone_cells {}
foreach inst $mouth_cells {
    if {[string match "*g_slot_registers.slot_q*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend cone_cells {*}[mouth_cone $inst $x $y 4]
    }
}
set cone_cells [lsort -unique $cone_cells]
lappend mouth_cells {*}$cone_cells
puts "place: [llength $cone_cells] cells of the pixel selects at the mouths"
# Two streams a ring: two words of 30 bits for each of 8 and 4 RAMs, and six
# select flops and 10 pixel bits for each of the current ring's 4 RAMs
set expected [dict create word [expr {2 * 2 * (8 + 4) * 30}] pick [expr {2 * 4 * 6}] pixel [expr {2 * 4 * 10}]]
dict for {kind count} $expected {
    if {[dict get $moved $kind] != $count} {
        error "place: [dict get $moved $kind] stream $kind registers at the mouths, expected $count"
    }
}
# Cells that global placement left in the pin channels travel to the rows as
# in the detailed placement below.
detailed_placement -max_displacement {200 200}
foreach inst $mouth_cells {
    $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -routability_driven -density [setting PLACE_DENSITY 0.60]
foreach inst $mouth_cells {
    $inst setPlacementStatus PLACED
}
puts "place: [dict get $moved word] stream word, [dict get $moved pick] select and [dict get $moved pixel] pixel registers at the mouths of their RAM pin channels"

save_stage 3_1_global

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement

# The repair tools skip a net held by case analysis, so scan_en is freed while
# the ports get their buffers and repair_design builds its tree to every SE
# pin, and then held again.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -slew_margin $::slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

# Gates that the timing repair cloned or resized load their input nets anew
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::slew_margin
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
# Repair buffers on the long RAM nets land in the pin channels, up to 170 um
# from the nearest row, so they may travel that far to legalize.
detailed_placement -max_displacement {200 200}
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets by the rules that the grid stage stored
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set report [setting PLACE_REPORT $flow_dir/3_place.rpt]
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "place: [exec head -4 $report]"

save_stage 3_place
