source [file join [file dirname [info script]] names.tcl]

# CLOCK ARRIVALS AT THE SINKS
# The arrival of a pin is the mean of its early and late arrival. Insertion delay is the
# mean over the registers of a clock, skew their spread and port_dev the largest gap
# between a port register and that mean, which sign-off holds to 30 ps. SRAMs are listed
# apart. Slew is the worst over both corners.
proc clock_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Registers within a few cells of a data port, found in the database: every input is
# registered near its pin and every output comes from a flop through at most one gate.
proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk ring_clk rst_n ring_rst_n scan_en} || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                if {[$bterm getIoType] eq "INPUT"} {
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        if {[is_register $inst]} { dict set found [string map {\\ {}} [$inst getName]] 1; continue }
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                        }
                    }
                } else {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set inst [$driver getInst]
                    if {[is_register $inst]} { dict set found [string map {\\ {}} [$inst getName]] 1; continue }
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

set report_name $::env(REPORTS_DIR)/${::clock_report_stage}_clock.txt
set report [open $report_name w]
puts $report [format "%-9s %-6s %6s %8s %8s %8s %7s %10s %8s %9s" \
    clock corner sinks min_ps max_ps mean_ps skew_ps port_dev_ps sram_ps slew_max]
set port_pins [port_registers]
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend sram_pins [get_pins "[$inst getName]/clk"] }
}
foreach clock {clk ring_clk} {
    set register_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::bank_macro_master} { lappend register_pins $pin }
    }
    foreach corner {slow fast} {
        set times {}
        set slew 0
        foreach pin $register_pins {
            set time [clock_arrival $pin $corner $clock]
            if {$time eq ""} continue
            dict set times [get_full_name $pin] $time
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set srams {}
        foreach pin $sram_pins {
            set time [clock_arrival $pin $corner $clock]
            if {$time ne ""} { lappend srams $time }
        }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set port_dev 0
        dict for {name time} $times {
            if {[dict exists $port_pins [regsub {/[^/]*$} $name {}]]} { set port_dev [expr {max($port_dev, abs($time - $mean))}] }
        }
        set sram_range [expr {[llength $srams] ? "[format %.0f [tcl::mathfunc::min {*}$srams]]-[format %.0f [tcl::mathfunc::max {*}$srams]]" : "-"}]
        puts $report [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %7.1f %10.1f %8s %9.1f" $clock $corner [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $port_dev $sram_range $slew]
    }
}
close $report
puts [exec cat $report_name]
