# ==============================================================================
# views_database.tcl : final database with bus ports for hand-off
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set views_dir [setting VIEWS_DIR build/views]

load_stage 6_final
set block [ord::get_db_block]

# Bus ports
# Synthesis splits every bus port into escaped scalars (\scan_in[0] ), which
# neither a chip netlist built from the RTL nor a reader of the timing model can
# bind. Renamed to plain bus members, as the GDS labels read, the bits form buses
# in every view written from this copy.
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(\w+)\\\[(\d+)\\\]$} $name -> bus bit]} {
        continue
    }
    set net [$bterm getNet]
    if {[$net getName] eq $name} {
        $net rename "$bus\[$bit\]"
    }
    $bterm rename "$bus\[$bit\]"
    incr renamed
}
puts "views_database: $renamed port bits renamed"

write_db $views_dir/work/tms.odb
