module search_units (
  input  logic             smp_clk,
  input  logic             rst_n,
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
  output logic [127:0]     control_out,
  output logic [255:0]     search_out,
  output logic [127:0]     write_out,
  output logic             start_out,
  output logic             tick
);
  logic sample_use, sample_record, lane_valid, lane_record, lane_first, lane_last, code_arm, nco_load, dwell_start;
  logic search_clock_enable, search_start, realign_done, fft_idle, search_end, handoff_load, handoff_withdraw;
  logic [2:0] phase;
  logic late_start, start_ignored, search_done;
  logic [7:0] bank_ren;
  logic [8:0] bank_raddr;
  logic load_ready, load_valid, load_last;
  logic [6:0] load_index;
  logic [31:0] load_data;
  logic [1:0] load_hyp;
  logic [5:0] load_phase;
  logic [1:0] buf_wen, buf_ren;
  logic [1:0][7:0] buf_waddr, buf_raddr;
  logic [1:0][31:0] buf_wdata;
  logic bin_valid;
  logic [6:0] bin_index;
  logic [15:0] bin_i, bin_q;
  logic [1:0] bin_hyp;
  logic [5:0] bin_phase;

  acq_control #(.LANES(32)) u_control (
    .clk(smp_clk), .rst_n, .cmd_start, .cmd_abort, .cfg_start_count, .cfg_block_len, .sample_strobe, .sample_count,
    .sample_use, .sample_record, .lane_valid, .lane_record, .lane_first, .lane_last, .code_arm, .code_arm_done,
    .nco_load, .dwell_start, .block_written, .search_clock_enable, .search_start, .realign_done, .fft_idle,
    .search_end, .peak_done, .handoff_load, .handoff_withdraw, .handoff_taken, .phase, .late_start,
    .start_ignored, .search_done);

  acq_realign #(.LANES(32)) u_realign (
    .clk(smp_clk), .clk_en(search_clock_enable), .rst_n, .search_start, .cfg_drift_step, .cfg_chirp_rate,
    .bank_ren, .bank_raddr, .bank_rdata, .load_ready, .load_valid, .load_index, .load_data, .load_last,
    .load_hyp, .load_phase, .realign_done);

  acq_fft u_fft (
    .clk(smp_clk), .clk_en(search_clock_enable), .rst_n, .search_start, .load_valid, .load_index, .load_data,
    .load_last, .load_hyp, .load_phase, .load_ready, .buf_wen, .buf_waddr, .buf_wdata, .buf_ren, .buf_raddr,
    .buf_rdata, .bin_valid, .bin_index, .bin_i, .bin_q, .bin_hyp, .bin_phase, .fft_idle);

  assign control_out = {sample_use, sample_record, lane_valid, lane_record, lane_first, lane_last, code_arm, nco_load,
                        dwell_start, search_clock_enable, search_start, search_end, handoff_load, handoff_withdraw,
                        phase, late_start, start_ignored, search_done};
  assign search_out = {bank_ren, bank_raddr, realign_done, buf_ren, buf_raddr,
                       bin_valid, bin_index, bin_i, bin_q, bin_hyp, bin_phase, fft_idle};
  assign write_out = {buf_wen, buf_waddr, buf_wdata};
  assign start_out = search_start;
  assign tick = search_clock_enable;
endmodule
