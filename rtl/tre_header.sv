// Header-vector bus stages H0 (south edge) and H1 (north edge).
module tre_header
  import tre_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,
  input  logic                    header_in_valid,
  input  logic [HEADER_WIDTH-1:0] header_in_data,
  output logic                    header_out_valid_q,
  output logic [HEADER_WIDTH-1:0] header_out_data_q
);

  logic                    h0_valid;
  logic [HEADER_WIDTH-1:0] h0_data;
  logic                    h0_clk;
  logic                    h1_clk;

  // VALID STAGES
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      h0_valid           <= 1'b0;
      header_out_valid_q <= 1'b0;
    end else begin
      h0_valid           <= header_in_valid;
      header_out_valid_q <= h0_valid;
    end
  end

  // DATA STAGES
  tre_icg u_h0_gate (
    .clk         (clk),
    .enable      (header_in_valid),
    .test_enable (scan_en),
    .gated_clk   (h0_clk)
  );

  always_ff @(posedge h0_clk) begin
    h0_data <= header_in_data;
  end

  tre_icg u_h1_gate (
    .clk         (clk),
    .enable      (h0_valid),
    .test_enable (scan_en),
    .gated_clk   (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    header_out_data_q <= h0_data;
  end

endmodule
