set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ROWS
# A 1 um halo toward the macros leaves 15 um rows in the bank channels. Slivers under
# 5 um (at the row ends, behind the outer macros) would only hold stray logic.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 5.0

# TAPS
# A tap at both ends of every row piece and at most 40 um apart in between keeps
# every cell within 20 um of a tap in its own row. The stock tapcell skips pieces
# under 14 um beside macros, which are exactly the channel rows.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set most_apart [expr {int(40.0 * $dbu)}]

set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set first [$box xMin]
    set last [expr {[$box xMax] - $tap_width}]
    set gaps [expr {max(1, int(ceil(($last - $first) / double($most_apart))))}]
    set places {}
    for {set i 0} {$i <= $gaps} {incr i} {
        set x [expr {$first + int(round(($last - $first) * $i / double($gaps) / $site_width)) * $site_width}]
        if {[lsearch -exact $places $x] < 0} { lappend places $x }
    }
    foreach x $places {
        set tap [odb::dbInst_create $block $tap_master "TAP_$count"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus FIRM
        incr count
    }
}
utl::info FLW 930 "taps: $count in [llength [$block getRows]] row pieces"
