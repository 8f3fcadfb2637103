`timescale 1ns/1ps

module tb_reset_x;

  localparam int CORE_CYCLES = 300;
  localparam int FABRIC_CYCLES = 200;
  localparam int TCK_CYCLES = 100;
  localparam int CHAINS = kf_pkg::SCAN_CHAINS;

  // the edge on which each reset ends at the ports
  localparam int CORE_RELEASE_EDGE = 3;
  localparam int FABRIC_RELEASE_EDGE = 2;
  localparam int TCK_RELEASE_EDGE = 2;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;

  always #3.2 clk_core = ~clk_core;
  always #5 clk_fabric = ~clk_fabric;
  always #20 tck = ~tck;

  logic rst_core_n = 1'b0;
  logic trst_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  // idle inputs
  logic [3:0] hit_valid = '0;
  logic [31:0] hit_data [4] = '{default: '0};
`ifdef XCHECK_X_SEED_VALID
  // fault case: an unknown valid reaches the seed_ready flop through the accept term
  logic seed_valid = 1'bx;
`else
  logic seed_valid = 1'b0;
`endif
  logic [95:0] seed_data = '0;
  logic trk_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire [3:0] hit_ready;
  wire seed_ready;
  wire trk_valid;
  wire [127:0] trk_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire tap_tdo;
  wire [CHAINS-1:0] scan_out;

  // single slave on the bus
  wire ahb_hready = ahb_hreadyout;

  brolga_kf dut (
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
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // edges since each reset rose
  int core_edges = 0;
  int fabric_edges = 0;
  int tck_edges = 0;

  always @(posedge clk_core) core_edges <= rst_core_n ? core_edges + 1 : 0;
  always @(posedge clk_fabric) fabric_edges <= rst_fabric_n ? fabric_edges + 1 : 0;
  always @(negedge tck) tck_edges <= trst_n ? tck_edges + 1 : 0;

  function automatic int core_cycle();
    return core_edges - CORE_RELEASE_EDGE;
  endfunction

  function automatic int fabric_cycle();
    return fabric_edges - FABRIC_RELEASE_EDGE;
  endfunction

  function automatic int tck_cycle();
    return tck_edges - TCK_RELEASE_EDGE;
  endfunction

  // offenders
  int first_cycle [string];
  int unknown_count [string];
  int offences = 0;
  int reads_okay = 0;
  int tracks_seen = 0;

  function automatic void check(string name, logic value, string clock, int cycle);
    if (!$isunknown(value))
      return;
    offences++;
    if (!unknown_count.exists(name)) begin
      first_cycle[name] = cycle;
      unknown_count[name] = 0;
      $error("xcheck: %s is %b in %s cycle %0d after its reset", name, value, clock, cycle);
    end
    unknown_count[name]++;
  endfunction

  function automatic void check_data(string name, logic [127:0] value, string clock, int cycle);
    for (int bit_index = 0; bit_index < $bits(value); bit_index++)
      if ($isunknown(value[bit_index])) begin
        check(name, value[bit_index], clock, cycle);
        return;
      end
  endfunction

  // core ports, sampled mid-cycle
  always @(negedge clk_core)
    if (core_cycle() >= 0 && core_cycle() < CORE_CYCLES) begin
      for (int link = 0; link < 4; link++)
        check($sformatf("hit%0d_ready", link), hit_ready[link], "clk_core", core_cycle());
      check("seed_ready", seed_ready, "clk_core", core_cycle());
      check("trk_valid", trk_valid, "clk_core", core_cycle());
      if (trk_valid === 1'b1) begin
        tracks_seen++;
        check_data("trk_data", trk_data, "clk_core", core_cycle());
      end
      for (int chain = 0; chain < CHAINS; chain++)
        check($sformatf("scan_out[%0d]", chain), scan_out[chain], "clk_core", core_cycle());
    end

  // fabric port
  always @(negedge clk_fabric)
    if (fabric_cycle() >= 0 && fabric_cycle() < FABRIC_CYCLES) begin
      check("ahb_hreadyout", ahb_hreadyout, "clk_fabric", fabric_cycle());
      check("ahb_hresp", ahb_hresp, "clk_fabric", fabric_cycle());
    end

  // tdo moves on the falling edge, so it is sampled on the rising one
  always @(posedge tck)
    if (tck_cycle() >= 0 && tck_cycle() < TCK_CYCLES)
      check("tap_tdo", tap_tdo, "tck", tck_cycle());

  // reads on the fabric port, checking read data where the transfer completes with OKAY
  task automatic ahb_read(logic [15:0] address);
    @(posedge clk_fabric);
    while (ahb_hreadyout !== 1'b1)
      @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b0;

    @(posedge clk_fabric);
    while (ahb_hreadyout !== 1'b1)
      @(posedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;

    @(posedge clk_fabric);
    while (ahb_hreadyout !== 1'b1 && fabric_cycle() < FABRIC_CYCLES)
      @(posedge clk_fabric);
    if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1) begin
      check_data("ahb_hrdata", ahb_hrdata, "clk_fabric", fabric_cycle());
      reads_okay++;
    end
  endtask

  initial begin : fabric_reads
    wait (fabric_cycle() >= 20 && core_cycle() >= 0);
    repeat (12) @(posedge clk_fabric);
    for (int offset = 0; offset < 8; offset++)
      ahb_read(16'(offset * 4));
  end

  localparam bit tms_step [4] = '{1'b0, 1'b1, 1'b0, 1'b0};

  // walk the TAP into Shift-DR and shift for a while, so tdo carries the register's bits
  initial begin : tap_walk
    wait (tck_cycle() >= 4);
    foreach (tms_step[index]) begin
      @(negedge tck);
      tap_tms <= tms_step[index];
    end
    repeat (40) @(negedge tck);
    tap_tms <= 1'b1;
    @(negedge tck);
    @(negedge tck);
    tap_tms <= 1'b0;
  end

  // resets, released off every clock edge
  initial begin
    #333 rst_core_n = 1'b1;
    #14 rst_fabric_n = 1'b1;
    #14 trst_n = 1'b1;
  end

  initial begin
    wait (core_cycle() >= CORE_CYCLES && fabric_cycle() >= FABRIC_CYCLES && tck_cycle() >= TCK_CYCLES);
    foreach (unknown_count[name])
      $display("xcheck: %s unknown in %0d samples, first in cycle %0d", name, unknown_count[name], first_cycle[name]);
    $display("xcheck: %0d register reads returned OKAY data, %0d track words seen", reads_okay, tracks_seen);

    // a read that never completes leaves its data unchecked
    if (reads_okay == 0)
      $error("xcheck FAIL: no register read completed, so ahb_hrdata went unchecked");
    else if (offences == 0)
      $display("xcheck PASS: no control output unknown after reset (%0d clk_core, %0d clk_fabric, %0d tck cycles)",
               CORE_CYCLES, FABRIC_CYCLES, TCK_CYCLES);
    else
      $error("xcheck FAIL: %0d unknown samples on %0d outputs", offences, unknown_count.num());
    $finish;
  end

  initial begin
    #200us;
    $error("xcheck FAIL: the run did not reach the end of its checks");
    $finish;
  end

endmodule
