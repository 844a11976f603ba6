// Tag SRAM wrapper

module ifu_tag_sram (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic sram_enable;
  logic sram_clk;

  // keep the array idle during scan shift
  assign sram_enable = enable & ~scan_en;

  // clock the array only when it is accessed
  ifu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(sram_enable),
    .scan_en(scan_en),
    .gated_clk(sram_clk)
  );

  fakeram7_64x28 u_sram (
    .clk(sram_clk),
    .ce_in(sram_enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
