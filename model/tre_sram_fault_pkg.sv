// Error injection requests for the fakeram_256x64 model, queued by the testbench.
package tre_sram_fault_pkg;

  typedef struct {
    int          bank;
    bit          half;   // 0 = lo (codeword bits 63:0), 1 = hi (bits 127:64)
    int          row;
    logic [63:0] mask;
  } fault_t;

  fault_t pending[$];

  // Flip the bits of mask in one stored row; applied at the macro's next rising clock edge
  function automatic void inject(int bank, bit half, int row, logic [63:0] mask);
    fault_t f;
    f.bank = bank;
    f.half = half;
    f.row  = row;
    f.mask = mask;
    pending.push_back(f);
  endfunction

  function automatic int outstanding();
    return pending.size();
  endfunction

endpackage
