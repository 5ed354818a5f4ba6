// Vector-cache lookup pipeline and command builder.
// One lookup a cycle is issued (A) from the commit queue or the request queue once every
// resource it may use is reserved, reads the tag and vector SRAMs, is checked against the
// pending-update table (R), decides hit, line state and its update (C), and hands a command
// with its descriptors to the command queue (D). A request miss in C squashes the lookup in
// R, rewinds both queues and hands the miss to the index controller. The SRAM port is shared
// with table drains and the index controller, and nothing stalls after issue.
module ppe_lookup
  import ppe_pkg::*;
#(
  parameter int CMD_SLOTS  = 6,
  parameter int READ_DESCS = 32,
  parameter int SECTORS    = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [CH_ADDR_W-1:0]  raw_base,
  input  logic [CH_ADDR_W-1:0]  comp_base,

  // modes
  input  logic                  lookup_enable,
  input  logic                  request_enable,

  // request candidate
  input  logic                  rq_valid,
  input  logic [1:0]            rq_kind,
  input  logic [HOST_TAG_W-1:0] rq_tag,
  input  logic [SPAGE_W-1:0]    rq_page,
  input  logic [LINE_IDX_W-1:0] rq_line,
  output logic                  rq_issue,
  output logic                  rq_retire,

  // commit candidate
  input  logic                  cm_valid,
  input  logic [4:0]            cm_slot,
  input  logic [INDEX_W-1:0]    cm_index,
  input  logic [LINE_IDX_W-1:0] cm_line,
  input  logic                  cm_stale,
  output logic                  cm_issue,
  output logic                  cm_retire,
  output logic                  rewind,

  // promotion slots
  input  logic                  promo_available,
  input  logic [4:0]            promo_alloc_slot,
  output logic                  promo_reserve,
  output logic [1:0]            promo_unreserve,
  output logic                  promo_alloc,
  output logic [INDEX_W-1:0]    promo_alloc_index,
  output logic [LINE_IDX_W-1:0] promo_alloc_line,
  output logic                  promo_drop,
  output logic [4:0]            promo_drop_slot,

  // pending-update table
  output logic [INDEX_W-1:0]    issue_index,
  output logic [INDEX_W-1:0]    read_index,
  output logic                  update_valid,
  output logic                  update_merge,
  output logic [3:0]            update_entry,
  output logic [SPAGE_W-1:0]    update_page,
  output logic [63:0]           update_vector,
  output logic [SLOT_W-1:0]     update_slot,
  input  logic                  forward_valid,
  input  logic [63:0]           forward_vector,
  input  logic [3:0]            forward_entry,
  input  logic [63:0]           forward_table,
  input  logic                  forward_ahead,
  output logic                  drain_go,
  input  logic                  drain_ready,
  input  logic [INDEX_W-1:0]    drain_index,
  input  logic [33:0]           drain_tag_word,
  input  logic [63:0]           drain_vector,
  output logic                  writers_held,
  output logic                  issue_writer,
  input  logic                  table_room,

  // index controller
  input  logic                  ix_sram_req,
  input  logic                  ix_sram_write,
  input  logic [INDEX_W-1:0]    ix_index,
  input  logic [33:0]           ix_tag_word,
  input  logic [63:0]           ix_vector,
  input  logic                  ix_cmd_req,
  input  logic                  ix_cmd_fill,
  input  logic [CH_ADDR_W-1:0]  ix_cmd_addr,
  output logic                  ix_cmd_go,
  output logic                  miss_valid,
  output logic [SPAGE_W-1:0]    miss_page,
  output logic                  pipe_empty,

  // tag and vector SRAMs
  output logic                  sram_read,
  output logic                  sram_write,
  output logic [INDEX_W-1:0]    sram_addr,
  output logic [33:0]           sram_tag_wdata,
  output logic [63:0]           sram_vec_wdata,
  input  logic [33:0]           tag_rdata,
  input  logic [63:0]           vec_rdata,

  // command queue
  output logic                  cmd_push,
  output logic [63:0]           cmd_push_data,
  input  logic                  cmd_accepted,

  // data path descriptors
  output logic                  rdesc_valid,
  output logic [1:0]            rdesc_kind,
  output logic                  rdesc_two,
  output logic [2:0]            rdesc_offset,
  output logic [HOST_TAG_W-1:0] rdesc_tag,
  output logic                  rdesc_promote,
  output logic [4:0]            rdesc_promo_slot,
  output logic                  wdesc_valid,
  output logic [1:0]            wdesc_kind,
  output logic [4:0]            wdesc_slot,
  input  logic                  rd_retire,
  input  logic [1:0]            rd_retire_sectors,
  input  logic                  wdesc_ready
);

  // lookup kinds; requests keep their op code
  localparam logic [1:0] K_READ    = OP_READ;
  localparam logic [1:0] K_PROMOTE = OP_READ_PROMOTE;
  localparam logic [1:0] K_WRITE   = OP_WRITE;
  localparam logic [1:0] K_COMMIT  = 2'd3;

  // descriptor kinds
  localparam logic [1:0] RD_RAW    = 2'd0;
  localparam logic [1:0] RD_RECORD = 2'd1;
  localparam logic [1:0] RD_META   = 2'd2;
  localparam logic [1:0] WR_HOST   = 2'd0;
  localparam logic [1:0] WR_PROMO  = 2'd1;
  localparam logic [1:0] WR_META   = 2'd2;

  localparam int CMD_W   = $clog2(CMD_SLOTS + 1);
  localparam int RDESC_W = $clog2(READ_DESCS + 1);
  localparam int SECT_W  = $clog2(SECTORS + 1);

  // resource counts
  logic [CMD_W-1:0]   cmd_free;
  logic [RDESC_W-1:0] rdesc_free;
  logic [SECT_W-1:0]  sect_free;
  logic               cmd_ok;
  logic               rdesc_ok;
  logic               sect_ok;
  logic               update_ok;

  assign cmd_ok    = (cmd_free != '0);
  assign rdesc_ok  = (rdesc_free != '0);
  assign sect_ok   = (sect_free >= SECT_W'(2));
  assign update_ok = table_room && wdesc_ready;

  // A: issue
  logic                  rq_is_read;
  logic                  rq_ready;
  logic                  cm_ready;
  logic                  issue_hold;
  logic                  issue;
  logic [1:0]            a_kind;
  logic [SPAGE_W-1:0]    a_page;
  logic [LINE_IDX_W-1:0] a_line;
  logic                  c_miss;

  assign rq_is_read = (rq_kind != K_WRITE);

  always_comb begin
    if (rq_is_read) begin
      rq_ready = rdesc_ok && sect_ok && ((rq_kind != K_PROMOTE) || promo_available);
    end else begin
      rq_ready = update_ok;
    end
    rq_ready = rq_ready && rq_valid && request_enable && cmd_ok;
  end

  assign cm_ready = cm_valid && cmd_ok && update_ok;

  // no issue while C squashes
  assign issue_hold = !lookup_enable || c_miss;
  assign cm_issue   = !issue_hold && cm_ready;
  assign rq_issue   = !issue_hold && !cm_ready && rq_ready;
  assign issue      = cm_issue || rq_issue;

  assign a_kind = cm_ready ? K_COMMIT : rq_kind;
  assign a_page = cm_ready ? SPAGE_W'(cm_index) : rq_page;
  assign a_line = cm_ready ? cm_line : rq_line;

  assign issue_index = a_page[INDEX_W-1:0];

  // table drains take every SRAM cycle that nothing else uses
  assign drain_go = drain_ready && !issue && !ix_sram_req;

  // SRAM port
  assign sram_read      = issue || (ix_sram_req && !ix_sram_write);
  assign sram_write     = drain_go || (ix_sram_req && ix_sram_write);
  assign sram_tag_wdata = ix_sram_req ? ix_tag_word : drain_tag_word;
  assign sram_vec_wdata = ix_sram_req ? ix_vector : drain_vector;

  always_comb begin
    if (ix_sram_req) begin
      sram_addr = ix_index;
    end else if (issue) begin
      sram_addr = a_page[INDEX_W-1:0];
    end else begin
      sram_addr = drain_index;
    end
  end

  // R: read and check
  logic                  r_valid;
  logic [1:0]            r_kind;
  logic [HOST_TAG_W-1:0] r_tag;
  logic [SPAGE_W-1:0]    r_page;
  logic [LINE_IDX_W-1:0] r_line;
  logic [4:0]            r_pslot;
  logic                  r_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue;
    end
  end

  // data registers load every cycle, r_valid qualifies them
  always_ff @(posedge clk) begin
    r_kind   <= a_kind;
    r_tag    <= rq_tag;
    r_page   <= a_page;
    r_line   <= a_line;
    r_pslot  <= cm_slot;
    r_stale  <= cm_stale;
  end

  assign read_index = r_page[INDEX_W-1:0];

  // C registers, declared here because R forwards from C
  logic                  c_valid;
  logic [1:0]            c_kind;
  logic [HOST_TAG_W-1:0] c_tag;
  logic [SPAGE_W-1:0]    c_page;
  logic [LINE_IDX_W-1:0] c_line;
  logic [4:0]            c_pslot;
  logic                  c_hit;
  logic [63:0]           c_vector;
  logic                  c_bit;
  logic                  c_raw;
  logic [SLOT_W-1:0]     c_code;
  logic [3:0]            c_units;
  logic [9:0]            c_prod;
  logic [CH_ADDR_W-1:0]  c_comp_page;
  logic                  c_merge;
  logic [3:0]            c_entry;


  logic                 r_hit;
  logic [63:0]          r_vector;
  logic                 r_bit;
  logic                 r_raw;
  logic [SLOT_W-1:0]    r_code;
  logic [3:0]           r_units;
  logic [9:0]           r_prod;
  logic                 squash;

  // the dirty bit matters only to the index controller
  logic unused_dirty;

  assign unused_dirty = tag_rdata[32];

  // A commit whose slot was not marked stale still has its page at the index.
  logic                 r_commit;
  logic                 r_tag_match;
  logic [SPAGE_W-1:0]   r_full_page;

  assign r_commit    = (r_kind == K_COMMIT);
  assign r_tag_match = (tag_rdata[TAG_W-1:0] == r_page[SPAGE_W-1:INDEX_W]);
  assign r_hit       = tag_rdata[33] && (r_commit ? !r_stale : r_tag_match);
  assign r_full_page = r_commit ? {tag_rdata[TAG_W-1:0], r_page[INDEX_W-1:0]} : r_page;
  assign r_vector = forward_valid ? forward_vector : vec_rdata;
  // The line bit is selected before the forward vectors are combined, so the update flag of C
  // comes in only at the last gates.
  logic r_table_bit;
  logic r_ahead_bit;
  logic r_forward_bit;

  assign r_table_bit   = forward_table[r_line];
  assign r_ahead_bit   = c_vector[r_line] || (c_line == r_line);
  assign r_forward_bit = r_table_bit || (forward_ahead && r_ahead_bit);
  assign r_bit         = forward_valid ? r_forward_bit : vec_rdata[r_line];
  assign r_raw    = r_bit || (r_kind == K_WRITE) || (r_kind == K_COMMIT);
  assign r_code   = tag_rdata[31:28];
  assign r_units  = (r_code > 4'd8) ? 4'd9 : r_code + 4'd1;

  // line * slot units: bits [9:3] are the line offset of the record, [2:0] its sector
  assign r_prod = 10'(r_line) * 10'(r_units);

  // Compressed page address: comp_base + page * 72 lines (page * 4608 bytes). The low 42 bits
  // of the base, page * 64 and page * 8 pass one carry-save level and one 44-bit add. Its
  // carry out (0 to 2) then selects the upper base bits plus 0, 1 or 2, formed beside it.
  localparam int LOW_W  = SPAGE_W + 6;
  localparam int HIGH_W = CH_ADDR_W - LOW_W;

  logic [LOW_W-1:0]  r_term_base;
  logic [LOW_W-1:0]  r_term_64;
  logic [LOW_W-1:0]  r_term_8;
  logic [LOW_W-1:0]  r_save_sum;
  logic [LOW_W-1:0]  r_majority;
  logic [LOW_W+1:0]  r_comp_low;
  logic [HIGH_W-1:0] r_comp_high;
  logic [CH_ADDR_W-1:0] r_comp_page;

  assign r_term_base = comp_base[LOW_W-1:0];
  assign r_term_64   = {r_page, 6'd0};
  assign r_term_8    = LOW_W'({r_page, 3'd0});
  assign r_save_sum  = r_term_base ^ r_term_64 ^ r_term_8;
  assign r_majority  = (r_term_base & r_term_64) | (r_term_base & r_term_8) | (r_term_64 & r_term_8);
  assign r_comp_low  = {2'b00, r_save_sum} + {1'b0, r_majority, 1'b0};

  always_comb begin
    case (r_comp_low[LOW_W+1:LOW_W])
      2'd0:    r_comp_high = comp_base[CH_ADDR_W-1:LOW_W];
      2'd1:    r_comp_high = comp_base[CH_ADDR_W-1:LOW_W] + HIGH_W'(1);
      default: r_comp_high = comp_base[CH_ADDR_W-1:LOW_W] + HIGH_W'(2);
    endcase
  end

  assign r_comp_page = {r_comp_high, r_comp_low[LOW_W-1:0]};

  assign squash = c_miss;

  // C: decide

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= r_valid && !squash;
    end
  end

  always_ff @(posedge clk) begin
    c_kind      <= r_kind;
    c_tag       <= r_tag;
    c_page      <= r_full_page;
    c_line      <= r_line;
    c_pslot     <= r_pslot;
    c_hit       <= r_hit;
    c_vector    <= r_vector;
    c_bit       <= r_bit;
    c_raw       <= r_raw;
    c_code      <= r_code;
    c_units     <= r_units;
    c_prod      <= r_prod;
    c_comp_page <= r_comp_page;
    c_merge     <= forward_valid;
    c_entry     <= forward_entry;
  end

  logic                 c_commit;
  logic                 c_is_read;
  logic                 c_drop;
  logic                 c_update;
  logic                 c_read;
  logic                 c_record;
  logic                 c_promote;
  logic                 c_two;
  logic                 c_cmd;
  logic [1:0]           c_op;
  logic [CH_ADDR_W-1:0] c_raw_addr;
  logic [CH_ADDR_W-1:0] c_rec_addr;
  logic [CH_ADDR_W-1:0] c_addr;

  assign c_commit  = (c_kind == K_COMMIT);
  assign c_is_read = (c_kind == K_READ) || (c_kind == K_PROMOTE);
  assign c_miss    = c_valid && !c_commit && !c_hit;
  assign c_drop    = c_valid && c_commit && (!c_hit || c_bit);
  assign c_update  = c_valid && c_hit && ((c_kind == K_WRITE) || (c_commit && !c_bit));
  assign c_read    = c_valid && c_hit && c_is_read;
  assign c_record  = c_read && !c_bit;
  assign c_promote = c_record && (c_kind == K_PROMOTE);
  assign c_two     = ({2'd0, c_prod[2:0]} + {1'b0, c_units}) > 5'd8;
  assign c_cmd     = c_update || c_read;

  // Two adds from registers side by side, then the region select. The raw address adds
  // {page, line} to the low 42 base bits, and its carry selects the upper bits or their
  // increment. The record address adds the line offset to the low 7 bits, and its carry
  // selects the upper bits or their increment.
  logic [LOW_W:0]          c_raw_low;
  logic [HIGH_W-1:0]       c_raw_high;
  logic [7:0]              c_rec_low;
  logic [CH_ADDR_W-8:0]    c_rec_high;

  assign c_raw_low  = {1'b0, raw_base[LOW_W-1:0]} + {1'b0, c_page, c_line};
  assign c_raw_high = c_raw_low[LOW_W] ? raw_base[CH_ADDR_W-1:LOW_W] + HIGH_W'(1) : raw_base[CH_ADDR_W-1:LOW_W];
  assign c_raw_addr = {c_raw_high, c_raw_low[LOW_W-1:0]};
  assign c_rec_low  = {1'b0, c_comp_page[6:0]} + {1'b0, c_prod[9:3]};
  assign c_rec_high = c_rec_low[7] ? c_comp_page[CH_ADDR_W-1:7] + (CH_ADDR_W-7)'(1) : c_comp_page[CH_ADDR_W-1:7];
  assign c_rec_addr = {c_rec_high, c_rec_low[6:0]};
  assign c_addr     = c_raw ? c_raw_addr : c_rec_addr;

  always_comb begin
    if (c_update) begin
      c_op = CH_WRITE;
    end else if (c_record && c_two) begin
      c_op = CH_READ2;
    end else begin
      c_op = CH_READ1;
    end
  end

  // table update
  assign update_valid  = c_update;
  assign update_merge  = c_merge;
  assign update_entry  = c_entry;
  assign update_page   = c_page;
  assign update_vector = c_vector | (64'd1 << c_line);
  assign update_slot   = c_code;

  // queue control
  assign rq_retire = c_valid && !c_commit && c_hit;
  assign cm_retire = c_valid && c_commit;
  assign rewind    = c_miss;

  assign miss_valid = c_miss;
  assign miss_page  = c_page;

  // promotion slot allocation
  assign promo_alloc       = c_promote;
  assign promo_alloc_index = c_page[INDEX_W-1:0];
  assign promo_alloc_line  = c_line;
  assign promo_reserve     = rq_issue && (rq_kind == K_PROMOTE);

  // reservations
  logic       r_squash;
  logic       r_is_read;
  logic [1:0] release_cmd;
  logic [1:0] release_rdesc;
  logic [2:0] release_sect;
  logic       take_read;

  assign r_squash  = squash && r_valid;
  assign r_is_read = (r_kind == K_READ) || (r_kind == K_PROMOTE);
  assign take_read = rq_issue && rq_is_read;

  assign release_cmd   = 2'(c_miss || c_drop) + 2'(r_squash);
  assign release_rdesc = 2'(c_miss && c_is_read) + 2'(r_squash && r_is_read);

  // reads reserve two sectors and give back what the line or record does not use
  always_comb begin
    release_sect = 3'd0;
    if (c_miss && c_is_read) begin
      release_sect = 3'd2;
    end else if (c_read && !(c_record && c_two)) begin
      release_sect = 3'd1;
    end
    if (r_squash && r_is_read) begin
      release_sect = release_sect + 3'd2;
    end
  end

  assign promo_unreserve = 2'(c_valid && (c_kind == K_PROMOTE) && !c_promote) + 2'(r_squash && (r_kind == K_PROMOTE));

  // writers that may still allocate a table entry after the edge
  assign issue_writer = issue && ((a_kind == K_WRITE) || (a_kind == K_COMMIT));
  assign writers_held = r_valid && !squash && ((r_kind == K_WRITE) || (r_kind == K_COMMIT));

  assign ix_cmd_go = ix_cmd_req && !c_cmd && cmd_ok && (ix_cmd_fill ? rdesc_ok : wdesc_ready);

  // The counts are summed without this cycle's issue, which then only selects the result.
  // cmd_accepted comes from ch_cmd_ready in its own cycle, so it too only selects: between
  // the free count with and without the command that the channel takes.
  logic [CMD_W-1:0]   cmd_base;
  logic [CMD_W-1:0]   cmd_next;
  logic [RDESC_W-1:0] rdesc_base;
  logic [SECT_W-1:0]  sect_base;

  assign cmd_base   = cmd_free - CMD_W'(ix_cmd_go) + CMD_W'(release_cmd);
  assign cmd_next   = issue ? cmd_base - 1'b1 : cmd_base;
  assign rdesc_base = rdesc_free - RDESC_W'(ix_cmd_go && ix_cmd_fill) + RDESC_W'(release_rdesc) + RDESC_W'(rd_retire);
  assign sect_base  = sect_free + SECT_W'(release_sect) + SECT_W'(rd_retire_sectors);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_free   <= CMD_W'(CMD_SLOTS);
      rdesc_free <= RDESC_W'(READ_DESCS);
      sect_free  <= SECT_W'(SECTORS);
    end else begin
      cmd_free   <= cmd_accepted ? cmd_next + 1'b1 : cmd_next;
      rdesc_free <= take_read ? rdesc_base - 1'b1 : rdesc_base;
      sect_free  <= take_read ? sect_base - SECT_W'(2) : sect_base;
    end
  end

  // D: command and descriptors
  logic d_valid;
  logic d_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid     <= 1'b0;
      rdesc_valid <= 1'b0;
      wdesc_valid <= 1'b0;
      d_drop      <= 1'b0;
    end else begin
      d_valid     <= c_cmd || ix_cmd_go;
      rdesc_valid <= c_read || (ix_cmd_go && ix_cmd_fill);
      wdesc_valid <= c_update || (ix_cmd_go && !ix_cmd_fill);
      d_drop      <= c_drop;
    end
  end

  // A metadata command takes its address from the index controller's register, which holds it
  // through the D cycle, so the C path has no mux in front of D.
  logic                 d_from_ix;
  logic [1:0]           d_ix_op;
  logic [63:0]          d_lookup_cmd;

  always_ff @(posedge clk) begin
    d_from_ix    <= !c_cmd;
    d_ix_op      <= ix_cmd_fill ? CH_READ1 : CH_WRITE;
    d_lookup_cmd <= {c_op, c_addr};
  end

  assign cmd_push_data = d_from_ix ? {d_ix_op, ix_cmd_addr} : d_lookup_cmd;

  always_ff @(posedge clk) begin
    if (c_read) begin
      rdesc_kind <= c_bit ? RD_RAW : RD_RECORD;
    end else begin
      rdesc_kind <= RD_META;
    end
    rdesc_two        <= c_record && c_two;
    rdesc_offset     <= c_record ? c_prod[2:0] : 3'd0;
    rdesc_tag        <= c_tag;
    rdesc_promote    <= c_promote;
    rdesc_promo_slot <= promo_alloc_slot;
    if (c_update) begin
      wdesc_kind <= c_commit ? WR_PROMO : WR_HOST;
    end else begin
      wdesc_kind <= WR_META;
    end
    wdesc_slot      <= c_pslot;
    promo_drop_slot <= c_pslot;
  end

  assign cmd_push   = d_valid;
  assign promo_drop = d_drop;
  assign pipe_empty = !r_valid && !c_valid && !d_valid;

  // reservations keep every count in range
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(issue && !cmd_ok));
      assert (!(ix_sram_req && issue));
      assert (cmd_free <= CMD_W'(CMD_SLOTS));
      assert (rdesc_free <= RDESC_W'(READ_DESCS));
      assert (sect_free <= SECT_W'(SECTORS));
    end
  end

endmodule
