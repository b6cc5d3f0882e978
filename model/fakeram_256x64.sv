// Simulation model of the fakeram_256x64 macro with overwrite writes and error injection.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // IDENTITY FROM THE INSTANCE PATH
  // The netlist instantiates the macro without parameters, so the bank number and half are taken from the
  // instance path: the last "bank" that digits follow (g_bank[3], bank_3) and the last two letters ("lo" or "hi").
  int  my_bank;
  bit  my_half;
  bit  my_known;

  function automatic void decode_path(input string path, output int bank, output bit half, output bit known);
    int pos;
    int i;
    int value;
    int digits;
    string tail;
    bank  = -1;
    half  = 1'b0;
    known = 1'b0;
    for (i = 0; i + 3 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "bank") begin
        pos = i + 4;
        while (pos < path.len() && (path[pos] == "[" || path[pos] == "_" || path[pos] == "\\")) begin
          pos++;
        end
        value  = 0;
        digits = 0;
        while (pos < path.len() && path[pos] >= "0" && path[pos] <= "9") begin
          value = value * 10 + int'(path[pos]) - 48;
          pos++;
          digits++;
        end
        if (digits > 0) begin
          bank = value;
        end
      end
    end
    if (bank < 0) begin
      return;
    end
    tail = path;
    while (tail.len() > 0 && (tail[tail.len() - 1] == " " || tail[tail.len() - 1] == "\\")) begin
      tail = tail.substr(0, tail.len() - 2);
    end
    if (tail.len() < 2) begin
      return;
    end
    if (tail.substr(tail.len() - 2, tail.len() - 1) == "lo") begin
      half  = 1'b0;
      known = 1'b1;
    end else if (tail.substr(tail.len() - 2, tail.len() - 1) == "hi") begin
      half  = 1'b1;
      known = 1'b1;
    end
  endfunction

  initial begin
    decode_path($sformatf("%m"), my_bank, my_half, my_known);
  end

  // PENDING INJECTIONS
  function automatic void apply_faults();
    int k;
    k = 0;
    while (k < tre_sram_fault_pkg::pending.size()) begin
      if (my_known && tre_sram_fault_pkg::pending[k].bank == my_bank && tre_sram_fault_pkg::pending[k].half == my_half) begin
        mem[tre_sram_fault_pkg::pending[k].row[7:0]] = mem[tre_sram_fault_pkg::pending[k].row[7:0]] ^ tre_sram_fault_pkg::pending[k].mask;
        tre_sram_fault_pkg::pending.delete(k);
      end else begin
        k++;
      end
    end
  endfunction

  // ACCESS
  // A write overwrites the row and returns the old row; a cycle with ce_in low leaves the read data unknown.
  always @(posedge clk) begin
    apply_faults();
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        if ($isunknown(addr_in)) begin
          for (int j = 0; j < 256; j++) begin
            mem[j] <= 'x;
          end
        end else begin
          mem[addr_in] <= wd_in;
        end
      end else if (we_in !== 1'b0) begin
        for (int j = 0; j < 256; j++) begin
          mem[j] <= 'x;
        end
      end
      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
