// Result merge by lowest hitting way, with the output registers (L6).
module tre_merge
  import tre_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset_n,

  input  logic [PORTS-1:0]                   l1_valid,

  input  logic [BANKS-1:0]                   l5_valid,
  input  logic [BANKS-1:0]                   l5_port,
  input  logic [BANKS-1:0][WAY_WIDTH-1:0]    l5_way,
  input  logic [BANKS-1:0]                   l5_hit,
  input  logic [BANKS-1:0][ACTION_WIDTH-1:0] l5_action,

  output logic [PORTS-1:0]                   result_valid_q,
  output logic [PORTS-1:0]                   result_hit_q,
  output logic [PORTS-1:0][ACTION_WIDTH-1:0] result_action_q
);

  localparam int DELAY = 4;  // stages L2 to L5

  // VALID DELAY LINE
  // Every valid lookup passes here, so a port without a bank still gets its miss in cycle t+7.
  logic [DELAY-1:0][PORTS-1:0] delay;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      delay          <= '0;
      result_valid_q <= '0;
    end else begin
      delay          <= {delay[DELAY-2:0], l1_valid};
      result_valid_q <= delay[DELAY-1];
    end
  end

  // LOWEST-WAY MERGE
  logic [PORTS-1:0][BANKS-1:0]        candidate;
  logic [PORTS-1:0][WAYS-1:0]         way_hit;
  logic [PORTS-1:0][WAYS-1:0]         way_first;
  logic [PORTS-1:0][BANKS-1:0]        winner;
  logic [PORTS-1:0]                   hit;
  logic [PORTS-1:0][ACTION_WIDTH-1:0] action;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign candidate[p] = l5_valid & l5_hit & (p == 0 ? ~l5_port : l5_port);

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        way_hit[p][w] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          way_hit[p][w] = way_hit[p][w] | (candidate[p][b] & (l5_way[b] == WAY_WIDTH'(w)));
        end
      end
    end

    // The ways of one lookup sit in different banks, so at most one bank wins.
    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        way_first[p][w] = way_hit[p][w];
        for (int lower = 0; lower < w; lower++) begin
          way_first[p][w] = way_first[p][w] & ~way_hit[p][lower];
        end
      end
    end

    always_comb begin
      action[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        winner[p][b] = candidate[p][b] & way_first[p][l5_way[b]];
        action[p]    = action[p] | ({ACTION_WIDTH{winner[p][b]}} & l5_action[b]);
      end
    end

    assign hit[p] = |candidate[p];
  end

  // OUTPUT REGISTERS
  // Hit and action load 0 whenever there is no result.
  always_ff @(posedge clk) begin
    result_hit_q    <= hit;
    result_action_q <= action;
  end

  // RESULT CHECKS
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    one_winner: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
      (winner[p] & (winner[p] - 1'b1)) == '0);
  end

  banks_follow_valid: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    ((l5_valid & ~l5_port) == '0 || delay[DELAY-1][0]) && ((l5_valid & l5_port) == '0 || delay[DELAY-1][1]));

endmodule
