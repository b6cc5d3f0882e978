// Two-entry skid buffer behind the update port (U0).
module tre_update_skid
  import tre_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,

  // update pins
  input  logic                    update_valid,
  input  logic [TABLE_WIDTH-1:0]  update_table,
  input  logic [WAY_WIDTH-1:0]    update_way,
  input  logic [ROW_WIDTH-1:0]    update_row,
  input  logic [KEY_WIDTH-1:0]    update_key,
  input  logic [ACTION_WIDTH-1:0] update_action,
  output logic                    update_ready_q,

  // main register towards U1
  output logic                    u0_valid,
  output logic [TABLE_WIDTH-1:0]  u0_table,
  output logic [WAY_WIDTH-1:0]    u0_way,
  output logic [ROW_WIDTH-1:0]    u0_row,
  output logic [KEY_WIDTH-1:0]    u0_key,
  output logic [ACTION_WIDTH-1:0] u0_action,
  input  logic                    u0_ready
);

  localparam int ENTRY_WIDTH = TABLE_WIDTH + WAY_WIDTH + ROW_WIDTH + KEY_WIDTH + ACTION_WIDTH;

  logic [ENTRY_WIDTH-1:0] pin_entry;
  logic [ENTRY_WIDTH-1:0] skid_entry;
  logic [ENTRY_WIDTH-1:0] main_entry;
  logic                   skid_valid;
  logic                   accept;
  logic                   main_load;
  logic                   skid_clk;
  logic                   main_clk;

  assign pin_entry = {update_table, update_way, update_row, update_key, update_action};
  assign {u0_table, u0_way, u0_row, u0_key, u0_action} = main_entry;

  // Ready is a register of its own and is low exactly while the skid register holds an entry.
  assign skid_valid = ~update_ready_q;
  assign accept     = update_valid & update_ready_q;
  assign main_load  = ~u0_valid | u0_ready;

  // VALID AND READY
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      u0_valid       <= 1'b0;
      update_ready_q <= 1'b1;
    end else begin
      if (main_load) begin
        u0_valid <= skid_valid | accept;
      end
      update_ready_q <= main_load | ~(skid_valid | accept);
    end
  end

  // SKID REGISTER
  // It follows the pins while empty, so the pins see no mux on this side.
  tre_icg u_skid_gate (
    .clk         (clk),
    .enable      (update_ready_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry <= pin_entry;
  end

  // MAIN REGISTER
  tre_icg u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_entry <= skid_valid ? skid_entry : pin_entry;
  end

  // CHECKS
  skid_behind_main: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    !skid_valid || u0_valid);

endmodule
