# CLOCKS WITHOUT A TREE
# The tree builder may leave a clock of ten registers or fewer on its port net, and
# sign-off wants a built tree on every clock. Such a port gets a buffer of its own.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[ord::get_db_block] findNet [get_full_name $port]]
        if {$net eq "NULL"} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
        }
        if {$sinks} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [get_full_name $port]] \
                -buffer_name [get_full_name $port]_root -net_name [get_full_name $port]_root
            utl::warn FLW 985 "clock: [get_full_name $port] drove $sinks sinks without a tree, buffered"
        }
    }
}

# SCAN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING WITH THE TREE
# Port delays follow the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TRE_FLOW_SDC)
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

# REPAIR
source [file join [file dirname [info script]] hold_options.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::clock_report_stage 4_cts
source [file join [file dirname [info script]] clock_report.tcl]

set ::stage_report_name 4_cts
source [file join [file dirname [info script]] stage_report.tcl]
