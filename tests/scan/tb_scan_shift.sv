module tb_scan_shift;

  timeunit 1ns;
  timeprecision 10ps;

  localparam time PERIOD = 40ns;
  localparam int MARGIN = 64;
`ifdef SCAN_TOP
  localparam int CHAINS = kf_pkg::SCAN_CHAINS;
`else
  localparam int CHAINS = kf_pkg::PART_SCAN_CHAINS;
`endif

  // every clock comes from one tester source in shift
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

`ifdef SCAN_TOP
  brolga_kf dut (
    .clk_core(clock),
    .rst_core_n(1'b1),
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
    .trk_ready(1'b0),
    .trk_data(),
    .clk_fabric(clock),
    .rst_fabric_n(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hburst('0),
    .ahb_hprot('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .tck(clock),
    .trst_n(1'b1),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  kf_partition dut (
    .clk_core(clock),
    .rst_core_n(1'b1),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dsp_valid(1'b0),
    .dsp_lane('0),
    .dsp_beat(1'b0),
    .dsp_data('0),
    .lane_credit(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_rdata(),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail(),
    .part_busy(),
    .res_valid(),
    .res_data(),
    .res_credit(1'b0)
  );
`endif

`ifdef SCAN_CAPTURE
  // one capture cycle after the chains are loaded, with the flops' own D pins as the expectation
  bit capturing = 1'b0;
  bit late_capture;
`include "capture_probes.svh"
`endif

  // expected chain lengths, in scan_out order
  int length [CHAINS];
  int cycles;
  bit sent [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    string path;
    int file;
    int longest;

    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1) begin
        $fatal(1, "%s holds fewer than %0d chain lengths", path, CHAINS);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $fclose(file);
`ifdef SCAN_CAPTURE
    late_capture = $test$plusargs("late_capture");
`endif

    // a random pattern a chain, long enough to fill the longest chain and then leave it whole
    cycles = 2 * longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        sent[chain][t] = $urandom_range(1);
      end
    end

    // open the clock gates before the first shift
    repeat (4) @(posedge clock);

    // the input changes a quarter period after the rising edge and the output is taken just before the next one
    for (int t = 0; t < cycles; t++) begin
`ifdef SCAN_CAPTURE
      if (t == longest) begin
        capture(longest);
      end
`endif
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][t];
      end
      #(PERIOD * 3 / 4 - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        bit known;
        known = t >= length[chain];
        expected = known ? sent[chain][t - length[chain]] : 1'bx;
`ifdef SCAN_CAPTURE
        // the first bits after the capture are the captured ones, as the chain model shifts them out
        if (t >= longest && t - longest < length[chain]) begin
          known = 1'b1;
          expected = model_flop[PROBE_BASE[chain] + length[chain] - 1];
        end
`endif
        if (known) begin
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, t, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end
      @(posedge clock);
    end

    // outside shift the scan outputs are held low
    #(PERIOD / 4);
    scan_en = 1'b0;
    #1ns;
    if (scan_out !== '0) begin
      $error("scan_out %b with scan_en low", scan_out);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] < length[chain] + MARGIN) begin
        $error("chain %0d does not shift its pattern intact", chain);
      end
    end
`ifdef SCAN_CAPTURE
    report_capture();
`endif
    $display("scan shift: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

`ifdef SCAN_CAPTURE
  // with the early window a falling-edge flop misses its last shift edge and takes one more
  // before the first rising edge of the unload, so the load and the unload are predicted by a
  // model of every chain in the report's order, run on both edges of the tester clock
  int model_chain [PROBE_FLOPS];
  logic model_flop [PROBE_FLOPS];
  logic model_latch [PROBE_FLOPS];
  logic model_next [PROBE_FLOPS];

  initial begin
    for (int chain = 0; chain < PROBE_CHAINS; chain++) begin
      for (int index = PROBE_BASE[chain]; index < PROBE_FLOPS; index++) begin
        model_chain[index] = chain;
      end
    end
  end

  function automatic logic model_input(int index);
    if (index == PROBE_BASE[model_chain[index]]) begin
      return scan_in[model_chain[index]];
    end
    return probe_lockup[index] ? model_latch[index] : model_flop[index - 1];
  endfunction

  // a lockup latch is open while the clock pin of the flop ahead of it is low
  function automatic void model_settle(bit clock_low);
    for (int index = 1; index < PROBE_FLOPS; index++) begin
      if (probe_lockup[index] && probe_falling[index - 1] != clock_low) begin
        model_latch[index] = model_flop[index - 1];
      end
    end
  endfunction

  // in the capture cycle the flops hold, and take the sampled D values when it ends
  function automatic void model_edge(bit falling);
    if (scan_en) begin
      for (int index = 0; index < PROBE_FLOPS; index++) begin
        model_next[index] = probe_falling[index] == falling ? model_input(index) : model_flop[index];
      end
      model_flop = model_next;
    end
    model_settle(falling);
  endfunction

  always @(posedge clock) model_edge(1'b0);
  always @(negedge clock) model_edge(1'b1);

  function automatic void model_capture();
    model_flop = probe_expected;
    model_settle(!clock);
  endfunction

  // scan_en is low for one period from a quarter period after a rising edge, or from three
  // quarters with +late_capture, so every flop sees exactly one edge of its own clock pin unless
  // its clock gate is closed. The early window loses the capture of the last falling-edge flop
  // ahead of a rising-edge one, which the next falling edge overwrites before the unload starts,
  // and the late window observes it.
  int loaded_wrong [CHAINS];

  task automatic capture(int longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (PROBE_BASE[chain] + length[chain] != (chain + 1 < CHAINS ? PROBE_BASE[chain + 1] : PROBE_FLOPS)) begin
        $fatal(1, "chain %0d: the probes do not hold %0d flops", chain, length[chain]);
      end
    end
    #(late_capture ? PERIOD * 3 / 4 : PERIOD / 4);
    probe_sample_loaded();
    for (int index = 0; index < PROBE_FLOPS; index++) begin
      probe_expected[index] = probe_loaded[index];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        int index;
        index = PROBE_BASE[chain] + position;
        if ($isunknown(model_flop[index]) || probe_loaded[index] !== model_flop[index]) begin
          loaded_wrong[chain]++;
        end
      end
    end
    scan_en = 1'b0;
    capturing = 1'b1;
    fork
      begin
        #(PERIOD);
        capturing = 1'b0;
        model_capture();
        scan_en = 1'b1;
      end
    join_none
    @(posedge clock);
  endtask

  task automatic report_capture();
    int clocked;
    int changed;
    int unknown;
    int total_changed;
    total_changed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      clocked = 0;
      changed = 0;
      unknown = 0;
      for (int position = 0; position < length[chain]; position++) begin
        int index;
        index = PROBE_BASE[chain] + position;
        clocked += probe_clocked[index];
        changed += probe_expected[index] !== probe_loaded[index];
        unknown += $isunknown(probe_expected[index]);
      end
      total_changed += changed;
      $display("capture chain %0d: %0d flops, %0d loaded wrong, %0d clocked, %0d changed, %0d unknown",
               chain, length[chain], loaded_wrong[chain], clocked, changed, unknown);
      if (loaded_wrong[chain] > 0) begin
        $error("chain %0d does not load its pattern", chain);
      end
    end
    $display("scan capture: %0d flops, %0d changed by the capture in the %s window", PROBE_FLOPS, total_changed,
             late_capture ? "late" : "early");
  endtask
`endif

endmodule
