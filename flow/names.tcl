# INSTANCE NAMES
# Bank number and half of an SRAM macro, from its path (g_bank[3].u_bank.u_sram.u_lo
# or u_bank_3.u_sram.u_lo)
set ::bank_macro_pattern {(?:u_bank_|g_bank\\?\[)([0-9]+)\\?\]?[./].*\mu_(lo|hi)$}
set ::bank_macro_master fakeram_256x64

# Reset and clock-domain synchronizer stages, which stay plain flops
set ::synchronizer_pattern {*u_*sync*}

# PORTS BY EDGE
# Order along an edge is the order of these patterns, then by bit.
set ::edge_ports {
    west  {lookup0_* result0_* lookup1_* result1_*}
    east  {update_* ring_in_* ring_out_* clk rst_n ring_clk ring_rst_n scan_en scan_in* scan_out*}
    south {header_in_*}
    north {header_out_*}
}
