// Fetch sequencer

module ifu_fetch_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic restart_run,
  input  logic [31:2] restart_pc,
  output logic fr_valid,
  output logic [31:0] fr_pc,
  input  logic fr_take,
  output logic fr_flush
);

  logic running;

  // flush with every restart and request after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_flush <= 1'b0;
      running <= 1'b0;
    end else begin
      fr_flush <= restart;
      if (restart) begin
        fr_valid <= 1'b0;
        running <= restart_run;
      end else if (running) begin
        fr_valid <= 1'b1;
      end
    end
  end

  // first request at the restart PC, then whole lines
  always_ff @(posedge clk) begin
    if (restart) begin
      fr_pc <= {restart_pc, 2'b00};
    end else if (fr_valid && fr_take) begin
      fr_pc <= {fr_pc[31:5] + 27'd1, 5'b00000};
    end
  end

endmodule
