source [file join [file dirname [info script]] names.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7
set ring_chain 7

# SCAN FLOPS BY CLOCK DOMAIN
# Registers reached from each clock port through buffers, inverters and clock gates
proc clocked_flops {port} {
    set block [ord::get_db_block]
    set flops {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
            } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $flops
}

set core_flops [clocked_flops clk]
set ring_flops [clocked_flops ring_clk]
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_count }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_count} {
    utl::error FLW 970 "scan: $scan_count scan flops, but [llength $core_flops] on clk and [llength $ring_flops] on ring_clk"
}

# ORDER BY LOCATION
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns of the given width, taken in x order (descending when west is 1), each walked
# up or down in turn
proc serpentine {flops column west} {
    set entries {}
    foreach flop $flops {
        lassign [centre $flop] x y
        lappend entries [list [expr {int($x / $column)}] $y $flop]
    }
    set order {}
    set direction up
    set columns [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]]
    if {$west} { set columns [lreverse $columns] }
    foreach index $columns {
        set members [lsearch -all -inline -index 0 $entries $index]
        set members [lsort -integer -index 1 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $members]
        foreach entry $members { lappend order [lindex $entry 2] }
        set direction [expr {$direction eq "up" ? "down" : "up"}]
    }
    return $order
}

# Each chain runs west through the lower half of its band and back east through the
# upper half, so that it starts and ends near its ports on the east edge.
proc loop_from_east {flops column} {
    set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [centre $flop] 1]}]]
    set half [expr {[llength $sorted] / 2}]
    set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set upper [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [serpentine $lower $column 1] [serpentine $upper $column 0]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column [expr {int(4.0 * $dbu)}]

# Seven bands of equal count from south to north, chain 0 to the south, as the ports are
set by_height [lsort -integer -index 1 [lmap flop $core_flops {list $flop [lindex [centre $flop] 1]}]]
set chains {}
set total [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set band [lmap entry [lrange $by_height $first $last] {lindex $entry 0}]
    dict set chains $chain [loop_from_east $band $column]
}
dict set chains $ring_chain [loop_from_east $ring_flops $column]

# STITCH
# Port buffers stand at the pins. A chain's last QN drives its scan_out, whose tie from
# synthesis is removed.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {name master bterm} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-9s  %s" chain clock length scan_out "first / last flop"]
dict for {chain flops} $chains {
    if {![llength $flops]} { utl::error FLW 971 "scan: chain $chain has no flops" }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 972 "scan: no ports for chain $chain" }

    set input_net [$scan_in getNet]
    if {$input_net eq "NULL"} { set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]; $scan_in connect $input_net }
    set buffer [port_buffer "scan_in_buffer_$chain" $buffer_master $scan_in]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $previous

    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set output_net [$scan_out getNet]
    if {$output_net ne "NULL"} {
        foreach iterm [$output_net getITerms] {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                utl::error FLW 973 "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie"
            }
            odb::dbInst_destroy $tie
        }
    } else {
        set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $scan_out connect $output_net
    }
    set buffer [port_buffer "scan_out_buffer_$chain" $buffer_master $scan_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net

    # Every SDFH stage inverts (QN into SI), so an odd chain returns the complement.
    set length [llength $flops]
    set inverted [expr {$length % 2 ? "inverted" : "true"}]
    set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    puts $report [format "%-6d %-9s %7d  %-9s  %s / %s" $chain $domain $length $inverted \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    foreach flop $flops { puts $order_file "$chain [$flop getName]" }
}
close $report
close $order_file
global_connect
utl::info FLW 974 "scan: [dict size $chains] chains stitched, lengths [lmap {chain flops} $chains {llength $flops}]"
