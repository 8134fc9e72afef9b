// IEEE 1149.1 TAP controller with the block's IDCODE and MBIST registers.
module ifu_tap #(
  parameter        MACROS = 14,
  parameter [31:0] IDCODE = 32'h1c0a_1001
) (
  input             tck,
  input             trst_n,
  input             tms,
  input             tdi,
  output reg        tdo,

  // MBIST
  output reg        mbist_start,
  output reg        mbist_update,
  input             mbist_done,
  input      [MACROS-1:0] mbist_result
);

  localparam [3:0] IR_IDCODE       = 4'b0001;
  localparam [3:0] IR_MBIST_CTRL   = 4'b0010;
  localparam [3:0] IR_MBIST_STATUS = 4'b0011;

  localparam [3:0] TEST_LOGIC_RESET = 4'hf;
  localparam [3:0] RUN_TEST_IDLE    = 4'hc;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'he;
  localparam [3:0] SHIFT_IR         = 4'ha;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hb;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hd;

  // STATE MACHINE
  reg [3:0] state;
  reg [3:0] next_state;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  reg  [3:0] ir;
  reg  [3:0] ir_shift;
  reg  [3:0] ir_shift_next;
  wire       tap_reset;

  assign tap_reset = ~trst_n | (state == TEST_LOGIC_RESET);

  always @(*) begin
    case (state)
      CAPTURE_IR: ir_shift_next = 4'b0001;
      SHIFT_IR:   ir_shift_next = {tdi, ir_shift[3:1]};
      default:    ir_shift_next = ir_shift;
    endcase
  end

  always @(posedge tck) begin
    ir_shift <= ir_shift_next;
    if (tap_reset)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // MBIST STATUS CROSSING
  // Done rises long after the last fail-bit update, so the fail bits are taken
  // only while the synchronised done is high.
  wire        done_sync;
  wire [MACROS:0] status;

  ifu_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  assign status = {done_sync, mbist_result & {MACROS{done_sync}}};

  // DATA REGISTERS
  reg [31:0] dr;
  reg [31:0] dr_next;

  always @(*) begin
    dr_next = dr;
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_next = IDCODE;
        IR_MBIST_CTRL:   dr_next = {31'd0, mbist_start};
        IR_MBIST_STATUS: dr_next = {{(31 - MACROS){1'b0}}, status};
        default:         dr_next = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_next = {tdi, dr[31:1]};
        IR_MBIST_STATUS: dr_next = {{(31 - MACROS){1'b0}}, tdi, dr[MACROS:1]};
        default:         dr_next = {31'd0, tdi};
      endcase
    end
  end

  always @(posedge tck)
    dr <= dr_next;

  // MBIST CONTROL
  // mbist_update is high for one TCK period from the edge that leaves Update-DR with
  // MBIST_CTRL selected, which also loads the start bit. The core takes each rise as
  // one update and reads the start bit with it, since no TCK flop holds a known value
  // after power-up.
  wire control_update;

  assign control_update = (state == UPDATE_DR) & (ir == IR_MBIST_CTRL);

  always @(posedge tck) begin
    if (tap_reset) begin
      mbist_start  <= 1'b0;
      mbist_update <= 1'b0;
    end else begin
      mbist_update <= control_update;
      if (control_update)
        mbist_start <= dr[0];
    end
  end

  // TDO
  // Registered on the rising edge, so it shows the bit that the next rising edge
  // shifts out.
  always @(posedge tck) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (next_state == SHIFT_DR)
      tdo <= dr_next[0];
    else if (next_state == SHIFT_IR)
      tdo <= ir_shift_next[0];
    else
      tdo <= 1'b0;
  end

endmodule
