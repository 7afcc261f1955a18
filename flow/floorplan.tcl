# ==============================================================================
# floorplan.tcl : L-shaped outline sized from measured area
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_scan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Bounding box 1.6:1, the north-east third of width and height notched out.
# The core is inset by the margin from every edge of the L, so its area is
# (W - 2m)(H - 2m) - WH/9.
set utilization [setting CORE_UTILIZATION 0.48]
set aspect      1.6
set margin      1.08
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$aspect * 8.0 / 9.0}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set height_by_area [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# The west two thirds must hold the wall of six RAM pairs with 4 um to spare
set ram_width   20.33
set channel     6.0
set pair_width  [expr {2 * $ram_width + $channel}]
set wall_width  [expr {6 * $pair_width}]
set height_by_wall [expr {1.5 * ($wall_width + 4.0) / $aspect}]

# Height in steps of three rows, width in steps of three sites, so that the
# notch corner lands on the row and site grid
set height [expr {max($height_by_area, $height_by_wall)}]
set height [expr {ceil($height / 0.81 - 1e-6) * 0.81}]
set width  [expr {ceil($aspect * $height / 0.162 - 1e-6) * 0.162}]
if {[setting OUTLINE ""] ne ""} {
    lassign [setting OUTLINE ""] width height
}
set notch_x [expr {$width * 2.0 / 3.0}]
set notch_y [expr {$height * 2.0 / 3.0}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core needed %.1f um2" $cell_area $macro_area $core_needed]
puts [format "floorplan: height by area %.2f um, by wall %.2f um" $height_by_area $height_by_wall]
puts [format "floorplan: outline %.3f x %.3f um, notch %.3f x %.3f um" $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]

set die_outline [list \
    0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core_outline [list \
    $margin $margin \
    [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "floorplan: L-shaped core %.1f um2, utilization %.1f%%" $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 2_2_floorplan
