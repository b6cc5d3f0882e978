# RELEASE 2.1 SPARE-CELL ECO
# A metal-only change on a copy of release 2.0's routed and filled database. Each gate of
# ECO_GATES goes onto the free spare of its function in the cluster it names, its inputs
# leave the cluster's ties for the nets named, and the loads named move to the new
# outputs. No cell is added, removed, moved or resized, and the fill stays. With
# ECO_MODE=estimate the script stops after the edit and times each new path on placement
# parasitics; with ECO_MODE=route it routes the touched nets and saves the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc
source [file join [file dirname [info script]] grt_prepare.tcl]
source $::env(ECO_NETS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mode $::env(ECO_MODE)
set report [open $::env(REPORTS_DIR)/spare_eco_$mode.txt w]

proc note {text} {
    puts $::report $text
    utl::info FLW 1100 "spare eco: $text"
}

proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# GATES
set gates {}
set loads {}
set file [open $::env(ECO_GATES)]
foreach line [split [read $file] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    if {[lindex $line 0] eq "load"} {
        lappend loads [lrange $line 1 2]
        continue
    }
    set pins {}
    foreach pin [lrange $line 3 end] {
        lassign [split $pin =] name signal
        dict set pins $name $signal
    }
    lappend gates [list [lindex $line 0] [lindex $line 1] $pins [lindex $line 2]]
}
close $file

# EXISTING NETS
# Each net of the map, with the place of its driver
set signal_nets {}
set signal_places {}
dict for {symbol name} $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 1101 "spare eco: no net $name for $symbol" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { utl::error FLW 1102 "spare eco: net $name for $symbol has no driver" }
    dict set signal_nets $symbol $net
    dict set signal_places $symbol [centre $driver]
}

# SPARES
# A spare is free while its output drives nothing.
set free {}
set ties {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_([a-z0-9]+)$} [$inst getName] -> cluster function]} continue
    if {$function in {tiehi tielo}} {
        dict set ties $cluster $function [[$inst findITerm [expr {$function eq "tiehi" ? "H" : "L"}]] getNet]
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
    dict lappend free $function $inst
}

# SPARES OF THE GATES
# Each gate takes its cluster's spare of its function, which must still be free. The
# report gives the distance from the spare to the mean place of the pins it connects.
set assigned {}
set gate_places {}
foreach gate $gates {
    lassign $gate name function pins cluster
    set spare [$block findInst spare_${cluster}_$function]
    if {$spare eq "NULL"} { utl::error FLW 1104 "spare eco: no spare_${cluster}_$function for $name" }
    if {[lsearch -exact [dict get $free $function] $spare] < 0} {
        utl::error FLW 1109 "spare eco: spare_${cluster}_$function for $name is not free"
    }
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $spare]
    dict set assigned $name $spare
    dict set gate_places [dict get $pins Y] [centre $spare]
}

proc mean {places} {
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

set load_places {}
foreach load $loads {
    lassign $load pin signal
    lassign [split $pin /] inst_name -
    set inst [$block findInst [layout_name $inst_name]]
    if {$inst eq "NULL"} { utl::error FLW 1103 "spare eco: no instance $inst_name" }
    dict lappend load_places $signal [centre $inst]
}
set apart {}
foreach gate $gates {
    lassign $gate name function pins cluster
    set around {}
    dict for {pin signal} $pins {
        if {$signal in {tiehi tielo}} continue
        if {$pin eq "Y"} {
            foreach other $gates {
                if {$signal in [dict values [lindex $other 2]] && [lindex $other 0] ne $name} {
                    lappend around [centre [dict get $assigned [lindex $other 0]]]
                }
            }
            if {[dict exists $load_places $signal]} { lappend around {*}[dict get $load_places $signal] }
        } elseif {[dict exists $gate_places $signal]} {
            lappend around [dict get $gate_places $signal]
        } elseif {[dict exists $signal_places $signal]} {
            lappend around [dict get $signal_places $signal]
        } else {
            utl::error FLW 1107 "spare eco: $name reads $signal, which nothing drives"
        }
    }
    dict set apart $name [distance [centre [dict get $assigned $name]] [mean $around]]
}

# EDIT
# Inputs leave their ties for the signals, outputs drive new nets, loads move to them.
# The spares and tie nets lose dont_touch only for the edit.
if {$mode eq "route"} { global_route -start_incremental }
set touched {}
set new_nets {}
note "gate         function  spare                          from its pins (um)"
foreach gate $gates {
    lassign $gate name function pins cluster
    set spare [dict get $assigned $name]
    $spare setDoNotTouch 0
    dict for {pin signal} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { utl::error FLW 1105 "spare eco: [$spare getName] has no pin $pin" }
        if {$pin eq "Y"} {
            set net [odb::dbNet_create $block eco_$signal]
            if {$net eq "NULL"} { utl::error FLW 1106 "spare eco: net eco_$signal exists" }
            $iterm connect $net
            dict set signal_nets $signal $net
            lappend new_nets $net
            continue
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
            dict set touched [$old getName] $old
        }
        if {$signal in {tiehi tielo}} {
            set net [dict get $ties $cluster $signal]
        } elseif {[dict exists $signal_nets $signal]} {
            set net [dict get $signal_nets $signal]
            if {$net ni $new_nets} { dict set touched [$net getName] $net }
        } else {
            utl::error FLW 1107 "spare eco: $name reads $signal, which nothing drives yet"
        }
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $kept
    }
    $spare setDoNotTouch 1
    note [format "%-12s %-9s %-30s %6s" $name $function [$spare getName] [microns [dict get $apart $name]]]
}
foreach load $loads {
    lassign $load pin signal
    lassign [split $pin /] inst_name pin_name
    set iterm [[$block findInst [layout_name $inst_name]] findITerm $pin_name]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signal_nets $signal]
    dict set touched [$old getName] $old
    note "load $pin: from [$old getName] to [[dict get $signal_nets $signal] getName]"
}
set nets [concat [dict values $touched] $new_nets]
note "nets: [llength $new_nets] new, [dict size $touched] existing ones touched, [llength $nets] to route"
set file [open $::env(REPORTS_DIR)/spare_eco_touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file

# ESTIMATE
# Each new net's worst setup at the slow corner and hold at the fast one, on placement
# parasitics (flow/spare_eco_paths.tcl times them again on the final layout)
if {$mode eq "estimate"} {
    estimate_parasitics -placement
    note "estimate on placement parasitics: net, setup slack SS, hold slack FF (ps)"
    foreach net $new_nets {
        set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
        set slacks {}
        foreach {check corner} {max slow min fast} {
            set worst unconstrained
            foreach path [find_timing_paths -through $pin -path_delay $check -corner $corner] {
                set slack [get_property $path slack]
                if {$worst eq "unconstrained" || $slack < $worst} { set worst [format %.1f $slack] }
            }
            lappend slacks $worst
        }
        note [format "  %-16s %13s %13s" [$net getName] {*}$slacks]
    }
    close $report
    exit
}

# ROUTE
foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
source [file join [file dirname [info script]] route_markers.tcl]
set markers [route_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
note "route: [llength $nets] nets, $markers routing markers"
close $report
if {$markers} { utl::error FLW 1108 "spare eco: $markers routing markers" }

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
