`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  wire  [63:0]       trk_handoff;
  wire               trk_handoff_valid;

  quail_acq dut (
    .smp_clk          (scan_clk),
    .smp_rst_n        (1'b1),
    .reg_clk          (scan_clk),
    .reg_rst_n        (1'b1),
    .trk_sample       (16'h0000),
    .trk_sample_valid (1'b0),
    .trk_handoff      (trk_handoff),
    .trk_handoff_valid(trk_handoff_valid),
    .trk_handoff_ready(1'b0),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (16'h0000),
    .reg_wdata        (32'h0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // every flop's output, in the order of the chain file
  wire [MAX_LENGTH-1:0] chain_state [CHAINS];
`include "scan_taps.svh"

  int length [CHAINS];
  int errors [CHAINS];
  int one_seen [CHAINS];
  int flop_errors [CHAINS];
  logic [MAX_LENGTH-1:0] model [CHAINS];
  logic [MAX_LENGTH-1:0] mask [CHAINS];
  logic [MAX_LENGTH-1:0] filled [CHAINS];
  int segment;
  int stream_length;

  // chain lengths from the header lines of the chain file
  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    size;
    int    fields;
    string line;
    string clock;
    string port_in;
    string port_out;

    foreach (length[i]) length[i] = -1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan flush: cannot open chain file %s", path);
    while ($fgets(line, file)) begin
      if (line.substr(0, 5) != "chain ") continue;
      fields = $sscanf(line, "chain %d %s %d %s %s", chain, clock, size, port_in, port_out);
      if (fields != 5 || chain < 0 || chain >= CHAINS || size < 1 || size > MAX_LENGTH)
        $fatal(1, "scan flush: bad header line: %s", line);
      if (length[chain] != -1) $fatal(1, "scan flush: chain %0d is listed twice", chain);
      if (port_in != $sformatf("scan_in[%0d]", chain) || port_out != $sformatf("scan_out[%0d]", chain))
        $fatal(1, "scan flush: chain %0d is listed on %s and %s", chain, port_in, port_out);
      length[chain] = size;
    end
    $fclose(file);
    foreach (length[i]) begin
      if (length[i] == -1) $fatal(1, "scan flush: chain %0d is missing from %s", i, path);
      mask[i] = '0;
      for (int p = 0; p < length[i]; p++) mask[i][p] = 1'b1;
    end
  endtask

  // A walking one, then 0011 repeated, each segment longer than the longest chain. Both are offset
  // by the chain number, so that two chains swapped at their ports differ.
  function automatic logic stream_bit(input int chain, input int t);
    if (t < 0 || t >= stream_length) return 1'b0;
    if (t < segment) return t == 8 + 3 * chain;
    return ((t - segment + chain) >> 1) & 1;
  endfunction

  // the first few flops that differ from a shift register in the chain file's order
  task automatic report_flops(input int chain, input int k);
    int shown = 0;
    for (int p = 0; p < length[chain] && shown < 3; p++) begin
      if (filled[chain][p] && chain_state[chain][p] !== model[chain][p]) begin
        $display("scan flush: chain %0d cycle %0d: flop at position %0d holds %b, expected %b",
                 chain, k, p, chain_state[chain][p], model[chain][p]);
        shown++;
      end
    end
  endtask

  initial begin
    string path;
    int    longest;
    int    cycles;
    int    failed;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan flush: no +chains=FILE given");
    read_chains(path);
    longest = 0;
    foreach (length[i]) if (length[i] > longest) longest = length[i];
    segment = longest + 8 + 3 * CHAINS;
    stream_length = 2 * segment;
    cycles = stream_length + longest + 4;
    foreach (errors[i]) errors[i] = 0;
    foreach (one_seen[i]) one_seen[i] = -1;
    foreach (flop_errors[i]) flop_errors[i] = 0;
    foreach (model[i]) model[i] = '0;
    foreach (filled[i]) filled[i] = '0;

    // on each falling edge the outputs are read, then the inputs change
    for (int k = 0; k < cycles; k++) begin
      @(negedge scan_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= length[i]) begin
          expected = stream_bit(i, k - length[i]);
          if (scan_out[i] === 1'b1 && k < segment + length[i] && one_seen[i] == -1)
            one_seen[i] = k - (8 + 3 * i);
          if (scan_out[i] !== expected) begin
            if (errors[i] < 3)
              $display("scan flush: chain %0d cycle %0d: scan_out is %b, expected %b", i, k,
                       scan_out[i], expected);
            errors[i]++;
          end
        end
        if (((chain_state[i] ^ model[i]) & mask[i] & filled[i]) !== '0) begin
          if (flop_errors[i] == 0) report_flops(i, k);
          flop_errors[i]++;
        end
        scan_in[i] = stream_bit(i, k);
        model[i] = {model[i][MAX_LENGTH-2:0], scan_in[i]};
        filled[i] = {filled[i][MAX_LENGTH-2:0], 1'b1};
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0 && flop_errors[i] == 0) begin
        $display("chain %2d  length %4d  flushed", i, length[i]);
      end else if (errors[i] == 0) begin
        failed++;
        $display("chain %2d  length %4d  FAILED, its flops were out of order in %0d cycles",
                 i, length[i], flop_errors[i]);
      end else begin
        failed++;
        if (one_seen[i] >= 0)
          $display("chain %2d  length %4d  FAILED, %0d wrong bits, the walking one took %0d cycles",
                   i, length[i], errors[i], one_seen[i]);
        else
          $display("chain %2d  length %4d  FAILED, %0d wrong bits, the walking one never came out",
                   i, length[i], errors[i]);
      end
    end
    $display("scan flush: %0d cycles, %0d passed, %0d failed", cycles, CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan flush: %0d chains failed", failed);
    $finish;
  end

endmodule
