// SEC-DED correction of a 128-bit codeword from its syndrome.
module tre_secded_dec
  import tre_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CODE_WIDTH-1:0]     code,  // check bits are not corrected
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SYNDROME_WIDTH-1:0] syndrome,
  output logic [DATA_WIDTH-1:0]     data,
  output logic                      corrected,
  output logic                      uncorrectable
);

  localparam int CHECKS = CODE_WIDTH - DATA_WIDTH - 1;

  // PARITY-CHECK COLUMNS
  // Data bit i takes the i-th 7-bit value of weight two or more, in increasing order.
  function automatic logic [DATA_WIDTH-1:0][CHECKS-1:0] data_columns();
    int index;
    data_columns = '0;
    index = 0;
    for (int value = 1; value < 2 ** CHECKS; value++) begin
      if ((value & (value - 1)) != 0) begin
        data_columns[index] = CHECKS'(value);
        index++;
      end
    end
  endfunction

  localparam logic [DATA_WIDTH-1:0][CHECKS-1:0] COLUMNS = data_columns();

  logic                    parity;
  logic [CHECKS-1:0]       position;
  logic [DATA_WIDTH-1:0]   flip;

  assign parity   = syndrome[SYNDROME_WIDTH-1];
  assign position = syndrome[CHECKS-1:0];

  // DATA CORRECTION
  // A single error in a check bit or in the overall parity leaves the data alone.
  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_flip
    assign flip[i] = parity & (position == COLUMNS[i]);
  end

  assign data = code[DATA_WIDTH-1:0] ^ flip;

  // ERROR CLASS
  assign corrected     = parity;
  assign uncorrectable = ~parity & (position != '0);

endmodule
