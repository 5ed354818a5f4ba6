`timescale 1ns/1ps
// Comber-PPE top-level testbench
module comber_ppe_tb;

  import ppe_pkg::*;
  import ppe_tb_pkg::*;

  // ------------------------------------------------------------------
  // clocks, resets and ports

  logic clk = 1'b0;
  logic pclk = 1'b0;
  // The reset ports start high and fall just before the first clock edge, because a
  // simulated asynchronous reset acts only on a falling edge and would otherwise leave
  // the reset synchronizers at their random power-up value.
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic host_rst_n = 1'b0;

  // The controllers' channel logic leaves reset through its own synchronizer. Only after
  // a reset shorter than the engine's own does that delay matter, so only then is it held.
  bit   channel_hold = 1'b0;
  logic channel_rst_n;

  assign channel_rst_n = rst_n && !channel_hold;

  real  period_ns = 0.943;

  logic         host_req_valid;
  logic [63:0]  host_req_data;
  logic         host_req_credit;
  logic         host_wd_valid;
  logic [255:0] host_wd_data;
  logic         host_wd_credit;
  logic         host_rd_valid;
  logic [255:0] host_rd_data;
  logic [9:0]   host_rd_tag;
  logic         host_rd_credit;

  logic         ch0_cmd_valid, ch1_cmd_valid, ch2_cmd_valid, ch3_cmd_valid;
  logic         ch0_cmd_ready, ch1_cmd_ready, ch2_cmd_ready, ch3_cmd_ready;
  logic [63:0]  ch0_cmd_data, ch1_cmd_data, ch2_cmd_data, ch3_cmd_data;
  logic         ch0_wdata_valid, ch1_wdata_valid, ch2_wdata_valid, ch3_wdata_valid;
  logic         ch0_wdata_ready, ch1_wdata_ready, ch2_wdata_ready, ch3_wdata_ready;
  logic [255:0] ch0_wdata, ch1_wdata, ch2_wdata, ch3_wdata;
  logic         ch0_rdata_valid, ch1_rdata_valid, ch2_rdata_valid, ch3_rdata_valid;
  logic         ch0_rdata_ready, ch1_rdata_ready, ch2_rdata_ready, ch3_rdata_ready;
  logic [255:0] ch0_rdata, ch1_rdata, ch2_rdata, ch3_rdata;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         throttle;

  logic         scan_en = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  comber_ppe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .host_req_valid  (host_req_valid),
    .host_req_data   (host_req_data),
    .host_req_credit (host_req_credit),
    .host_wd_valid   (host_wd_valid),
    .host_wd_data    (host_wd_data),
    .host_wd_credit  (host_wd_credit),
    .host_rd_valid   (host_rd_valid),
    .host_rd_data    (host_rd_data),
    .host_rd_tag     (host_rd_tag),
    .host_rd_credit  (host_rd_credit),
    .ch0_cmd_valid   (ch0_cmd_valid),
    .ch0_cmd_ready   (ch0_cmd_ready),
    .ch0_cmd_data    (ch0_cmd_data),
    .ch0_wdata_valid (ch0_wdata_valid),
    .ch0_wdata_ready (ch0_wdata_ready),
    .ch0_wdata       (ch0_wdata),
    .ch0_rdata_valid (ch0_rdata_valid),
    .ch0_rdata_ready (ch0_rdata_ready),
    .ch0_rdata       (ch0_rdata),
    .ch1_cmd_valid   (ch1_cmd_valid),
    .ch1_cmd_ready   (ch1_cmd_ready),
    .ch1_cmd_data    (ch1_cmd_data),
    .ch1_wdata_valid (ch1_wdata_valid),
    .ch1_wdata_ready (ch1_wdata_ready),
    .ch1_wdata       (ch1_wdata),
    .ch1_rdata_valid (ch1_rdata_valid),
    .ch1_rdata_ready (ch1_rdata_ready),
    .ch1_rdata       (ch1_rdata),
    .ch2_cmd_valid   (ch2_cmd_valid),
    .ch2_cmd_ready   (ch2_cmd_ready),
    .ch2_cmd_data    (ch2_cmd_data),
    .ch2_wdata_valid (ch2_wdata_valid),
    .ch2_wdata_ready (ch2_wdata_ready),
    .ch2_wdata       (ch2_wdata),
    .ch2_rdata_valid (ch2_rdata_valid),
    .ch2_rdata_ready (ch2_rdata_ready),
    .ch2_rdata       (ch2_rdata),
    .ch3_cmd_valid   (ch3_cmd_valid),
    .ch3_cmd_ready   (ch3_cmd_ready),
    .ch3_cmd_data    (ch3_cmd_data),
    .ch3_wdata_valid (ch3_wdata_valid),
    .ch3_wdata_ready (ch3_wdata_ready),
    .ch3_wdata       (ch3_wdata),
    .ch3_rdata_valid (ch3_rdata_valid),
    .ch3_rdata_ready (ch3_rdata_ready),
    .ch3_rdata       (ch3_rdata),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .throttle        (throttle),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ppe_host_model u_host (
    .clk        (clk),
    .rst_n      (host_rst_n),
    .req_valid  (host_req_valid),
    .req_data   (host_req_data),
    .req_credit (host_req_credit),
    .wd_valid   (host_wd_valid),
    .wd_data    (host_wd_data),
    .wd_credit  (host_wd_credit),
    .rd_valid   (host_rd_valid),
    .rd_data    (host_rd_data),
    .rd_tag     (host_rd_tag),
    .rd_credit  (host_rd_credit)
  );

  ppe_mem_model u_mem0 (
    .clk (clk), .rst_n (channel_rst_n), .channel (2'd0),
    .cmd_valid (ch0_cmd_valid), .cmd_ready (ch0_cmd_ready), .cmd_data (ch0_cmd_data),
    .wdata_valid (ch0_wdata_valid), .wdata_ready (ch0_wdata_ready), .wdata (ch0_wdata),
    .rdata_valid (ch0_rdata_valid), .rdata_ready (ch0_rdata_ready), .rdata (ch0_rdata)
  );

  ppe_mem_model u_mem1 (
    .clk (clk), .rst_n (channel_rst_n), .channel (2'd1),
    .cmd_valid (ch1_cmd_valid), .cmd_ready (ch1_cmd_ready), .cmd_data (ch1_cmd_data),
    .wdata_valid (ch1_wdata_valid), .wdata_ready (ch1_wdata_ready), .wdata (ch1_wdata),
    .rdata_valid (ch1_rdata_valid), .rdata_ready (ch1_rdata_ready), .rdata (ch1_rdata)
  );

  ppe_mem_model u_mem2 (
    .clk (clk), .rst_n (channel_rst_n), .channel (2'd2),
    .cmd_valid (ch2_cmd_valid), .cmd_ready (ch2_cmd_ready), .cmd_data (ch2_cmd_data),
    .wdata_valid (ch2_wdata_valid), .wdata_ready (ch2_wdata_ready), .wdata (ch2_wdata),
    .rdata_valid (ch2_rdata_valid), .rdata_ready (ch2_rdata_ready), .rdata (ch2_rdata)
  );

  ppe_mem_model u_mem3 (
    .clk (clk), .rst_n (channel_rst_n), .channel (2'd3),
    .cmd_valid (ch3_cmd_valid), .cmd_ready (ch3_cmd_ready), .cmd_data (ch3_cmd_data),
    .wdata_valid (ch3_wdata_valid), .wdata_ready (ch3_wdata_ready), .wdata (ch3_wdata),
    .rdata_valid (ch3_rdata_valid), .rdata_ready (ch3_rdata_ready), .rdata (ch3_rdata)
  );

  ppe_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // run settings

  string           test_name = "workload";
  longint unsigned seed = 1;
  longint unsigned cycle_limit = 60000;
  int              stall_limit = 3000;

  bit seeded = 0;

  // The high phase is rounded to the picosecond and the low phase takes the
  // rest, so the period is exact at 1 ps resolution.
  initial begin
    real high;
    real low;
    wait (seeded);
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // pclk is 100 MHz, asynchronous to clk, with a phase that the seed picks
  real pclk_phase = 3.217;

  initial begin
    wait (seeded);
    #(pclk_phase);
    forever begin
      #5.0 pclk = ~pclk;
      if (pclk)
        count_pclk_edge();
    end
  end

  // ------------------------------------------------------------------
  // port monitors

  int              reset_edge = 0;
  int              reset_transfers = 0;
  bit              log_request_credits = 0;
  longint unsigned request_credit_log [$];
  longint unsigned rd_beats = 0;
  longint unsigned wd_beats = 0;
  longint unsigned last_channel_activity = 0;
  int              core_reset_edges = 0;
  int              last_reset_edges = 0;
  longint unsigned since_release = 0;
  bit              reset_seen = 0;
  int              core_reset_pclk_edges = 0;

  // the cycle count moves at the falling edge, so every process reads one value at a rising edge
  always @(negedge clk)
    bench::cycle++;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      since_release = 0;
      if (core_reset_edges > RESET_GRACE)
        reset_seen = 1;
    end else begin
      if (core_reset_edges > 0)
        last_reset_edges = core_reset_edges;
      core_reset_edges = 0;
      since_release++;
    end

    // Nothing moves in reset, or before the init sweep can have finished. After a reset
    // shorter than the grace, the grace runs on past its release.
    if (reset_seen && (core_reset_edges > RESET_GRACE
                       || (rst_n && since_release <= SWEEP_CYCLES && since_release + last_reset_edges > RESET_GRACE))) begin
      if (host_req_credit || host_wd_credit || host_rd_valid)
        bench::fail($sformatf("host port active %s: req_credit %0b wd_credit %0b rd_valid %0b",
                       bench::choose(rst_n, "before the init sweep can have finished", "in reset"),
                       host_req_credit, host_wd_credit, host_rd_valid));
      if (rst_n && (ch0_cmd_valid || ch1_cmd_valid || ch2_cmd_valid || ch3_cmd_valid
                    || ch0_wdata_valid || ch1_wdata_valid || ch2_wdata_valid || ch3_wdata_valid
                    || ch0_rdata_ready || ch1_rdata_ready || ch2_rdata_ready || ch3_rdata_ready))
        bench::fail("channel port active before the init sweep can have finished");
    end

    // no credit and no channel command before software has started to set CTRL.ENABLE
    if (reset_seen && rst_n && !bench::enable_started && (host_req_credit || host_wd_credit))
      bench::fail("credit sent to the host before CTRL.ENABLE was written");
    if (reset_seen && rst_n && since_release + last_reset_edges > RESET_GRACE && !bench::enable_started
        && (ch0_cmd_valid || ch1_cmd_valid || ch2_cmd_valid || ch3_cmd_valid))
      bench::fail("channel command before CTRL.ENABLE was written");

    if (log_request_credits && host_req_credit)
      request_credit_log.push_back(bench::cycle - 1);

    // Edge 1 of a core reset is the first at which rst_n is low, where the slices' boundary
    // registers take it. From edge 2 until the init sweep can have ended, no channel
    // transfer may complete, even with a controller whose ready is still up. The first
    // such reset of a run fails it, and later ones are listed.
    reset_edge = rst_n ? last_reset_edges + int'(since_release) : core_reset_edges;
    if (reset_seen && reset_edge >= 2 && (!rst_n || since_release <= SWEEP_CYCLES)) begin
      string taken;
      taken = "";
      for (int ch = 0; ch < 4; ch++) begin
        string kinds;
        kinds = "";
        if (channel_taken(ch) & 3'b100)
          kinds = {kinds, " command"};
        if (channel_taken(ch) & 3'b010)
          kinds = {kinds, " write beat"};
        if (channel_taken(ch) & 3'b001)
          kinds = {kinds, " read beat"};
        if (kinds != "")
          taken = {taken, $sformatf(" channel %0d:%s;", ch, kinds)};
      end
      if (taken != "") begin
        reset_transfers++;
        if (reset_transfers == 1)
          bench::fail($sformatf("transferred at edge %0d of a core reset (rst_n %0b), after the slices' reset asserted at edge 1:%s",
                                reset_edge, rst_n, taken));
        else
          bench::info($sformatf("transferred at edge %0d of a core reset (rst_n %0b):%s", reset_edge, rst_n, taken));
      end
    end

    if (host_rd_valid)
      rd_beats++;
    if (host_wd_valid)
      wd_beats++;
    if (ch0_cmd_valid || ch1_cmd_valid || ch2_cmd_valid || ch3_cmd_valid
        || ch0_wdata_valid || ch1_wdata_valid || ch2_wdata_valid || ch3_wdata_valid
        || ch0_rdata_valid || ch1_rdata_valid || ch2_rdata_valid || ch3_rdata_valid)
      last_channel_activity = bench::cycle;

    if (rst_n && (bench::expected.num() > 0 || bench::req_queue.size() > 0) && bench::cycle > bench::last_progress + longint'(stall_limit)) begin
      bench::fail($sformatf("no progress for %0d cycles: %0d reads outstanding, %0d requests queued, %0d request credits held",
                     stall_limit, bench::expected.num(), bench::req_queue.size(), u_host.request_credits));
      bench::report_outstanding();
      finish_run();
    end
    if (bench::errors >= bench::error_limit) begin
      $display("INFO  stopping after %0d errors", bench::errors);
      finish_run();
    end
    if (bench::cycle >= cycle_limit) begin
      bench::fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  always @(negedge rst_n)
    bench::enable_started = 0;

  // First accesses after each reset ends: pclk edges from the end of rst_n or presetn to
  // the APB setup phase that follows (1 is the first pclk cycle), and the edges of the
  // first request credit and the first request after a core reset.
  int              pclk_since_core = 0;
  int              pclk_since_apb = 0;
  int              apb_after_core = -1;
  int              apb_after_apb = -1;
  longint          first_credit_edge = -1;
  longint          first_request_edge = -1;

  // Counted by the thread that raises pclk, right after the edge. An edge at the very time
  // that a reset rises then counts as the APB master sees it, whichever of the two threads
  // the simulator runs first.
  function automatic void count_pclk_edge();
    if (!rst_n) begin
      pclk_since_core = 0;
      apb_after_core = -1;
    end else begin
      pclk_since_core++;
    end
    if (!presetn) begin
      pclk_since_apb = 0;
      apb_after_apb = -1;
    end else begin
      pclk_since_apb++;
    end
  endfunction

  // A core reset of a few clk cycles can fall and rise between two pclk edges, so each
  // fall of either reset restarts its count at once.
  always @(negedge rst_n) begin
    pclk_since_core = 0;
    apb_after_core = -1;
  end

  always @(negedge presetn) begin
    pclk_since_apb = 0;
    apb_after_apb = -1;
  end

  always @(posedge apb_psel) begin
    if (rst_n && apb_after_core < 0)
      apb_after_core = pclk_since_core;
    if (presetn && apb_after_apb < 0)
      apb_after_apb = pclk_since_apb;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      first_credit_edge = -1;
      first_request_edge = -1;
    end else begin
      if (host_req_credit && first_credit_edge < 0)
        first_credit_edge = longint'(bench::cycle) - 1;
      if (host_req_valid && first_request_edge < 0)
        first_request_edge = longint'(bench::cycle);
    end
  end

  // The APB side learns of a core reset through a two-register synchronizer.
  // Sampled at the falling edge, where the values are those of the next rising one.
  int apb_reset_pclk_edges = 0;

  always @(negedge pclk) begin
    if (!rst_n)
      core_reset_pclk_edges++;
    else
      core_reset_pclk_edges = 0;
    if (!presetn)
      apb_reset_pclk_edges++;
    else
      apb_reset_pclk_edges = 0;
    if (reset_seen && apb_reset_pclk_edges > 3 && apb_pready)
      bench::fail("PREADY high while presetn is low");
    if (apb_psel && !apb_penable && apb_pwrite && apb_paddr == REG_CTRL && apb_pwdata[0])
      bench::enable_started = 1;
    if (apb_psel && apb_penable && apb_pready && core_reset_pclk_edges > 3)
      bench::fail($sformatf("APB transfer to %03h completed during a core reset", apb_paddr));
  end

  // APB transfer length
  // A transfer is isolated when it follows an idle pclk cycle, neither reset falls during it,
  // and its setup phase begins at the second pclk edge after each reset rises or later. A
  // one-cycle core pulse can fall between two pclk edges, so each fall is held until the next
  // rising edge of pclk.
  bit core_reset_fell = 0;
  bit apb_reset_fell = 0;
  int pclk_after_core = 0;
  int pclk_after_apb = 0;
  int apb_length = 0;
  int apb_last_length = 0;
  int apb_setup_after_core = 0;
  int apb_setup_after_apb = 0;
  bit apb_reset_met = 0;
  bit apb_idle_before = 0;
  bit apb_psel_before = 0;
  int apb_isolated_checked = 0;

  always @(negedge rst_n)
    core_reset_fell = 1;

  always @(negedge presetn)
    apb_reset_fell = 1;

  always @(posedge pclk) begin
    if (apb_length > 0 && (core_reset_fell || apb_reset_fell))
      apb_reset_met = 1;
    if (!rst_n || core_reset_fell)
      pclk_after_core = 0;
    else
      pclk_after_core++;
    if (!presetn || apb_reset_fell)
      pclk_after_apb = 0;
    else
      pclk_after_apb++;
    core_reset_fell = 0;
    apb_reset_fell = 0;
  end

  always @(negedge pclk) begin
    if (!apb_psel) begin
      apb_length = 0;
    end else begin
      if (apb_length == 0) begin
        apb_setup_after_core = pclk_after_core;
        apb_setup_after_apb = pclk_after_apb;
        apb_reset_met = 0;
        apb_idle_before = !apb_psel_before;
      end
      apb_length++;
      if (!rst_n || !presetn || core_reset_fell || apb_reset_fell)
        apb_reset_met = 1;
      if (apb_penable && apb_pready) begin
        apb_last_length = apb_length;
        if (apb_idle_before && !apb_reset_met && apb_setup_after_core >= 2 && apb_setup_after_apb >= 2) begin
          apb_isolated_checked++;
          if (apb_length != APB_ISOLATED_CYCLES)
            bench::fail($sformatf("isolated APB %s of %03h took %0d pclk cycles including the setup phase, expected %0d",
                                  bench::choose(apb_pwrite, "write", "read"), apb_paddr, apb_length, APB_ISOLATED_CYCLES));
        end
        apb_length = 0;
      end
    end
    apb_psel_before = apb_psel;
  end

  bit finishing = 0;

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    if (apb_isolated_checked == 0)
      bench::fail("no isolated APB transfer ended, so no transfer length was checked");
    else
      $display("INFO  %0d isolated APB transfers checked for length", apb_isolated_checked);
    $display("SUMMARY test=%s seed=%0d cycles=%0d requests=%0d lines_checked=%0d errors=%0d",
             test_name, seed, bench::cycle, bench::requests_issued, bench::lines_checked, bench::errors);
    $display("FIGURE cycles %0d", bench::cycle);
    if (bench::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // APB software

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    int waited;
    u_apb.access(1, addr, data, unused, error, aborted, waited);
    if (aborted)
      bench::fail($sformatf("APB write of %03h was cut short", addr));
    else if (error != expect_error)
      bench::fail($sformatf("APB write of %03h: PSLVERR %0b, expected %0b", addr, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    int waited;
    u_apb.access(0, addr, '0, data, error, aborted, waited);
    if (aborted)
      bench::fail($sformatf("APB read of %03h was cut short", addr));
    else if (error != expect_error)
      bench::fail($sformatf("APB read of %03h: PSLVERR %0b, expected %0b", addr, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask))
      bench::fail($sformatf("APB read of %03h gave %08h, expected %08h under mask %08h", addr, data, value, mask));
  endtask

  function automatic logic [11:0] base_reg(int slice, int word);
    return REG_SLICE_BASE + 12'(32 * slice + 4 * word);
  endfunction

  task automatic program_bases();
    for (int s = 0; s < 4; s++) begin
      apb_write(base_reg(s, 0), bench::raw_base[s][31:0]);
      apb_write(base_reg(s, 1), {2'b00, bench::raw_base[s][61:32]});
      apb_write(base_reg(s, 2), bench::comp_base[s][31:0]);
      apb_write(base_reg(s, 3), {2'b00, bench::comp_base[s][61:32]});
      apb_write(base_reg(s, 4), bench::meta_base[s][31:0]);
      apb_write(base_reg(s, 5), {2'b00, bench::meta_base[s][61:32]});
    end
  endtask

  task automatic software_init();
    program_bases();
    apb_write(REG_CTRL, 32'h1);
  endtask

  // ------------------------------------------------------------------
  // resets

  // Reads queued here go out as soon as the first credits return.
  page_t after_reset_pages [$];

  // rst_n is asserted and released at arbitrary points of the cycle. The host's
  // port logic leaves reset host_offset cycles after the engine (negative: before).
  // Requests that the host had not sent yet stay queued and go out after the reset.
  task automatic core_reset(int length, int host_offset = 0, bit restart = 1);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    bench::drop_outstanding();
    bench::raw_write_log.delete();
    bench::quiet_channels = 0;
    bench::rebuild_from_dram();
    foreach (after_reset_pages[i])
      bench::push_request(OP_READ, after_reset_pages[i], bench::pick_line(after_reset_pages[i], 0));
    after_reset_pages.delete();
    repeat (length) @(posedge clk);
    if (host_offset < 0) begin
      host_rst_n = 1'b1;
      repeat (-host_offset) @(posedge clk);
    end
    #(period_ns * 0.61);
    rst_n = 1'b1;
    if (host_offset > 0) begin
      repeat (host_offset) @(posedge clk);
      #(period_ns * 0.2);
    end
    host_rst_n = 1'b1;
    bench::last_progress = bench::cycle;
    if (restart)
      software_init();
  endtask

  // rst_n low across exactly one rising edge of clk. The reference is rebuilt one edge
  // later, because a controller with a reset lag still completes writes at that edge.
  task automatic core_pulse();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    @(posedge clk);
    channel_hold = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    @(posedge clk);
    bench::drop_outstanding();
    bench::raw_write_log.delete();
    bench::quiet_channels = 0;
    bench::rebuild_from_dram();
    @(posedge clk);
    #(period_ns * 0.3);
    channel_hold = 1'b0;
    bench::last_progress = bench::cycle;
    software_init();
  endtask

  // long enough for several pclk edges, since the APB slave's flops reset synchronously
  task automatic initial_reset();
    // Assertions are held off until the slices' boundary reset register has loaded and cleared
    // the state behind it, because gate-level runs start every register, that guard included, at random.
    $assertoff;
    #(period_ns * 0.25);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    $asserton;
    repeat (62) @(posedge clk);
    #(period_ns * 0.4);
    presetn = 1'b1;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // waiting

  task automatic wait_idle(int limit = 20000);
    longint unsigned start;
    start = bench::cycle;
    while (bench::req_queue.size() > 0 || bench::expected.num() > 0 || bench::host_write_queue_size > 0
           || bench::pending_writes.size() > 0
           || bench::mem_busy[0] || bench::mem_busy[1] || bench::mem_busy[2] || bench::mem_busy[3]) begin
      @(posedge clk);
      if (bench::cycle - start > longint'(limit)) begin
        bench::fail($sformatf("not idle after %0d cycles: %0d requests queued, %0d reads outstanding, %0d write lines unsent, %0d WRITEs not in DRAM",
                       limit, bench::req_queue.size(), bench::expected.num(), bench::host_write_queue_size,
                       bench::pending_writes.size()));
        bench::report_outstanding();
        break;
      end
    end
  endtask

  // idle, and no channel activity for a while
  task automatic settle(int quiet = 24);
    longint unsigned start;
    wait_idle();
    start = bench::cycle;
    while (bench::cycle - (last_channel_activity > start ? last_channel_activity : start) < longint'(quiet))
      @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_issued();
    int guard;
    guard = 0;
    while (bench::req_queue.size() > 0 && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  // ------------------------------------------------------------------
  // flush

  task automatic flush_engine(bit quiesced, int limit = 30000);
    longint unsigned start;
    start = bench::cycle;
    apb_write(REG_CTRL, 32'h3);
    wait_flush_done(start, quiesced, limit);
  endtask

  // FLUSH_DONE must not read 1 before the flush's writes are all in DRAM
  task automatic wait_flush_done(longint unsigned start, bit quiesced, int limit = 30000);
    logic [31:0] status;
    status = '0;
    while (!status[1]) begin
      apb_read(REG_STATUS, status);
      if (bench::cycle - start > longint'(limit)) begin
        bench::fail($sformatf("FLUSH_DONE not set %0d cycles after the flush started", limit));
        return;
      end
    end
    bench::info($sformatf("flush done after %0d cycles", bench::cycle - start));
    bench::check_flushed_writes(start);
    if (quiesced) begin
      check_write_lines_complete();
      bench::quiet_channels = 1;
      wait_idle();
      bench::check_images("after the flush");
      foreach (bench::pages[page])
        bench::expect_fill[page] = 1;
    end
  endtask

  function automatic void check_write_lines_complete();
    if (u_mem0.write_beats < 2 * u_mem0.write_commands || u_mem1.write_beats < 2 * u_mem1.write_commands
        || u_mem2.write_beats < 2 * u_mem2.write_commands || u_mem3.write_beats < 2 * u_mem3.write_commands)
      bench::fail("FLUSH_DONE read 1 while a channel still waits for the data of an accepted write command");
    if (ch0_cmd_valid || ch1_cmd_valid || ch2_cmd_valid || ch3_cmd_valid)
      bench::fail("FLUSH_DONE read 1 while a channel command is still waiting for cmd_ready");
  endfunction

  // ------------------------------------------------------------------
  // pages and lines

  function automatic void make_pool(ref page_t pool[$], input int slice_mask, int per_slice,
                                    input int code = -1, input int raw_percent = 25);
    for (int i = 0; i < per_slice; i++)
      for (int s = 0; s < 4; s++)
        if (slice_mask[s])
          pool.push_back(bench::new_page(s, -1, code, raw_percent));
  endfunction

  task automatic warm(page_t pool[$]);
    foreach (pool[i])
      bench::push_request(OP_READ, pool[i], bench::pick_line(pool[i], 0));
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // background traffic

  bit    traffic_on = 0;
  page_t traffic_pool [$];
  int    mix_read = 40;
  int    mix_promote = 10;
  int    mix_write = 45;
  bit    traffic_alternate = 0;
  int    traffic_read_kind = 0;
  int    traffic_write_kind = 0;
  int    traffic_depth = 12;
  int    traffic_gap_max = 1;
  bit    traffic_next_write = 0;

  function automatic void push_traffic();
    page_t page;
    logic [1:0] op;
    int line;
    int pick;
    page = traffic_pool[bench::rand_below(traffic_pool.size())];
    if (traffic_alternate) begin
      op = traffic_next_write ? OP_WRITE : OP_READ;
      traffic_next_write = !traffic_next_write;
    end else begin
      pick = int'(bench::rand_below(100));
      if (pick < mix_read)
        op = OP_READ;
      else if (pick < mix_read + mix_promote)
        op = OP_READ_PROMOTE;
      else if (pick < mix_read + mix_promote + mix_write)
        op = OP_WRITE;
      else
        op = 2'd3;
    end
    line = bench::pick_line(page, op == OP_WRITE ? traffic_write_kind : traffic_read_kind);
    if (line < 0)
      line = bench::pick_line(page, 0);
    bench::push_request(op, page, line, bench::rand_range(1, traffic_gap_max));
  endfunction

  // at the falling edge, away from the test's own draws
  always @(negedge clk)
    if (traffic_on && host_rst_n && traffic_pool.size() > 0)
      while (bench::req_queue.size() < traffic_depth)
        push_traffic();

  task automatic run_traffic(int cycles);
    traffic_on = 1;
    wait_cycles(cycles);
    traffic_on = 0;
  endtask

  // ------------------------------------------------------------------
  // channel command log

  task automatic wait_command(int channel, output command_log_t entry, output bit found, input int limit = 400);
    found = 0;
    for (int i = 0; i < limit; i++) begin
      if (bench::command_log[channel].size() > 0) begin
        entry = bench::command_log[channel][0];
        found = 1;
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic bit raw_write_seen(page_t page, int line, longint unsigned after);
    foreach (bench::raw_write_log[i])
      if (bench::raw_write_log[i].page == page && bench::raw_write_log[i].line == 6'(line) && bench::raw_write_log[i].accept >= after)
        return 1;
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // workload: sustained reads and writes on resident pages

  int worst_hit_latency = 0;

  // One request alone on an idle slice with cmd_ready high. Its latency runs from
  // the edge that samples it at the host port to the edge that launches the command.
  task automatic probe_hit(page_t page, logic [1:0] op, int line);
    int slice;
    command_log_t entry;
    bit found;
    bit raw_sure;
    bit record_sure;
    logic [63:0] raw;
    int latency;
    slice = bench::slice_of(page);
    raw = bench::pages[page].init_vector | bench::pages[page].wrote;
    raw_sure = raw[line] || op == OP_WRITE;
    record_sure = !raw[line] && !bench::pages[page].promoted[line] && op != OP_WRITE;
    settle(16);
    bench::command_log[slice].delete();
    bench::log_commands = 1;
    bench::push_request(op, page, line);
    wait_issued();
    wait_command(slice, entry, found);
    bench::log_commands = 0;
    if (!found) begin
      bench::fail($sformatf("no channel command for a %0d-op hit on page %h line %0d", op, page, line));
      return;
    end
    if (entry.addr == bench::meta_addr(page) && entry.op == CH_READ1) begin
      bench::fail($sformatf("resident page %h missed in the vector cache", page));
      return;
    end
    if ((raw_sure && entry.addr != bench::raw_addr(page, line))
        || (record_sure && entry.addr != bench::record_addr(page, line, bench::pages[page].code))
        || (!raw_sure && !record_sure && entry.addr != bench::raw_addr(page, line)
            && entry.addr != bench::record_addr(page, line, bench::pages[page].code))) begin
      bench::fail($sformatf("hit on page %h line %0d: first command %s %h is not its raw line %h or record %h",
                     page, line, bench::op_name(entry.op), entry.addr, bench::raw_addr(page, line),
                     bench::record_addr(page, line, bench::pages[page].code)));
      return;
    end
    latency = int'(entry.launch - bench::last_edge0);
    if (latency > worst_hit_latency)
      worst_hit_latency = latency;
    wait_idle();
  endtask

  task automatic test_workload();
    page_t pool [$];
    longint unsigned rd0, wd0, c0;
    real t0;
    real read_rate;
    real write_rate;
    int window;

    bench::set_case("workload: warm the vector caches");
    make_pool(pool, 4'hF, 32);
    warm(pool);

    bench::set_case("workload: steady window");
    traffic_pool = pool;
    traffic_alternate = 1;
    traffic_depth = 16;
    traffic_on = 1;
    wait_cycles(400);
    rd0 = rd_beats;
    wd0 = wd_beats;
    c0 = bench::cycle;
    t0 = $realtime;
    window = 4000;
    wait_cycles(window);
    read_rate = real'(rd_beats - rd0) * 32.0 / real'(bench::cycle - c0);
    write_rate = real'(wd_beats - wd0) * 32.0 / real'(bench::cycle - c0);
    $display("FIGURE steady_start_ns %0.1f", t0);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    traffic_on = 0;
    traffic_alternate = 0;
    wait_idle();
    $display("FIGURE read_bytes_per_cycle %0.2f", read_rate);
    $display("FIGURE write_bytes_per_cycle %0.2f", write_rate);

    bench::set_case("workload: hit latency probes");
    for (int i = 0; i < 32; i++) begin
      page_t page;
      logic [1:0] ops [4];
      logic [1:0] op;
      int line;
      ops = '{OP_READ, OP_WRITE, OP_READ_PROMOTE, OP_READ};
      page = pool[(i * 7) % pool.size()];
      op = ops[i % 4];
      line = bench::pick_line(page, (i % 8 == 3) ? 1 : (op == OP_READ_PROMOTE ? 2 : 0));
      if (line < 0)
        line = bench::pick_line(page, 0);
      probe_hit(page, op, line);
    end

    // A slice takes one request a cycle, so eight READ hits sent back to back on an
    // idle slice each see the whole bound: every command leaves 7 edges after its
    // request, as the stage table gives, with the command before it one edge earlier.
    bench::set_case("workload: bursts of eight READ hits, one a cycle");
    for (int burst = 0; burst < 32; burst++) begin
      int slice;
      int waited;
      slice = burst % 4;
      settle(8);
      bench::command_log[slice].delete();
      bench::request_log[slice].delete();
      bench::log_commands = 1;
      for (int i = 0; i < 8; i++)
        bench::push_request(OP_READ, pool[4 * ((8 * burst + 5 * i) % 32) + slice], int'(bench::rand_below(64)));
      wait_issued();
      waited = 0;
      while (bench::command_log[slice].size() < 8 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      bench::log_commands = 0;
      if (bench::command_log[slice].size() != 8 || bench::request_log[slice].size() != 8) begin
        bench::fail($sformatf("burst of eight READ hits on slice %0d: %0d requests and %0d commands logged",
                              slice, bench::request_log[slice].size(), bench::command_log[slice].size()));
      end else begin
        for (int i = 0; i < 8; i++) begin
          int latency;
          latency = int'(bench::command_log[slice][i].launch - bench::request_log[slice][i]);
          if (latency > worst_hit_latency)
            worst_hit_latency = latency;
          if (latency != 7)
            bench::fail($sformatf("burst of eight READ hits on slice %0d: request %0d launched its command after %0d edges, not 7",
                                  slice, i, latency));
        end
      end
      wait_idle();
    end
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);

    bench::set_case("workload: flush and DRAM image check");
    settle();
    flush_engine(1);
  endtask

  // ------------------------------------------------------------------
  // one slice at its full rate

  task automatic measure_slice(int slice, int cycles, string what);
    longint unsigned rd0, wd0, c0;
    real rate;
    traffic_on = 1;
    wait_cycles(300);
    rd0 = rd_beats;
    wd0 = wd_beats;
    c0 = bench::cycle;
    wait_cycles(cycles);
    rate = real'((rd_beats - rd0) + (wd_beats - wd0)) / 2.0 / real'(bench::cycle - c0);
    traffic_on = 0;
    wait_idle();
    $display("FIGURE slice_%s_lines_per_cycle %0.3f", what, rate);
    // one 64 B line every two cycles, held to the host-port goal's 95 %
    if (rate < 0.476)
      bench::fail($sformatf("slice %0d moved %0.3f lines per cycle (%s), below 0.476 (95 %% of one line every two cycles)",
                     slice, rate, what));
  endtask

  task automatic test_slice_rate();
    page_t pool [$];
    int slice;
    slice = 2;

    bench::set_case("slice rate: warm 24 pages of slice 2");
    make_pool(pool, 4'b0100, 24, 3, 50);
    warm(pool);
    traffic_pool = pool;
    traffic_depth = 16;
    traffic_alternate = 1;

    // R1 and R6: alternating WRITE and raw READ on one slice
    bench::set_case("slice rate: alternating WRITE and raw READ");
    traffic_read_kind = 1;
    traffic_write_kind = 1;
    measure_slice(slice, 2000, "raw");

    bench::set_case("slice rate: WRITE and compressed READ");
    traffic_read_kind = 2;
    traffic_write_kind = 1;
    measure_slice(slice, 1500, "compressed");

    bench::set_case("slice rate: mixed READ_PROMOTE, READ and WRITE");
    traffic_alternate = 0;
    mix_read = 40;
    mix_promote = 20;
    mix_write = 40;
    traffic_read_kind = 0;
    traffic_write_kind = 0;
    run_traffic(1500);
    wait_idle();

    bench::set_case("slice rate: flush and DRAM image check");
    settle();
    flush_engine(1);
  endtask

  // ------------------------------------------------------------------
  // every encoding and slot class

  task automatic test_decompress();
    page_t pool [$];
    int order [$];

    bench::set_case("decompress: pages of every slot code, known-answer records");
    for (int code = 0; code < 16; code++)
      pool.push_back(bench::new_page(code % 4, -1, code, 25, 1));
    for (int s = 0; s < 4; s++) begin
      page_t page;
      page = bench::make_page(s, 255 - s, 28'(bench::rand64()));
      bench::index_taken[s][255 - s] = 1;
      bench::setup_page(page, (s % 2 == 0) ? 4'd8 : 4'd4, 0, 1);
      pool.push_back(page);
    end

    // The two highest local pages of slice 3. With its compressed base just under
    // 2^42, page * 72 plus the base carries twice into the upper address bits.
    bench::set_case("decompress: highest pages, compressed address carries twice");
    for (int k = 0; k < 2; k++) begin
      page_t page;
      int index;
      index = 0;
      while (bench::index_taken[3][index])
        index++;
      bench::index_taken[3][index] = 1;
      page = bench::make_page(3, index, 28'hFFF_FFFF - 28'(k));
      bench::setup_page(page, bench::random_code(), 25);
      pool.push_back(page);
    end

    // rdata beats of a line arrive apart
    bench::set_backpressure(100, 100, 70);

    bench::set_case("decompress: every line of every page");
    for (int i = 0; i < pool.size() * 64; i++)
      order.push_back(i);
    order.shuffle();
    foreach (order[i]) begin
      page_t page;
      page = pool[order[i] / 64];
      bench::push_request(bench::chance(10) ? OP_READ_PROMOTE : (bench::chance(5) ? 2'd3 : OP_READ), page, order[i] % 64);
      if (bench::req_queue.size() > 32)
        wait_issued();
    end
    wait_idle();

    // every encoding that fits a slot was read from a page of that slot code
    for (int code = 0; code < 16; code++) begin
      string counts;
      counts = "";
      for (int e = 0; e < 8; e++) begin
        logic [7:0] encoding;
        encoding = (e < 6) ? 8'(e) : ((e == 6) ? ENC_ESCAPE : 8'h80);
        counts = {counts, $sformatf(" %0d", bench::encoding_reads[code][e])};
        if (bench::record_size(encoding) <= bench::slot_bytes(4'(code)) && bench::encoding_reads[code][e] == 0)
          bench::fail($sformatf("test error: no record of encoding class %0d was read from a page of slot code %0d", e, code));
      end
      bench::info($sformatf("slot code %0d (%0d B): compressed reads by encoding%s", code, bench::slot_bytes(4'(code)), counts));
    end

    bench::set_case("decompress: promote two lines a page, then read them again");
    foreach (pool[i])
      for (int k = 0; k < 2; k++) begin
        int line;
        line = bench::pick_line(pool[i], 2);
        if (line >= 0) begin
          bench::push_request(OP_READ_PROMOTE, pool[i], line);
          bench::push_request(OP_READ, pool[i], line, 40);
        end
      end
    wait_idle();

    bench::set_case("decompress: flush and DRAM image check");
    bench::set_backpressure(100, 100, 100);
    settle();
    flush_engine(1);

    bench::set_case("decompress: read back after the flush");
    foreach (pool[i])
      for (int k = 0; k < 8; k++)
        bench::push_request(OP_READ, pool[i], int'(bench::rand_below(64)));
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // promotions

  task automatic test_promote();
    page_t pool [$];
    page_t stream_pool [$];
    longint unsigned start;
    int count;
    real rate;

    bench::set_case("promote: warm 6 pages a slice");
    make_pool(pool, 4'hF, 6, -1, 20);
    warm(pool);

    // the commit must reach DRAM and later READs must use the raw line
    bench::set_case("promote: commit writes the raw line");
    for (int s = 0; s < 4; s++) begin
      page_t page;
      int line;
      command_log_t entry;
      bit found;
      page = pool[s];
      line = bench::pick_line(page, 2);
      start = bench::cycle;
      bench::push_request(OP_READ_PROMOTE, page, line);
      wait_idle();
      for (int i = 0; i < 400 && !raw_write_seen(page, line, start); i++)
        @(posedge clk);
      if (!raw_write_seen(page, line, start))
        bench::fail($sformatf("READ_PROMOTE of compressed page %h line %0d: no raw write within 400 cycles", page, line));
      settle(16);
      bench::command_log[s].delete();
      bench::log_commands = 1;
      bench::push_request(OP_READ, page, line);
      wait_issued();
      wait_command(s, entry, found);
      bench::log_commands = 0;
      if (found && entry.addr != bench::raw_addr(page, line))
        bench::fail($sformatf("READ after a committed promotion of page %h line %0d issued %s %h, not the raw line",
                       page, line, bench::op_name(entry.op), entry.addr));
      wait_idle();
    end

    // the promotion must be dropped, so the WRITE's data stays
    bench::set_case("promote: WRITE between a promotion's read and its commit");
    for (int gap = 1; gap <= 40; gap += 3) begin
      page_t page;
      int line;
      page = pool[gap % pool.size()];
      line = bench::pick_line(page, 2);
      bench::push_request(OP_READ_PROMOTE, page, line);
      bench::push_request(OP_WRITE, page, line, gap);
      bench::push_request(OP_READ, page, line, bench::rand_range(1, 60));
      if (gap % 2 == 1) begin
        int other;
        other = bench::pick_line(page, 2);
        bench::push_request(OP_READ_PROMOTE, page, other, 1);
        bench::push_request(OP_WRITE, page, (other + 1) % 64, bench::rand_range(1, 30));
        bench::push_request(OP_READ, page, other, 90);
      end
      wait_idle();
    end

    bench::set_case("promote: the page leaves the cache before the commit");
    for (int gap = 1; gap <= 25; gap += 4) begin
      page_t page;
      page_t other;
      int line;
      page = pool[(gap + 3) % pool.size()];
      other = bench::sibling_of(page);
      line = bench::pick_line(page, 2);
      bench::push_request(OP_READ_PROMOTE, page, line);
      bench::push_request(OP_READ, other, bench::pick_line(other, 0), gap);
      bench::push_request(OP_READ, page, line, bench::rand_range(1, 80));
      wait_idle();
    end

    // S3: more promotion copies than slots must not stop the slice
    bench::set_case("promote: 64 promotion hits, a miss, then a WRITE");
    begin
      page_t fresh;
      for (int i = 0; i < 64; i++) begin
        page_t page;
        int line;
        page = pool[4 * (i % 6)];
        line = bench::pick_line(page, 2);
        if (line < 0)
          line = bench::pick_line(page, 0);
        bench::push_request(OP_READ_PROMOTE, page, line);
      end
      fresh = bench::new_page(0);
      bench::push_request(OP_READ, fresh, 5);
      bench::push_request(OP_WRITE, pool[0], bench::pick_line(pool[0], 0));
      bench::push_request(OP_READ, fresh, 5, 20);
      wait_idle();
    end

    // R3: if promotions held table entries for their round trip, no more than 16
    // record reads could be at the channel at once. Slots of 32 B keep every
    // record in one sector.
    bench::set_case("promote: promotion stream against a slow memory");
    bench::set_latency(48);
    make_pool(stream_pool, 4'b0010, 16, 3, 10);
    warm(stream_pool);
    settle();
    traffic_pool = stream_pool;
    mix_read = 0;
    mix_promote = 100;
    mix_write = 0;
    traffic_read_kind = 2;
    traffic_depth = 16;
    traffic_on = 1;
    wait_cycles(200);
    count = int'(bench::lines_checked);
    start = bench::cycle;
    u_mem1.reads_in_flight_peak = 0;
    wait_cycles(500);
    rate = real'(int'(bench::lines_checked) - count) / real'(bench::cycle - start);
    traffic_on = 0;
    traffic_read_kind = 0;
    traffic_depth = 12;
    wait_idle();
    bench::set_latency(24);
    $display("FIGURE promote_lines_per_cycle %0.3f", rate);
    $display("FIGURE promote_reads_in_flight %0d", u_mem1.reads_in_flight_peak);
    if (u_mem1.reads_in_flight_peak <= 16)
      bench::fail($sformatf("promotion stream: at most %0d record reads at the channel at once, so the 16-entry table limits promotions",
                            u_mem1.reads_in_flight_peak));

    // Slots are taken lowest first. With the channel's read data held back, 32
    // promotions stay outstanding and the last one takes slot 31. WRITEs then drop
    // the first 31 commits. The flush must wait for the last promotion, which commits.
    bench::set_case("promote: 32 slots outstanding, 31 dropped, then a flush");
    begin
      page_t slot_pool [$];
      page_t last_page;
      int last_line;
      line_t meta;
      make_pool(slot_pool, 4'b0001, 2, 3, 0);
      warm(slot_pool);
      settle();
      bench::mem_rdata_budget[0] = 0;
      for (int i = 0; i < 32; i++)
        bench::push_request(OP_READ_PROMOTE, slot_pool[i % 2], i / 2);
      wait_issued();
      wait_cycles(60);
      for (int i = 0; i < 31; i++)
        bench::push_request(OP_WRITE, slot_pool[i % 2], i / 2);
      wait_issued();
      wait_cycles(100);
      if (bench::expected.num() != 32)
        bench::fail($sformatf("test error: %0d promotions outstanding, expected 32", bench::expected.num()));

      // one read beat pair for each of the first 31 records
      bench::mem_rdata_budget[0] = 62;
      for (int i = 0; i < 2000 && bench::expected.num() > 1; i++)
        @(posedge clk);
      wait_cycles(200);
      start = bench::cycle;
      apb_write(REG_CTRL, 32'h3);
      bench::last_progress = bench::cycle;
      hold_and_poll(start, "the record read of the promotion in slot 31 is held at channel 0");
      bench::mem_rdata_budget[0] = -1;
      wait_flush_done(start, 1, 6000);

      last_page = slot_pool[1];
      last_line = 15;
      meta = bench::dram_read(0, bench::meta_addr(last_page));
      if (!meta[last_line])
        bench::fail($sformatf("promotion of page %h line %0d, outstanding when the flush started, did not commit",
                              last_page, last_line));
    end

    bench::set_case("promote: flush and DRAM image check");
    settle();
    flush_engine(1);
  endtask

  // ------------------------------------------------------------------
  // misses, victims and replays

  task automatic expect_fills(page_t page, int count, string what);
    int seen;
    seen = bench::fill_count.exists(page) ? bench::fill_count[page] : 0;
    if (seen != count)
      bench::fail($sformatf("%s: page %h filled %0d times, expected %0d", what, page, seen, count));
  endtask

  // position of a page's metadata read in a channel's command log, or -1
  function automatic int fill_position(int channel, page_t page);
    foreach (bench::command_log[channel][i])
      if (bench::command_log[channel][i].op == CH_READ1 && bench::command_log[channel][i].addr == bench::meta_addr(page))
        return i;
    return -1;
  endfunction

  task automatic test_miss();
    page_t pool [$];
    page_t conflict_pool [$];

    bench::set_case("miss: warm 4 pages a slice");
    make_pool(pool, 4'hF, 4, -1, 20);
    warm(pool);

    bench::set_case("miss: dirty victim written back, then refilled");
    for (int i = 0; i < 8; i++) begin
      page_t page;
      page_t other;
      int line;
      page = pool[i];
      other = bench::sibling_of(page);
      line = bench::pick_line(page, 2);
      bench::push_request(OP_READ, page, 0);
      bench::push_request(OP_WRITE, page, line, 2);
      bench::push_request(OP_READ, other, bench::pick_line(other, 0), bench::rand_range(1, 12));
      bench::push_request(OP_READ, page, line, bench::rand_range(1, 40));
      wait_idle();
    end

    // R2, first sequence: a WRITE to the old page one cycle behind the miss
    bench::set_case("miss: R2 WRITE to the victim page behind a miss");
    for (int gap = 1; gap <= 4; gap++) begin
      page_t page;
      page_t other;
      page = pool[gap + 3];
      bench::push_request(OP_READ, page, 1);
      settle(8);
      other = bench::sibling_of(page);
      bench::fill_count.delete();
      bench::push_request(OP_READ, other, 0);
      bench::push_request(OP_WRITE, page, 5, gap);
      wait_idle();
      bench::push_request(OP_READ, page, 5);
      wait_idle();
      expect_fills(other, 1, "R2 miss sequence");
      expect_fills(page, 1, "R2 miss sequence");
    end

    // R2, second sequence: a second request to the missing page
    bench::set_case("miss: R2 second request to the missing page");
    for (int gap = 1; gap <= 4; gap++) begin
      page_t page;
      page_t other;
      page = pool[gap + 7];
      bench::push_request(OP_READ, page, 1);
      settle(8);
      other = bench::sibling_of(page);
      bench::fill_count.delete();
      bench::push_request(OP_READ, other, 0);
      bench::push_request(OP_WRITE, other, 2, gap);
      bench::push_request(OP_READ, other, 3, 1);
      wait_idle();
      bench::push_request(OP_READ, other, 2);
      wait_idle();
      expect_fills(other, 1, "R2 second request");
    end

    // S2: the miss evicts a page whose entry is draining
    // a fast channel on odd gaps, so the fill can return while the table drains
    bench::set_case("miss: victim with a pending update draining");
    for (int gap = 1; gap <= 11; gap++) begin
      page_t page;
      page_t other;
      int line;
      bench::set_latency(gap % 2 == 1 ? 1 + gap % 4 : 24);
      page = bench::new_page(gap % 4, -1, -1, 0);
      bench::push_request(OP_READ, page, 0);
      settle(8);
      other = bench::sibling_of(page);
      line = 3;
      bench::push_request(OP_WRITE, page, line);
      bench::push_request(OP_READ, other, 0, gap);
      bench::push_request(OP_READ, page, line, 30);
      wait_idle();
    end

    bench::set_latency(24);

    // The fill's slot code goes into the tag beside its vector. The record reads
    // after the fill and the write-back at its eviction both use it. WRITE bursts
    // to other pages make the table drain for 0 to 12 cycles first, so the data of
    // a fast channel arrives at every step of the miss sequence. The metadata read
    // must pass the burst's raw writes at the controller, or it waits for their data.
    bench::set_case("miss: slot code of a fill against the table drain");
    bench::set_latency(1);
    bench::mem_jitter = 0;
    bench::mem_read_bypass = 1;
    for (int s = 0; s < 4; s++) begin
      page_t burst_pool [$];
      page_t first;
      page_t previous;
      make_pool(burst_pool, 1 << s, 12, -1, 0);
      warm(burst_pool);
      first = bench::new_page(s, -1, int'(bench::rand_below(9)), 0);
      bench::push_request(OP_READ, first, 0);
      wait_idle();
      previous = first;
      for (int writes = 0; writes <= 12; writes++) begin
        page_t next;
        next = bench::sibling_of(first, int'(bench::rand_below(9)), 0);
        settle(8);
        bench::push_request(OP_WRITE, previous, int'(bench::rand_below(64)));
        for (int i = 0; i < writes; i++)
          bench::push_request(OP_WRITE, burst_pool[i], int'(bench::rand_below(64)), 1);
        bench::push_request(OP_READ, next, bench::pick_line(next, 2), 1);
        bench::push_request(OP_READ, next, bench::pick_line(next, 2), 1);
        wait_idle();
        previous = next;
      end
    end
    bench::mem_jitter = 4;
    bench::mem_read_bypass = 0;
    bench::set_latency(24);

    // A metadata fill takes a read descriptor, so it must wait while READs whose data
    // the channel holds back own all 32. A WRITE needs no descriptor and is taken
    // behind them, misses, and leaves its fill waiting for a descriptor. The fill may
    // reach the channel only after the read data is let through, and only once.
    // Holding ch_cmd_ready low instead would not stop the fill, because the missing
    // request gives its command slot back.
    bench::set_case("miss: fill waits for a read descriptor");
    for (int s = 0; s < 4; s++) begin
      page_t reader_pool [$];
      page_t fresh;
      int line;
      int reads;
      int waited;
      int fill_at;
      longint unsigned release_edge;

      make_pool(reader_pool, 1 << s, 4, -1, 100);
      warm(reader_pool);
      fresh = bench::new_page(s);
      line = bench::pick_line(fresh, 0);
      settle(8);
      bench::fill_count.delete();
      bench::expect_fill[fresh] = 1;
      bench::command_log[s].delete();
      bench::request_log[s].delete();
      bench::log_commands = 1;

      // every read descriptor held
      bench::mem_rdata_budget[s] = 0;
      for (int i = 0; i < 32; i++)
        bench::push_request(OP_READ, reader_pool[i % 4], bench::pick_line(reader_pool[i % 4], 1));
      wait_issued();
      waited = 0;
      while (bench::command_log[s].size() < 32 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      reads = 0;
      foreach (bench::command_log[s][i])
        if (bench::command_log[s][i].op != CH_WRITE)
          reads++;
      if (reads != 32 || bench::command_log[s].size() != 32)
        bench::fail($sformatf("test error: %0d commands, %0d of them reads, at channel %0d; expected 32 reads",
                              bench::command_log[s].size(), reads, s));

      // the miss
      bench::push_request(OP_WRITE, fresh, line);
      wait_issued();
      wait_cycles(60);
      if (bench::request_log[s].size() != 33)
        bench::fail($sformatf("test error: slice %0d took %0d requests, expected 33", s, bench::request_log[s].size()));
      if (fill_position(s, fresh) >= 0)
        bench::fail($sformatf("the fill of page %h reached channel %0d while READs held all 32 read descriptors", fresh, s));

      release_edge = bench::cycle;
      bench::mem_rdata_budget[s] = -1;
      wait_idle();
      bench::log_commands = 0;
      fill_at = fill_position(s, fresh);
      if (fill_at < 0) begin
        bench::fail($sformatf("no fill of page %h at channel %0d after the read data was let through", fresh, s));
      end else begin
        command_log_t entry;
        entry = bench::command_log[s][fill_at];
        bench::info($sformatf("slice %0d: fill of page %h launched %0d edges after its WRITE was taken, %0d after the read data was let through",
                              s, fresh, int'(entry.launch) - int'(bench::request_log[s][32]), int'(entry.launch) - int'(release_edge)));
      end
      expect_fills(fresh, 1, "fill behind held read descriptors");

      // the WRITE's line after the fill
      bench::push_request(OP_READ, fresh, line);
      wait_idle();
    end

    bench::set_case("miss: random traffic on shared indices");
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 3; k++) begin
        page_t page;
        page = bench::new_page(s);
        conflict_pool.push_back(page);
        conflict_pool.push_back(bench::sibling_of(page));
        conflict_pool.push_back(bench::sibling_of(page));
      end
    traffic_pool = conflict_pool;
    mix_read = 40;
    mix_promote = 15;
    mix_write = 40;
    traffic_gap_max = 3;
    run_traffic(2500);
    traffic_gap_max = 1;
    wait_idle();

    bench::set_case("miss: flush and DRAM image check");
    settle();
    flush_engine(1);
  endtask

  // ------------------------------------------------------------------
  // pending-update table

  typedef struct {
    bit    valid;
    bit    pending;
    bit    held;
    page_t page;
  } table_entry_t;

  typedef struct {
    bit done;
    int peak;
    int full_edges;
    int stop_cycles;
    int full_merges;
    int empty_edge;
    int left_at_walk;
  } table_replay_t;

  // Replays one slice's table from its ports, by the rules of the specification's
  // pending-update table. Every request must be a hit that gives one command, no READ may
  // lack a read descriptor, and ch_cmd_ready must stay high, so that each lookup is issued
  // 3 edges before its command is launched (stage A ends at edge 4, ch_cmd at edge 7). A
  // cycle with no lookup then drains the lowest pending entry, and allocations take the
  // lowest free one. With a count, only the first count requests and commands are replayed,
  // as when a flush stops the slice after them.
  function automatic table_replay_t replay_table(int slice, logic [1:0] ops[$], page_t pages[$], int lines[$], int count = -1);
    table_replay_t result;
    table_entry_t entries [16];
    longint unsigned issue_edge [$];
    longint unsigned first;
    longint unsigned last;
    int next;
    int last_valid;
    bit last_allocated;

    result = '{done: 0, peak: 0, full_edges: 0, stop_cycles: 0, full_merges: 0, empty_edge: -1, left_at_walk: -1};
    foreach (entries[k])
      entries[k] = '{valid: 0, pending: 0, held: 0, page: '0};

    // commands against requests
    if (count < 0 && (bench::command_log[slice].size() != ops.size() || bench::request_log[slice].size() != ops.size())) begin
      bench::fail($sformatf("table replay: %0d requests, %0d taken and %0d commands logged on slice %0d",
                            ops.size(), bench::request_log[slice].size(), bench::command_log[slice].size(), slice));
      return result;
    end
    if (count < 0)
      count = ops.size();
    if (bench::command_log[slice].size() < count || bench::request_log[slice].size() < count || request_credit_log.size() < count
        || ops.size() < count) begin
      bench::fail($sformatf("table replay: %0d requests to replay, %0d taken and %0d commands logged on slice %0d",
                            count, bench::request_log[slice].size(), bench::command_log[slice].size(), slice));
      return result;
    end
    for (int i = 0; i < count; i++) begin
      command_log_t entry;
      logic [61:0] raw;
      entry = bench::command_log[slice][i];
      raw = bench::raw_addr(pages[i], lines[i]);
      if ((ops[i] == OP_WRITE && (entry.op != CH_WRITE || entry.addr != raw))
          || (ops[i] != OP_WRITE && (entry.op == CH_WRITE
              || (entry.addr != raw && entry.addr != bench::record_addr(pages[i], lines[i], bench::pages[pages[i]].code))))) begin
        bench::fail($sformatf("table replay: command %0d on slice %0d is %s %h, not that of request %0d (op %0d, page %h line %0d)",
                              i, slice, bench::op_name(entry.op), entry.addr, i, ops[i], pages[i], lines[i]));
        return result;
      end
      issue_edge.push_back(entry.launch - 3);
      if (request_credit_log[i] < bench::request_log[slice][i] + 2 || entry.launch < request_credit_log[i] + 5) begin
        bench::fail($sformatf("table replay: request %0d on slice %0d taken at edge %0d, its credit at edge %0d and its command at edge %0d",
                              i, slice, bench::request_log[slice][i], request_credit_log[i], entry.launch));
        return result;
      end
      if (entry.launch < bench::request_log[slice][i] + 7 || (i > 0 && entry.launch <= bench::command_log[slice][i - 1].launch)) begin
        bench::fail($sformatf("table replay: command %0d on slice %0d launched at edge %0d, request taken at edge %0d",
                              i, slice, entry.launch, bench::request_log[slice][i]));
        return result;
      end
    end

    first = issue_edge[0];
    last = issue_edge[issue_edge.size() - 1] + 40;
    next = 0;
    last_valid = 0;
    last_allocated = 0;
    for (longint unsigned at_edge = first; at_edge <= last; at_edge++) begin
      bit issued;
      int writer;
      int drain;
      int target;
      int occupied;
      int waiting;
      int count;
      int in_use;

      // lookup of this cycle, update of the writer two stages ahead
      while (next < issue_edge.size() && issue_edge[next] < at_edge)
        next++;
      issued = next < issue_edge.size() && issue_edge[next] == at_edge;
      writer = -1;
      foreach (issue_edge[i])
        if (issue_edge[i] + 2 == at_edge && ops[i] == OP_WRITE)
          writer = i;

      // occupancy as rule 5 counts it: entries in use and writers still to update
      occupied = 0;
      if (at_edge == issue_edge[issue_edge.size() - 1] + 5) begin
        result.left_at_walk = 0;
        foreach (entries[k])
          result.left_at_walk += entries[k].valid;
      end
      foreach (entries[k])
        occupied += entries[k].valid;
      foreach (issue_edge[i])
        if (ops[i] == OP_WRITE && issue_edge[i] < at_edge && issue_edge[i] + 2 >= at_edge)
          occupied++;

      // The RTL's registered count: entries in use a cycle ago, the allocation at the last
      // edge, and the writers then in A and R. A freed entry is counted one cycle more.
      in_use = 0;
      foreach (entries[k])
        in_use += entries[k].valid;
      count = last_valid + int'(last_allocated);
      foreach (issue_edge[i])
        if (ops[i] == OP_WRITE && (issue_edge[i] + 1 == at_edge || issue_edge[i] + 2 == at_edge))
          count++;
      last_valid = in_use;

      if (issued && ops[next] == OP_WRITE && count >= 16) begin
        bench::fail($sformatf("table replay: a WRITE of page %h was issued at edge %0d with the occupancy count at %0d",
                              pages[next], at_edge, count));
        return result;
      end

      // The oldest request that has reached the slice and waits. It left the host port's
      // queue an edge before its request credit was launched, and can be issued 2 edges
      // after that launch at the earliest.
      waiting = -1;
      if (!issued && next < issue_edge.size() && request_credit_log[next] + 2 <= at_edge)
        waiting = next;
      if (waiting >= 0 && ops[waiting] == OP_WRITE && count >= 16)
        result.stop_cycles++;
      if (waiting >= 0 && (ops[waiting] != OP_WRITE || count < 16)) begin
        bench::fail($sformatf("table replay: request %0d (op %0d, page %h) waited at edge %0d with the occupancy count at %0d",
                              waiting, ops[waiting], pages[waiting], at_edge, count));
        return result;
      end

      drain = -1;
      if (!issued)
        for (int k = 15; k >= 0; k--)
          if (entries[k].pending)
            drain = k;

      target = -1;
      if (writer >= 0) begin
        foreach (entries[k])
          if (entries[k].valid && entries[k].page == pages[writer])
            target = k;
        if (target >= 0) begin
          if (occupied >= 16)
            result.full_merges++;
        end else begin
          for (int k = 15; k >= 0; k--)
            if (!entries[k].valid)
              target = k;
          if (target < 0) begin
            bench::fail($sformatf("table replay: the WRITE of page %h at edge %0d finds all 16 entries in use",
                                  pages[writer], at_edge));
            return result;
          end
          entries[target].page = pages[writer];
        end
      end
      last_allocated = writer >= 0 && !entries[target].valid;

      foreach (entries[k])
        if (k == target) begin
          entries[k].valid = 1;
          entries[k].pending = 1;
          entries[k].held = 0;
        end else if (k == drain) begin
          entries[k].pending = 0;
          entries[k].held = 1;
        end else if (entries[k].held) begin
          entries[k].valid = 0;
          entries[k].held = 0;
        end

      occupied = 0;
      foreach (entries[k])
        occupied += entries[k].valid;
      if (occupied > result.peak)
        result.peak = occupied;
      if (occupied == 16)
        result.full_edges++;
      if (occupied == 0 && next >= issue_edge.size() && result.empty_edge < 0)
        result.empty_edge = int'(at_edge - first);
    end
    result.done = 1;
    return result;
  endfunction

  task automatic test_table();
    page_t pool [$];
    page_t burst_pool [$];

    bench::set_case("table: warm 4 pages a slice");
    make_pool(pool, 4'hF, 4, -1, 20);
    warm(pool);

    // R4 and S4. The first WRITE's entry drains only in a cycle with no lookup.
    // Other lookups in between move that cycle, so the second WRITE merges at every
    // offset around the drain, and trailing lookups move the cycle after it.
    bench::set_case("table: merge at every offset from a drain");
    for (int busy = 0; busy <= 3; busy++)
      for (int gap = 1; gap <= 9; gap++) begin
        page_t page;
        page_t other;
        int slice;
        slice = (gap + busy) % 4;
        page = bench::new_page(slice, -1, -1, 0);
        bench::push_request(OP_READ, page, 0);
        settle(8);
        bench::push_request(OP_WRITE, page, 3);
        for (int k = 0; k < busy; k++)
          bench::push_request(OP_READ, pool[4 * (k % 4) + slice], k + 1, 1);
        bench::push_request(OP_WRITE, page, 7, gap);
        for (int k = 0; k < (gap + busy) % 3; k++)
          bench::push_request(OP_READ, pool[4 * (k % 4) + slice], 9, 1 + k);
        wait_idle();
        wait_cycles(20);
        bench::push_request(OP_READ, page, 3);
        bench::push_request(OP_READ, page, 7);
        other = bench::sibling_of(page);
        bench::push_request(OP_READ, other, 0, 4);
        bench::push_request(OP_READ, page, 7, 4);
        bench::push_request(OP_READ, page, 3, 1);
        wait_idle();
      end

    // The same spacings with the table part full. WRITEs to other pages, each beside a
    // READ so that no cycle is left to drain, take the low entries first. The page's
    // second WRITE then lands around its entry's drain, and two cycles later a READ of
    // its line or a WRITE to the page follows.
    bench::set_case("table: merge beside a drain, table part full");
    begin
      page_t filler_pool [$];
      page_t reader_pool [$];
      make_pool(filler_pool, 4'hF, 15, -1, 0);
      make_pool(reader_pool, 4'hF, 4, -1, 50);
      warm(filler_pool);
      warm(reader_pool);
      for (int fill = 8; fill <= 14; fill += 3)
        for (int gap = fill - 3; gap <= fill + 2; gap++)
          for (int behind = 0; behind < 2; behind++) begin
            page_t page;
            int slice;
            int first;
            int second;
            int third;
            slice = (gap + behind) % 4;
            page = bench::new_page(slice, -1, -1, 0);
            bench::push_request(OP_READ, page, 0);
            settle(8);
            for (int i = 0; i < fill; i++) begin
              bench::push_request(OP_WRITE, filler_pool[4 * i + slice], int'(bench::rand_below(64)), 1);
              bench::push_request(OP_READ, reader_pool[4 * (i % 4) + slice], int'(bench::rand_below(64)), 1);
            end
            first = int'(bench::rand_below(64));
            second = (first + 21) % 64;
            third = (first + 42) % 64;
            bench::push_request(OP_WRITE, page, first, 1);
            bench::push_request(OP_WRITE, page, second, gap);
            if (behind == 0)
              bench::push_request(OP_READ, page, second, 2);
            else
              bench::push_request(OP_WRITE, page, third, 2);
            bench::push_request(OP_READ, page, first, 1);
            wait_idle();
            bench::push_request(OP_READ, page, first);
            bench::push_request(OP_READ, page, second);
            bench::push_request(OP_READ, page, third);
          end
      wait_idle();
    end

    // R5: WRITEs to new pages while lookups leave no cycle to drain
    bench::set_case("table: 14 + 3 burst and its neighbours");
    make_pool(burst_pool, 4'b1000, 20, -1, 20);
    warm(burst_pool);
    for (int first = 13; first <= 16; first++) begin
      int lines [$];
      settle(8);
      lines.delete();
      for (int i = 0; i < first + 3; i++) begin
        lines.push_back(int'(bench::rand_below(64)));
        bench::push_request(OP_WRITE, burst_pool[i], lines[i], 1);
      end
      for (int i = 0; i < first + 3; i++)
        bench::push_request(OP_READ, burst_pool[i], lines[i], 1);
      wait_idle();
    end

    // R5 at its limit. WRITEs to 24 resident pages, each with a READ behind it, fill
    // all 16 entries while the lookups behind them keep the SRAMs busy. Later WRITEs
    // to pages already in the table merge while the stop holds, and a READ of every
    // written line follows. The table is replayed from the channel commands.
    bench::set_case("table: full table, merge and drain");
    begin
      page_t full_pool [$];
      page_t reader_pool [$];
      int peak;
      int stop_cycles;
      int full_merges;

      make_pool(full_pool, 4'b0010, 24, -1, 0);
      make_pool(reader_pool, 4'b0010, 4, -1, 50);
      warm(full_pool);
      warm(reader_pool);
      peak = 0;
      stop_cycles = 0;
      full_merges = 0;

      // Reads pass the waiting writes at the controller, so its queue never holds cmd_ready low.
      bench::mem_read_bypass = 1;

      for (int round = 0; round < 6; round++) begin
        logic [1:0] ops [$];
        page_t pages [$];
        int lines [$];
        int gaps [$];
        int first_line [24];
        int merge_from;
        int merge_step;
        table_replay_t replay;

        merge_from = 10 + round;
        merge_step = 1 + round % 3;
        for (int i = 0; i < 24; i++) begin
          int older;
          first_line[i] = int'(bench::rand_below(64));
          ops.push_back(OP_WRITE);
          pages.push_back(full_pool[i]);
          lines.push_back(first_line[i]);
          ops.push_back(OP_READ);
          pages.push_back(reader_pool[i % 4]);
          lines.push_back(int'(bench::rand_below(64)));
          if (i >= merge_from && (i - round) % merge_step == 0) begin
            older = i - 10 - round / 2;
            ops.push_back(OP_WRITE);
            pages.push_back(full_pool[older]);
            lines.push_back((first_line[older] + 32) % 64);
            ops.push_back(OP_READ);
            pages.push_back(full_pool[older]);
            lines.push_back(first_line[older]);
          end
        end
        foreach (ops[i])
          gaps.push_back(1);

        // The READs of the written lines go at the host port's read rate. Back to back
        // they can take all 32 read descriptors, and a READ that waits for one is outside
        // what the replay models.
        for (int i = 0; i < 24; i++) begin
          ops.push_back(OP_READ);
          pages.push_back(full_pool[i]);
          lines.push_back(first_line[i]);
          gaps.push_back(2);
        end

        settle(8);
        bench::command_log[1].delete();
        bench::request_log[1].delete();
        request_credit_log.delete();
        bench::log_commands = 1;
        log_request_credits = 1;
        foreach (ops[i])
          bench::push_request(ops[i], pages[i], lines[i], gaps[i]);
        wait_idle();
        wait_cycles(40);
        bench::log_commands = 0;
        log_request_credits = 0;

        replay = replay_table(1, ops, pages, lines);
        bench::info($sformatf("round %0d: peak %0d entries, %0d edges with 16, %0d cycles of intake stop, %0d merges at an occupancy of 16, empty %0d edges after the first lookup",
                              round, replay.peak, replay.full_edges, replay.stop_cycles, replay.full_merges, replay.empty_edge));
        if (replay.done && replay.peak != 16)
          bench::fail($sformatf("round %0d: the table held at most %0d entries, so the case did not reach its limit", round, replay.peak));
        if (replay.done && replay.empty_edge < 0)
          bench::fail($sformatf("round %0d: the table had not drained 40 cycles after the last read", round));
        if (replay.peak > peak)
          peak = replay.peak;
        stop_cycles += replay.stop_cycles;
        full_merges += replay.full_merges;
      end
      bench::mem_read_bypass = 0;

      $display("FIGURE table_entries_peak %0d", peak);
      $display("FIGURE table_stop_cycles %0d", stop_cycles);
      $display("FIGURE table_full_merges %0d", full_merges);
      if (stop_cycles == 0 || full_merges == 0)
        bench::fail($sformatf("full table: %0d cycles of intake stop and %0d merges at an occupancy of 16, expected both",
                              stop_cycles, full_merges));

      // every line again, now from the SRAMs
      foreach (full_pool[i])
        for (int line = 0; line < 64; line++)
          if (bench::pages[full_pool[i]].wrote[line])
            bench::push_request(OP_READ, full_pool[i], line);
      wait_idle();
    end

    // A miss right behind a burst of WRITEs waits for the table to drain, and
    // the channel answers its metadata read after one cycle.
    bench::set_case("table: miss behind a WRITE burst, fast channel");
    bench::set_latency(1);
    for (int writes = 4; writes <= 15; writes++) begin
      page_t fresh;
      settle(8);
      fresh = bench::new_page(3);
      for (int i = 0; i < writes; i++)
        bench::push_request(OP_WRITE, burst_pool[i], int'(bench::rand_below(64)), 1);
      bench::push_request(OP_READ, fresh, bench::pick_line(fresh, 0), 1);
      for (int k = 0; k < 4; k++)
        bench::push_request(OP_READ, fresh, bench::pick_line(fresh, 2), 1);
      wait_idle();
    end
    bench::set_latency(24);

    bench::set_case("table: bursts to a few pages");
    traffic_pool.delete();
    for (int i = 0; i < 4; i++)
      traffic_pool.push_back(pool[i]);
    mix_read = 45;
    mix_promote = 10;
    mix_write = 45;
    run_traffic(1500);
    wait_idle();

    bench::set_case("table: flush and DRAM image check");
    settle();
    flush_engine(1);
  endtask

  // ------------------------------------------------------------------
  // flush

  // The hold lasts longer than a whole flush walk, so a done that ignores the
  // stuck channel shows up in one of the polls.
  task automatic hold_and_poll(longint unsigned start, string what);
    logic [31:0] status;
    while (bench::cycle < start + 2500) begin
      apb_read(REG_STATUS, status);
      if (status[1]) begin
        bench::fail($sformatf("FLUSH_DONE read 1 while %s", what));
        return;
      end
    end
  endtask

  task automatic test_flush();
    page_t pool [$];
    logic [31:0] status;
    longint unsigned start;

    bench::set_case("flush: warm 8 pages a slice");
    make_pool(pool, 4'hF, 8, -1, 20);
    warm(pool);

    // R9: flush while WRITEs are in flight, then read every line
    // Round 1 sends only WRITEs to one slice, so lookups leave the table no cycle
    // to drain and the flush starts with entries pending.
    for (int round = 0; round < 2; round++) begin
      bench::set_case($sformatf("flush: in mid-traffic, round %0d", round));
      traffic_pool.delete();
      foreach (pool[i])
        if (round == 0 || bench::slice_of(pool[i]) == 2)
          traffic_pool.push_back(pool[i]);
      mix_read = round == 0 ? 30 : 0;
      mix_promote = round == 0 ? 10 : 0;
      mix_write = round == 0 ? 60 : 100;
      traffic_on = 1;
      wait_cycles(200 + 150 * round);
      flush_engine(0);
      wait_cycles(200);
      traffic_on = 0;
      wait_idle();
      foreach (pool[i])
        for (int line = 0; line < 64; line++)
          if (bench::pages[pool[i]].wrote[line])
            bench::push_request(OP_READ, pool[i], line);
      wait_idle();
      settle();
      flush_engine(1);
    end

    // S5: a WRITE stuck behind cmd_ready
    bench::set_case("flush: WRITE queued while ch0_cmd_ready is low");
    begin
      page_t page;
      page_t promoted;
      int line;
      page = pool[0];
      promoted = pool[4];
      if (bench::slice_of(page) != 0 || bench::slice_of(promoted) != 0)
        bench::fail("test error: pool order");
      bench::push_request(OP_READ, page, 0);
      bench::push_request(OP_READ, promoted, 0);
      settle();
      bench::mem_hold_cmd_ready[0] = 1;
      line = bench::pick_line(page, 2);
      bench::push_request(OP_WRITE, page, line);
      bench::push_request(OP_READ_PROMOTE, promoted, bench::pick_line(promoted, 2));
      wait_issued();
      wait_cycles(40);
      start = bench::cycle;
      apb_write(REG_CTRL, 32'h3);
      hold_and_poll(start, "a WRITE's command waits for ch0_cmd_ready");
      bench::mem_hold_cmd_ready[0] = 0;
      wait_flush_done(start, 1);

      // software may reset the core once FLUSH_DONE is set
      core_reset(10);
      bench::push_request(OP_READ, page, line);
      wait_idle();
    end

    bench::set_case("flush: WRITE data held back by ch1_wdata_ready");
    begin
      page_t page;
      int line;
      page = pool[1];
      bench::push_request(OP_READ, page, 0);
      settle();
      bench::mem_hold_wdata_ready[1] = 1;
      line = bench::pick_line(page, 2);
      bench::push_request(OP_WRITE, page, line);
      wait_issued();
      wait_cycles(30);
      start = bench::cycle;
      apb_write(REG_CTRL, 32'h3);
      hold_and_poll(start, "a write line waits for ch1_wdata_ready");
      bench::mem_hold_wdata_ready[1] = 0;
      wait_flush_done(start, 1);
      core_reset(10);
      bench::push_request(OP_READ, page, line);
      wait_idle();
    end

    bench::set_case("flush: metadata write-back held at the channel");
    for (int hold = 0; hold < 2; hold++) begin
      page_t page;
      page = pool[3];
      bench::push_request(OP_WRITE, page, bench::pick_line(page, 0));
      settle();
      if (hold == 0)
        bench::mem_hold_cmd_ready[3] = 1;
      else
        bench::mem_hold_wdata_ready[3] = 1;
      start = bench::cycle;
      apb_write(REG_CTRL, 32'h3);
      if (hold == 0)
        hold_and_poll(start, "the write-back waits for ch3_cmd_ready");
      else
        hold_and_poll(start, "the write-back waits for ch3_wdata_ready");
      bench::mem_hold_cmd_ready[3] = 0;
      bench::mem_hold_wdata_ready[3] = 0;
      wait_flush_done(start, 1);
    end

    bench::set_case("flush: READ_PROMOTE outstanding at a slow channel");
    begin
      page_t page;
      page = pool[1];
      bench::mem_latency[1] = 90;
      bench::push_request(OP_READ, page, 0);
      settle();
      bench::push_request(OP_READ_PROMOTE, page, bench::pick_line(page, 2));
      bench::push_request(OP_WRITE, page, bench::pick_line(page, 2));
      wait_issued();
      wait_cycles(12);
      flush_engine(1);
      bench::mem_latency[1] = 24;
    end

    bench::set_case("flush: WRITE and READ_PROMOTE queued behind cmd_ready");
    begin
      page_t page;
      page = pool[2];
      bench::push_request(OP_READ, page, 0);
      settle();
      bench::mem_hold_cmd_ready[bench::slice_of(page)] = 1;
      bench::push_request(OP_READ_PROMOTE, page, bench::pick_line(page, 2));
      bench::push_request(OP_WRITE, page, bench::pick_line(page, 2));
      wait_issued();
      wait_cycles(20);
      start = bench::cycle;
      apb_write(REG_CTRL, 32'h3);
      hold_and_poll(start, "commands wait for cmd_ready");
      bench::mem_hold_cmd_ready[bench::slice_of(page)] = 0;
      wait_flush_done(start, 1);
    end

    // The walk waits while the table still holds entries (S_FLUSH_DRAIN). A stream of
    // WRITEs to 12 pages of slice 2, each with a READ behind it, leaves no cycle to
    // drain, so most pages are pending when FLUSH stops intake. The pipeline is empty
    // 4 edges after the last lookup, and the walk may start at the next edge; the
    // replay of the table from the channel commands must still count entries there.
    bench::set_case("flush: entries still pending when the pipeline is empty");
    begin
      page_t drain_pool [$];
      page_t reader_pool [$];
      logic [1:0] ops [$];
      page_t pages [$];
      int lines [$];
      int stopped_after;
      table_replay_t replay;

      make_pool(drain_pool, 4'b0100, 12, -1, 0);
      make_pool(reader_pool, 4'b0100, 4, -1, 50);
      warm(drain_pool);
      warm(reader_pool);
      bench::mem_read_bypass = 1;
      settle();
      for (int i = 0; i < 160; i++) begin
        ops.push_back(OP_WRITE);
        pages.push_back(drain_pool[i % 12]);
        lines.push_back(int'(bench::rand_below(64)));
        ops.push_back(OP_READ);
        pages.push_back(reader_pool[i % 4]);
        lines.push_back(int'(bench::rand_below(64)));
      end
      bench::command_log[2].delete();
      bench::request_log[2].delete();
      request_credit_log.delete();
      bench::log_commands = 1;
      log_request_credits = 1;
      foreach (ops[i])
        bench::push_request(ops[i], pages[i], lines[i], 1);
      wait_cycles(100);
      start = bench::cycle;
      apb_write(REG_CTRL, 32'h3);
      wait_flush_done(start, 0);
      wait_idle();
      bench::log_commands = 0;
      log_request_credits = 0;
      bench::mem_read_bypass = 0;

      // the lookups before the flush, up to its first metadata write-back
      stopped_after = 0;
      foreach (bench::command_log[2][i]) begin
        page_t page;
        int line;
        if (bench::decode_addr(2, bench::command_log[2][i].addr, page, line) == REGION_META)
          break;
        stopped_after++;
      end
      replay = replay_table(2, ops, pages, lines, stopped_after);
      bench::info($sformatf("%0d of %0d requests before the flush, %0d entries in use as the walk waits", stopped_after, ops.size(), replay.left_at_walk));
      if (stopped_after >= ops.size() - 8)
        bench::fail($sformatf("test error: the flush stopped slice 2 after %0d of %0d requests, not in mid-stream", stopped_after, ops.size()));
      else if (replay.done && replay.left_at_walk <= 0)
        bench::fail("flush: the table was empty when the pipeline emptied, so the walk never waited for it");

      settle();
      flush_engine(1);
    end

    bench::set_case("flush: nothing dirty");
    flush_engine(1);

    bench::set_case("flush: every page refills after the flush");
    foreach (pool[i])
      bench::push_request(OP_READ, pool[i], int'(bench::rand_below(64)));
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // back-pressure

  task automatic test_backpressure();
    page_t pool [$];
    page_t stream_pool [$];

    // A slice holds at most 17 host lines against its 32 write-line credits, so the
    // router never waits for one. With a WRITE every two cycles to one slice, every
    // request must leave the host port's queue at edge 1 and its credit come back at
    // edge 2. A credit count that wrapped through zero would hold a WRITE back.
    bench::set_case("back-pressure: WRITE streams, no wait for a write-line credit");
    make_pool(stream_pool, 4'hF, 8, -1, 25);
    warm(stream_pool);
    for (int slice = 0; slice < 4; slice++) begin
      int late;
      late = 0;
      settle(8);
      bench::request_log[slice].delete();
      request_credit_log.delete();
      bench::log_commands = 1;
      log_request_credits = 1;
      for (int i = 0; i < 1000; i++) begin
        page_t page;
        page = stream_pool[4 * (i % 8) + slice];
        bench::push_request(OP_WRITE, page, int'(bench::rand_below(64)), 2);
      end
      wait_idle();
      wait_cycles(4);
      bench::log_commands = 0;
      log_request_credits = 0;
      if (request_credit_log.size() != bench::request_log[slice].size()) begin
        bench::fail($sformatf("WRITE stream to slice %0d: %0d requests taken, %0d request credits returned",
                              slice, bench::request_log[slice].size(), request_credit_log.size()));
      end else begin
        foreach (request_credit_log[i])
          if (request_credit_log[i] != bench::request_log[slice][i] + 2) begin
            if (late == 0)
              bench::fail($sformatf("WRITE stream to slice %0d: request %0d taken at edge %0d, its credit returned at edge %0d, not 2 edges later",
                                    slice, i, bench::request_log[slice][i], request_credit_log[i]));
            late++;
          end
      end
      bench::info($sformatf("WRITE stream to slice %0d: %0d requests, %0d credits late", slice, request_credit_log.size(), late));
      bench::command_log[slice].delete();
    end

    bench::set_case("back-pressure: warm pages, shared indices");
    make_pool(pool, 4'hF, 6, -1, 25);
    for (int s = 0; s < 4; s++)
      pool.push_back(bench::sibling_of(pool[s]));
    warm(pool);
    traffic_pool = pool;
    mix_read = 40;
    mix_promote = 15;
    mix_write = 40;

    bench::set_case("back-pressure: every channel at half rate, slow host");
    bench::set_backpressure(50, 50, 50);
    bench::host_write_gap_percent = 30;
    bench::host_read_drain = 6;
    run_traffic(1500);
    wait_idle();

    bench::set_case("back-pressure: host read credits withheld");
    bench::set_backpressure(100, 100, 100);
    bench::host_write_gap_percent = 0;
    bench::host_read_drain = 0;
    traffic_on = 1;
    wait_cycles(100);
    bench::host_hold_read_credit = 1;
    wait_cycles(300);
    bench::host_hold_read_credit = 0;
    wait_cycles(200);
    bench::host_hold_read_credit = 1;
    wait_cycles(150);
    bench::host_hold_read_credit = 0;
    traffic_on = 0;
    wait_idle();

    bench::set_case("back-pressure: one channel nearly stopped");
    bench::mem_cmd_ready_percent[2] = 10;
    bench::mem_wdata_ready_percent[2] = 15;
    bench::mem_rdata_valid_percent[2] = 20;
    run_traffic(1200);
    wait_idle();
    bench::set_backpressure(100, 100, 100);

    // Each channel in turn stops taking commands, then write data, while its
    // slice gets misses, reads and WRITEs, so the command queue and the write
    // line slots fill up and the credits must hold the host back. Reads pass
    // the stuck writes at the controller, so more than 32 lines can pile up.
    bench::mem_read_bypass = 1;
    for (int channel = 0; channel < 4; channel++) begin
      page_t stopped_pool [$];
      page_t page;
      bench::set_case($sformatf("back-pressure: channel %0d stops commands, then write data", channel));
      page = bench::new_page(channel);
      stopped_pool.push_back(page);
      stopped_pool.push_back(bench::sibling_of(page));
      stopped_pool.push_back(bench::sibling_of(page));
      for (int i = 0; i < 3; i++)
        stopped_pool.push_back(bench::new_page(channel));
      traffic_pool = stopped_pool;
      traffic_on = 1;
      wait_cycles(100);
      bench::mem_hold_cmd_ready[channel] = 1;
      wait_cycles(300);
      bench::mem_hold_cmd_ready[channel] = 0;
      wait_cycles(100);
      bench::mem_hold_wdata_ready[channel] = 1;
      wait_cycles(300);
      bench::mem_hold_wdata_ready[channel] = 0;
      wait_cycles(100);
      traffic_on = 0;
      wait_idle();
    end
    traffic_pool = pool;

    // How many host lines one slice takes in while its write data cannot leave,
    // against its 32 line-buffer slots (FIGURE write_lines_held_peak).
    bench::set_case("back-pressure: 48 WRITEs to one slice with its write data stopped");
    begin
      page_t page;
      page = bench::new_page(2);
      bench::mem_hold_wdata_ready[2] = 1;
      for (int i = 0; i < 48; i++)
        bench::push_request(OP_WRITE, page, i);
      wait_cycles(400);
      bench::mem_hold_wdata_ready[2] = 0;
      wait_idle();
      for (int i = 0; i < 48; i += 5)
        bench::push_request(OP_READ, page, i);
      wait_idle();
    end

    bench::set_case("back-pressure: write data late");
    bench::host_write_lag = 25;
    bench::set_backpressure(70, 40, 70);
    run_traffic(1000);
    wait_idle();
    bench::host_write_lag = 0;

    bench::set_case("back-pressure: flush under back-pressure, DRAM image check");
    settle();
    flush_engine(1);
    bench::set_backpressure(100, 100, 100);

    // a slice has 32 line-buffer slots for host lines
    $display("FIGURE write_lines_held_peak %0d", bench::write_lines_peak);
  endtask

  // ------------------------------------------------------------------
  // registers, sensor and throttle

  task automatic check_throttle(bit value, int limit, string what);
    int waited;
    waited = 0;
    while (throttle !== value && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (throttle !== value)
      bench::fail($sformatf("%s: throttle %0b after %0d cycles, expected %0b", what, throttle, limit, value));
  endtask

  task automatic hold_throttle(bit value, int cycles, string what);
    for (int i = 0; i < cycles; i++) begin
      if (throttle !== value) begin
        bench::fail($sformatf("%s: throttle changed to %0b", what, throttle));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic test_registers();
    page_t pool [$];
    logic [31:0] data;
    logic [31:0] pattern [24];
    logic [11:0] unmapped [$];
    logic [11:0] codes [$];

    bench::set_case("registers: reset values");
    apb_expect(REG_ID, '1, ID_VALUE);
    apb_expect(REG_CTRL, 32'h3, 32'h0);
    apb_expect(REG_STATUS, 32'h6, 32'h0);
    apb_expect(REG_SENSOR_CODE, 32'h1_0000, 32'h0);
    for (int i = 0; i < 100; i++) begin
      apb_read(REG_STATUS, data);
      if (data[0])
        break;
    end
    if (!data[0])
      bench::fail("STATUS.INIT_DONE not set long after reset");

    // The HI words hold base bits [61:32] in [29:0]; bits [31:30] are unused, so a write of
    // 01, 10 or 11 there reads back as 00 (interface specification, Registers: unused bits read 0).
    bench::set_case("registers: region bases read back");
    for (int i = 0; i < 24; i++) begin
      pattern[i] = 32'(bench::rand64());
      if (i % 2 == 1)
        pattern[i][31:30] = 2'((i / 2) % 3 + 1);
      apb_write(base_reg(i / 6, i % 6), pattern[i]);
    end
    for (int i = 0; i < 24; i++) begin
      if (i % 2 == 1)
        pattern[i][31:30] = 2'b00;
      apb_expect(base_reg(i / 6, i % 6), 32'hFFFF_FFFF, pattern[i]);
    end

    bench::set_case("registers: thresholds and sensor control");
    apb_write(REG_THR_HIGH, 32'h0000_0A5C);
    apb_write(REG_THR_LOW, 32'h0000_05A3);
    apb_write(REG_SENSOR_CTRL, 32'h0000_00A0);
    apb_expect(REG_THR_HIGH, 32'hFFF, 32'hA5C);
    apb_expect(REG_THR_LOW, 32'hFFF, 32'h5A3);
    apb_expect(REG_SENSOR_CTRL, 32'hF1, 32'hA0);
    apb_write(REG_THR_HIGH, 32'h0000_0C00);
    apb_write(REG_THR_LOW, 32'h0000_0400);

    bench::set_case("registers: unmapped addresses give PSLVERR");
    unmapped = '{12'h00C, 12'h020, 12'h0FC, 12'h118, 12'h11C, 12'h178, 12'h180, 12'h200, 12'h800, 12'hFFC, 12'h024};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      if (data !== 32'h0)
        bench::fail($sformatf("unmapped read of %03h gave %08h, expected 0", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    apb_expect(REG_CTRL, 32'h3, 32'h0);
    apb_expect(REG_THR_HIGH, 32'hFFF, 32'hC00);
    apb_expect(base_reg(3, 5), 32'hFFFF_FFFF, pattern[23]);

    bench::set_case("registers: software init and traffic");
    software_init();
    apb_expect(REG_CTRL, 32'h3, 32'h1);
    for (int s = 0; s < 4; s++)
      apb_expect(base_reg(s, 1), 32'hFFFF_FFFF, {2'b00, bench::raw_base[s][61:32]});
    make_pool(pool, 4'hF, 3);
    warm(pool);
    traffic_pool = pool;
    traffic_gap_max = 4;
    traffic_on = 1;

    // R13: every captured code equals the reading
    // thresholds out of reach while the codes sweep the full range
    bench::set_case("registers: sensor code capture");
    apb_write(REG_THR_HIGH, 32'h0000_0FFF);
    apb_write(REG_THR_LOW, 32'h0000_0000);
    tv_sensor_stim_pkg::reading = 12'h800;
    apb_write(REG_SENSOR_CTRL, 32'h0000_0051);
    apb_expect(REG_SENSOR_CTRL, 32'hF1, 32'h51);
    codes = '{12'h800, 12'h000, 12'hFFF, 12'hAAA, 12'h555, 12'h7FF, 12'h801, 12'h3C3};
    for (int i = 0; i < 4; i++)
      codes.push_back(12'(bench::rand64()));
    foreach (codes[i]) begin
      tv_sensor_stim_pkg::reading = codes[i];
      wait_cycles(60);
      apb_expect(REG_SENSOR_CODE, 32'h1_0FFF, {15'h0, 1'b1, 4'h0, codes[i]});
      if (throttle !== 1'b0)
        bench::fail($sformatf("throttle set with reading %03h and THR_HIGH at full scale", codes[i]));
    end

    // the reading moves between the thresholds before they are set
    bench::set_case("registers: throttle with hysteresis");
    tv_sensor_stim_pkg::reading = 12'h900;
    wait_cycles(60);
    apb_write(REG_THR_HIGH, 32'h0000_0C00);
    apb_write(REG_THR_LOW, 32'h0000_0400);
    wait_cycles(60);
    hold_throttle(0, 100, "reading between the thresholds");
    tv_sensor_stim_pkg::reading = 12'hD00;
    check_throttle(1, 80, "reading above THR_HIGH");
    apb_expect(REG_STATUS, 32'h4, 32'h4);
    apb_expect(REG_SENSOR_CODE, 32'h1_0FFF, 32'h1_0D00);
    tv_sensor_stim_pkg::reading = 12'h900;
    hold_throttle(1, 200, "reading back between the thresholds");
    tv_sensor_stim_pkg::reading = 12'hFFF;
    hold_throttle(1, 60, "reading at full scale");
    tv_sensor_stim_pkg::reading = 12'h3FF;
    check_throttle(0, 80, "reading below THR_LOW");
    apb_expect(REG_STATUS, 32'h4, 32'h0);
    tv_sensor_stim_pkg::reading = 12'h600;
    hold_throttle(0, 150, "reading back between the thresholds");
    tv_sensor_stim_pkg::reading = 12'h000;
    hold_throttle(0, 60, "reading at zero");
    apb_expect(REG_SENSOR_CODE, 32'h1_0FFF, 32'h1_0000);
    tv_sensor_stim_pkg::reading = 12'hC01;
    check_throttle(1, 80, "reading just above THR_HIGH");
    tv_sensor_stim_pkg::reading = 12'h3FF;
    check_throttle(0, 80, "reading just below THR_LOW");

    // The conversion clock is clk divided by 16, so a reading held for three
    // cycles is converted in three of sixteen phases. Pulses start one cycle
    // later in each trial (65 cycles apart), at the falling edge.
    bench::set_case("registers: one conversion every 16 cycles");
    tv_sensor_stim_pkg::reading = 12'h300;
    check_throttle(0, 80, "reading below THR_LOW");
    begin
      int seen;
      seen = 0;
      @(negedge clk);
      for (int trial = 0; trial < 16; trial++) begin
        bit raised;
        raised = 0;
        tv_sensor_stim_pkg::reading = 12'hD00;
        repeat (3) @(negedge clk);
        tv_sensor_stim_pkg::reading = 12'h300;
        for (int i = 0; i < 62; i++) begin
          @(negedge clk);
          raised |= throttle;
        end
        if (throttle !== 1'b0)
          bench::fail("throttle still set 60 cycles after a reading below THR_LOW");
        seen += raised;
      end
      $display("FIGURE sensor_pulses_converted %0d", seen);
      if (seen < 2 || seen > 4)
        bench::fail($sformatf("a 3-cycle reading was converted in %0d of 16 phases, expected 3 (one conversion every 16 cycles)", seen));
    end

    bench::set_case("registers: flush bit reads 0, FLUSH_DONE after a flush");
    traffic_on = 0;
    traffic_gap_max = 1;
    settle();
    flush_engine(1);
    apb_expect(REG_CTRL, 32'h3, 32'h1);
    apb_expect(REG_STATUS, 32'h3, 32'h3);
    apb_expect(REG_ID, '1, ID_VALUE);
  endtask

  // ------------------------------------------------------------------
  // core reset

  task automatic traffic_then_reset(page_t pool[$], int lead_cycles, string what, int mode);
    int guard;
    int length;
    bench::set_case($sformatf("core reset: %s", what));
    length = bench::rand_range(4, 20);
    traffic_pool = pool;
    traffic_on = 1;
    wait_cycles(lead_cycles);
    guard = 0;
    // The points are found at the falling edge, half a cycle away from any transfer.
    // A host beat 0 driven after edge E is taken by the engine at edge E + 1.
    case (mode)
      1: begin
        while (!u_host.second_write_beat && guard < 4000) begin
          @(negedge clk);
          guard++;
        end
        @(posedge clk);
      end
      2: while (!(u_mem0.have_first_beat || u_mem1.have_first_beat || u_mem2.have_first_beat || u_mem3.have_first_beat)
                && guard < 4000) begin
           @(negedge clk);
           guard++;
         end
      3: while (!(u_mem0.responses.size() % 2 == 1 || u_mem1.responses.size() % 2 == 1
                  || u_mem2.responses.size() % 2 == 1 || u_mem3.responses.size() % 2 == 1) && guard < 4000) begin
           @(negedge clk);
           guard++;
         end
      default: ;
    endcase
    if (guard >= 4000)
      bench::fail($sformatf("test error: traffic never reached the reset point (%s)", what));
    core_reset(length);
    if (apb_after_core != 1)
      bench::fail($sformatf("the first APB access after rst_n rose started in pclk cycle %0d, not the first", apb_after_core));
    wait_cycles(400);
    if (first_credit_edge < 0 || first_request_edge != first_credit_edge + 2)
      bench::fail($sformatf("first request credit after the reset at edge %0d, first request at edge %0d, not in the cycle after it",
                            first_credit_edge, first_request_edge));
    traffic_on = 0;
    wait_idle();
  endtask

  task automatic test_core_reset();
    page_t pool [$];
    logic [31:0] data;

    // S1: requests wait while the bases are not loaded
    bench::set_case("core reset: requests before the bases are loaded");
    make_pool(pool, 4'hF, 6, -1, 25);
    for (int i = 0; i < 6; i++)
      bench::push_request(i % 2 ? OP_WRITE : OP_READ, pool[i], i);
    wait_cycles(SWEEP_CYCLES + 300);
    if (bench::requests_issued != 0)
      bench::fail("a request went out before CTRL.ENABLE");
    software_init();
    wait_idle();
    warm(pool);

    mix_read = 40;
    mix_promote = 15;
    mix_write = 40;
    traffic_then_reset(pool, 300, "random point", 0);
    traffic_then_reset(pool, 50, "host write line half sent", 1);
    traffic_then_reset(pool, 50, "channel write line half sent", 2);
    traffic_then_reset(pool, 50, "read line half returned", 3);

    // The shortest reset, while lines are granted and on their way out. No beat of a
    // line from before the pulse may reach the host after it.
    mix_read = 85;
    mix_promote = 5;
    mix_write = 10;
    for (int point = 0; point < 4; point++) begin
      bench::set_case($sformatf("core reset: one-cycle pulse while lines are returned, point %0d", point));
      traffic_pool = pool;
      traffic_on = 1;
      wait_cycles(150);
      while (!host_rd_valid)
        @(negedge clk);
      repeat (point) @(negedge clk);
      traffic_on = 0;
      core_pulse();
      run_traffic(200);
      wait_idle();
    end
    mix_read = 40;
    mix_promote = 15;
    mix_write = 40;

    // with a flush first, nothing written is lost
    bench::set_case("core reset: after a flush");
    traffic_pool = pool;
    run_traffic(400);
    wait_idle();
    settle();
    flush_engine(1);
    after_reset_pages = pool;
    core_reset(10);
    foreach (pool[i])
      for (int line = 0; line < 64; line += 9)
        bench::push_request(OP_READ, pool[i], line);
    wait_idle();

    // S6: a lost host read credit would hang here
    bench::set_case("core reset: host leaves reset before the engine, one read credit");
    bench::host_read_buffer = 1;
    after_reset_pages = pool;
    core_reset(8, -5);
    run_traffic(300);
    wait_idle();
    bench::set_case("core reset: host leaves reset after the engine, one read credit");
    after_reset_pages = pool;
    core_reset(8, 6);
    run_traffic(300);
    wait_idle();
    bench::host_read_buffer = 16;

    bench::set_case("core reset: APB access in the first cycle after the reset");
    #(period_ns * 0.5);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    bench::drop_outstanding();
    bench::raw_write_log.delete();
    bench::rebuild_from_dram();
    wait_cycles(10);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    apb_expect(REG_CTRL, 32'h3, 32'h0);
    apb_expect(base_reg(1, 0), '1, 32'h0);
    software_init();
    run_traffic(300);
    wait_idle();
    apb_read(REG_STATUS, data);
    if (!data[0])
      bench::fail("STATUS.INIT_DONE low after traffic");

    // Channel outputs from the edge at which the slice's reset asserts. Each channel in
    // turn holds its write data, then its commands, so that a beat and a command wait
    // at the slice. Both readies come back at the edge before rst_n falls, and the
    // controllers' channel logic runs for one edge into the reset, as the slice's own
    // does. Nothing may be transferred from edge 2 of the reset on.
    bench::mem_reset_lag = 1;
    for (int slice = 0; slice < 4; slice++)
      for (int pulse = 0; pulse < 2; pulse++) begin
        int waited;
        logic [1:0] waiting;
        if (pulse)
          bench::set_case($sformatf("core reset: channel %0d outputs from the reset edge, one-cycle pulse", slice));
        else
          bench::set_case($sformatf("core reset: channel %0d outputs from the reset edge, 8-cycle reset", slice));
        traffic_pool = pool;
        traffic_on = 1;
        wait_cycles(150);
        bench::mem_hold_wdata_ready[slice] = 1;
        waited = 0;
        while (!channel_waiting(slice)[0] && waited < 400) begin
          @(negedge clk);
          waited++;
        end
        // Random traffic can leave the slice without a request for many cycles, so the
        // commands are held until one waits rather than for a fixed time.
        bench::mem_hold_cmd_ready[slice] = 1;
        @(negedge clk);
        waited = 0;
        while (channel_waiting(slice) != 2'b11 && waited < 400) begin
          @(negedge clk);
          waited++;
        end
        waiting = channel_waiting(slice);
        if (waiting != 2'b11)
          bench::fail($sformatf("test error: before the reset channel %0d has a command waiting %0b, a write beat waiting %0b",
                                slice, waiting[1], waiting[0]));
        bench::mem_hold_wdata_ready[slice] = 0;
        bench::mem_hold_cmd_ready[slice] = 0;
        if (pulse)
          core_pulse();
        else begin
          @(posedge clk);
          core_reset(8);
        end
        wait_cycles(300);
        traffic_on = 0;
        wait_idle();
      end
    bench::mem_reset_lag = 0;

    // A core reset drops the host read credits that the engine holds unspent. Before the
    // reset the engine is idle and holds all 16 of the host's buffer. After it the host gives
    // one credit and returns each line's credit 60 cycles after the line arrives, so lines
    // wait in the engine and the host model fails any line sent beyond the credits given
    // since the reset.
    bench::set_case("core reset: read credits held by the engine are dropped");
    settle();
    if (u_host.read_lines_allowed != 16)
      bench::fail($sformatf("test error: the engine holds %0d host read credits before the reset, not 16",
                            u_host.read_lines_allowed));
    bench::host_read_buffer = 1;
    bench::host_read_drain = 60;
    core_reset(10);
    for (int i = 0; i < 16; i++)
      bench::push_request(OP_READ, pool[i], bench::pick_line(pool[i], 0));
    wait_idle();
    bench::host_read_buffer = 16;
    bench::host_read_drain = 0;
  endtask

  // command, write beat and read beat transferred at this edge
  function automatic logic [2:0] channel_taken(int channel);
    case (channel)
      0: return {ch0_cmd_valid && ch0_cmd_ready, ch0_wdata_valid && ch0_wdata_ready, ch0_rdata_valid && ch0_rdata_ready};
      1: return {ch1_cmd_valid && ch1_cmd_ready, ch1_wdata_valid && ch1_wdata_ready, ch1_rdata_valid && ch1_rdata_ready};
      2: return {ch2_cmd_valid && ch2_cmd_ready, ch2_wdata_valid && ch2_wdata_ready, ch2_rdata_valid && ch2_rdata_ready};
      default: return {ch3_cmd_valid && ch3_cmd_ready, ch3_wdata_valid && ch3_wdata_ready, ch3_rdata_valid && ch3_rdata_ready};
    endcase
  endfunction

  // a command and a write beat offered and not taken
  function automatic logic [1:0] channel_waiting(int channel);
    case (channel)
      0: return {ch0_cmd_valid && !ch0_cmd_ready, ch0_wdata_valid && !ch0_wdata_ready};
      1: return {ch1_cmd_valid && !ch1_cmd_ready, ch1_wdata_valid && !ch1_wdata_ready};
      2: return {ch2_cmd_valid && !ch2_cmd_ready, ch2_wdata_valid && !ch2_wdata_ready};
      default: return {ch3_cmd_valid && !ch3_cmd_ready, ch3_wdata_valid && !ch3_wdata_ready};
    endcase
  endfunction

  // ------------------------------------------------------------------
  // APB reset and core reset against APB accesses

  task automatic test_apb_reset();
    page_t pool [$];
    logic [31:0] data;

    bench::set_case("apb reset: traffic running");
    make_pool(pool, 4'hF, 4, -1, 25);
    warm(pool);
    traffic_pool = pool;
    traffic_gap_max = 3;
    traffic_on = 1;
    apb_write(REG_THR_HIGH, 32'h0000_0111);

    for (int point = 0; point < 4; point++) begin
      logic [31:0] written;
      bench::set_case($sformatf("apb reset: presetn %0d pclk edges into a write", point));
      written = 32'(12'h200 + point);
      fork
        begin
          logic [31:0] unused;
          bit error;
          bit aborted;
          int waited;
          u_apb.access(1, REG_THR_HIGH, written, unused, error, aborted, waited);
        end
        begin
          repeat (point + 1) @(posedge pclk);
          #1.3;
          presetn = 1'b0;
        end
      join
      repeat (3) @(posedge pclk);
      #2.1;
      presetn = 1'b1;
      // first access in the first cycle allowed after presetn
      apb_expect(REG_CTRL, 32'h3, 32'h1);
      if (apb_after_apb != 1)
        bench::fail($sformatf("the first APB access after presetn rose started in pclk cycle %0d, not the first", apb_after_apb));
      if (apb_last_length != APB_FIRST_AFTER_PRESETN_CYCLES)
        bench::fail($sformatf("the first APB access after presetn rose took %0d pclk cycles including the setup phase, expected %0d",
                              apb_last_length, APB_FIRST_AFTER_PRESETN_CYCLES));
      apb_read(REG_THR_HIGH, data);
      if (data[11:0] !== 12'h111 && data[11:0] !== written[11:0])
        bench::fail($sformatf("THR_HIGH reads %03h after an interrupted write, expected %03h or %03h",
                       data[11:0], 12'h111, written[11:0]));
      apb_expect(base_reg(point, 2), '1, bench::comp_base[point][31:0]);
      apb_write(REG_THR_HIGH, 32'h0000_0111);
      apb_expect(REG_THR_HIGH, 32'hFFF, 32'h111);
    end
    traffic_on = 0;
    wait_idle();

    bench::set_case("apb reset: core reset during an APB write");
    traffic_on = 1;
    wait_cycles(100);
    fork
      begin
        logic [31:0] unused;
        bit error;
        bit aborted;
        int waited;
        u_apb.access(1, REG_THR_LOW, 32'h0000_0222, unused, error, aborted, waited);
        if (aborted || error)
          bench::fail("APB write across a core reset did not complete cleanly");
        if (rst_n !== 1'b1)
          bench::fail("APB write completed while rst_n was low");
      end
      begin
        @(posedge pclk);
        traffic_on = 0;
        core_reset(60, 0, 0);
      end
    join
    apb_read(REG_THR_LOW, data);
    if (data[11:0] !== 12'h222 && data[11:0] !== 12'h000)
      bench::fail($sformatf("THR_LOW reads %03h after a write across a core reset, expected 222 or 0", data[11:0]));
    software_init();
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    wait_idle();

    bench::set_case("apb reset: APB read started during a core reset waits for its end");
    #(period_ns * 0.4);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    bench::drop_outstanding();
    bench::raw_write_log.delete();
    bench::rebuild_from_dram();
    wait_cycles(20);
    fork
      apb_expect(REG_ID, '1, ID_VALUE);
      begin
        wait_cycles(80);
        rst_n = 1'b1;
        host_rst_n = 1'b1;
      end
    join
    software_init();
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    wait_idle();
    traffic_gap_max = 1;

    bench::set_case("apb reset: flush after both resets");
    settle();
    flush_engine(1);
  endtask

  // ------------------------------------------------------------------
  // random mix

  task automatic test_random();
    page_t pool [$];

    bench::set_case("random: pages with shared indices");
    make_pool(pool, 4'hF, 5, -1, 25);
    for (int s = 0; s < 4; s++) begin
      pool.push_back(bench::sibling_of(pool[s]));
      pool.push_back(bench::sibling_of(pool[4 + s]));
    end
    warm(pool);
    traffic_pool = pool;
    mix_read = 35;
    mix_promote = 15;
    mix_write = 45;
    traffic_gap_max = 2;
    for (int phase = 0; phase < 6; phase++) begin
      bench::set_case($sformatf("random: phase %0d", phase));
      bench::set_backpressure(bench::rand_range(40, 100), bench::rand_range(40, 100), bench::rand_range(40, 100));
      bench::set_latency(bench::rand_range(1, 60));
      bench::host_write_gap_percent = bench::rand_range(0, 40);
      bench::host_write_lag = bench::rand_range(0, 10);
      bench::mem_read_bypass = bench::chance(50);
      run_traffic(600);
      case (phase)
        1: flush_engine(0);
        3: begin
          bench::host_hold_read_credit = 1;
          run_traffic(150);
          bench::host_hold_read_credit = 0;
        end
        4: begin
          traffic_on = 1;
          wait_cycles(bench::rand_range(1, 200));
          traffic_on = 0;
          core_reset(bench::rand_range(4, 30));
        end
        default: ;
      endcase
    end
    wait_idle();
    bench::set_backpressure(100, 100, 100);
    bench::set_latency(24);
    bench::host_write_gap_percent = 0;
    bench::host_write_lag = 0;

    bench::set_case("random: flush and DRAM image check");
    settle();
    flush_engine(1);
  endtask

  // ------------------------------------------------------------------
  // flush and CTRL.ENABLE with requests still waiting

  // WRITEs whose line does not read back from DRAM, by its metadata bit and raw copy
  function automatic int lines_not_in_dram(page_t pages[$], int lines[$], output string first);
    int missing;
    missing = 0;
    first = "";
    foreach (pages[i]) begin
      line_t meta;
      meta = bench::dram_read(bench::slice_of(pages[i]), bench::meta_addr(pages[i]));
      if (!meta[lines[i]] || bench::dram_line_value(pages[i], lines[i], 1) !== bench::ref_line[{pages[i], 6'(lines[i])}]) begin
        if (missing == 0)
          first = $sformatf("WRITE %0d to page %h line %0d (metadata bit %0b)", i, pages[i], lines[i], meta[lines[i]]);
        missing++;
      end
    end
    return missing;
  endfunction

  task automatic test_flush_queued();
    page_t pages [$];
    int lines [$];
    line_t written [$];
    logic [31:0] status;
    longint unsigned start;
    longint unsigned lines_before;
    bit returned_early;
    string first;
    int missing;

    // Channel 1 answers every read 150 cycles after its command, so each metadata
    // fill of slice 1 holds its ingress queue for about 160 cycles. The pages start
    // with no raw line, so only the flush's write-back can mark a written line raw.
    bench::set_case("flush queued: 10 WRITEs to uncached pages of slice 1");
    bench::mem_latency = '{4, 150, 4, 4};
    bench::mem_jitter = 0;
    for (int i = 0; i < 10; i++) begin
      pages.push_back(bench::new_page(1, -1, -1, 0));
      lines.push_back(int'(bench::rand_below(64)));
      bench::push_request(OP_WRITE, pages[i], lines[i]);
    end

    // traffic stopped and every request credit back, as before a planned reset
    start = bench::cycle;
    while (bench::req_queue.size() > 0 || u_host.request_credits != HOST_REQ_CREDITS) begin
      @(posedge clk);
      if (bench::cycle - start > 3000) begin
        bench::fail($sformatf("host holds %0d of %0d request credits 3000 cycles after its last WRITE",
                              u_host.request_credits, HOST_REQ_CREDITS));
        break;
      end
    end
    if (bench::pending_writes.size() < 8)
      bench::fail($sformatf("test error: %0d WRITEs not yet in DRAM when the credits are back, expected at least 8 in slice 1's queue",
                            bench::pending_writes.size()));

    // Slice 1 has no request credit left, so a WRITE to it and one to slice 0 behind it
    // wait in the host port's queue. They are sent when the APB write begins, at least
    // a pclk cycle before the register file can perform it.
    bench::set_case("flush queued: CTRL.FLUSH with WRITEs in slice 1's queue and the host port's");
    pages.push_back(bench::new_page(1, -1, -1, 0));
    pages.push_back(bench::new_page(0, -1, -1, 0));
    for (int i = 10; i < 12; i++) begin
      lines.push_back(int'(bench::rand_below(64)));
      bench::push_request(OP_WRITE, pages[i], lines[i]);
    end
    start = bench::cycle;
    apb_write(REG_CTRL, 32'h3);

    // Taken after the FLUSH write, so its line must wait for the flush. Nine misses of
    // slice 1 (about 1,500 cycles) and the walk (at most 1,280) come first.
    bench::push_request(OP_READ, pages[9], lines[9]);
    lines_before = bench::lines_checked;
    returned_early = 0;
    status = '0;
    while (!status[1]) begin
      bit returned;
      returned = bench::lines_checked != lines_before;
      apb_read(REG_STATUS, status);
      if (!status[1] && returned)
        returned_early = 1;
      if (bench::cycle - start > 8000) begin
        bench::fail("FLUSH_DONE not set 8000 cycles after the flush started");
        break;
      end
    end
    bench::info($sformatf("flush done after %0d cycles", bench::cycle - start));
    missing = lines_not_in_dram(pages, lines, first);
    if (missing > 0)
      bench::fail($sformatf("FLUSH_DONE read 1 with %0d of the %0d WRITEs taken before the FLUSH write not in DRAM, the first %s",
                            missing, pages.size(), first));
    bench::check_flushed_writes(start);
    if (returned_early)
      bench::fail("the READ taken after the FLUSH write returned its line while STATUS still read FLUSH_DONE 0");

    bench::set_case("flush queued: core reset, then every line read back");
    wait_idle();
    foreach (pages[i])
      written.push_back(bench::ref_line[{pages[i], 6'(lines[i])}]);
    bench::set_latency(24);
    bench::mem_jitter = 4;
    core_reset(10);

    // The reset rebuilds the reference from DRAM, so the written data is put back and
    // the reads are checked against it rather than against the image.
    foreach (pages[i]) begin
      bench::ref_line[{pages[i], 6'(lines[i])}] = written[i];
      bench::push_request(OP_READ, pages[i], lines[i]);
    end
    wait_idle();
  endtask

  task automatic test_enable_owed();
    page_t write_pool [$];
    page_t read_pool [$];
    longint unsigned start;
    bit lines_stuck;

    // The walk reads every index, decides its victim and writes it back or invalidates it,
    // at most five cycles an index, 1,280 in all. The FLUSH write and the STATUS polls
    // around the end take up to three APB transfers, about 160 cycles, and the 8 dirty
    // pages' write-backs a few cycles each, so 2,500 cycles leave most of a walk to spare.
    int flush_limit = 2500;

    bench::set_case("enable owed: warm pages on every slice");
    make_pool(write_pool, 4'b0011, 4);
    make_pool(read_pool, 4'b1100, 2);
    warm(write_pool);
    warm(read_pool);
    settle();
    if (u_host.request_credits != HOST_REQ_CREDITS || u_host.write_credits != 4)
      bench::fail($sformatf("test error: host holds %0d request and %0d write-line credits, expected %0d and 4",
                            u_host.request_credits, u_host.write_credits, HOST_REQ_CREDITS));

    // Each line follows its WRITE by 150 cycles, so lines 5 to 8 can only go out
    // against write-line credits that come back after ENABLE is cleared.
    bench::set_case("enable owed: CTRL.ENABLE cleared behind 8 WRITEs");
    bench::host_write_lag = 150;
    for (int i = 0; i < 8; i++)
      bench::push_request(OP_WRITE, write_pool[i], bench::pick_line(write_pool[i], 0));
    start = bench::cycle;
    wait_cycles(20);
    apb_write(REG_CTRL, 32'h0);
    if (u_host.write_lines.size() != 8)
      bench::fail($sformatf("test error: %0d write lines left before CTRL.ENABLE was cleared", 8 - u_host.write_lines.size()));

    // The WRITEs' request credits are back by now. Reads spent from the credits that the
    // host holds leave credits owed while ENABLE is 0.
    request_credit_log.delete();
    log_request_credits = 1;
    foreach (read_pool[i])
      bench::push_request(OP_READ, read_pool[i], bench::pick_line(read_pool[i], 0));

    bench::set_case("enable owed: write lines sent while ENABLE is 0");
    while (bench::host_write_queue_size > 0 && bench::cycle - start < 1000)
      @(posedge clk);
    lines_stuck = bench::host_write_queue_size > 0;
    if (lines_stuck)
      bench::fail($sformatf("%0d of 8 write lines unsent 1000 cycles after their WRITEs: CTRL.ENABLE is 0 and the host holds %0d write-line credits",
                            bench::host_write_queue_size, u_host.write_credits));
    else
      wait_idle();

    bench::set_case("enable owed: FLUSH with ENABLE 0");
    if (!lines_stuck)
      settle();
    start = bench::cycle;
    apb_write(REG_CTRL, 32'h2);
    wait_flush_done(start, !lines_stuck, flush_limit);
    if (lines_stuck) begin
      finish_run();
      return;
    end
    if (request_credit_log.size() > 0)
      bench::fail($sformatf("%0d request credits came back while CTRL.ENABLE was 0, the first at cycle %0d",
                            request_credit_log.size(), request_credit_log[0]));
    log_request_credits = 0;

    bench::set_case("enable owed: CTRL.ENABLE set again");
    apb_write(REG_CTRL, 32'h1);
    start = bench::cycle;
    while (u_host.request_credits != HOST_REQ_CREDITS && bench::cycle - start < 200)
      @(posedge clk);
    if (u_host.request_credits != HOST_REQ_CREDITS)
      bench::fail($sformatf("host holds %0d of %0d request credits 200 cycles after CTRL.ENABLE was set again",
                            u_host.request_credits, HOST_REQ_CREDITS));
    bench::host_write_lag = 0;
    traffic_pool = write_pool;
    foreach (read_pool[i])
      traffic_pool.push_back(read_pool[i]);
    run_traffic(400);
    wait_idle();

    bench::set_case("enable owed: flush and DRAM image check");
    settle();
    flush_engine(1);
  endtask

  // ------------------------------------------------------------------
  // main sequence

  function automatic longint unsigned name_seed(string name);
    longint unsigned value;
    value = 0;
    for (int i = 0; i < name.len(); i++)
      value = value * 31 + longint'(name[i]);
    return value % 100000;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "slice_rate":   test_slice_rate();
      "decompress":   test_decompress();
      "promote":      test_promote();
      "miss":         test_miss();
      "table":        test_table();
      "flush":        test_flush();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "random":       test_random();
      "flush_queued": test_flush_queued();
      "enable_owed":  test_enable_owed();
      default:        bench::fail($sformatf("unknown test '%s'", name));
    endcase

    wait_idle();
    if (bench::expected.num() > 0)
      bench::fail($sformatf("%0d reads never returned", bench::expected.num()));
  endtask

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if (!$value$plusargs("seed=%d", seed))
      seed = name_seed(test_name);
    bench::seed_random(seed);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    pclk_phase = 0.5 + real'(bench::rand_below(9000)) / 1000.0;
    seeded = 1;
    $display("INFO  test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    bench::self_test_codec(200);
    bench::choose_bases();
    tv_sensor_stim_pkg::reading = 12'h500;

    case (test_name)
      "registers":    cycle_limit = 40000;
      "promote":      cycle_limit = 60000;
      "core_reset":   cycle_limit = 70000;
      default:        cycle_limit = 50000;
    endcase
    if (test_name == "backpressure")
      bench::host_read_buffer = 3;

    initial_reset();
    if (test_name != "registers" && test_name != "core_reset")
      software_init();

    run_test(test_name);

    // The sign-off command takes at most twelve runs of the bench, so a test can follow
    // another in one run. It starts after a core reset, reseeded from its own name.
    if ($value$plusargs("then=%s", text)) begin
      longint unsigned then_seed;
      if (!$value$plusargs("seed=%d", then_seed))
        then_seed = name_seed(text);
      $display("INFO  then test %s, seed %0d", text, then_seed);
      core_reset(10);
      bench::seed_random(then_seed);
      cycle_limit = bench::cycle + 50000;
      run_test(text);
    end

    finish_run();
  end

endmodule
