# ==============================================================================
# views_spef.tcl : extracted parasitics of the final block
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set views_dir [setting VIEWS_DIR build/views]

read_db $views_dir/work/tms.odb

# The kit's rules hold one RC corner, so the slow, typical and fast files are the
# same extraction under each corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/tms_slow.spef
foreach corner {typical fast} {
    file copy -force $views_dir/tms_slow.spef $views_dir/tms_$corner.spef
}
