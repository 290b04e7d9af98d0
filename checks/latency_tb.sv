`timescale 1ns/1ps

module latency_tb;

  parameter int LANES = 32;

  localparam int LAST = LANES - 1;
  localparam int LAST_GROUP = LAST / 8;
  localparam logic [15:0] ADDR_CONTROL = 16'h004;
  localparam logic [15:0] ADDR_START_COUNT = 16'h010;
  localparam logic [15:0] ADDR_BLOCK_LEN = 16'h014;
  localparam logic [15:0] ADDR_CODE_START = 16'h018;
  localparam int START_COUNT = 200;
  localparam int MARK_OFFSET = 5;
  localparam logic [15:0] MARK = 16'h1DE3;
  localparam int WATCH_EDGES = 16;
  localparam int TIMEOUT_SAMPLES = 2000;

  real smp_period = 12.2189;
  int  limit = 8;

  logic        smp_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [15:0] trk_sample = '0;
  logic        trk_sample_valid = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [63:0] trk_handoff;
  wire         trk_handoff_valid;
  wire  [15:0] scan_out;

`ifdef LATENCY_NETLIST
  quail_acq dut (
`else
  quail_acq #(.LANES(LANES)) dut (
`endif
    .smp_clk          (smp_clk),
    .smp_rst_n        (smp_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .trk_sample       (trk_sample),
    .trk_sample_valid (trk_sample_valid),
    .trk_handoff      (trk_handoff),
    .trk_handoff_valid(trk_handoff_valid),
    .trk_handoff_ready(1'b1),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // registers that the bench watches: by hierarchy in the RTL, by flop in a netlist, where
  // the operand of a lane is found from its group's registers as the array selects it
  wire [31:0] port_count;
  wire [15:0] port_data;
  wire [2:0]  control_phase;
  wire [31:0] wiped;
  wire [31:0] root;
  wire [7:0]  group_a_i [2];
  wire [7:0]  group_a_q [2];
  wire [7:0]  group_b_i [2];
  wire [7:0]  group_b_q [2];
  wire [1:0]  lane_enable;
  wire [15:0] lane_operand [2];

`ifdef LATENCY_NETLIST
  wire [1:0] group_enable;
  wire [1:0] group_b;
  `include "latency_probes.svh"
  for (genvar j = 0; j < 2; j++) begin : g_watched
    assign lane_enable[j] = group_enable[j];
    assign lane_operand[j] = group_b[j] ? {group_b_i[j], group_b_q[j]} : {group_a_i[j], group_a_q[j]};
  end
`else
  assign port_count = dut.u_track_port.sample_count;
  assign port_data = dut.u_track_port.sample_data;
  assign control_phase = control_phase;
  assign wiped = {dut.u_wipeoff.wipe_a_i, dut.u_wipeoff.wipe_a_q, dut.u_wipeoff.wipe_b_i, dut.u_wipeoff.wipe_b_q};
  assign root = {dut.u_lane_array.sample_root_a_i, dut.u_lane_array.sample_root_a_q,
                 dut.u_lane_array.sample_root_b_i, dut.u_lane_array.sample_root_b_q};
  assign group_a_i[0] = dut.u_lane_array.g_group[0].sample_group_a_i;
  assign group_a_q[0] = dut.u_lane_array.g_group[0].sample_group_a_q;
  assign group_b_i[0] = dut.u_lane_array.g_group[0].sample_group_b_i;
  assign group_b_q[0] = dut.u_lane_array.g_group[0].sample_group_b_q;
  assign group_a_i[1] = dut.u_lane_array.g_group[LAST_GROUP].sample_group_a_i;
  assign group_a_q[1] = dut.u_lane_array.g_group[LAST_GROUP].sample_group_a_q;
  assign group_b_i[1] = dut.u_lane_array.g_group[LAST_GROUP].sample_group_b_i;
  assign group_b_q[1] = dut.u_lane_array.g_group[LAST_GROUP].sample_group_b_q;
  assign lane_enable[0] = dut.u_lane_array.g_group[0].pair_enable;
  assign lane_enable[1] = dut.u_lane_array.g_group[LAST_GROUP].pair_enable;
  assign lane_operand[0] = {dut.u_lane_array.g_lane[0].u_lane.operand_i, dut.u_lane_array.g_lane[0].u_lane.operand_q};
  assign lane_operand[1] = {dut.u_lane_array.g_lane[LAST].u_lane.operand_i,
                            dut.u_lane_array.g_lane[LAST].u_lane.operand_q};
`endif

  initial begin
    void'($value$plusargs("period_ns=%f", smp_period));
    void'($value$plusargs("limit=%d", limit));
    forever #(smp_period / 2) smp_clk = ~smp_clk;
  end

  always #10 reg_clk = ~reg_clk;

  // four-phase register write
  task automatic reg_write32(input logic [15:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    reg_addr = addr;
    reg_wdata = data;
    reg_write = 1'b1;
    reg_req = 1'b1;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // The stream is all zeros but for the marked sample, so every stage that holds a value other
  // than zero holds the mark.
  event mark_sent;
  bit   marking = 1'b0;

  initial begin
    @(posedge smp_rst_n);
    repeat (8) @(negedge smp_clk);
    forever begin
      @(negedge smp_clk);
      trk_sample_valid = 1'b1;
      trk_sample = '0;
      if (marking && port_count == 32'(START_COUNT + MARK_OFFSET)) begin
        trk_sample = MARK;
        marking = 1'b0;
        -> mark_sent;
      end
      @(negedge smp_clk);
      trk_sample_valid = 1'b0;
      trk_sample = '0;
      repeat (2) @(negedge smp_clk);
    end
  end

  // the lane writes its ring on the next edge, with an operand of the mark
  function automatic bit lane_write(input int watched);
    return lane_enable[watched] && (lane_operand[watched] !== '0);
  endfunction

  int port_edge = 0;
  int wipe_edge = 0;
  int root_edge = 0;
  int group_edge = 0;
  int last_group_edge = 0;
  int writes [2];
  int last_write [2];
  string write_edges [2];

  initial begin
    bit pending [2];
    int failed;
    int lanes [2];

    lanes = '{0, LAST};
    repeat (10) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(negedge smp_clk);

    reg_write32(ADDR_BLOCK_LEN, 32'd64);
    reg_write32(ADDR_CODE_START, 32'(LANES));
    reg_write32(ADDR_START_COUNT, 32'(START_COUNT));
    marking = 1'b1;
    reg_write32(ADDR_CONTROL, 32'd1);

    fork
      @(mark_sent);
      begin
        repeat (4 * TIMEOUT_SAMPLES) @(negedge smp_clk);
        $fatal(1, "sample latency: the marked sample was never sent, the dwell is in phase %0d",
               control_phase);
      end
    join_any
    disable fork;
    if (control_phase != 3'd4)
      $fatal(1, "sample latency: the marked sample arrives in phase %0d, not in the record",
             control_phase);

    // Edge n is the n-th rising edge after the mark is driven on the port. A stage holds the mark
    // from the first edge on which it differs from zero.
    foreach (writes[j]) begin
      writes[j] = 0;
      last_write[j] = 0;
      write_edges[j] = "";
      pending[j] = lane_write(j);
    end
    for (int n = 1; n <= WATCH_EDGES; n++) begin
      @(negedge smp_clk);
      if (port_edge == 0 && port_data === MARK) port_edge = n;
      if (wipe_edge == 0 && wiped !== '0)
        wipe_edge = n;
      if (root_edge == 0 && root !== '0)
        root_edge = n;
      if (group_edge == 0 && {group_a_i[0], group_b_i[0], group_a_q[0], group_b_q[0]} !== '0)
        group_edge = n;
      if (last_group_edge == 0 && {group_a_i[1], group_b_i[1], group_a_q[1], group_b_q[1]} !== '0)
        last_group_edge = n;
      foreach (writes[j]) begin
        if (pending[j]) begin
          writes[j]++;
          last_write[j] = n;
          write_edges[j] = {write_edges[j], $sformatf(" %0d", n)};
        end
        pending[j] = lane_write(j);
      end
    end

    $display("edge %2d  port register", port_edge);
    $display("edge %2d  wiped sample", wipe_edge);
    $display("edge %2d  array root", root_edge);
    $display("edge %2d  lane group 0", group_edge);
    $display("edge %2d  lane group %0d", last_group_edge, LAST_GROUP);
    failed = 0;
    if (port_edge != 1) begin
      $display("sample latency: the port register took the mark on edge %0d, not on edge 1", port_edge);
      failed++;
    end
    foreach (writes[j]) begin
      $display("lane %2d  %0d accumulator writes on edges%s, last on edge %0d, limit %0d",
               lanes[j], writes[j], write_edges[j], last_write[j], limit);
      if (writes[j] != 4 || last_write[j] > limit) begin
        $display("sample latency: lane %0d FAILED", lanes[j]);
        failed++;
      end
    end
    $display("sample latency: %0d passed, %0d failed", 3 - failed, failed);
    if (failed != 0) $fatal(1, "sample latency: %0d checks failed", failed);
    $finish;
  end

endmodule
