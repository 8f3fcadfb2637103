module brolga_kf (
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic hit0_valid,
  output logic hit0_ready,
  input  logic [31:0] hit0_data,
  input  logic hit1_valid,
  output logic hit1_ready,
  input  logic [31:0] hit1_data,
  input  logic hit2_valid,
  output logic hit2_ready,
  input  logic [31:0] hit2_data,
  input  logic hit3_valid,
  output logic hit3_ready,
  input  logic [31:0] hit3_data,

  input  logic seed_valid,
  output logic seed_ready,
  input  logic [95:0] seed_data,

  output logic trk_valid,
  input  logic trk_ready,
  output logic [127:0] trk_data,

  input  logic clk_fabric,
  input  logic rst_fabric_n,
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic tck,
  input  logic trst_n,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [kf_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [kf_pkg::SCAN_CHAINS-1:0] scan_out
);

  import kf_pkg::*;

  localparam int COUNT_W = 4;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;
  logic tck_rst_n;

  kf_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // One registered copy of the core reset release for each band (the hit-buffer row, the
  // dispatcher and the north band), placed in that band, so that no release path crosses the
  // die in one cycle. The top's core logic leaves reset one cycle after the synchroniser, and in
  // scan the copies follow the pin as the synchroniser does.
  logic [2:0] band_release;
  logic row_rst_n;
  logic dispatch_rst_n;
  logic north_rst_n;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      band_release <= 3'b000;
    end else begin
      band_release <= 3'b111;
    end
  end

  assign row_rst_n = test_mode ? core_rst_n : band_release[0];
  assign dispatch_rst_n = test_mode ? core_rst_n : band_release[1];
  assign north_rst_n = test_mode ? core_rst_n : band_release[2];

  kf_reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_n)
  );

  // The TAP's reset is released on the falling edge of tck, so that the controller is out of
  // reset by the rising edge after the second falling edge that follows trst_n, as a tester
  // that moves to Run-Test/Idle right after the reset expects.
  logic tck_inverted;

  assign tck_inverted = !tck;

  kf_reset_sync u_tck_reset (
    .clk(tck_inverted),
    .rst_in_n(trst_n),
    .test_mode(test_mode),
    .rst_out_n(tck_rst_n)
  );

  // link words
  logic [HIT_LINKS-1:0] hit_valid;
  logic [HIT_LINKS-1:0] hit_ready;
  hit_t [HIT_LINKS-1:0] hit_data;

  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_data = {hit3_data, hit2_data, hit1_data, hit0_data};
  assign hit0_ready = hit_ready[0];
  assign hit1_ready = hit_ready[1];
  assign hit2_ready = hit_ready[2];
  assign hit3_ready = hit_ready[3];

  // hit intake and buffer
  logic ports_open;
  logic [LAYERS-1:0] bank_read;
  logic [LAYERS-1:0][7:0] bank_read_addr;
  logic [LAYERS-1:0] bank_write;
  logic [LAYERS-1:0][7:0] bank_addr;
  record_hit_t [LAYERS-1:0] bank_write_data;
  record_hit_t [LAYERS-1:0] bank_hit;
  logic [LAYERS-1:0] bank_mismatch;
  logic [HIT_LINKS-1:0][COUNT_W-1:0] accepted_next;
  logic [HIT_LINKS-1:0][COUNT_W-1:0] written;
  logic [HIT_LINKS-1:0] wrote;
  logic intake_empty;
  logic mbist_start;
  logic hit_mbist_running;
  logic hit_mbist_done;
  logic [LAYERS-1:0] hit_mbist_fail;

  kf_hit_intake #(
    .COUNT_W(COUNT_W)
  ) u_intake (
    .clk(clk_core),
    .rst_n(row_rst_n),
    .scan_en(scan_en),
    .ports_open(ports_open),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_write_data(bank_write_data),
    .accepted_next(accepted_next),
    .written(written),
    .wrote(wrote),
    .empty(intake_empty)
  );

  kf_hit_buffer u_hit_buffer (
    .clk(clk_core),
    .rst_n(row_rst_n),
    .scan_en(scan_en),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_write_data(bank_write_data),
    .bank_hit(bank_hit),
    .bank_mismatch(bank_mismatch),
    .mbist_start(mbist_start),
    .mbist_running(hit_mbist_running),
    .mbist_done(hit_mbist_done),
    .mbist_fail(hit_mbist_fail)
  );

  // dispatcher
  logic [PARTITIONS-1:0][LANES-1:0] lane_credit;
  logic [PARTITIONS-1:0] dsp_valid;
  logic [1:0] dsp_lane;
  logic dsp_beat;
  logic [BEAT_W-1:0] dsp_data;
  logic seed_accepted;
  logic [3:0] mismatch_count;
  logic dispatcher_idle;

  kf_dispatcher #(
    .COUNT_W(COUNT_W)
  ) u_dispatcher (
    .clk(clk_core),
    .rst_n(dispatch_rst_n),
    .ports_open(ports_open),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data(seed_data),
    .accepted_next(accepted_next),
    .written(written),
    .wrote(wrote),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_hit(bank_hit),
    .bank_mismatch(bank_mismatch),
    .lane_credit(lane_credit),
    .dsp_valid(dsp_valid),
    .dsp_lane(dsp_lane),
    .dsp_beat(dsp_beat),
    .dsp_data(dsp_data),
    .seed_accepted(seed_accepted),
    .mismatch_count(mismatch_count),
    .idle(dispatcher_idle)
  );

  // result merge
  logic [PARTITIONS-1:0] res_valid;
  track_t [PARTITIONS-1:0] res_data;
  logic [PARTITIONS-1:0] res_credit;
  logic track_delivered;
  logic merge_empty;

  kf_result_merge u_merge (
    .clk(clk_core),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .track_delivered(track_delivered),
    .empty(merge_empty)
  );

  // configuration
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
  logic [PARTITIONS-1:0] cfg_ack;
  logic [PARTITIONS-1:0][31:0] cfg_rdata;
  logic bridge_idle;

  kf_ahb_bridge u_bridge (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .clk_core(clk_core),
    .rst_core_n(row_rst_n),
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
    .core_idle(bridge_idle)
  );

  // memory BIST
  logic mbist_request;
  logic in_flight_zero;
  logic [PARTITIONS-1:0] part_busy;
  logic [PARTITIONS-1:0] part_mbist_done;
  logic [PARTITIONS-1:0][3:0] part_mbist_fail;
  logic mbist_running;
  logic mbist_done;
  logic [MBIST_BANKS-1:0] mbist_fail;
  logic map_stale_set;
  logic core_up;

  kf_mbist_sequencer u_mbist_sequencer (
    .clk(clk_core),
    .rst_n(row_rst_n),
    .request(mbist_request),
    .intake_empty(intake_empty),
    .dispatcher_idle(dispatcher_idle),
    .in_flight_zero(in_flight_zero),
    .merge_empty(merge_empty),
    .bridge_idle(bridge_idle),
    .part_busy(part_busy),
    .mbist_start(mbist_start),
    .hit_done(hit_mbist_done),
    .hit_fail(hit_mbist_fail),
    .part_done(part_mbist_done),
    .part_fail(part_mbist_fail),
    .ports_open(ports_open),
    .running(mbist_running),
    .done(mbist_done),
    .fail(mbist_fail),
    .map_stale_set(map_stale_set),
    .core_up(core_up)
  );

  kf_regs u_regs (
    .clk(clk_core),
    .rst_n(row_rst_n),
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
    .bist_running(mbist_running),
    .bist_done(mbist_done),
    .ports_closed(!ports_open),
    .in_flight_zero(in_flight_zero)
  );

  kf_tap u_tap (
    .tck(tck),
    .rst_n(tck_rst_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .mbist_request(mbist_request),
    .core_up(core_up),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // partitions, west to east
  kf_partition u_part0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[0]),
    .dsp_lane(dsp_lane),
    .dsp_beat(dsp_beat),
    .dsp_data(dsp_data),
    .lane_credit(lane_credit[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .mbist_start(mbist_start),
    .mbist_done(part_mbist_done[0]),
    .mbist_fail(part_mbist_fail[0]),
    .part_busy(part_busy[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .res_credit(res_credit[0])
  );

  kf_partition u_part1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[1]),
    .dsp_lane(dsp_lane),
    .dsp_beat(dsp_beat),
    .dsp_data(dsp_data),
    .lane_credit(lane_credit[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .mbist_start(mbist_start),
    .mbist_done(part_mbist_done[1]),
    .mbist_fail(part_mbist_fail[1]),
    .part_busy(part_busy[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .res_credit(res_credit[1])
  );

  kf_partition u_part2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[2]),
    .dsp_lane(dsp_lane),
    .dsp_beat(dsp_beat),
    .dsp_data(dsp_data),
    .lane_credit(lane_credit[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .mbist_start(mbist_start),
    .mbist_done(part_mbist_done[2]),
    .mbist_fail(part_mbist_fail[2]),
    .part_busy(part_busy[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .res_credit(res_credit[2])
  );

  kf_partition u_part3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .dsp_valid(dsp_valid[3]),
    .dsp_lane(dsp_lane),
    .dsp_beat(dsp_beat),
    .dsp_data(dsp_data),
    .lane_credit(lane_credit[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .mbist_start(mbist_start),
    .mbist_done(part_mbist_done[3]),
    .mbist_fail(part_mbist_fail[3]),
    .part_busy(part_busy[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .res_credit(res_credit[3])
  );

  // the top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
