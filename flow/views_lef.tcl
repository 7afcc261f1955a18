# ==============================================================================
# views_lef.tcl : LEF abstract of the final block
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set views_dir [setting VIEWS_DIR build/views]
set lef_file  $views_dir/tms.lef

read_db $views_dir/work/tms.odb
set block [ord::get_db_block]
write_abstract_lef -bloat_occupied_layers $lef_file

# ------------------------------------------------------------------------------
# L-shaped obstructions
# ------------------------------------------------------------------------------
# LEF has no polygon outline, so SIZE stays the bounding box, which keeps the
# chip's cells out of the notch. The writer obstructs the whole box on every
# layer, and each obstruction is cut back to the two rectangles of the L, so the
# chip can route over the notch. The kit's technology LEF has no OVERLAP layer
# that could carry the L itself.
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point x] [$point y]]
}
set corners [lsort -unique $corners]
if {[llength $corners] != 6 || [list $width $height] in $corners} {
    error "views_lef: the die is not an L notched in the north-east: $corners"
}
foreach corner $corners {
    lassign $corner x y
    if {$x > [$die xMin] && $x < $width && $y > [$die yMin] && $y < $height} {
        lassign $corner notch_x notch_y
    }
}

proc um {value} {
    return [string trimright [string trimright [format %.4f [ord::dbu_to_microns $value]] 0] .]
}
set box   [lmap value [list 0 0 [um $width] [um $height]] {expr {double($value)}}]
set south [list 0 0 [um $width] [um $notch_y]]
set west  [list 0 [um $notch_y] [um $notch_x] [um $height]]

set handle [open $lef_file r]
set lines [split [read $handle] \n]
close $handle
set edited {}
set in_obstructions 0
set layers 0
set cut 0
foreach line $lines {
    if {[regexp {^  OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER } $line]} {
        incr layers
    } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
        if {[lmap value [list $x0 $y0 $x1 $y1] {expr {double($value)}}] eq $box} {
            lappend edited "${indent}RECT  $south ;" "${indent}RECT  $west ;"
            incr cut
            continue
        }
    }
    lappend edited $line
}
if {$layers == 0 || $cut != $layers} {
    error "views_lef: $cut of $layers obstruction layers cover the bounding box"
}
set handle [open $lef_file w]
puts -nonewline $handle [join $edited \n]
close $handle
puts [format "views_lef: %s, %d layers cut to the L, notch %s x %s um" \
    $lef_file $cut [um [expr {$width - $notch_x}]] [um [expr {$height - $notch_y}]]]
