// Channel command queue with a pair of output registers at its head, which ch_cmd_data
// selects between by a registered read select. A pair register is filled whenever the
// registered count says that one is free, from the queue or, with the queue empty,
// straight from the push, so ch_cmd_ready moves only the select, the count and the valid
// and the hit latency stays at one edge here. Each accepted write command is reported
// a cycle later, so that the data path never starts a line on ch_wdata ahead of its command.
module ppe_cmd_unit
  import ppe_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        ch_cmd_valid,
  input  logic        ch_cmd_ready,
  output logic [63:0] ch_cmd_data,
  output logic        accepted,
  output logic        write_sent,
  output logic        empty
);

  // The unit holds DEPTH + 1 commands, as many as the lookup reserves: two in the
  // output pair and the rest in the queue. The queue fills only while both pair
  // registers are held, so it never needs more than DEPTH - 1 entries.
  localparam int QUEUE = DEPTH - 1;
  localparam int PTR_W = $clog2(QUEUE);

  logic [63:0]      queue [QUEUE];
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;
  logic [PTR_W:0]   count;
  logic             backlog;
  logic             pair_free;
  logic             fill;
  logic             direct;
  logic             enqueue;
  logic             dequeue;

  logic cmd_valid_q;

  // The channel valid is its register gated by the slice's boundary reset register, so that
  // no transfer completes from the edge after the boundary register takes the reset.
  assign ch_cmd_valid = cmd_valid_q && !port_rst;

  assign backlog  = (count != '0);
  assign accepted = ch_cmd_valid && ch_cmd_ready;
  assign direct   = push_valid && pair_free && !backlog;
  assign enqueue  = push_valid && !direct;
  assign dequeue  = pair_free && backlog;
  assign fill     = direct || dequeue;
  assign empty    = !ch_cmd_valid && !backlog;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[tail] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (enqueue) begin
        tail <= (tail == PTR_W'(QUEUE - 1)) ? '0 : tail + 1'b1;
      end
      if (dequeue) begin
        head <= (head == PTR_W'(QUEUE - 1)) ? '0 : head + 1'b1;
      end
      count <= count + (PTR_W + 1)'(enqueue) - (PTR_W + 1)'(dequeue);
    end
  end

  // output pair
  logic [63:0] pair [2];
  logic        pair_write_q;
  logic        pair_read_q;
  logic [1:0]  pair_count_q;
  logic [1:0]  pair_count_next;

  assign pair_free       = (pair_count_q != 2'd2);
  assign pair_count_next = pair_count_q + 2'(fill) - 2'(accepted);
  assign ch_cmd_data     = pair[pair_read_q];

  always_ff @(posedge clk) begin
    if (fill) begin
      pair[pair_write_q] <= backlog ? queue[head] : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_write_q <= 1'b0;
      pair_read_q  <= 1'b0;
      pair_count_q <= '0;
      cmd_valid_q  <= 1'b0;
    end else begin
      if (fill) begin
        pair_write_q <= !pair_write_q;
      end
      if (accepted) begin
        pair_read_q <= !pair_read_q;
      end
      pair_count_q <= pair_count_next;
      cmd_valid_q  <= (pair_count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sent <= 1'b0;
    end else begin
      write_sent <= accepted && (ch_cmd_data[63:62] == CH_WRITE);
    end
  end

  // pushes are reserved ahead, so the queue never overflows
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(enqueue && !dequeue && count == (PTR_W + 1)'(QUEUE)));
    end
  end

endmodule
