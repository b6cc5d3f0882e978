`timescale 1ns/1ps
module scan_shift_tb;

  // Chain lengths, polarity, clocks and the chain_state() probe of every flop come from
  // the flow's chain report, written beside the simulation by the scan script.
  `include "scan_chains.svh"

  localparam real PERIOD_NS    = 5.0;
  localparam real RING_SKEW_NS = 1.25;
  localparam int  ONE_AT       = LONGEST + 4;             // cycle of the walking one
  localparam int  RANDOM_AT    = ONE_AT + 8;              // first pseudo-random bit
  localparam int  PROBE_FROM   = RANDOM_AT + LONGEST + 1; // every flop holds random data
  localparam int  PROBE_CYCLES = 32;
  localparam int  CYCLES       = RANDOM_AT + 2 * LONGEST + 8;

  logic       clk;
  logic       ring_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // CLOCKS
  // ring_clk runs a quarter period behind clk. A ring flop in a core chain, or the other
  // way round, then takes its neighbour's new value and the chain comes out one short.
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_SKEW_NS);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // DESIGN
  // Resets stay inactive, so both reset synchronizers, which are not in any chain, load 1
  // in the first cycles and keep it.
  tre dut (
    .lookup0_valid    (1'b0),
    .lookup1_valid    (1'b0),
    .lookup0_table    ('0),
    .lookup1_table    ('0),
    .lookup0_row      ('0),
    .lookup1_row      ('0),
    .lookup0_key      ('0),
    .lookup1_key      ('0),
    .result0_valid    (),
    .result1_valid    (),
    .result0_hit      (),
    .result1_hit      (),
    .result0_action   (),
    .result1_action   (),
    .update_valid     (1'b0),
    .update_table     ('0),
    .update_way       ('0),
    .update_row       ('0),
    .update_key       ('0),
    .update_action    ('0),
    .update_ready     (),
    .ring_in_valid    (1'b0),
    .ring_in_start    (1'b0),
    .ring_in_data     ('0),
    .ring_out_valid   (),
    .ring_out_start   (),
    .ring_out_data    (),
    .header_in_valid  (1'b0),
    .header_in_data   ('0),
    .header_out_valid (),
    .header_out_data  (),
    .clk              (clk),
    .rst_n            (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // PATTERN
  // Zeros flush the chain, a single one measures its length, and a 16-bit LFSR of its own
  // for each chain fills it with random data.
  bit pattern [CHAINS][CYCLES];

  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'h1f35 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < RANDOM_AT) begin
          pattern[chain][cycle] = (cycle == ONE_AT);
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  initial scan_in = '0;

  // SHIFT AND COMPARE
  // Each chain works on the falling edge of its own clock: it reads scan_out and the
  // flops, then drives the next scan_in bit. In cycle t, flop j holds bit t-j of the
  // pattern and scan_out holds bit t-LENGTH, each inverted once a stage.
  int  measured [CHAINS];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  probed [CHAINS];
  int  probe_mismatches [CHAINS];
  bit  done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clk = ON_RING_CLOCK[chain] ? ring_clk : clk;

    initial begin
      logic             expected;
      logic [LONGEST:1] state;
      measured[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge chain_clk);

        if (cycle >= LENGTH[chain]) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("MISMATCH chain %0d cycle %0d scan_out %b expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        if (cycle > ONE_AT && cycle < RANDOM_AT + LENGTH[chain] && measured[chain] < 0
            && (scan_out[chain] ^ INVERTED[chain]) === 1'b1) begin
          measured[chain] = cycle - ONE_AT;
        end

        if (cycle >= PROBE_FROM && cycle < PROBE_FROM + PROBE_CYCLES) begin
          state = chain_state(chain);
          for (int position = 1; position <= LENGTH[chain]; position++) begin
            expected = pattern[chain][cycle - position] ^ position[0];
            probed[chain]++;
            if (state[position] !== expected) begin
              probe_mismatches[chain]++;
              if (probe_mismatches[chain] <= 3) begin
                $display("PROBE chain %0d position %0d cycle %0d QN %b expected %b", chain, position, cycle,
                         state[position], expected);
              end
            end
          end
        end

        scan_in[chain] = pattern[chain][cycle];
      end
      done[chain] = 1'b1;
    end
  end

  // VERDICT
  initial begin
    bit failed;
    wait (done.and());
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d measured %0d compared %0d mismatches %0d probed %0d probe_mismatches %0d",
               chain, LENGTH[chain], measured[chain], compared[chain], mismatches[chain], probed[chain],
               probe_mismatches[chain]);
      failed |= measured[chain] != LENGTH[chain] || mismatches[chain] != 0 || probe_mismatches[chain] != 0;
    end
    if (failed) begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((CYCLES + 100) * PERIOD_NS);
    $display("SCAN FAIL");
    $error("scan shift did not finish");
    $finish;
  end

endmodule
