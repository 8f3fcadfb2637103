`timescale 1ns / 1ps

// TAP controller: instructions, data registers, BIST start and status, resets and tdo timing
module tb_tap;

  import kf_pkg::*;

  localparam int STATUS_W = 4 + MBIST_BANKS;

  logic tck = 1'b0;
  logic trst_pin = 1'b0;
  logic rst_n;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic mbist_request;
  logic core_up = 1'b1;
  logic mbist_running = 1'b0;
  logic mbist_done = 1'b0;
  logic [MBIST_BANKS-1:0] mbist_fail = '0;

  int errors = 0;
  bit fault = 1'b0;

  always #20 tck = ~tck;

  // released on the falling edge, as at the top
  kf_reset_sync u_reset (
    .clk(!tck),
    .rst_in_n(trst_pin),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  kf_tap u_tap (
    .tck(tck),
    .rst_n(rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_request(mbist_request),
    .core_up(core_up),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // tdo may move only on the falling edge
  always @(tdo) begin
    if (rst_n === 1'b1 && tck !== 1'b0) begin
      $error("tdo changed while tck is high");
      errors++;
    end
  end

  // the tester drives tms and tdi on the falling edge and samples tdo on the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic go_idle();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      clock(bit_index == 3, value[bit_index], captured[bit_index]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      clock(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    step(1'b1);
    step(1'b0);
    #1;
  endtask

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] wanted);
    #1;
    if (fault) begin
      wanted = ~wanted;
    end
    if (got !== wanted) begin
      $error("%s: got %h, expected %h", what, got, wanted);
      errors++;
    end
  endtask

  initial begin
    logic [3:0] captured_ir;
    logic [63:0] captured;
    if ($test$plusargs("fault")) begin
      fault = 1'b1;
    end
    #100;
    trst_pin = 1'b1;
    repeat (3) @(posedge tck);

    // IDCODE after reset, with no instruction loaded
    step(1'b0);
    shift_dr(32, 64'h0, captured);
    check("IDCODE after reset", captured, {32'd0, IDCODE_VALUE});

    // the instruction register captures 0001
    shift_ir(TAP_BYPASS, captured_ir);
    check("IR capture", {60'd0, captured_ir}, 64'h1);

    // bypass is one flop long and captures 0
    shift_dr(9, 64'h1A5, captured);
    check("BYPASS", captured, (64'h1A5 << 1) & 64'h1FF);
    shift_ir(4'b0101, captured_ir);
    shift_dr(9, 64'h0C3, captured);
    check("unused code as BYPASS", captured, 64'h0C3 << 1);

    // IDCODE again, and tdi enters at the far end of the 32 bits
    shift_ir(TAP_IDCODE, captured_ir);
    shift_dr(40, 64'hAB, captured);
    check("IDCODE then tdi", captured, {24'd0, 8'hAB, IDCODE_VALUE});

    // start request: set, read back, clear
    shift_ir(TAP_MBIST_CTRL, captured_ir);
    shift_dr(1, 64'h1, captured);
    check("MBIST_CTRL capture before", captured, 64'h0);
    check("start request set", {63'd0, mbist_request}, 64'h1);
    shift_dr(1, 64'h1, captured);
    check("MBIST_CTRL capture after", captured, 64'h1);
    shift_dr(1, 64'h0, captured);
    check("start request cleared", {63'd0, mbist_request}, 64'h0);

    // status: running, then done with fail bits, which only done lets through
    mbist_running = 1'b1;
    mbist_fail = 24'h81_0204;
    repeat (3) @(posedge tck);
    shift_ir(TAP_MBIST_STATUS, captured_ir);
    shift_dr(STATUS_W, 64'h0, captured);
    check("status while running", captured, 64'b0010);
    mbist_running = 1'b0;
    mbist_done = 1'b1;
    repeat (3) @(posedge tck);
    shift_dr(STATUS_W, 64'h0, captured);
    check("status when done", captured, {32'd0, 24'h81_0204, 4'b0100});

    // a start raised while the core is in reset is refused and never reaches the core
    core_up = 1'b0;
    repeat (3) @(posedge tck);
    shift_ir(TAP_MBIST_CTRL, captured_ir);
    shift_dr(1, 64'h1, captured);
    check("refused start request", {63'd0, mbist_request}, 64'h0);
    shift_ir(TAP_MBIST_STATUS, captured_ir);
    shift_dr(STATUS_W, 64'h0, captured);
    check("status refused in reset", captured, {32'd0, 24'h81_0204, 4'b1101});
    core_up = 1'b1;
    repeat (3) @(posedge tck);
    shift_ir(TAP_MBIST_CTRL, captured_ir);
    shift_dr(1, 64'h1, captured);
    check("held request stays refused", {63'd0, mbist_request}, 64'h0);
    shift_dr(1, 64'h0, captured);
    shift_dr(1, 64'h1, captured);
    check("request after refusal", {63'd0, mbist_request}, 64'h1);
    shift_ir(TAP_MBIST_STATUS, captured_ir);
    shift_dr(STATUS_W, 64'h0, captured);
    check("refusal cleared", captured, {32'd0, 24'h81_0204, 4'b0100});

    // five cycles of tms high: IDCODE again and the request dropped
    repeat (5) step(1'b1);
    #1;
    check("request dropped in Test-Logic-Reset", {63'd0, mbist_request}, 64'h0);
    step(1'b0);
    shift_dr(32, 64'h0, captured);
    check("IDCODE after tms reset", captured, {32'd0, IDCODE_VALUE});

    // trst_n in the middle of a shift clears everything
    shift_ir(TAP_MBIST_CTRL, captured_ir);
    shift_dr(1, 64'h1, captured);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    #3 trst_pin = 1'b0;
    #50;
    check("request dropped by trst_n", {63'd0, mbist_request}, 64'h0);
    trst_pin = 1'b1;
    step(1'b0);
    step(1'b0);
    shift_dr(32, 64'h0, captured);
    check("IDCODE right after trst_n", captured, {32'd0, IDCODE_VALUE});

    // the reset ends on the second rising edge after trst_n rises, with the pin rising in
    // either half of the tck cycle, and the TAP follows tms from the very next cycle
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge tck);
      #3 trst_pin = 1'b0;
      repeat (2) @(posedge tck);
      #(5 + 20 * phase) trst_pin = 1'b1;
      repeat (2) @(posedge tck);
      step(1'b0);
      shift_ir(TAP_BYPASS, captured_ir);
      check($sformatf("instruction capture right after trst_n, pin rising %0d ns after tck", 5 + 20 * phase),
        {60'd0, captured_ir}, 64'h1);
      shift_ir(TAP_IDCODE, captured_ir);
    end

    if (errors == 0) begin
      $display("PASS tb_tap");
    end else begin
      $display("FAIL tb_tap: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("timeout");
    $finish;
  end

endmodule
