# Lane regions off after global placement
# The regions keep each lane's cells in its own half while the placer spreads them. Repair buffers and the
# tree's cells join no group, and legalising would push them out of a region, far from their nets, so the
# regions are removed before repair and detailed placement.
source $::env(XCT_FLOW_DIR)/xct_geom.tcl

if {[::xct::lane_fences]} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {![string match xct_lane* [$group getName]]} continue
        foreach inst [$group getInsts] { $group removeInst $inst }
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} { odb::dbRegion_destroy $region }
    }
    puts "gpl_post.tcl: lane regions removed after global placement"
}
