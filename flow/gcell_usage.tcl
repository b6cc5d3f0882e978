foreach variable {ODB_FILE USAGE_FILE} {
    if {![info exists ::env($variable)]} { utl::error FLW 1210 "gcell usage: $variable is not set" }
}
if {![file isfile $::env(ODB_FILE)]} { utl::error FLW 1211 "gcell usage: no database $::env(ODB_FILE)" }
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { utl::error FLW 1212 "gcell usage: $::env(ODB_FILE) holds no gcell grid" }
set xs [$grid getGridX]
set ys [$grid getGridY]

# Routing layers that have capacity in some gcell
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set capacity 0
    for {set j 0} {$j < [llength $ys]} {incr j 7} {
        for {set i 0} {$i < [llength $xs]} {incr i 7} { set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}] }
    }
    if {$capacity > 0} { lappend layers $layer }
}
if {![llength $layers]} { utl::error FLW 1213 "gcell usage: no layer has capacity" }

# One line a gcell: indices, then capacity and usage of each layer
set out [open $::env(USAGE_FILE) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
puts $out "x $xs"
puts $out "y $ys"
puts $out "layers [lmap layer $layers {list [$layer getName] [$layer getDirection]}]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set used 0
for {set j 0} {$j < [llength $ys]} {incr j} {
    for {set i 0} {$i < [llength $xs]} {incr i} {
        set line "g $i $j"
        foreach layer $layers {
            set usage [$grid getUsage $layer $i $j]
            append line " [expr {int([$grid getCapacity $layer $i $j])}] [expr {int($usage)}]"
            if {$usage > 0} { set used 1 }
        }
        puts $out $line
    }
}
close $out
if {!$used} { utl::error FLW 1214 "gcell usage: the grid holds no usage, so $::env(ODB_FILE) keeps no global route" }
utl::info FLW 1215 "gcell usage: [llength $xs] x [llength $ys] gcells, [llength $layers] layers, written to $::env(USAGE_FILE)"
