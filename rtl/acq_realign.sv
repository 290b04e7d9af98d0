module acq_realign #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             search_start,
  input  logic [2:0][15:0] cfg_drift_step,
  input  logic [2:0][23:0] cfg_chirp_rate,
  output logic [7:0]       bank_ren,
  output logic [8:0]       bank_raddr,
  input  logic [7:0][31:0] bank_rdata,
  input  logic             load_ready,
  output logic             load_valid,
  output logic [6:0]       load_index,
  output logic [31:0]      load_data,
  output logic             load_last,
  output logic [1:0]       load_hyp,
  output logic [5:0]       load_phase,
  output logic             realign_done
);

  localparam int PHASES = 2 * LANES;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_READ,
    STATE_DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  hypothesis;
  logic [5:0]  phase;
  logic [6:0]  block;
  logic [23:0] drift;
  logic [23:0] chirp_phase;
  logic [23:0] chirp_freq;

  // hypothesis settings
  logic [23:0] drift_step;
  logic [23:0] chirp_rate;

  always_comb begin
    case (hypothesis)
      2'd1: drift_step = {{8{cfg_drift_step[1][15]}}, cfg_drift_step[1]};
      2'd2: drift_step = {{8{cfg_drift_step[2][15]}}, cfg_drift_step[2]};
      default: drift_step = {{8{cfg_drift_step[0][15]}}, cfg_drift_step[0]};
    endcase
  end

  always_comb begin
    case (hypothesis)
      2'd1: chirp_rate = cfg_chirp_rate[1];
      2'd2: chirp_rate = cfg_chirp_rate[2];
      default: chirp_rate = cfg_chirp_rate[0];
    endcase
  end

  // bank address and select
  // a single-cycle path from the registers above to the macro pins, which
  // register it themselves; keep further logic off it
  logic [12:0] offset_phase;
  logic        in_window;

  assign offset_phase = {7'd0, phase} + {drift[23], drift[23:12]};
  assign in_window = !offset_phase[12] && (offset_phase[11:0] < 12'(PHASES));
  assign bank_raddr = {block[6:3], offset_phase[5:1]};

  always_comb begin
    bank_ren = '0;
    if (state == STATE_READ && in_window)
      bank_ren[block[2:0]] = 1'b1;
  end

  // sequencing
  logic last_transform;

  assign last_transform = (hypothesis == 2'd2) && (phase == 6'(PHASES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      hypothesis <= '0;
      phase <= '0;
      block <= '0;
      realign_done <= 1'b0;
    end else if (search_start) begin
      state <= STATE_WAIT;
      hypothesis <= '0;
      phase <= '0;
      block <= '0;
      realign_done <= 1'b0;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (load_ready)
            state <= STATE_READ;
        end
        STATE_READ: begin
          block <= block + 7'd1;
          if (block == 7'd127)
            state <= STATE_DRAIN;
        end
        // load_ready is sampled again only after load_last has left, because
        // the fft counts the buffer as full once it has taken that word
        STATE_DRAIN: begin
          if (load_last) begin
            if (last_transform) begin
              state <= STATE_IDLE;
              realign_done <= 1'b1;
            end else begin
              state <= STATE_WAIT;
              if (phase == 6'(PHASES - 1)) begin
                phase <= '0;
                hypothesis <= hypothesis + 2'd1;
              end else begin
                phase <= phase + 6'd1;
              end
            end
          end
        end
        default: ;
      endcase
    end
  end

  assign load_hyp = hypothesis;
  assign load_phase = phase;

  // drift and chirp accumulators
  always_ff @(posedge clk) begin
    if (state == STATE_READ) begin
      drift <= drift + drift_step;
      chirp_phase <= chirp_phase + chirp_freq;
      chirp_freq <= chirp_freq + chirp_rate;
    end else begin
      drift <= '0;
      chirp_phase <= '0;
      chirp_freq <= '0;
    end
  end

  // read pipeline valid flags
  logic       read_valid;
  logic       word_valid;
  logic       product_valid;
  logic [6:0] product_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      product_valid <= 1'b0;
      load_valid <= 1'b0;
      load_last <= 1'b0;
    end else if (search_start) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      product_valid <= 1'b0;
      load_valid <= 1'b0;
      load_last <= 1'b0;
    end else begin
      read_valid <= (state == STATE_READ);
      word_valid <= read_valid;
      product_valid <= word_valid;
      load_valid <= product_valid;
      load_last <= product_valid && (product_index == 7'd127);
    end
  end

  // macro read issued
  logic [6:0] read_index;
  logic       read_window;
  logic       read_high;
  logic [5:0] read_chirp;

  always_ff @(posedge clk) begin
    read_index <= block;
    read_window <= in_window;
    read_high <= offset_phase[0];
    read_chirp <= chirp_phase[23:18];
  end

  // read data and chirp table
  logic [31:0] column_word [4];
  logic [19:0] chirp_entry;

  for (genvar column = 0; column < 4; column++) begin : g_column
    assign column_word[column] = read_index[2] ? bank_rdata[column + 4] : bank_rdata[column];
  end

  always_comb begin
    case (read_chirp)
      6'd0: chirp_entry = {10'sd511, 10'sd0};
      6'd1: chirp_entry = {10'sd509, 10'sd50};
      6'd2: chirp_entry = {10'sd501, 10'sd100};
      6'd3: chirp_entry = {10'sd489, 10'sd148};
      6'd4: chirp_entry = {10'sd472, 10'sd196};
      6'd5: chirp_entry = {10'sd451, 10'sd241};
      6'd6: chirp_entry = {10'sd425, 10'sd284};
      6'd7: chirp_entry = {10'sd395, 10'sd324};
      6'd8: chirp_entry = {10'sd361, 10'sd361};
      6'd9: chirp_entry = {10'sd324, 10'sd395};
      6'd10: chirp_entry = {10'sd284, 10'sd425};
      6'd11: chirp_entry = {10'sd241, 10'sd451};
      6'd12: chirp_entry = {10'sd196, 10'sd472};
      6'd13: chirp_entry = {10'sd148, 10'sd489};
      6'd14: chirp_entry = {10'sd100, 10'sd501};
      6'd15: chirp_entry = {10'sd50, 10'sd509};
      6'd16: chirp_entry = {10'sd0, 10'sd511};
      6'd17: chirp_entry = {-10'sd50, 10'sd509};
      6'd18: chirp_entry = {-10'sd100, 10'sd501};
      6'd19: chirp_entry = {-10'sd148, 10'sd489};
      6'd20: chirp_entry = {-10'sd196, 10'sd472};
      6'd21: chirp_entry = {-10'sd241, 10'sd451};
      6'd22: chirp_entry = {-10'sd284, 10'sd425};
      6'd23: chirp_entry = {-10'sd324, 10'sd395};
      6'd24: chirp_entry = {-10'sd361, 10'sd361};
      6'd25: chirp_entry = {-10'sd395, 10'sd324};
      6'd26: chirp_entry = {-10'sd425, 10'sd284};
      6'd27: chirp_entry = {-10'sd451, 10'sd241};
      6'd28: chirp_entry = {-10'sd472, 10'sd196};
      6'd29: chirp_entry = {-10'sd489, 10'sd148};
      6'd30: chirp_entry = {-10'sd501, 10'sd100};
      6'd31: chirp_entry = {-10'sd509, 10'sd50};
      6'd32: chirp_entry = {-10'sd511, 10'sd0};
      6'd33: chirp_entry = {-10'sd509, -10'sd50};
      6'd34: chirp_entry = {-10'sd501, -10'sd100};
      6'd35: chirp_entry = {-10'sd489, -10'sd148};
      6'd36: chirp_entry = {-10'sd472, -10'sd196};
      6'd37: chirp_entry = {-10'sd451, -10'sd241};
      6'd38: chirp_entry = {-10'sd425, -10'sd284};
      6'd39: chirp_entry = {-10'sd395, -10'sd324};
      6'd40: chirp_entry = {-10'sd361, -10'sd361};
      6'd41: chirp_entry = {-10'sd324, -10'sd395};
      6'd42: chirp_entry = {-10'sd284, -10'sd425};
      6'd43: chirp_entry = {-10'sd241, -10'sd451};
      6'd44: chirp_entry = {-10'sd196, -10'sd472};
      6'd45: chirp_entry = {-10'sd148, -10'sd489};
      6'd46: chirp_entry = {-10'sd100, -10'sd501};
      6'd47: chirp_entry = {-10'sd50, -10'sd509};
      6'd48: chirp_entry = {10'sd0, -10'sd511};
      6'd49: chirp_entry = {10'sd50, -10'sd509};
      6'd50: chirp_entry = {10'sd100, -10'sd501};
      6'd51: chirp_entry = {10'sd148, -10'sd489};
      6'd52: chirp_entry = {10'sd196, -10'sd472};
      6'd53: chirp_entry = {10'sd241, -10'sd451};
      6'd54: chirp_entry = {10'sd284, -10'sd425};
      6'd55: chirp_entry = {10'sd324, -10'sd395};
      6'd56: chirp_entry = {10'sd361, -10'sd361};
      6'd57: chirp_entry = {10'sd395, -10'sd324};
      6'd58: chirp_entry = {10'sd425, -10'sd284};
      6'd59: chirp_entry = {10'sd451, -10'sd241};
      6'd60: chirp_entry = {10'sd472, -10'sd196};
      6'd61: chirp_entry = {10'sd489, -10'sd148};
      6'd62: chirp_entry = {10'sd501, -10'sd100};
      6'd63: chirp_entry = {10'sd509, -10'sd50};
      default: chirp_entry = '0;
    endcase
  end

  logic [31:0]       word;
  logic [6:0]        word_index;
  logic              word_window;
  logic              word_high;
  logic signed [9:0] chirp_cos;
  logic signed [9:0] chirp_sin;

  // dout1 settles after the falling edge, and only the column mux may sit
  // between the banks and this register
  always_ff @(posedge clk) begin
    word <= column_word[read_index[1:0]];
    word_index <= read_index;
    word_window <= read_window;
    word_high <= read_high;
    chirp_cos <= chirp_entry[19:10];
    chirp_sin <= chirp_entry[9:0];
  end

  // dechirp products
  logic [15:0]        half_word;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [17:0] product_ic;
  logic signed [17:0] product_qs;
  logic signed [17:0] product_qc;
  logic signed [17:0] product_is;

  // out-of-window phases read as zero here, never from the macro
  assign half_word = word_window ? (word_high ? word[31:16] : word[15:0]) : 16'd0;
  assign sample_i = half_word[15:8];
  assign sample_q = half_word[7:0];

  always_ff @(posedge clk) begin
    product_ic <= sample_i * chirp_cos;
    product_qs <= sample_q * chirp_sin;
    product_qc <= sample_q * chirp_cos;
    product_is <= sample_i * chirp_sin;
    product_index <= word_index;
  end

  // dechirped word
  logic [15:0] dechirp_i;
  logic [15:0] dechirp_q;
  logic [1:0]  unused_fraction_i;
  logic [1:0]  unused_fraction_q;

  assign {dechirp_i, unused_fraction_i} = product_ic + product_qs;
  assign {dechirp_q, unused_fraction_q} = product_qc - product_is;

  always_ff @(posedge clk) begin
    load_index <= product_index;
    load_data <= {dechirp_i, dechirp_q};
  end

endmodule
