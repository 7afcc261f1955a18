# ==============================================================================
# weak_leaf.tcl : one clock leaf buffer swapped for a weak cell
# ==============================================================================

set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        $inst swapMaster $weak
        puts "weak_leaf: [$inst getName] is now [$weak getName]"
        break
    }
}
