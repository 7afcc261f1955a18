# ==============================================================================
# stitch.tcl : scan chains stitched by placement
# ==============================================================================

# Sourced after global placement, or run alone on the placed database
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
    source [file join [file dirname [info script]] corners.tcl]
    open_stage 3_place
    read_constraints
}
set block [ord::get_db_block]
set chain_count 16
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Bit ports keep the escaped name that the netlist gave them
proc port_bit {base index} {
    set block [ord::get_db_block]
    foreach name [list "$base\\\[$index\\\]" "$base\[$index\]"] {
        if {[$block findBTerm $name] ne "NULL"} {
            return $name
        }
    }
    error "stitch: no port $base\[$index\]"
}

proc pin_center {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

proc safe_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name _]
}

# A new port buffer goes next to its pin, inside the core
proc new_port_buffer {port_name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::port_buffer_master "scan_port_[safe_name $port_name]"]
    set core [$block getCoreArea]
    set where [pin_center [$block findBTerm $port_name]]
    if {$where eq {}} {
        set where [list [$core xMin] [$core yMin]]
    }
    lassign $where x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The net behind an input port's buffer; a buffer is added where the port has none
proc port_input_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [[$inst findITerm Y] getNet]
        }
    }
    set buffer [new_port_buffer $port_name]
    set inner [odb::dbNet_create $block "[safe_name $port_name]_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return $inner
}

# The input pin of an output port's buffer, cut from the RTL's tie
proc port_output_pin {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 1} {
        set net [odb::dbNet_create $block "[safe_name $port_name]_port"]
        $bterm connect $net
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] == 1} {
        set inst [[lindex $drivers 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
            $input disconnect
            return $input
        }
    }
    foreach iterm $drivers {
        $iterm disconnect
    }
    set buffer [new_port_buffer $port_name]
    [$buffer findITerm Y] connect $net
    return [$buffer findITerm A]
}

# Scan flops and their places
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set box [$inst getBBox]
        set clock_net [[$inst findITerm CLK] getNet]
        set domain [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
    } elseif {[regexp {^(DFF|SDFL)} $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "stitch: [llength $plain] flops without scan, first [lindex $plain 0]"
}
set total [llength $flops]
if {$total < $chain_count} {
    error "stitch: only $total scan flops"
}

# SE pins already on the scan_en buffer tree stay there
set enable_net [port_input_net scan_en]
set enable_tree {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set enable_tree [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
}

# Chains take their strips in the order of their scan_in pins from west to east
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
    set where [pin_center [$block findBTerm [port_bit scan_in $i]]]
    lappend chains [list $i [expr {$where eq {} ? $i : [lindex $where 0]}]]
}
set chains [lsort -integer -index 0 $chains]
set chains [lsort -real -index 1 $chains]

# Strips of equal count from west to east; each chain runs north on the west half
# of its strip and back south on the east half, so both ends lie at the south edge.
set flops [lsort -integer -index 1 $flops]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# Flops of one clock net follow each other, in the order of their mean height
# and then by height. A hop between two gated clocks has the gates and their
# buffers outside the common clock path, and at FF that needs a hold buffer on
# nearly every such scan input.
proc domain_order {half direction} {
    set members [dict create]
    foreach flop $half {
        dict lappend members [lindex $flop 3] $flop
    }
    set keys {}
    dict for {domain list} $members {
        set sum 0
        foreach flop $list {
            incr sum [lindex $flop 2]
        }
        lappend keys [list $domain [expr {double($sum) / [llength $list]}]]
    }
    set ordered {}
    foreach key [lsort -real $direction -index 1 [lsort -index 0 $keys]] {
        lappend ordered {*}[lsort -integer $direction -index 2 [dict get $members [lindex $key 0]]]
    }
    return $ordered
}

# The block has no synchroniser, so no chain can end on one
set first 0
set report {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k 0]
    set size  [expr {$base + ($k < $extra)}]
    set strip [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size

    set half  [expr {($size + 1) / 2}]
    set north [domain_order [lrange $strip 0 [expr {$half - 1}]] -increasing]
    set south [domain_order [lrange $strip $half end] -decreasing]

    set previous [port_input_net [port_bit scan_in $chain]]
    foreach flop [concat $north $south] {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set enable [$inst findITerm SE]
        if {[$enable getNet] eq "NULL" || ![dict exists $enable_tree [[$enable getNet] getName]]} {
            $enable disconnect
            $enable connect $enable_net
        }
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[safe_name [$inst getName]]_scan"]
            $output connect $previous
        }
    }
    [port_output_pin [port_bit scan_out $chain]] connect $previous
    lappend report [format "%-6d %6d  %s  %s" $chain $size \
        [[lindex $north 0 0] getName] [[lindex [concat $north $south] end 0] getName]]
}

# Ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

if {![info exists flow_dir]} {
    set flow_dir build/flow
}
set handle [open $flow_dir/3_scan_chains.rpt w]
puts $handle [format "%-6s %6s  %s  %s" chain flops first last]
puts $handle [join [lsort -integer -index 0 $report] \n]
close $handle
puts "stitch: $total scan flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}]"

if {$standalone} {
    estimate_parasitics -placement
    repair_design -slew_margin $::slew_margin

    # Buffers on the long port nets can land over the RAM wall, far from any row
    detailed_placement -max_displacement {300 300}
    check_placement
    save_stage 3_scan
}
