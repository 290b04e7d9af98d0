module pair (
  input  logic             smp_clk,
  input  logic             rst_in,
  input  logic             cmd_start,
  input  logic             cmd_abort,
  input  logic [31:0]      cfg_start_count,
  input  logic [16:0]      cfg_block_len,
  input  logic             sample_strobe,
  input  logic [31:0]      sample_count,
  input  logic             code_arm_done,
  input  logic             block_written,
  input  logic             peak_done,
  input  logic             handoff_taken,
  input  logic [2:0][15:0] cfg_drift_step,
  input  logic [2:0][23:0] cfg_chirp_rate,
  input  logic [7:0][31:0] bank_rdata,
  input  logic [1:0][31:0] buf_rdata,
  output logic             differ
);
  logic rst_n;
  logic [127:0] control_gold, control_mutant, write_gold, write_mutant;
  logic [255:0] search_gold, search_mutant;

  // the domain reset leaves its synchronizer from a flop
  always_ff @(posedge smp_clk) rst_n <= rst_in;

  search_units_gold gold (.*, .control_out(control_gold), .search_out(search_gold), .write_out(write_gold),
    .start_out(), .tick());
  search_units_mutant mutant (.*, .control_out(control_mutant), .search_out(search_mutant),
    .write_out(write_mutant), .start_out(), .tick());

  assign differ = control_gold != control_mutant || search_gold != search_mutant || write_gold != write_mutant;
endmodule
