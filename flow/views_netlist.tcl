# ==============================================================================
# views_netlist.tcl : final netlist with and without supplies
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set views_dir [setting VIEWS_DIR build/views]

read_db $views_dir/work/tms.odb

# Logic cells only, for simulation and timing
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $views_dir/tms.v

# Every cell with its supply pins, taps and fill included, for LVS
write_verilog -include_pwr_gnd $views_dir/tms_pg.v
