module kf_tap (
  input  logic tck,
  input  logic rst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  output logic mbist_request,
  input  logic core_up,
  input  logic mbist_running,
  input  logic mbist_done,
  input  logic [kf_pkg::MBIST_BANKS-1:0] mbist_fail
);

  import kf_pkg::*;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE = 4'h1,
    SELECT_DR = 4'h2,
    CAPTURE_DR = 4'h3,
    SHIFT_DR = 4'h4,
    EXIT1_DR = 4'h5,
    PAUSE_DR = 4'h6,
    EXIT2_DR = 4'h7,
    UPDATE_DR = 4'h8,
    SELECT_IR = 4'h9,
    CAPTURE_IR = 4'hA,
    SHIFT_IR = 4'hB,
    EXIT1_IR = 4'hC,
    PAUSE_IR = 4'hD,
    EXIT2_IR = 4'hE,
    UPDATE_IR = 4'hF
  } tap_state_t;

  localparam int STATUS_W = 4 + MBIST_BANKS;

  // controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [TAP_IR_W-1:0] ir_shift;
  logic [TAP_IR_W-1:0] instruction;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
      instruction <= TAP_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= TAP_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[TAP_IR_W-1:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // status from the core
  logic core_up_tck;
  logic running_tck;
  logic done_tck;
  logic [STATUS_W-1:0] status;
  logic refused;

  kf_sync #(
    .WIDTH(3)
  ) u_sync_status (
    .clk(tck),
    .rst_n(rst_n),
    .d({core_up, mbist_running, mbist_done}),
    .q({core_up_tck, running_tck, done_tck})
  );

  // the fail bits do not change while done is set, so done qualifies them
  assign status = {mbist_fail & {MBIST_BANKS{done_tck}}, refused, done_tck, running_tck, !core_up_tck};

  // data registers share one shift register, with tdi entering at the selected length
  logic [31:0] dr_shift;
  logic start_level;
  logic rising_request;

  assign rising_request = (state == UPDATE_DR) && (instruction == TAP_MBIST_CTRL) && dr_shift[0] && !start_level;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            TAP_IDCODE: dr_shift <= IDCODE_VALUE;
            TAP_MBIST_CTRL: dr_shift <= {31'd0, start_level};
            TAP_MBIST_STATUS: dr_shift <= {{(32 - STATUS_W){1'b0}}, status};
            default: dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            TAP_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
            TAP_MBIST_STATUS: dr_shift[STATUS_W-1:0] <= {tdi, dr_shift[STATUS_W-1:1]};
            default: dr_shift[0] <= tdi;
          endcase
        end
        default: ;
      endcase
    end
  end

  // start request; a request raised while the core is in reset is refused and never
  // reaches the core
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_level <= 1'b0;
      mbist_request <= 1'b0;
      refused <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_level <= 1'b0;
      mbist_request <= 1'b0;
      refused <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == TAP_MBIST_CTRL)) begin
      start_level <= dr_shift[0];
      if (!dr_shift[0]) begin
        mbist_request <= 1'b0;
      end else if (rising_request) begin
        mbist_request <= core_up_tck;
        refused <= !core_up_tck;
      end
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: tdo <= ir_shift[0];
        SHIFT_DR: tdo <= dr_shift[0];
        default: tdo <= 1'b0;
      endcase
    end
  end

endmodule
