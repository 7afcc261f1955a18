# ==============================================================================
# synth.tcl : RTL to RVT and LVT gates at the SS corner
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set kit_dir     [setting KIT_DIR build/kit]
set out_dir     [setting FLOW_DIR build/flow]
set design_json [setting DESIGN_JSON design.json]
set period_ps   [setting CLOCK_PERIOD_PS 1176]
set lib_dir     $kit_dir/asap7/lib/NLDM
file mkdir $out_dir

# Design file list
set handle [open $design_json r]
set design [read $handle]
close $handle
if {![regexp {"top"\s*:\s*"([^"]+)"} $design -> top]} {
    error "synth: no top in $design_json"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
    error "synth: no files in $design_json"
}
set files [regsub -all {"} [regexp -all -inline {"[^"]+"} $file_list] {}]
set include_args {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> inc_list]} {
    foreach dir [regsub -all {"} [regexp -all -inline {"[^"]+"} $inc_list] {}] {
        lappend include_args -I $dir
    }
}

# SS views, RVT and LVT only
set libs {}
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set macro_libs [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_256x32.lib]

# ABC reads Liberty uncompressed
set lib_copy_dir $out_dir/lib
file mkdir $lib_copy_dir
set map_libs {}
foreach lib $libs {
    set name [file tail [file rootname $lib]]
    if {[file extension $lib] ne ".gz"} {
        set name [file tail $lib]
    }
    set target $lib_copy_dir/$name
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $target
    } else {
        file copy -force $lib $target
    }
    lappend map_libs $target
}

# No SDF*, ICG* or weak cells from mapping. DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}

# Read, without the assertions, which belong to simulation
foreach lib [concat $map_libs $macro_libs] {
    yosys read_liberty -lib $lib
}
# A trial at another search range overrides the top's parameter
set parameter_args {}
if {[info exists ::env(TRIAL_SEARCH_X)]} {
    lappend parameter_args -G SEARCH_X=$::env(TRIAL_SEARCH_X)
}
yosys read_slang --keep-hierarchy --ignore-assertions --top $top {*}$parameter_args {*}$include_args {*}$files
yosys hierarchy -check -top $top

yosys design -save rtl

# The RTL goes to generic gates without word-level optimisation, and ABC does
# the logic. With synth's coarse steps and opt -full ahead of mapping, the
# registers came out re-encoded, and sign-off's RTL comparison could pair only
# 1,000 of 8,800 of them; this netlist is also 4% smaller.
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
proc map_design {flat} {
    global liberty_args dont_use_args period_ps constraint_file
    yosys proc
    if {$flat} {
        yosys flatten
    }
    yosys opt_clean
    yosys memory_collect
    yosys memory_map
    yosys techmap
    yosys opt_clean

    # Register names follow their output bits
    yosys splitnets
    yosys rename -wire t:\$_*DFF*
    yosys dfflibmap {*}$liberty_args {*}$dont_use_args
    yosys opt

    # Delay-driven mapping at the clock period
    yosys abc -D $period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
    yosys opt_clean
}

# Flat netlist
# It is mapped first. ABC runs as a process that Yosys keeps for later calls,
# and after the unit pass's calls the flat mapping differed from run to run
# (four clean runs, four netlists); mapped first it repeated exactly.
map_design 1
yosys flatten
yosys opt_clean -purge
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys splitnets
yosys insbuf -buf BUFx2_ASAP7_75t_R A Y
yosys opt_clean -purge
yosys check
yosys tee -o $out_dir/1_synth_flat.rpt stat {*}$liberty_args
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Hierarchy kept, for the unit report only
yosys design -load rtl
map_design 0

# Cells by unit, summed over each unit's own modules before flattening
yosys tee -q -o $out_dir/1_synth_stat.rpt stat -top $top {*}$liberty_args
set handle [open $out_dir/1_synth_stat.rpt r]
set unit_cells [dict create]
set unit_area  [dict create]
set unit_name  $top
while {[gets $handle line] >= 0} {
    if {[string match "=== design hierarchy ===*" $line]} {
        break
    }
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        set unit_name $top
        regexp [format {^[^$]+\$%s\.([^.]+)} $top] $module -> unit_name
        continue
    }
    if {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\S+)$} $line -> count area cell]} {
        dict incr unit_cells $unit_name $count
        if {![dict exists $unit_area $unit_name]} {
            dict set unit_area $unit_name 0.0
        }
        dict set unit_area $unit_name [expr {[dict get $unit_area $unit_name] + $area}]
    }
}
close $handle
set handle [open $out_dir/1_synth_units.rpt w]
puts $handle [format "%-24s %10s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit_name [lsort [dict keys $unit_cells]] {
    set count [dict get $unit_cells $unit_name]
    set area [dict get $unit_area $unit_name]
    puts $handle [format "%-24s %10d %12.1f" $unit_name $count $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
}
puts $handle [format "%-24s %10d %12.1f" total $total_cells $total_area]
close $handle

