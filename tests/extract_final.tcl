# ==============================================================================
# extract_final.tcl : parasitics of the final layout for the project's reports
# ==============================================================================
# One extraction serves the clock-slew check and the clock-tree and electrical
# reports, so that each of them runs whatever the others found.

source [file join [file dirname [info script]] .. flow setup.tcl]
set spef [setting SPEF $flow_dir/6_final.spef]
load_stage [setting STAGE 6_final]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    error "extract_final: no parasitics written to $spef"
}
puts "extract_final: wrote $spef"
