// Register ring node: flit register, frame rules and read buffer.
module tre_ring_node
  import tre_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_reset_n,

  // ring pins
  input  logic                  ring_in_valid,
  input  logic                  ring_in_start,
  input  logic [FLIT_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid_q,
  output logic                  ring_out_start_q,
  output logic [FLIT_WIDTH-1:0] ring_out_data_q,

  // crossing
  output logic                  hs_start,
  output logic                  hs_write,
  output logic [ADDR_WIDTH-1:0] hs_addr,
  output logic [REG_WIDTH-1:0]  hs_wdata,
  input  logic                  hs_idle,
  input  logic                  hs_done,
  input  logic [REG_WIDTH-1:0]  hs_rdata
);

  // FLIT DECODE
  logic                  in_header;
  logic                  in_data;
  logic                  after_header;  // last ring cycle held a header
  logic                  pass_data;
  logic                  request;
  logic [1:0]            opcode;
  logic [HOP_WIDTH-1:0]  hop;
  logic [ADDR_WIDTH-1:0] address;
  logic                  addressed;

  assign in_header = ring_in_valid & ring_in_start;
  assign in_data   = ring_in_valid & ~ring_in_start;
  assign pass_data = in_data & after_header;

  assign request   = ~ring_in_data[FLIT_RESPONSE];
  assign opcode    = ring_in_data[FLIT_CODE_HIGH:FLIT_CODE_LOW];
  assign hop       = ring_in_data[FLIT_HOP_HIGH:FLIT_HOP_LOW];
  assign address   = ring_in_data[ADDR_WIDTH-1:0];
  assign addressed = in_header & request & (hop == '0);

  // READ BUFFER STATE
  logic                  buffer_outstanding;
  logic                  buffer_full;
  logic [ADDR_WIDTH-1:0] buffer_addr;
  logic [REG_WIDTH-1:0]  buffer_data;

  // STATUS OF AN ADDRESSED REQUEST
  logic [1:0]            status;
  logic                  done;
  logic [ADDR_WIDTH-1:0] response_addr;

  always_comb begin
    case (opcode)
      OP_WRITE,
      OP_READ: begin
        status = hs_idle ? STATUS_DONE : STATUS_BUSY;
      end
      OP_FETCH: begin
        if (buffer_full) begin
          status = STATUS_DONE;
        end else if (buffer_outstanding) begin
          status = STATUS_NOT_READY;
        end else begin
          status = STATUS_ERROR;
        end
      end
      default: begin
        status = STATUS_ERROR;  // reserved opcode
      end
    endcase
  end

  assign done          = (status == STATUS_DONE);
  assign response_addr = (opcode == OP_FETCH) & buffer_full ? buffer_addr : address;

  // OUTGOING HEADER
  logic [FLIT_WIDTH-1:0] header_out;

  always_comb begin
    header_out = ring_in_data;
    if (addressed) begin
      header_out = {1'b1, status, {HOP_WIDTH{1'b0}}, response_addr};
    end else if (request) begin
      header_out[FLIT_HOP_HIGH:FLIT_HOP_LOW] = hop - 1'b1;
    end
  end

  // ACTION PENDING FOR THE DATA FLIT
  // A header only arms its action for the next ring cycle, so a header that
  // is not followed by its data flit starts nothing.
  logic                  pending_write;
  logic                  pending_read;
  logic                  pending_fetch;
  logic [ADDR_WIDTH-1:0] pending_addr;
  logic                  fetch_take;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      after_header  <= 1'b0;
      pending_write <= 1'b0;
      pending_read  <= 1'b0;
      pending_fetch <= 1'b0;
    end else begin
      after_header  <= in_header;
      pending_write <= addressed & done & (opcode == OP_WRITE);
      pending_read  <= addressed & done & (opcode == OP_READ);
      pending_fetch <= addressed & done & (opcode == OP_FETCH);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (addressed) begin
      pending_addr <= address;
    end
  end

  assign hs_start   = pass_data & (pending_write | pending_read);
  assign hs_write   = pending_write;
  assign hs_addr    = pending_addr;
  assign hs_wdata   = ring_in_data;
  assign fetch_take = pass_data & pending_fetch;

  // READ BUFFER
  logic read_start;

  assign read_start = hs_start & ~hs_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      buffer_outstanding <= 1'b0;
      buffer_full        <= 1'b0;
    end else if (read_start) begin
      buffer_outstanding <= 1'b1;
      buffer_full        <= 1'b0;
    end else if (hs_done & buffer_outstanding) begin
      buffer_outstanding <= 1'b0;
      buffer_full        <= 1'b1;
    end else if (fetch_take) begin
      buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (read_start) begin
      buffer_addr <= pending_addr;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hs_done & buffer_outstanding) begin
      buffer_data <= hs_rdata;
    end
  end

  // FLIT REGISTER
  // Also the input register of the ring pins. Start and data load 0 with
  // valid 0, so the pins read 0 between flits.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid_q <= 1'b0;
      ring_out_start_q <= 1'b0;
      ring_out_data_q  <= '0;
    end else if (in_header) begin
      ring_out_valid_q <= 1'b1;
      ring_out_start_q <= 1'b1;
      ring_out_data_q  <= header_out;
    end else if (pass_data) begin
      ring_out_valid_q <= 1'b1;
      ring_out_start_q <= 1'b0;
      ring_out_data_q  <= fetch_take ? buffer_data : ring_in_data;
    end else begin
      ring_out_valid_q <= 1'b0;
      ring_out_start_q <= 1'b0;
      ring_out_data_q  <= '0;
    end
  end

  // CHECKS
  buffer_one_state: assert property (@(posedge ring_clk) disable iff (ring_reset_n !== 1'b1) !(buffer_outstanding & buffer_full));
  read_apart_from_done: assert property (@(posedge ring_clk) disable iff (ring_reset_n !== 1'b1) !(read_start & hs_done));

endmodule
