set ::stage_report_name 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]
