# HOLD REPAIR OPTIONS
# The stock steps repair through repair_timing_helper, which passes only the stock
# options, so the router's own hold options (HOLD_REPAIR_ARGS) are added to it.
if {[info exists ::env(HOLD_REPAIR_ARGS)] && $::env(HOLD_REPAIR_ARGS) ne "" && [info commands stock_repair_timing_helper] eq ""} {
    rename repair_timing_helper stock_repair_timing_helper
    proc repair_timing_helper {args} { stock_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args }
}
