`timescale 1ns / 1ps

// AHB-Lite bridge with the top registers and four partition models on the configuration bus
module tb_bridge;

  import kf_pkg::*;

  localparam int CORE_ERROR_WINDOW = 8;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_pin = 1'b0;
  logic rst_fabric_pin = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ports_open = 1'b1;

  logic reg_valid;
  logic reg_write;
  logic [10:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [PARTITIONS-1:0] cfg_valid;
  logic [PARTITIONS-1:0] cfg_write;
  logic [PARTITIONS-1:0][CFG_ADDR_W-1:0] cfg_addr;
  logic [PARTITIONS-1:0][31:0] cfg_wdata;
  logic [PARTITIONS-1:0] cfg_ack = '0;
  logic [PARTITIONS-1:0][31:0] cfg_rdata = '0;
  logic core_idle;
  logic in_flight_zero;
  logic map_stale_set = 1'b0;
  logic seed_accepted = 1'b0;
  logic track_delivered = 1'b0;
  logic [3:0] mismatch_count = '0;

  int errors = 0;
  bit fault = 1'b0;
  bit abort = 1'b0;

  always #3.2 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #5 clk_fabric = ~clk_fabric;
  end

  logic core_released;
  logic core_band_release;

  kf_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_pin),
    .test_mode(1'b0),
    .rst_out_n(core_released)
  );

  // the registered copy of the release that the top gives each band
  always_ff @(posedge clk_core or negedge core_released) begin
    if (!core_released) begin
      core_band_release <= 1'b0;
    end else begin
      core_band_release <= 1'b1;
    end
  end

  assign rst_core_n = core_band_release;

  kf_reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_pin),
    .test_mode(1'b0),
    .rst_out_n(rst_fabric_n)
  );

  kf_ahb_bridge u_bridge (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ports_open(ports_open),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .core_idle(core_idle)
  );

  kf_regs u_regs (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .seed_accepted(seed_accepted),
    .track_delivered(track_delivered),
    .mismatch_count(mismatch_count),
    .map_stale_set(map_stale_set),
    .bist_running(1'b0),
    .bist_done(1'b0),
    .ports_closed(!ports_open),
    .in_flight_zero(in_flight_zero)
  );

  // partition models: a word store each, answering after a delay of their own
  logic [31:0] memory [PARTITIONS][4096];
  int delay [PARTITIONS];
  int accesses [PARTITIONS];
  bit model_busy [PARTITIONS];

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_model
    initial begin
      for (int address = 0; address < 4096; address++) begin
        memory[partition][address] = 32'(partition * 4096 + address);
      end
      forever begin
        @(posedge clk_core);
        if (cfg_valid[partition]) begin
          bit write;
          logic [11:0] address;
          logic [31:0] data;
          write = cfg_write[partition];
          address = cfg_addr[partition];
          data = cfg_wdata[partition];
          if (model_busy[partition]) begin
            $error("partition %0d given a second access while one is outstanding", partition);
            errors++;
          end
          model_busy[partition] = 1'b1;
          accesses[partition]++;
          repeat (delay[partition]) @(posedge clk_core);
          #0.5;
          if (write) begin
            memory[partition][address] = data;
          end
          cfg_ack[partition] = 1'b1;
          cfg_rdata[partition] = write ? 32'd0 : memory[partition][address];
          @(posedge clk_core);
          #0.5;
          cfg_ack[partition] = 1'b0;
          cfg_rdata[partition] = '0;
          model_busy[partition] = 1'b0;
        end
      end
    end
  end

  // hreadyout stays high in the fabric reset and outside data phases, and the master keeps
  // IDLE until the reset ends
  bit data_phase = 1'b0;
  bit powered = 1'b0;

  // the reset flops see no edge at power-up, so the first edge is passed over
  always @(posedge clk_fabric) begin
    if (rst_fabric_n !== 1'b1) begin
      if (powered && ahb_hreadyout !== 1'b1) begin
        $error("hreadyout low during the fabric reset");
        errors++;
      end
      if (ahb_hsel && ahb_htrans[1]) begin
        $error("the bench started a transfer before the fabric reset ended");
        errors++;
      end
      data_phase = 1'b0;
      powered = 1'b1;
    end else begin
      if (!data_phase && ahb_hreadyout !== 1'b1) begin
        $error("wait state outside a data phase");
        errors++;
      end
      if (ahb_hreadyout) begin
        data_phase = ahb_hsel && ahb_htrans[1];
      end
    end
  end

  // one access outstanding on the configuration bus
  bit busy_seen [PARTITIONS];

  always @(negedge clk_core) begin
    busy_seen = model_busy;
  end

  always @(posedge clk_core) begin
    if (|cfg_valid) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (busy_seen[partition]) begin
          $error("an access started while partition %0d still holds one", partition);
          errors++;
        end
      end
    end
  end

  // one AHB-Lite transfer; every ERROR must come in its two-cycle form
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    bit first_error;
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge clk_fabric);
      if (abort) begin
        return;
      end
    end while (!ahb_hreadyout);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    first_error = 1'b0;
    forever begin
      @(posedge clk_fabric);
      if (abort) begin
        return;
      end
      if (ahb_hreadyout) begin
        break;
      end
      if (ahb_hresp) begin
        first_error = 1'b1;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error && !first_error) begin
      $error("ERROR response at %h without its first cycle", address);
      errors++;
    end
    #1;
    ahb_hwdata = 32'hDEAD_BEEF;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    transfer(1'b0, address, 32'd0, 3'b010, rdata, error);
    if (fault) begin
      value = ~value;
    end
    if (error || rdata !== value) begin
      $error("read %h: %h (error %0d), expected %h", address, rdata, error, value);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    transfer(1'b1, address, value, 3'b010, rdata, error);
    if (error) begin
      $error("write %h answered ERROR", address);
      errors++;
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    int count_before [PARTITIONS];
    count_before = accesses;
    transfer(write, address, 32'h1234_5678, size, rdata, error);
    if (!error) begin
      $error("%s %h size %0d: OKAY, expected ERROR", write ? "write" : "read", address, size);
      errors++;
    end
    repeat (20) @(posedge clk_core);
    if (accesses != count_before) begin
      $error("an ERROR transfer at %h reached a partition", address);
      errors++;
    end
  endtask

  function automatic logic [15:0] partition_address(int partition, int word);
    return {3'(AHB_TARGET_PART0 + partition), 11'(word), 2'b00};
  endfunction

  // core reset falls 1 ns either side of each fabric edge of a transfer; with the bench's
  // clocks these offsets never meet a core edge, where the reset would race the clock
  localparam int FALL_OFFSETS [4] = '{1, 4, 6, 9};

  // one transfer with the core reset falling fall ns after its address phase, or no reset if
  // fall is negative. cycles counts fabric cycles from the address phase to the end, and taken
  // is set when the core side took the request before the reset.
  task automatic cut_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input int fall, input bit close, output logic [31:0] rdata,
                              output bit error, output int cycles, output bit taken, output bit hung);
    realtime started;
    bit ended;
    ended = 1'b0;
    taken = 1'b0;
    hung = 1'b0;
    @(posedge clk_fabric);
    fork
      begin
        transfer(write, address, wdata, 3'b010, rdata, error);
        cycles = int'(($realtime - started - 1.0) / 10.0);
        ended = 1'b1;
      end
      begin
        @(posedge clk_fabric);
        started = $realtime;
        if (fall >= 0) begin
          #(fall);
          rst_core_pin = 1'b0;
          repeat (3) @(posedge clk_core);
          #1 rst_core_pin = 1'b1;
        end
      end
      // the ports close as the address is driven, and the fabric side's synchroniser still
      // shows them open when it raises the request. they open again as the core reset falls,
      // because the memory BIST sequencer's reset opens them.
      if (close) begin
        #1 ports_open = 1'b0;
        wait (ended || rst_core_n !== 1'b1);
        ports_open = 1'b1;
      end
      begin
        wait (ended || rst_core_n !== 1'b1 || core_idle !== 1'b1);
        taken = core_idle !== 1'b1 && rst_core_n === 1'b1;
      end
      begin
        for (int wait_cycle = 0; wait_cycle < 200 && !ended; wait_cycle++) begin
          @(posedge clk_fabric);
        end
        if (!ended) begin
          hung = 1'b1;
          abort = 1'b1;
          wait (ended);
          abort = 1'b0;
        end
      end
    join

    if (hung) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      rst_fabric_pin = 1'b0;
      @(posedge clk_fabric);
      #2 rst_fabric_pin = 1'b1;
      repeat (3) @(posedge clk_fabric);
    end

    // core back up, and no model still answering the cut transfer
    wait (rst_core_n === 1'b1);
    repeat (CORE_ERROR_WINDOW + 1) @(posedge clk_fabric);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      wait (!model_busy[partition]);
    end
  endtask

  task automatic core_reset_sweep(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit taken;
    bit hung;
    int cycles;
    int length;
    int answered_right;
    int answered_wrong;
    int answered_error;
    int unended;

    // length of an uncut read
    cut_transfer(1'b0, address, 32'd0, -1, 1'b0, rdata, error, cycles, taken, hung);
    if (fault) begin
      value = ~value;
    end
    if (hung || error || rdata !== value) begin
      $error("read %h before the core reset sweep: %h (error %0d), expected %h", address, rdata, error, value);
      errors++;
    end

    answered_right = 0;
    answered_wrong = 0;
    answered_error = 0;
    unended = 0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      foreach (FALL_OFFSETS[point]) begin
        int fall;
        fall = 10 * cycle + FALL_OFFSETS[point];
        cut_transfer(1'b0, address, 32'd0, fall, 1'b0, rdata, error, length, taken, hung);
        if (hung) begin
          unended++;
          $error("core reset %0d ns after the address phase of %h: the read never ended", fall, address);
          errors++;
        end else if (error) begin
          answered_error++;
        end else if (rdata === value) begin
          answered_right++;
        end else begin
          answered_wrong++;
          $error("core reset %0d ns after the address phase of %h: OKAY with %h, expected %h",
            fall, address, rdata, value);
          errors++;
        end
      end
    end

    $display("core reset in a read of %h (%0d cycles): %0d OKAY right, %0d OKAY wrong, %0d ERROR, %0d unended",
      address, cycles, answered_right, answered_wrong, answered_error, unended);
    if (answered_right + answered_wrong == 0 || answered_error == 0) begin
      $error("core reset in a read of %h: the placements do not reach both OKAY and ERROR", address);
      errors++;
    end
  endtask

  // core reset sweep of a partition write refused with the ports closed
  task automatic refused_write_sweep(input int partition, input int word, input logic [31:0] wdata);
    logic [15:0] address;
    logic [31:0] kept;
    logic [31:0] rdata;
    bit error;
    bit taken;
    bit hung;
    int cycles;
    int length;
    int count_before [PARTITIONS];
    int answered_error;
    int answered_okay;
    int performed;
    int unended;
    int cut_after_refusal;
    address = partition_address(partition, word);
    kept = memory[partition][word];

    // uncut write, refused by the core side
    count_before = accesses;
    cut_transfer(1'b1, address, wdata, -1, 1'b1, rdata, error, cycles, taken, hung);
    if (hung || !error || !taken || accesses != count_before) begin
      $error("write %h as the ports close: error %0d, taken by the core side %0d, hung %0d, %0s",
        address, error, taken, hung, (accesses != count_before) ? "performed" : "not performed");
      errors++;
    end

    answered_error = 0;
    answered_okay = 0;
    performed = 0;
    unended = 0;
    cut_after_refusal = 0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      foreach (FALL_OFFSETS[point]) begin
        int fall;
        fall = 10 * cycle + FALL_OFFSETS[point];
        count_before = accesses;
        cut_transfer(1'b1, address, wdata, fall, 1'b1, rdata, error, length, taken, hung);
        if (hung) begin
          unended++;
          $error("core reset %0d ns after the address phase of refused write %h: the write never ended",
            fall, address);
          errors++;
        end else if (error) begin
          answered_error++;
        end else begin
          answered_okay++;
          $error("core reset %0d ns after the address phase of refused write %h: OKAY", fall, address);
          errors++;
        end
        if (accesses != count_before || memory[partition][word] !== kept) begin
          performed++;
          $error("core reset %0d ns after the address phase of refused write %h: the write reached a partition",
            fall, address);
          errors++;
        end
        if (taken && fall < 10 * length) begin
          cut_after_refusal++;
        end
      end
    end

    $display("core reset in a refused write of %h (%0d cycles): %0d ERROR, %0d OKAY, %0d performed, %0d unended, %0d cut after the refusal",
      address, cycles, answered_error, answered_okay, performed, unended, cut_after_refusal);
    if (cut_after_refusal == 0) begin
      $error("core reset in a refused write of %h: no placement cuts the handshake after the refusal", address);
      errors++;
    end
    expect_read(address, kept);
  endtask

  initial begin
    logic [31:0] rdata;
    bit error;
    if ($test$plusargs("fault")) begin
      fault = 1'b1;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      delay[partition] = 2 + 3 * partition;
      accesses[partition] = 0;
      model_busy[partition] = 1'b0;
    end
    #50;
    rst_core_pin = 1'b1;
    rst_fabric_pin = 1'b1;
    #200;

    // top registers
    expect_read(16'h0000, 32'h4B46_0100);
    expect_read(16'h0004, {8'(LAYERS), 8'(TOTAL_LANES), 8'(LANES), 8'(PARTITIONS)});
    expect_read(16'h0008, 32'h0);
    expect_read(16'h0100, 32'h0);
    expect_write(16'h0000, 32'hFFFF_FFFF);
    expect_read(16'h0000, 32'h4B46_0100);
    @(posedge clk_core);
    #0.5 map_stale_set = 1'b1;
    @(posedge clk_core);
    #0.5 map_stale_set = 1'b0;
    expect_read(16'h0008, 32'h1);
    expect_write(16'h000C, 32'h0);
    expect_read(16'h0008, 32'h1);
    expect_write(16'h000C, 32'h1);
    expect_read(16'h0008, 32'h0);
    expect_read(16'h000C, 32'h0);

    // counts across the segment boundaries of the counters, up to bit 19
    begin
      int seeds_sent;
      int tracks_sent;
      int mismatches_sent;
      seeds_sent = 0;
      tracks_sent = 0;
      mismatches_sent = 0;
      for (int cycle = 0; cycle < 70000; cycle++) begin
        @(posedge clk_core);
        #0.5;
        seed_accepted = $urandom_range(0, 99) < 95;
        track_delivered = cycle > 20 && $urandom_range(0, 99) < 97 && seeds_sent > tracks_sent;
        mismatch_count = 4'($urandom_range(0, 15));
        seeds_sent += int'(seed_accepted);
        tracks_sent += int'(track_delivered);
        mismatches_sent += int'(mismatch_count);
        if (cycle % 10000 == 9999) begin
          @(posedge clk_core);
          #0.5;
          seed_accepted = 1'b0;
          track_delivered = 1'b0;
          mismatch_count = '0;
          expect_read(16'h0010, 32'(seeds_sent));
          expect_read(16'h0014, 32'(tracks_sent));
          expect_read(16'h0018, 32'(mismatches_sent));
          expect_read(16'h001C, 32'(seeds_sent - tracks_sent));
        end
      end
      if (in_flight_zero) begin
        $error("in_flight_zero with %0d tracks in flight", seeds_sent - tracks_sent);
        errors++;
      end
      for (int cycle = 0; cycle < seeds_sent - tracks_sent; cycle++) begin
        @(posedge clk_core);
        #0.5;
        track_delivered = 1'b1;
      end
      @(posedge clk_core);
      #0.5;
      track_delivered = 1'b0;
      repeat (3) @(posedge clk_core);
      if (!in_flight_zero) begin
        $error("in_flight_zero low with every track delivered");
        errors++;
      end
      expect_read(16'h001C, 32'd0);
    end

    // partitions, one at a time and broadcast
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      expect_read(partition_address(partition, 5), 32'(partition * 4096 + 5));
      expect_write(partition_address(partition, 9), 32'hA000_0000 + partition);
      expect_read(partition_address(partition, 9), 32'hA000_0000 + partition);
    end
    expect_write({3'(AHB_TARGET_BROADCAST), 11'h123, 2'b00}, 32'hB0B0_0123);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      expect_read(partition_address(partition, 'h123), 32'hB0B0_0123);
    end

    // malformed and refused transfers
    expect_error(1'b0, {3'(AHB_TARGET_BROADCAST), 11'h123, 2'b00}, 3'b010);
    expect_error(1'b1, partition_address(1, 7), 3'b000);
    expect_error(1'b0, partition_address(1, 7), 3'b001);
    expect_error(1'b1, partition_address(2, 7) | 16'h0002, 3'b010);
    expect_error(1'b0, {3'd6, 13'h0000}, 3'b010);
    expect_error(1'b1, {3'd7, 13'h0100}, 3'b010);
    expect_read(partition_address(1, 7), 32'(1 * 4096 + 7));
    ports_open = 1'b0;
    repeat (10) @(posedge clk_core);
    expect_error(1'b1, partition_address(0, 7), 3'b010);
    expect_error(1'b0, partition_address(2, 7), 3'b010);
    expect_error(1'b1, 16'h000C, 3'b010);
    expect_read(16'h0000, 32'h4B46_0100);
    expect_read(16'h0008, 32'h8);
    ports_open = 1'b1;
    repeat (10) @(posedge clk_core);
    expect_read(partition_address(0, 7), 32'(7));

    // core reset: refused while it lasts, a transfer cut by it ends with ERROR
    rst_core_pin = 1'b0;
    repeat (4) @(posedge clk_fabric);
    expect_error(1'b0, 16'h0000, 3'b010);
    // the core reset ends on the second rising edge after the pin rises, and a transfer that
    // starts more than 8 fabric cycles later is performed
    @(posedge clk_core);
    #1 rst_core_pin = 1'b1;
    repeat (2) @(posedge clk_core);
    repeat (CORE_ERROR_WINDOW) @(posedge clk_fabric);
    expect_read(16'h0000, 32'h4B46_0100);
    delay[3] = 40;
    fork
      begin
        transfer(1'b1, partition_address(3, 'h40), 32'hC0C0_0040, 3'b010, rdata, error);
        if (!error) begin
          $error("a write cut by a core reset answered OKAY");
          errors++;
        end
      end
      begin
        repeat (10) @(posedge clk_fabric);
        rst_core_pin = 1'b0;
        #30;
        rst_core_pin = 1'b1;
      end
    join
    wait (!model_busy[3]);
    repeat (10) @(posedge clk_fabric);
    expect_write(partition_address(2, 'h41), 32'hC0C0_0041);
    expect_read(partition_address(2, 'h41), 32'hC0C0_0041);

    // a read cut by a core reset ends with ERROR or with the right word
    delay[3] = 2 + 3 * 3;
    core_reset_sweep(16'h0000, 32'h4B46_0100);
    core_reset_sweep(partition_address(3, 'h0B6), 32'(3 * 4096 + 'h0B6));

    // a refused write cut by a core reset ends with ERROR and is never performed
    refused_write_sweep(2, 'h1C4, 32'hC0C0_01C4);

    // fabric reset in the middle of a slow write, at every offset, then a write in the first
    // cycle after the reset ends; the cut write lands whole or not at all
    for (int offset = 0; offset < 16; offset++) begin
      logic [11:0] cut_word;
      logic [11:0] next_word;
      logic [31:0] cut_before;
      cut_word = 12'h200 + 12'(offset);
      next_word = 12'h300 + 12'(offset);
      cut_before = memory[3][cut_word];
      delay[3] = 30;
      fork
        begin
          transfer(1'b1, partition_address(3, int'(cut_word)), 32'hD000_0000 + offset, 3'b010, rdata, error);
        end
        begin
          repeat (1 + offset) @(posedge clk_fabric);
          #2;
          rst_fabric_pin = 1'b0;
          abort = 1'b1;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          @(posedge clk_fabric);
          #2;
          rst_fabric_pin = 1'b1;
          abort = 1'b0;
        end
      join
      // the reset ends on the second rising edge after the pin rises, and the next transfer
      // starts in the first cycle after it
      @(posedge clk_fabric);
      #1;
      if (rst_fabric_n !== 1'b0) begin
        $error("offset %0d: fabric reset ended on the first edge after the pin", offset);
        errors++;
      end
      @(posedge clk_fabric);
      #1;
      if (rst_fabric_n !== 1'b1) begin
        $error("offset %0d: fabric reset still held after the second edge", offset);
        errors++;
      end
      expect_write(partition_address(2, int'(next_word)), 32'hE000_0000 + offset);
      wait (!model_busy[3]);
      repeat (10) @(posedge clk_core);
      if (memory[3][cut_word] !== cut_before && memory[3][cut_word] !== 32'hD000_0000 + offset) begin
        $error("offset %0d: cut write left %h", offset, memory[3][cut_word]);
        errors++;
      end
      expect_read(partition_address(2, int'(next_word)), 32'hE000_0000 + offset);
      $display("fabric reset after %0d cycles: cut write %s", offset,
        (memory[3][cut_word] === cut_before) ? "not performed" : "performed whole");
    end

    if (errors == 0) begin
      $display("PASS tb_bridge");
    end else begin
      $display("FAIL tb_bridge: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $error("timeout");
    $finish;
  end

endmodule
