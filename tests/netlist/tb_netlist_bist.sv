// memory BIST of the top with four partitions, started and read back through the TAP pins
module tb_netlist_bist;

  timeunit 1ns;
  timeprecision 1ps;

  import kf_pkg::*;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic trst_n = 1'b0;
  wire tms;
  wire tdi;
  wire tdo;
  wire [SCAN_CHAINS-1:0] scan_out;

  always #3.2 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #5 clk_fabric = ~clk_fabric;
  end
  initial begin
    #7.7;
    forever #20 tck = ~tck;
  end

  brolga_kf dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hit0_valid(1'b0),
    .hit0_ready(),
    .hit0_data('0),
    .hit1_valid(1'b0),
    .hit1_ready(),
    .hit1_data('0),
    .hit2_valid(1'b0),
    .hit2_ready(),
    .hit2_data('0),
    .hit3_valid(1'b0),
    .hit3_ready(),
    .hit3_data('0),
    .seed_valid(1'b0),
    .seed_ready(),
    .seed_data('0),
    .trk_valid(),
    .trk_ready(1'b1),
    .trk_data(),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst('0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tms),
    .tap_tdi(tdi),
    .tap_tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  kf_tap_driver u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  localparam int STATUS_BITS = 4 + MBIST_BANKS;
  localparam int POLL_LIMIT = 200;

  int errors = 0;

  function automatic string sram_name(int bank);
    if (bank < LAYERS) begin
      return $sformatf("hit_buffer.bank%0d", bank);
    end
    return $sformatf("part%0d.map_bank%0d", (bank - LAYERS) / 4, (bank - LAYERS) % 4);
  endfunction

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [63:0] captured;
    u_tap.instruction(TAP_MBIST_STATUS);
    u_tap.data(STATUS_BITS, 64'd0, captured);
    status = captured[STATUS_BITS-1:0];
  endtask

  initial begin
    logic [63:0] captured;
    logic [STATUS_BITS-1:0] status;
    realtime started;
    realtime finished;
    bit running_seen;
    int polls;

    // resets held over a few edges of the slowest clock
    #200ns;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge tck);
    u_tap.reset_logic();

    // identification first, so a dead TAP is told apart from a failing BIST
    u_tap.instruction(TAP_IDCODE);
    u_tap.data(32, 64'd0, captured);
    $display("idcode: %h", captured[31:0]);
    if (captured[31:0] !== IDCODE_VALUE) begin
      $error("IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE);
      errors++;
    end

    read_status(status);
    $display("status after reset: %b", status[3:0]);
    if (status[3:0] !== 4'b0000) begin
      $error("status %b after reset, expected 0000", status[3:0]);
      errors++;
    end

    u_tap.instruction(TAP_MBIST_CTRL);
    u_tap.data(1, 64'd1, captured);
    started = $realtime;

    running_seen = 1'b0;
    polls = 0;
    do begin
      read_status(status);
      running_seen |= status[1];
      polls++;
    end while (status[2] !== 1'b1 && polls < POLL_LIMIT);
    finished = $realtime;

    if (!running_seen) begin
      $error("running never read back before done");
      errors++;
    end
    if (status[3:0] !== 4'b0100) begin
      $error("status %b at the end, expected 0100 (done)", status[3:0]);
      errors++;
    end
    $display("mbist: done %b running %b refused %b after %0d status reads, %.1f us from the update",
             status[2], status[1], status[3], polls, (finished - started) / 1us);
    for (int bank = 0; bank < MBIST_BANKS; bank++) begin
      $display("sram %s: %s", sram_name(bank),
               status[4 + bank] === 1'b1 ? "fail" : status[4 + bank] === 1'b0 ? "pass" : "unknown");
    end
    $display("mbist status %h, %0d bench errors", status, errors);
    $finish;
  end

  initial begin
    #400us;
    $fatal(1, "timeout");
  end

endmodule
