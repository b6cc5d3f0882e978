# SCAN PORT BUDGETS
# The limits give functional budgets only. The scan ports leave 40% of their clock period outside the block in
# every mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["model/tre_sram_fault_pkg.sv", "model/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled only by the two-flop tre_reset_sync of its own domain, on assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift, and the synchronizers stay out of the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request", "u_handshake.acknowledge"]
reason = "the four-phase request and acknowledge levels each enter a two-flop tre_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.acc_write", "u_handshake.acc_addr", "u_handshake.acc_wdata", "u_handshake.read_data"]
reason = "held steady while the request or acknowledge is high, and used only in cycles that the synchronized level enables"
