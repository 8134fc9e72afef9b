// TAP
localparam int TAP_IR_LENGTH = 4;
localparam bit [3:0] IR_CAPTURE = 4'b0001;
localparam bit [3:0] IR_IDCODE = 4'b0001;
localparam bit [3:0] IR_MBIST_CTRL = 4'b0010;
localparam bit [3:0] IR_MBIST_STATUS = 4'b0011;
localparam bit [3:0] IR_BYPASS = 4'b1111;
localparam bit [31:0] IDCODE_VALUE = 32'h1C0A1001;
localparam real TCK_PERIOD_NS = 20.0;

// DATA REGISTERS
localparam int DR_IDCODE_LENGTH = 32;
localparam int DR_MBIST_CTRL_LENGTH = 1;
localparam int MBIST_CTRL_START_MSB = 0;
localparam int MBIST_CTRL_START_LSB = 0;
localparam int DR_MBIST_STATUS_LENGTH = 19;
localparam int MBIST_STATUS_DONE_MSB = 18;
localparam int MBIST_STATUS_DONE_LSB = 18;
localparam int MBIST_STATUS_FAIL_MSB = 17;
localparam int MBIST_STATUS_FAIL_LSB = 0;
localparam int DR_BYPASS_LENGTH = 1;

// FAIL BITS
localparam int MBIST_MACROS = 18;
localparam string MBIST_FAIL_INSTANCE [MBIST_MACROS] = '{
  "u_ifu.u_frontend.bank_16k[0].u_cache.way[0].u_data.u_macro",
  "u_ifu.u_frontend.bank_16k[1].u_cache.way[0].u_data.u_macro",
  "u_ifu.u_frontend.bank_16k[0].u_cache.way[0].u_tags.u_macro",
  "u_ifu.u_frontend.bank_16k[1].u_cache.way[0].u_tags.u_macro",
  "u_ifu.u_frontend.bank_16k[0].u_btb.u_targets.u_macro",
  "u_ifu.u_frontend.bank_16k[1].u_btb.u_targets.u_macro",
  "u_ifu.u_backend.u_register_file.u_rf_a0.u_macro",
  "u_ifu.u_backend.u_register_file.u_rf_a1.u_macro",
  "u_ifu.u_backend.u_register_file.u_rf_a2.u_macro",
  "u_ifu.u_backend.u_register_file.u_rf_a3.u_macro",
  "u_ifu.u_backend.u_register_file.u_rf_b0.u_macro",
  "u_ifu.u_backend.u_register_file.u_rf_b1.u_macro",
  "u_ifu.u_backend.u_register_file.u_rf_b2.u_macro",
  "u_ifu.u_backend.u_register_file.u_rf_b3.u_macro",
  "u_ifu.u_frontend.bank_16k[0].u_cache.way[1].u_data.u_macro",
  "u_ifu.u_frontend.bank_16k[1].u_cache.way[1].u_data.u_macro",
  "u_ifu.u_frontend.bank_16k[0].u_cache.way[1].u_tags.u_macro",
  "u_ifu.u_frontend.bank_16k[1].u_cache.way[1].u_tags.u_macro"
};

// SEQUENCES
// Bit i of a vector belongs to the i-th TCK of its sequence.
localparam int SEQUENCE_START_TCKS = 22;
localparam bit [21:0] SEQUENCE_START_TMS = 22'b0110010110000011011111;
localparam bit [21:0] SEQUENCE_START_TDI = 22'b0010000000100000000000;
localparam bit [21:0] SEQUENCE_START_TDO_CHECKED = 22'b0010000011110000000000;
localparam bit [21:0] SEQUENCE_START_TDO = 22'b0000000000010000000000;
localparam int SEQUENCE_STATUS_TCKS = 34;
localparam bit [33:0] SEQUENCE_STATUS_TMS = 34'b0110000000000000000000010110000011;
localparam bit [33:0] SEQUENCE_STATUS_TDI = 34'b0000000000000000000000000000110000;
localparam bit [33:0] SEQUENCE_STATUS_TDO_CHECKED = 34'b0000000000000000000000000011110000;
localparam bit [33:0] SEQUENCE_STATUS_TDO = 34'b0000000000000000000000000000010000;
localparam int SEQUENCE_WAIT_TCKS = 150;
localparam int SEQUENCE_STATUS_FIRST_BIT = 13;
localparam int SEQUENCE_STATUS_SAMPLE = 10;
localparam int MBIST_START_TO_DONE_CYCLES = 2695;
