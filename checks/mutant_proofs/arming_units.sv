module arming_units (
  input  logic          smp_clk,
  input  logic          rst_n,
  input  logic          cmd_start,
  input  logic          cmd_abort,
  input  logic [31:0]   cfg_start_count,
  input  logic [16:0]   cfg_block_len,
  input  logic          sample_strobe,
  input  logic [31:0]   sample_count,
  input  logic [15:0]   sample_data,
  input  logic          block_written,
  input  logic          realign_done,
  input  logic          fft_idle,
  input  logic          peak_done,
  input  logic          handoff_taken,
  input  logic [13:0]   cfg_start_chip,
  input  logic [6:0]    cfg_start_sec,
  input  logic [31:0]   cfg_code_freq,
  input  logic [13:0]   cfg_prn_a,
  input  logic [13:0]   cfg_prn_b,
  input  logic [99:0]   cfg_sec_a,
  input  logic [99:0]   cfg_sec_b,
  input  logic [31:0]   cfg_carr_freq_a,
  input  logic [23:0]   cfg_carr_rate_a,
  input  logic [31:0]   cfg_carr_freq_b,
  input  logic [23:0]   cfg_carr_rate_b,
  input  logic [7:0]    cfg_carr_phase_a,
  input  logic [7:0]    cfg_carr_phase_b,
  output logic [63:0]   control_out,
  output logic [2:0]    phase_out,
  output logic [1:0]    dump_out,
  output logic [3:0]    used,
  output logic [3:0][20:0] used_group,
  output logic [31:0]   used_chip
);
  logic sample_use, sample_record, lane_valid, lane_record, lane_first, lane_last, code_arm, code_arm_done, nco_load;
  logic dwell_start, search_clock_enable, search_start, search_end, handoff_load, handoff_withdraw;
  logic [2:0] phase;
  logic late_start, start_ignored, search_done;
  logic [7:0] wipe_a_i, wipe_a_q, wipe_b_i, wipe_b_q;
  logic replica_a, replica_b, dump_valid, dump_last;
  logic [23:0] dump_i, dump_q;

  acq_control #(.LANES(32)) u_control (
    .clk(smp_clk), .rst_n, .cmd_start, .cmd_abort, .cfg_start_count, .cfg_block_len, .sample_strobe, .sample_count,
    .sample_use, .sample_record, .lane_valid, .lane_record, .lane_first, .lane_last, .code_arm, .code_arm_done,
    .nco_load, .dwell_start, .block_written, .search_clock_enable, .search_start, .realign_done, .fft_idle,
    .search_end, .peak_done, .handoff_load, .handoff_withdraw, .handoff_taken, .phase, .late_start,
    .start_ignored, .search_done);

  acq_wipeoff u_wipeoff (
    .clk(smp_clk), .rst_n, .sample_data, .sample_use, .sample_record, .nco_load, .cfg_carr_freq_a, .cfg_carr_rate_a,
    .cfg_carr_freq_b, .cfg_carr_rate_b, .cfg_carr_phase_a, .cfg_carr_phase_b, .wipe_a_i, .wipe_a_q, .wipe_b_i,
    .wipe_b_q);

  acq_code #(.LANES(32)) u_code (
    .clk(smp_clk), .rst_n, .arm(code_arm), .abort(cmd_abort), .arm_done(code_arm_done), .sample_use,
    .cfg_start_chip, .cfg_start_sec, .cfg_code_freq, .cfg_prn_a, .cfg_prn_b, .cfg_sec_a, .cfg_sec_b, .replica_a,
    .replica_b);

  lane_array_cut #(.LANES(32)) u_lane_array (
    .clk(smp_clk), .rst_n, .scan_en(1'b0), .lane_valid, .lane_record, .lane_first, .lane_last, .wipe_a_i, .wipe_a_q,
    .wipe_b_i, .wipe_b_q, .replica_a, .replica_b, .dump_valid, .dump_i, .dump_q, .dump_last, .used, .used_group,
    .used_chip);

  // sample_use and lane_valid reach only the three units above
  assign control_out = {sample_record, lane_record, lane_first, lane_last, code_arm, code_arm_done, nco_load,
                        dwell_start, search_clock_enable, search_start, search_end, handoff_load, handoff_withdraw,
                        phase, late_start, start_ignored, search_done};
  assign phase_out = phase;
  assign dump_out = {dump_valid, dump_last};
endmodule
