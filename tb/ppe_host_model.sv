`timescale 1ns/1ps
// CXL transaction-layer model of the host port: requests, write data, read data and credits
module ppe_host_model
  import ppe_pkg::*;
  import ppe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  output logic [63:0]  req_data,
  input  logic         req_credit,
  output logic         wd_valid,
  output logic [255:0] wd_data,
  input  logic         wd_credit,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic [9:0]   rd_tag,
  output logic         rd_credit
);

  typedef struct {
    line_t           data;
    longint unsigned not_before;
    int              slice;
  } write_line_t;

  write_line_t     write_lines [$];
  longint unsigned credit_due [$];

  int              request_credits = 0;
  int              write_credits = 0;
  int              write_credit_limit = -1;
  longint unsigned first_write_credit = 0;
  bit              first_credit_seen = 0;
  int              read_credits_to_send = 0;
  int              read_lines_allowed = 0;
  longint unsigned last_issue = 0;
  bit              second_write_beat = 0;
  logic [255:0]    write_high = '0;
  bit              second_read_beat = 0;
  logic [255:0]    read_low = '0;
  logic [9:0]      read_tag = '0;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    wd_valid = 1'b0;
    wd_data = '0;
    rd_credit = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_lines.delete();
      credit_due.delete();
      request_credits = 0;
      write_credits = 0;
      write_credit_limit = -1;
      first_credit_seen = 0;
      read_credits_to_send = 0;
      read_lines_allowed = 0;
      second_write_beat = 0;
      second_read_beat = 0;
      bench::host_write_queue_size = 0;
      req_valid <= 1'b0;
      wd_valid <= 1'b0;
      rd_credit <= 1'b0;
    end else begin

      // credits from the engine
      if (req_credit) begin
        request_credits++;
        if (request_credits > HOST_REQ_CREDITS)
          bench::fail($sformatf("host holds %0d request credits, more than the %0d the engine starts with",
                         request_credits, HOST_REQ_CREDITS));
        if (!first_credit_seen) begin
          first_credit_seen = 1;
          read_credits_to_send += bench::host_read_buffer;
        end
      end
      // The first write line waits until the initial write credits have all
      // arrived, so that their count bounds every later one.
      if (wd_credit) begin
        if (write_credits == 0 && write_credit_limit < 0)
          first_write_credit = bench::cycle;
        write_credits++;
        if (write_credit_limit >= 0 && write_credits > write_credit_limit)
          bench::fail($sformatf("host holds %0d write line credits, more than the %0d given at start",
                         write_credits, write_credit_limit));
      end
      if (write_credit_limit < 0 && write_credits > 0 && bench::cycle >= first_write_credit + 16)
        write_credit_limit = write_credits;

      // read data, two beats a line on consecutive cycles
      if (second_read_beat) begin
        second_read_beat = 0;
        if (!rd_valid)
          bench::fail($sformatf("read line with tag %0d: beat 1 missing in the cycle after beat 0", read_tag));
        else begin
          if (rd_tag != read_tag)
            bench::fail($sformatf("read line: beat 0 carries tag %0d, beat 1 tag %0d", read_tag, rd_tag));
          bench::complete_read(int'(read_tag), {rd_data, read_low});
          credit_due.push_back(bench::cycle + longint'(bench::host_read_drain));
        end
      end else if (rd_valid) begin
        if (read_lines_allowed <= 0)
          bench::fail($sformatf("read line with tag %0d sent without a host read credit", rd_tag));
        read_lines_allowed--;
        read_low = rd_data;
        read_tag = rd_tag;
        second_read_beat = 1;
      end

      // read credits back as lines drain
      while (credit_due.size() > 0 && credit_due[0] <= bench::cycle) begin
        void'(credit_due.pop_front());
        read_credits_to_send++;
      end
      if (read_credits_to_send > 0 && !bench::host_hold_read_credit) begin
        rd_credit <= 1'b1;
        read_credits_to_send--;
        read_lines_allowed++;
      end else begin
        rd_credit <= 1'b0;
      end

      // requests
      if (bench::req_queue.size() > 0 && request_credits > 0
          && bench::cycle - last_issue >= longint'(bench::req_queue[0].gap)) begin
        host_req_t request;
        int tag;
        request = bench::req_queue.pop_front();
        tag = bench::allocate_tag();
        bench::issue_request(request, tag, bench::cycle + 1);
        req_valid <= 1'b1;
        req_data <= {8'h00, request.op, 10'(tag), request.page, request.line};
        request_credits--;
        last_issue = bench::cycle;
        if (request.op == OP_WRITE)
          write_lines.push_back('{data: request.data, not_before: bench::cycle + 1 + longint'(bench::host_write_lag),
                                  slice: bench::slice_of(request.page)});
      end else begin
        req_valid <= 1'b0;
      end

      // Write data follows WRITE order. Beat 0 may share the request's cycle,
      // never precede it.
      if (second_write_beat) begin
        wd_valid <= 1'b1;
        wd_data <= write_high;
        second_write_beat = 0;
      end else if (write_lines.size() > 0 && write_credits > 0 && write_credit_limit >= 0
                   && write_lines[0].not_before <= bench::cycle + 1
                   && !bench::chance(bench::host_write_gap_percent, 1)) begin
        write_line_t line;
        line = write_lines.pop_front();
        bench::write_line_sent(line.slice);
        wd_valid <= 1'b1;
        wd_data <= line.data[255:0];
        write_high = line.data[511:256];
        second_write_beat = 1;
        write_credits--;
      end else begin
        wd_valid <= 1'b0;
      end
      bench::host_write_queue_size = write_lines.size() + (second_write_beat ? 1 : 0);
    end
  end

endmodule
