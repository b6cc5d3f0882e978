# SPARE CELL TRIAL
# A metal-only change on a copy of the grade's routed and filled database: one net of the
# ring node is taken through the ring corner's spare buffer. No cell is added, moved or
# resized and the fill stays, so only the wires of the two nets change. The function is
# unchanged, so equivalence with the synthesized netlist must still hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_trial_start.odb 5_0_trial_start.sdc
source [file join [file dirname [info script]] grt_prepare.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_name spare_ring_0_buf
set report [open $::env(REPORTS_DIR)/spare_trial.txt w]

proc note {text} {
    puts $::report $text
    utl::info FLW 1020 "spare trial: $text"
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set spare [$block findInst $spare_name]
if {$spare eq "NULL"} { utl::error FLW 1021 "spare trial: no $spare_name in the layout" }
set spare_input [$spare findITerm A]
set spare_output [$spare findITerm Y]
if {$spare_input eq "NULL" || $spare_output eq "NULL" || [$spare_output getNet] ne "NULL"} {
    utl::error FLW 1022 "spare trial: $spare_name has no free output or no input A"
}
set tie_net [$spare_input getNet]
lassign [centre [$spare getBBox]] spare_x spare_y

# NET OF THE TRIAL
# The net of one load, a ring node register's D, whose driver and load lie nearest the
# spare, in x plus y. A register's own output also feeds the next scan input, so the net
# is the last one of the register's input logic. ring_clk runs at 10 ns, so the buffer's delay costs no
# setup, and it only adds to hold.
set best {}
set best_distance Inf
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend driver $iterm } else { lappend loads $iterm }
    }
    if {[llength $driver] != 1 || [llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set driver [lindex $driver 0]
    if {![string match u_ring_node.* [[$load getInst] getName]] || [string match spare_* [[$driver getInst] getName]]} continue
    if {![string match SDF* [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "D"} continue
    set distance 0
    foreach iterm [list $driver $load] {
        lassign [centre [[$iterm getInst] getBBox]] x y
        set distance [expr {$distance + abs($x - $spare_x) + abs($y - $spare_y)}]
    }
    if {$distance < $best_distance} {
        set best [list $net $driver $load]
        set best_distance $distance
    }
}
if {$best eq ""} { utl::error FLW 1023 "spare trial: no net of one load into a ring node register's D" }
lassign $best net driver load
note "net [$net getName]: [[$driver getInst] getName]/[[$driver getMTerm] getName] to [[$load getInst] getName]/D,\
 [format %.1f [expr {$best_distance / $dbu}]] um from $spare_name by both ends"

# EDIT
# The spare leaves its tie and buffers the load; its instance and the tie net lose
# dont_touch only as far as the edit needs.
global_route -start_incremental
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$spare_input disconnect
$tie_net setDoNotTouch 1
$spare_input connect $net
set buffered [odb::dbNet_create $block spare_trial_[$net getName]]
$spare_output connect $buffered
$load disconnect
$load connect $buffered
$spare setDoNotTouch 1
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
if {[$tie_net getWire] ne "NULL"} { odb::dbWire_destroy [$tie_net getWire] }
global_route -end_incremental
note "edit: $spare_name/A on [$net getName], $spare_name/Y drives [$buffered getName] to [[$load getInst] getName]/D;\
 the tie net [$tie_net getName] keeps its other loads"

# ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
source [file join [file dirname [info script]] route_markers.tcl]
set markers [route_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
note "route: [$net getName], [$buffered getName] and [$tie_net getName] routed again, $markers routing markers"
close $report
if {$markers} { utl::error FLW 1024 "spare trial: $markers routing markers" }

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
