// Four-way round-robin choice

module ifu_top_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic [3:0] grant,
  output logic [1:0] index,
  output logic found
);

  logic [1:0] candidate;

  // search from the entry after the last winner
  always_comb begin
    grant = '0;
    index = last;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (!found && request[candidate]) begin
        found = 1'b1;
        index = candidate;
      end
    end
    grant[index] = found;
  end

endmodule
