// Reset synchronizer of one clock domain, asserting and releasing on the clock.
module tre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic first;

  // Both edges of the pin take two clock edges to reach reset_n, so the output
  // is a plain register that the domain and the output AND gates can time against.
  always_ff @(posedge clk) begin
    first   <= rst_n;
    reset_n <= first;
  end

endmodule
