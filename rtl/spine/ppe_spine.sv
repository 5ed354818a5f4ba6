// Spine: host port, router, pair stages, read merges, registers and sensor interface
module ppe_spine
  import ppe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             pclk,
  input  logic                             apb_rst_n,
  input  logic                             scan_en,

  // host
  input  logic                             host_req_valid,
  input  logic [63:0]                      host_req_data,
  output logic                             host_req_credit,
  input  logic                             host_wd_valid,
  input  logic [BEAT_W-1:0]                host_wd_data,
  output logic                             host_wd_credit,
  output logic                             host_rd_valid,
  output logic [BEAT_W-1:0]                host_rd_data,
  output logic [HOST_TAG_W-1:0]            host_rd_tag,
  input  logic                             host_rd_credit,

  // APB
  input  logic                             apb_psel,
  input  logic                             apb_penable,
  input  logic                             apb_pwrite,
  input  logic [11:0]                      apb_paddr,
  input  logic [31:0]                      apb_pwdata,
  output logic [31:0]                      apb_prdata,
  output logic                             apb_pready,
  output logic                             apb_pslverr,

  output logic                             throttle,

  // sensor macro
  output logic                             sensor_clk,
  output logic                             sensor_en,
  output logic [3:0]                       sensor_trim,
  input  logic [11:0]                      sensor_code,
  input  logic                             sensor_valid,

  // slices: payloads are shared by the two slices of a pair
  output logic [3:0]                       slice_req_valid,
  output logic [1:0][1:0]                  pair_req_op,
  output logic [1:0][HOST_TAG_W-1:0]       pair_req_tag,
  output logic [1:0][SPAGE_W-1:0]          pair_req_page,
  output logic [1:0][LINE_IDX_W-1:0]       pair_req_line,
  output logic [3:0]                       slice_wd_valid,
  output logic [1:0][BEAT_W-1:0]           pair_wd_data,
  output logic [3:0]                       slice_rd_grant,
  output logic [3:0]                       slice_cfg_valid,
  output logic [1:0][2:0]                  pair_cfg_addr,
  output logic [1:0][31:0]                 pair_cfg_data,
  input  logic [3:0]                       slice_req_credit,
  input  logic [3:0]                       slice_wd_credit,
  input  logic [3:0]                       slice_rd_avail,
  input  logic [3:0]                       slice_rd_valid,
  input  logic [3:0][BEAT_W-1:0]           slice_rd_data,
  input  logic [3:0][HOST_TAG_W-1:0]       slice_rd_tag,
  input  logic [3:0]                       slice_init_done,
  input  logic [3:0]                       slice_flush_done
);

  // host port
  logic                  credit_enable;
  logic                  req_head_valid;
  logic [1:0]            req_head_slice;
  logic [1:0]            req_head_op;
  logic [HOST_TAG_W-1:0] req_head_tag;
  logic [SPAGE_W-1:0]    req_head_page;
  logic [LINE_IDX_W-1:0] req_head_line;
  logic                  req_pop;
  logic                  wd_head_valid;
  logic [BEAT_W-1:0]     wd_head_data;
  logic                  wd_pop;
  logic                  wd_line_done;
  logic                  rd_credit;
  logic [3:0]            req_held_next;

  ppe_host_port u_host_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .host_req_valid  (host_req_valid),
    .host_req_data   (host_req_data),
    .host_req_credit (host_req_credit),
    .host_wd_valid   (host_wd_valid),
    .host_wd_data    (host_wd_data),
    .host_wd_credit  (host_wd_credit),
    .host_rd_credit  (host_rd_credit),
    .credit_enable   (credit_enable),
    .req_held_next   (req_held_next),
    .req_head_valid  (req_head_valid),
    .req_head_slice  (req_head_slice),
    .req_head_op     (req_head_op),
    .req_head_tag    (req_head_tag),
    .req_head_page   (req_head_page),
    .req_head_line   (req_head_line),
    .req_pop         (req_pop),
    .wd_head_valid   (wd_head_valid),
    .wd_head_data    (wd_head_data),
    .wd_pop          (wd_pop),
    .wd_line_done    (wd_line_done),
    .rd_credit       (rd_credit)
  );

  // router
  logic [3:0]            router_req_valid;
  logic [1:0]            router_req_op;
  logic [HOST_TAG_W-1:0] router_req_tag;
  logic [SPAGE_W-1:0]    router_req_page;
  logic [LINE_IDX_W-1:0] router_req_line;
  logic [3:0]            router_wd_valid;
  logic [BEAT_W-1:0]     router_wd_data;
  logic [3:0]            stage_req_credit;
  logic [3:0]            stage_wd_credit;
  logic                  req_hold;
  logic                  router_idle;

  ppe_router u_router (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .req_head_valid   (req_head_valid),
    .req_head_slice   (req_head_slice),
    .req_head_op      (req_head_op),
    .req_head_tag     (req_head_tag),
    .req_head_page    (req_head_page),
    .req_head_line    (req_head_line),
    .req_pop          (req_pop),
    .req_hold         (req_hold),
    .idle             (router_idle),
    .wd_head_valid    (wd_head_valid),
    .wd_head_data     (wd_head_data),
    .wd_pop           (wd_pop),
    .wd_line_done     (wd_line_done),
    .slice_req_credit (stage_req_credit),
    .slice_wd_credit  (stage_wd_credit),
    .out_req_valid    (router_req_valid),
    .out_req_op       (router_req_op),
    .out_req_tag      (router_req_tag),
    .out_req_page     (router_req_page),
    .out_req_line     (router_req_line),
    .out_wd_valid     (router_wd_valid),
    .out_wd_data      (router_wd_data)
  );

  // pair stages, pair 0 is slices 0 and 1 beside the notch, pair 1 is slices 2 and 3
  logic [3:0]  grant;
  logic [3:0]  cfg_valid;
  logic [2:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic [3:0]  stage_rd_avail;
  logic [3:0]  stage_init_done;
  logic [3:0]  stage_flush_done;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    ppe_pair_stage u_stage (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .in_req_valid     (router_req_valid[2*p+1:2*p]),
      .in_req_op        (router_req_op),
      .in_req_tag       (router_req_tag),
      .in_req_page      (router_req_page),
      .in_req_line      (router_req_line),
      .in_wd_valid      (router_wd_valid[2*p+1:2*p]),
      .in_wd_data       (router_wd_data),
      .in_rd_grant      (grant[2*p+1:2*p]),
      .in_cfg_valid     (cfg_valid[2*p+1:2*p]),
      .in_cfg_addr      (cfg_addr),
      .in_cfg_data      (cfg_data),
      .slice_req_valid  (slice_req_valid[2*p+1:2*p]),
      .slice_req_op     (pair_req_op[p]),
      .slice_req_tag    (pair_req_tag[p]),
      .slice_req_page   (pair_req_page[p]),
      .slice_req_line   (pair_req_line[p]),
      .slice_wd_valid   (slice_wd_valid[2*p+1:2*p]),
      .slice_wd_data    (pair_wd_data[p]),
      .slice_rd_grant   (slice_rd_grant[2*p+1:2*p]),
      .slice_cfg_valid  (slice_cfg_valid[2*p+1:2*p]),
      .slice_cfg_addr   (pair_cfg_addr[p]),
      .slice_cfg_data   (pair_cfg_data[p]),
      .slice_req_credit (slice_req_credit[2*p+1:2*p]),
      .slice_wd_credit  (slice_wd_credit[2*p+1:2*p]),
      .slice_rd_avail   (slice_rd_avail[2*p+1:2*p]),
      .slice_init_done  (slice_init_done[2*p+1:2*p]),
      .slice_flush_done (slice_flush_done[2*p+1:2*p]),
      .out_req_credit   (stage_req_credit[2*p+1:2*p]),
      .out_wd_credit    (stage_wd_credit[2*p+1:2*p]),
      .out_rd_avail     (stage_rd_avail[2*p+1:2*p]),
      .out_init_done    (stage_init_done[2*p+1:2*p]),
      .out_flush_done   (stage_flush_done[2*p+1:2*p])
    );
  end

  // read merges
  logic [1:0]                  merge_valid;
  logic [1:0][BEAT_W-1:0]      merge_data;
  logic [1:0][HOST_TAG_W-1:0]  merge_tag;

  for (genvar p = 0; p < 2; p++) begin : g_merge
    ppe_read_merge u_merge (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .a_valid   (slice_rd_valid[2*p]),
      .a_data    (slice_rd_data[2*p]),
      .a_tag     (slice_rd_tag[2*p]),
      .b_valid   (slice_rd_valid[2*p+1]),
      .b_data    (slice_rd_data[2*p+1]),
      .b_tag     (slice_rd_tag[2*p+1]),
      .out_valid (merge_valid[p]),
      .out_data  (merge_data[p]),
      .out_tag   (merge_tag[p])
    );
  end

  ppe_read_merge u_final_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_valid   (merge_valid[0]),
    .a_data    (merge_data[0]),
    .a_tag     (merge_tag[0]),
    .b_valid   (merge_valid[1]),
    .b_data    (merge_data[1]),
    .b_tag     (merge_tag[1]),
    .out_valid (host_rd_valid),
    .out_data  (host_rd_data),
    .out_tag   (host_rd_tag)
  );

  ppe_read_grant u_read_grant (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_avail    (stage_rd_avail),
    .host_credit (rd_credit),
    .rd_grant    (grant)
  );

  // registers
  logic        xfer_req;
  logic        xfer_write;
  logic [11:2] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_error;
  logic        ctrl_enable;
  logic        init_done;
  logic        flush_done;
  logic        sensor_enable;
  logic [3:0]  sensor_trim_reg;
  logic [11:0] throttle_high;
  logic [11:0] throttle_low;
  logic [11:0] last_code;
  logic        captured;

  logic        flush_write;
  logic        flush_send;
  logic        flush_sent;

  assign init_done     = &stage_init_done;
  assign credit_enable = ctrl_enable && init_done;

  // Flush. The command goes to the slices only once every request that the host port took
  // before the FLUSH write has retired at its slice and every WRITE line has left the router,
  // so the slices' walk covers them. Requests taken later wait in the host port until the
  // flush ends. A FLUSH write during a flush is ignored, except in the cycle in which it ends.
  logic       flush_active_q;
  logic       flush_sent_q;
  logic       flush_fell_q;
  logic [3:0] flush_ahead_q;
  logic       slices_done;
  logic       flush_end;
  logic       flush_start;
  logic       flush_active_next;
  logic [3:0] flush_ahead_next;

  assign slices_done = &stage_flush_done;
  assign flush_end   = flush_active_q && flush_sent_q && flush_fell_q && slices_done;
  assign flush_start = flush_write && (!flush_active_q || flush_end);
  assign flush_send  = flush_active_q && !flush_sent_q && (flush_ahead_q == '0) && router_idle;
  assign flush_done  = slices_done && !flush_active_q;

  always_comb begin
    flush_active_next = flush_active_q;
    flush_ahead_next  = flush_ahead_q - 4'(req_pop && (flush_ahead_q != '0));
    if (flush_start) begin
      flush_active_next = 1'b1;
      flush_ahead_next  = req_held_next;
    end else if (flush_end) begin
      flush_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active_q <= 1'b0;
      flush_sent_q   <= 1'b0;
      flush_fell_q   <= 1'b0;
      flush_ahead_q  <= '0;
      req_hold       <= 1'b0;
    end else begin
      flush_active_q <= flush_active_next;
      flush_ahead_q  <= flush_ahead_next;
      req_hold       <= flush_active_next && (flush_ahead_next == '0);
      if (flush_start) begin
        flush_sent_q <= 1'b0;
        flush_fell_q <= 1'b0;
      end else begin
        flush_sent_q <= flush_sent_q || flush_sent;
        flush_fell_q <= flush_fell_q || (flush_sent_q && !slices_done);
      end
    end
  end

  ppe_apb_slave u_apb_slave (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .scan_en    (scan_en),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .xfer_error (xfer_error)
  );

  ppe_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .xfer_error      (xfer_error),
    .ctrl_enable     (ctrl_enable),
    .init_done       (init_done),
    .flush_done      (flush_done),
    .flush_write     (flush_write),
    .flush_send      (flush_send),
    .flush_sent      (flush_sent),
    .sensor_enable   (sensor_enable),
    .sensor_trim     (sensor_trim_reg),
    .throttle_high   (throttle_high),
    .throttle_low    (throttle_low),
    .sensor_code     (last_code),
    .sensor_captured (captured),
    .throttle        (throttle),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  // sensor interface
  ppe_sensor_if u_sensor_if (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (sensor_enable),
    .trim          (sensor_trim_reg),
    .throttle_high (throttle_high),
    .throttle_low  (throttle_low),
    .last_code     (last_code),
    .captured      (captured),
    .throttle      (throttle),
    .sensor_clk    (sensor_clk),
    .sensor_en     (sensor_en),
    .sensor_trim   (sensor_trim),
    .sensor_code   (sensor_code),
    .sensor_valid  (sensor_valid)
  );

endmodule
