module acq_track_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic [15:0] trk_sample,
  input  logic        trk_sample_valid,
  input  logic        trk_handoff_ready,
  output logic [63:0] trk_handoff,
  output logic        trk_handoff_valid,

  output logic [15:0] sample_data,
  output logic        sample_strobe,
  output logic [31:0] sample_count,
  output logic        strobe_error,

  input  logic        handoff_load,
  input  logic [63:0] handoff_word,
  input  logic        handoff_withdraw,
  output logic        handoff_taken
);

  logic       sample_valid;
  logic [1:0] holdoff;
  logic       handoff_hold;

  // port registers, edge 1
  always_ff @(posedge clk) begin
    sample_data <= trk_sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= trk_sample_valid;
    end
  end

  // strobe spacing and port count
  assign sample_strobe = sample_valid & (holdoff == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 2'd0;
      strobe_error <= 1'b0;
      sample_count <= '0;
    end else begin
      strobe_error <= sample_valid & (holdoff != 2'd0);
      if (sample_strobe) begin
        holdoff <= 2'd3;
        sample_count <= sample_count + 1'b1;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 1'b1;
      end
    end
  end

  // handoff word
  // trk_handoff_ready arrives late from the tracking bank and is kept to the last gate before the
  // valid flop.
  assign handoff_hold = trk_handoff_valid & !handoff_load & !handoff_withdraw;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      trk_handoff_valid <= 1'b0;
      trk_handoff <= '0;
    end else begin
      trk_handoff_valid <= handoff_load | (handoff_hold & !trk_handoff_ready);
      if (handoff_load) begin
        trk_handoff <= handoff_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_taken <= 1'b0;
    end else begin
      handoff_taken <= trk_handoff_valid & trk_handoff_ready;
    end
  end

endmodule
