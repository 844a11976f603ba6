// Alignment queue

module ifu_align_queue
  import ifu_pkg::*;
#(
  parameter int LINES = ALIGN_QUEUE_LINES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [LINE_BITS-1:0] push_data,
  input  logic [LINES-1:0] pop_line,
  input  logic clear,
  output logic [LINES-1:0][LINE_BITS-1:0] line_data,
  output logic [LINES-1:0] line_valid
);

  logic [LINES-1:0] tail;
  logic [LINES-1:0] load;
  logic [LINES-1:0] line_clk;

  // advance the write pointer
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tail <= LINES'(1);
    end else if (push) begin
      tail <= {tail[LINES-2:0], tail[LINES-1]};
    end
  end

  // track occupied lines
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      line_valid <= '0;
    end else begin
      line_valid <= (line_valid & ~pop_line) | load;
    end
  end

  assign load = push ? tail : '0;

  // store lines through gated clocks
  for (genvar i = 0; i < LINES; i++) begin : g_line
    ifu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load[i]),
      .scan_en(scan_en),
      .gated_clk(line_clk[i])
    );

    logic [LINE_BITS-1:0] stored;

    always_ff @(posedge line_clk[i]) begin
      stored <= push_data;
    end

    assign line_data[i] = stored;
  end

endmodule
