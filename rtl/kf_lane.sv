module kf_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rec_first,
  input  logic rec_load,
  input  logic [kf_pkg::BEAT_W-1:0] rec_data,
  output logic credit,
  output logic start_req,
  input  logic start_grant,
  output logic step_last,
  output logic table_sample,
  output logic map_req,
  output logic [2:0] map_layer,
  output logic [3:0] map_cell_y,
  output logic [2:0] map_cell_z,
  input  kf_pkg::map_word_t [3:0] map_data,
  input  kf_pkg::lane_cfg_t cfg,
  input  kf_pkg::layer_cfg_t layer_cfg,
  input  logic [kf_pkg::VARIANCE_W-1:0] variance,
  output logic [4:0] hit_width,
  input  logic res_free,
  output logic res_valid,
  output kf_pkg::track_t res_data,
  output logic busy
);

  localparam int W = kf_pkg::LANE_W;
  localparam int UNITS = 6;

  localparam int C = kf_pkg::CONSTANT_W;

  // product shifts, from the formats of the operands and the result
  localparam logic [4:0] SHIFT_SCATTER = 5'd9;
  localparam logic [4:0] SHIFT_FRACTION = 5'd12;
  localparam logic [4:0] SHIFT_DX_DOUBLE = 5'd14;
  localparam logic [4:0] SHIFT_ELOSS_FACTOR = 5'd14;
  localparam logic [4:0] SHIFT_UPDATE = 5'd14;
  localparam logic [4:0] SHIFT_DX = 5'd15;
  localparam logic [4:0] SHIFT_B = 5'd16;
  localparam logic [4:0] SHIFT_A = 5'd17;
  localparam logic [4:0] SHIFT_FACTOR = 5'd17;
  localparam logic [4:0] SHIFT_GRID = 5'd20;
  localparam logic [4:0] SHIFT_ELOSS = 5'd20;
  localparam logic [4:0] SHIFT_SCATTER_TERM = 5'd21;

  localparam logic [1:0] FLAG_ALWAYS = 2'd1;
  localparam logic [1:0] FLAG_UPDATE = 2'd2;

  // saturation to W bits, with the overflow flag above the value
  function automatic logic [W:0] saturate(input logic signed [W+1:0] value);
    if (value > (W+2)'(24'sh7FFFFF)) begin
      return {1'b1, 24'h7FFFFF};
    end
    if (value < -(W+2)'(25'sh800000)) begin
      return {1'b1, 24'h800000};
    end
    return {1'b0, value[W-1:0]};
  endfunction

  // lane control
  logic running;
  logic holding;
  logic [2:0] age;
  logic [4:0] cycle;
  logic [14:0] phase;
  logic [2:0] layer;
  logic held_valid;
  kf_pkg::record_t held_record;

  logic step_end;
  logic track_end;
  logic send;
  logic continue_track;
  logic begin_track;
  logic load;
  logic step_begin;
  logic running_next;
  logic holding_next;
  logic held_valid_next;
  logic [4:0] cycle_next;

  assign step_end = running && (cycle == 5'd19);
  assign track_end = step_end && (layer == 3'd7);
  assign send = (track_end || holding) && res_free;
  assign continue_track = track_end && res_free && held_valid;
  assign begin_track = start_req && start_grant;
  assign load = continue_track || begin_track;
  assign step_begin = load || (step_end && !track_end);
  assign running_next = (running && !track_end) || load;
  assign holding_next = (track_end || holding) && !res_free;
  assign held_valid_next = (held_valid && !load) || rec_load;
  assign cycle_next = (running_next && !load && !step_end) ? cycle + 5'd1 : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      holding <= 1'b0;
      age <= 3'b000;
      cycle <= 5'd0;
      phase <= '0;
      layer <= 3'd7;
      held_valid <= 1'b0;
      credit <= 1'b0;
      start_req <= 1'b0;
      step_last <= 1'b0;
      table_sample <= 1'b0;
      map_req <= 1'b0;
      busy <= 1'b0;
    end else begin
      running <= running_next;
      holding <= holding_next;
      age <= {age[1:0], 1'b1};
      cycle <= cycle_next;
      phase <= (running_next && (cycle_next < 5'd15)) ? 15'd1 << cycle_next : '0;
      if (load) begin
        layer <= 3'd0;
      end else if (step_end && !track_end) begin
        layer <= layer + 3'd1;
      end
      held_valid <= held_valid_next;
      // the first credit leaves two cycles after the release, so the top's dispatcher, whose own
      // reset may end a cycle or two later, still sees it
      credit <= (age[1] && !age[2]) || load;
      start_req <= !running_next && !holding_next && held_valid_next;
      step_last <= running_next && (cycle_next == 5'd19);
      // a step can begin only with start_req or in step cycle 19, and the variance is taken in
      // step cycle 1, so the table may steer its lane outputs for a read in every other cycle
      table_sample <= (!running_next && !holding_next && held_valid_next) || (running_next && ((cycle_next == 5'd19) || (cycle_next == 5'd1)));
      map_req <= running && (cycle == 5'd4);
      busy <= running_next || holding_next || held_valid_next;
    end
  end

  // the table presents the constants of the layer after map_layer, so an idle lane rests at
  // layer 7 to be given those of layer 0
  assign map_layer = layer;

  // the record slot, the running track and the step constants have clock gates of their own
  logic first_clk;
  logic record_clk;
  logic track_clk;
  logic step_clk;
  logic variance_clk;
  logic result_clk;

  // the slot takes the two beats of a record straight from the partition's pin flops
  logic [kf_pkg::BEAT_W-1:0] held_first;
  logic [kf_pkg::BEAT_W-1:0] held_second;

  kf_clock_gate u_first_gate (
    .clk(clk),
    .enable(rec_first),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  kf_clock_gate u_record_gate (
    .clk(clk),
    .enable(rec_load),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge first_clk) begin
    held_first <= rec_data;
  end

  always_ff @(posedge record_clk) begin
    held_second <= rec_data;
  end

  assign held_record = {held_first, held_second};

  // A credit leaves only after the held record has moved into the working state, so the slot is
  // empty from the first beat on and its upper half can be written a cycle ahead of the load.
  record_into_empty_slot: assert property (@(posedge clk) disable iff (!rst_n) (rec_first || rec_load) |-> !held_valid);
  second_beat_follows_first: assert property (@(posedge clk) disable iff (!rst_n) rec_first |=> rec_load);

  // datapath clock, running or loading a record
  logic datapath_clk;

  kf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(running || begin_track),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // current track; layer 0 is read from the slot as the track moves in, so it is not kept
  logic [kf_pkg::EVENT_W-1:0] track_event;
  logic [1:0] track_hypothesis;
  logic [kf_pkg::LAYERS-1:1] track_mask;
  kf_pkg::record_hit_t [kf_pkg::LAYERS-1:1] track_hits;

  kf_clock_gate u_track_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(track_clk)
  );

  always_ff @(posedge track_clk) begin
    track_event <= held_record.event_id;
    track_hypothesis <= held_record.hypothesis;
    track_mask <= held_record.layer_mask[kf_pkg::LAYERS-1:1];
    track_hits <= held_record.hit[kf_pkg::LAYERS-1:1];
  end

  // step constants, sampled in the cycle before the step begins
  logic [2:0] next_layer;
  kf_pkg::record_hit_t next_hit;
  logic next_mask;
  logic [1:0] next_hypothesis;

  assign next_layer = load ? 3'd0 : layer + 3'd1;
  assign next_hypothesis = load ? held_record.hypothesis : track_hypothesis;

  always_comb begin
    next_hit = held_record.hit[0];
    next_mask = held_record.layer_mask[0];
    for (int index = 1; index < kf_pkg::LAYERS; index++) begin
      if (!load && (next_layer == 3'(index))) begin
        next_hit = track_hits[index];
        next_mask = track_mask[index];
      end
    end
  end

  logic signed [C-1:0] step_dx;
  logic signed [C-1:0] step_a;
  logic signed [C-1:0] step_b;
  logic signed [C-1:0] step_inv_y;
  logic signed [W-1:0] step_offset_y;
  logic signed [C-1:0] step_inv_a_y;
  logic signed [C-1:0] step_inv_z;
  logic signed [W-1:0] step_offset_z;
  logic signed [C-1:0] step_scatter;
  logic signed [C-1:0] step_eloss;
  logic [kf_pkg::VARIANCE_W-1:0] step_variance;
  logic signed [15:0] step_hit;
  logic step_measure_z;
  logic step_update;

  kf_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_begin),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_dx <= layer_cfg.dx;
    step_a <= layer_cfg.a;
    step_b <= layer_cfg.b;
    step_inv_y <= layer_cfg.inv_y;
    step_offset_y <= layer_cfg.offset_y;
    step_inv_a_y <= layer_cfg.inv_a_y;
    step_inv_z <= layer_cfg.inv_z;
    step_offset_z <= layer_cfg.offset_z;
    step_measure_z <= cfg.measure_z[next_layer];
    case (next_hypothesis)
      kf_pkg::HYP_ELECTRON: begin
        step_scatter <= cfg.scatter[0];
        step_eloss <= cfg.eloss[0];
      end
      kf_pkg::HYP_MUON: begin
        step_scatter <= cfg.scatter[1];
        step_eloss <= cfg.eloss[1];
      end
      default: begin
        step_scatter <= cfg.scatter[2];
        step_eloss <= cfg.eloss[2];
      end
    endcase
    step_hit <= next_hit.coord;
    step_update <= next_mask && (next_hit.width < 5'(kf_pkg::WIDTH_CLASSES));
  end

  // the table reads its variance with this, so it is defined from reset on
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_width <= 5'd0;
    end else begin
      hit_width <= next_hit.width;
    end
  end

  // the table answers the hit width with its variance, which is first needed in step cycle 6
  kf_clock_gate u_variance_gate (
    .clk(clk),
    .enable(running && (cycle == 5'd1)),
    .test_enable(scan_en),
    .gated_clk(variance_clk)
  );

  always_ff @(posedge variance_clk) begin
    step_variance <= variance;
  end

  table_sampled_in_flagged_cycle: assert property (@(posedge clk) disable iff (!rst_n) (step_begin || (running && (cycle == 5'd1))) |-> table_sample);

  // starting coordinates: the first valid hit of each coordinate
  logic signed [15:0] first_y;
  logic signed [15:0] first_z;

  always_comb begin
    first_y = 16'sd0;
    first_z = 16'sd0;
    for (int index = kf_pkg::LAYERS - 1; index >= 0; index--) begin
      if (held_record.layer_mask[index] && (held_record.hit[index].width < 5'(kf_pkg::WIDTH_CLASSES))) begin
        if (cfg.measure_z[index]) begin
          first_z = held_record.hit[index].coord;
        end else begin
          first_y = held_record.hit[index].coord;
        end
      end
    end
  end

  logic record_mismatch;

  always_comb begin
    record_mismatch = 1'b0;
    for (int index = 0; index < kf_pkg::LAYERS; index++) begin
      if (held_record.hit[index].width == kf_pkg::WIDTH_MISMATCH) begin
        record_mismatch = 1'b1;
      end
    end
  end

  // state, covariance and result registers
  logic signed [W-1:0] y;
  logic signed [W-1:0] ty;
  logic signed [W-1:0] z;
  logic signed [W-1:0] tz;
  logic signed [W-1:0] q;
  logic signed [W-1:0] chi;
  logic signed [W-1:0] c00;
  logic signed [W-1:0] c01;
  logic signed [W-1:0] c02;
  logic signed [W-1:0] c03;
  logic signed [W-1:0] c04;
  logic signed [W-1:0] c11;
  logic signed [W-1:0] c12;
  logic signed [W-1:0] c13;
  logic signed [W-1:0] c14;
  logic signed [W-1:0] c22;
  logic signed [W-1:0] c23;
  logic signed [W-1:0] c24;
  logic signed [W-1:0] c33;
  logic signed [W-1:0] c34;
  logic signed [W-1:0] c44;
  logic signed [W-1:0] hold [UNITS][6];

  // fixed-stage registers
  logic [12:0] fraction_y;
  logic [12:0] fraction_z;
  logic [12:0] weight_10;
  logic signed [W-1:0] residual;
  logic [15:0] radiation_00;
  logic signed [17:0] radiation_10;
  logic signed [17:0] radiation_01;
  logic signed [17:0] radiation_11;
  logic [15:0] eloss_00;
  logic signed [17:0] eloss_10;
  logic signed [17:0] eloss_01;
  logic signed [17:0] eloss_11;
  logic signed [17:0] radiation;
  logic signed [17:0] eloss;

  // reciprocal
  logic signed [W-1:0] sum_s;
  logic sum_overflow;
  logic [4:0] variable_shift;
  logic signed [W-1:0] inverse;
  logic signed [W-1:0] negative_inverse;
  logic reciprocal_invalid;

  assign {sum_overflow, sum_s} = saturate((W+2)'(step_measure_z ? c22 : c00) + (W+2)'(step_variance));

  kf_recip u_recip (
    .clk(datapath_clk),
    .stage_enable({running && (cycle == 5'd10), running && (cycle == 5'd9), running && (cycle == 5'd8),
                   running && (cycle == 5'd7), running && (cycle == 5'd6)}),
    .sum(sum_s),
    .update(step_update),
    .shift(variable_shift),
    .weight(inverse),
    .negative_weight(negative_inverse),
    .invalid(reciprocal_invalid)
  );

  // Operands are picked per source, each source with the phases that read it, so a register
  // read in several cycles costs one select. The one-hot step phase keeps the decode off the
  // operand paths, and the measured coordinate's column is folded into the selects.
  function automatic logic signed [W-1:0] pick(input logic signed [W-1:0] value, input logic select);
    return select ? value : '0;
  endfunction

  function automatic logic signed [W:0] pick_addend(input logic signed [W:0] value, input logic select);
    return select ? value : '0;
  endfunction

  function automatic logic [4:0] pick_shift(input logic [4:0] value, input logic select);
    return select ? value : '0;
  endfunction

  function automatic logic [1:0] pick_flag(input logic [1:0] value, input logic select);
    return select ? value : '0;
  endfunction

  logic [14:0] phase_y;
  logic [14:0] phase_z;

  assign phase_y = phase & {15{!step_measure_z}};
  assign phase_z = phase & {15{step_measure_z}};

  logic signed [W-1:0] operand_a [UNITS];
  logic signed [W-1:0] operand_b [UNITS];
  logic signed [W:0] addend [UNITS];
  logic [4:0] shift [UNITS];
  logic variable [UNITS];
  logic [1:0] flag [UNITS];

  // unit 0
  assign operand_a[0] = pick(W'(step_dx), phase[0] || phase[2] || phase[3] || phase[5])
    | pick(W'(step_a), phase[1] || phase[4])
    | pick(c03, phase_y[6])
    | pick(c23, phase_z[6])
    | pick(c00, phase_y[7] || phase_y[8] || phase_y[10])
    | pick(c02, phase_z[7] || phase_z[8] || phase_z[10])
    | pick(W'(weight_10), phase[9])
    | pick(negative_inverse, phase[11] || phase[12] || phase[13] || phase[14]);
  assign operand_b[0] = pick(ty, phase[0])
    | pick(c14, phase[1] || phase[2] || phase[3])
    | pick(hold[0][0], phase[4] || phase[11])
    | pick(c03, phase[5] || phase_y[6] || phase_y[8])
    | pick(c23, phase_z[6] || phase_z[8])
    | pick(c00, phase_y[7])
    | pick(c02, phase_z[7])
    | pick(W'(radiation_10), phase[9])
    | pick(residual, phase[10])
    | pick(hold[0][1], phase[12])
    | pick(hold[1][1], phase[13])
    | pick(hold[5][4], phase[14]);
  assign addend[0] = pick_addend(25'(y), phase[0])
    | pick_addend(25'(c01), phase[1])
    | pick_addend(25'(hold[4][0]), phase[2] || phase[3])
    | pick_addend(25'(hold[3][0]), phase[4])
    | pick_addend(25'(hold[1][0]), phase[5])
    | pick_addend(25'(radiation_00), phase[9])
    | pick_addend(25'(c33), phase[11])
    | pick_addend(25'(c00), phase[12])
    | pick_addend(25'(c04), phase[13])
    | pick_addend(25'(c23), phase[14]);
  assign shift[0] = pick_shift(SHIFT_DX, phase[0] || phase[3] || phase[5])
    | pick_shift(SHIFT_A, phase[1] || phase[4])
    | pick_shift(SHIFT_DX_DOUBLE, phase[2])
    | pick_shift(SHIFT_FRACTION, phase[9])
    | pick_shift(SHIFT_UPDATE, phase[11] || phase[12] || phase[13] || phase[14]);
  assign variable[0] = phase[6] || phase[7] || phase[8] || phase[10];
  assign flag[0] = pick_flag(FLAG_ALWAYS, phase[0] || phase[1] || phase[2] || phase[3] || phase[4] || phase[5] || phase[9] || phase[11] || phase[12] || phase[13] || phase[14])
    | pick_flag(FLAG_UPDATE, phase[6] || phase[7] || phase[8] || phase[10]);

  // unit 1
  assign operand_a[1] = pick(W'(step_inv_a_y), phase[0])
    | pick(W'(step_a), phase[1] || phase[2])
    | pick(W'(step_dx), phase[3])
    | pick(W'(step_scatter), phase[4])
    | pick(W'(fraction_y), phase[5])
    | pick(c03, phase_y[6])
    | pick(c23, phase_z[6])
    | pick(c00, phase_y[7] || phase_y[8])
    | pick(c02, phase_z[7] || phase_z[8])
    | pick(W'(radiation_01), phase[9])
    | pick(hold[1][0], phase[10])
    | pick(negative_inverse, phase[11] || phase[12] || phase[13] || phase[14]);
  assign operand_b[1] = pick(q, phase[0] || phase[2] || phase[4] || phase[10])
    | pick(c24, phase[1] || phase_z[6] || phase_z[8])
    | pick(c12, phase[3] || phase_z[7])
    | pick(W'(fraction_z), phase[5] || phase[9])
    | pick(c04, phase_y[6] || phase_y[8])
    | pick(c01, phase_y[7])
    | pick(hold[1][2], phase[11])
    | pick(hold[1][3], phase[12])
    | pick(hold[3][1], phase[13])
    | pick(hold[4][3], phase[14]);
  assign addend[1] = pick_addend(25'(step_offset_y), phase[0])
    | pick_addend(25'(c02), phase[1])
    | pick_addend(25'(hold[0][0]), phase[2])
    | pick_addend(25'(hold[1][0]), phase[3])
    | pick_addend(25'(c34), phase[11])
    | pick_addend(25'(c01), phase[12])
    | pick_addend(25'(c11), phase[13])
    | pick_addend(25'(c24), phase[14]);
  assign shift[1] = pick_shift(SHIFT_GRID, phase[0])
    | pick_shift(SHIFT_A, phase[1] || phase[2])
    | pick_shift(SHIFT_DX, phase[3])
    | pick_shift(SHIFT_SCATTER, phase[4])
    | pick_shift(SHIFT_FRACTION, phase[5] || phase[9])
    | pick_shift(SHIFT_FACTOR, phase[10])
    | pick_shift(SHIFT_UPDATE, phase[11] || phase[12] || phase[13] || phase[14]);
  assign variable[1] = phase[6] || phase[7] || phase[8];
  assign flag[1] = pick_flag(FLAG_ALWAYS, phase[1] || phase[2] || phase[3] || phase[4] || phase[5] || phase[9] || phase[10] || phase[11] || phase[12] || phase[13] || phase[14])
    | pick_flag(FLAG_UPDATE, phase[6] || phase[7] || phase[8]);

  // unit 2
  assign operand_a[2] = pick(W'(step_dx), phase[0] || phase[3] || phase[4])
    | pick(W'(step_a), phase[1])
    | pick(W'(step_inv_y), phase[2])
    | pick(c04, phase_y[6])
    | pick(c24, phase_z[6])
    | pick(c00, phase_y[7])
    | pick(c02, phase_z[7])
    | pick(c01, phase_y[8])
    | pick(c12, phase_z[8])
    | pick(hold[1][1], phase[9])
    | pick(negative_inverse, phase[11] || phase[12] || phase[13]);
  assign operand_b[2] = pick(tz, phase[0])
    | pick(c34, phase[1] || phase[4])
    | pick(hold[0][0], phase[2])
    | pick(c13, phase[3])
    | pick(c04, phase_y[6] || phase_y[8])
    | pick(c24, phase_z[6] || phase_z[8])
    | pick(c02, phase_y[7])
    | pick(c22, phase_z[7])
    | pick(W'(radiation_11), phase[9])
    | pick(hold[2][0], phase[11])
    | pick(hold[2][1], phase[12])
    | pick(hold[4][2], phase[13]);
  assign addend[2] = pick_addend(25'(z), phase[0])
    | pick_addend(25'(c03), phase[1])
    | pick_addend(25'(hold[1][0]), phase[2])
    | pick_addend(25'(hold[2][0]), phase[3])
    | pick_addend(25'(c24), phase[4])
    | pick_addend(25'(c44), phase[11])
    | pick_addend(25'(c02), phase[12])
    | pick_addend(25'(c12), phase[13]);
  assign shift[2] = pick_shift(SHIFT_DX, phase[0] || phase[3] || phase[4])
    | pick_shift(SHIFT_A, phase[1])
    | pick_shift(SHIFT_GRID, phase[2])
    | pick_shift(SHIFT_FRACTION, phase[9])
    | pick_shift(SHIFT_UPDATE, phase[11] || phase[12] || phase[13]);
  assign variable[2] = phase[6] || phase[7] || phase[8];
  assign flag[2] = pick_flag(FLAG_ALWAYS, phase[0] || phase[1] || phase[3] || phase[4] || phase[9] || phase[11] || phase[12] || phase[13])
    | pick_flag(FLAG_UPDATE, phase[6] || phase[7] || phase[8]);

  // unit 3
  assign operand_a[3] = pick(W'(step_dx), phase[0] || phase[2] || phase[3])
    | pick(W'(step_b), phase[1] || phase[4] || phase[5])
    | pick(c03, phase_y[6] || phase_y[8])
    | pick(c23, phase_z[6] || phase_z[8])
    | pick(c01, phase_y[7] || phase_y[10])
    | pick(c12, phase_z[7] || phase_z[10])
    | pick(W'(weight_10), phase[9])
    | pick(inverse, phase[11] || phase[14])
    | pick(hold[1][0], phase[12])
    | pick(negative_inverse, phase[13]);
  assign operand_b[3] = pick(c11, phase[0] || phase[3])
    | pick(c24, phase[1])
    | pick(hold[3][0], phase[2] || phase[11])
    | pick(c44, phase[4])
    | pick(c04, phase[5])
    | pick(residual, phase[6] || phase[10])
    | pick(c01, phase_y[7] || phase_y[8])
    | pick(c12, phase_z[7] || phase_z[8])
    | pick(W'(eloss_10), phase[9])
    | pick(W'(radiation), phase[12])
    | pick(hold[3][2], phase[13])
    | pick(hold[0][0], phase[14]);
  assign addend[3] = pick_addend({c01, 1'b0}, phase[0])
    | pick_addend(25'(c12), phase[1])
    | pick_addend(25'(c00), phase[2])
    | pick_addend(25'(hold[0][0]), phase[3])
    | pick_addend(25'(c14), phase[4])
    | pick_addend(25'(hold[3][0]), phase[5])
    | pick_addend(25'(eloss_00), phase[9])
    | pick_addend(25'(tz), phase[11])
    | pick_addend(25'(hold[5][0]), phase[13])
    | pick_addend(25'(y), phase[14]);
  assign shift[3] = pick_shift(SHIFT_DX, phase[0] || phase[2] || phase[3])
    | pick_shift(SHIFT_B, phase[1] || phase[4] || phase[5])
    | pick_shift(SHIFT_FRACTION, phase[9])
    | pick_shift(SHIFT_UPDATE, phase[11] || phase[13] || phase[14])
    | pick_shift(SHIFT_SCATTER_TERM, phase[12]);
  assign variable[3] = phase[6] || phase[7] || phase[8] || phase[10];
  assign flag[3] = pick_flag(FLAG_ALWAYS, phase[0] || phase[1] || phase[2] || phase[3] || phase[4] || phase[5] || phase[9] || phase[11] || phase[12] || phase[13] || phase[14])
    | pick_flag(FLAG_UPDATE, phase[6] || phase[7] || phase[8] || phase[10]);

  // unit 4
  assign operand_a[4] = pick(W'(step_a), phase[0] || phase[1])
    | pick(W'(step_inv_z), phase[2])
    | pick(W'(step_dx), phase[3])
    | pick(W'(step_b), phase[4] || phase[10])
    | pick(c04, phase_y[6] || phase_y[8])
    | pick(c24, phase_z[6] || phase_z[8])
    | pick(c01, phase_y[7])
    | pick(c12, phase_z[7])
    | pick(W'(fraction_z), phase[9])
    | pick(inverse, phase[11] || phase[14])
    | pick(hold[5][1], phase[12])
    | pick(negative_inverse, phase[13]);
  assign operand_b[4] = pick(c44, phase[0] || phase[1] || phase[4])
    | pick(z, phase[2])
    | pick(hold[5][0], phase[3])
    | pick(residual, phase[6])
    | pick(c02, phase_y[7] || phase_y[8])
    | pick(c22, phase_z[7] || phase_z[8])
    | pick(W'(eloss_01), phase[9])
    | pick(hold[4][0], phase[10])
    | pick(hold[4][1], phase[11])
    | pick(W'(eloss), phase[12])
    | pick(hold[2][2], phase[13])
    | pick(hold[3][0], phase[14]);
  assign addend[4] = pick_addend({c04, 1'b0}, phase[0])
    | pick_addend(25'(c04), phase[1])
    | pick_addend(25'(step_offset_z), phase[2])
    | pick_addend(25'(hold[3][0]), phase[3])
    | pick_addend({c14, 1'b0}, phase[4])
    | pick_addend(25'(c11), phase[10])
    | pick_addend(25'(q), phase[11])
    | pick_addend(25'(c14), phase[13])
    | pick_addend(25'(ty), phase[14]);
  assign shift[4] = pick_shift(SHIFT_A, phase[0] || phase[1])
    | pick_shift(SHIFT_GRID, phase[2])
    | pick_shift(SHIFT_DX, phase[3])
    | pick_shift(SHIFT_B, phase[4] || phase[10])
    | pick_shift(SHIFT_FRACTION, phase[9])
    | pick_shift(SHIFT_UPDATE, phase[11] || phase[13] || phase[14])
    | pick_shift(SHIFT_ELOSS, phase[12]);
  assign variable[4] = phase[6] || phase[7] || phase[8];
  assign flag[4] = pick_flag(FLAG_ALWAYS, phase[0] || phase[1] || phase[3] || phase[4] || phase[9] || phase[10] || phase[11] || phase[12] || phase[13] || phase[14])
    | pick_flag(FLAG_UPDATE, phase[6] || phase[7] || phase[8]);

  // unit 5
  assign operand_a[5] = pick(W'(step_dx), phase[0] || phase[2] || phase[3])
    | pick(W'(step_b), phase[1] || phase[5])
    | pick(W'(step_eloss), phase[4])
    | pick(residual, phase[6])
    | pick(c02, phase_y[7] || phase_y[8] || phase_y[10])
    | pick(c22, phase_z[7] || phase_z[8] || phase_z[10])
    | pick(hold[1][1], phase[9])
    | pick(inverse, phase[11] || phase[14])
    | pick(negative_inverse, phase[12] || phase[13]);
  assign operand_b[5] = pick(c33, phase[0] || phase[3])
    | pick(c34, phase[1])
    | pick(hold[5][0], phase[2])
    | pick(q, phase[4] || phase[5])
    | pick(residual, phase[6] || phase[10])
    | pick(c02, phase_y[7])
    | pick(c22, phase_z[7])
    | pick(c03, phase_y[8])
    | pick(c23, phase_z[8])
    | pick(W'(eloss_11), phase[9])
    | pick(hold[5][2], phase[11] || phase[14])
    | pick(hold[0][2], phase[12])
    | pick(hold[5][3], phase[13]);
  assign addend[5] = pick_addend({c23, 1'b0}, phase[0])
    | pick_addend(25'(c13), phase[1])
    | pick_addend(25'(c22), phase[2] || phase[13])
    | pick_addend(25'(c23), phase[3])
    | pick_addend(25'(ty), phase[5])
    | pick_addend(25'(chi), phase[11])
    | pick_addend(25'(c03), phase[12])
    | pick_addend(25'(z), phase[14]);
  assign shift[5] = pick_shift(SHIFT_DX, phase[0] || phase[2] || phase[3])
    | pick_shift(SHIFT_B, phase[1] || phase[5])
    | pick_shift(SHIFT_ELOSS_FACTOR, phase[4])
    | pick_shift(SHIFT_FRACTION, phase[9])
    | pick_shift(SHIFT_UPDATE, phase[11] || phase[12] || phase[13] || phase[14]);
  assign variable[5] = phase[6] || phase[7] || phase[8] || phase[10];
  assign flag[5] = pick_flag(FLAG_ALWAYS, phase[0] || phase[1] || phase[2] || phase[3] || phase[4] || phase[5] || phase[9] || phase[11] || phase[12] || phase[13] || phase[14])
    | pick_flag(FLAG_UPDATE, phase[6] || phase[7] || phase[8] || phase[10]);

  // multiply-add units
  logic signed [W-1:0] result [UNITS];
  logic overflow [UNITS];
  logic [1:0] flag_mode [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    kf_mac u_mac (
      .clk(datapath_clk),
      .operand_a(operand_a[unit]),
      .operand_b(operand_b[unit]),
      .addend(addend[unit]),
      .shift(shift[unit]),
      .use_variable_shift(variable[unit]),
      .variable_shift(variable_shift),
      .result(result[unit]),
      .overflow(overflow[unit])
    );

    always_ff @(posedge datapath_clk) begin
      flag_mode[unit] <= flag[unit];
    end
  end

  logic unit_saturated;

  always_comb begin
    unit_saturated = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (overflow[unit] && ((flag_mode[unit] == FLAG_ALWAYS) || ((flag_mode[unit] == FLAG_UPDATE) && step_update))) begin
        unit_saturated = 1'b1;
      end
    end
  end

  // crossing address
  logic signed [11:0] cell_y;
  logic signed [11:0] cell_z;
  logic [3:0] corner_y;
  logic [2:0] corner_z;
  logic [12:0] weight_y;
  logic [12:0] weight_z;
  logic clamp_y;
  logic clamp_z;

  assign cell_y = hold[2][0][23:12];
  assign cell_z = hold[4][0][23:12];

  always_comb begin
    clamp_y = 1'b1;
    if (cell_y < 12'sd0) begin
      corner_y = 4'd0;
      weight_y = 13'd0;
    end else if (cell_y > 12'sd14) begin
      corner_y = 4'd14;
      weight_y = 13'd4096;
    end else begin
      corner_y = cell_y[3:0];
      weight_y = {1'b0, hold[2][0][11:0]};
      clamp_y = 1'b0;
    end
    clamp_z = 1'b1;
    if (cell_z < 12'sd0) begin
      corner_z = 3'd0;
      weight_z = 13'd0;
    end else if (cell_z > 12'sd6) begin
      corner_z = 3'd6;
      weight_z = 13'd4096;
    end else begin
      corner_z = cell_z[2:0];
      weight_z = {1'b0, hold[4][0][11:0]};
      clamp_z = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_cell_y <= 4'd0;
      map_cell_z <= 3'd0;
    end else if (running && (cycle == 5'd4)) begin
      map_cell_y <= corner_y;
      map_cell_z <= corner_z;
    end
  end

  // residual
  logic signed [W-1:0] residual_next;
  logic residual_overflow;

  assign {residual_overflow, residual_next} = saturate(((W+2)'(step_hit) <<< 7) - (W+2)'(step_measure_z ? z : y));

  // map differences
  logic signed [17:0] radiation_difference [3];
  logic signed [17:0] eloss_difference [3];

  assign radiation_difference[0] = 18'(map_data[1].radiation) - 18'(map_data[0].radiation);
  assign radiation_difference[1] = 18'(map_data[2].radiation) - 18'(map_data[0].radiation);
  assign radiation_difference[2] = 18'(map_data[3].radiation) - 18'(map_data[2].radiation);
  assign eloss_difference[0] = 18'(map_data[1].eloss) - 18'(map_data[0].eloss);
  assign eloss_difference[1] = 18'(map_data[2].eloss) - 18'(map_data[0].eloss);
  assign eloss_difference[2] = 18'(map_data[3].eloss) - 18'(map_data[2].eloss);

  // interpolation sums, limited below at 0
  logic signed [W+1:0] radiation_sum;
  logic signed [W+1:0] eloss_sum;

  assign radiation_sum = (W+2)'(hold[0][3]) + (W+2)'(hold[1][0]) + (W+2)'(hold[2][3]);
  assign eloss_sum = (W+2)'(hold[3][3]) + (W+2)'(hold[4][0]) + (W+2)'(hold[5][5]);

  // write-back of the material terms
  logic signed [W-1:0] c11_material;
  logic signed [W-1:0] c33_material;
  logic signed [W-1:0] q_material;
  logic c11_overflow;
  logic c33_overflow;
  logic q_overflow;

  assign {c11_overflow, c11_material} = saturate((W+2)'(c11) + (W+2)'(hold[3][1]));
  assign {c33_overflow, c33_material} = saturate((W+2)'(c33) + (W+2)'(hold[3][1]));
  assign {q_overflow, q_material} = saturate((W+2)'(q) + (W+2)'(hold[4][0]));

  // register writes
  logic [3:0] flags;
  logic [3:0] updated;

  logic signed [W-1:0] y_next;
  logic y_write;

  assign y_next = load ? W'(first_y) <<< 7 : (cycle == 5'd3) ? result[1] : result[3];
  assign y_write = load || (running && ((cycle == 5'd3) || (cycle == 5'd15)));

  logic signed [W-1:0] ty_next;
  logic ty_write;

  assign ty_next = load ? '0 : (cycle == 5'd6) ? result[5] : result[4];
  assign ty_write = load || (running && ((cycle == 5'd6) || (cycle == 5'd15)));

  logic signed [W-1:0] z_next;
  logic z_write;

  assign z_next = load ? W'(first_z) <<< 7 : (cycle == 5'd1) ? result[2] : result[5];
  assign z_write = load || (running && ((cycle == 5'd1) || (cycle == 5'd15)));

  logic signed [W-1:0] tz_next;
  logic tz_write;

  assign tz_next = load ? '0 : result[3];
  assign tz_write = load || (running && ((cycle == 5'd12)));

  logic signed [W-1:0] q_next;
  logic q_write;

  assign q_next = load ? W'(held_record.qop) <<< 9 : (cycle == 5'd12) ? result[4] : q_material;
  assign q_write = load || (running && ((cycle == 5'd12) || (cycle == 5'd16)));

  logic signed [W-1:0] chi_next;
  logic chi_write;

  assign chi_next = load ? '0 : result[5];
  assign chi_write = load || (running && ((cycle == 5'd12)));

  logic signed [W-1:0] c00_next;
  logic c00_write;

  assign c00_next = load ? cfg.start_var[0] : result[0];
  assign c00_write = load || (running && ((cycle == 5'd5) || (cycle == 5'd13)));

  logic signed [W-1:0] c01_next;
  logic c01_write;

  assign c01_next = load ? '0 : (cycle == 5'd6) ? result[3] : result[1];
  assign c01_write = load || (running && ((cycle == 5'd6) || (cycle == 5'd13)));

  logic signed [W-1:0] c02_next;
  logic c02_write;

  assign c02_next = load ? '0 : (cycle == 5'd6) ? result[0] : result[2];
  assign c02_write = load || (running && ((cycle == 5'd6) || (cycle == 5'd13)));

  logic signed [W-1:0] c03_next;
  logic c03_write;

  assign c03_next = load ? '0 : (cycle == 5'd4) ? result[2] : result[5];
  assign c03_write = load || (running && ((cycle == 5'd4) || (cycle == 5'd13)));

  logic signed [W-1:0] c04_next;
  logic c04_write;

  assign c04_next = load ? '0 : result[0];
  assign c04_write = load || (running && ((cycle == 5'd4) || (cycle == 5'd14)));

  logic signed [W-1:0] c11_next;
  logic c11_write;

  assign c11_next = load ? cfg.start_var[1] : (cycle == 5'd11) ? result[4] : (cycle == 5'd14) ? result[1] : c11_material;
  assign c11_write = load || (running && ((cycle == 5'd11) || (cycle == 5'd14) || (cycle == 5'd16)));

  logic signed [W-1:0] c12_next;
  logic c12_write;

  assign c12_next = load ? '0 : (cycle == 5'd4) ? result[4] : result[2];
  assign c12_write = load || (running && ((cycle == 5'd4) || (cycle == 5'd14)));

  logic signed [W-1:0] c13_next;
  logic c13_write;

  assign c13_next = load ? '0 : result[3];
  assign c13_write = load || (running && ((cycle == 5'd14)));

  logic signed [W-1:0] c14_next;
  logic c14_write;

  assign c14_next = load ? '0 : (cycle == 5'd5) ? result[3] : result[4];
  assign c14_write = load || (running && ((cycle == 5'd5) || (cycle == 5'd14)));

  logic signed [W-1:0] c22_next;
  logic c22_write;

  assign c22_next = load ? cfg.start_var[2] : result[5];
  assign c22_write = load || (running && ((cycle == 5'd3) || (cycle == 5'd14)));

  logic signed [W-1:0] c23_next;
  logic c23_write;

  assign c23_next = load ? '0 : (cycle == 5'd4) ? result[5] : result[0];
  assign c23_write = load || (running && ((cycle == 5'd4) || (cycle == 5'd15)));

  logic signed [W-1:0] c24_next;
  logic c24_write;

  assign c24_next = load ? '0 : (cycle == 5'd5) ? result[2] : result[1];
  assign c24_write = load || (running && ((cycle == 5'd5) || (cycle == 5'd15)));

  logic signed [W-1:0] c33_next;
  logic c33_write;

  assign c33_next = load ? cfg.start_var[3] : (cycle == 5'd12) ? result[0] : c33_material;
  assign c33_write = load || (running && ((cycle == 5'd12) || (cycle == 5'd16)));

  logic signed [W-1:0] c34_next;
  logic c34_write;

  assign c34_next = load ? '0 : result[1];
  assign c34_write = load || (running && ((cycle == 5'd12)));

  logic signed [W-1:0] c44_next;
  logic c44_write;

  assign c44_next = load ? cfg.start_var[4] : result[2];
  assign c44_write = load || (running && ((cycle == 5'd12)));

  // each register of the state and covariance is clocked only in the cycles that write it, which
  // spares it a hold multiplexer
  logic [20:0] state_write;
  logic [20:0] state_clk;

  assign state_write = {c44_write, c34_write, c33_write, c24_write, c23_write, c22_write, c14_write, c13_write, c12_write, c11_write, c04_write, c03_write, c02_write, c01_write, c00_write, chi_write, q_write, tz_write, z_write, ty_write, y_write};

  for (genvar index = 0; index < 21; index++) begin : g_state_gate
    kf_clock_gate u_gate (
      .clk(clk),
      .enable(state_write[index]),
      .test_enable(scan_en),
      .gated_clk(state_clk[index])
    );
  end

  always_ff @(posedge state_clk[0]) begin
    y <= y_next;
  end

  always_ff @(posedge state_clk[1]) begin
    ty <= ty_next;
  end

  always_ff @(posedge state_clk[2]) begin
    z <= z_next;
  end

  always_ff @(posedge state_clk[3]) begin
    tz <= tz_next;
  end

  always_ff @(posedge state_clk[4]) begin
    q <= q_next;
  end

  always_ff @(posedge state_clk[5]) begin
    chi <= chi_next;
  end

  always_ff @(posedge state_clk[6]) begin
    c00 <= c00_next;
  end

  always_ff @(posedge state_clk[7]) begin
    c01 <= c01_next;
  end

  always_ff @(posedge state_clk[8]) begin
    c02 <= c02_next;
  end

  always_ff @(posedge state_clk[9]) begin
    c03 <= c03_next;
  end

  always_ff @(posedge state_clk[10]) begin
    c04 <= c04_next;
  end

  always_ff @(posedge state_clk[11]) begin
    c11 <= c11_next;
  end

  always_ff @(posedge state_clk[12]) begin
    c12 <= c12_next;
  end

  always_ff @(posedge state_clk[13]) begin
    c13 <= c13_next;
  end

  always_ff @(posedge state_clk[14]) begin
    c14 <= c14_next;
  end

  always_ff @(posedge state_clk[15]) begin
    c22 <= c22_next;
  end

  always_ff @(posedge state_clk[16]) begin
    c23 <= c23_next;
  end

  always_ff @(posedge state_clk[17]) begin
    c24 <= c24_next;
  end

  always_ff @(posedge state_clk[18]) begin
    c33 <= c33_next;
  end

  always_ff @(posedge state_clk[19]) begin
    c34 <= c34_next;
  end

  always_ff @(posedge state_clk[20]) begin
    c44 <= c44_next;
  end

  // result registers of the units, units and registers from the highest down: bit t of a mask is
  // set when the register takes its unit's result at the end of step cycle t, which is never
  // later than cycle 13, so the one-hot phase gives the enable
  localparam logic [UNITS-1:0][5:0][19:0] HOLD_WRITES = {
    {20'h00400, 20'h00200, 20'h00100, 20'h00880, 20'h00020, 20'h00006},
    {20'h00000, 20'h00000, 20'h00200, 20'h00100, 20'h00080, 20'h0242E},
    {20'h00000, 20'h00000, 20'h00400, 20'h00200, 20'h02100, 20'h0089E},
    {20'h00000, 20'h00000, 20'h00400, 20'h00200, 20'h00100, 20'h0008C},
    {20'h00000, 20'h00000, 20'h00100, 20'h00080, 20'h00240, 20'h00C36},
    {20'h00000, 20'h00000, 20'h00400, 20'h00200, 20'h00100, 20'h0088E}
  };

  localparam logic [UNITS-1:0][5:0] INTERPOLATION_TERMS = {6'b100000, 6'b000000, 6'b001000, 6'b001000, 6'b000000, 6'b001000};

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_hold
    for (genvar index = 0; index < 6; index++) begin : g_register
      if (HOLD_WRITES[unit][index] != 20'h0) begin : g_used
        logic hold_clk;

        kf_clock_gate u_gate (
          .clk(clk),
          .enable(|(HOLD_WRITES[unit][index][14:0] & phase)),
          .test_enable(scan_en),
          .gated_clk(hold_clk)
        );

        // The interpolation terms MX0, MX2, ME0 and ME2 lie within 18 bits, because their weights
        // are at most 4096 and their map words and differences at most 16 bits.
        localparam int WIDTH = (INTERPOLATION_TERMS[unit][index]) ? 18 : W;
        logic signed [WIDTH-1:0] value;

        always_ff @(posedge hold_clk) begin
          value <= result[unit][WIDTH-1:0];
        end

        assign hold[unit][index] = W'(value);
      end else begin : g_unused
        assign hold[unit][index] = '0;
      end
    end
  end

  // fixed stages
  logic crossing_clk;
  logic weight_clk;
  logic map_clk;
  logic material_clk;

  kf_clock_gate u_crossing_gate (
    .clk(clk),
    .enable(running && (cycle == 5'd4)),
    .test_enable(scan_en),
    .gated_clk(crossing_clk)
  );

  kf_clock_gate u_weight_gate (
    .clk(clk),
    .enable(running && (cycle == 5'd7)),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  kf_clock_gate u_map_gate (
    .clk(clk),
    .enable(running && (cycle == 5'd8)),
    .test_enable(scan_en),
    .gated_clk(map_clk)
  );

  kf_clock_gate u_material_gate (
    .clk(clk),
    .enable(running && (cycle == 5'd11)),
    .test_enable(scan_en),
    .gated_clk(material_clk)
  );

  always_ff @(posedge crossing_clk) begin
    fraction_y <= weight_y;
    fraction_z <= weight_z;
    residual <= residual_next;
  end

  always_ff @(posedge weight_clk) begin
    weight_10 <= fraction_y - hold[1][1][12:0];
  end

  always_ff @(posedge map_clk) begin
    radiation_00 <= map_data[0].radiation;
    radiation_10 <= radiation_difference[0];
    radiation_01 <= radiation_difference[1];
    radiation_11 <= radiation_difference[2];
    eloss_00 <= map_data[0].eloss;
    eloss_10 <= eloss_difference[0];
    eloss_01 <= eloss_difference[1];
    eloss_11 <= eloss_difference[2];
  end

  always_ff @(posedge material_clk) begin
    radiation <= radiation_sum[W+1] ? '0 : radiation_sum[17:0];
    eloss <= eloss_sum[W+1] ? '0 : eloss_sum[17:0];
  end

  // flags and the count of updated layers
  always_ff @(posedge datapath_clk) begin
    if (load) begin
      flags <= '0;
      flags[kf_pkg::FLAG_MISMATCH] <= record_mismatch;
      flags[kf_pkg::FLAG_HYPOTHESIS] <= held_record.hypothesis == kf_pkg::HYP_RESERVED;
      updated <= '0;
    end else if (running) begin
      if ((cycle == 5'd4) && (clamp_y || clamp_z)) begin
        flags[kf_pkg::FLAG_CLAMPED] <= 1'b1;
      end
      if ((cycle == 5'd16) && step_update) begin
        updated <= updated + 4'd1;
      end
      if (unit_saturated) begin
        flags[kf_pkg::FLAG_SATURATED] <= 1'b1;
      end
      if ((cycle == 5'd4) && residual_overflow && step_update) begin
        flags[kf_pkg::FLAG_SATURATED] <= 1'b1;
      end
      if ((cycle == 5'd6) && sum_overflow && step_update) begin
        flags[kf_pkg::FLAG_SATURATED] <= 1'b1;
      end
      if ((cycle == 5'd7) && reciprocal_invalid) begin
        flags[kf_pkg::FLAG_SATURATED] <= 1'b1;
      end
      if ((cycle == 5'd16) && (c11_overflow || c33_overflow || q_overflow)) begin
        flags[kf_pkg::FLAG_SATURATED] <= 1'b1;
      end
    end
  end

  // result word
  // conversion to 16 bits, with the overflow flag above the value
  function automatic logic [16:0] narrow(input logic signed [W-1:0] value);
    if (value > W'(32767)) begin
      return {1'b1, 16'h7FFF};
    end
    if (value < -W'(32768)) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, value[15:0]};
  endfunction

  kf_pkg::track_t track;
  logic [4:0] narrowed;

  always_comb begin
    track.event_id = track_event;
    track.hypothesis = track_hypothesis;
    {narrowed[0], track.y} = narrow(y >>> 7);
    {narrowed[1], track.ty} = narrow(ty >>> 6);
    {narrowed[2], track.z} = narrow(z >>> 7);
    {narrowed[3], track.tz} = narrow(tz >>> 6);
    {narrowed[4], track.qop} = narrow(q >>> 3);
    if (chi < 0) begin
      track.chi2 = 16'd0;
    end else if ((chi >>> 4) > W'(65535)) begin
      track.chi2 = 16'hFFFF;
    end else begin
      track.chi2 = chi[19:4];
    end
    track.ndf = updated;
    if (c44 < 0) begin
      track.qop_var = 10'd0;
    end else if ((c44 >>> 8) > W'(1023)) begin
      track.qop_var = 10'h3FF;
    end else begin
      track.qop_var = c44[17:8];
    end
    track.flags = flags;
    if (narrowed != 5'd0) begin
      track.flags[kf_pkg::FLAG_SATURATED] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  kf_clock_gate u_result_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= track;
    end
  end

endmodule
