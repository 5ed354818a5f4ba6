// Slice data path: channel read data through the decoder window and the decompressor
// to the host read port, host write lines and promotion copies through the line
// buffer to the channel write port. Its access schedule lets every single-port SRAM
// serve one 64 B line every two cycles in each store without stalling the fixed
// read-out latency.
module ppe_slice_data
  import ppe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,
  input  logic                  init_done,

  // host write data
  input  logic                  wd_valid,
  input  logic [BEAT_W-1:0]     wd_data,
  output logic                  wd_credit,

  // host read data
  output logic                  rd_avail,
  input  logic                  rd_grant,
  output logic                  rd_valid,
  output logic [BEAT_W-1:0]     rd_data,
  output logic [HOST_TAG_W-1:0] rd_tag,

  // channel write data
  output logic                  ch_wdata_valid,
  input  logic                  ch_wdata_ready,
  output logic [BEAT_W-1:0]     ch_wdata,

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
  output logic                  rd_retire,
  output logic [1:0]            rd_retire_sectors,
  output logic                  meta_valid,
  output logic [63:0]           meta_vector,
  output logic [SLOT_W-1:0]     meta_slot,
  output logic                  commit_valid,
  output logic [4:0]            commit_slot,

  // write descriptors
  input  logic                  wdesc_valid,
  input  logic [1:0]            wdesc_kind,
  input  logic [4:0]            wdesc_slot,
  input  logic [63:0]           wdesc_vector,
  input  logic [SLOT_W-1:0]     wdesc_slot_code,
  output logic                  wdesc_ready,
  input  logic                  wcmd_sent,
  output logic                  promo_free,
  output logic [4:0]            promo_free_slot,
  output logic                  wq_empty,

  // The data path keeps no state per promotion slot, so a dropped promotion needs no action.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  promo_drop,
  input  logic [4:0]            promo_drop_slot
  /* verilator lint_on UNUSEDSIGNAL */
);

  // decoder window to read port
  logic                  read_go;
  logic [2*BEAT_W-1:0]   entry;
  logic [287:0]          entry_next;
  logic [5:1]            entry_mode_next;
  logic [5:0]            entry_mode;
  logic                  entry_base;
  logic                  entry_narrow;
  logic                  entry_wide;
  logic [HOST_TAG_W-1:0] entry_tag;
  logic                  entry_promote;
  logic [4:0]            entry_slot;
  logic [3:0]            chunk;
  logic [3:0]            chunk_next;
  logic [LANES*32-1:0]   lane_word;

  ppe_window u_window (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .init_done         (init_done),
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
    .meta_valid        (meta_valid),
    .meta_vector       (meta_vector),
    .meta_slot         (meta_slot),
    .rd_retire         (rd_retire),
    .rd_retire_sectors (rd_retire_sectors),
    .line_done         (rd_avail),
    .read_go           (read_go),
    .entry             (entry),
    .entry_next        (entry_next),
    .entry_mode_next   (entry_mode_next),
    .entry_mode        (entry_mode),
    .entry_base        (entry_base),
    .entry_narrow      (entry_narrow),
    .entry_wide        (entry_wide),
    .entry_tag         (entry_tag),
    .entry_promote     (entry_promote),
    .entry_slot        (entry_slot)
  );

  ppe_decomp #(
    .LANES (LANES)
  ) u_decomp (
    .clk         (clk),
    .entry       (entry),
    .entry_next  (entry_next),
    .mode        (entry_mode),
    .mode_base   (entry_base),
    .mode_narrow (entry_narrow),
    .mode_wide   (entry_wide),
    .mode_next   (entry_mode_next),
    .chunk       (chunk),
    .chunk_next  (chunk_next),
    .lane_word   (lane_word)
  );

  logic       promo_write;
  logic       promo_bank;
  logic [4:0] promo_slot;

  ppe_rd_port #(
    .LANES (LANES)
  ) u_rd_port (
    .clk           (clk),
    .rst           (rst),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_tag        (rd_tag),
    .read_go       (read_go),
    .entry_tag     (entry_tag),
    .entry_promote (entry_promote),
    .entry_slot    (entry_slot),
    .chunk         (chunk),
    .chunk_next    (chunk_next),
    .lane_word     (lane_word),
    .promo_write   (promo_write),
    .promo_bank    (promo_bank),
    .promo_slot    (promo_slot)
  );

  // line buffer and channel write port
  logic              host_line_written;
  logic [1:0]        bank_busy;
  logic              lb_read_req;
  logic              lb_read_bank;
  logic [5:0]        lb_read_addr;
  logic [BEAT_W-1:0] lb_read_data [2];

  ppe_line_buffer u_line_buffer (
    .clk               (clk),
    .rst               (rst),
    .wd_valid          (wd_valid),
    .wd_data           (wd_data),
    .promo_write       (promo_write),
    .promo_bank        (promo_bank),
    .promo_slot        (promo_slot),
    .promo_data        (rd_data),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .host_line_written (host_line_written),
    .bank_busy         (bank_busy),
    .read_req          (lb_read_req),
    .read_bank         (lb_read_bank),
    .read_addr         (lb_read_addr),
    .read_data         (lb_read_data)
  );

  ppe_wdata_port u_wdata_port (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .init_done         (init_done),
    .wdesc_valid       (wdesc_valid),
    .wdesc_kind        (wdesc_kind),
    .wdesc_slot        (wdesc_slot),
    .wdesc_vector      (wdesc_vector),
    .wdesc_slot_code   (wdesc_slot_code),
    .wdesc_ready       (wdesc_ready),
    .wq_empty          (wq_empty),
    .wcmd_sent         (wcmd_sent),
    .host_line_written (host_line_written),
    .bank_busy         (bank_busy),
    .read_req          (lb_read_req),
    .read_bank         (lb_read_bank),
    .read_addr         (lb_read_addr),
    .read_data         (lb_read_data),
    .ch_wdata_valid    (ch_wdata_valid),
    .ch_wdata_ready    (ch_wdata_ready),
    .ch_wdata          (ch_wdata),
    .wd_credit         (wd_credit),
    .promo_free        (promo_free),
    .promo_free_slot   (promo_free_slot)
  );

endmodule
