// One SRAM bank with its slot mux, read pipeline, key compare and clear counter.
module tre_bank
  import tre_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                            clk,
  input  logic                            core_reset_n,
  input  logic                            scan_en,

  // Every bank sees the whole per-bank vectors and uses its own bit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANKS-1:0]                l2_bank_use,
  input  logic [BANKS-1:0]                l2_bank_port,
  input  logic [BANKS-1:0][WAY_WIDTH-1:0] l2_bank_way,
  input  logic [BANKS-1:0]                wr_bank,
  input  logic [BANKS-1:0]                cp_read_bank,
  input  logic [BANKS-1:0]                cp_write_bank,
  input  logic [BANKS-1:0]                clr_start,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [PORTS-1:0][ROW_WIDTH-1:0] l2_row,
  input  logic [PORTS-1:0][KEY_WIDTH-1:0] l2_key,
  input  logic [ROW_WIDTH-1:0]            wr_row,
  input  logic [CODE_WIDTH-1:0]           wr_data,
  input  logic [ROW_WIDTH-1:0]            cp_read_row,
  input  logic [ROW_WIDTH-1:0]            cp_write_row,
  input  logic [CODE_WIDTH-1:0]           cp_write_data,

  output logic                            cp_rd_valid,
  output logic [CODE_WIDTH-1:0]           cp_rd_data,
  output logic                            clr_done,

  output logic                            l5_valid,
  output logic                            l5_port,
  output logic [WAY_WIDTH-1:0]            l5_way,
  output logic                            l5_hit,
  output logic [ACTION_WIDTH-1:0]         l5_action,
  output logic                            l5_corrected,
  output logic                            l5_uncorrectable
);

  // L3 SLOT REQUESTS
  logic                  lookup;
  logic                  lookup_port;
  logic                  update;
  logic                  copy_read;
  logic                  copy_write;
  logic                  clear;
  logic                  clear_running;
  logic [ROW_WIDTH-1:0]  clear_row;

  assign lookup      = l2_bank_use[BANK];
  assign lookup_port = l2_bank_port[BANK];
  assign update      = wr_bank[BANK];
  assign copy_read   = cp_read_bank[BANK];
  assign copy_write  = cp_write_bank[BANK];

  // The counter runs from reset, but the macros stay idle until the core leaves it.
  assign clear = clear_running & core_reset_n;

  // SLOT MUX
  // Lookup, update write, copy read, copy write, clear, in that order.
  logic                  take_update;
  logic                  take_copy_read;
  logic                  take_copy_write;
  logic                  take_clear;
  logic                  sram_ce;
  logic                  sram_we;
  logic [ROW_WIDTH-1:0]  sram_addr;
  logic [CODE_WIDTH-1:0] sram_wdata;
  logic [CODE_WIDTH-1:0] sram_rdata;

  assign take_update     = update & ~lookup;
  assign take_copy_read  = copy_read & ~lookup & ~update;
  assign take_copy_write = copy_write & ~lookup & ~update & ~copy_read;
  assign take_clear      = clear & ~lookup & ~update & ~copy_read & ~copy_write;

  assign sram_ce = lookup | update | copy_read | copy_write | clear;
  assign sram_we = take_update | take_copy_write | take_clear;

  always_comb begin
    if (lookup) begin
      sram_addr = l2_row[lookup_port];
    end else if (update) begin
      sram_addr = wr_row;
    end else if (copy_read) begin
      sram_addr = cp_read_row;
    end else if (copy_write) begin
      sram_addr = cp_write_row;
    end else begin
      sram_addr = clear_row;
    end
  end

  // A clear writes the all-zero codeword.
  always_comb begin
    if (update) begin
      sram_wdata = wr_data;
    end else if (copy_write) begin
      sram_wdata = cp_write_data;
    end else begin
      sram_wdata = '0;
    end
  end

  // MACRO PAIR
  tre_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // CLEAR COUNTER
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clear_running <= 1'b1;
      clear_row     <= '0;
    end else if (clr_start[BANK]) begin
      clear_running <= 1'b1;
      clear_row     <= '0;
    end else if (take_clear) begin
      clear_running <= clear_row != '1;
      clear_row     <= clear_row + 1'b1;
    end
  end

  assign clr_done = take_clear & (clear_row == '1);

  // L3 MOUTH REGISTERS
  logic                  mouth_lookup;
  logic                  mouth_copy;
  logic                  mouth_clk;
  logic [KEY_WIDTH-1:0]  mouth_key;
  logic                  mouth_port;
  logic [WAY_WIDTH-1:0]  mouth_way;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mouth_lookup <= 1'b0;
      mouth_copy   <= 1'b0;
    end else begin
      mouth_lookup <= lookup;
      mouth_copy   <= take_copy_read;
    end
  end

  tre_icg u_mouth_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (mouth_clk)
  );

  always_ff @(posedge mouth_clk) begin
    mouth_key  <= l2_key[lookup_port];
    mouth_port <= lookup_port;
    mouth_way  <= l2_bank_way[BANK];
  end

  // L4 READ REGISTER
  // Loaded only in the cycle after a read, so the unknown output of an idle macro never enters the pipeline.
  logic                      read_lookup;
  logic                      read_clk;
  logic [CODE_WIDTH-1:0]     read_code;
  logic [SYNDROME_WIDTH-1:0] read_syndrome;
  logic [SYNDROME_WIDTH-1:0] syndrome;
  logic [KEY_WIDTH-1:0]      read_key;
  logic                      read_port;
  logic [WAY_WIDTH-1:0]      read_way;

  tre_secded_syndrome u_syndrome (
    .code     (sram_rdata),
    .syndrome (syndrome)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_lookup <= 1'b0;
      cp_rd_valid <= 1'b0;
    end else begin
      read_lookup <= mouth_lookup;
      cp_rd_valid <= mouth_copy;
    end
  end

  tre_icg u_read_gate (
    .clk         (clk),
    .enable      (mouth_lookup | mouth_copy),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_code     <= sram_rdata;
    read_syndrome <= syndrome;
    read_key      <= mouth_key;
    read_port     <= mouth_port;
    read_way      <= mouth_way;
  end

  // COPY BUS
  // Raw codeword, errors included
  assign cp_rd_data = read_code & {CODE_WIDTH{cp_rd_valid}};

  // L5 CORRECTION AND COMPARE
  logic [DATA_WIDTH-1:0] row_data;
  logic                  row_corrected;
  logic                  row_uncorrectable;
  logic                  key_match;
  logic                  action_set;
  logic                  hit;
  logic                  result_clk;

  tre_secded_dec u_decoder (
    .code          (read_code),
    .syndrome      (read_syndrome),
    .data          (row_data),
    .corrected     (row_corrected),
    .uncorrectable (row_uncorrectable)
  );

  assign key_match  = row_data[DATA_WIDTH-1:ACTION_WIDTH] == read_key;
  assign action_set = row_data[ACTION_WIDTH-1:0] != '0;
  assign hit        = read_lookup & key_match & action_set & ~row_uncorrectable;

  // L5 RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      l5_valid <= 1'b0;
    end else begin
      l5_valid <= read_lookup;
    end
  end

  // The gate also opens after a result and during reset, so that every field returns to 0 without a lookup.
  tre_icg u_result_gate (
    .clk         (clk),
    .enable      (read_lookup | l5_valid | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    l5_port          <= read_lookup & read_port;
    l5_way           <= {WAY_WIDTH{read_lookup}} & read_way;
    l5_hit           <= hit;
    l5_action        <= {ACTION_WIDTH{hit}} & row_data[ACTION_WIDTH-1:0];
    l5_corrected     <= read_lookup & row_corrected;
    l5_uncorrectable <= read_lookup & row_uncorrectable;
  end

  // SLOT CHECKS
  // The schedulers never give one slot to two sources, and nothing else uses the slot of a bank in clear.
  slot_single: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    3'(lookup) + 3'(update) + 3'(copy_read) + 3'(copy_write) <= 3'd1);

  slot_clear: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    !(clear_running && (lookup || update || copy_read || copy_write)));

endmodule
