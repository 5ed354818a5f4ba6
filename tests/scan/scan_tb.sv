`timescale 1ns/1ps
// Scan shift testbench for the laid-out netlist of ppe_slice, or of comber_ppe with SCAN_TOP
module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WALK = 24;
  localparam int RANDOM_BITS = 256;
  localparam int PATTERN = 4 * WALK + 2 + RANDOM_BITS;
  localparam int REPORTED = 4;

  // shift at 200 MHz
  localparam real HALF_PERIOD = 2.5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

`ifdef SCAN_TOP
  comber_ppe dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (pclk),
    .presetn  (presetn),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  ppe_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // chain table from the netlist trace
  int source [CHAINS];
  int length [CHAINS];
  int inversions [CHAINS];
  bit listed [CHAINS];
  int errors = 0;

  task automatic fail(input string message);
    $display("SCAN ERROR %s", message);
    errors++;
  endtask

  // A row is its keyword and plain decimal numbers. $sscanf alone would take "x" as a digit.
  function automatic bit well_formed(input string line, input string keyword);
    if (line.len() <= keyword.len() || line.substr(0, keyword.len() - 1) != keyword) return 1'b0;
    for (int i = keyword.len(); i < line.len(); i++) begin
      if (!(line[i] == " " || line[i] == "-" || line[i] == "\n" || (line[i] >= "0" && line[i] <= "9"))) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_chains(input string path);
    int file;
    string line;
    int count;
    int out_index;
    int in_index;
    int flops;
    int inverted;
    int total;
    int chained;
    int shared;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open chain table %s", path));
      return;
    end
    void'($fgets(line, file));
    if (!well_formed(line, "chains ") || $sscanf(line, "chains %d", count) != 1 || count != CHAINS) begin
      fail($sformatf("chain table %s does not start with 'chains %0d'", path, CHAINS));
      $fclose(file);
      return;
    end
    for (int row = 0; row < CHAINS; row++) begin
      void'($fgets(line, file));
      if (!well_formed(line, "chain ") || $sscanf(line, "chain %d %d %d %d", out_index, in_index, flops, inverted) != 4) begin
        fail($sformatf("chain table %s: row %0d cannot be read", path, row));
        $fclose(file);
        return;
      end
      if (out_index < 0 || out_index >= CHAINS || listed[out_index]) begin
        fail($sformatf("chain table %s: row %0d names scan_out[%0d]", path, row, out_index));
        continue;
      end
      listed[out_index] = 1'b1;
      source[out_index] = in_index;
      length[out_index] = flops;
      inversions[out_index] = inverted;
    end
    void'($fgets(line, file));
    if (!well_formed(line, "scan_flops ") || $sscanf(line, "scan_flops %d %d %d", total, chained, shared) != 3) begin
      fail($sformatf("chain table %s: register count cannot be read", path));
    end else begin
      $display("SCAN registers: %0d scan flops, %0d on a chain, %0d on more than one", total, chained, shared);
      if (total == 0 || chained != total || shared != 0) begin
        fail("not every scan flop is on exactly one chain");
      end
    end
    $fclose(file);
  endtask

  // A walking one and a walking zero, placed by the chain's index so that no two chains carry
  // the same bits, then 256 bits of an LFSR seeded by the index.
  logic pattern [CHAINS][PATTERN];

  function automatic void make_patterns();
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < 2 * WALK + 1; k++) begin
        pattern[chain][k] = (k == WALK + chain % WALK);
        pattern[chain][2 * WALK + 1 + k] = (k != WALK + chain % WALK);
      end
      lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      for (int k = 4 * WALK + 2; k < PATTERN; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][k] = lfsr[0];
      end
    end
  endfunction

  string chain_path;
  bit table_complete = 1'b1;
  int longest;
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      fail("no +chains=FILE given");
      table_complete = 1'b0;
    end else begin
      read_chains(chain_path);
    end
    // A chain that the trace found broken is still shifted, so the simulation shows the break too.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        fail($sformatf("scan_out[%0d] is missing from the chain table", chain));
        table_complete = 1'b0;
      end else if (source[chain] != chain) begin
        fail($sformatf("scan_out[%0d] does not trace back to scan_in[%0d] (reached %0d after %0d flops)",
                       chain, chain, source[chain], length[chain]));
      end else if (length[chain] < 1) begin
        fail($sformatf("scan_out[%0d] holds no scan flop", chain));
      end else begin
        $display("SCAN chain %0d: %0d flops, %0d inversions", chain, length[chain], inversions[chain]);
      end
    end
    if (!table_complete) begin
      $display("SCAN FAIL");
      $finish;
    end

    make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end

    // Reset held for four cycles with scan_en already high, then released for the shift.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (2) @(negedge clk);

    // Each negedge samples what the last rising edge shifted out, then drives the next bit.
    // A bit driven before rising edge m comes out after edge m + length - 1.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = pattern[chain][cycle - length[chain]] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED) begin
              $display("SCAN MISMATCH scan_out[%0d] bit %0d of the pattern: %b, expected %b",
                       chain, cycle - length[chain], scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
      if (compared[chain] != PATTERN || mismatches[chain] != 0) begin
        fail($sformatf("scan_out[%0d] did not return its pattern", chain));
      end
    end
    $display("SCAN %0d shift cycles", longest + PATTERN);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
