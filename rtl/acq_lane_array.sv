module acq_lane_array #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lane_valid,
  input  logic        lane_record,
  input  logic        lane_first,
  input  logic        lane_last,
  input  logic [7:0]  wipe_a_i,
  input  logic [7:0]  wipe_a_q,
  input  logic [7:0]  wipe_b_i,
  input  logic [7:0]  wipe_b_q,
  input  logic        replica_a,
  input  logic        replica_b,

  output logic        dump_valid,
  output logic [23:0] dump_i,
  output logic [23:0] dump_q,
  output logic        dump_last
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (LANES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int WORDS = 4 * LANES;
  localparam int WORD_BITS = $clog2(WORDS);

  // array root, edge 3
  logic       sample_root_valid;
  logic       sample_root_record;
  logic       sample_root_first;
  logic       sample_root_last;
  logic [7:0] sample_root_a_i;
  logic [7:0] sample_root_a_q;
  logic [7:0] sample_root_b_i;
  logic [7:0] sample_root_b_q;
  logic       sample_root_replica_a;
  logic       sample_root_replica_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_root_valid <= 1'b0;
      sample_root_record <= 1'b0;
      sample_root_first <= 1'b0;
      sample_root_last <= 1'b0;
    end else begin
      sample_root_valid <= lane_valid;
      sample_root_record <= lane_valid & lane_record;
      sample_root_first <= lane_first;
      sample_root_last <= lane_last;
    end
  end

  // The wiped samples and replica bits hold for at least four cycles after each sample, so the
  // broadcast stages copy them every cycle without an enable.
  always_ff @(posedge clk) begin
    sample_root_a_i <= wipe_a_i;
    sample_root_a_q <= wipe_a_q;
    sample_root_b_i <= wipe_b_i;
    sample_root_b_q <= wipe_b_q;
    sample_root_replica_a <= replica_a;
    sample_root_replica_b <= replica_b;
  end

  // drain of the shadow chain
  logic                 drain_start;
  logic [WORD_BITS-1:0] drain_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_last <= 1'b0;
      drain_word <= '0;
    end else if (drain_start) begin
      dump_valid <= 1'b1;
      dump_last <= 1'b0;
      drain_word <= '0;
    end else if (dump_valid) begin
      dump_valid <= !dump_last;
      dump_last <= drain_word == WORD_BITS'(WORDS - 2);
      drain_word <= drain_word + 1'b1;
    end
  end

  // lane groups, edge 4
  logic [GROUPS-1:0]       group_delay_clk;
  logic [GROUPS-1:0]       group_shadow_clk;
  logic [GROUPS-1:0]       group_ring_clk;
  logic [GROUPS-1:0]       group_pair_first;
  logic [GROUPS-1:0]       group_pair_b;
  logic [GROUPS-1:0]       group_pair_upper;
  logic [GROUPS-1:0]       group_capture;
  logic [GROUPS-1:0][7:0]  group_operand_i;
  logic [GROUPS-1:0][7:0]  group_operand_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic       sample_group_record;
    logic       sample_group_first;
    logic [7:0] sample_group_a_i;
    logic [7:0] sample_group_a_q;
    logic [7:0] sample_group_b_i;
    logic [7:0] sample_group_b_q;
    logic [2:1] pair_step;
    logic       pair_enable;
    logic       pair_b;
    logic       pair_upper;
    logic       capture;
    logic       pair_continue;

    // pair schedule (2l,a), (2l,b), (2l+1,a), (2l+1,b)
    // The pair controls come straight from registers because each one drives up to 1,536 lane
    // flops.
    assign pair_continue = sample_group_record | (|pair_step);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_group_record <= 1'b0;
        pair_step <= '0;
        pair_enable <= 1'b0;
        pair_b <= 1'b0;
        pair_upper <= 1'b0;
        capture <= 1'b0;
      end else begin
        sample_group_record <= sample_root_record;
        pair_step <= {pair_step[1], sample_group_record};
        pair_enable <= sample_root_record | pair_continue;
        pair_b <= sample_group_record | pair_step[2];
        pair_upper <= |pair_step;
        capture <= (sample_root_record & sample_root_last) | (capture & pair_continue);
      end
    end

    always_ff @(posedge clk) begin
      sample_group_a_i <= sample_root_a_i;
      sample_group_a_q <= sample_root_a_q;
      sample_group_b_i <= sample_root_b_i;
      sample_group_b_q <= sample_root_b_q;
      if (sample_root_valid) begin
        sample_group_first <= sample_root_first;
      end
    end

    assign group_pair_first[g] = sample_group_first;
    assign group_pair_b[g] = pair_b;
    assign group_pair_upper[g] = pair_upper;
    assign group_capture[g] = capture;
    assign group_operand_i[g] = pair_b ? sample_group_b_i : sample_group_a_i;
    assign group_operand_q[g] = pair_b ? sample_group_b_q : sample_group_a_q;

    acq_clock_gate u_delay_gate (
      .clk    (clk),
      .enable (sample_root_valid),
      .scan_en(scan_en),
      .gclk   (group_delay_clk[g])
    );

    // The ring runs only while its group adds a pair: its gate latches the registered enable in
    // the low phase, so the ring takes the same edges that an enable on every flop gave it.
    acq_clock_gate u_ring_gate (
      .clk    (clk),
      .enable (pair_enable),
      .scan_en(scan_en),
      .gclk   (group_ring_clk[g])
    );

    acq_clock_gate u_shadow_gate (
      .clk    (clk),
      .enable (capture | dump_valid),
      .scan_en(scan_en),
      .gclk   (group_shadow_clk[g])
    );

    // every group captures on the same edges, so group 0 starts the drain after the fourth pair
    if (g == 0) begin : g_drain
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          drain_start <= 1'b0;
        end else begin
          drain_start <= capture & pair_step[2];
        end
      end
    end
  end

  // lanes along the U-shaped path, lane 0 at the east end
  logic [LANES-1:0]      replica_chain_a;
  logic [LANES-1:0]      replica_chain_b;
  logic [LANES:0][23:0]  shadow_chain_i;
  logic [LANES:0][23:0]  shadow_chain_q;

  assign replica_chain_a[0] = sample_root_replica_a;
  assign replica_chain_b[0] = sample_root_replica_b;
  assign shadow_chain_i[LANES] = '0;
  assign shadow_chain_q[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int G = l / GROUP_SIZE;
    logic replica_out_a;
    logic replica_out_b;

    // the last lane holds the final taps, which feed no further lane
    if (l < LANES - 1) begin : g_link
      assign replica_chain_a[l+1] = replica_out_a;
      assign replica_chain_b[l+1] = replica_out_b;
    end

    acq_lane u_lane (
      .delay_clk    (group_delay_clk[G]),
      .ring_clk     (group_ring_clk[G]),
      .shadow_clk   (group_shadow_clk[G]),
      .pair_first   (group_pair_first[G]),
      .pair_b       (group_pair_b[G]),
      .pair_upper   (group_pair_upper[G]),
      .capture      (group_capture[G]),
      .operand_i    (group_operand_i[G]),
      .operand_q    (group_operand_q[G]),
      .replica_in_a (replica_chain_a[l]),
      .replica_in_b (replica_chain_b[l]),
      .replica_out_a(replica_out_a),
      .replica_out_b(replica_out_b),
      .shadow_in_i  (shadow_chain_i[l+1]),
      .shadow_in_q  (shadow_chain_q[l+1]),
      .shadow_out_i (shadow_chain_i[l]),
      .shadow_out_q (shadow_chain_q[l])
    );
  end

  assign dump_i = shadow_chain_i[0];
  assign dump_q = shadow_chain_q[0];

endmodule
