module acq_combine #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dwell_start,
  input  logic [4:0]  cfg_combine_shift,

  input  logic        dump_valid,
  input  logic [23:0] dump_i,
  input  logic [23:0] dump_q,
  input  logic        dump_last,

  output logic [3:0]  row_a_wen,
  output logic [8:0]  row_a_addr,
  output logic [31:0] row_a_data,
  output logic [3:0]  row_b_wen,
  output logic [8:0]  row_b_addr,
  output logic [31:0] row_b_data,
  output logic        block_written
);

  localparam int LANE_BITS = $clog2(LANES);

  function automatic logic [7:0] scale(input logic [24:0] sum, input logic [4:0] shift);
    logic signed [24:0] shifted;
    shifted = $signed(sum) >>> shift;
    if (shifted > 25'sd127) begin
      scale = 8'h7F;
    end else if (shifted < -25'sd128) begin
      scale = 8'h80;
    end else begin
      scale = shifted[7:0];
    end
  endfunction

  logic [LANE_BITS+1:0] dump_word;
  logic                 discard;
  logic                 dump_take;
  logic [23:0]          held_i;
  logic [23:0]          held_q;
  logic                 sum_valid;
  logic                 sum_upper;
  logic                 sum_last;
  logic [LANE_BITS-1:0] sum_lane;
  logic [24:0]          sum_i;
  logic [24:0]          sum_q;
  logic                 scaled_valid;
  logic                 scaled_upper;
  logic                 scaled_last;
  logic [LANE_BITS-1:0] scaled_lane;
  logic [7:0]           scaled_i;
  logic [7:0]           scaled_q;
  logic [15:0]          even_phase;
  logic [6:0]           block;
  logic                 issue;
  logic [3:0]           issue_wen;
  logic [8:0]           issue_addr;
  logic [31:0]          issue_data;
  logic                 row_a_stage1_last;
  logic                 row_a_stage2_last;
  logic                 row_a_last;
  logic                 row_b_last;
  logic [3:0]           row_a_stage1_wen;
  logic [3:0]           row_a_stage2_wen;
  logic [8:0]           row_a_stage1_addr;
  logic [8:0]           row_a_stage2_addr;
  logic [31:0]          row_a_stage1_data;
  logic [31:0]          row_a_stage2_data;

  // dump position, lane above the pair in bits 1:0
  // A dwell that starts while an aborted dwell still drains drops the rest of that drain, so
  // that its own first block is counted as block 0.
  assign dump_take = dump_valid & !discard & !dwell_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_word <= '0;
      discard <= 1'b0;
    end else begin
      if (dump_valid) begin
        dump_word <= dump_last ? '0 : dump_word + 1'b1;
      end
      if (dump_valid & dump_last) begin
        discard <= 1'b0;
      end else if (dwell_start & dump_valid) begin
        discard <= 1'b1;
      end
    end
  end

  // sideband join, (2l,a) + (2l,b) and (2l+1,a) - (2l+1,b)
  // The E5b carrier turns by 1.5 cycles against E5a for each half-chip of delay, so the sidebands
  // of a satellite at an odd phase arrive in antiphase and E5b is subtracted there.
  always_ff @(posedge clk) begin
    if (dump_valid & !dump_word[0]) begin
      held_i <= dump_i;
      held_q <= dump_q;
    end
    if (dump_word[1]) begin
      sum_i <= {held_i[23], held_i} - {dump_i[23], dump_i};
      sum_q <= {held_q[23], held_q} - {dump_q[23], dump_q};
    end else begin
      sum_i <= {held_i[23], held_i} + {dump_i[23], dump_i};
      sum_q <= {held_q[23], held_q} + {dump_q[23], dump_q};
    end
    sum_upper <= dump_word[1];
    sum_lane <= dump_word[LANE_BITS+1:2];
    sum_last <= dump_last;
  end

  // shift and saturate
  always_ff @(posedge clk) begin
    scaled_i <= scale(sum_i, cfg_combine_shift);
    scaled_q <= scale(sum_q, cfg_combine_shift);
    scaled_upper <= sum_upper;
    scaled_lane <= sum_lane;
    scaled_last <= sum_last;
  end

  // pack two phases into a row, {I(2l+1), Q(2l+1), I(2l), Q(2l)}
  always_ff @(posedge clk) begin
    if (scaled_valid & !scaled_upper) begin
      even_phase <= {scaled_i, scaled_q};
    end
  end

  assign issue = scaled_valid & scaled_upper;
  assign issue_wen = issue ? 4'b0001 << block[1:0] : 4'b0000;
  assign issue_addr = {block[6:3], 5'(scaled_lane)};
  assign issue_data = {scaled_i, scaled_q, even_phase};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      scaled_valid <= 1'b0;
      block <= '0;
    end else if (dwell_start) begin
      sum_valid <= 1'b0;
      scaled_valid <= 1'b0;
      block <= '0;
    end else begin
      sum_valid <= dump_take & dump_word[0];
      scaled_valid <= sum_valid;
      if (issue & scaled_last) begin
        block <= block + 1'b1;
      end
    end
  end

  // bank write ports, row B direct and row A through two more stages down the east strip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_b_wen <= '0;
      row_a_stage1_wen <= '0;
      row_a_stage2_wen <= '0;
      row_a_wen <= '0;
      block_written <= 1'b0;
    end else if (dwell_start) begin
      row_b_wen <= '0;
      row_a_stage1_wen <= '0;
      row_a_stage2_wen <= '0;
      row_a_wen <= '0;
      block_written <= 1'b0;
    end else begin
      row_b_wen <= block[2] ? issue_wen : 4'b0000;
      row_a_stage1_wen <= block[2] ? 4'b0000 : issue_wen;
      row_a_stage2_wen <= row_a_stage1_wen;
      row_a_wen <= row_a_stage2_wen;
      block_written <= ((|row_b_wen) & row_b_last) | ((|row_a_wen) & row_a_last);
    end
  end

  always_ff @(posedge clk) begin
    row_b_addr <= issue_addr;
    row_b_data <= issue_data;
    row_b_last <= scaled_last;
    row_a_stage1_addr <= issue_addr;
    row_a_stage1_data <= issue_data;
    row_a_stage1_last <= scaled_last;
    row_a_stage2_addr <= row_a_stage1_addr;
    row_a_stage2_data <= row_a_stage1_data;
    row_a_stage2_last <= row_a_stage1_last;
    row_a_addr <= row_a_stage2_addr;
    row_a_data <= row_a_stage2_data;
    row_a_last <= row_a_stage2_last;
  end

endmodule
