// Redirect input register

module ifu_redirect_input
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic redirect_valid,
  input  logic [31:0] redirect_pc,
  input  logic [1:0] redirect_tid,

  output logic [THREADS-1:0] rd_valid,
  output logic [31:0] rd_pc
);

  // decode the thread beside the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        rd_valid[t] <= redirect_valid & (redirect_tid == 2'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (redirect_valid) begin
      rd_pc <= redirect_pc;
    end
  end

endmodule
