`timescale 1ns / 1ps

module tb_mbist;

  localparam int BANKS = 4;
  localparam int RUN_CYCLES = 2603;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic start = 1'b0;
  logic running;
  logic done;
  logic [BANKS-1:0] fail;

  logic bist_mode;
  logic bist_req;
  logic bist_write;
  logic [7:0] bist_addr;
  logic [31:0] bist_wdata;
  logic [BANKS-1:0][31:0] rdata;

  logic req = 1'b0;
  logic write = 1'b0;
  logic [7:0] addr = 8'h00;
  logic [31:0] wdata = 32'h0;

  int errors = 0;
  longint cycle = 0;

  always #3.2 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  kf_mbist #(.BANKS(BANKS)) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .running(running),
    .done(done),
    .fail(fail),
    .bist_mode(bist_mode),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .rdata(rdata)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    kf_sram_256x32 u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .req(req),
      .write(write),
      .addr(addr),
      .wdata(wdata ^ (32'h1111_1111 * bank)),
      .rdata(rdata[bank]),
      .bist_mode(bist_mode),
      .bist_req(bist_req),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic idle_cycle();
    @(negedge clk);
    req = 1'b0;
    write = 1'b0;
  endtask

  task automatic write_word(input logic [7:0] word_address, input logic [31:0] data);
    @(negedge clk);
    req = 1'b1;
    write = 1'b1;
    addr = word_address;
    wdata = data;
    @(negedge clk);
    req = 1'b0;
    write = 1'b0;
  endtask

  // a read issued in cycle t must show on rdata in cycle t+3 and not previous
  task automatic read_check(input logic [7:0] word_address, input logic [31:0] data, input bit same = 1'b0);
    logic [BANKS-1:0][31:0] previous;
    @(negedge clk);
    req = 1'b1;
    write = 1'b0;
    addr = word_address;
    @(negedge clk);
    req = 1'b0;
    previous = rdata;
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      check(rdata[bank] === previous[bank], $sformatf("bank %0d rdata changed two cycles after the read", bank));
    end
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      check(rdata[bank] == (same ? data : data ^ (32'h1111_1111 * bank)),
        $sformatf("bank %0d read %02h gave %08h", bank, word_address, rdata[bank]));
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic run_bist(input logic [BANKS-1:0] expected_fail, input string what);
    longint started;
    longint first_fail;
    pulse_start();
    started = cycle - 1;
    first_fail = -1;
    check(running && !done, {what, ": running and not done after start"});
    while (!done) begin
      @(negedge clk);
      if ((fail != 0) && (first_fail < 0)) first_fail = cycle - started;
      if (cycle - started > RUN_CYCLES + 10) break;
    end
    check(done, {what, ": run did not end"});
    check(!running, {what, ": still running at done"});
    check(cycle - started == RUN_CYCLES, $sformatf("%s: run took %0d cycles", what, cycle - started));
    check(fail == expected_fail, $sformatf("%s: fail %b, expected %b", what, fail, expected_fail));
    $display("%s: %0d cycles, fail %b, first fail at cycle %0d of the run", what, cycle - started, fail, first_fail);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!done && !running && (fail == 0), "status after reset");

    // functional latency and hold
    write_word(8'h05, 32'h1234_5678);
    write_word(8'h06, 32'hCAFE_F00D);
    read_check(8'h05, 32'h1234_5678);
    write_word(8'h07, 32'h0BAD_0BAD);
    idle_cycle();
    for (int bank = 0; bank < BANKS; bank++) begin
      check(rdata[bank] == (32'h1234_5678 ^ (32'h1111_1111 * bank)), "rdata held over a write");
    end
    read_check(8'h06, 32'hCAFE_F00D);
    read_check(8'h07, 32'h0BAD_0BAD);

    // contents kept through reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    read_check(8'h06, 32'hCAFE_F00D);

    // clean run, then a functional access as soon as done is seen
    run_bist(4'b0000, "clean");
    write_word(8'h10, 32'h5555_AAAA);
    read_check(8'h10, 32'h5555_AAAA);
    // march leaves zeros where the walk did not write
    read_check(8'h05, 32'h0000_0000, 1'b1);

    // stuck data bit in bank 2
    force g_bank[2].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r[9] = 1'b1;
    run_bist(4'b0100, "bank 2 read bit 9 stuck at 1");
    release g_bank[2].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r[9];

    // stuck address line in bank 1
    force g_bank[1].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[6] = 1'b0;
    run_bist(4'b0010, "bank 1 address line 6 stuck at 0");
    release g_bank[1].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[6];

    // clean again: fail bits clear at start
    run_bist(4'b0000, "clean after faults");

    // reset in mid-run
    pulse_start();
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(!bist_mode && !running && !done && (fail == 0), "status in reset");
    rst_n = 1'b1;
    write_word(8'h20, 32'h0F0F_F0F0);
    read_check(8'h20, 32'h0F0F_F0F0);
    run_bist(4'b0000, "after reset");

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $error("tb_mbist: %0d errors", errors);
    end
    $finish;
  end

  // forced breach of the idle rule, for +violate runs only
  initial begin
    if ($test$plusargs("violate")) begin
      wait (rst_n);
      @(posedge bist_mode);
      @(negedge clk);
      @(negedge clk);
      force g_bank[3].u_bank.memory_enable = 1'b1;
      @(negedge clk);
      release g_bank[3].u_bank.memory_enable;
    end
  end

endmodule
