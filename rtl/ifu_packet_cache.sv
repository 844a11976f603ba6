// Decoded packet cache

module ifu_packet_cache
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_invalidate,
  input  logic redirect_valid,
  input  logic [5:0] redirect_index,
  input  logic lookup_valid,
  input  logic [5:0] lookup_index,
  input  logic fill_valid,
  input  logic [5:0] fill_index,
  input  logic [PACKET_BITS-1:0] fill_packet,
  input  logic [27:0] fill_tag,
  output logic [PACKET_BITS-1:0] read_packet,
  output logic [27:0] read_tag,
  output logic init_busy
);

  logic [5:0] init_index;
  logic init_write;
  logic lookup;
  logic fill;
  logic [5:0] local_index;
  logic packet_enable;
  logic packet_write;
  logic tag_enable;
  logic tag_write;
  logic [5:0] tag_local_index;
  logic [5:0] packet_index;
  logic [5:0] tag_index;
  logic [27:0] tag_write_data;

  // clear every tag word after reset and invalidate
  assign init_write = init_busy && !redirect_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_invalidate) begin
      init_busy <= 1'b1;
      init_index <= '0;
    end else if (init_write) begin
      init_busy <= init_index != 6'd63;
      init_index <= init_index + 6'd1;
    end
  end

  // lookups before fills, nothing but redirects during init
  assign lookup = lookup_valid && !init_busy;
  assign fill = fill_valid && !lookup_valid && !init_busy;
  assign local_index = lookup_valid ? lookup_index : fill_index;
  assign tag_local_index = init_busy ? init_index : local_index;

  // Keep the redirect index one mux from the SRAM pins. The redirect
  // address has hold buffers in front of the macros and arrives late.
  assign packet_index = redirect_valid ? redirect_index : local_index;
  assign tag_index = redirect_valid ? redirect_index : tag_local_index;

  assign packet_enable = redirect_valid || lookup || fill;
  assign packet_write = !redirect_valid && fill;
  assign tag_enable = redirect_valid || init_busy || lookup || fill;
  assign tag_write = !redirect_valid && (init_busy || fill);
  assign tag_write_data = init_busy ? 28'd0 : fill_tag;

  ifu_packet_sram u_packet_sram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(packet_enable),
    .write(packet_write),
    .address(packet_index),
    .write_data(fill_packet),
    .read_data(read_packet)
  );

  ifu_tag_sram u_tag_sram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_index),
    .write_data(tag_write_data),
    .read_data(read_tag)
  );

endmodule
