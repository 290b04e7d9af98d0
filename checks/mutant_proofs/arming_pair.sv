module pair (
  input  logic          smp_clk,
  input  logic          rst_in,
  input  logic          cmd_start,
  input  logic          cmd_abort,
  input  logic [31:0]   cfg_start_count_in,
  input  logic [16:0]   cfg_block_len_in,
  input  logic          sample_strobe,
  input  logic [15:0]   sample_data,
  input  logic          block_written,
  input  logic          realign_done,
  input  logic          fft_idle,
  input  logic          peak_done,
  input  logic          handoff_taken,
  input  logic [13:0]   cfg_start_chip_in,
  input  logic [6:0]    cfg_start_sec_in,
  input  logic [31:0]   cfg_code_freq_in,
  input  logic [13:0]   cfg_prn_a_in,
  input  logic [13:0]   cfg_prn_b_in,
  input  logic [99:0]   cfg_sec_a_in,
  input  logic [99:0]   cfg_sec_b_in,
  input  logic [31:0]   cfg_carr_freq_a_in,
  input  logic [23:0]   cfg_carr_rate_a_in,
  input  logic [31:0]   cfg_carr_freq_b_in,
  input  logic [23:0]   cfg_carr_rate_b_in,
  input  logic [7:0]    cfg_carr_phase_a_in,
  input  logic [7:0]    cfg_carr_phase_b_in,
  output logic          differ
);
  logic rst_n;
  logic strobe;
  logic [31:0] first_fill;
  logic fill_seen;
  logic [63:0] control_gold, control_mutant;
  logic [2:0] phase_gold, phase_mutant;
  logic [1:0] dump_gold, dump_mutant;
  logic [3:0] used_gold, used_mutant;
  logic [3:0][20:0] group_gold, group_mutant;
  logic [31:0] chip_gold, chip_mutant;
  logic [3:0] group_differ;
  logic [31:0] chip_differ;

  logic [31:0] sample_count;
  logic [31:0] cfg_start_count;
  logic [16:0] cfg_block_len;
  logic [13:0] cfg_start_chip;
  logic [6:0] cfg_start_sec;
  logic [31:0] cfg_code_freq;
  logic [13:0] cfg_prn_a;
  logic [13:0] cfg_prn_b;
  logic [99:0] cfg_sec_a;
  logic [99:0] cfg_sec_b;
  logic [31:0] cfg_carr_freq_a;
  logic [23:0] cfg_carr_rate_a;
  logic [31:0] cfg_carr_freq_b;
  logic [23:0] cfg_carr_rate_b;
  logic [7:0] cfg_carr_phase_a;
  logic [7:0] cfg_carr_phase_b;

  // the domain reset leaves its synchronizer from a flop
  always_ff @(posedge smp_clk) rst_n <= rst_in;

  // configuration locked outside idle
  always_ff @(posedge smp_clk) begin
    if (phase_gold == 3'd0) begin
      cfg_start_count <= cfg_start_count_in;
      cfg_block_len <= cfg_block_len_in;
      cfg_start_chip <= cfg_start_chip_in;
      cfg_start_sec <= cfg_start_sec_in;
      cfg_code_freq <= cfg_code_freq_in;
      cfg_prn_a <= cfg_prn_a_in;
      cfg_prn_b <= cfg_prn_b_in;
      cfg_sec_a <= cfg_sec_a_in;
      cfg_sec_b <= cfg_sec_b_in;
      cfg_carr_freq_a <= cfg_carr_freq_a_in;
      cfg_carr_rate_a <= cfg_carr_rate_a_in;
      cfg_carr_freq_b <= cfg_carr_freq_b_in;
      cfg_carr_rate_b <= cfg_carr_rate_b_in;
      cfg_carr_phase_a <= cfg_carr_phase_a_in;
      cfg_carr_phase_b <= cfg_carr_phase_b_in;
    end
  end

  // port count
  always_ff @(posedge smp_clk)
    if (!rst_n)
      sample_count <= '0;
    else if (strobe)
      sample_count <= sample_count + 32'd1;

  // The count meets the fill count again only after a wrap of 2^32 samples, longer than any dwell
  // from its fill to its final phase, so that strobe and the wrap itself are left out.
  always_ff @(posedge smp_clk) first_fill <= cfg_start_count - 32'd64;
  always_ff @(posedge smp_clk) fill_seen <= !rst_n ? 1'b0 : sample_count == first_fill;
  assign strobe = sample_strobe && sample_count != 32'hFFFF_FFFF
                  && !(fill_seen && phase_gold >= 3'd3 && phase_gold <= 3'd6);

  arming_units_gold gold (.*, .sample_strobe(strobe), .control_out(control_gold), .phase_out(phase_gold),
    .dump_out(dump_gold), .used(used_gold), .used_group(group_gold), .used_chip(chip_gold));
  arming_units_mutant mutant (.*, .sample_strobe(strobe), .control_out(control_mutant), .phase_out(phase_mutant),
    .dump_out(dump_mutant), .used(used_mutant), .used_group(group_mutant), .used_chip(chip_mutant));

  // lane values count only in a group that adds or captures

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_differ[g] = used_gold[g] && group_gold[g] != group_mutant[g];
  end
  for (genvar l = 0; l < 32; l++) begin : g_lane
    assign chip_differ[l] = used_gold[l / 8] && chip_gold[l] != chip_mutant[l];
  end

  assign differ = control_gold != control_mutant || dump_gold != dump_mutant || used_gold != used_mutant
                  || group_differ != 4'd0 || chip_differ != 32'd0;
endmodule
