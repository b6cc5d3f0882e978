`timescale 1ns/1ps
module tre_xcheck_tb;

  localparam real CLK_NS            = 1.0;
  localparam real RING_NS           = 10.0;
  localparam int  CORE_RESET_CYCLES = 32;  // shortest rst_n pulse the interface allows
  localparam int  RING_RESET_CYCLES = 4;   // shortest ring_rst_n pulse
  localparam int  CORE_CYCLES       = 400; // beyond the bank clear after reset
  localparam int  RING_CYCLES       = 40;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        result0_valid;
  logic        result1_valid;
  logic        update_ready;
  logic        header_out_valid;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [7:0]  scan_out;

  // DESIGN
  // Every valid input is 0 and every other input unknown, so nothing but the block's
  // own reset can make its control outputs known.
  tre dut (
    .lookup0_valid    (1'b0),
    .lookup1_valid    (1'b0),
    .lookup0_table    ('x),
    .lookup1_table    ('x),
    .lookup0_row      ('x),
    .lookup1_row      ('x),
    .lookup0_key      ('x),
    .lookup1_key      ('x),
    .result0_valid    (result0_valid),
    .result1_valid    (result1_valid),
    .result0_hit      (),
    .result1_hit      (),
    .result0_action   (),
    .result1_action   (),
    .update_valid     (1'b0),
    .update_table     ('x),
    .update_way       ('x),
    .update_row       ('x),
    .update_key       ('x),
    .update_action    ('x),
    .update_ready     (update_ready),
    .ring_in_valid    (1'b0),
    .ring_in_start    (1'bx),
    .ring_in_data     ('x),
    .ring_out_valid   (ring_out_valid),
    .ring_out_start   (ring_out_start),
    .ring_out_data    (),
    .header_in_valid  (1'b0),
    .header_in_data   ('x),
    .header_out_valid (header_out_valid),
    .header_out_data  (),
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_in          ('x),
    .scan_out         (scan_out)
  );

  // CLOCKS AND RESETS
  // Both resets are low from time 0 and rise after their shortest allowed pulse.
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // CHECKS
  // Cycle c follows the c-th rising edge. A reset sampled low at edge 1 holds the domain
  // from cycle 2, and one first sampled high at edge R+1 holds it up to cycle R+1. The
  // outputs must read 0 in those cycles and be known in every cycle after them. Before the
  // first edge every flop is unknown, so an output that is known there shows a run that
  // did not start from X.
  localparam int OUTPUTS = 6;
  localparam string NAME [OUTPUTS] = '{"result0_valid", "result1_valid", "update_ready",
                                       "header_out_valid", "ring_out_valid", "ring_out_start"};

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int not_zero [OUTPUTS];
  int checked [OUTPUTS];
  int known_at_start [OUTPUTS];
  bit core_done;
  bit ring_done;

  task automatic judge(input int index, input logic value, input int cycle, input int reset_cycles);
    if (cycle == 0 && !$isunknown(value)) begin
      known_at_start[index]++;
      $display("START %s is %b before the first edge", NAME[index], value);
    end
    if (cycle >= 2 && cycle <= reset_cycles + 1) begin
      checked[index]++;
      if (value !== 1'b0) begin
        not_zero[index]++;
        if (not_zero[index] == 1) begin
          $display("IN RESET %s is %b in cycle %0d", NAME[index], value, cycle);
        end
      end
    end else if (cycle > reset_cycles + 1) begin
      checked[index]++;
      if ($isunknown(value)) begin
        unknown[index]++;
        if (unknown[index] == 1) begin
          first_unknown[index] = cycle;
          $display("UNKNOWN %s is %b in cycle %0d", NAME[index], value, cycle);
        end
      end
    end
  endtask

  initial begin
    int cycle;
    cycle = 0;
    #(CLK_NS / 4);
    judge(0, result0_valid, cycle, CORE_RESET_CYCLES);
    judge(1, result1_valid, cycle, CORE_RESET_CYCLES);
    judge(2, update_ready, cycle, CORE_RESET_CYCLES);
    judge(3, header_out_valid, cycle, CORE_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES + 1 + CORE_CYCLES) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      judge(0, result0_valid, cycle, CORE_RESET_CYCLES);
      judge(1, result1_valid, cycle, CORE_RESET_CYCLES);
      judge(2, update_ready, cycle, CORE_RESET_CYCLES);
      judge(3, header_out_valid, cycle, CORE_RESET_CYCLES);
    end
    core_done = 1'b1;
  end

  initial begin
    int cycle;
    cycle = 0;
    #(RING_NS / 4);
    judge(4, ring_out_valid, cycle, RING_RESET_CYCLES);
    judge(5, ring_out_start, cycle, RING_RESET_CYCLES);
    repeat (RING_RESET_CYCLES + 1 + RING_CYCLES) begin
      @(posedge ring_clk);
      cycle++;
      @(negedge ring_clk);
      judge(4, ring_out_valid, cycle, RING_RESET_CYCLES);
      judge(5, ring_out_start, cycle, RING_RESET_CYCLES);
    end
    ring_done = 1'b1;
  end

  // VERDICT
  initial begin
    bit failed;
    wait (core_done && ring_done);
    failed = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s checked %0d unknown %0d first_unknown %0d not_zero_in_reset %0d known_at_start %0d",
               NAME[index], checked[index], unknown[index], unknown[index] ? first_unknown[index] : -1,
               not_zero[index], known_at_start[index]);
      failed |= checked[index] == 0 || unknown[index] != 0 || not_zero[index] != 0 || known_at_start[index] != 0;
    end
    if (failed) begin
      $display("XCHECK FAIL");
      $error("a control output is unknown after reset, not 0 in reset or known before reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
