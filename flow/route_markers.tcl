# Markers that the detailed router left in its report
proc route_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[string match "violation type:*" $line]} { incr markers }
        }
        close $file
    }
    return $markers
}
