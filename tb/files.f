+incdir+tb
model/tre_sram_fault_pkg.sv
tb/tre_ref_pkg.sv
tb/tre_tb.sv
