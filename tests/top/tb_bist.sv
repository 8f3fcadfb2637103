`timescale 1ns / 1ps

// BIST start and drain at the top, with behavioural partitions: a run started through the TAP
// in mid-traffic, the port closure, the drain, the status, and the starts that must not happen
module tb_bist;

  import kf_pkg::*;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic trst_n = 1'b0;

  logic [HIT_LINKS-1:0] hit_valid = '0;
  logic [HIT_LINKS-1:0] hit_ready;
  hit_t [HIT_LINKS-1:0] hit_data = '0;
  logic seed_valid = 1'b0;
  logic seed_ready;
  seed_t seed_data = '0;
  logic trk_valid;
  logic trk_ready = 1'b0;
  track_t trk_data;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  bit fault = 1'b0;

  always #3.2 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #5 clk_fabric = ~clk_fabric;
  end
  initial begin
    #7.7;
    forever #20 tck = ~tck;
  end

  brolga_kf u_dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hit0_valid(hit_valid[0]),
    .hit0_ready(hit_ready[0]),
    .hit0_data(hit_data[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_ready(hit_ready[1]),
    .hit1_data(hit_data[1]),
    .hit2_valid(hit_valid[2]),
    .hit2_ready(hit_ready[2]),
    .hit2_data(hit_data[2]),
    .hit3_valid(hit_valid[3]),
    .hit3_ready(hit_ready[3]),
    .hit3_data(hit_data[3]),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data(seed_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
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

  // traffic: hits on all streams, a seed now and then, and tracks taken with back-pressure
  bit traffic = 1'b0;
  int seeds_accepted = 0;
  int tracks_delivered = 0;
  int hits_accepted = 0;
  int event_id = 0;
  int slot_next [LAYERS];
  logic [HIT_LINKS-1:0] hit_taken = '0;
  bit seed_taken = 1'b0;

  always @(posedge clk_core) begin
    hit_taken = hit_valid & hit_ready;
    seed_taken = seed_valid && seed_ready;
    hits_accepted += $countones(hit_taken);
    if (seed_taken) begin
      seeds_accepted++;
    end
    if (trk_valid && trk_ready) begin
      tracks_delivered++;
    end
  end

  always @(negedge clk_core) begin
    for (int stream = 0; stream < HIT_LINKS; stream++) begin
      if (!hit_valid[stream] || hit_taken[stream]) begin
        hit_valid[stream] = traffic && ($urandom_range(0, 1) == 1);
        if (hit_valid[stream]) begin
          int layer;
          layer = $urandom_range(0, LAYERS - 1);
          hit_data[stream].layer = 3'(layer);
          hit_data[stream].slot = 8'(slot_next[layer]);
          hit_data[stream].coord = 16'($urandom);
          hit_data[stream].width = 5'($urandom_range(0, 29));
          slot_next[layer] = (slot_next[layer] + 1) % 256;
        end
      end
    end
    if (!seed_valid || seed_taken) begin
      seed_valid = traffic && ($urandom_range(0, 9) == 0);
      if (seed_valid) begin
        seed_data = seed_t'({$urandom, $urandom, $urandom});
        seed_data.event_id = 12'(event_id);
        event_id++;
      end
    end
    trk_ready = $urandom_range(0, 3) != 0;
  end

  // hit ports close within two cycles of the start
  int closed_hits = 0;

  always @(posedge clk_core) begin
    if (u_dut.u_mbist_sequencer.state == 2'd2 && (|hit_ready || seed_ready)) begin
      $error("a port is open while the top drains for BIST");
      errors++;
    end
  end

  // the engines may start only on an empty block
  int bist_starts = 0;

  always @(posedge clk_core) begin
    if (u_dut.mbist_start) begin
      bist_starts++;
      if (seeds_accepted != tracks_delivered) begin
        $error("BIST started with %0d tracks in flight", seeds_accepted - tracks_delivered);
        errors++;
      end
      if (!u_dut.intake_empty || !u_dut.merge_empty || !u_dut.dispatcher_idle) begin
        $error("BIST started with hits, records or tracks in the top");
        errors++;
      end
    end
  end

  // TAP driver
  task automatic jtag_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_step(input logic tms_value);
    logic unused;
    jtag_clock(tms_value, 1'b0, unused);
  endtask

  task automatic jtag_ir(input logic [3:0] value);
    logic unused;
    jtag_step(1'b1);
    jtag_step(1'b1);
    jtag_step(1'b0);
    jtag_step(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      jtag_clock(bit_index == 3, value[bit_index], unused);
    end
    jtag_step(1'b1);
    jtag_step(1'b0);
  endtask

  task automatic jtag_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    captured = '0;
    jtag_step(1'b1);
    jtag_step(1'b0);
    jtag_step(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      jtag_clock(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    jtag_step(1'b1);
    jtag_step(1'b0);
  endtask

  task automatic set_start(input logic level);
    logic [31:0] unused;
    jtag_ir(TAP_MBIST_CTRL);
    jtag_dr(1, {31'd0, level}, unused);
  endtask

  task automatic read_status(output logic [31:0] status);
    jtag_ir(TAP_MBIST_STATUS);
    jtag_dr(4 + MBIST_BANKS, 32'd0, status);
  endtask

  // AHB-Lite read
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata, output bit error);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    do @(posedge clk_fabric); while (!ahb_hreadyout);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge clk_fabric); while (!ahb_hreadyout);
    error = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic expect_status(input string what, input logic [31:0] mask, input logic [31:0] wanted);
    logic [31:0] status;
    read_status(status);
    if (fault) begin
      wanted = ~wanted;
    end
    if ((status & mask) !== (wanted & mask)) begin
      $error("%s: MBIST_STATUS %h, expected %h under %h", what, status, wanted, mask);
      errors++;
    end
  endtask

  localparam logic [31:0] FIELDS = 32'h0000_000F;
  localparam logic [31:0] ALL = 32'h0FFF_FFFF;

  initial begin
    logic [31:0] rdata;
    bit error;
    int starts_before;
    if ($test$plusargs("fault")) begin
      fault = 1'b1;
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      slot_next[layer] = 0;
    end
    #100;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge tck);
    expect_status("after reset", FIELDS, 32'b0000);

    // a run started in mid-traffic
    traffic = 1'b1;
    repeat (2000) @(posedge clk_core);
    set_start(1'b1);
    repeat (20) @(posedge clk_core);
    ahb_read(16'h4000, rdata, error);
    if (!error) begin
      $error("a partition read during BIST answered OKAY");
      errors++;
    end
    // STATUS stays readable, with BIST running and the ports closed
    ahb_read(16'h0008, rdata, error);
    if (error || rdata[3:0] !== 4'b1010) begin
      $error("STATUS read during BIST gave %h (error %0d), expected bits 3:0 = 1010", rdata, error);
      errors++;
    end
    expect_status("running", FIELDS, 32'b0010);
    wait (u_dut.u_mbist_sequencer.done);
    traffic = 1'b0;
    repeat (40) @(posedge tck);
    // every partition model reports fail pattern 0101, the hit buffer passes
    expect_status("done", ALL, {16'h5555, 8'h00, 4'b0100});
    ahb_read(16'h0008, rdata, error);
    if (error || rdata[2:0] !== 3'b101) begin
      $error("STATUS after the run: %h (error %0d), expected map stale and done", rdata, error);
      errors++;
    end
    if (bist_starts != 1) begin
      $error("%0d BIST starts, expected 1", bist_starts);
      errors++;
    end
    repeat (400) @(posedge clk_core);
    if (seeds_accepted != tracks_delivered) begin
      $error("%0d seeds accepted, %0d tracks delivered", seeds_accepted, tracks_delivered);
      errors++;
    end
    $display("run done: %0d hits, %0d seeds, %0d tracks", hits_accepted, seeds_accepted, tracks_delivered);

    // a core reset with the request still high starts nothing
    starts_before = bist_starts;
    rst_core_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_core);
    if (bist_starts != starts_before) begin
      $error("a core reset with the request high started a run");
      errors++;
    end

    // a TAP reset that drops the request starts nothing
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    repeat (20) @(posedge clk_core);
    if (bist_starts != starts_before) begin
      $error("a TAP reset started a run");
      errors++;
    end

    // a start raised during a core reset is refused
    repeat (4) @(posedge tck);
    rst_core_n = 1'b0;
    repeat (4) @(posedge tck);
    set_start(1'b1);
    expect_status("refused", FIELDS, 32'b1001);
    rst_core_n = 1'b1;
    repeat (400) @(posedge clk_core);
    if (bist_starts != starts_before) begin
      $error("a refused start began a run");
      errors++;
    end
    expect_status("refused after reset", FIELDS, 32'b1000);

    // lowered and raised again it starts a second run on an idle block, in which a stuck
    // read bit of bank 5 must fail that bank alone
    set_start(1'b0);
    force u_dut.u_hit_buffer.g_bank[5].u_sram.rdata[3] = 1'b1;
    set_start(1'b1);
    wait (bist_starts == starts_before + 1);
    wait (u_dut.u_mbist_sequencer.done);
    release u_dut.u_hit_buffer.g_bank[5].u_sram.rdata[3];
    repeat (10) @(posedge tck);
    expect_status("second run", ALL, {16'h5555, 8'h20, 4'b0100});

    // core reset up to three tck cycles before a capture of MBIST_STATUS; the TAP's done lags
    // the core by two tck cycles, and a capture that still shows done must carry the run's fail bits
    begin
      logic [23:0] run_fail;
      int with_done;
      int without_done;
      int wrong_fail;
      run_fail = {16'h5555, 8'h00};
      if (fault) begin
        run_fail = ~run_fail;
      end
      with_done = 0;
      without_done = 0;
      wrong_fail = 0;
      for (int lead = 5; lead < 120; lead += 10) begin
        logic [31:0] status;
        set_start(1'b0);
        starts_before = bist_starts;
        set_start(1'b1);
        wait (bist_starts == starts_before + 1);
        wait (u_dut.u_mbist_sequencer.done);
        repeat (4) @(posedge tck);

        // the capture is on the third rising edge of tck in jtag_dr
        jtag_ir(TAP_MBIST_STATUS);
        fork
          jtag_dr(4 + MBIST_BANKS, 32'd0, status);
          begin
            #(120 - lead);
            rst_core_n = 1'b0;
            repeat (3) @(posedge clk_core);
            #1 rst_core_n = 1'b1;
          end
        join

        if (!status[2]) begin
          without_done++;
        end else if (status[27:4] === run_fail) begin
          with_done++;
        end else begin
          wrong_fail++;
          $error("core reset %0d ns before the capture: MBIST_STATUS %h shows done with fail bits %h, expected %h",
            lead, status, status[27:4], run_fail);
          errors++;
        end
        repeat (40) @(posedge clk_core);
        repeat (2) @(posedge tck);
      end
      $display("core reset before an MBIST_STATUS capture: %0d done with the run's fail bits, %0d done with other fail bits, %0d not done",
        with_done, wrong_fail, without_done);
      if (with_done + wrong_fail == 0 || without_done == 0) begin
        $error("core reset before an MBIST_STATUS capture: the placements do not reach both done and not done");
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_bist");
    end else begin
      $display("FAIL tb_bist: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("timeout");
    $finish;
  end

endmodule
