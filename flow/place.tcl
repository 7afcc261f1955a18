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
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_cur_ring|u_ref_ring)\.u_[a-z]+_stream\.buffer\\?\[(\d+)\\?\]} [$inst getName] -> ring index]} {
        continue
    }
    set slots [expr {$ring eq "u_ref_ring" ? 8 : 4}]
    set slot  [expr {($index % ($slots * 30)) / 30}]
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
    incr moved
}
# Two streams a ring, two words of 30 bits for each of 8 and 4 RAMs
if {$moved != 2 * 2 * (8 + 4) * 30} {
    error "place: $moved stream word registers, expected [expr {2 * 2 * (8 + 4) * 30}]"
}
# Cells that global placement left in the pin channels travel to the rows as
# in the detailed placement below.
detailed_placement -max_displacement {200 200}
foreach inst [$block getInsts] {
    if {[regexp {^u_(cur|ref)_ring\.u_[a-z]+_stream\.buffer\\?\[} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
global_placement -incremental -timing_driven -routability_driven -density [setting PLACE_DENSITY 0.60]
foreach inst [$block getInsts] {
    if {[regexp {^u_(cur|ref)_ring\.u_[a-z]+_stream\.buffer\\?\[} [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
puts "place: $moved stream word registers at the mouths of their RAM pin channels"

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
