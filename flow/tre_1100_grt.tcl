source [file join [file dirname [info script]] grt_prepare.tcl]

# HOLD ESTIMATES
# The last hold repair runs on global-route estimates. Taken from the extraction rules,
# they lose at most 10 ps of hold to sign-off on release 1.0's layout, against 15 ps with
# the platform's layer values, so the 12 ps margin covers the loss.
source [file join [file dirname [info script]] .. tools estimate_rules.tcl]
