// Duplex expander

module ifu_duplex_expander
  import ifu_pkg::*;
(
  input  logic [3:0][31:0] words,
  input  logic [1:0] last,
  output logic [3:0] slot_word,
  output logic [3:0] slot_sub,
  output logic [3:0][12:0] sub_code,
  output logic [3:0][3:0] sub_unit,
  output logic ops_cut
);

  logic [2:0] group;
  logic [12:0] high_code;
  logic [12:0] low_code;
  logic duplex;
  logic [3:0] high_unit;
  logic [3:0] low_unit;

  // find the duplex word
  // Only the last word of a packet can be a duplex, because parse 00 ends it.
  assign group = words[last][31:29];
  assign high_code = words[last][28:16];
  assign low_code = words[last][12:0];
  assign duplex = words[last][15:14] == PARSE_DUPLEX;
  assign ops_cut = duplex && last == 2'd3;

  // map the group to its two units
  always_comb begin
    case (group)
      3'd0: begin
        high_unit = UNIT_ALU;
        low_unit = UNIT_ALU;
      end
      3'd1: begin
        high_unit = UNIT_LOAD;
        low_unit = UNIT_ALU;
      end
      3'd2: begin
        high_unit = UNIT_LOAD;
        low_unit = UNIT_LOAD;
      end
      3'd3: begin
        high_unit = UNIT_STORE;
        low_unit = UNIT_ALU;
      end
      3'd4: begin
        high_unit = UNIT_STORE;
        low_unit = UNIT_LOAD;
      end
      default: begin
        high_unit = UNIT_ILLEGAL;
        low_unit = UNIT_ILLEGAL;
      end
    endcase
  end

  // assign words and halves to slots
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_word[k] = (k < int'(last)) || (k == int'(last) && !duplex);
      slot_sub[k] = duplex && (k == int'(last) || k == int'(last) + 1);
      if (k == int'(last)) begin
        sub_code[k] = high_code;
        sub_unit[k] = high_unit;
      end else begin
        sub_code[k] = low_code;
        sub_unit[k] = low_unit;
      end
    end
  end

endmodule
