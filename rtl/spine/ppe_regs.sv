// Register file in the clk domain, the far side of the APB handshake.
// An access is performed in the cycle that the synchronized request is seen,
// and the acknowledge stays up until the request falls. The acknowledge is not
// cleared by the core reset: an access completed before the reset still ends
// on APB, and one that arrives during the reset is performed when it ends.
// Writes to the region bases go out on the narrow register bus, and a copy of
// each base is kept here for read back. A FLUSH write is reported to the spine,
// which later asks for the flush command on the bus; a base write in the same
// cycle goes first and the command follows.
module ppe_regs
  import ppe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing from the APB slave
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [11:2] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        xfer_error,

  // engine control and status
  output logic        ctrl_enable,
  input  logic        init_done,
  input  logic        flush_done,
  output logic        flush_write,
  input  logic        flush_send,
  output logic        flush_sent,

  // sensor
  output logic        sensor_enable,
  output logic [3:0]  sensor_trim,
  output logic [11:0] throttle_high,
  output logic [11:0] throttle_low,
  input  logic [11:0] sensor_code,
  input  logic        sensor_captured,
  input  logic        throttle,

  // register bus to the slices
  output logic [3:0]  cfg_valid,
  output logic [2:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  localparam logic [31:0] ID_VALUE = 32'h5050_4501;

  // handshake
  logic req_sync;
  logic access;

  ppe_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .async_in (xfer_req),
    .sync_out (req_sync)
  );

  assign access = req_sync && !xfer_ack && rst_n;

  always_ff @(posedge clk) begin
    xfer_ack <= req_sync && (xfer_ack || access);
  end

  // address decode
  logic [2:0] word;
  logic [1:0] base_slice;
  logic       low_page;
  logic       base_page;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_sensor_ctrl;
  logic       is_sensor_code;
  logic       is_thr_high;
  logic       is_thr_low;
  logic       is_base;
  logic       mapped;
  logic       write;

  assign word           = xfer_addr[4:2];
  assign base_slice     = xfer_addr[6:5];
  assign low_page       = (xfer_addr[11:5] == 7'h00);
  assign base_page      = (xfer_addr[11:7] == 5'h02);
  assign is_id          = low_page && (word == 3'd0);
  assign is_ctrl        = low_page && (word == 3'd1);
  assign is_status      = low_page && (word == 3'd2);
  assign is_sensor_ctrl = low_page && (word == 3'd4);
  assign is_sensor_code = low_page && (word == 3'd5);
  assign is_thr_high    = low_page && (word == 3'd6);
  assign is_thr_low     = low_page && (word == 3'd7);
  assign is_base        = base_page && (word <= CFG_META_HI);
  assign mapped         = (low_page && (word != 3'd3)) || is_base;
  assign write          = access && xfer_write;

  // control and sensor registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable   <= 1'b0;
      sensor_enable <= 1'b0;
      sensor_trim   <= '0;
      throttle_high <= 12'hfff;
      throttle_low  <= 12'h000;
    end else if (write) begin
      if (is_ctrl) begin
        ctrl_enable <= xfer_wdata[0];
      end
      if (is_sensor_ctrl) begin
        sensor_enable <= xfer_wdata[0];
        sensor_trim   <= xfer_wdata[7:4];
      end
      if (is_thr_high) begin
        throttle_high <= xfer_wdata[11:0];
      end
      if (is_thr_low) begin
        throttle_low <= xfer_wdata[11:0];
      end
    end
  end

  // base copies, HI words hold bits [29:0]
  logic [31:0] base_word [4][6];
  logic [31:0] base_wdata;

  assign base_wdata = word[0] ? {2'b00, xfer_wdata[29:0]} : xfer_wdata;

  // a gated clock per word, left open during reset so that the reset reaches it
  for (genvar s = 0; s < 4; s++) begin : g_base_slice
    for (genvar w = 0; w < 6; w++) begin : g_base_word
      logic word_clk;

      ppe_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || (write && is_base && (base_slice == 2'(s)) && (word == 3'(w)))),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      logic [31:0] word_q;

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word_q <= '0;
        end else begin
          word_q <= base_wdata;
        end
      end

      assign base_word[s][w] = word_q;
    end
  end

  // register bus
  logic base_write;

  assign base_write  = write && is_base;
  assign flush_write = write && is_ctrl && xfer_wdata[1];
  assign flush_sent  = flush_send && !base_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (base_write) begin
      cfg_valid <= 4'b0001 << base_slice;
    end else if (flush_sent) begin
      cfg_valid <= 4'b1111;
    end else begin
      cfg_valid <= '0;
    end
  end

  // loaded only for a bus write, so nothing samples the held APB fields while they change
  logic bus_clk;

  ppe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (base_write || flush_sent),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_addr <= base_write ? word : CFG_CMD;
    cfg_data <= base_write ? base_wdata : 32'h0000_0001;
  end

  // read data, held while the acknowledge is up
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    read_word = read_word | ({32{is_id}} & ID_VALUE);
    read_word = read_word | ({32{is_ctrl}} & {31'd0, ctrl_enable});
    read_word = read_word | ({32{is_status}} & {29'd0, throttle, flush_done, init_done});
    read_word = read_word | ({32{is_sensor_ctrl}} & {24'd0, sensor_trim, 3'd0, sensor_enable});
    read_word = read_word | ({32{is_sensor_code}} & {15'd0, sensor_captured, 4'd0, sensor_code});
    read_word = read_word | ({32{is_thr_high}} & {20'd0, throttle_high});
    read_word = read_word | ({32{is_thr_low}} & {20'd0, throttle_low});
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 6; w++) begin
        read_word = read_word | ({32{is_base && (base_slice == 2'(s)) && (word == 3'(w))}} & base_word[s][w]);
      end
    end
  end

  logic access_clk;

  ppe_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    xfer_rdata <= read_word;
    xfer_error <= !mapped;
  end

endmodule
