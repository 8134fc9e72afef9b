// Decode, per-thread windows, issue select and register file of the IFU.
module ifu_backend #(
  parameter WINDOW_DEPTH = 8
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  // DECODE INPUTS
  input         dec0_valid,
  input  [1:0]  dec0_thread,
  input  [29:0] dec0_pc,
  input  [31:0] dec0_instr,
  input         dec0_btb_hit,
  input  [1:0]  dec0_btb_counter,
  input         dec0_pred_taken,
  input  [29:0] dec0_pred_target,
  input         dec0_fault,
  input         dec1_valid,
  input  [1:0]  dec1_thread,
  input  [29:0] dec1_pc,
  input  [31:0] dec1_instr,
  input         dec1_btb_hit,
  input  [1:0]  dec1_btb_counter,
  input         dec1_pred_taken,
  input  [29:0] dec1_pred_target,
  input         dec1_fault,

  // FLUSH
  input         flush_valid,
  input  [1:0]  flush_thread,

  // CONTROL
  input         single_issue,

  // MBIST
  input         mbist_active,
  input         mbist_en,
  input         mbist_ce,
  input         mbist_we,
  input  [7:0]  mbist_addr,
  input         mbist_data,
  input         mbist_expect,
  output [7:0]  mbist_fail,

  // STATUS
  output [15:0] win_count,
  output [1:0]  ev_issue,

  // WRITEBACK PORTS
  input         wb0_valid,
  input  [1:0]  wb0_thread,
  input  [4:0]  wb0_rd,
  input         wb0_we,
  input  [31:0] wb0_data,
  input         wb1_valid,
  input  [1:0]  wb1_thread,
  input  [4:0]  wb1_rd,
  input         wb1_we,
  input  [31:0] wb1_data,

  // ISSUE PORT 0
  output        iss0_valid,
  output [1:0]  iss0_thread,
  output        iss0_epoch,
  output [29:0] iss0_pc,
  output [3:0]  iss0_class,
  output [3:0]  iss0_funct,
  output [4:0]  iss0_rd,
  output [31:0] iss0_imm,
  output [31:0] iss0_rs1_data,
  output [31:0] iss0_rs2_data,
  output        iss0_btb_hit,
  output [1:0]  iss0_btb_counter,
  output        iss0_pred_taken,
  output [29:0] iss0_pred_target,

  // ISSUE PORT 1
  output        iss1_valid,
  output [1:0]  iss1_thread,
  output        iss1_epoch,
  output [29:0] iss1_pc,
  output [3:0]  iss1_class,
  output [3:0]  iss1_funct,
  output [4:0]  iss1_rd,
  output [31:0] iss1_imm,
  output [31:0] iss1_rs1_data,
  output [31:0] iss1_rs2_data,
  output        iss1_btb_hit,
  output [1:0]  iss1_btb_counter,
  output        iss1_pred_taken,
  output [29:0] iss1_pred_target
);

  localparam ENTRY_WIDTH = 119;

  // WRITEBACK PORT REGISTERS
  reg        return0_valid_q;
  reg [1:0]  return0_thread_q;
  reg [4:0]  return0_rd_q;
  reg        return0_write_q;
  reg [31:0] return0_data_q;
  reg        return1_valid_q;
  reg [1:0]  return1_thread_q;
  reg [4:0]  return1_rd_q;
  reg        return1_write_q;
  reg [31:0] return1_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      return0_valid_q <= 1'b0;
      return1_valid_q <= 1'b0;
    end else begin
      return0_valid_q <= wb0_valid;
      return1_valid_q <= wb1_valid;
    end
  end

  always @(posedge clk) begin
    return0_thread_q <= wb0_thread;
    return0_rd_q     <= wb0_rd;
    return0_write_q  <= wb0_we;
    return1_thread_q <= wb1_thread;
    return1_rd_q     <= wb1_rd;
    return1_write_q  <= wb1_we;
    if (wb0_valid & wb0_we)
      return0_data_q <= wb0_data;
    if (wb1_valid & wb1_we)
      return1_data_q <= wb1_data;
  end

  // FLUSH PER THREAD
  wire [3:0] flush = {4{flush_valid}} & (4'b0001 << flush_thread);

  // DECODERS
  wire [3:0]  dec0_class;
  wire [3:0]  dec0_funct;
  wire [4:0]  dec0_rd;
  wire [4:0]  dec0_rs1;
  wire [4:0]  dec0_rs2;
  wire [31:0] dec0_imm;
  wire [92:0] dec0_masks;
  wire [3:0]  dec1_class;
  wire [3:0]  dec1_funct;
  wire [4:0]  dec1_rd;
  wire [4:0]  dec1_rs1;
  wire [4:0]  dec1_rs2;
  wire [31:0] dec1_imm;
  wire [92:0] dec1_masks;

  ifu_be_decoder u_decoder0 (
    .instr    (dec0_instr),
    .fault    (dec0_fault),
    .op_class (dec0_class),
    .funct    (dec0_funct),
    .rd       (dec0_rd),
    .rs1      (dec0_rs1),
    .rs2      (dec0_rs2),
    .imm      (dec0_imm),
    .rd_mask  (dec0_masks[92:62]),
    .rs2_mask (dec0_masks[61:31]),
    .rs1_mask (dec0_masks[30:0])
  );

  ifu_be_decoder u_decoder1 (
    .instr    (dec1_instr),
    .fault    (dec1_fault),
    .op_class (dec1_class),
    .funct    (dec1_funct),
    .rd       (dec1_rd),
    .rs1      (dec1_rs1),
    .rs2      (dec1_rs2),
    .imm      (dec1_imm),
    .rd_mask  (dec1_masks[92:62]),
    .rs2_mask (dec1_masks[61:31]),
    .rs1_mask (dec1_masks[30:0])
  );

  wire [ENTRY_WIDTH-1:0] dec0_entry = {dec0_pred_target, dec0_pred_taken, dec0_btb_counter, dec0_btb_hit,
                                       dec0_pc, dec0_imm, dec0_funct, dec0_class,
                                       dec0_rd, dec0_rs2, dec0_rs1};
  wire [ENTRY_WIDTH-1:0] dec1_entry = {dec1_pred_target, dec1_pred_taken, dec1_btb_counter, dec1_btb_hit,
                                       dec1_pc, dec1_imm, dec1_funct, dec1_class,
                                       dec1_rd, dec1_rs2, dec1_rs1};

  // WINDOWS
  wire [3:0]               issued;
  wire [3:0]               head_valid;
  wire [4*ENTRY_WIDTH-1:0] heads;
  wire [59:0]              head_registers;
  wire [371:0]             head_masks;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_thread
      ifu_be_window #(
        .DEPTH       (WINDOW_DEPTH),
        .ENTRY_WIDTH (ENTRY_WIDTH)
      ) u_window (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .flush          (flush[t]),
        .write0         (dec0_valid & (dec0_thread == t)),
        .write1         (dec1_valid & (dec1_thread == t)),
        .entry0         (dec0_entry),
        .entry1         (dec1_entry),
        .masks0         (dec0_masks),
        .masks1         (dec1_masks),
        .pop            (issued[t]),
        .count          (win_count[4*t +: 4]),
        .head_valid     (head_valid[t]),
        .head           (heads[ENTRY_WIDTH*t +: ENTRY_WIDTH]),
        .head_registers (head_registers[15*t +: 15]),
        .head_masks     (head_masks[93*t +: 93])
      );
    end
  endgenerate

  // SCOREBOARD AND SELECT
  wire [3:0] operands_free;
  wire [3:0] first;
  wire [3:0] second;
  wire [3:0] epoch;

  ifu_be_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .head_registers (head_registers),
    .head_masks     (head_masks),
    .return0_valid  (return0_valid_q),
    .return0_thread (return0_thread_q),
    .return0_rd     (return0_rd_q),
    .return1_valid  (return1_valid_q),
    .return1_thread (return1_thread_q),
    .return1_rd     (return1_rd_q),
    .issued         (issued),
    .operands_free  (operands_free)
  );

  ifu_be_issue_select u_issue_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .mbist_active   (mbist_active),
    .single_issue   (single_issue),
    .flush          (flush),
    .head_valid     (head_valid),
    .operands_free  (operands_free),
    .return0_valid  (return0_valid_q),
    .return0_thread (return0_thread_q),
    .return1_valid  (return1_valid_q),
    .return1_thread (return1_thread_q),
    .first          (first),
    .second         (second),
    .issued         (issued),
    .epoch          (epoch)
  );

  // REGISTER FILE
  wire [3:0]   read_enable;
  wire [7:0]   read_thread;
  wire [19:0]  read_register;
  wire [3:0]   read_bank;
  wire [255:0] bank_a_data;
  wire [255:0] bank_b_data;
  wire         write0_enable;
  wire [1:0]   write0_thread;
  wire [4:0]   write0_rd;
  wire         write1_enable;
  wire [1:0]   write1_thread;
  wire [4:0]   write1_rd;
  wire [31:0]  landed0_data;
  wire [31:0]  landed1_data;

  ifu_be_register_file u_register_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .return0_valid  (return0_valid_q),
    .return0_thread (return0_thread_q),
    .return0_rd     (return0_rd_q),
    .return0_write  (return0_write_q),
    .return0_data   (return0_data_q),
    .return1_valid  (return1_valid_q),
    .return1_thread (return1_thread_q),
    .return1_rd     (return1_rd_q),
    .return1_write  (return1_write_q),
    .return1_data   (return1_data_q),
    .read_enable    (read_enable),
    .read_thread    (read_thread),
    .read_register  (read_register),
    .read_bank      (read_bank),
    .bank_a_data    (bank_a_data),
    .bank_b_data    (bank_b_data),
    .write0_enable  (write0_enable),
    .write0_thread  (write0_thread),
    .write0_rd      (write0_rd),
    .write1_enable  (write1_enable),
    .write1_thread  (write1_thread),
    .write1_rd      (write1_rd),
    .landed0_data   (landed0_data),
    .landed1_data   (landed1_data),
    .mbist_en       (mbist_en),
    .mbist_ce       (mbist_ce),
    .mbist_we       (mbist_we),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_expect   (mbist_expect),
    .mbist_fail     (mbist_fail)
  );

  // ISSUE SLOTS
  // Slot 0's R2 bundle goes nowhere, since only slot 1's op ever moves.
  wire         passed0;
  wire         passed1;
  wire         move;
  wire [1:0]   r2_thread1;
  wire         r2_epoch1;
  wire [108:0] r2_payload1;
  wire [31:0]  r2_rs1_1;
  wire [31:0]  r2_rs2_1;

  assign move = passed1 & !passed0;

  ifu_be_operand_stage u_slot0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .select            (first),
    .enable            (1'b1),
    .heads             (heads),
    .epochs            (epoch),
    .flush             (flush),
    .passed            (passed0),
    .move_in           (move),
    .move_out          (1'b0),
    .r2_thread         (),
    .r2_epoch          (),
    .r2_payload        (),
    .r2_rs1            (),
    .r2_rs2            (),
    .other_thread      (r2_thread1),
    .other_epoch       (r2_epoch1),
    .other_payload     (r2_payload1),
    .other_rs1         (r2_rs1_1),
    .other_rs2         (r2_rs2_1),
    .read1_enable      (read_enable[0]),
    .read2_enable      (read_enable[1]),
    .read_thread       (read_thread[1:0]),
    .read1_register    (read_register[4:0]),
    .read2_register    (read_register[9:5]),
    .read1_bank        (read_bank[0]),
    .read2_bank        (read_bank[1]),
    .read1_a_data      (bank_a_data[63:0]),
    .read1_b_data      (bank_b_data[63:0]),
    .read2_a_data      (bank_a_data[127:64]),
    .read2_b_data      (bank_b_data[127:64]),
    .write0_enable     (write0_enable),
    .write0_thread     (write0_thread),
    .write0_rd         (write0_rd),
    .write1_enable     (write1_enable),
    .write1_thread     (write1_thread),
    .write1_rd         (write1_rd),
    .landed0_data      (landed0_data),
    .landed1_data      (landed1_data),
    .issue_valid       (iss0_valid),
    .issue_thread      (iss0_thread),
    .issue_epoch       (iss0_epoch),
    .issue_pc          (iss0_pc),
    .issue_class       (iss0_class),
    .issue_funct       (iss0_funct),
    .issue_rd          (iss0_rd),
    .issue_imm         (iss0_imm),
    .issue_rs1_data    (iss0_rs1_data),
    .issue_rs2_data    (iss0_rs2_data),
    .issue_btb_hit     (iss0_btb_hit),
    .issue_btb_counter (iss0_btb_counter),
    .issue_pred_taken  (iss0_pred_taken),
    .issue_pred_target (iss0_pred_target)
  );

  ifu_be_operand_stage u_slot1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .select            (second),
    .enable            (~single_issue),
    .heads             (heads),
    .epochs            (epoch),
    .flush             (flush),
    .passed            (passed1),
    .move_in           (1'b0),
    .move_out          (move),
    .r2_thread         (r2_thread1),
    .r2_epoch          (r2_epoch1),
    .r2_payload        (r2_payload1),
    .r2_rs1            (r2_rs1_1),
    .r2_rs2            (r2_rs2_1),
    .other_thread      (2'd0),
    .other_epoch       (1'b0),
    .other_payload     (109'd0),
    .other_rs1         (32'd0),
    .other_rs2         (32'd0),
    .read1_enable      (read_enable[2]),
    .read2_enable      (read_enable[3]),
    .read_thread       (read_thread[5:4]),
    .read1_register    (read_register[14:10]),
    .read2_register    (read_register[19:15]),
    .read1_bank        (read_bank[2]),
    .read2_bank        (read_bank[3]),
    .read1_a_data      (bank_a_data[191:128]),
    .read1_b_data      (bank_b_data[191:128]),
    .read2_a_data      (bank_a_data[255:192]),
    .read2_b_data      (bank_b_data[255:192]),
    .write0_enable     (write0_enable),
    .write0_thread     (write0_thread),
    .write0_rd         (write0_rd),
    .write1_enable     (write1_enable),
    .write1_thread     (write1_thread),
    .write1_rd         (write1_rd),
    .landed0_data      (landed0_data),
    .landed1_data      (landed1_data),
    .issue_valid       (iss1_valid),
    .issue_thread      (iss1_thread),
    .issue_epoch       (iss1_epoch),
    .issue_pc          (iss1_pc),
    .issue_class       (iss1_class),
    .issue_funct       (iss1_funct),
    .issue_rd          (iss1_rd),
    .issue_imm         (iss1_imm),
    .issue_rs1_data    (iss1_rs1_data),
    .issue_rs2_data    (iss1_rs2_data),
    .issue_btb_hit     (iss1_btb_hit),
    .issue_btb_counter (iss1_btb_counter),
    .issue_pred_taken  (iss1_pred_taken),
    .issue_pred_target (iss1_pred_target)
  );

  // READ PORT THREADS
  assign read_thread[3:2] = read_thread[1:0];
  assign read_thread[7:6] = read_thread[5:4];

  // Ops are counted as they leave R2 for the issue registers, two cycles after
  // select, so that an op dropped by a flush is never counted.
  assign ev_issue = {passed0 & passed1, passed0 ^ passed1};

endmodule
