# ==============================================================================
# floorplan_broken.tcl : three floorplan faults for the floorplan check
# ==============================================================================

set block [ord::get_db_block]

# A reference RAM turned back to R0, pins away from its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [$inst getOrient] eq "MX"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# The clock pin moved to the north-west corner
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set die [$block getDieArea]
set pin_width [expr {[$clock_box xMax] - [$clock_box xMin]}]
set pin_height [expr {[$clock_box yMax] - [$clock_box yMin]}]
odb::dbBox_destroy $clock_box
odb::dbBox_create [lindex [[$block findBTerm clk] getBPins] 0] [[ord::get_db_tech] findLayer M5] \
    1000 [expr {[$die yMax] - $pin_height}] [expr {1000 + $pin_width}] [$die yMax]

# A row inside the notch
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block ROW_NOTCH $site [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 5000}] R0 HORIZONTAL 10 [$site getWidth]
