# HOLD REPAIR OPTIONS
# The stock steps repair through repair_timing_helper, which passes only the stock
# options, so the router's own hold options (HOLD_REPAIR_ARGS) are added to it. The
# wrapper relies on the helper taking its options as args and handing them on to
# repair_timing. A flow whose helper is missing or changed stops here, rather than
# repairing without the options.
if {![info exists ::env(HOLD_REPAIR_ARGS)] || [string trim $::env(HOLD_REPAIR_ARGS)] eq ""} {
    error "hold options: HOLD_REPAIR_ARGS is empty, the repair would run without them"
}
if {[info commands stock_repair_timing_helper] eq ""} {
    if {[info procs repair_timing_helper] eq ""} {
        error "hold options: the flow has no procedure repair_timing_helper to add them to"
    }
    if {[info args repair_timing_helper] ne "args"} {
        error "hold options: repair_timing_helper takes {[info args repair_timing_helper]}, not args"
    }
    set helper_body [info body repair_timing_helper]
    if {![regexp {\{\*\}\$args} $helper_body] || ![regexp {repair_timing\M} $helper_body]} {
        error "hold options: repair_timing_helper no longer hands its args to repair_timing"
    }
    rename repair_timing_helper stock_repair_timing_helper
    proc repair_timing_helper {args} {
        # The port budgets refer to the register nearest the mean clock arrival. Where
        # TRE_REREAD_SDC is 1, the constraints are read again on the parasitics in force,
        # so that the reference follows the tree as the repair sees it.
        if {[info exists ::env(TRE_REREAD_SDC)] && $::env(TRE_REREAD_SDC)} {
            set ::clock_tree_built 1
            source $::env(TRE_FLOW_SDC)
        }
        stock_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args
    }
}
