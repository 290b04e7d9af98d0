module acq_fft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             search_start,
  input  logic             load_valid,
  input  logic [6:0]       load_index,
  input  logic [31:0]      load_data,
  input  logic             load_last,
  input  logic [1:0]       load_hyp,
  input  logic [5:0]       load_phase,
  output logic             load_ready,
  output logic [1:0]       buf_wen,
  output logic [1:0][7:0]  buf_waddr,
  output logic [1:0][31:0] buf_wdata,
  output logic [1:0]       buf_ren,
  output logic [1:0][7:0]  buf_raddr,
  input  logic [1:0][31:0] buf_rdata,
  output logic             bin_valid,
  output logic [6:0]       bin_index,
  output logic [15:0]      bin_i,
  output logic [15:0]      bin_q,
  output logic [1:0]       bin_hyp,
  output logic [5:0]       bin_phase,
  output logic             fft_idle
);

  // slot {butterfly, 0} reads the upper word and {butterfly, 1} the lower one,
  // at the position that has this bit inserted above the span bits
  function automatic logic [6:0] position(input logic [2:0] stage, input logic [6:0] slot);
    case (stage)
      3'd0: position = {slot[0], slot[6:1]};
      3'd1: position = {slot[6], slot[0], slot[5:1]};
      3'd2: position = {slot[6:5], slot[0], slot[4:1]};
      3'd3: position = {slot[6:4], slot[0], slot[3:1]};
      3'd4: position = {slot[6:3], slot[0], slot[2:1]};
      3'd5: position = {slot[6:2], slot[0], slot[1]};
      default: position = slot;
    endcase
  endfunction

  // buffer ping-pong
  logic       load_buffer;
  logic       loading;
  logic [1:0] loaded;
  logic [1:0] buffer_hyp [2];
  logic [5:0] buffer_phase [2];
  logic       transform_buffer;
  logic       transform_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_buffer <= 1'b0;
      loading <= 1'b0;
      loaded <= '0;
    end else if (search_start) begin
      load_buffer <= 1'b0;
      loading <= 1'b0;
      loaded <= '0;
    end else begin
      if (load_valid)
        loading <= !load_last;
      if (transform_end)
        loaded[transform_buffer] <= 1'b0;
      if (load_valid && load_last) begin
        loaded[load_buffer] <= 1'b1;
        load_buffer <= !load_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid && load_last) begin
      buffer_hyp[load_buffer] <= load_hyp;
      buffer_phase[load_buffer] <= load_phase;
    end
  end

  assign load_ready = !loaded[load_buffer];

  // load writes
  // registered once because the load stream comes from the hub on a long bus
  logic        fill_valid;
  logic        fill_buffer;
  logic [6:0]  fill_index;
  logic [31:0] fill_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else if (search_start)
      fill_valid <= 1'b0;
    else
      fill_valid <= load_valid;
  end

  always_ff @(posedge clk) begin
    fill_buffer <= load_buffer;
    fill_index <= load_index;
    fill_data <= load_data;
  end

  // engine sequencing
  logic       busy;
  logic [2:0] stage;
  logic       read_active;
  logic [6:0] read_slot;
  logic       write_valid;
  logic       write_last;
  logic       last_stage;

  assign last_stage = (stage == 3'd6);
  assign transform_end = write_last && last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      transform_buffer <= 1'b0;
      stage <= '0;
      read_active <= 1'b0;
      read_slot <= '0;
    end else if (search_start) begin
      busy <= 1'b0;
      transform_buffer <= 1'b0;
      stage <= '0;
      read_active <= 1'b0;
      read_slot <= '0;
    end else begin
      if (!busy && loaded[transform_buffer]) begin
        busy <= 1'b1;
        stage <= '0;
        read_active <= 1'b1;
      end

      if (read_active) begin
        read_slot <= read_slot + 7'd1;
        if (read_slot == 7'd127)
          read_active <= 1'b0;
      end

      // the next stage reads from the cycle after the last write reaches the
      // macro, which then returns the new word
      if (write_last) begin
        if (last_stage) begin
          busy <= 1'b0;
          transform_buffer <= !transform_buffer;
        end else begin
          stage <= stage + 3'd1;
          read_active <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      bin_hyp <= buffer_hyp[transform_buffer];
      bin_phase <= buffer_phase[transform_buffer];
    end
  end

  // buffer ports
  logic [6:0]  read_position;
  logic [6:0]  write_position;
  logic [31:0] write_word;

  assign read_position = position(stage, read_slot);

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_port
    logic engine_owned;

    assign engine_owned = busy && (transform_buffer == buffer[0]);
    assign buf_ren[buffer] = read_active && (transform_buffer == buffer[0]);
    assign buf_raddr[buffer] = {1'b0, read_position};
    assign buf_wen[buffer] = engine_owned ? write_valid : (fill_valid && (fill_buffer == buffer[0]));
    assign buf_waddr[buffer] = engine_owned ? {1'b0, write_position} : {1'b0, fill_index};
    assign buf_wdata[buffer] = engine_owned ? write_word : fill_data;
  end

  // slot tags along the pipeline
  logic       issued_valid;
  logic [6:0] issued_slot;
  logic       data_valid;
  logic [6:0] data_slot;
  logic       butterfly_valid;
  logic [6:0] butterfly_slot;
  logic       multiply_valid;
  logic [6:0] multiply_slot;
  logic       partial_valid;
  logic [6:0] partial_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      data_valid <= 1'b0;
      butterfly_valid <= 1'b0;
      multiply_valid <= 1'b0;
      partial_valid <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      bin_valid <= 1'b0;
    end else if (search_start) begin
      issued_valid <= 1'b0;
      data_valid <= 1'b0;
      butterfly_valid <= 1'b0;
      multiply_valid <= 1'b0;
      partial_valid <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      issued_valid <= read_active;
      data_valid <= issued_valid;
      butterfly_valid <= data_valid;
      multiply_valid <= butterfly_valid;
      partial_valid <= multiply_valid;
      write_valid <= partial_valid && !last_stage;
      write_last <= partial_valid && (partial_slot == 7'd127);
      bin_valid <= partial_valid && last_stage;
    end
  end

  always_ff @(posedge clk) begin
    issued_slot <= read_slot;
    data_slot <= issued_slot;
    butterfly_slot <= data_slot;
    multiply_slot <= butterfly_slot;
    partial_slot <= multiply_slot;
  end

  // read data
  logic [31:0] data_word;
  logic [31:0] upper_word;

  always_ff @(posedge clk) begin
    data_word <= buf_rdata[transform_buffer];
    upper_word <= data_word;
  end

  // sum and difference
  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;
  logic [15:0]        half_sum_i;
  logic [15:0]        half_sum_q;
  logic               unused_sum_i;
  logic               unused_sum_q;
  logic [31:0]        sum_word;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  assign upper_i = upper_word[31:16];
  assign upper_q = upper_word[15:0];
  assign lower_i = data_word[31:16];
  assign lower_q = data_word[15:0];
  assign {half_sum_i, unused_sum_i} = upper_i + lower_i;
  assign {half_sum_q, unused_sum_q} = upper_q + lower_q;

  always_ff @(posedge clk) begin
    if (data_slot[0]) begin
      sum_word <= {half_sum_i, half_sum_q};
      difference_i <= upper_i - lower_i;
      difference_q <= upper_q - lower_q;
    end
  end

  // twiddle table
  logic [5:0]  twiddle_index;
  logic [31:0] twiddle_entry;

  assign twiddle_index = data_slot[6:1] << stage;

  always_comb begin
    case (twiddle_index)
      6'd0: twiddle_entry = {16'sd16384, 16'sd0};
      6'd1: twiddle_entry = {16'sd16364, -16'sd804};
      6'd2: twiddle_entry = {16'sd16305, -16'sd1606};
      6'd3: twiddle_entry = {16'sd16207, -16'sd2404};
      6'd4: twiddle_entry = {16'sd16069, -16'sd3196};
      6'd5: twiddle_entry = {16'sd15893, -16'sd3981};
      6'd6: twiddle_entry = {16'sd15679, -16'sd4756};
      6'd7: twiddle_entry = {16'sd15426, -16'sd5520};
      6'd8: twiddle_entry = {16'sd15137, -16'sd6270};
      6'd9: twiddle_entry = {16'sd14811, -16'sd7005};
      6'd10: twiddle_entry = {16'sd14449, -16'sd7723};
      6'd11: twiddle_entry = {16'sd14053, -16'sd8423};
      6'd12: twiddle_entry = {16'sd13623, -16'sd9102};
      6'd13: twiddle_entry = {16'sd13160, -16'sd9760};
      6'd14: twiddle_entry = {16'sd12665, -16'sd10394};
      6'd15: twiddle_entry = {16'sd12140, -16'sd11003};
      6'd16: twiddle_entry = {16'sd11585, -16'sd11585};
      6'd17: twiddle_entry = {16'sd11003, -16'sd12140};
      6'd18: twiddle_entry = {16'sd10394, -16'sd12665};
      6'd19: twiddle_entry = {16'sd9760, -16'sd13160};
      6'd20: twiddle_entry = {16'sd9102, -16'sd13623};
      6'd21: twiddle_entry = {16'sd8423, -16'sd14053};
      6'd22: twiddle_entry = {16'sd7723, -16'sd14449};
      6'd23: twiddle_entry = {16'sd7005, -16'sd14811};
      6'd24: twiddle_entry = {16'sd6270, -16'sd15137};
      6'd25: twiddle_entry = {16'sd5520, -16'sd15426};
      6'd26: twiddle_entry = {16'sd4756, -16'sd15679};
      6'd27: twiddle_entry = {16'sd3981, -16'sd15893};
      6'd28: twiddle_entry = {16'sd3196, -16'sd16069};
      6'd29: twiddle_entry = {16'sd2404, -16'sd16207};
      6'd30: twiddle_entry = {16'sd1606, -16'sd16305};
      6'd31: twiddle_entry = {16'sd804, -16'sd16364};
      6'd32: twiddle_entry = {16'sd0, -16'sd16384};
      6'd33: twiddle_entry = {-16'sd804, -16'sd16364};
      6'd34: twiddle_entry = {-16'sd1606, -16'sd16305};
      6'd35: twiddle_entry = {-16'sd2404, -16'sd16207};
      6'd36: twiddle_entry = {-16'sd3196, -16'sd16069};
      6'd37: twiddle_entry = {-16'sd3981, -16'sd15893};
      6'd38: twiddle_entry = {-16'sd4756, -16'sd15679};
      6'd39: twiddle_entry = {-16'sd5520, -16'sd15426};
      6'd40: twiddle_entry = {-16'sd6270, -16'sd15137};
      6'd41: twiddle_entry = {-16'sd7005, -16'sd14811};
      6'd42: twiddle_entry = {-16'sd7723, -16'sd14449};
      6'd43: twiddle_entry = {-16'sd8423, -16'sd14053};
      6'd44: twiddle_entry = {-16'sd9102, -16'sd13623};
      6'd45: twiddle_entry = {-16'sd9760, -16'sd13160};
      6'd46: twiddle_entry = {-16'sd10394, -16'sd12665};
      6'd47: twiddle_entry = {-16'sd11003, -16'sd12140};
      6'd48: twiddle_entry = {-16'sd11585, -16'sd11585};
      6'd49: twiddle_entry = {-16'sd12140, -16'sd11003};
      6'd50: twiddle_entry = {-16'sd12665, -16'sd10394};
      6'd51: twiddle_entry = {-16'sd13160, -16'sd9760};
      6'd52: twiddle_entry = {-16'sd13623, -16'sd9102};
      6'd53: twiddle_entry = {-16'sd14053, -16'sd8423};
      6'd54: twiddle_entry = {-16'sd14449, -16'sd7723};
      6'd55: twiddle_entry = {-16'sd14811, -16'sd7005};
      6'd56: twiddle_entry = {-16'sd15137, -16'sd6270};
      6'd57: twiddle_entry = {-16'sd15426, -16'sd5520};
      6'd58: twiddle_entry = {-16'sd15679, -16'sd4756};
      6'd59: twiddle_entry = {-16'sd15893, -16'sd3981};
      6'd60: twiddle_entry = {-16'sd16069, -16'sd3196};
      6'd61: twiddle_entry = {-16'sd16207, -16'sd2404};
      6'd62: twiddle_entry = {-16'sd16305, -16'sd1606};
      6'd63: twiddle_entry = {-16'sd16364, -16'sd804};
      default: twiddle_entry = '0;
    endcase
  end

  // twiddle products
  // two multipliers take the real part (dI wI, dQ wQ) in the butterfly's
  // first cycle and the imaginary part (dI wQ, dQ wI) in its second. each is
  // split at twiddle bit 8 and summed a cycle later, and the factors swap in
  // their registers to keep a mux off the product path
  logic [15:0]        factor_i;
  logic [15:0]        factor_q;
  logic signed [7:0]  factor_i_high;
  logic signed [8:0]  factor_i_low;
  logic signed [7:0]  factor_q_high;
  logic signed [8:0]  factor_q_low;
  logic signed [22:0] partial_i_high;
  logic signed [25:0] partial_i_low;
  logic signed [22:0] partial_q_high;
  logic signed [25:0] partial_q_low;

  always_ff @(posedge clk) begin
    if (data_slot[0]) begin
      factor_i <= twiddle_entry[31:16];
      factor_q <= twiddle_entry[15:0];
    end else begin
      factor_i <= factor_q;
      factor_q <= factor_i;
    end
  end

  assign factor_i_high = factor_i[15:8];
  assign factor_i_low = {1'b0, factor_i[7:0]};
  assign factor_q_high = factor_q[15:8];
  assign factor_q_low = {1'b0, factor_q[7:0]};

  always_ff @(posedge clk) begin
    partial_i_high <= difference_i * factor_i_high;
    partial_i_low <= difference_i * factor_i_low;
    partial_q_high <= difference_q * factor_q_high;
    partial_q_low <= difference_q * factor_q_low;
  end

  // product sums, kept to bits 30:15
  logic [30:0] product_i;
  logic [30:0] product_q;
  logic [15:0] product;
  logic [14:0] unused_product;
  logic [15:0] real_part;

  assign product_i = {partial_i_high, 8'd0} + 31'(partial_i_low);
  assign product_q = {partial_q_high, 8'd0} + 31'(partial_q_low);
  assign {product, unused_product} = partial_slot[0] ? product_i + product_q : product_i - product_q;

  always_ff @(posedge clk) begin
    if (!partial_slot[0])
      real_part <= product;
  end

  // results
  always_ff @(posedge clk) begin
    write_position <= position(stage, partial_slot);
    if (partial_slot[0])
      write_word <= {real_part, product};
    else
      write_word <= sum_word;
  end

  assign bin_index = {write_position[0], write_position[1], write_position[2], write_position[3],
                      write_position[4], write_position[5], write_position[6]};
  assign bin_i = write_word[31:16];
  assign bin_q = write_word[15:0];

  // a transform holds its buffer loaded until its last bin has left
  assign fft_idle = !loading && (loaded == 2'b00);

endmodule
