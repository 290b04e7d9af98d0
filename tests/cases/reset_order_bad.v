// check-reset-order must fail here: the sample domain keeps the old synchronizer, whose clear reaches a port register's D pin and another flop's RESET_B
module quail_acq (smp_clk, smp_rst_n, reg_clk, reg_rst_n, scan_mode, trk_handoff_ready,
    trk_handoff_valid, reg_req, reg_ack);
  input smp_clk;
  input smp_rst_n;
  input reg_clk;
  input reg_rst_n;
  input scan_mode;
  input trk_handoff_ready;
  output trk_handoff_valid;
  input reg_req;
  output reg_ack;

  wire one;
  wire smp_first;
  wire smp_second;
  wire smp_rst_sync_n;
  wire smp_rst_buffered;
  wire handoff_next;
  wire handoff_taken;
  wire reg_first;
  wire reg_second;
  wire reg_port_stage;
  wire reg_logic_stage;
  wire reg_both_stages;
  wire reg_port_rst_n;
  wire reg_rst_sync_n;
  wire reg_rst_buffered;
  wire ack_next;
  wire register_alive;

  sky130_fd_sc_hd__conb_1 tie (.HI(one));

  // sample domain, old synchronizer
  sky130_fd_sc_hd__dfrtp_1 \u_smp_reset_sync.first_stage$_DFF_PN0_  (.CLK(smp_clk), .D(one),
    .RESET_B(smp_rst_n), .Q(smp_first));
  sky130_fd_sc_hd__dfrtp_1 \u_smp_reset_sync.second_stage$_DFF_PN0_  (.CLK(smp_clk), .D(smp_first),
    .RESET_B(smp_rst_n), .Q(smp_second));
  sky130_fd_sc_hd__mux2_1 smp_bypass (.A0(smp_second), .A1(smp_rst_n), .S(scan_mode), .X(smp_rst_sync_n));
  sky130_fd_sc_hd__and2_1 \u_track_port.handoff_clear  (.A(smp_rst_sync_n), .B(trk_handoff_ready),
    .X(handoff_next));
  sky130_fd_sc_hd__dfxtp_1 \u_track_port.trk_handoff_valid$_DFF_P_  (.CLK(smp_clk), .D(handoff_next),
    .Q(trk_handoff_valid));
  sky130_fd_sc_hd__buf_2 smp_rst_buffer (.A(smp_rst_sync_n), .X(smp_rst_buffered));
  sky130_fd_sc_hd__dfrtp_1 \u_track_port.handoff_taken$_DFF_PN0_  (.CLK(smp_clk), .D(trk_handoff_ready),
    .RESET_B(smp_rst_buffered), .Q(handoff_taken));

  // register domain, re-timed synchronizer
  sky130_fd_sc_hd__dfrtp_1 \u_reg_reset_sync.first_stage$_DFF_PN0_  (.CLK(reg_clk), .D(one),
    .RESET_B(reg_rst_n), .Q(reg_first));
  sky130_fd_sc_hd__dfrtp_1 \u_reg_reset_sync.second_stage$_DFF_PN0_  (.CLK(reg_clk), .D(reg_first),
    .RESET_B(reg_rst_n), .Q(reg_second));
  sky130_fd_sc_hd__dfxtp_1 \u_reg_reset_sync.port_stage$_DFF_P_  (.CLK(reg_clk), .D(reg_second),
    .Q(reg_port_stage));
  sky130_fd_sc_hd__dfxtp_1 \u_reg_reset_sync.logic_stage$_DFF_P_  (.CLK(reg_clk), .D(reg_port_stage),
    .Q(reg_logic_stage));
  sky130_fd_sc_hd__and2_1 reg_stages (.A(reg_port_stage), .B(reg_logic_stage), .X(reg_both_stages));
  sky130_fd_sc_hd__mux2_1 reg_port_bypass (.A0(reg_both_stages), .A1(reg_rst_n), .S(scan_mode),
    .X(reg_port_rst_n));
  sky130_fd_sc_hd__mux2_1 reg_logic_bypass (.A0(reg_logic_stage), .A1(reg_rst_n), .S(scan_mode),
    .X(reg_rst_sync_n));
  sky130_fd_sc_hd__and2_1 \u_reg_port.ack_clear  (.A(reg_port_rst_n), .B(reg_req), .X(ack_next));
  sky130_fd_sc_hd__dfxtp_1 \u_reg_port.reg_ack$_DFF_P_  (.CLK(reg_clk), .D(ack_next), .Q(reg_ack));
  sky130_fd_sc_hd__buf_2 reg_rst_buffer (.A(reg_rst_sync_n), .X(reg_rst_buffered));
  sky130_fd_sc_hd__dfrtp_1 \u_reg_port.register_alive$_DFF_PN0_  (.CLK(reg_clk), .D(reg_req),
    .RESET_B(reg_rst_buffered), .Q(register_alive));
endmodule
