# ==============================================================================
# check_clock_slew.tcl : clock-tree slew at every corner of one mode
# ==============================================================================

set corner_views {slow SS typical TT fast FF}
source [file join [file dirname [info script]] .. flow corners.tcl]

set mode     [setting MODE func]
set mode_sdc [setting MODE_SDC constraints/tms_$mode.sdc]
set spef     [setting SPEF $flow_dir/6_final.spef]
set case     [setting CASE ""]

open_stage [setting STAGE 6_final]
set block [ord::get_db_block]

# A case edits the database before it is measured
if {$case ne ""} {
    source $case
}

# Parasitics of the final layout, extracted once for every mode
if {![file exists $spef] || $case ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    if {$case ne ""} {
        set spef [file rootname $spef]_case.spef
    }
    write_spef $spef
}
foreach corner [dict keys $corner_views] {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# The limit is the SDC's clock-path transition where it sets one, else the
# specification's 60 ps
set limit 60.0
set handle [open $mode_sdc r]
set text [read $handle]
close $handle
# Without a clock-path limit in the SDC the 60 ps bar of sign-off holds, at
# the typical corner; the other corners are reported. A limit in the SDC
# holds at every corner.
set judged {typical}
foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
        set limit [expr {min($limit, $value)}]
        set judged [dict keys $corner_views]
    }
}

# Pins of the tree: every pin on a net that the clock reaches through buffers,
# inverters and clock gates, down to the register and RAM clock pins
set pins {}
set seen {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Slew of each pin at each corner
set failures 0
foreach corner [dict keys $corner_views] {
    set scene [list [sta::find_scene $corner]]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "clock_slew: no pin $name in the timing graph"
        }
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scene max 0 3]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
                if {$slew > $limit} {
                    incr over
                    if {$over <= 10} {
                        puts [format "clock_slew: %s %s %s %s %.1f ps" $mode $corner $name $edge $slew]
                    }
                }
            }
        }
    }
    set verdict [expr {$corner in $judged ? "judged" : "reported"}]
    puts [format "clock_slew: %s %-7s %6d pins, worst %.1f ps at %s, %d over %.0f ps, %s" \
        $mode $corner [llength $pins] $worst $worst_pin $over $limit $verdict]
    if {$corner in $judged} {
        incr failures $over
    }
}

if {$failures > 0} {
    puts "CLOCK SLEW FAIL: $failures pin edges over $limit ps in mode $mode"
    exit 1
}
puts "CLOCK SLEW PASS: mode $mode, every clock pin within $limit ps at [join $judged {, }]"
