# ==============================================================================
# pdn.tcl : rails, M5/M6 mesh, M8/M9 straps and pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_4_pins

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M1 and M2 rails on every row, M5 and M6 straps over logic and RAMs alike,
# M8 and M9 straps on top with the block's supply pins on M9. pdngen stacks no
# via from M6 to M8 without straps on M7, so M7 gets narrow ones under M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays from M6 to M7 and from M8 to M9 break the deck's cut
# spacing, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# RAMs
# ------------------------------------------------------------------------------
# The RAM supply pins are M4 bars across the whole macro, joined to the M5
# straps that pass over it.
define_pdn_grid -macro -name rams -cells {fakeram7_2048x39 fakeram7_256x32} \
    -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

save_stage 2_5_pdn
