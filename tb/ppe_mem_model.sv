`timescale 1ns/1ps
// Memory-controller model of one DDR5 channel, with its DRAM image in ppe_tb_pkg
module ppe_mem_model
  import ppe_pkg::*;
  import ppe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   channel,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         wdata_valid,
  output logic         wdata_ready,
  input  logic [255:0] wdata,
  output logic         rdata_valid,
  input  logic         rdata_ready,
  output logic [255:0] rdata
);

  typedef struct {
    logic [1:0]      op;
    logic [61:0]     addr;
    longint unsigned accept;
  } command_t;

  typedef struct {
    logic [255:0]    data;
    longint unsigned due;
  } response_t;

  command_t  commands [$];
  line_t     lines [$];
  response_t responses [$];

  logic [255:0]    first_beat = '0;
  bit              have_first_beat = 0;
  int              write_commands = 0;
  int              write_beats = 0;
  int              reset_edges = 0;
  bit              command_waiting = 0;
  logic [63:0]     waiting_command = '0;
  longint unsigned waiting_launch = 0;
  bit              wdata_waiting = 0;
  logic [255:0]    waiting_wdata = '0;
  longint unsigned last_due = 0;
  int              reads_in_flight = 0;
  int              reads_in_flight_peak = 0;

  // beats still to deliver for each accepted read command, oldest first
  int              read_beats [$];

  initial begin
    cmd_ready = 1'b0;
    wdata_ready = 1'b0;
    rdata_valid = 1'b0;
    rdata = '0;
  end

  // Commands run in order: a write waits for its line, and the reads behind it
  // wait too. With mem_read_bypass set, a read may pass older writes that still
  // wait for data, unless one of them is to its address. Reads stay in order
  // among themselves, so the first blocked read stops the scan.
  function automatic void run_commands(int ch);
    int i;
    int waiting_writes;
    logic [61:0] waiting_addr [$];
    i = 0;
    waiting_writes = 0;
    while (i < commands.size()) begin
      command_t command;
      command = commands[i];
      if (command.op == CH_WRITE) begin
        if (waiting_writes == 0 && lines.size() > 0) begin
          bench::apply_write(ch, command.addr, lines.pop_front(), command.accept);
          commands.delete(i);
          continue;
        end
        if (!bench::mem_read_bypass)
          break;
        waiting_writes++;
        waiting_addr.push_back(command.addr);
        i++;
      end else begin
        longint unsigned due;
        bit blocked;
        blocked = 0;
        foreach (waiting_addr[k])
          if (waiting_addr[k] == command.addr || (command.op == CH_READ2 && waiting_addr[k] == command.addr + 62'd1))
            blocked = 1;
        if (blocked)
          break;
        due = command.accept + longint'(bench::mem_latency[ch]) + longint'(bench::rand_below(bench::mem_jitter + 1, 2 + ch));
        if (due < last_due)
          due = last_due;
        last_due = due;
        for (int k = 0; k < (command.op == CH_READ2 ? 2 : 1); k++) begin
          line_t value;
          value = bench::dram_read(ch, command.addr + 62'(k));
          responses.push_back('{data: value[255:0], due: due});
          responses.push_back('{data: value[511:256], due: due});
        end
        commands.delete(i);
      end
    end
  endfunction

  always @(posedge clk) begin
    int ch;
    ch = int'(channel);
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges > bench::mem_reset_lag) begin
      if (reset_edges > RESET_GRACE && (cmd_valid || wdata_valid || rdata_ready))
        bench::fail($sformatf("channel %0d: cmd_valid %0b, wdata_valid %0b, rdata_ready %0b while rst_n is low",
                       ch, cmd_valid, wdata_valid, rdata_ready));
      commands.delete();
      lines.delete();
      responses.delete();
      have_first_beat = 0;
      write_commands = 0;
      write_beats = 0;
      command_waiting = 0;
      wdata_waiting = 0;
      last_due = 0;
      reads_in_flight = 0;
      read_beats.delete();
      bench::mem_busy[ch] = 0;
      cmd_ready <= 1'b0;
      wdata_ready <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin

      // command channel
      if (command_waiting && (!cmd_valid || cmd_data != waiting_command))
        bench::fail($sformatf("channel %0d: command %h withdrawn or changed before cmd_ready", ch, waiting_command));
      if (cmd_valid) begin
        longint unsigned launch;
        launch = command_waiting ? waiting_launch : bench::cycle - 1;
        if (cmd_ready) begin
          bench::check_command(ch, cmd_data[63:62], cmd_data[61:0]);
          commands.push_back('{op: cmd_data[63:62], addr: cmd_data[61:0], accept: bench::cycle});
          if (cmd_data[63:62] == CH_WRITE)
            write_commands++;
          else begin
            read_beats.push_back(cmd_data[63:62] == CH_READ2 ? 4 : 2);
            reads_in_flight++;
            if (reads_in_flight > reads_in_flight_peak)
              reads_in_flight_peak = reads_in_flight;
          end
          if (bench::log_commands)
            bench::command_log[ch].push_back('{launch: launch, op: cmd_data[63:62], addr: cmd_data[61:0]});
        end
        waiting_launch = launch;
      end
      command_waiting = cmd_valid && !cmd_ready;
      waiting_command = cmd_data;

      // write data channel
      if (wdata_waiting && (!wdata_valid || wdata != waiting_wdata))
        bench::fail($sformatf("channel %0d: write beat withdrawn or changed before wdata_ready", ch));
      if (wdata_valid && wdata_ready) begin
        write_beats++;
        if (write_beats > 2 * write_commands)
          bench::fail($sformatf("channel %0d: write beat %0d arrived before its write command", ch, write_beats));
        if (have_first_beat) begin
          lines.push_back({wdata, first_beat});
          have_first_beat = 0;
        end else begin
          first_beat = wdata;
          have_first_beat = 1;
        end
      end
      wdata_waiting = wdata_valid && !wdata_ready;
      waiting_wdata = wdata;

      // read data channel
      if (rdata_valid && rdata_ready) begin
        void'(responses.pop_front());
        if (read_beats.size() > 0) begin
          read_beats[0]--;
          if (read_beats[0] == 0) begin
            void'(read_beats.pop_front());
            reads_in_flight--;
          end
        end
      end

      run_commands(ch);
      bench::mem_busy[ch] = commands.size() > 0 || responses.size() > 0 || have_first_beat || lines.size() > 0;

      // next cycle's handshakes
      cmd_ready <= !bench::mem_hold_cmd_ready[ch] && commands.size() < (bench::mem_read_bypass ? 64 : bench::mem_queue_depth) - 1
                   && responses.size() < 256 && bench::chance(bench::mem_cmd_ready_percent[ch], 2 + ch);
      wdata_ready <= !bench::mem_hold_wdata_ready[ch] && bench::chance(bench::mem_wdata_ready_percent[ch], 2 + ch);
      if (rdata_valid && !rdata_ready) begin
        rdata_valid <= 1'b1;
      end else if (responses.size() > 0 && responses[0].due <= bench::cycle && bench::mem_rdata_budget[ch] != 0
                   && bench::chance(bench::mem_rdata_valid_percent[ch], 2 + ch)) begin
        rdata_valid <= 1'b1;
        rdata <= responses[0].data;
        if (bench::mem_rdata_budget[ch] > 0)
          bench::mem_rdata_budget[ch]--;
      end else begin
        rdata_valid <= 1'b0;
      end
    end
  end

endmodule
