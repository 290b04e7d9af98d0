module acq_lane (
  input  logic        delay_clk,
  input  logic        ring_clk,
  input  logic        shadow_clk,

  input  logic        pair_first,
  input  logic        pair_b,
  input  logic        pair_upper,
  input  logic        capture,
  input  logic [7:0]  operand_i,
  input  logic [7:0]  operand_q,

  input  logic        replica_in_a,
  input  logic        replica_in_b,
  output logic        replica_out_a,
  output logic        replica_out_b,

  input  logic [23:0] shadow_in_i,
  input  logic [23:0] shadow_in_q,
  output logic [23:0] shadow_out_i,
  output logic [23:0] shadow_out_q
);

  logic [1:0]  tap_a;
  logic [1:0]  tap_b;
  logic        chip;
  logic [23:0] addend_i;
  logic [23:0] addend_q;
  logic [23:0] base_i;
  logic [23:0] base_q;
  logic [23:0] sum_i;
  logic [23:0] sum_q;
  logic [23:0] ring_i [4];
  logic [23:0] ring_q [4];
  logic [23:0] shadow_i [4];
  logic [23:0] shadow_q [4];

  // code taps 2l and 2l+1
  always_ff @(posedge delay_clk) begin
    tap_a <= {tap_a[0], replica_in_a};
    tap_b <= {tap_b[0], replica_in_b};
  end

  assign replica_out_a = tap_a[1];
  assign replica_out_b = tap_b[1];

  // add or subtract the wiped sample
  always_comb begin
    if (pair_b) begin
      chip = pair_upper ? tap_b[1] : tap_b[0];
    end else begin
      chip = pair_upper ? tap_a[1] : tap_a[0];
    end
  end

  assign addend_i = {{16{operand_i[7] ^ chip}}, operand_i ^ {8{chip}}};
  assign addend_q = {{16{operand_q[7] ^ chip}}, operand_q ^ {8{chip}}};
  assign base_i = pair_first ? '0 : ring_i[0];
  assign base_q = pair_first ? '0 : ring_q[0];
  assign sum_i = base_i + addend_i + {23'd0, chip};
  assign sum_q = base_q + addend_q + {23'd0, chip};

  // accumulator ring, on its group's gated clock
  always_ff @(posedge ring_clk) begin
    ring_i[0] <= ring_i[1];
    ring_i[1] <= ring_i[2];
    ring_i[2] <= ring_i[3];
    ring_i[3] <= sum_i;
    ring_q[0] <= ring_q[1];
    ring_q[1] <= ring_q[2];
    ring_q[2] <= ring_q[3];
    ring_q[3] <= sum_q;
  end

  // shadow ring and dump chain
  // The shadow takes the four sums of a block's last sample as they are written, instead of a
  // parallel copy of the ring, so that it needs a multiplexer only at its input.
  always_ff @(posedge shadow_clk) begin
    shadow_i[0] <= shadow_i[1];
    shadow_i[1] <= shadow_i[2];
    shadow_i[2] <= shadow_i[3];
    shadow_i[3] <= capture ? sum_i : shadow_in_i;
    shadow_q[0] <= shadow_q[1];
    shadow_q[1] <= shadow_q[2];
    shadow_q[2] <= shadow_q[3];
    shadow_q[3] <= capture ? sum_q : shadow_in_q;
  end

  assign shadow_out_i = shadow_i[0];
  assign shadow_out_q = shadow_q[0];

endmodule
