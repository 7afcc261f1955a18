# ==============================================================================
# clock_arrival.tcl : register clock arrival at SS on the flow's timer
# ==============================================================================
# Writes one line per register, "INSTANCE ARRIVAL_PS", for the database STAGE
# with the parasitics SPEF, so that the flow's measure of register latency can
# be set beside sign-off's (tests/clock_arrival_compare.py).
#   STAGE=6_final SPEF=... OUT=... openroad -no_init -exit tests/clock_arrival.tcl

source [file join [file dirname [info script]] .. flow corners.tcl]
set spef [setting SPEF ""]
set out  [setting OUT ""]
if {$spef eq "" || ![file exists $spef] || $out eq ""} {
    error "clock_arrival: SPEF and OUT must name an existing parasitics file and an output"
}
open_stage [setting STAGE 6_final]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]
set handle [open $out w]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    puts $handle "[$inst getName] [get_property $pin arrival_max_rise]"
    incr count
}
close $handle
if {$count == 0} {
    error "clock_arrival: no register found"
}
puts "clock_arrival: $count registers written to $out"
