// Channel write data port. Write descriptors are served in order: a host line or a
// promotion copy is read from the line buffer one beat a cycle, a metadata line is
// made from its descriptor. A beat lands two cycles after its read is issued and goes
// into a pair of output registers if the registered count shows one free; otherwise it
// is dropped and the send position rewinds to it, since the line buffer still holds the
// line. ch_wdata is the pair register at a registered read select, so ch_wdata_ready
// moves only that select and the count, never a wide enable.
module ppe_wdata_port
  import ppe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              port_rst,
  input  logic              init_done,

  // write descriptors and their commands
  input  logic              wdesc_valid,
  input  logic [1:0]        wdesc_kind,
  input  logic [4:0]        wdesc_slot,
  input  logic [63:0]       wdesc_vector,
  input  logic [SLOT_W-1:0] wdesc_slot_code,
  output logic              wdesc_ready,
  output logic              wq_empty,
  input  logic              wcmd_sent,

  // line buffer
  input  logic              host_line_written,
  input  logic [1:0]        bank_busy,
  output logic              read_req,
  output logic              read_bank,
  output logic [5:0]        read_addr,
  input  logic [BEAT_W-1:0] read_data [2],

  // channel write data
  output logic              ch_wdata_valid,
  input  logic              ch_wdata_ready,
  output logic [BEAT_W-1:0] ch_wdata,

  // credits and freed slots
  output logic              wd_credit,
  output logic              promo_free,
  output logic [4:0]        promo_free_slot
);

  localparam logic [1:0] KIND_HOST  = 2'd0;
  localparam logic [1:0] KIND_PROMO = 2'd1;
  localparam logic [1:0] KIND_META  = 2'd2;
  localparam int         DEPTH      = 8;
  localparam int         READY_ROOM = 4;
  localparam int         HOST_LINES = 32;

  // Write descriptor FIFO. Control may have four pushes on their way when it samples
  // wdesc_ready, so ready means room for four more. A metadata line keeps its payload
  // in one register, so wdesc_ready also stays low while a metadata descriptor is queued.
  logic [1:0]         desc_kind [DEPTH];
  logic [4:0]         desc_slot [DEPTH];
  logic [3:0]         desc_wr_q;
  logic [SLOT_W+63:0] meta_line_q;
  logic               meta_queued_q;

  always_ff @(posedge clk) begin
    if (wdesc_valid) begin
      desc_kind[desc_wr_q[2:0]] <= wdesc_kind;
      desc_slot[desc_wr_q[2:0]] <= wdesc_slot;
    end
    if (wdesc_valid && (wdesc_kind == KIND_META)) begin
      meta_line_q <= {wdesc_slot_code, wdesc_vector};
    end
  end

  // Send position: the next beat to read. Commit position: the next beat to enter
  // the output pair. A position is a descriptor number and a beat number.
  logic [3:0] send_desc_q;
  logic       send_beat_q;
  logic [3:0] commit_desc_q;
  logic       commit_beat_q;
  logic [5:0] host_written_q;
  logic [5:0] host_send_q;
  logic [5:0] host_commit_q;
  logic [3:0] cmd_sent_q;

  logic [1:0] send_kind;
  logic       send_valid;
  logic       send_meta;
  logic       send_host;
  logic       issue;
  logic [1:0] pair_count_q;
  logic       room;

  assign send_kind  = desc_kind[send_desc_q[2:0]];
  assign send_valid = send_desc_q != desc_wr_q;
  assign send_meta  = send_kind == KIND_META;
  assign send_host  = send_kind == KIND_HOST;
  assign room       = pair_count_q != 2'd2;

  // Issue when the line's write command has been accepted on ch_cmd (cmd_sent_q counts
  // them in descriptor order, so a line never goes ahead of its command), the line is
  // there and its bank is free. While both pair registers are held nothing is issued,
  // to avoid reading beats that would only be dropped.
  assign issue     = send_valid && (send_desc_q != cmd_sent_q) && room && (send_meta || (!bank_busy[send_beat_q] && (!send_host || (host_send_q != host_written_q))));
  assign read_req  = issue && !send_meta;
  assign read_bank = send_beat_q;
  assign read_addr = send_host ? {1'b0, host_send_q[4:0]} : {1'b1, desc_slot[send_desc_q[2:0]]};

  // read in flight: the SRAM output is valid in the cycle after the issue
  logic       flight_valid_q;
  logic [3:0] flight_desc_q;
  logic       flight_beat_q;
  logic       flight_meta_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid_q <= 1'b0;
    end else begin
      flight_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_desc_q <= send_desc_q;
      flight_beat_q <= send_beat_q;
      flight_meta_q <= send_meta;
    end
  end

  // landing: the expected beat enters the output pair if it has room, else the send rewinds
  logic              expected;
  logic              accept;
  logic              rewind;
  logic              commit_last;
  logic [1:0]        commit_kind;
  logic [BEAT_W-1:0] incoming;

  assign expected    = flight_valid_q && (flight_desc_q == commit_desc_q) && (flight_beat_q == commit_beat_q);
  assign accept      = expected && room;
  assign rewind      = expected && !room;
  assign commit_last = accept && commit_beat_q;
  assign commit_kind = desc_kind[commit_desc_q[2:0]];

  always_comb begin
    if (!flight_meta_q) begin
      incoming = read_data[flight_beat_q];
    end else if (!flight_beat_q) begin
      incoming = {{(BEAT_W-SLOT_W-64){1'b0}}, meta_line_q};
    end else begin
      incoming = '0;
    end
  end

  // output pair
  logic [BEAT_W-1:0] pair [2];
  logic              pair_write_q;
  logic              pair_read_q;
  logic              sent;
  logic [1:0]        pair_count_next;

  logic              wdata_valid_q;

  // The channel valid is its register gated by the slice's boundary reset register, so that
  // no transfer completes from the edge after the boundary register takes the reset.
  assign ch_wdata_valid  = wdata_valid_q && !port_rst;
  assign sent            = ch_wdata_valid && ch_wdata_ready;
  assign pair_count_next = pair_count_q + 2'(accept) - 2'(sent);
  assign ch_wdata        = pair[pair_read_q];

  always_ff @(posedge clk) begin
    if (accept) begin
      pair[pair_write_q] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_write_q   <= 1'b0;
      pair_read_q    <= 1'b0;
      pair_count_q   <= '0;
      wdata_valid_q  <= 1'b0;
    end else begin
      if (accept) begin
        pair_write_q <= !pair_write_q;
      end
      if (sent) begin
        pair_read_q <= !pair_read_q;
      end
      pair_count_q   <= pair_count_next;
      wdata_valid_q  <= (pair_count_next != 2'd0);
    end
  end

  // positions and counts
  logic [3:0] desc_count_next;
  logic       meta_queued_next;

  assign desc_count_next  = desc_wr_q + 4'(wdesc_valid) - commit_desc_q - 4'(commit_last);
  assign meta_queued_next = (meta_queued_q || (wdesc_valid && (wdesc_kind == KIND_META))) && !(commit_last && (commit_kind == KIND_META));

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_wr_q      <= '0;
      send_desc_q    <= '0;
      send_beat_q    <= 1'b0;
      commit_desc_q  <= '0;
      commit_beat_q  <= 1'b0;
      host_written_q <= '0;
      host_send_q    <= '0;
      host_commit_q  <= '0;
      meta_queued_q  <= 1'b0;
      cmd_sent_q     <= '0;
      wdesc_ready    <= 1'b0;
      wq_empty       <= 1'b1;
    end else begin
      if (wdesc_valid) begin
        desc_wr_q <= desc_wr_q + 4'd1;
      end
      if (rewind) begin
        send_desc_q <= commit_desc_q;
        send_beat_q <= commit_beat_q;
        host_send_q <= host_commit_q;
      end else if (issue) begin
        send_beat_q <= !send_beat_q;
        if (send_beat_q) begin
          send_desc_q <= send_desc_q + 4'd1;
        end
        if (send_beat_q && send_host) begin
          host_send_q <= host_send_q + 6'd1;
        end
      end
      if (accept) begin
        commit_beat_q <= !commit_beat_q;
      end
      if (commit_last) begin
        commit_desc_q <= commit_desc_q + 4'd1;
      end
      if (commit_last && (commit_kind == KIND_HOST)) begin
        host_commit_q <= host_commit_q + 6'd1;
      end
      if (host_line_written) begin
        host_written_q <= host_written_q + 6'd1;
      end
      if (wcmd_sent) begin
        cmd_sent_q <= cmd_sent_q + 4'd1;
      end
      meta_queued_q <= meta_queued_next;
      wdesc_ready   <= (desc_count_next <= 4'(DEPTH - READY_ROOM)) && !meta_queued_next;
      wq_empty      <= (desc_count_next == 4'd0) && (pair_count_next == 2'd0);
    end
  end

  // Write line credits: 32 once the init sweep is done, then one for every host line
  // whose beat 1 has entered the output pair, one pulse a cycle.
  logic       credits_given_q;
  logic [6:0] credit_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_given_q <= 1'b0;
      credit_count_q  <= '0;
      wd_credit       <= 1'b0;
    end else begin
      if (init_done) begin
        credits_given_q <= 1'b1;
      end
      credit_count_q <= credit_count_q + ((init_done && !credits_given_q) ? 7'(HOST_LINES) : 7'd0) + 7'(commit_last && (commit_kind == KIND_HOST)) - 7'(credit_count_q != 7'd0);
      wd_credit      <= credit_count_q != 7'd0;
    end
  end

  // promotion slot free once its beat 1 has entered the output pair
  always_ff @(posedge clk) begin
    if (rst) begin
      promo_free <= 1'b0;
    end else begin
      promo_free <= commit_last && (commit_kind == KIND_PROMO);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_last) begin
      promo_free_slot <= desc_slot[commit_desc_q[2:0]];
    end
  end

endmodule
