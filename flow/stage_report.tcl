# STAGE SUMMARY
# Setup at the slow corner, hold at the fast one, and the size of the design, with the
# parasitics that the stage has (placement, global routes or extraction).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} { incr hold_buffers }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set summary_name $::env(REPORTS_DIR)/${::stage_report_name}_summary.txt
set summary [open $summary_name w]
puts $summary "$::stage_report_name"
puts $summary [format "  setup WNS slow  %8.1f ps" [worst_slack -max -corner slow]]
puts $summary [format "  setup TNS slow  %8.1f ps" [total_negative_slack -max -corner slow]]
puts $summary [format "  hold WNS fast   %8.1f ps" [worst_slack -min -corner fast]]
puts $summary [format "  hold WNS slow   %8.1f ps" [worst_slack -min -corner slow]]
puts $summary [format "  cells           %8d" $cells]
puts $summary [format "  hold buffers    %8d" $hold_buffers]
puts $summary [format "  cell area       %8.0f um2" $cell_area]
puts $summary [format "  utilization     %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $summary_name]
