# Global placement hook of the map region trial (design review, C1): the delay cells barred
# as in every run, then an inclusive region, TRE_MAP_REGION (x1 y1 x2 y2 in um), that holds
# every register of the map. Other cells may stand in it too.
source [file join [file dirname [info script]] bar_delay_cells.tcl]

if {![info exists ::env(TRE_MAP_REGION)] || [llength $::env(TRE_MAP_REGION)] != 4} {
    utl::error FLW 1310 "map region: TRE_MAP_REGION must give x1 y1 x2 y2"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[$block findRegion map_region] ni {NULL ""}} {
    utl::error FLW 1311 "map region: the database already has a region map_region"
}
lassign $::env(TRE_MAP_REGION) x1 y1 x2 y2
set region [odb::dbRegion_create $block map_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                          [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
set group [odb::dbGroup_create $region map_group]
set count 0
foreach inst [$block getInsts] {
    if {[string match {u_map.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        $group addInst $inst
        incr count
    }
}
if {!$count} { utl::error FLW 1312 "map region: no register of u_map" }
utl::info FLW 1313 "map region: $count registers of u_map in ($x1 $y1) ($x2 $y2) um"
