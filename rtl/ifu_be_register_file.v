// Register file of two write banks with four read copies each, and its live-value table.
module ifu_be_register_file (
  input          clk,
  input          rst_n,
  input          scan_en,

  // RETURNS FROM THE PORT REGISTERS
  input          return0_valid,
  input  [1:0]   return0_thread,
  input  [4:0]   return0_rd,
  input          return0_write,
  input  [31:0]  return0_data,
  input          return1_valid,
  input  [1:0]   return1_thread,
  input  [4:0]   return1_rd,
  input          return1_write,
  input  [31:0]  return1_data,

  // READ PORTS (slot 0 rs1, slot 0 rs2, slot 1 rs1, slot 1 rs2)
  input  [3:0]   read_enable,
  input  [7:0]   read_thread,      // port k at [2k+1:2k]
  input  [19:0]  read_register,    // port k at [5k+4:5k]
  output [3:0]   read_bank,        // 1 when bank B holds the live value
  output [255:0] bank_a_data,      // port k at [64k+63:64k]
  output [255:0] bank_b_data,

  // WRITES AT THE MACRO PINS
  output         write0_enable,
  output [1:0]   write0_thread,
  output [4:0]   write0_rd,
  output         write1_enable,
  output [1:0]   write1_thread,
  output [4:0]   write1_rd,
  output [31:0]  landed0_data,     // data written at the previous edge
  output [31:0]  landed1_data,

  // MBIST
  input          mbist_en,
  input          mbist_ce,
  input          mbist_we,
  input  [7:0]   mbist_addr,
  input          mbist_data,
  input          mbist_expect,
  output [7:0]   mbist_fail        // bank A copies 0 to 3, then bank B copies 0 to 3
);

  // WRITE STAGE
  reg        write0_enable_q;
  reg [1:0]  write0_thread_q;
  reg [4:0]  write0_rd_q;
  reg [31:0] write0_data_q;
  reg        write1_enable_q;
  reg [1:0]  write1_thread_q;
  reg [4:0]  write1_rd_q;
  reg [31:0] write1_data_q;

  wire write0_next = return0_valid & return0_write & (return0_rd != 5'd0);
  wire write1_next = return1_valid & return1_write & (return1_rd != 5'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      write0_enable_q <= 1'b0;
      write1_enable_q <= 1'b0;
    end else begin
      write0_enable_q <= write0_next;
      write1_enable_q <= write1_next;
    end
  end

  // Address and data hold while no write is pending, so the macro write pins do not toggle.
  always @(posedge clk) begin
    if (write0_next) begin
      write0_thread_q <= return0_thread;
      write0_rd_q     <= return0_rd;
      write0_data_q   <= return0_data;
    end
    if (write1_next) begin
      write1_thread_q <= return1_thread;
      write1_rd_q     <= return1_rd;
      write1_data_q   <= return1_data;
    end
  end

  assign write0_enable = write0_enable_q;
  assign write0_thread = write0_thread_q;
  assign write0_rd     = write0_rd_q;
  assign write1_enable = write1_enable_q;
  assign write1_thread = write1_thread_q;
  assign write1_rd     = write1_rd_q;

  wire [5:0]  write0_row  = {write0_thread_q, write0_rd_q[4:1]};
  wire [5:0]  write1_row  = {write1_thread_q, write1_rd_q[4:1]};
  wire [63:0] write0_word = {write0_data_q, write0_data_q};
  wire [63:0] write1_word = {write1_data_q, write1_data_q};
  wire [63:0] write0_mask = write0_rd_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  wire [63:0] write1_mask = write1_rd_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // LANDED WRITE DATA
  reg [31:0] landed0_data_q;
  reg [31:0] landed1_data_q;

  always @(posedge clk) begin
    if (write0_enable_q)
      landed0_data_q <= write0_data_q;
    if (write1_enable_q)
      landed1_data_q <= write1_data_q;
  end

  assign landed0_data = landed0_data_q;
  assign landed1_data = landed1_data_q;

  // LIVE-VALUE TABLE
  // x0 is never written, so its entry is a constant 0 and has no flop.
  wire [127:0] live_bank;   // index {thread, register}

  // Each thread's entries are clocked in quarters of eight registers (1 to 7 in
  // the first), opened by a write of that thread into the quarter.
  genvar t;
  genvar q;
  genvar r;
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_live_thread
      wire [3:0] live_clock;

      for (q = 0; q < 4; q = q + 1) begin : gen_live_group
        wire write0_hit = write0_enable_q & (write0_thread_q == t) & (write0_rd_q[4:3] == q);
        wire write1_hit = write1_enable_q & (write1_thread_q == t) & (write1_rd_q[4:3] == q);

        ifu_clock_gate u_live_gate (
          .clk         (clk),
          .enable      (~rst_n | write0_hit | write1_hit),
          .test_enable (scan_en),
          .gclk        (live_clock[q])
        );
      end

      assign live_bank[32*t] = 1'b0;
      for (r = 1; r < 32; r = r + 1) begin : gen_live_register
        reg bank_q;
        wire hit0 = write0_enable_q & (write0_thread_q == t) & (write0_rd_q == r);
        wire hit1 = write1_enable_q & (write1_thread_q == t) & (write1_rd_q == r);

        always @(posedge live_clock[r/8]) begin
          if (!rst_n)
            bank_q <= 1'b0;
          else if (hit1)
            bank_q <= 1'b1;
          else if (hit0)
            bank_q <= 1'b0;
        end

        assign live_bank[32*t+r] = bank_q;
      end
    end
  endgenerate

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_read_port
      assign read_bank[k] = live_bank[{read_thread[2*k +: 2], read_register[5*k +: 5]}];
    end
  endgenerate

  // READ ADDRESSES
  wire [5:0] read_row0 = {read_thread[1:0], read_register[4:1]};
  wire [5:0] read_row1 = {read_thread[3:2], read_register[9:6]};
  wire [5:0] read_row2 = {read_thread[5:4], read_register[14:11]};
  wire [5:0] read_row3 = {read_thread[7:6], read_register[19:16]};

  // BANK A (WRITEBACK PORT 0)
  ifu_regfile_64x64 u_rf_a0 (
    .clk          (clk),
    .ren          (read_enable[0]),
    .raddr        (read_row0),
    .rdata        (bank_a_data[63:0]),
    .wen          (write0_enable_q),
    .waddr        (write0_row),
    .wdata        (write0_word),
    .wmask        (write0_mask),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail[0])
  );

  ifu_regfile_64x64 u_rf_a1 (
    .clk          (clk),
    .ren          (read_enable[1]),
    .raddr        (read_row1),
    .rdata        (bank_a_data[127:64]),
    .wen          (write0_enable_q),
    .waddr        (write0_row),
    .wdata        (write0_word),
    .wmask        (write0_mask),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail[1])
  );

  ifu_regfile_64x64 u_rf_a2 (
    .clk          (clk),
    .ren          (read_enable[2]),
    .raddr        (read_row2),
    .rdata        (bank_a_data[191:128]),
    .wen          (write0_enable_q),
    .waddr        (write0_row),
    .wdata        (write0_word),
    .wmask        (write0_mask),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail[2])
  );

  ifu_regfile_64x64 u_rf_a3 (
    .clk          (clk),
    .ren          (read_enable[3]),
    .raddr        (read_row3),
    .rdata        (bank_a_data[255:192]),
    .wen          (write0_enable_q),
    .waddr        (write0_row),
    .wdata        (write0_word),
    .wmask        (write0_mask),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail[3])
  );

  // BANK B (WRITEBACK PORT 1)
  ifu_regfile_64x64 u_rf_b0 (
    .clk          (clk),
    .ren          (read_enable[0]),
    .raddr        (read_row0),
    .rdata        (bank_b_data[63:0]),
    .wen          (write1_enable_q),
    .waddr        (write1_row),
    .wdata        (write1_word),
    .wmask        (write1_mask),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail[4])
  );

  ifu_regfile_64x64 u_rf_b1 (
    .clk          (clk),
    .ren          (read_enable[1]),
    .raddr        (read_row1),
    .rdata        (bank_b_data[127:64]),
    .wen          (write1_enable_q),
    .waddr        (write1_row),
    .wdata        (write1_word),
    .wmask        (write1_mask),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail[5])
  );

  ifu_regfile_64x64 u_rf_b2 (
    .clk          (clk),
    .ren          (read_enable[2]),
    .raddr        (read_row2),
    .rdata        (bank_b_data[191:128]),
    .wen          (write1_enable_q),
    .waddr        (write1_row),
    .wdata        (write1_word),
    .wmask        (write1_mask),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail[6])
  );

  ifu_regfile_64x64 u_rf_b3 (
    .clk          (clk),
    .ren          (read_enable[3]),
    .raddr        (read_row3),
    .rdata        (bank_b_data[255:192]),
    .wen          (write1_enable_q),
    .waddr        (write1_row),
    .wdata        (write1_word),
    .wmask        (write1_mask),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail[7])
  );

endmodule
