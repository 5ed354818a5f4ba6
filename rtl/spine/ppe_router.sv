// Router: sends the head request to its slice when that slice has a credit.
// A request needs a request credit of its slice. A WRITE also takes one of the
// slice's write line credits and leaves its slice number in a destination
// queue, so its data line follows it to the same slice later, in WRITE order.
// The data side sends one line as two beats on consecutive cycles. During a
// flush the spine holds the queue head back, and idle tells it that every
// request sent has retired at its slice and every WRITE line has gone out.
module ppe_router
  import ppe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // request queue head
  input  logic                  req_head_valid,
  input  logic [1:0]            req_head_slice,
  input  logic [1:0]            req_head_op,
  input  logic [HOST_TAG_W-1:0] req_head_tag,
  input  logic [SPAGE_W-1:0]    req_head_page,
  input  logic [LINE_IDX_W-1:0] req_head_line,
  output logic                  req_pop,
  input  logic                  req_hold,
  output logic                  idle,

  // write data queue head
  input  logic                  wd_head_valid,
  input  logic [BEAT_W-1:0]     wd_head_data,
  output logic                  wd_pop,
  output logic                  wd_line_done,

  // credits from the slices
  input  logic [3:0]            slice_req_credit,
  input  logic [3:0]            slice_wd_credit,

  // router register
  output logic [3:0]            out_req_valid,
  output logic [1:0]            out_req_op,
  output logic [HOST_TAG_W-1:0] out_req_tag,
  output logic [SPAGE_W-1:0]    out_req_page,
  output logic [LINE_IDX_W-1:0] out_req_line,
  output logic [3:0]            out_wd_valid,
  output logic [BEAT_W-1:0]     out_wd_data
);

  localparam int DEST_ENTRIES = 8;

  // slice credit counters
  logic [3:0] req_credits_q [4];
  logic [5:0] wd_credits_q  [4];
  logic [3:0] has_req_credit;
  logic [3:0] has_wd_credit;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      has_req_credit[s] = (req_credits_q[s] != '0);
      has_wd_credit[s]  = (wd_credits_q[s] != '0);
    end
  end

  // destination queue of WRITEs whose data is not yet sent
  logic [1:0] dest_q [DEST_ENTRIES];
  logic [2:0] dest_wr_ptr_q;
  logic [2:0] dest_rd_ptr_q;
  logic [3:0] dest_count_q;
  logic       dest_full;
  logic       dest_push;
  logic       dest_pop;

  assign dest_full = (dest_count_q == 4'(DEST_ENTRIES));

  // request dispatch
  logic [3:0] head_select;
  logic       head_write;
  logic       head_has_req;
  logic       head_has_wd;
  logic       dispatch;

  assign head_select  = 4'b0001 << req_head_slice;
  assign head_write   = (req_head_op == OP_WRITE);
  assign head_has_req = |(head_select & has_req_credit);
  assign head_has_wd  = |(head_select & has_wd_credit);
  assign dispatch     = req_head_valid && !req_hold && head_has_req && (!head_write || (head_has_wd && !dest_full));
  assign req_pop      = dispatch;
  assign dest_push    = dispatch && head_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        req_credits_q[s] <= '0;
        wd_credits_q[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        req_credits_q[s] <= req_credits_q[s] + 4'(slice_req_credit[s]) - 4'(dispatch && head_select[s]);
        wd_credits_q[s]  <= wd_credits_q[s] + 6'(slice_wd_credit[s]) - 6'(dest_push && head_select[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_req_valid <= '0;
    end else begin
      out_req_valid <= dispatch ? head_select : 4'b0000;
    end
  end

  logic req_clk;

  ppe_clock_gate u_req_gate (
    .clk       (clk),
    .enable    (dispatch),
    .scan_en   (scan_en),
    .gated_clk (req_clk)
  );

  always_ff @(posedge req_clk) begin
    out_req_op   <= req_head_op;
    out_req_tag  <= req_head_tag;
    out_req_page <= req_head_page;
    out_req_line <= req_head_line;
  end

  // destination queue
  always_ff @(posedge clk) begin
    if (dest_push) begin
      dest_q[dest_wr_ptr_q] <= req_head_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_wr_ptr_q <= '0;
      dest_rd_ptr_q <= '0;
      dest_count_q  <= '0;
    end else begin
      dest_wr_ptr_q <= dest_wr_ptr_q + 3'(dest_push);
      dest_rd_ptr_q <= dest_rd_ptr_q + 3'(dest_pop);
      dest_count_q  <= dest_count_q + 4'(dest_push) - 4'(dest_pop);
    end
  end

  // write data dispatch
  logic       second_beat_q;
  logic [1:0] line_slice_q;
  logic       first_beat;
  logic [1:0] dest_head;

  assign dest_head    = dest_q[dest_rd_ptr_q];
  assign first_beat   = !second_beat_q && (dest_count_q != '0) && wd_head_valid;
  assign dest_pop     = first_beat;
  assign wd_pop       = first_beat || second_beat_q;
  assign wd_line_done = second_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_q <= 1'b0;
      out_wd_valid  <= '0;
    end else begin
      second_beat_q <= first_beat;
      if (first_beat) begin
        out_wd_valid <= 4'b0001 << dest_head;
      end else if (second_beat_q) begin
        out_wd_valid <= 4'b0001 << line_slice_q;
      end else begin
        out_wd_valid <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      line_slice_q <= dest_head;
    end
  end

  logic wd_clk;

  ppe_clock_gate u_wd_gate (
    .clk       (clk),
    .enable    (wd_pop),
    .scan_en   (scan_en),
    .gated_clk (wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    out_wd_data <= wd_head_data;
  end

  // nothing in flight towards the slices
  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int s = 0; s < 4; s++) begin
      credits_home = credits_home && (req_credits_q[s] == 4'(SLICE_REQ_CREDITS));
    end
  end

  assign idle = credits_home && (dest_count_q == '0) && !second_beat_q;

  // the second beat of a line is always one cycle behind the first at the pins
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(second_beat_q && !wd_head_valid))
        else $error("second write beat missing");
    end
  end

endmodule
