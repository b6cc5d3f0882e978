source [file join [file dirname [info script]] names.tcl]

# DESIGN
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(REPORT_FILE) w]

# One CHECK line a rule, and up to 50 faults of each in the report
proc record {check faults} {
    upvar report report
    puts "CHECK $check [llength $faults]"
    puts $report "$check [llength $faults]"
    foreach fault [lrange $faults 0 49] { puts $report "  $fault" }
}

# UNCONSTRAINED ENDPOINTS AND UNCLOCKED REGISTERS
proc setup_warnings {option} {
    with_output_to_variable text [list check_setup -verbose $option]
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} { lappend names $name }
    }
    return $names
}
record unconstrained_endpoints [setup_warnings -unconstrained_endpoints]
record unclocked_registers [setup_warnings -no_clock]

# MACROS
# Fixed, inside the core, on the site and row grid, macro pins on M4 tracks, turned as
# the floorplan wants, and clear of each other.
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
set faults {}
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$row_site getWidth] || ([$box yMin] - [$core yMin]) % [$row_site getHeight]} {
        lappend faults "$name is off the site grid"
    }
    set pin_box [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
    set placed_pin [[lindex [$inst getITerms] 0] getBBox]
    if {[[$pin_box getTechLayer] getName] eq "M4" && (([$placed_pin yMin] + [$placed_pin yMax]) / 2 - $m4_origin) % $m4_pitch} {
        lappend faults "$name has its pins off the M4 tracks"
    }
    if {[$master getName] eq $::bank_macro_master} {
        if {![regexp $::bank_macro_pattern $name -> bank half]} {
            lappend faults "$name names no bank and half"
        } elseif {[$inst getOrient] ne [dict get [expr {$bank < 4 ? {hi MY lo R0} : {hi R180 lo MX}}] $half]} {
            lappend faults "$name is turned [$inst getOrient]"
        }
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
if {![llength $boxes]} { lappend faults "no macros in the design" }
record illegal_macros $faults

# SUPPLIES
# Every supply pin on a net of its kind, and each supply net's grid in one piece
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "$net grid: $message" }
}
record unconnected_supplies $faults

close $report
