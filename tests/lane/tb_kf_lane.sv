`timescale 1ns/1ps

module tb_kf_lane;

  localparam int MAX_TRACKS = 128;
  localparam int CONFIG_WORDS = 1200;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #3.2 clk = !clk;
  end

  // layer table, loaded through its configuration port
  logic cfg_valid;
  logic cfg_write;
  logic [9:0] cfg_offset;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  kf_pkg::lane_cfg_t lane_cfg;
  kf_pkg::layer_cfg_t layer_cfg;
  logic [kf_pkg::VARIANCE_W-1:0] variance;
  logic [2:0] map_layer;
  logic [4:0] hit_width;
  logic table_sample;

  kf_layer_table #(.LANES(1)) u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_offset(cfg_offset),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .lane_layer(map_layer),
    .lane_width(hit_width),
    .lane_sample(table_sample),
    .lane_layer_cfg(layer_cfg),
    .lane_variance(variance),
    .cfg(lane_cfg)
  );

  // lane under test
  logic rec_first;
  logic rec_load;
  logic [kf_pkg::BEAT_W-1:0] rec_data;
  logic credit;
  logic start_req;
  logic start_grant;
  logic step_last;
  logic map_req;
  logic [3:0] map_cell_y;
  logic [2:0] map_cell_z;
  kf_pkg::map_word_t [3:0] map_data;
  logic res_free;
  logic res_valid;
  kf_pkg::track_t res_data;
  logic busy;

  kf_lane u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rec_first(rec_first),
    .rec_load(rec_load),
    .rec_data(rec_data),
    .credit(credit),
    .start_req(start_req),
    .start_grant(start_grant),
    .step_last(step_last),
    .table_sample(table_sample),
    .map_req(map_req),
    .map_layer(map_layer),
    .map_cell_y(map_cell_y),
    .map_cell_z(map_cell_z),
    .map_data(map_data),
    .cfg(lane_cfg),
    .layer_cfg(layer_cfg),
    .variance(variance),
    .hit_width(hit_width),
    .res_free(res_free),
    .res_valid(res_valid),
    .res_data(res_data),
    .busy(busy)
  );

  // material map, answered three cycles after the request and garbage in every other cycle
  logic [31:0] map_memory [1024];
  logic [2:0] read_pending;
  logic [2:0][9:0] read_address;

  function automatic logic [9:0] map_index(input logic [2:0] layer, input logic [3:0] cell_y, input logic [2:0] cell_z);
    return {layer, cell_y, cell_z};
  endfunction

  always @(posedge clk) begin
    read_pending <= {read_pending[1:0], map_req};
    read_address <= {read_address[1:0], map_index(map_layer, map_cell_y, map_cell_z)};
    if (read_pending[1]) begin
      map_data[0] <= map_memory[read_address[1]];
      map_data[1] <= map_memory[read_address[1] + 10'd8];
      map_data[2] <= map_memory[read_address[1] + 10'd1];
      map_data[3] <= map_memory[read_address[1] + 10'd9];
    end else begin
      for (int index = 0; index < 4; index++) begin
        map_data[index] <= $urandom();
      end
    end
  end

  int map_requests;
  int hold_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      if (map_req) begin
        map_requests <= map_requests + 1;
      end
    end
  end

  // start grants, delayed at random
  int grant_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_delay <= 0;
    end else if (start_req && !start_grant) begin
      grant_delay <= grant_delay + 1;
    end else begin
      grant_delay <= 0;
    end
  end

  int grant_wait;

  assign start_grant = start_req && (grant_delay >= grant_wait);

  // result register of the partition, drained after a programmable time
  logic result_full;
  int drain_count;
  int drain_time;

  assign res_free = !result_full;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_full <= 1'b0;
      drain_count <= 0;
    end else if (res_valid) begin
      if (result_full) begin
        $error("result sent while the result register was full");
      end
      result_full <= 1'b1;
      drain_count <= 0;
    end else if (result_full) begin
      drain_count <= drain_count + 1;
      if (drain_count >= drain_time) begin
        result_full <= 1'b0;
      end
    end
  end

  // cases
  logic [47:0] config_words [CONFIG_WORDS];
  logic [487:0] cases [MAX_TRACKS];
  kf_pkg::track_t expected [MAX_TRACKS];
  int case_count;
  int sent;
  int received;
  int failures;
  int checked;
  int credits;
  int loads;
  longint load_time [MAX_TRACKS];
  longint result_time [MAX_TRACKS];
  longint now;

  always @(posedge clk) begin
    now <= now + 1;
  end

  function automatic kf_pkg::record_t build_record(input logic [487:0] entry);
    kf_pkg::record_t record;
    logic [7:0] corrupt;
    logic [95:0] seed;
    logic [31:0] hit;
    corrupt = entry[487:480];
    seed = entry[479:384];
    record.event_id = seed[95:84];
    record.hypothesis = seed[83:82];
    record.qop = seed[81:72];
    record.layer_mask = seed[71:64] & ~corrupt;
    for (int layer = 0; layer < kf_pkg::LAYERS; layer++) begin
      hit = entry[128 + 32 * layer +: 32];
      if (corrupt[layer]) begin
        record.hit[layer].coord = 16'sd0;
        record.hit[layer].width = kf_pkg::WIDTH_MISMATCH;
      end else if (seed[64 + layer]) begin
        record.hit[layer].coord = hit[20:5];
        record.hit[layer].width = hit[4:0];
      end else begin
        record.hit[layer].coord = 16'sd0;
        record.hit[layer].width = 5'd0;
      end
    end
    return record;
  endfunction

  always @(posedge clk) begin
    if (rst_n && credit) begin
      credits <= credits + 1;
    end
    if (rst_n && res_valid) begin
      if (received >= case_count) begin
        $error("unexpected track %h", res_data);
        failures <= failures + 1;
      end else begin
        result_time[received] <= now;
        if (res_data !== expected[received]) begin
          $display("MISMATCH track %0d event %03h: got %h expected %h", received, expected[received].event_id, res_data, expected[received]);
          failures <= failures + 1;
        end
        checked <= checked + 1;
      end
      received <= received + 1;
    end
  end

  // the record in two beats on consecutive cycles, as the partition's pin flops give it
  task automatic send_record(input kf_pkg::record_t record);
    rec_first = 1'b1;
    rec_data = record[kf_pkg::RECORD_W-1:kf_pkg::BEAT_W];
    @(negedge clk);
    rec_first = 1'b0;
    rec_load = 1'b1;
    rec_data = record[kf_pkg::BEAT_W-1:0];
    @(negedge clk);
    rec_load = 1'b0;
  endtask

  task automatic write_table(input logic [9:0] offset, input logic [31:0] data, input logic write);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_offset = offset;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    if (!cfg_ack) begin
      $error("layer table did not acknowledge offset %h", offset);
      failures++;
    end
  endtask

  task automatic read_table(input logic [9:0] offset, input logic [31:0] value);
    write_table(offset, 32'd0, 1'b0);
    if (cfg_rdata !== value) begin
      $error("layer table offset %h read %h, expected %h", offset, cfg_rdata, value);
      failures++;
    end
    @(negedge clk);
    if (cfg_rdata !== 32'd0) begin
      $error("layer table read data not 0 outside the acknowledge");
      failures++;
    end
  endtask

  task automatic load_config();
    logic [15:0] haddr;
    logic [10:0] address;
    int table_writes;
    table_writes = 0;
    for (int index = 0; index < CONFIG_WORDS; index++) begin
      if (config_words[index] == 48'd0) begin
        break;
      end
      haddr = config_words[index][47:32];
      address = haddr[12:2];
      if (haddr[15:13] != 3'd1) begin
        $error("configuration entry %0d is not a broadcast write", index);
        failures++;
      end
      if (address[10] == 1'b0) begin
        map_memory[address[9:0]] = config_words[index][31:0];
      end else begin
        write_table(address[9:0], config_words[index][31:0], 1'b1);
        table_writes++;
      end
    end
    $display("configuration: %0d table words written", table_writes);
    // read back one word of each kind, with the unstored bits reading 0
    read_table(10'h010, 32'(unsigned'(u_table.layer[1].dx)));
    read_table(10'h014, 32'(unsigned'(u_table.layer[1].offset_y)));
    read_table(10'h018, 32'(lane_cfg.measure_z[1]));
    read_table(10'h09D, 32'(u_table.variance[29]));
    read_table(10'h0A4, 32'(lane_cfg.start_var[4]));
    read_table(10'h0B5, 32'(lane_cfg.eloss[2]));
    if (u_table.layer[1].dx == '0 || lane_cfg.start_var[4] == '0) begin
      $error("layer table holds no configuration");
      failures++;
    end
    read_table(10'h0A7, 32'd0);
    read_table(10'h3EF, 32'd0);
    write_table(10'h09E, 32'hFFFF_FFFF, 1'b1);
    read_table(10'h09E, 32'd0);
  endtask

  // Table reads while the lane runs. A read that meets a cycle in which the lane may sample
  // the table waits for the first cycle in which it does not, and is answered in the next.
  bit probing;
  int probe_count [4];
  int probe_longest;

  function automatic bit lane_samples();
    return start_req || step_last || (u_lane.running && (u_lane.cycle == 5'd1));
  endfunction

  function automatic bit probe_moment(input int kind);
    case (kind)
      0: return step_last;
      1: return u_lane.running && (u_lane.cycle == 5'd1);
      2: return start_req;
      default: return busy && !lane_samples();
    endcase
  endfunction

  function automatic logic [31:0] table_word(input logic [9:0] offset);
    if (offset >= kf_pkg::TABLE_VARIANCE) begin
      return 32'(u_table.variance[offset[4:0]]);
    end
    case (offset[2:0])
      3'd0: return 32'(unsigned'(u_table.layer[offset[6:4]].dx));
      3'd1: return 32'(unsigned'(u_table.layer[offset[6:4]].a));
      3'd2: return 32'(unsigned'(u_table.layer[offset[6:4]].b));
      3'd3: return 32'(unsigned'(u_table.layer[offset[6:4]].inv_y));
      3'd4: return 32'(unsigned'(u_table.layer[offset[6:4]].offset_y));
      3'd5: return 32'(unsigned'(u_table.layer[offset[6:4]].inv_a_y));
      3'd6: return 32'(unsigned'(u_table.layer[offset[6:4]].inv_z));
      default: return 32'(unsigned'(u_table.layer[offset[6:4]].offset_z));
    endcase
  endfunction

  task automatic probe_read(input logic [9:0] offset, output int waited);
    logic [31:0] value;
    value = table_word(offset);
    waited = 0;
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_offset = offset;
    cfg_wdata = '0;
    while (lane_samples()) begin
      @(negedge clk);
      cfg_valid = 1'b0;
      cfg_offset = 10'($urandom());
      waited++;
      if (cfg_ack) begin
        $error("table read of %h answered after a lane sampling cycle", offset);
        failures++;
      end
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_offset = 10'($urandom());
    if (!cfg_ack) begin
      $error("table read of %h not answered after %0d sampling cycles", offset, waited);
      failures++;
    end else if (cfg_rdata !== value) begin
      $error("table read of %h returned %h, expected %h", offset, cfg_rdata, value);
      failures++;
    end else if ((grant_wait == 0) && (waited > 2)) begin
      $error("table read of %h waited %0d cycles with the start granted at once", offset, waited);
      failures++;
    end
  endtask

  // the kinds take turns, but a start request is rare and is taken whenever it comes
  task automatic probe_reads();
    int kind;
    int taken;
    int waited;
    int timeout;
    logic [9:0] offset;
    kind = 0;
    while (probing) begin
      @(negedge clk);
      timeout = 0;
      while (probing && !probe_moment(kind) && !start_req && (timeout < 400)) begin
        @(negedge clk);
        timeout++;
      end
      if (probing && (probe_moment(kind) || start_req)) begin
        taken = start_req ? 2 : kind;
        if ($urandom_range(0, 3) == 0) begin
          offset = kf_pkg::TABLE_VARIANCE + 10'($urandom_range(0, kf_pkg::WIDTH_CLASSES - 1));
        end else begin
          offset = {3'b000, 3'($urandom()), 1'b0, 3'($urandom())};
        end
        probe_read(offset, waited);
        probe_count[taken]++;
        if (waited > probe_longest) begin
          probe_longest = waited;
        end
      end
      kind = (kind + 1) % 4;
    end
  endtask

  task automatic run_probed(input string name, input int wait_grant, input int drain, input int spacing, input bit hold);
    probing = 1'b1;
    fork
      begin
        run_set(name, wait_grant, drain, spacing, hold);
        probing = 1'b0;
      end
      probe_reads();
    join
  endtask

  task automatic run_set(input string name, input int wait_grant, input int drain, input int spacing, input bit hold);
    string path;
    for (int index = 0; index < MAX_TRACKS; index++) begin
      cases[index] = '0;
    end
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, cases);
    case_count = 0;
    while (case_count < MAX_TRACKS && cases[case_count] != 488'd0) begin
      expected[case_count] = cases[case_count][127:0];
      case_count++;
    end
    if (case_count == 0) begin
      $display("ERROR no tracks read from %s", path);
      failures++;
    end
    sent = 0;
    received = 0;
    checked = 0;
    grant_wait = wait_grant;
    drain_time = drain;
    while (sent < case_count) begin
      @(negedge clk);
      if (credits > loads) begin
        send_record(build_record(cases[sent]));
        load_time[sent] = now - 1;
        sent++;
        loads++;
        if (hold && sent == case_count / 2) begin
          drain_time = 400;
        end
        repeat (spacing) @(negedge clk);
      end
    end
    while (received < case_count) begin
      @(negedge clk);
    end
    drain_time = drain;
    while (busy || result_full) begin
      @(negedge clk);
    end
    $display("%s %0d tracks checked, first latency %0d cycles", name, checked, result_time[0] - load_time[0]);
    if (spacing == 0 && drain <= 1 && !hold) begin
      for (int index = 1; index < case_count; index++) begin
        if (result_time[index] - result_time[index - 1] != 160) begin
          $display("ERROR %s track %0d finished %0d cycles after the one before", name, index, result_time[index] - result_time[index - 1]);
          failures++;
        end
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    rec_first = 1'b0;
    rec_load = 1'b0;
    rec_data = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_offset = '0;
    cfg_wdata = '0;
    grant_wait = 0;
    drain_time = 0;
    failures = 0;
    credits = 0;
    loads = 0;
    now = 0;
    map_requests = 0;
    probing = 1'b0;
    probe_longest = 0;
    for (int kind = 0; kind < 4; kind++) begin
      probe_count[kind] = 0;
    end
    for (int index = 0; index < CONFIG_WORDS; index++) begin
      config_words[index] = '0;
    end
    $readmemh("tests/cases/config.hex", config_words);
    // with the lane's sampling cycles hidden from the table, reads must be seen to fail
    if ($test$plusargs("no_wait")) begin
      force u_table.lane_sample = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    load_config();
    // one track with an immediate grant and a free result register gives the lane latency
    run_set("latency", 0, 0, 0, 0);
    if (result_time[0] - load_time[0] != 162) begin
      $error("latency %0d cycles, expected 162", result_time[0] - load_time[0]);
      failures++;
    end
    run_probed("edges", 3, 2, 0, 0);
    run_probed("offsets", 1, 30, 5, 0);
    run_probed("missing", 0, 0, 200, 0);
    run_probed("mismatch", 2, 5, 0, 0);
    run_probed("workload", 0, 1, 0, 1);
    if (hold_cycles < 300) begin
      $display("ERROR the lane held for %0d cycles only", hold_cycles);
      failures++;
    end
    run_probed("workload", 0, 0, 0, 0);
    $display("table reads: %0d in step cycle 19, %0d in step cycle 1, %0d with start_req, %0d in free cycles, longest wait %0d cycles",
             probe_count[0], probe_count[1], probe_count[2], probe_count[3], probe_longest);
    for (int kind = 0; kind < 4; kind++) begin
      if (probe_count[kind] == 0) begin
        $display("ERROR no table read of kind %0d was made", kind);
        failures++;
      end
    end
    if (probe_longest < 2) begin
      $display("ERROR no table read waited more than one cycle");
      failures++;
    end
    // a second record without a credit must trip the lane's slot assertion
    if ($test$plusargs("overload")) begin
      for (int index = 0; index < 3; index++) begin
        send_record(build_record(cases[index]));
      end
      repeat (4) @(negedge clk);
      $display("overload sent without an assertion");
    end
    if (map_requests != 8 * (1 + 10 + 8 + 8 + 6 + 96 + 96)) begin
      $error("%0d map requests", map_requests);
      failures++;
    end
    if (failures != 0) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "lane bench failed with %0d errors", failures);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  // a held lane returns no credit and starts nothing

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_cycles <= 0;
    end else if (busy && !start_req && !map_req && !res_valid && result_full && u_lane.holding) begin
      hold_cycles <= hold_cycles + 1;
      if (credit) begin
        $display("ERROR credit returned while the lane holds");
        failures <= failures + 1;
      end
    end
  end

  // every map request falls in step cycle 5 of the lane's own phase
  int phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 100;
    end else if ((start_req && start_grant) || step_last) begin
      phase <= 0;
    end else begin
      phase <= phase + 1;
    end
    if (rst_n && map_req && phase != 5) begin
      $error("map request in step cycle %0d", phase);
    end
    if (rst_n && step_last && phase != 19) begin
      $error("last step cycle flagged in step cycle %0d", phase);
    end
  end

  // the lane never samples the table while a read steers its selection
  lane_idle_while_read_steers: assert property (
    @(posedge clk) disable iff (!rst_n)
    u_table.read_steer |-> !(u_lane.step_begin || (u_lane.running && (u_lane.cycle == 5'd1)))
  );

  always @(posedge clk) begin
    if (rst_n && !cfg_ack && (cfg_rdata !== 32'd0)) begin
      $error("layer table read data %h outside an acknowledge", cfg_rdata);
      failures <= failures + 1;
    end
  end

  initial begin
    #50ms;
    $fatal(1, "lane bench timed out");
  end

endmodule
