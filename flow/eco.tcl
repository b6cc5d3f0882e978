source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] grt_prepare.tcl]
source $::env(ECO_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco.txt w]

proc note {text} {
    puts $::report $text
    utl::info FLW 900 "eco: $text"
}

# Layout names escape the brackets of the netlist's names
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} { utl::error FLW 901 "eco: no instance $name in the released layout" }
    return $inst
}

# RELEASED LAYOUT
# Every cell but the fill is frozen: it keeps its place, master and pins, and the
# repair below may add to its nets but never resizes or moves it.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
remove_fillers
set released [$block getInsts]
set released_status {}
foreach inst $released {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set released_nets {}
foreach net [$block getNets] { dict set released_nets [$net getName] 1 }
note "released layout: [llength $released] cells, $fillers fill and decap cells removed"

global_route -start_incremental

# NETS OF THE PATCH
set nets {}
foreach name $eco_nets {
    dict set nets $name [odb::dbNet_create $block $name]
}
foreach source $eco_sources {
    lassign $source net kind object pin
    switch $kind {
        register - instance { set layout_net [[[find_inst $object] findITerm $pin] getNet] }
        port { set layout_net [[$block findBTerm $object] getNet] }
        default { utl::error FLW 902 "eco: cone input $net of kind $kind" }
    }
    if {$layout_net eq "NULL"} { utl::error FLW 903 "eco: $object/$pin has no net in the released layout" }
    dict set nets $net $layout_net
}

proc eco_net {name} {
    if {![dict exists $::nets $name]} { utl::error FLW 904 "eco: net $name is not in the patch" }
    return [dict get $::nets $name]
}

# REGISTERS
# Scan flops of the same drive and Vt, as the floorplan's swap makes them
set added {}
set registers {}
foreach register $eco_registers {
    lassign $register name master clock d qn
    if {![regexp {^DFF(H|L)QNx([0-9]+)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        utl::error FLW 905 "eco: register $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] [layout_name $name]]
    [$flop findITerm D] connect [eco_net $d]
    [$flop findITerm QN] connect [eco_net $qn]
    lappend registers $flop
    lappend added $flop
}

# GATES
foreach gate $eco_gates {
    lassign $gate name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend added $inst
}
note "patch: [llength $registers] registers and [llength $eco_gates] gates from the patched netlist"

# READ DATA OF 0x2C
# The released read mux returns 0 at 0x2C, so the patched read data is the released one
# ORed with the register where the access is a read or write of 0x2C. The term carries
# the access valid (core reset, synchronized request, no acknowledge yet) as the read
# data register's enable does.
proc qn_net {name} { return [[[find_inst $name] findITerm QN] getNet] }

proc add_gate {master name connections} {
    set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster $master] $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::nets $name $net
    return $net
}

# Each QN reads the complement: the address 0x2C is 101100.
set address {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend address [qn_net "u_handshake.acc_addr\[$bit\]\$_DFFE_PP_"]
}
set reset_qn       [qn_net "u_core_reset_sync.reset_n\$_DFF_P_"]
set request_qn     [qn_net "u_handshake.u_request_sync.q\$_DFF_P_"]
set acknowledge_qn [qn_net "u_handshake.acknowledge\$_SDFFE_PP0P_"]

set high_ones [new_net eco_read_high_ones]
set low_ones  [new_net eco_read_low_ones]
set zeros     [new_net eco_read_zeros]
set select    [new_net eco_read_select]
set select_n  [new_net eco_read_select_n]
add_gate NOR3x1_ASAP7_75t_L eco_read_g0 [list A $reset_qn B $request_qn C [lindex $address 5] Y $high_ones]
add_gate NOR2x1_ASAP7_75t_L eco_read_g1 [list A [lindex $address 3] B [lindex $address 2] Y $low_ones]
add_gate AND4x1_ASAP7_75t_L eco_read_g2 [list A $acknowledge_qn B [lindex $address 4] C [lindex $address 1] D [lindex $address 0] Y $zeros]
add_gate AND3x1_ASAP7_75t_L eco_read_g3 [list A $high_ones B $low_ones C $zeros Y $select]
add_gate INVx2_ASAP7_75t_L eco_read_g4 [list A $select Y $select_n]

set fields {}
for {set bit 0} {$bit < 8} {incr bit} { dict set fields $bit "u_err_log.row_field\[$bit\]\$_SDFFE_PP0P_" }
for {set bit 0} {$bit < 4} {incr bit} { dict set fields [expr {$bit + 8}] "u_err_log.bank_field\[$bit\]\$_SDFFE_PP0P_" }
dict set fields 14 "u_err_log.more\$_SDFFE_PP0P_"
dict set fields 15 "u_err_log.valid\$_SDFFE_PP0P_"

dict for {bit field} $fields {
    set read_flop [find_inst "u_handshake.read_data\[$bit\]\$_DFFE_PP_"]
    set d_pin [$read_flop findITerm D]
    set released_d [$d_pin getNet]
    set term [new_net eco_read_term_$bit]
    set spliced [new_net eco_read_d_$bit]
    add_gate NOR2x1_ASAP7_75t_L eco_read_and_$bit [list A $select_n B [qn_net $field] Y $term]
    add_gate OR2x2_ASAP7_75t_L eco_read_or_$bit [list A $released_d B $term Y $spliced]
    $d_pin disconnect
    $d_pin connect $spliced
}
note "read data: [dict size $fields] bits of u_handshake.read_data spliced through OR gates at their D pins"

# TAPS
# A released register that feeds the patch drives one buffer beside it, and the buffer
# drives the patch, so the released net gains one load and no long wire.
set tapped {}
foreach source $eco_sources {
    lassign $source net kind object pin
    if {$kind eq "register"} { dict set tapped [[[find_inst $object] findITerm $pin] getNet] $object }
}
foreach net [list {*}$address $reset_qn $request_qn $acknowledge_qn] {
    dict set tapped $net [[[$net getFirstOutput] getInst] getName]
}
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
set is_added {}
foreach inst $added { dict set is_added [$inst getName] 1 }
set taps {}
dict for {net object} $tapped {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $is_added [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    set index [llength $taps]
    set tap_net [new_net eco_tap_net_$index]
    set tap [add_gate BUFx2_ASAP7_75t_L eco_tap_$index [list A $net Y $tap_net]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend taps $tap
}
note "taps: [llength $taps] released registers feed the patch through a buffer of their own"

# PLACEMENT
# Each new cell starts at the mean of the released pins it connects to, else of its new
# neighbours, and the legalizer then moves only the new cells.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new {}
foreach inst $added { dict set is_new [$inst getName] 1 }
set anchors {}
set neighbours {}
foreach inst $added {
    set fixed_points {}
    set new_points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $is_new [$peer getName]]} {
                lappend new_points $peer
            } else {
                lappend fixed_points [centre_of $peer]
            }
        }
    }
    dict set anchors [$inst getName] $fixed_points
    dict set neighbours [$inst getName] $new_points
}

set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set position {}
foreach inst $added { dict set position [$inst getName] $centre }
set is_tap {}
foreach tap $taps {
    set driver [[[$tap findITerm A] getNet] getFirstOutput]
    dict set position [$tap getName] [centre_of [$driver getInst]]
    dict set is_tap [$tap getName] 1
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set name [$inst getName]
        if {[dict exists $is_tap $name]} continue
        set points [dict get $anchors $name]
        foreach peer [dict get $neighbours $name] { lappend points [dict get $position [$peer getName]] }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# CLOCK
# New registers join the ungated leaf of the core tree whose driver is nearest, at most
# four to a leaf, so that no released leaf gains much load. Only leaves that clock
# registers alone are taken: a leaf that feeds clock gates or SRAMs is balanced to reach
# them early.
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]]} continue
    set driver ""
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set registers_only 0
        }
    }
    if {$driver ne "" && $registers_only} { lappend leaves [list $net [centre_of $driver]] }
}
if {![llength $leaves]} { utl::error FLW 906 "eco: no leaf of the clk tree" }
set leaf_use {}
foreach flop $registers {
    lassign [centre_of $flop] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net point
        if {[dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= 4} continue
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$flop findITerm CLK] connect $best
    dict incr leaf_use [$best getName]
}
note "clock: [llength $registers] registers on [dict size $leaf_use] leaves of the clk tree"

