rtl/tre_pkg.sv
rtl/tre_icg.sv
rtl/tre_sync.sv
rtl/tre_reset_sync.sv
rtl/tre_sram.sv
rtl/tre_secded_enc.sv
rtl/tre_secded_syndrome.sv
rtl/tre_secded_dec.sv
rtl/tre_lookup_in.sv
rtl/tre_map.sv
rtl/tre_select.sv
rtl/tre_bcast.sv
rtl/tre_bank.sv
rtl/tre_merge.sv
rtl/tre_update_skid.sv
rtl/tre_update_resolve.sv
rtl/tre_update_window.sv
rtl/tre_migrate.sv
rtl/tre_clear.sv
rtl/tre_regs.sv
rtl/tre_handshake.sv
rtl/tre_ring_node.sv
rtl/tre_header.sv
rtl/tre.sv
