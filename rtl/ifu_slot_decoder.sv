// Slot decoder

module ifu_slot_decoder
  import ifu_pkg::*;
(
  input  logic use_word,
  input  logic use_sub,
  // The parse bits of the word are consumed by the aligner.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0] sub_code,
  input  logic [3:0] sub_unit,
  output op_t op,
  output logic illegal
);

  logic [3:0] iclass;
  logic [5:0] minor;
  logic [4:0] d;
  logic x;
  logic [4:0] s;
  logic [4:0] t;
  logic [3:0] u;
  logic [3:0] half_opcode;
  logic [3:0] a;
  logic [4:0] c;
  op_t word_op;
  op_t half_op;

  assign iclass = word[31:28];
  assign minor = word[27:22];
  assign d = word[21:17];
  assign x = word[16];
  assign s = word[13:9];
  assign t = word[8:4];
  assign u = word[3:0];

  assign half_opcode = sub_code[12:9];
  assign a = sub_code[8:5];
  assign c = sub_code[4:0];

  // decode a full word
  always_comb begin
    word_op = '0;
    word_op.valid = 1'b1;
    word_op.opcode = minor;
    case (iclass)
      4'b0000: begin
        word_op.unit = UNIT_NOP;
      end
      4'b0001: begin
        word_op.unit = UNIT_ALU;
        word_op.rd = d;
        word_op.rs = s;
        word_op.rt = t;
        word_op.rd_en = 1'b1;
        word_op.rs_en = 1'b1;
        word_op.rt_en = 1'b1;
      end
      4'b0010: begin
        word_op.unit = UNIT_ALU;
        word_op.rd = d;
        word_op.rs = s;
        word_op.rd_en = 1'b1;
        word_op.rs_en = 1'b1;
        word_op.imm_en = 1'b1;
        word_op.imm = {{15{x}}, x, t, u};
      end
      4'b0011: begin
        word_op.unit = UNIT_MUL;
        word_op.rd = d;
        word_op.rs = s;
        word_op.rt = t;
        word_op.rd_en = 1'b1;
        word_op.rs_en = 1'b1;
        word_op.rt_en = 1'b1;
      end
      4'b0100: begin
        word_op.unit = UNIT_LOAD;
        word_op.rd = d;
        word_op.rs = s;
        word_op.rd_en = 1'b1;
        word_op.rs_en = 1'b1;
        word_op.imm_en = 1'b1;
        word_op.imm = {{15{x}}, x, t, u};
      end
      4'b0101: begin
        word_op.unit = UNIT_STORE;
        word_op.rs = s;
        word_op.rt = d;
        word_op.rs_en = 1'b1;
        word_op.rt_en = 1'b1;
        word_op.imm_en = 1'b1;
        word_op.imm = {{15{x}}, x, t, u};
      end
      4'b0110: begin
        word_op.unit = UNIT_ALU;
        word_op.rd = d;
        word_op.rd_en = 1'b1;
        word_op.imm_en = 1'b1;
        word_op.imm = {{10{x}}, x, s, t, u};
      end
      4'b0111: begin
        word_op.unit = UNIT_BRANCH;
        word_op.imm_en = 1'b1;
        word_op.imm = {{3{d[4]}}, d, x, s, t, u, 2'b00};
      end
      4'b1000: begin
        word_op.unit = UNIT_LOOP;
        word_op.opcode = {5'b00000, x};
        word_op.imm_en = 1'b1;
        word_op.imm = {minor, d, s, t, u};
      end
      4'b1001: begin
        word_op.unit = UNIT_SYSTEM;
        word_op.rs = s;
        word_op.rs_en = 1'b1;
      end
      default: begin
        word_op.unit = UNIT_ILLEGAL;
        word_op.opcode = '0;
      end
    endcase
  end

  // decode a duplex half
  always_comb begin
    half_op = '0;
    half_op.valid = 1'b1;
    half_op.sub = 1'b1;
    half_op.unit = sub_unit;
    half_op.opcode = {2'b11, half_opcode};
    case (sub_unit)
      UNIT_ALU: begin
        half_op.rd = {1'b0, a};
        half_op.rd_en = 1'b1;
        if (half_opcode[3]) begin
          half_op.imm = {{20{c[4]}}, c};
          half_op.imm_en = 1'b1;
        end else begin
          half_op.rs = c;
          half_op.rs_en = 1'b1;
        end
      end
      UNIT_LOAD: begin
        half_op.rd = {1'b0, a};
        half_op.rd_en = 1'b1;
        half_op.rs = 5'd29;
        half_op.rs_en = 1'b1;
        half_op.imm = {18'd0, c, 2'b00};
        half_op.imm_en = 1'b1;
      end
      UNIT_STORE: begin
        half_op.rt = {1'b0, a};
        half_op.rt_en = 1'b1;
        half_op.rs = 5'd29;
        half_op.rs_en = 1'b1;
        half_op.imm = {18'd0, c, 2'b00};
        half_op.imm_en = 1'b1;
      end
      default: begin
        half_op.opcode = '0;
      end
    endcase
  end

  // pick the slot content
  always_comb begin
    if (use_sub) begin
      op = half_op;
      illegal = sub_unit == UNIT_ILLEGAL;
    end else if (use_word) begin
      op = word_op;
      illegal = iclass[3] && (iclass[2] || iclass[1]);
    end else begin
      op = '0;
      illegal = 1'b0;
    end
  end

endmodule
