// Output packet buffer

module ifu_packet_buffer
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic push,
  input  logic [PACKET_BITS-1:2] push_packet,
  input  logic push_hit,
  input  logic push_cached,
  output logic full,
  output logic [1:0] push_slot,
  input  logic pk_take,
  output logic pk_valid,
  output logic [PACKET_BITS-1:0] pk_data,
  output logic pk_hit,
  output logic pk_cached
);

  logic head_valid;
  logic [PACKET_BITS-1:2] head_packet;
  logic head_hit;
  logic head_cached;
  logic second_valid;
  logic [PACKET_BITS-1:2] second_packet;
  logic second_hit;
  logic second_cached;
  logic take;
  logic head_from_second;
  logic head_from_push;
  logic second_from_push;
  logic [1:0] issue_tag;

  assign take = pk_take && head_valid;

  // steer the entries
  assign head_from_second = take && second_valid;
  assign head_from_push = push && (!head_valid || (take && !second_valid));
  assign second_from_push = push && head_valid && !take;

  // count taken packets as issue tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_tag <= '0;
    end else if (take) begin
      issue_tag <= issue_tag + 2'd1;
    end
  end

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_from_second || head_from_push || (head_valid && !take);
      second_valid <= second_from_push || (second_valid && !take);
    end
  end

  // load packet data
  always_ff @(posedge clk) begin
    if (head_from_second) begin
      head_packet <= second_packet;
      head_hit <= second_hit;
      head_cached <= second_cached;
    end else if (head_from_push) begin
      head_packet <= push_packet;
      head_hit <= push_hit;
      head_cached <= push_cached;
    end
  end

  always_ff @(posedge clk) begin
    if (second_from_push) begin
      second_packet <= push_packet;
      second_hit <= push_hit;
      second_cached <= push_cached;
    end
  end

  // slot of a pushed packet is the issue tag it will get
  assign push_slot = issue_tag + {1'b0, head_valid} + {1'b0, second_valid};
  assign full = second_valid;

  assign pk_valid = head_valid;
  assign pk_data = {head_packet, issue_tag};
  assign pk_hit = head_hit;
  assign pk_cached = head_cached;

endmodule
