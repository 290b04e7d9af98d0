module acq_peak #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             search_start,
  input  logic             search_end,
  input  logic             bin_valid,
  input  logic [6:0]       bin_index,
  input  logic [15:0]      bin_i,
  input  logic [15:0]      bin_q,
  input  logic [1:0]       bin_hyp,
  input  logic [5:0]       bin_phase,
  input  logic [31:0]      cfg_start_count,
  input  logic [13:0]      cfg_start_chip,
  output logic             peak_done,
  output logic [3:0][15:0] best_mag,
  output logic [3:0][14:0] best_cell,
  output logic [15:0]      noise_floor,
  output logic [7:0]       metric,
  output logic [63:0]      handoff_word
);

  localparam logic [15:0] CELL_COUNT_DIVISOR = 16'(768 * LANES);
  localparam logic [15:0] CODE_PHASES = 16'd20460;

  // absolute values
  logic        absolute_valid;
  logic [15:0] absolute_i;
  logic [15:0] absolute_q;
  logic [14:0] absolute_cell;

  always_ff @(posedge clk) begin
    absolute_i <= bin_i[15] ? 16'd0 - bin_i : bin_i;
    absolute_q <= bin_q[15] ? 16'd0 - bin_q : bin_q;
    absolute_cell <= {bin_hyp, bin_phase, bin_index};
  end

  // magnitude estimate
  logic        magnitude_valid;
  logic [15:0] magnitude;
  logic [14:0] magnitude_cell;

  always_ff @(posedge clk) begin
    if (absolute_i > absolute_q)
      magnitude <= absolute_i + (absolute_q >> 1);
    else
      magnitude <= absolute_q + (absolute_i >> 1);
    magnitude_cell <= absolute_cell;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else if (search_start) begin
      absolute_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      absolute_valid <= bin_valid;
      magnitude_valid <= absolute_valid;
    end
  end

  // best four cells
  // the list is kept sorted, and the entries that the new cell outranks
  // shift down by one from the first of them
  logic [3:0] entry_full;
  logic [3:0] ranks_above;

  for (genvar entry = 0; entry < 4; entry++) begin : g_rank
    assign ranks_above[entry] = !entry_full[entry]
                                || ({magnitude, ~magnitude_cell} > {best_mag[entry], ~best_cell[entry]});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full <= '0;
      best_mag <= '0;
      best_cell <= '0;
    end else if (search_start) begin
      entry_full <= '0;
      best_mag <= '0;
      best_cell <= '0;
    end else if (magnitude_valid) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (ranks_above[entry]) begin
          if (entry > 0 && ranks_above[entry - 1]) begin
            entry_full[entry] <= entry_full[entry - 1];
            best_mag[entry] <= best_mag[entry - 1];
            best_cell[entry] <= best_cell[entry - 1];
          end else begin
            entry_full[entry] <= 1'b1;
            best_mag[entry] <= magnitude;
            best_cell[entry] <= magnitude_cell;
          end
        end
      end
    end
  end

  // magnitude sum
  logic [31:0] magnitude_sum;

  always_ff @(posedge clk) begin
    if (search_start)
      magnitude_sum <= '0;
    else if (magnitude_valid)
      magnitude_sum <= magnitude_sum + 32'(magnitude);
  end

  // sequencing
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_FLOOR,
    STATE_FLOOR_RESULT,
    STATE_METRIC,
    STATE_HANDOFF
  } state_t;

  state_t     state;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= '0;
    end else if (search_start) begin
      state <= STATE_IDLE;
      step <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (search_end)
            state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (!absolute_valid && !magnitude_valid)
            state <= STATE_FLOOR;
        end
        STATE_FLOOR: begin
          step <= step + 5'd1;
          if (step == 5'd31)
            state <= STATE_FLOOR_RESULT;
        end
        STATE_FLOOR_RESULT: begin
          state <= STATE_METRIC;
        end
        STATE_METRIC: begin
          step <= step + 5'd1;
          if (step == 5'd31)
            state <= STATE_HANDOFF;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // restoring divider
  logic [31:0] quotient;
  logic [15:0] remainder;
  logic [15:0] divisor;
  logic [16:0] trial;
  logic        trial_fits;
  logic [15:0] trial_difference;

  assign trial = {remainder, quotient[31]};
  assign trial_fits = trial >= {1'b0, divisor};
  assign trial_difference = trial[15:0] - divisor;

  always_ff @(posedge clk) begin
    case (state)
      STATE_DRAIN: begin
        quotient <= magnitude_sum;
        remainder <= '0;
        divisor <= CELL_COUNT_DIVISOR;
      end
      STATE_FLOOR_RESULT: begin
        quotient <= {12'd0, best_mag[0], 4'd0};
        remainder <= '0;
        divisor <= quotient[15:0];
      end
      STATE_FLOOR, STATE_METRIC: begin
        if (trial_fits) begin
          remainder <= trial_difference;
          quotient <= {quotient[30:0], 1'b1};
        end else begin
          remainder <= trial[15:0];
          quotient <= {quotient[30:0], 1'b0};
        end
      end
      default: ;
    endcase
  end

  // results
  // a zero noise floor needs no case of its own, since every trial
  // subtraction then succeeds and the metric saturates at 255
  logic [7:0]  metric_value;
  logic [15:0] phase_difference;
  logic [14:0] code_phase;

  assign metric_value = (quotient[31:8] != '0) ? 8'd255 : quotient[7:0];
  assign phase_difference = {1'b0, cfg_start_chip, 1'b0} - {10'd0, best_cell[0][12:7]};
  assign code_phase = phase_difference[15] ? 15'(phase_difference + CODE_PHASES) : phase_difference[14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_floor <= '0;
      metric <= '0;
      handoff_word <= '0;
      peak_done <= 1'b0;
    end else if (search_start) begin
      noise_floor <= '0;
      metric <= '0;
      handoff_word <= '0;
      peak_done <= 1'b0;
    end else begin
      peak_done <= 1'b0;
      if (state == STATE_FLOOR_RESULT)
        noise_floor <= quotient[15:0];
      if (state == STATE_HANDOFF) begin
        metric <= metric_value;
        handoff_word <= {cfg_start_count, code_phase, best_cell[0][6:0], best_cell[0][14:13], metric_value};
        peak_done <= 1'b1;
      end
    end
  end

endmodule