# LEGAL PLACES
detailed_placement
foreach inst $added { $inst setPlacementStatus PLACED }
set moved 0
foreach inst $released {
    if {[$inst getPlacementStatus] ne "LOCKED"} { incr moved }
}
if {$moved} { utl::error FLW 907 "eco: $moved released cells lost their locked placement" }
check_placement -verbose

# SCAN
# Each new register takes the scan enable of the nearest released scan flop, a leaf of the
# enable's buffer tree.
set scan_flops {}
foreach inst $released {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops [list $inst [centre_of $inst]] }
}
foreach flop $registers {
    lassign [centre_of $flop] x y
    set best ""
    set best_distance 0
    foreach entry $scan_flops {
        lassign $entry other point
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
}

# The new registers form one segment, walked by location, that goes in front of the
# scan output buffer of the core chain whose last flop lies nearest to them.
set column [expr {int(4.0 * $dbu)}]
set entries {}
foreach flop $registers {
    lassign [centre_of $flop] x y
    lappend entries [list [expr {int($x / $column)}] $y $flop]
}
set segment {}
set direction -increasing
foreach index [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]] {
    foreach entry [lsort -real -index 1 $direction [lsearch -all -inline -index 0 $entries $index]] {
        lappend segment [lindex $entry 2]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
}

lassign [centre_of [lindex $segment 0]] first_x first_y
set chain ""
set chain_distance 0
for {set index 0} {$index < 7} {incr index} {
    set tail [[$block findInst "scan_out_buffer_$index"] findITerm A]
    set last_flop ""
    foreach iterm [[$tail getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set last_flop [$iterm getInst] }
    }
    lassign [centre_of $last_flop] x y
    set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
    if {$chain eq "" || $distance < $chain_distance} {
        set chain $index
        set chain_distance $distance
    }
}
set tail [[$block findInst "scan_out_buffer_$chain"] findITerm A]
set previous [$tail getNet]
foreach flop $segment {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
}
$tail disconnect
$tail connect $previous
note "scan: [llength $segment] registers appended to chain $chain, ahead of its scan output buffer"

# The released chain report and order, with the segment at the end of its chain
set channel [open $::env(ECO_SCAN_ORDER)]
set order_lines [split [string trimright [read $channel]] \n]
close $channel
set chain_flops {}
foreach line $order_lines {
    if {[regexp {^([0-9]+) (.*)$} $line -> index name] && $index == $chain} { lappend chain_flops $name }
}
foreach flop $segment {
    lappend order_lines "$chain [$flop getName]"
    lappend chain_flops [$flop getName]
}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
set sorted {}
for {set index 0} {$index < 8} {incr index} {
    foreach line $order_lines {
        if {[regexp {^([0-9]+) } $line -> line_chain] && $line_chain == $index} { lappend sorted $line }
    }
}
puts $channel [join $sorted \n]
close $channel

set leaf_nets {}
foreach name $chain_flops { dict set leaf_nets [[[$block findInst $name] findITerm CLK] getNet] 1 }
set channel [open $::env(ECO_SCAN_REPORT)]
set report_lines [split [string trimright [read $channel]] \n]
close $channel
set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $report_lines {
    if {[regexp {^([0-9]+) } $line -> index] && $index == $chain} {
        set length [llength $chain_flops]
        set line [format "%-6d %-9s %7d %7d  %-9s  %s / %s" $chain clk $length [dict size $leaf_nets] \
            [expr {$length % 2 ? "inverted" : "true"}] [lindex $chain_flops 0] [lindex $chain_flops end]]
    }
    puts $channel $line
}
close $channel
global_connect

# REPAIR
# Only the nets of the patch and the cells it added may change: released cells are
# held, and so are the released nets that the patch does not reach.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {![dict exists $touched [$net getName]]} { lappend held_nets [$net getName] }
}
set_dont_touch [get_cells [lmap inst $released {$inst getName}]]
set_dont_touch [get_nets $held_nets]
note "repair: [dict size $touched] nets touched by the patch, [llength $held_nets] released nets held"

global_route -end_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
foreach inst $released {
    if {[$inst getPlacementStatus] ne "LOCKED"} { utl::error FLW 908 "eco: released cell [$inst getName] was unlocked" }
}
check_placement -verbose

set cells_after 0
foreach inst [$block getInsts] { incr cells_after }
note "cells: [expr {$cells_after - [llength $released]}] added in all, [llength $added] by the patch"

# ROUTE
# Wires of the nets whose pins changed are removed, so that both routers route them again.
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $released_nets [$net getName]]} continue
    if {[lsearch -exact $rerouted [$net getName]] < 0} { lappend rerouted [$net getName] }
}
note "route: [llength $rerouted] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $released { $inst setPlacementStatus [dict get $released_status [$inst getName]] }
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
