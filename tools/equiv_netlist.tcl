read_db $::env(ODB_FILE)

# Taps, fillers and decaps have only supply pins and no function, so they stay out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend physical_only [$master getName] }
    }
}

write_verilog -remove_cells $physical_only $::env(VERILOG_FILE)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical_only] physical-only masters left out"
