source [file join [file dirname [info script]] sram_stacks.tcl]

# Spares go in after the grid and the fixed registers, and before global placement.
source [file join [file dirname [info script]] spares.tcl]
