module acq_control #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic [31:0] cfg_start_count,
  input  logic [16:0] cfg_block_len,

  input  logic        sample_strobe,
  input  logic [31:0] sample_count,
  output logic        sample_use,
  output logic        sample_record,
  output logic        lane_valid,
  output logic        lane_record,
  output logic        lane_first,
  output logic        lane_last,

  output logic        code_arm,
  input  logic        code_arm_done,
  output logic        nco_load,
  output logic        dwell_start,
  input  logic        block_written,

  output logic        search_clock_enable,
  output logic        search_start,
  input  logic        realign_done,
  input  logic        fft_idle,
  output logic        search_end,
  input  logic        peak_done,

  output logic        handoff_load,
  output logic        handoff_withdraw,
  input  logic        handoff_taken,

  output logic [2:0]  phase,
  output logic        late_start,
  output logic        start_ignored,
  output logic        search_done
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARM = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] FILL = 3'd3;
  localparam logic [2:0] RECORD = 3'd4;
  localparam logic [2:0] SEARCH = 3'd5;
  localparam logic [2:0] FINAL = 3'd6;
  localparam logic [2:0] REPORT = 3'd7;

  localparam int PHASES = 2 * LANES;
  localparam logic [16:0] FILL_REMAINING = 17'(PHASES - 2);

  logic [31:0] fill_count;
  logic        fill_match;
  logic signed [31:0] fill_lead;
  logic        late;
  logic        fill_start;
  logic [16:0] sample_remaining;
  logic        sample_last;
  logic        block_begin;
  logic [6:0]  record_block;
  logic        record_complete;
  logic [6:0]  written_blocks;
  logic        dwell_report;

  // count of the first fill sample, steady while the configuration is locked
  always_ff @(posedge clk) begin
    fill_count <= cfg_start_count - 32'(PHASES);
  end

  // The port count moves only after a strobe and strobes are at least four cycles
  // apart, so the fill compare is registered a cycle ahead of the strobe it serves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_match <= 1'b0;
    end else begin
      fill_match <= sample_count == fill_count;
    end
  end

  // A sample accepted in the cycle that arming ends is gone before the wait starts,
  // so a match in that cycle is late as well.
  assign fill_lead = fill_count - sample_count;
  assign late = (fill_lead < 0) | (sample_strobe & fill_match);

  assign fill_start = (phase == WAIT) & sample_strobe & fill_match;

  // sample flags
  assign sample_record = sample_strobe & (phase == RECORD) & !record_complete;
  assign sample_use = fill_start | (sample_strobe & (phase == FILL)) | sample_record;
  assign sample_last = sample_remaining == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_record <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= sample_use;
      lane_record <= sample_record;
      lane_first <= sample_record & block_begin;
      lane_last <= sample_record & sample_last;
    end
  end

  // fill and block counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_remaining <= '0;
      block_begin <= 1'b0;
      record_block <= '0;
      record_complete <= 1'b0;
    end else if (dwell_start) begin
      record_block <= '0;
      record_complete <= 1'b0;
    end else if (fill_start) begin
      sample_remaining <= FILL_REMAINING;
    end else if (sample_strobe & (phase == FILL)) begin
      if (sample_last) begin
        sample_remaining <= cfg_block_len - 17'd1;
        block_begin <= 1'b1;
      end else begin
        sample_remaining <= sample_remaining - 17'd1;
      end
    end else if (sample_record) begin
      block_begin <= 1'b0;
      if (sample_last) begin
        sample_remaining <= cfg_block_len - 17'd1;
        block_begin <= 1'b1;
        record_block <= record_block + 7'd1;
        record_complete <= record_block == 7'd127;
      end else begin
        sample_remaining <= sample_remaining - 17'd1;
      end
    end
  end

  // blocks written into the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_blocks <= '0;
    end else if (dwell_start) begin
      written_blocks <= '0;
    end else if (block_written & (phase == RECORD)) begin
      written_blocks <= written_blocks + 7'd1;
    end
  end

  // dwell phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      search_clock_enable <= 1'b0;
      dwell_start <= 1'b0;
      search_start <= 1'b0;
      search_end <= 1'b0;
      dwell_report <= 1'b0;
      handoff_withdraw <= 1'b0;
      late_start <= 1'b0;
      start_ignored <= 1'b0;
    end else begin
      dwell_start <= 1'b0;
      search_start <= 1'b0;
      search_end <= 1'b0;
      dwell_report <= 1'b0;
      handoff_withdraw <= 1'b0;
      late_start <= 1'b0;
      start_ignored <= cmd_start & (phase != IDLE);

      if (cmd_abort) begin
        phase <= IDLE;
        search_clock_enable <= 1'b0;
        handoff_withdraw <= phase == REPORT;
      end else begin
        case (phase)
          IDLE: begin
            if (cmd_start) begin
              phase <= ARM;
              dwell_start <= 1'b1;
            end
          end
          ARM: begin
            if (code_arm_done) begin
              phase <= late ? IDLE : WAIT;
              late_start <= late;
            end
          end
          WAIT: begin
            if (fill_start) begin
              phase <= FILL;
            end
          end
          FILL: begin
            if (sample_strobe & sample_last) begin
              phase <= RECORD;
            end
          end
          RECORD: begin
            if (block_written & (written_blocks == 7'd127)) begin
              phase <= SEARCH;
              search_clock_enable <= 1'b1;
              search_start <= 1'b1;
            end
          end
          SEARCH: begin
            // realign_done may still hold the last search's value until the
            // search units have taken search_start
            if (realign_done & fft_idle & !search_start) begin
              phase <= FINAL;
              search_end <= 1'b1;
            end
          end
          FINAL: begin
            if (peak_done) begin
              phase <= REPORT;
              search_clock_enable <= 1'b0;
              dwell_report <= 1'b1;
            end
          end
          REPORT: begin
            if (handoff_taken) begin
              phase <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // the dwell start also arms the code and loads the carrier NCOs
  assign code_arm = dwell_start;
  assign nco_load = dwell_start;

  assign handoff_load = dwell_report;
  assign search_done = dwell_report;

endmodule
