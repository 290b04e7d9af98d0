module acq_wipeoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample_data,
  input  logic        sample_use,
  input  logic        sample_record,
  input  logic        nco_load,
  input  logic [31:0] cfg_carr_freq_a,
  input  logic [23:0] cfg_carr_rate_a,
  input  logic [31:0] cfg_carr_freq_b,
  input  logic [23:0] cfg_carr_rate_b,
  input  logic [7:0]  cfg_carr_phase_a,
  input  logic [7:0]  cfg_carr_phase_b,
  output logic [7:0]  wipe_a_i,
  output logic [7:0]  wipe_a_q,
  output logic [7:0]  wipe_b_i,
  output logic [7:0]  wipe_b_q
);

  // carrier table, {cos, sin}
  function automatic logic [7:0] carrier_table(input logic [5:0] index);
    case (index)
      6'd0: carrier_table = {4'sd7, 4'sd0};
      6'd1: carrier_table = {4'sd7, 4'sd1};
      6'd2: carrier_table = {4'sd7, 4'sd1};
      6'd3: carrier_table = {4'sd7, 4'sd2};
      6'd4: carrier_table = {4'sd6, 4'sd3};
      6'd5: carrier_table = {4'sd6, 4'sd3};
      6'd6: carrier_table = {4'sd6, 4'sd4};
      6'd7: carrier_table = {4'sd5, 4'sd4};
      6'd8: carrier_table = {4'sd5, 4'sd5};
      6'd9: carrier_table = {4'sd4, 4'sd5};
      6'd10: carrier_table = {4'sd4, 4'sd6};
      6'd11: carrier_table = {4'sd3, 4'sd6};
      6'd12: carrier_table = {4'sd3, 4'sd6};
      6'd13: carrier_table = {4'sd2, 4'sd7};
      6'd14: carrier_table = {4'sd1, 4'sd7};
      6'd15: carrier_table = {4'sd1, 4'sd7};
      6'd16: carrier_table = {4'sd0, 4'sd7};
      6'd17: carrier_table = {-4'sd1, 4'sd7};
      6'd18: carrier_table = {-4'sd1, 4'sd7};
      6'd19: carrier_table = {-4'sd2, 4'sd7};
      6'd20: carrier_table = {-4'sd3, 4'sd6};
      6'd21: carrier_table = {-4'sd3, 4'sd6};
      6'd22: carrier_table = {-4'sd4, 4'sd6};
      6'd23: carrier_table = {-4'sd4, 4'sd5};
      6'd24: carrier_table = {-4'sd5, 4'sd5};
      6'd25: carrier_table = {-4'sd5, 4'sd4};
      6'd26: carrier_table = {-4'sd6, 4'sd4};
      6'd27: carrier_table = {-4'sd6, 4'sd3};
      6'd28: carrier_table = {-4'sd6, 4'sd3};
      6'd29: carrier_table = {-4'sd7, 4'sd2};
      6'd30: carrier_table = {-4'sd7, 4'sd1};
      6'd31: carrier_table = {-4'sd7, 4'sd1};
      6'd32: carrier_table = {-4'sd7, 4'sd0};
      6'd33: carrier_table = {-4'sd7, -4'sd1};
      6'd34: carrier_table = {-4'sd7, -4'sd1};
      6'd35: carrier_table = {-4'sd7, -4'sd2};
      6'd36: carrier_table = {-4'sd6, -4'sd3};
      6'd37: carrier_table = {-4'sd6, -4'sd3};
      6'd38: carrier_table = {-4'sd6, -4'sd4};
      6'd39: carrier_table = {-4'sd5, -4'sd4};
      6'd40: carrier_table = {-4'sd5, -4'sd5};
      6'd41: carrier_table = {-4'sd4, -4'sd5};
      6'd42: carrier_table = {-4'sd4, -4'sd6};
      6'd43: carrier_table = {-4'sd3, -4'sd6};
      6'd44: carrier_table = {-4'sd3, -4'sd6};
      6'd45: carrier_table = {-4'sd2, -4'sd7};
      6'd46: carrier_table = {-4'sd1, -4'sd7};
      6'd47: carrier_table = {-4'sd1, -4'sd7};
      6'd48: carrier_table = {4'sd0, -4'sd7};
      6'd49: carrier_table = {4'sd1, -4'sd7};
      6'd50: carrier_table = {4'sd1, -4'sd7};
      6'd51: carrier_table = {4'sd2, -4'sd7};
      6'd52: carrier_table = {4'sd3, -4'sd6};
      6'd53: carrier_table = {4'sd3, -4'sd6};
      6'd54: carrier_table = {4'sd4, -4'sd6};
      6'd55: carrier_table = {4'sd4, -4'sd5};
      6'd56: carrier_table = {4'sd5, -4'sd5};
      6'd57: carrier_table = {4'sd5, -4'sd4};
      6'd58: carrier_table = {4'sd6, -4'sd4};
      6'd59: carrier_table = {4'sd6, -4'sd3};
      6'd60: carrier_table = {4'sd6, -4'sd3};
      6'd61: carrier_table = {4'sd7, -4'sd2};
      6'd62: carrier_table = {4'sd7, -4'sd1};
      6'd63: carrier_table = {4'sd7, -4'sd1};
    endcase
  endfunction

  logic              advance;
  logic [1:0][31:0]  carrier_freq;
  logic [1:0][23:0]  carrier_rate;
  logic [1:0][7:0]   carrier_phase;
  logic [1:0][7:0]   sample_pair;
  logic [1:0][7:0]   wipe_i;
  logic [1:0][7:0]   wipe_q;

  assign carrier_freq = {cfg_carr_freq_b, cfg_carr_freq_a};
  assign carrier_rate = {cfg_carr_rate_b, cfg_carr_rate_a};
  assign carrier_phase = {cfg_carr_phase_b, cfg_carr_phase_a};
  assign sample_pair = {sample_data[15:8], sample_data[7:0]};

  // the NCOs advance one cycle after the mix of each record sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= sample_use & sample_record;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_sideband
    logic [55:0]        phase;
    logic [55:0]        freq;
    logic signed [3:0]  table_cos;
    logic signed [3:0]  table_sin;
    logic signed [3:0]  sample_i;
    logic signed [3:0]  sample_q;
    logic signed [7:0]  mix_i;
    logic signed [7:0]  mix_q;

    // carrier NCO
    always_ff @(posedge clk) begin
      if (nco_load) begin
        phase <= {carrier_phase[b], 48'd0};
        freq <= {carrier_freq[b], 24'd0};
      end else if (advance) begin
        phase <= phase + freq;
        freq <= freq + {{32{carrier_rate[b][23]}}, carrier_rate[b]};
      end
    end

    // table value for the next sample
    always_ff @(posedge clk) begin
      if (nco_load) begin
        {table_cos, table_sin} <= carrier_table(carrier_phase[b][7:2]);
      end else begin
        {table_cos, table_sin} <= carrier_table(phase[55:50]);
      end
    end

    // complex mix, edge 2
    assign sample_i = sample_pair[b][3:0];
    assign sample_q = sample_pair[b][7:4];
    assign mix_i = 8'(sample_i * table_cos) + 8'(sample_q * table_sin);
    assign mix_q = 8'(sample_q * table_cos) - 8'(sample_i * table_sin);

    always_ff @(posedge clk) begin
      if (sample_use) begin
        wipe_i[b] <= mix_i;
        wipe_q[b] <= mix_q;
      end
    end
  end

  assign wipe_a_i = wipe_i[0];
  assign wipe_a_q = wipe_q[0];
  assign wipe_b_i = wipe_i[1];
  assign wipe_b_q = wipe_q[1];

endmodule
