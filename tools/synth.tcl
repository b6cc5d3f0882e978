# OPTIONS
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {design sdc out libs macro_libs} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
if {![info exists option(threads)]} { set option(threads) 8 }

# SOURCES
# design.json holds flat lists of strings, which a regular expression reads well enough here.
proc json_strings {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { return {} }
    return [regexp -all -inline -- {[^"\s,]+} $body]
}
set channel [open $option(design)]
set design_text [read $channel]
close $channel
if {![regexp {"top"\s*:\s*"([^"]+)"} $design_text -> top]} { error "synth.tcl: no top in $option(design)" }
set sources [json_strings $design_text files]
set include_dirs [json_strings $design_text inc]
if {![llength $sources]} { error "synth.tcl: no files in $option(design)" }

# LIBRARIES
# Slow corner only. The first library sets the units and its Vt gives the registers.
foreach lib $option(libs) { read_liberty $lib }
foreach lib $option(macro_libs) { read_liberty $lib }
set_thread_count $option(threads)

# Cells the layout flow also bars, plus DFFHQx4 (no scan twin) and registers of any
# Vt but the first, so that every flop has an SDFH twin of the same Vt. FAx1 is barred
# because its weak SN output, used as a three-input XOR in the syndrome tree behind
# the SRAM, took 200 ps a stage at the slow corner.
regexp {_(S?L|R)VT_} [file tail [lindex $option(libs) 0]] -> first_vt
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* FAx1_ASAP7*}
foreach vt {L R SL} {
    if {$vt ne $first_vt} { lappend barred DFF*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt }
}
set_dont_use -quiet $barred

# RULES
# Registers keep their names and their polarity, so that the RTL check and the
# equivalence check pair them. The clock gates are instantiated and stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set rtl_options [list -top $top]
foreach dir $include_dirs { lappend rtl_options -include $dir }
read_rtl {*}$rtl_options {*}$sources
# sdc_dir lists the folders beyond the SDC's own that its sourced files may come from
set sdc_options {}
if {[info exists option(sdc_dir)]} {
    foreach dir $option(sdc_dir) { lappend sdc_options -read_dir $dir }
}
read_sdc {*}$sdc_options $option(sdc)

# SYNTHESIS
file mkdir $option(out)
synthesize -stages $option(out)/stages
write_hints $option(out)/hints

# RESULTS
write_netlist $option(out)/$top.v
report_results > $option(out)/results.txt
report_cell_usage > $option(out)/cell_usage.txt
report_estimate > $option(out)/estimate.txt
report_design_area > $option(out)/area.txt
