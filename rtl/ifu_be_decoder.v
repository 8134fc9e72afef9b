// RV32IM instruction decoder for one fetch queue entry.
module ifu_be_decoder (
  input  [31:0] instr,
  input         fault,
  output [3:0]  op_class,
  output [3:0]  funct,
  output [4:0]  rd,
  output [4:0]  rs1,
  output [4:0]  rs2,
  output [31:0] imm,
  output [30:0] rd_mask,   // bit r-1 set for register r
  output [30:0] rs1_mask,
  output [30:0] rs2_mask
);

  localparam [3:0] CLASS_ALU_IMM     = 4'd1;
  localparam [3:0] CLASS_LUI         = 4'd2;
  localparam [3:0] CLASS_AUIPC       = 4'd3;
  localparam [3:0] CLASS_JAL         = 4'd4;
  localparam [3:0] CLASS_JALR        = 4'd5;
  localparam [3:0] CLASS_BRANCH      = 4'd6;
  localparam [3:0] CLASS_LOAD        = 4'd7;
  localparam [3:0] CLASS_STORE       = 4'd8;
  localparam [3:0] CLASS_MULDIV      = 4'd9;
  localparam [3:0] CLASS_FENCE       = 4'd10;
  localparam [3:0] CLASS_ECALL       = 4'd11;
  localparam [3:0] CLASS_EBREAK      = 4'd12;
  localparam [3:0] CLASS_ILLEGAL     = 4'd13;
  localparam [3:0] CLASS_FETCH_FAULT = 4'd14;

  wire [6:0] opcode = instr[6:0];
  wire [2:0] funct3 = instr[14:12];
  wire [6:0] funct7 = instr[31:25];

  // OPCODE MATCH
  wire major_op     = (opcode == 7'b0110011);
  wire major_op_imm = (opcode == 7'b0010011);
  wire major_lui    = (opcode == 7'b0110111);
  wire major_auipc  = (opcode == 7'b0010111);
  wire major_jal    = (opcode == 7'b1101111);
  wire major_jalr   = (opcode == 7'b1100111);
  wire major_branch = (opcode == 7'b1100011);
  wire major_load   = (opcode == 7'b0000011);
  wire major_store  = (opcode == 7'b0100011);
  wire major_fence  = (opcode == 7'b0001111);
  wire major_system = (opcode == 7'b1110011);

  // LEGAL ENCODINGS
  wire alt_funct7 = (funct7 == 7'b0100000);
  wire shift      = (funct3[1:0] == 2'b01);
  wire op_alu     = major_op & ((funct7 == 7'b0000000) | (alt_funct7 & (funct3 == 3'b000 | funct3 == 3'b101)));
  wire op_muldiv  = major_op & (funct7 == 7'b0000001);
  wire op_alu_imm = major_op_imm & (~shift | (funct7 == 7'b0000000) | (alt_funct7 & funct3[2]));
  wire op_jalr    = major_jalr & (funct3 == 3'b000);
  wire op_branch  = major_branch & (funct3[2:1] != 2'b01);
  wire op_load    = major_load & (funct3 != 3'b011) & (funct3 != 3'b110) & (funct3 != 3'b111);
  wire op_store   = major_store & ~funct3[2] & (funct3[1:0] != 2'b11);
  wire op_fence   = major_fence & (funct3 == 3'b000);
  wire op_ecall   = major_system & (instr[31:7] == 25'h0000000);
  wire op_ebreak  = major_system & (instr[31:7] == 25'h0002000);

  wire legal = op_alu | op_muldiv | op_alu_imm | major_lui | major_auipc | major_jal | op_jalr |
               op_branch | op_load | op_store | op_fence | op_ecall | op_ebreak;

  // CLASS
  // The legal classes are exclusive, so they are ORed rather than chained.
  // ALU is class 0 and adds nothing.
  wire [3:0] legal_class = ({4{op_alu_imm}} & CLASS_ALU_IMM) |
                           ({4{major_lui}}  & CLASS_LUI) |
                           ({4{major_auipc}} & CLASS_AUIPC) |
                           ({4{major_jal}}  & CLASS_JAL) |
                           ({4{op_jalr}}    & CLASS_JALR) |
                           ({4{op_branch}}  & CLASS_BRANCH) |
                           ({4{op_load}}    & CLASS_LOAD) |
                           ({4{op_store}}   & CLASS_STORE) |
                           ({4{op_muldiv}}  & CLASS_MULDIV) |
                           ({4{op_fence}}   & CLASS_FENCE) |
                           ({4{op_ecall}}   & CLASS_ECALL) |
                           ({4{op_ebreak}}  & CLASS_EBREAK);

  assign op_class = fault ? CLASS_FETCH_FAULT : (legal ? legal_class : CLASS_ILLEGAL);

  // REGISTER USE
  wire uses_rs1  = ~fault & (op_alu | op_alu_imm | op_jalr | op_branch | op_load | op_store | op_muldiv);
  wire uses_rs2  = ~fault & (op_alu | op_branch | op_store | op_muldiv);
  wire writes_rd = ~fault & (op_alu | op_alu_imm | major_lui | major_auipc | major_jal | op_jalr |
                             op_load | op_muldiv);

  assign rs1 = uses_rs1 ? instr[19:15] : 5'd0;
  assign rs2 = uses_rs2 ? instr[24:20] : 5'd0;
  assign rd  = writes_rd ? instr[11:7] : 5'd0;

  // The masks decode the raw fields beside the legality checks and are gated
  // at the end. Register 0 wraps to a shift of 31, which leaves an empty mask.
  wire [30:0] rd_field_mask  = 31'd1 << (instr[11:7] - 5'd1);
  wire [30:0] rs1_field_mask = 31'd1 << (instr[19:15] - 5'd1);
  wire [30:0] rs2_field_mask = 31'd1 << (instr[24:20] - 5'd1);

  assign rd_mask  = rd_field_mask & {31{writes_rd}};
  assign rs1_mask = rs1_field_mask & {31{uses_rs1}};
  assign rs2_mask = rs2_field_mask & {31{uses_rs2}};

  // FUNCT
  wire funct_from_op = ~fault & (op_alu | op_alu_imm | op_branch | op_load | op_store | op_muldiv);
  wire funct_high    = ~fault & ((op_alu & funct7[5]) | (op_alu_imm & shift & instr[30]));

  assign funct = {funct_high, funct_from_op ? funct3 : 3'b000};

  // IMMEDIATE
  // The format follows from the opcode alone for every legal op. R-type ops
  // match no format and carry 0.
  wire format_i = major_op_imm | major_jalr | major_load | major_fence | major_system;
  wire format_u = major_lui | major_auipc;

  wire [31:0] imm_i = {{20{instr[31]}}, instr[31:20]};
  wire [31:0] imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  wire [31:0] imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  wire [31:0] imm_u = {instr[31:12], 12'd0};
  wire [31:0] imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  wire [31:0] format_imm = (imm_i & {32{format_i}}) |
                           (imm_s & {32{major_store}}) |
                           (imm_b & {32{major_branch}}) |
                           (imm_u & {32{format_u}}) |
                           (imm_j & {32{major_jal}});

  assign imm = fault ? 32'd0 : (legal ? format_imm : instr);

endmodule
