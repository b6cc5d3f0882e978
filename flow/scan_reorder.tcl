# SCAN ORDER BY CLOCK LEAF
# Chains were stitched by location before the tree existed. Two neighbours in a chain
# on different leaves of the tree share only the trunk, and the derates on the rest of
# both branches cost hold padding on the direct QN to SI path. Each chain keeps its
# flops and its length, and its flops are taken leaf by leaf: the leaves in the order
# in which the chain first met them, the flops of a leaf in chain order.
set block [ord::get_db_block]

proc is_repeater {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan input and the scan output port that a net reaches through buffers
proc scan_loads {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $iterm
            } elseif {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $flops $ports]
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        lassign [scan_loads $net] inputs ports
        if {[llength $inputs] == 1} {
            set si [lindex $inputs 0]
            if {![llength $flops]} { set head [$si getNet] }
            set flop [$si getInst]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        } elseif {![llength $inputs] && [llength $ports] == 1 && [[lindex $ports 0] getName] eq "scan_out\[$chain\]"} {
            break
        } else {
            utl::error FLW 975 "scan: chain $chain breaks after [llength $flops] flops"
        }
    }
    set tail [[$block findInst "scan_out_buffer_$chain"] findITerm A]

    # Leaves in first-met order, flops of a leaf in chain order
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves]]

    foreach flop $flops { [$flop findITerm SI] disconnect }
    set previous $head
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    dict set chains $chain [list $order [dict size $leaves]]
}

# Buffers that fed the old order and now drive nothing. Spare buffers also drive nothing,
# and are kept by their dont_touch.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set found 1
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %7s  %-9s  %s" chain clock length leaves scan_out "first / last flop"]
dict for {chain entry} $chains {
    lassign $entry order leaves
    set length [llength $order]
    puts $report [format "%-6d %-9s %7d %7d  %-9s  %s / %s" $chain [expr {$chain == 7 ? "ring_clk" : "clk"}] $length $leaves \
        [expr {$length % 2 ? "inverted" : "true"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    foreach flop $order { puts $order_file "$chain [$flop getName]" }
}
close $report
close $order_file
utl::info FLW 976 "scan: chains reordered by clock leaf, $removed buffers removed"
