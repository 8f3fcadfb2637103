package kf_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int PARTITIONS = 4;
  localparam int TOTAL_LANES = PARTITIONS * LANES;
  localparam int LAYERS = 8;
  localparam int HIT_LINKS = 4;

  // lane step schedule
  localparam int STEP_CYCLES = 20;
  localparam int MAP_READ_CYCLE = 5;
  localparam int MAP_DATA_CYCLE = 8;

  // scan chains, chosen from the flop counts so that every chain is within 10% of the mean
  localparam int PART_SCAN_CHAINS = 9;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PARTITIONS * PART_SCAN_CHAINS;

  // results: entries of the first merge stage's queue for each partition, and so the credits that
  // each partition's egress starts with. One entry sustains the rate, since a partition returns
  // at most LANES tracks a track time and the credit comes back within a few cycles.
  localparam int RESULT_QUEUE_DEPTH = 1;
  localparam int RESULT_INDEX_W = (RESULT_QUEUE_DEPTH > 1) ? $clog2(RESULT_QUEUE_DEPTH) : 1;
  localparam int RESULT_COUNT_W = $clog2(RESULT_QUEUE_DEPTH + 1);

  // widths
  localparam int HIT_W = 32;
  localparam int SEED_W = 96;
  localparam int TRACK_W = 128;
  localparam int RECORD_W = 200;
  localparam int BEAT_W = 100;
  localparam int RECORD_HIT_W = 21;
  localparam int EVENT_W = 12;
  localparam int SEED_QOP_W = 10;
  localparam int CFG_ADDR_W = 12;
  localparam int SRAM_ADDR_W = 8;
  localparam int SRAM_DATA_W = 32;

  // mass hypothesis codes
  localparam logic [1:0] HYP_ELECTRON = 2'd0;
  localparam logic [1:0] HYP_MUON = 2'd1;
  localparam logic [1:0] HYP_PION = 2'd2;
  localparam logic [1:0] HYP_RESERVED = 2'd3;

  // width classes 30 and 31 never come from the link; 31 marks a layer whose hit failed the check
  localparam logic [4:0] WIDTH_MISMATCH = 5'd31;

  typedef struct packed {
    logic [2:0] layer;
    logic [7:0] slot;
    logic signed [15:0] coord;
    logic [4:0] width;
  } hit_t;

  typedef struct packed {
    logic [EVENT_W-1:0] event_id;
    logic [1:0] hypothesis;
    logic signed [SEED_QOP_W-1:0] qop;
    logic [LAYERS-1:0] layer_mask;
    logic [LAYERS-1:0][7:0] slot;
  } seed_t;

  typedef struct packed {
    logic signed [15:0] coord;
    logic [4:0] width;
  } record_hit_t;

  typedef struct packed {
    logic [EVENT_W-1:0] event_id;
    logic [1:0] hypothesis;
    logic signed [SEED_QOP_W-1:0] qop;
    logic [LAYERS-1:0] layer_mask;
    record_hit_t [LAYERS-1:0] hit;
  } record_t;

  // track flags
  localparam int FLAG_MISMATCH = 0;
  localparam int FLAG_SATURATED = 1;
  localparam int FLAG_CLAMPED = 2;
  localparam int FLAG_HYPOTHESIS = 3;

  typedef struct packed {
    logic [EVENT_W-1:0] event_id;
    logic [1:0] hypothesis;
    logic signed [15:0] y;
    logic signed [15:0] ty;
    logic signed [15:0] z;
    logic signed [15:0] tz;
    logic signed [15:0] qop;
    logic [15:0] chi2;
    logic [3:0] ndf;
    logic [9:0] qop_var;
    logic [3:0] flags;
  } track_t;

  // map word
  typedef struct packed {
    logic [15:0] radiation;
    logic [15:0] eloss;
  } map_word_t;

  // configuration space of a partition (word addresses on cfg_addr)
  localparam logic [1:0] CFG_REGION_MAP = 2'b00;
  localparam logic [1:0] CFG_REGION_TABLE = 2'b01;

  // ahb targets, haddr[15:13]
  localparam logic [2:0] AHB_TARGET_TOP = 3'd0;
  localparam logic [2:0] AHB_TARGET_BROADCAST = 3'd1;
  localparam logic [2:0] AHB_TARGET_PART0 = 3'd2;

  // tap
  localparam int TAP_IR_W = 4;
  localparam logic [3:0] TAP_IDCODE = 4'b0001;
  localparam logic [3:0] TAP_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] TAP_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] TAP_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B0A_F001;
  localparam int MBIST_BANKS = 8 + PARTITIONS * 4;

  // lane configuration table, partition region 01
  localparam int LANE_W = 24;
  localparam int CONSTANT_W = 16;
  localparam int VARIANCE_W = 16;
  localparam int WIDTH_CLASSES = 30;
  localparam int HYPOTHESES = 3;
  localparam logic [9:0] TABLE_VARIANCE = 10'h080;
  localparam logic [9:0] TABLE_START = 10'h0A0;
  localparam logic [9:0] TABLE_HYPOTHESIS = 10'h0B0;

  typedef struct packed {
    logic signed [CONSTANT_W-1:0] dx;
    logic signed [CONSTANT_W-1:0] a;
    logic signed [CONSTANT_W-1:0] b;
    logic signed [CONSTANT_W-1:0] inv_y;
    logic signed [LANE_W-1:0] offset_y;
    logic signed [CONSTANT_W-1:0] inv_a_y;
    logic signed [CONSTANT_W-1:0] inv_z;
    logic signed [LANE_W-1:0] offset_z;
  } layer_cfg_t;

  // fields that every lane reads whole; a lane's layer constants and hit variance are selected
  // for it in the table
  typedef struct packed {
    logic [LAYERS-1:0] measure_z;
    logic [4:0][LANE_W-1:0] start_var;
    logic [HYPOTHESES-1:0][CONSTANT_W-1:0] scatter;
    logic [HYPOTHESES-1:0][CONSTANT_W-1:0] eloss;
  } lane_cfg_t;

endpackage
