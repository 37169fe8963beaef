// Test access port

module afc_tap
  import afc_pkg::*;
(
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output bist_ctl_t           ctrl_o,
  input  logic [3:0]          status_i,
  input  logic                req_i,
  input  logic [RECORD_W-1:0] record_i,
  output logic                ack_o,
  input  logic [1:0]          axi_flags_i,
  input  logic [6:0]          axi_fields_i,
  output logic                axi_seen_o
);

  // controller states
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  // instructions
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BIST_READ   = 4'b0100;
  localparam logic [3:0] IR_AXI_STATUS  = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE = 32'h0AFC_0001;
  localparam int CTRL_W = $bits(bist_ctl_t);
  localparam int READ_W = RECORD_W + 1;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [READ_W-1:0] dr_shift;
  logic [READ_W-1:0] dr_shifted;
  logic [CTRL_W-1:0] ctrl;
  logic captured_valid;
  logic [1:0] axi_copy;

  // step the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // capture, shift and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // shift tdi in at the top bit of the selected register
  always_comb begin
    dr_shifted = '0;
    case (ir)
      IR_IDCODE:      dr_shifted[31:0] = {tdi, dr_shift[31:1]};
      IR_BIST_CTRL:   dr_shifted[CTRL_W-1:0] = {tdi, dr_shift[CTRL_W-1:1]};
      IR_BIST_STATUS: dr_shifted[3:0] = {tdi, dr_shift[3:1]};
      IR_BIST_READ:   dr_shifted = {tdi, dr_shift[READ_W-1:1]};
      IR_AXI_STATUS:  dr_shifted[8:0] = {tdi, dr_shift[8:1]};
      default:        dr_shifted[0] = tdi;
    endcase
  end

  // capture and shift the data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= '0;
      case (ir)
        IR_IDCODE:      dr_shift[31:0] <= IDCODE_VALUE;
        IR_BIST_CTRL:   dr_shift[CTRL_W-1:0] <= ctrl;
        IR_BIST_STATUS: dr_shift[3:0] <= status_i;
        IR_BIST_READ:   dr_shift <= {record_i, req_i & ~ack_o};
        IR_AXI_STATUS:  dr_shift[8:0] <= {axi_fields_i & {7{axi_copy[0]}}, axi_copy[1] & axi_copy[0], axi_copy[0]};
        default:        ;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // update the BIST controls
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      ctrl <= '0;
    end else if (state == UPDATE_DR && ir == IR_BIST_CTRL) begin
      ctrl <= dr_shift[CTRL_W-1:0];
    end
  end

  // The register keeps run in bit 0 and force_addr at the top, the reverse of
  // the packed control struct, so the fields are mapped one by one.
  always_comb begin
    ctrl_o.run = ctrl[0];
    ctrl_o.force_en = ctrl[1];
    ctrl_o.force_slice = ctrl[4:2];
    ctrl_o.force_macro = ctrl[6:5];
    ctrl_o.force_elem = ctrl[9:7];
    ctrl_o.force_addr = ctrl[17:10];
  end

  // Raise ack only while req is still seen high, so that a request dropped by a
  // core reset between capture and update is not acknowledged after the fact.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      captured_valid <= 1'b0;
      ack_o <= 1'b0;
    end else begin
      if (state == CAPTURE_DR) begin
        captured_valid <= (ir == IR_BIST_READ) & req_i & ~ack_o;
      end
      if (!req_i) begin
        ack_o <= 1'b0;
      end else if (state == UPDATE_DR && ir == IR_BIST_READ && captured_valid) begin
        ack_o <= 1'b1;
      end
    end
  end

  // Copy the synchronized read status flags. The fields are captured only
  // while the copy of error_seen is 1, because the core then holds them.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      axi_copy <= 2'b00;
    end else begin
      axi_copy <= axi_flags_i;
    end
  end

  assign axi_seen_o = axi_copy[0];

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
