// SEC-DED syndrome {q, s} of a 128-bit codeword.
module tre_secded_syndrome
  import tre_pkg::*;
(
  input  logic [CODE_WIDTH-1:0]     code,
  output logic [SYNDROME_WIDTH-1:0] syndrome
);

  localparam int CHECKS = CODE_WIDTH - DATA_WIDTH - 1;

  // PARITY-CHECK COLUMNS
  // Data bit i takes the i-th 7-bit value of weight two or more, in increasing order.
  function automatic logic [CHECKS-1:0][DATA_WIDTH-1:0] check_masks();
    int index;
    check_masks = '0;
    index = 0;
    for (int value = 1; value < 2 ** CHECKS; value++) begin
      if ((value & (value - 1)) != 0) begin
        for (int bit_index = 0; bit_index < CHECKS; bit_index++) begin
          check_masks[bit_index][index] = value[bit_index];
        end
        index++;
      end
    end
  endfunction

  localparam logic [CHECKS-1:0][DATA_WIDTH-1:0] MASKS = check_masks();

  // SYNDROME BITS
  for (genvar j = 0; j < CHECKS; j++) begin : g_syndrome
    assign syndrome[j] = ^(code[DATA_WIDTH-1:0] & MASKS[j]) ^ code[DATA_WIDTH + j];
  end

  // OVERALL PARITY
  assign syndrome[SYNDROME_WIDTH-1] = ^code;

endmodule
