# ==============================================================================
# setup.tcl : kit views, parasitics and threads for every stage
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set kit_dir      [setting KIT_DIR build/kit]
set flow_dir     [setting FLOW_DIR build/flow]
set platform_dir $kit_dir/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set_thread_count [setting NUM_THREADS 8]

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef]
set ram_lefs  [list $lef_dir/fakeram7_2048x39.lef $lef_dir/fakeram7_256x32.lef]

# Liberty of one corner (SS, TT or FF), RVT and LVT, with the RAM views
proc read_corner_liberty {corner} {
    global lib_dir
    # The kit's SIMPLE views carry timing groups on output pins
    suppress_message STA 1212
    foreach vt {RVT LVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            # The kit ships a second FF SIMPLE_RVT view (250407) under the same
            # library name; the views of 2021 and 2022 are the set in use.
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*] {
                read_liberty $lib
            }
        }
    }
    read_liberty $lib_dir/fakeram7_2048x39.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
}

# Slew margin of every repair_design
# Sign-off judges the 320 ps pin limit on extracted parasitics, while the flow
# repairs on placement or global-route estimates. In r10, pins repaired to just
# under the limit read 325 ps after routing, and a wire buffer that the ECO
# added on global routes gave its load 383.5 ps (20% over the limit), so the
# repairs aim 20% below it.
set slew_margin [setting SLEW_MARGIN_PERCENT 20]

# Layer parasitics of the platform. M8 and M9 get the extraction rules'
# resistance, which the platform leaves out.
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    puts "stage: wrote $flow_dir/$name.odb"
}

proc load_stage {name} {
    global flow_dir
    read_db $flow_dir/$name.odb
}
