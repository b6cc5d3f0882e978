source [file join [file dirname [info script]] names.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} { utl::error FLW 940 "scan: no scan_en port" }
set scan_enable [$scan_port getNet]

# SWAP
# Each flop becomes the scan flop of the same edge, drive and Vt, which keeps the QN pin.
# SI takes the flop's own QN until the chains are stitched by location after global
# placement, so that no tie net with thousands of loads is buffered in the meantime.
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    set name [$inst getName]
    if {[string match $::synchronizer_pattern $name]} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFF(H|L)QNx([0-9]+)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        lappend refused "$name ($master)"
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        lappend refused "$name ($master)"
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} { [$flop findITerm $pin] connect [dict get $nets $pin] }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

if {[llength $refused]} {
    utl::error FLW 941 "scan: [llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
}
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name [lsort $kept] { puts $report "  $name" }
close $report
utl::info FLW 942 "scan: $swapped flops swapped to scan flops, [llength $kept] synchronizer stages kept"
