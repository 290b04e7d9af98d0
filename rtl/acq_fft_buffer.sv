module acq_fft_buffer (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  // chip selects stay inactive in test mode
  logic write_select_n;
  logic read_select_n;

  assign write_select_n = !(write_enable && !scan_mode);
  assign read_select_n  = !(read_enable && !scan_mode);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0  (clk),
    .csb0  (write_select_n),
    .web0  (1'b0),
    .wmask0(4'hF),
    .addr0 (write_addr),
    .din0  (write_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (read_select_n),
    .addr1 (read_addr),
    .dout1 (read_data)
  );

endmodule
