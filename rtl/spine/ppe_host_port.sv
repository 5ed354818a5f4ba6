// Host port: pin registers, request and write data queues, host credits.
// Every host input is sampled by a register at the pins (edge 0). The router
// reads the queue heads, which bypass an empty queue, so a request can reach
// the router register at the next edge. Credits owed to the host are counted
// and sent one a cycle. Request credits go out only while the engine is
// enabled. Write-line credits wait for the first enable after reset and then
// keep coming back, so WRITEs already taken can still send their lines.
module ppe_host_port
  import ppe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // host pins
  input  logic                  host_req_valid,
  // bits [63:56] are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           host_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  host_req_credit,
  input  logic                  host_wd_valid,
  input  logic [BEAT_W-1:0]     host_wd_data,
  output logic                  host_wd_credit,
  input  logic                  host_rd_credit,

  // credit release
  input  logic                  credit_enable,

  // requests in the request queue after this edge
  output logic [3:0]            req_held_next,

  // request queue head
  output logic                  req_head_valid,
  output logic [1:0]            req_head_slice,
  output logic [1:0]            req_head_op,
  output logic [HOST_TAG_W-1:0] req_head_tag,
  output logic [SPAGE_W-1:0]    req_head_page,
  output logic [LINE_IDX_W-1:0] req_head_line,
  input  logic                  req_pop,

  // write data queue head
  output logic                  wd_head_valid,
  output logic [BEAT_W-1:0]     wd_head_data,
  input  logic                  wd_pop,
  input  logic                  wd_line_done,

  // read credit from the host
  output logic                  rd_credit
);

  localparam int REQ_ENTRIES = 8;
  localparam int WD_LINES    = 4;
  localparam int WD_ENTRIES  = 2 * WD_LINES;

  typedef struct packed {
    logic [1:0]            slice;
    logic [1:0]            op;
    logic [HOST_TAG_W-1:0] tag;
    logic [SPAGE_W-1:0]    page;
    logic [LINE_IDX_W-1:0] line;
  } request_t;

  // pin registers
  logic                  in_req_valid_q;
  logic [55:0]           in_req_data_q;
  logic                  in_wd_valid_q;
  logic [BEAT_W-1:0]     in_wd_data_q;
  logic                  in_rd_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_req_valid_q <= 1'b0;
      in_wd_valid_q  <= 1'b0;
      in_rd_credit_q <= 1'b0;
    end else begin
      in_req_valid_q <= host_req_valid;
      in_wd_valid_q  <= host_wd_valid;
      in_rd_credit_q <= host_rd_credit;
    end
  end

  // data pin registers load only with their valid, gated straight from the pins
  logic req_pin_clk;
  logic wd_pin_clk;

  ppe_clock_gate u_req_pin_gate (
    .clk       (clk),
    .enable    (host_req_valid),
    .scan_en   (scan_en),
    .gated_clk (req_pin_clk)
  );

  ppe_clock_gate u_wd_pin_gate (
    .clk       (clk),
    .enable    (host_wd_valid),
    .scan_en   (scan_en),
    .gated_clk (wd_pin_clk)
  );

  always_ff @(posedge req_pin_clk) begin
    in_req_data_q <= host_req_data[55:0];
  end

  always_ff @(posedge wd_pin_clk) begin
    in_wd_data_q <= host_wd_data;
  end

  assign rd_credit = in_rd_credit_q;

  // request decode
  logic [PAGE_W-1:0] in_page;
  logic [1:0]        in_op;
  request_t          in_entry;

  assign in_page        = in_req_data_q[LINE_ADDR_W-1:LINE_IDX_W];
  assign in_op          = in_req_data_q[55:54];
  assign in_entry.slice = in_page[1:0] ^ in_page[3:2] ^ in_page[5:4] ^ in_page[7:6];
  assign in_entry.op    = (in_op == 2'd3) ? OP_READ : in_op;
  assign in_entry.tag   = in_req_data_q[53:44];
  assign in_entry.page  = in_page[PAGE_W-1:2];
  assign in_entry.line  = in_req_data_q[LINE_IDX_W-1:0];

  // request queue
  request_t req_head;

  ppe_host_queue #(
    .WIDTH   ($bits(request_t)),
    .ENTRIES (REQ_ENTRIES)
  ) u_req_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_req_valid_q),
    .in_data    (in_entry),
    .head_valid (req_head_valid),
    .head_data  (req_head),
    .pop        (req_pop)
  );

  assign req_head_slice = req_head.slice;
  assign req_head_op    = req_head.op;
  assign req_head_tag   = req_head.tag;
  assign req_head_page  = req_head.page;
  assign req_head_line  = req_head.line;

  // write data queue
  ppe_host_queue #(
    .WIDTH   (BEAT_W),
    .ENTRIES (WD_ENTRIES)
  ) u_wd_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_wd_valid_q),
    .in_data    (in_wd_data_q),
    .head_valid (wd_head_valid),
    .head_data  (wd_head_data),
    .pop        (wd_pop)
  );

  // request queue fill, for the flush
  logic [3:0] req_held_q;

  assign req_held_next = req_held_q + 4'(in_req_valid_q) - 4'(req_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_held_q <= '0;
    end else begin
      req_held_q <= req_held_next;
    end
  end

  // credits owed to the host
  logic [3:0] req_owed_q;
  logic [2:0] wd_owed_q;
  logic       wd_released_q;
  logic       req_send;
  logic       wd_send;

  assign req_send = credit_enable && (req_owed_q != '0);
  assign wd_send  = (credit_enable || wd_released_q) && (wd_owed_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_owed_q      <= 4'(REQ_ENTRIES);
      wd_owed_q       <= 3'(WD_LINES);
      wd_released_q   <= 1'b0;
      host_req_credit <= 1'b0;
      host_wd_credit  <= 1'b0;
    end else begin
      req_owed_q      <= req_owed_q + 4'(req_pop) - 4'(req_send);
      wd_owed_q       <= wd_owed_q + 3'(wd_line_done) - 3'(wd_send);
      wd_released_q   <= wd_released_q || credit_enable;
      host_req_credit <= req_send;
      host_wd_credit  <= wd_send;
    end
  end

endmodule
