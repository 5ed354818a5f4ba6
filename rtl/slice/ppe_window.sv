// Decoder window: channel read data in, one aligned line image out per read-out.
// Every read descriptor except metadata owns one window entry, addressed by its place
// in the line FIFO. A record that spans two channel lines is realigned on its way in, so
// that every entry is read in one cycle from both banks; a record inside one line is
// realigned on its way out. Metadata responses bypass the window.
module ppe_window
  import ppe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,
  input  logic                  init_done,

  // channel read data
  input  logic                  ch_rdata_valid,
  output logic                  ch_rdata_ready,
  input  logic [BEAT_W-1:0]     ch_rdata,

  // read descriptors
  input  logic                  rdesc_valid,
  input  logic [1:0]            rdesc_kind,
  input  logic                  rdesc_two,
  input  logic [2:0]            rdesc_offset,
  input  logic [HOST_TAG_W-1:0] rdesc_tag,
  input  logic                  rdesc_promote,
  input  logic [4:0]            rdesc_promo_slot,

  // metadata fill
  output logic                  meta_valid,
  output logic [63:0]           meta_vector,
  output logic [SLOT_W-1:0]     meta_slot,

  // descriptor retire
  output logic                  rd_retire,
  output logic [1:0]            rd_retire_sectors,

  // read-out
  output logic                  line_done,
  input  logic                  read_go,
  output logic [2*BEAT_W-1:0]   entry,
  output logic [287:0]          entry_next,
  output logic [5:1]            entry_mode_next,
  output logic [5:0]            entry_mode,
  output logic                  entry_base,
  output logic                  entry_narrow,
  output logic                  entry_wide,
  output logic [HOST_TAG_W-1:0] entry_tag,
  output logic                  entry_promote,
  output logic [4:0]            entry_slot
);

  localparam logic [1:0] KIND_RECORD = 2'd1;
  localparam logic [1:0] KIND_META   = 2'd2;

  // Encodings 0 to 5 keep their own value as decode class; escape, unknown
  // encodings and raw lines all pass the 64 bytes through.
  localparam logic [2:0] CLASS_PASS  = 3'd7;

  // Channel input register, no beat taken before the init sweep is done. The beat
  // register loads on every edge, so ch_rdata_valid only reaches beat_valid_q, and
  // beat_q is used only in the cycle after a valid beat.
  logic              ready_q;
  logic              beat_valid_q;
  logic [BEAT_W-1:0] beat_q;
  logic [BEAT_W-9:0] prev_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      ready_q      <= init_done;
      beat_valid_q <= ch_rdata_valid && ch_rdata_ready;
    end
  end

  // ch_rdata_ready is gated by the slice's boundary reset register as the channel valids are,
  // so that no beat is taken from the edge after the boundary register takes the reset.
  assign ch_rdata_ready = ready_q && !port_rst;

  always_ff @(posedge clk) begin
    beat_q <= ch_rdata;
    if (beat_valid_q) begin
      prev_q <= beat_q[BEAT_W-1:8];
    end
  end

  // channel-order descriptor FIFO
  logic [1:0] chan_kind   [32];
  logic       chan_two    [32];
  logic [2:0] chan_offset [32];
  logic [4:0] chan_wr_q;
  logic [4:0] chan_rd_q;

  always_ff @(posedge clk) begin
    if (rdesc_valid) begin
      chan_kind[chan_wr_q]   <= rdesc_kind;
      chan_two[chan_wr_q]    <= rdesc_two;
      chan_offset[chan_wr_q] <= rdesc_offset;
    end
  end

  // line FIFO, one entry per raw line or record, index = window address; the decode
  // class of a record is written when its encoding byte arrives
  logic [HOST_TAG_W-1:0] line_tag     [32];
  logic                  line_promote [32];
  logic [4:0]            line_slot    [32];
  logic                  line_two     [32];
  logic                  line_single  [32];
  logic [2:0]            line_offset  [32];
  logic [2:0]            line_class   [32];
  logic [4:0]            line_wr_q;
  logic [4:0]            line_rx_q;
  logic [4:0]            line_rd_q;

  logic push_line;
  logic push_record;

  assign push_line   = rdesc_valid && (rdesc_kind != KIND_META);
  assign push_record = rdesc_kind == KIND_RECORD;

  // The head of the channel-order FIFO and the role of the next beat are kept in
  // registers. Every cycle they are worked out again for the next cycle's descriptor
  // and beat number (a push in the same cycle bypassed), so the window write
  // decisions of a beat start from flops.
  logic [1:0] cur_shift;
  logic [4:0] chan_next_q;
  logic [1:0] beat_index_q;
  logic       is_meta;
  logic       spans_two;
  logic       last_beat;
  logic       write_low;
  logic       write_high;
  logic       capture_enc;
  logic       advance;

  assign advance = beat_valid_q && last_beat;

  logic [4:0] next_pointer;
  logic       next_bypass;
  logic [1:0] next_kind;
  logic       next_two;
  logic [2:0] next_offset;
  logic [1:0] next_index;
  logic       next_meta;
  logic       next_record;
  logic       next_spans_two;
  logic [1:0] next_start;

  assign next_pointer   = advance ? chan_next_q : chan_rd_q;
  assign next_bypass    = rdesc_valid && (chan_wr_q == next_pointer);
  assign next_kind      = next_bypass ? rdesc_kind : chan_kind[next_pointer];
  assign next_two       = next_bypass ? rdesc_two : chan_two[next_pointer];
  assign next_offset    = next_bypass ? rdesc_offset : chan_offset[next_pointer];
  assign next_index     = advance ? 2'd0 : beat_index_q + 2'(beat_valid_q);
  assign next_meta      = next_kind == KIND_META;
  assign next_record    = next_kind == KIND_RECORD;
  assign next_spans_two = next_record && next_two;
  assign next_start     = {1'b0, next_offset[2]};

  always_ff @(posedge clk) begin
    cur_shift   <= next_offset[1:0];
    is_meta     <= next_meta;
    spans_two   <= next_spans_two;
    last_beat   <= next_spans_two ? (next_index == 2'd3) : (next_index == 2'd1);
    write_low   <= !next_meta && (next_spans_two ? (next_index == next_start + 2'd1) : (next_index == 2'd0));
    write_high  <= !next_meta && (next_spans_two ? (next_index == next_start + 2'd2) : (next_index == 2'd1));
    capture_enc <= next_record && (next_index == next_start);
  end

  // Realign a two-line record so the entry starts at the record's second byte.
  // The byte shift is 8 * (offset mod 4) + 1 over the previous and the current beat.
  logic [447:0]        funnel_in;
  logic [319:0]        funnel_step16;
  logic [BEAT_W-1:0]   funnel;
  logic [BEAT_W-1:0]   write_data;
  logic [7:0]          enc_byte;
  logic [2:0]          enc_class;

  assign funnel_in     = {beat_q[199:0], prev_q};
  assign funnel_step16 = cur_shift[1] ? funnel_in[128 +: 320] : funnel_in[0 +: 320];
  assign funnel        = cur_shift[0] ? funnel_step16[64 +: BEAT_W] : funnel_step16[0 +: BEAT_W];
  assign write_data    = spans_two ? funnel : beat_q;
  assign enc_byte      = beat_q[{cur_shift, 6'd0} +: 8];
  assign enc_class     = (enc_byte > 8'd5) ? CLASS_PASS : enc_byte[2:0];

  always_ff @(posedge clk) begin
    if (push_line) begin
      line_tag[line_wr_q]     <= rdesc_tag;
      line_promote[line_wr_q] <= rdesc_promote;
      line_slot[line_wr_q]    <= rdesc_promo_slot;
      line_two[line_wr_q]     <= push_record && rdesc_two;
      line_single[line_wr_q]  <= push_record && !rdesc_two;
      line_offset[line_wr_q]  <= rdesc_offset;
    end
    if (beat_valid_q && capture_enc) begin
      line_class[line_rx_q] <= enc_class;
    end
  end

  // descriptor walk
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_wr_q    <= '0;
      chan_rd_q    <= '0;
      chan_next_q  <= 5'd1;
      line_wr_q    <= '0;
      line_rx_q    <= '0;
      line_rd_q    <= '0;
      beat_index_q <= '0;
    end else begin
      if (rdesc_valid) begin
        chan_wr_q <= chan_wr_q + 5'd1;
      end
      if (push_line) begin
        line_wr_q <= line_wr_q + 5'd1;
      end
      if (read_go) begin
        line_rd_q <= line_rd_q + 5'd1;
      end
      beat_index_q <= next_index;
      if (advance) begin
        chan_rd_q   <= chan_next_q;
        chan_next_q <= chan_next_q + 5'd1;
        if (!is_meta) begin
          line_rx_q <= line_rx_q + 5'd1;
        end
      end
    end
  end

  // metadata bypass
  logic meta_beat0;

  assign meta_beat0 = beat_valid_q && is_meta && (beat_index_q == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= meta_beat0;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_beat0) begin
      meta_vector <= beat_q[63:0];
      meta_slot   <= beat_q[64 +: SLOT_W];
    end
  end

  // Window writes. Read-out has the fixed schedule, so a write that meets a read
  // waits one cycle in the skid register. Writes alternate between the banks and
  // reads are at least two cycles apart, so the skid always drains the next cycle.
  logic              new_write;
  logic              new_bank;
  logic              skid_valid_q;
  logic              skid_bank_q;
  logic              skid_last_q;
  logic [4:0]        skid_addr_q;
  logic [BEAT_W-1:0] skid_data_q;

  assign new_write = beat_valid_q && (write_low || write_high);
  assign new_bank  = write_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= new_write && read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (new_write && read_go) begin
      skid_bank_q <= new_bank;
      skid_last_q <= write_high && last_beat;
      skid_addr_q <= line_rx_q;
      skid_data_q <= write_data;
    end
  end

  // window banks: bank 0 holds entry bytes 0 to 31, bank 1 bytes 32 to 63
  logic [1:0]        bank_write;
  logic [1:0]        bank_from_skid;
  logic [5:0]        bank_addr  [2];
  logic [BEAT_W-1:0] bank_wdata [2];
  logic [BEAT_W-1:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_from_skid[b] = skid_valid_q && (skid_bank_q == 1'(b));
    assign bank_write[b]     = bank_from_skid[b] || (new_write && !read_go && (new_bank == 1'(b)));
    assign bank_addr[b]      = read_go ? {1'b0, line_rd_q} : {1'b0, bank_from_skid[b] ? skid_addr_q : line_rx_q};
    assign bank_wdata[b]     = bank_from_skid[b] ? skid_data_q : write_data;

    ppe_sram_line u_sram (
      .clk        (clk),
      .read_req   (read_go),
      .write_req  (bank_write[b]),
      .addr       (bank_addr[b]),
      .write_data (bank_wdata[b]),
      .read_data  (bank_rdata[b])
    );
  end

  // the skid never meets a read or a second write to its bank
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(skid_valid_q && read_go))
        else $error("ppe_window: skid drain meets a read");
      assert (!(skid_valid_q && new_write && (new_bank == skid_bank_q)))
        else $error("ppe_window: skid drain meets a write to its bank");
    end
  end

  // A line is complete at the last beat of its descriptor, or one cycle later when
  // that beat's own write waited in the skid. A record whose image ends in its third
  // beat still waits for the fourth, so that it never retires while its descriptor is
  // in use on the channel.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_done <= 1'b0;
    end else begin
      line_done <= (skid_valid_q && skid_last_q) || (beat_valid_q && last_beat && !is_meta && !(new_write && read_go));
    end
  end

  // retire, one per cycle; a metadata retire that meets a line retire waits a cycle
  logic meta_done;
  logic meta_wait_q;

  assign meta_done = beat_valid_q && is_meta && last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_retire         <= 1'b0;
      rd_retire_sectors <= '0;
      meta_wait_q       <= 1'b0;
    end else begin
      rd_retire         <= read_go || meta_done || meta_wait_q;
      rd_retire_sectors <= read_go ? (line_two[line_rd_q] ? 2'd2 : 2'd1) : 2'd0;
      meta_wait_q       <= read_go && (meta_done || meta_wait_q);
    end
  end

  // read stage, the SRAM read is in flight
  logic                  read_valid_q;
  logic                  read_single_q;
  logic [2:0]            read_offset_q;
  logic [2:0]            read_class_q;
  logic [HOST_TAG_W-1:0] read_tag_q;
  logic                  read_promote_q;
  logic [4:0]            read_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_single_q  <= line_single[line_rd_q];
      read_offset_q  <= line_offset[line_rd_q];
      read_class_q   <= (line_single[line_rd_q] || line_two[line_rd_q]) ? line_class[line_rd_q] : CLASS_PASS;
      read_tag_q     <= line_tag[line_rd_q];
      read_promote_q <= line_promote[line_rd_q];
      read_slot_q    <= line_slot[line_rd_q];
    end
  end

  // A record inside one line starts at byte 8 * offset. Its base and deltas lie in
  // the 36 bytes after the encoding byte, so only those are shifted down; the rest of
  // its image is zero, and so are bytes past the end of the line.
  localparam int RECORD_BITS = 8 * 36;

  logic [2*BEAT_W-1:0]    line_read;
  logic [2*BEAT_W-9:0]    record_in;
  logic [8*60-1:0]        record_step32;
  logic [8*44-1:0]        record_step16;
  logic [RECORD_BITS-1:0] record_bytes;

  assign line_read     = {bank_rdata[1], bank_rdata[0]};
  assign record_in     = line_read[2*BEAT_W-1:8];
  assign record_step32 = read_offset_q[2] ? {{(8*29){1'b0}}, record_in[256 +: 8*31]} : record_in[0 +: 8*60];
  assign record_step16 = read_offset_q[1] ? record_step32[128 +: 8*44] : record_step32[0 +: 8*44];
  assign record_bytes  = read_offset_q[0] ? record_step16[64 +: RECORD_BITS] : record_step16[0 +: RECORD_BITS];

  // The next entry and its one-hot decode class are also given to the lanes, which
  // pick the deltas of the first chunk from them a cycle ahead.
  logic [2*BEAT_W-1:0] entry_load;
  logic [5:0]          read_mode;

  assign entry_load      = read_single_q ? {{(2*BEAT_W-RECORD_BITS){1'b0}}, record_bytes} : line_read;
  assign entry_next      = entry_load[287:0];
  assign read_mode       = {read_class_q == ENC_B2D1[2:0], read_class_q == ENC_B4D2[2:0], read_class_q == ENC_B4D1[2:0], read_class_q == ENC_B8D2[2:0], read_class_q == ENC_B8D1[2:0], read_class_q == CLASS_PASS};
  assign entry_mode_next = read_mode[5:1];

  // Entry stage, held while the lanes work on it. The decode class is kept one-hot
  // (pass, B8D1, B8D2, B4D1, B4D2, B2D1; all low for a zero line) for the lane selects.
  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      entry         <= entry_load;
      entry_mode    <= read_mode;
      entry_base    <= (read_class_q != ENC_ZERO[2:0]) && (read_class_q != ENC_B2D1[2:0]) && (read_class_q != CLASS_PASS);
      entry_narrow  <= (read_class_q == ENC_B8D1[2:0]) || (read_class_q == ENC_B4D1[2:0]);
      entry_wide    <= (read_class_q == ENC_B8D2[2:0]) || (read_class_q == ENC_B4D2[2:0]);
      entry_tag     <= read_tag_q;
      entry_promote <= read_promote_q;
      entry_slot    <= read_slot_q;
    end
  end

endmodule
