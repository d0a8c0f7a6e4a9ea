# Bad floorplan for tests/check_floorplan.tcl: a west histogram macro turned to R0, one cell moved into a
# macro keep-out, and the partition's clock pin moved off the north centre.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match u_engine_length.u_hist_ram.* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set macro $inst
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$macro getBBox]
        $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 1000}]
        break
    }
}
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMin] + 1000}] [expr {[$die yMax] - 384}] [expr {[$die xMin] + 1024}] [$die yMax]
