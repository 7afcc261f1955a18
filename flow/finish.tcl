# ==============================================================================
# finish.tcl : fill, final database, netlist, GDS and picture
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage [setting FINISH_INPUT 5_touchup]
set block [ord::get_db_block]

# Fill every gap between cells, taps stay where they are
set fill_cells {}
foreach vt {R L} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$vt
    }
}
remove_fillers
filler_placement $fill_cells
check_placement

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The database and DEF are written before any extraction, which drops the
# router's patches.
save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $flow_dir/6_final.v

# GDS from the kit's cell layouts, cells kept as instances
set script_dir [file dirname [info script]]
set lefs [concat [list $tech_lef] $cell_lefs $ram_lefs]
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds]
exec klayout -zz -r $script_dir/stream_gds.py \
    -rd tech=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join $lefs ,] \
    -rd def_file=$flow_dir/6_final.def \
    -rd gds=[join $gds_files ,] \
    -rd top=[$block getName] \
    -rd out=$flow_dir/6_final.gds >@ stdout 2>@ stderr

# Picture of the placement
exec openroad -python -no_init -exit -threads 1 $script_dir/layout_picture.py \
    $flow_dir/6_final.odb $flow_dir/6_final.png [setting RUN_NAME [file tail $flow_dir]] >@ stdout 2>@ stderr
