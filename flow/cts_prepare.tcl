# Fences and soft blockages off before the clock tree (PRE_CTS_TCL)
#
# They have placed the logic. Left in place, they keep the tree builder's
# buffers off the channels and the pin strips, and it then balanced clk only
# to within 2 ns; without them it held the skew to 56 ps.

set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
