# ==============================================================================
# scan.tcl : swap every flop for its scan twin
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
}
read_corner_liberty SS
read_verilog $flow_dir/1_synth.v
link_design tms

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# DFFHQNx<n> becomes SDFHx<n> of the same drive and threshold, under the same
# name. SE joins scan_en, and SI stays open until the chains are stitched by
# placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Every register must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "scan: plain register [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain > 0} {
    error "scan: $plain registers without a scan twin"
}
puts "scan: $swapped flops swapped to SDFH"

save_stage 2_1_scan
