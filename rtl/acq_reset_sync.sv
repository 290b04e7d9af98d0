module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic capture_rst_n,
  output logic port_rst_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;
  logic port_stage;
  logic logic_stage;

  // capture, so that even a pulse between two edges is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The domain's reset is asserted on a clock edge as well as released on one. The port output
  // registers clear synchronously on the first edge and the logic behind them resets one edge
  // later, so a port never drives a word that its reset has only partly cleared.
  always_ff @(posedge clk) begin
    port_stage <= second_stage;
    logic_stage <= port_stage;
  end

  // scan drives every reset straight from the pin
  assign capture_rst_n = scan_mode ? rst_n : second_stage;
  assign port_rst_n = scan_mode ? rst_n : port_stage & logic_stage;
  assign rst_sync_n = scan_mode ? rst_n : logic_stage;

endmodule
