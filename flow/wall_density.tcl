# ==============================================================================
# wall_density.tcl : placement density along the RAM wall
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [setting DENSITY_STAGE 3_place]
load_stage $stage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set depth [expr {round([setting DENSITY_DEPTH_UM 20] * $dbu)}]

# Line RAMs of the wall, west to east
set walls {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set box [$inst getBBox]
        lappend walls [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
    }
}
if {[llength $walls] != 12} {
    error "wall_density: [llength $walls] line RAMs in $stage, expected 12"
}
set walls [lsort -integer -index 0 $walls]
set wall_bottom [lindex [lsort -integer -index 2 $walls] 0 2]

# Cell and row area in a window
proc window_density {x0 x1 y0 y1} {
    set block [ord::get_db_block]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set width  [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$width > 0 && $height > 0} {
            set cells [expr {$cells + double($width) * $height}]
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width  [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$width > 0 && $height > 0} {
            set rows [expr {$rows + double($width) * $height}]
        }
    }
    if {$rows == 0} {
        error "wall_density: no rows in the window $x0 $y0 $x1 $y1"
    }
    return [list [expr {100.0 * $cells / $rows}] [expr {$rows / $::dbu / $::dbu}]]
}

set report [setting DENSITY_REPORT $flow_dir/${stage}_wall_density.rpt]
set handle [open $report w]
puts $handle [format "# %s: cell area over row area in the %g um under the wall, by RAM" $stage [expr {$depth / double($dbu)}]]
puts $handle [format "%-40s %10s %10s %10s" ram x_um density_pct rows_um2]
foreach wall $walls {
    lassign $wall x0 x1 y name
    lassign [window_density $x0 $x1 [expr {$wall_bottom - $depth}] $wall_bottom] density rows
    puts $handle [format "%-40s %10.1f %10.1f %10.0f" $name [expr {$x0 / double($dbu)}] $density $rows]
}
set first [lindex $walls 0 0]
set last  [lindex $walls end 1]
lassign [window_density $first $last [expr {$wall_bottom - $depth}] $wall_bottom] density rows
puts $handle [format "%-40s %10s %10.1f %10.0f" "whole wall" "" $density $rows]
set core [$block getCoreArea]
lassign [window_density [$core xMin] [$core xMax] [$core yMin] [$core yMax]] density rows
puts $handle [format "%-40s %10s %10.1f %10.0f" "every row of the core" "" $density $rows]
close $handle
puts [exec cat $report]
