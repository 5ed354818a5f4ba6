// Comber-PPE slice partition: vector cache, pending-update table, command unit and data path
// of one channel.
module ppe_slice
  import ppe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // requests
  input  logic                  req_valid,
  input  logic [1:0]            req_op,
  input  logic [HOST_TAG_W-1:0] req_tag,
  input  logic [SPAGE_W-1:0]    req_page,
  input  logic [LINE_IDX_W-1:0] req_line,
  output logic                  req_credit,

  // write data
  input  logic                  wd_valid,
  input  logic [BEAT_W-1:0]     wd_data,
  output logic                  wd_credit,

  // read data
  output logic                  rd_avail,
  input  logic                  rd_grant,
  output logic                  rd_valid,
  output logic [BEAT_W-1:0]     rd_data,
  output logic [HOST_TAG_W-1:0] rd_tag,

  // register bus and status
  input  logic                  cfg_valid,
  input  logic [2:0]            cfg_addr,
  input  logic [31:0]           cfg_data,
  output logic                  stat_init_done,
  output logic                  stat_flush_done,

  // channel
  output logic                  ch_cmd_valid,
  input  logic                  ch_cmd_ready,
  output logic [63:0]           ch_cmd_data,
  output logic                  ch_wdata_valid,
  input  logic                  ch_wdata_ready,
  output logic [BEAT_W-1:0]     ch_wdata,
  input  logic                  ch_rdata_valid,
  output logic                  ch_rdata_ready,
  input  logic [BEAT_W-1:0]     ch_rdata,

  // scan
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int CMD_SLOTS = 6;

  // Boundary reset register: the only register that samples the core reset. It gates the
  // channel valids and ch_rdata_ready, so that no channel transfer completes from the next
  // edge on. rst follows it one edge later, and every other slice register resets
  // synchronously from rst, so the slice's logic is still running normally at the edge at
  // which the gated outputs first show no transfer.
  logic port_rst;
  logic rst;

  always_ff @(posedge clk) begin
    port_rst <= !rst_n;
    rst      <= port_rst;
  end

  // chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = 4'd0;

  // configuration
  logic [CH_ADDR_W-1:0] raw_base;
  logic [CH_ADDR_W-1:0] comp_base;
  logic [CH_ADDR_W-1:0] meta_base;
  logic                 flush_start;

  ppe_cfg u_cfg (
    .clk         (clk),
    .rst         (rst),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .raw_base    (raw_base),
    .comp_base   (comp_base),
    .meta_base   (meta_base),
    .flush_start (flush_start)
  );

  // ingress
  logic                  credit_start;
  logic                  rq_valid;
  logic [1:0]            rq_kind;
  logic [HOST_TAG_W-1:0] rq_tag;
  logic [SPAGE_W-1:0]    rq_page;
  logic [LINE_IDX_W-1:0] rq_line;
  logic                  rq_issue;
  logic                  rq_retire;
  logic                  rewind;

  ppe_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .credit_start (credit_start),
    .req_valid    (req_valid),
    .req_op       (req_op),
    .req_tag      (req_tag),
    .req_page     (req_page),
    .req_line     (req_line),
    .req_credit   (req_credit),
    .cand_valid   (rq_valid),
    .cand_kind    (rq_kind),
    .cand_tag     (rq_tag),
    .cand_page    (rq_page),
    .cand_line    (rq_line),
    .issue        (rq_issue),
    .retire       (rq_retire),
    .rewind       (rewind)
  );

  // promotion slots and commits
  logic                  promo_available;
  logic [4:0]            promo_alloc_slot;
  logic                  promo_reserve;
  logic [1:0]            promo_unreserve;
  logic                  promo_alloc;
  logic [INDEX_W-1:0]    promo_alloc_index;
  logic [LINE_IDX_W-1:0] promo_alloc_line;
  logic                  promo_drop;
  logic [4:0]            promo_drop_slot;
  logic                  promo_free;
  logic [4:0]            promo_free_slot;
  logic                  promo_idle;
  logic                  commit_valid;
  logic [4:0]            commit_slot;
  logic                  cm_valid;
  logic [4:0]            cm_slot;
  logic [INDEX_W-1:0]    cm_index;
  logic                  cm_stale;
  logic                  evict;
  logic [INDEX_W-1:0]    ix_index;
  logic [LINE_IDX_W-1:0] cm_line;
  logic                  cm_issue;
  logic                  cm_retire;
  logic                  commits_empty;

  ppe_promo u_promo (
    .clk           (clk),
    .rst           (rst),
    .reserve       (promo_reserve),
    .unreserve     (promo_unreserve),
    .available     (promo_available),
    .alloc         (promo_alloc),
    .alloc_index   (promo_alloc_index),
    .alloc_line    (promo_alloc_line),
    .alloc_slot    (promo_alloc_slot),
    .evict         (evict),
    .evict_index   (ix_index),
    .drop          (promo_drop),
    .drop_slot     (promo_drop_slot),
    .free          (promo_free),
    .free_slot     (promo_free_slot),
    .idle          (promo_idle),
    .commit_valid  (commit_valid),
    .commit_slot   (commit_slot),
    .cand_valid    (cm_valid),
    .cand_slot     (cm_slot),
    .cand_index    (cm_index),
    .cand_line     (cm_line),
    .cand_stale    (cm_stale),
    .issue         (cm_issue),
    .retire        (cm_retire),
    .rewind        (rewind),
    .commits_empty (commits_empty)
  );

  // pending-update table
  logic [INDEX_W-1:0] issue_index;
  logic [INDEX_W-1:0] read_index;
  logic               update_valid;
  logic               update_merge;
  logic [3:0]         update_entry;
  logic [SPAGE_W-1:0] update_page;
  logic [63:0]        update_vector;
  logic [SLOT_W-1:0]  update_slot;
  logic               forward_valid;
  logic [63:0]        forward_vector;
  logic [3:0]         forward_entry;
  logic [63:0]        forward_table;
  logic               forward_ahead;
  logic               drain_go;
  logic               drain_ready;
  logic [INDEX_W-1:0] drain_index;
  logic [33:0]        drain_tag_word;
  logic [63:0]        drain_vector;
  logic               writers_held;
  logic               issue_writer;
  logic               table_room;
  logic               entries_any;

  ppe_put u_put (
    .clk            (clk),
    .rst            (rst),
    .issue_index    (issue_index),
    .read_index     (read_index),
    .update_valid   (update_valid),
    .update_merge   (update_merge),
    .update_entry   (update_entry),
    .update_page    (update_page),
    .update_vector  (update_vector),
    .update_slot    (update_slot),
    .forward_valid  (forward_valid),
    .forward_vector (forward_vector),
    .forward_entry  (forward_entry),
    .forward_table  (forward_table),
    .forward_ahead  (forward_ahead),
    .drain_go       (drain_go),
    .drain_ready    (drain_ready),
    .drain_index    (drain_index),
    .drain_tag_word (drain_tag_word),
    .drain_vector   (drain_vector),
    .writers_held   (writers_held),
    .issue_writer   (issue_writer),
    .room           (table_room),
    .valid_any      (entries_any)
  );

  // tag and vector SRAMs
  logic               sram_read;
  logic               sram_write;
  logic [INDEX_W-1:0] sram_addr;
  logic [33:0]        sram_tag_wdata;
  logic [63:0]        sram_vec_wdata;
  logic [33:0]        tag_rdata;
  logic [63:0]        vec_rdata;

  ppe_sram_tag u_tag (
    .clk        (clk),
    .read_req   (sram_read),
    .write_req  (sram_write),
    .addr       (sram_addr),
    .write_data (sram_tag_wdata),
    .read_data  (tag_rdata)
  );

  ppe_sram_vec u_vec (
    .clk        (clk),
    .read_req   (sram_read),
    .write_req  (sram_write),
    .addr       (sram_addr),
    .write_data (sram_vec_wdata),
    .read_data  (vec_rdata)
  );

  // index controller
  logic               ix_sram_req;
  logic               ix_sram_write;
  logic [33:0]        ix_tag_word;
  logic [63:0]        ix_vector;
  logic               ix_cmd_req;
  logic               ix_cmd_fill;
  logic [CH_ADDR_W-1:0] ix_cmd_addr;
  logic               ix_cmd_go;
  logic               miss_valid;
  logic [SPAGE_W-1:0] miss_page;
  logic               pipe_empty;
  logic               cmd_empty;
  logic               wq_empty;
  logic               lookup_enable;
  logic               request_enable;
  logic               init_done;
  logic [63:0]        wdesc_vector;
  logic [SLOT_W-1:0]  wdesc_slot_code;
  logic               meta_valid;
  logic [63:0]        meta_vector;
  logic [SLOT_W-1:0]  meta_slot;

  ppe_index_ctrl u_index (
    .clk            (clk),
    .rst            (rst),
    .meta_base      (meta_base),
    .flush_start    (flush_start),
    .miss_valid     (miss_valid),
    .miss_page      (miss_page),
    .pipe_empty     (pipe_empty),
    .pending_any    (drain_ready),
    .entries_any    (entries_any),
    .promo_idle     (promo_idle),
    .commits_empty  (commits_empty),
    .cmd_empty      (cmd_empty),
    .wq_empty       (wq_empty),
    .sram_req       (ix_sram_req),
    .sram_write     (ix_sram_write),
    .sram_index     (ix_index),
    .sram_tag_word  (ix_tag_word),
    .sram_vector    (ix_vector),
    .tag_rdata      (tag_rdata),
    .vec_rdata      (vec_rdata),
    .cmd_req        (ix_cmd_req),
    .cmd_fill       (ix_cmd_fill),
    .cmd_addr       (ix_cmd_addr),
    .cmd_go         (ix_cmd_go),
    .wb_vector      (wdesc_vector),
    .wb_slot_code   (wdesc_slot_code),
    .meta_valid     (meta_valid),
    .meta_vector    (meta_vector),
    .meta_slot      (meta_slot),
    .evict          (evict),
    .lookup_enable  (lookup_enable),
    .request_enable (request_enable),
    .init_done      (init_done),
    .flush_done     (stat_flush_done),
    .credit_start   (credit_start)
  );

  assign stat_init_done = init_done;

  // lookup pipeline
  logic                  cmd_push;
  logic [63:0]           cmd_push_data;
  logic                  cmd_accepted;
  logic                  rdesc_valid;
  logic [1:0]            rdesc_kind;
  logic                  rdesc_two;
  logic [2:0]            rdesc_offset;
  logic [HOST_TAG_W-1:0] rdesc_tag;
  logic                  rdesc_promote;
  logic [4:0]            rdesc_promo_slot;
  logic                  wdesc_valid;
  logic [1:0]            wdesc_kind;
  logic [4:0]            wdesc_slot;
  logic                  wdesc_ready;
  logic                  rd_retire;
  logic [1:0]            rd_retire_sectors;

  ppe_lookup #(
    .CMD_SLOTS (CMD_SLOTS)
  ) u_lookup (
    .clk               (clk),
    .rst               (rst),
    .raw_base          (raw_base),
    .comp_base         (comp_base),
    .lookup_enable     (lookup_enable),
    .request_enable    (request_enable),
    .rq_valid          (rq_valid),
    .rq_kind           (rq_kind),
    .rq_tag            (rq_tag),
    .rq_page           (rq_page),
    .rq_line           (rq_line),
    .rq_issue          (rq_issue),
    .rq_retire         (rq_retire),
    .cm_valid          (cm_valid),
    .cm_slot           (cm_slot),
    .cm_index          (cm_index),
    .cm_line           (cm_line),
    .cm_stale          (cm_stale),
    .cm_issue          (cm_issue),
    .cm_retire         (cm_retire),
    .rewind            (rewind),
    .promo_available   (promo_available),
    .promo_alloc_slot  (promo_alloc_slot),
    .promo_reserve     (promo_reserve),
    .promo_unreserve   (promo_unreserve),
    .promo_alloc       (promo_alloc),
    .promo_alloc_index (promo_alloc_index),
    .promo_alloc_line  (promo_alloc_line),
    .promo_drop        (promo_drop),
    .promo_drop_slot   (promo_drop_slot),
    .issue_index       (issue_index),
    .read_index        (read_index),
    .update_valid      (update_valid),
    .update_merge      (update_merge),
    .update_entry      (update_entry),
    .update_page       (update_page),
    .update_vector     (update_vector),
    .update_slot       (update_slot),
    .forward_valid     (forward_valid),
    .forward_vector    (forward_vector),
    .forward_entry     (forward_entry),
    .forward_table     (forward_table),
    .forward_ahead     (forward_ahead),
    .drain_go          (drain_go),
    .drain_ready       (drain_ready),
    .drain_index       (drain_index),
    .drain_tag_word    (drain_tag_word),
    .drain_vector      (drain_vector),
    .writers_held      (writers_held),
    .issue_writer      (issue_writer),
    .table_room        (table_room),
    .ix_sram_req       (ix_sram_req),
    .ix_sram_write     (ix_sram_write),
    .ix_index          (ix_index),
    .ix_tag_word       (ix_tag_word),
    .ix_vector         (ix_vector),
    .ix_cmd_req        (ix_cmd_req),
    .ix_cmd_fill       (ix_cmd_fill),
    .ix_cmd_addr       (ix_cmd_addr),
    .ix_cmd_go         (ix_cmd_go),
    .miss_valid        (miss_valid),
    .miss_page         (miss_page),
    .pipe_empty        (pipe_empty),
    .sram_read         (sram_read),
    .sram_write        (sram_write),
    .sram_addr         (sram_addr),
    .sram_tag_wdata    (sram_tag_wdata),
    .sram_vec_wdata    (sram_vec_wdata),
    .tag_rdata         (tag_rdata),
    .vec_rdata         (vec_rdata),
    .cmd_push          (cmd_push),
    .cmd_push_data     (cmd_push_data),
    .cmd_accepted      (cmd_accepted),
    .rdesc_valid       (rdesc_valid),
    .rdesc_kind        (rdesc_kind),
    .rdesc_two         (rdesc_two),
    .rdesc_offset      (rdesc_offset),
    .rdesc_tag         (rdesc_tag),
    .rdesc_promote     (rdesc_promote),
    .rdesc_promo_slot  (rdesc_promo_slot),
    .wdesc_valid       (wdesc_valid),
    .wdesc_kind        (wdesc_kind),
    .wdesc_slot        (wdesc_slot),
    .rd_retire         (rd_retire),
    .rd_retire_sectors (rd_retire_sectors),
    .wdesc_ready       (wdesc_ready)
  );

  // channel command queue
  logic write_sent;

  ppe_cmd_unit #(
    .DEPTH (CMD_SLOTS - 1)
  ) u_cmd (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .push_valid   (cmd_push),
    .push_data    (cmd_push_data),
    .ch_cmd_valid (ch_cmd_valid),
    .ch_cmd_ready (ch_cmd_ready),
    .ch_cmd_data  (ch_cmd_data),
    .accepted     (cmd_accepted),
    .write_sent   (write_sent),
    .empty        (cmd_empty)
  );

  // data path
  ppe_slice_data #(
    .LANES (LANES)
  ) u_data (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .init_done         (init_done),
    .wd_valid          (wd_valid),
    .wd_data           (wd_data),
    .wd_credit         (wd_credit),
    .rd_avail          (rd_avail),
    .rd_grant          (rd_grant),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_tag            (rd_tag),
    .ch_wdata_valid    (ch_wdata_valid),
    .ch_wdata_ready    (ch_wdata_ready),
    .ch_wdata          (ch_wdata),
    .ch_rdata_valid    (ch_rdata_valid),
    .ch_rdata_ready    (ch_rdata_ready),
    .ch_rdata          (ch_rdata),
    .rdesc_valid       (rdesc_valid),
    .rdesc_kind        (rdesc_kind),
    .rdesc_two         (rdesc_two),
    .rdesc_offset      (rdesc_offset),
    .rdesc_tag         (rdesc_tag),
    .rdesc_promote     (rdesc_promote),
    .rdesc_promo_slot  (rdesc_promo_slot),
    .rd_retire         (rd_retire),
    .rd_retire_sectors (rd_retire_sectors),
    .meta_valid        (meta_valid),
    .meta_vector       (meta_vector),
    .meta_slot         (meta_slot),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .wdesc_valid       (wdesc_valid),
    .wdesc_kind        (wdesc_kind),
    .wdesc_slot        (wdesc_slot),
    .wdesc_vector      (wdesc_vector),
    .wdesc_slot_code   (wdesc_slot_code),
    .wdesc_ready       (wdesc_ready),
    .wcmd_sent         (write_sent),
    .promo_free        (promo_free),
    .promo_free_slot   (promo_free_slot),
    .wq_empty          (wq_empty),
    .promo_drop        (promo_drop),
    .promo_drop_slot   (promo_drop_slot)
  );

endmodule
