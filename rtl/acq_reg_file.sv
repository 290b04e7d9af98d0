module acq_reg_file #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,

  output logic             cmd_start,
  output logic             cmd_abort,
  input  logic [2:0]       phase,
  input  logic             dwell_start,
  input  logic             late_start,
  input  logic             start_ignored,
  input  logic             strobe_error,
  input  logic             search_done,
  input  logic [31:0]      sample_count,
  input  logic [15:0]      noise_floor,
  input  logic [7:0]       metric,
  input  logic [63:0]      handoff_word,
  input  logic [3:0][15:0] best_mag,
  input  logic [3:0][14:0] best_cell,

  output logic [31:0]      cfg_start_count,
  output logic [16:0]      cfg_block_len,
  output logic [13:0]      cfg_start_chip,
  output logic [6:0]       cfg_start_sec,
  output logic [31:0]      cfg_code_freq,
  output logic [13:0]      cfg_prn_a,
  output logic [13:0]      cfg_prn_b,
  output logic [99:0]      cfg_sec_a,
  output logic [99:0]      cfg_sec_b,
  output logic [4:0]       cfg_combine_shift,
  output logic [7:0]       cfg_carr_phase_a,
  output logic [7:0]       cfg_carr_phase_b,
  output logic [31:0]      cfg_carr_freq_a,
  output logic [23:0]      cfg_carr_rate_a,
  output logic [31:0]      cfg_carr_freq_b,
  output logic [23:0]      cfg_carr_rate_b,
  output logic [2:0][15:0] cfg_drift_step,
  output logic [2:0][23:0] cfg_chirp_rate
);

  // word addresses
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] SAMPLE_COUNT = 6'h03;
  localparam logic [5:0] START_COUNT = 6'h04;
  localparam logic [5:0] BLOCK_LEN = 6'h05;
  localparam logic [5:0] CODE_START = 6'h06;
  localparam logic [5:0] CODE_FREQ = 6'h07;
  localparam logic [5:0] PRN_A = 6'h08;
  localparam logic [5:0] PRN_B = 6'h09;
  localparam logic [5:0] COMBINE_SHIFT = 6'h0A;
  localparam logic [5:0] CARR_PHASE = 6'h0B;
  localparam logic [5:0] SEC_A0 = 6'h0C;
  localparam logic [5:0] SEC_A1 = 6'h0D;
  localparam logic [5:0] SEC_A2 = 6'h0E;
  localparam logic [5:0] SEC_A3 = 6'h0F;
  localparam logic [5:0] SEC_B0 = 6'h10;
  localparam logic [5:0] SEC_B1 = 6'h11;
  localparam logic [5:0] SEC_B2 = 6'h12;
  localparam logic [5:0] SEC_B3 = 6'h13;
  localparam logic [5:0] CARR_FREQ_A = 6'h14;
  localparam logic [5:0] CARR_RATE_A = 6'h15;
  localparam logic [5:0] CARR_FREQ_B = 6'h16;
  localparam logic [5:0] CARR_RATE_B = 6'h17;
  localparam logic [5:0] DRIFT_STEP0 = 6'h18;
  localparam logic [5:0] DRIFT_STEP1 = 6'h19;
  localparam logic [5:0] DRIFT_STEP2 = 6'h1A;
  localparam logic [5:0] CHIRP_RATE0 = 6'h1C;
  localparam logic [5:0] CHIRP_RATE1 = 6'h1D;
  localparam logic [5:0] CHIRP_RATE2 = 6'h1E;
  localparam logic [5:0] NOISE_FLOOR = 6'h20;
  localparam logic [5:0] METRIC = 6'h21;
  localparam logic [5:0] HANDOFF_LO = 6'h22;
  localparam logic [5:0] HANDOFF_HI = 6'h23;
  localparam logic [5:0] BEST_MAG0 = 6'h24;
  localparam logic [5:0] BEST_CELL0 = 6'h25;
  localparam logic [5:0] BEST_MAG1 = 6'h26;
  localparam logic [5:0] BEST_CELL1 = 6'h27;
  localparam logic [5:0] BEST_MAG2 = 6'h28;
  localparam logic [5:0] BEST_CELL2 = 6'h29;
  localparam logic [5:0] BEST_MAG3 = 6'h2A;
  localparam logic [5:0] BEST_CELL3 = 6'h2B;

  localparam logic [7:0] VERSION = 8'h02;
  localparam logic [16:0] BLOCK_LEN_MIN = 17'd64;
  localparam logic [13:0] CHIP_MAX = 14'd10229;
  localparam logic [6:0] SECONDARY_MAX = 7'd99;

  logic [5:0]  word;
  logic [1:0]  unused_byte_offset;
  logic        mapped;
  logic        write;
  logic        config_word;
  logic        config_write;
  logic        status_write;
  logic        control_write;
  logic        config_clk;

  logic        late_start_bit;
  logic        strobe_error_bit;
  logic        write_locked_bit;
  logic        start_ignored_bit;
  logic        done_bit;
  logic [31:0] status;

  logic [16:0] block_len_value;
  logic [13:0] start_chip_value;
  logic [6:0]  start_sec_value;

  // address decode
  assign word = access_addr[7:2];
  assign unused_byte_offset = access_addr[1:0];
  assign mapped = access_addr[15:8] == 8'h00;
  assign write = access_valid & access_write & mapped;

  always_comb begin
    case (word)
      START_COUNT, BLOCK_LEN, CODE_START, CODE_FREQ, PRN_A, PRN_B, COMBINE_SHIFT, CARR_PHASE,
      SEC_A0, SEC_A1, SEC_A2, SEC_A3, SEC_B0, SEC_B1, SEC_B2, SEC_B3,
      CARR_FREQ_A, CARR_RATE_A, CARR_FREQ_B, CARR_RATE_B,
      DRIFT_STEP0, DRIFT_STEP1, DRIFT_STEP2, CHIRP_RATE0, CHIRP_RATE1, CHIRP_RATE2: config_word = 1'b1;
      default: config_word = 1'b0;
    endcase
  end

  assign config_write = write & config_word & (phase == 3'd0);
  assign status_write = write & (word == STATUS);
  assign control_write = write & (word == CONTROL);

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      cmd_start <= control_write & access_wdata[0] & !access_wdata[1];
      cmd_abort <= control_write & access_wdata[1];
    end
  end

  // sticky status, a hardware set beats a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_start_bit <= 1'b0;
      strobe_error_bit <= 1'b0;
      write_locked_bit <= 1'b0;
      start_ignored_bit <= 1'b0;
      done_bit <= 1'b0;
    end else begin
      late_start_bit <= late_start | (late_start_bit & !(status_write & access_wdata[8]) & !dwell_start);
      strobe_error_bit <= strobe_error | (strobe_error_bit & !(status_write & access_wdata[9]));
      write_locked_bit <= (write & config_word & (phase != 3'd0))
                        | (write_locked_bit & !(status_write & access_wdata[10]));
      start_ignored_bit <= start_ignored | (start_ignored_bit & !(status_write & access_wdata[11]));
      done_bit <= search_done | (done_bit & !(status_write & access_wdata[12]) & !dwell_start);
    end
  end

  assign status = {19'b0, done_bit, start_ignored_bit, write_locked_bit, strobe_error_bit,
                   late_start_bit, 3'b0, phase != 3'd0, 1'b0, phase};

  // write clamping
  assign block_len_value = access_wdata[16:6] == 11'd0 ? BLOCK_LEN_MIN : access_wdata[16:0];
  assign start_chip_value = access_wdata[13:0] > CHIP_MAX ? CHIP_MAX : access_wdata[13:0];
  assign start_sec_value = access_wdata[22:16] > SECONDARY_MAX ? SECONDARY_MAX : access_wdata[22:16];

  // configuration registers, clocked only by a configuration write
  acq_clock_gate u_config_clock_gate (
    .clk    (clk),
    .enable (config_write),
    .scan_en(scan_en),
    .gclk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_start_count <= '0;
      cfg_block_len <= 17'd81840;
      cfg_start_chip <= '0;
      cfg_start_sec <= '0;
      cfg_code_freq <= 32'h8000_0000;
      cfg_prn_a <= 14'h3FFF;
      cfg_prn_b <= 14'h3FFF;
      cfg_combine_shift <= 5'd8;
      cfg_carr_phase_a <= '0;
      cfg_carr_phase_b <= '0;
      cfg_sec_a <= '0;
      cfg_sec_b <= '0;
      cfg_carr_freq_a <= '0;
      cfg_carr_rate_a <= '0;
      cfg_carr_freq_b <= '0;
      cfg_carr_rate_b <= '0;
      cfg_drift_step <= '0;
      cfg_chirp_rate <= '0;
    end else begin
      case (word)
        START_COUNT: cfg_start_count <= access_wdata;
        BLOCK_LEN: cfg_block_len <= block_len_value;
        CODE_START: begin
          cfg_start_chip <= start_chip_value;
          cfg_start_sec <= start_sec_value;
        end
        CODE_FREQ: cfg_code_freq <= access_wdata;
        PRN_A: cfg_prn_a <= access_wdata[13:0];
        PRN_B: cfg_prn_b <= access_wdata[13:0];
        COMBINE_SHIFT: cfg_combine_shift <= access_wdata[4:0];
        CARR_PHASE: begin
          cfg_carr_phase_a <= access_wdata[7:0];
          cfg_carr_phase_b <= access_wdata[15:8];
        end
        SEC_A0: cfg_sec_a[31:0] <= access_wdata;
        SEC_A1: cfg_sec_a[63:32] <= access_wdata;
        SEC_A2: cfg_sec_a[95:64] <= access_wdata;
        SEC_A3: cfg_sec_a[99:96] <= access_wdata[3:0];
        SEC_B0: cfg_sec_b[31:0] <= access_wdata;
        SEC_B1: cfg_sec_b[63:32] <= access_wdata;
        SEC_B2: cfg_sec_b[95:64] <= access_wdata;
        SEC_B3: cfg_sec_b[99:96] <= access_wdata[3:0];
        CARR_FREQ_A: cfg_carr_freq_a <= access_wdata;
        CARR_RATE_A: cfg_carr_rate_a <= access_wdata[23:0];
        CARR_FREQ_B: cfg_carr_freq_b <= access_wdata;
        CARR_RATE_B: cfg_carr_rate_b <= access_wdata[23:0];
        DRIFT_STEP0: cfg_drift_step[0] <= access_wdata[15:0];
        DRIFT_STEP1: cfg_drift_step[1] <= access_wdata[15:0];
        DRIFT_STEP2: cfg_drift_step[2] <= access_wdata[15:0];
        CHIRP_RATE0: cfg_chirp_rate[0] <= access_wdata[23:0];
        CHIRP_RATE1: cfg_chirp_rate[1] <= access_wdata[23:0];
        CHIRP_RATE2: cfg_chirp_rate[2] <= access_wdata[23:0];
        default: ;
      endcase
    end
  end

  // read mux
  always_comb begin
    access_rdata = '0;
    if (mapped) begin
      case (word)
        ID: access_rdata = {16'h5141, 8'(LANES), VERSION};
        STATUS: access_rdata = status;
        SAMPLE_COUNT: access_rdata = sample_count;
        START_COUNT: access_rdata = cfg_start_count;
        BLOCK_LEN: access_rdata = {15'b0, cfg_block_len};
        CODE_START: access_rdata = {9'b0, cfg_start_sec, 2'b0, cfg_start_chip};
        CODE_FREQ: access_rdata = cfg_code_freq;
        PRN_A: access_rdata = {18'b0, cfg_prn_a};
        PRN_B: access_rdata = {18'b0, cfg_prn_b};
        COMBINE_SHIFT: access_rdata = {27'b0, cfg_combine_shift};
        CARR_PHASE: access_rdata = {16'b0, cfg_carr_phase_b, cfg_carr_phase_a};
        SEC_A0: access_rdata = cfg_sec_a[31:0];
        SEC_A1: access_rdata = cfg_sec_a[63:32];
        SEC_A2: access_rdata = cfg_sec_a[95:64];
        SEC_A3: access_rdata = {28'b0, cfg_sec_a[99:96]};
        SEC_B0: access_rdata = cfg_sec_b[31:0];
        SEC_B1: access_rdata = cfg_sec_b[63:32];
        SEC_B2: access_rdata = cfg_sec_b[95:64];
        SEC_B3: access_rdata = {28'b0, cfg_sec_b[99:96]};
        CARR_FREQ_A: access_rdata = cfg_carr_freq_a;
        CARR_RATE_A: access_rdata = {8'b0, cfg_carr_rate_a};
        CARR_FREQ_B: access_rdata = cfg_carr_freq_b;
        CARR_RATE_B: access_rdata = {8'b0, cfg_carr_rate_b};
        DRIFT_STEP0: access_rdata = {16'b0, cfg_drift_step[0]};
        DRIFT_STEP1: access_rdata = {16'b0, cfg_drift_step[1]};
        DRIFT_STEP2: access_rdata = {16'b0, cfg_drift_step[2]};
        CHIRP_RATE0: access_rdata = {8'b0, cfg_chirp_rate[0]};
        CHIRP_RATE1: access_rdata = {8'b0, cfg_chirp_rate[1]};
        CHIRP_RATE2: access_rdata = {8'b0, cfg_chirp_rate[2]};
        NOISE_FLOOR: access_rdata = {16'b0, noise_floor};
        METRIC: access_rdata = {24'b0, metric};
        HANDOFF_LO: access_rdata = handoff_word[31:0];
        HANDOFF_HI: access_rdata = handoff_word[63:32];
        BEST_MAG0: access_rdata = {16'b0, best_mag[0]};
        BEST_CELL0: access_rdata = {14'b0, best_cell[0][14:13], 2'b0, best_cell[0][12:7], 1'b0, best_cell[0][6:0]};
        BEST_MAG1: access_rdata = {16'b0, best_mag[1]};
        BEST_CELL1: access_rdata = {14'b0, best_cell[1][14:13], 2'b0, best_cell[1][12:7], 1'b0, best_cell[1][6:0]};
        BEST_MAG2: access_rdata = {16'b0, best_mag[2]};
        BEST_CELL2: access_rdata = {14'b0, best_cell[2][14:13], 2'b0, best_cell[2][12:7], 1'b0, best_cell[2][6:0]};
        BEST_MAG3: access_rdata = {16'b0, best_mag[3]};
        BEST_CELL3: access_rdata = {14'b0, best_cell[3][14:13], 2'b0, best_cell[3][12:7], 1'b0, best_cell[3][6:0]};
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
