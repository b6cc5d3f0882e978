// SEC-DED encoder from 120 data bits to a 128-bit codeword.
module tre_secded_enc
  import tre_pkg::*;
(
  input  logic [DATA_WIDTH-1:0] data,
  output logic [CODE_WIDTH-1:0] code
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

  logic [CHECKS-1:0] check;

  // CHECK BITS
  for (genvar j = 0; j < CHECKS; j++) begin : g_check
    assign check[j] = ^(data & MASKS[j]);
  end

  // CODEWORD
  assign code[DATA_WIDTH-1:0]          = data;
  assign code[CODE_WIDTH-2:DATA_WIDTH] = check;
  assign code[CODE_WIDTH-1]            = ^{check, data};

endmodule
