module kf_mbist #(
  parameter int BANKS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  output logic running,
  output logic done,
  output logic [BANKS-1:0] fail,

  output logic bist_mode,
  output logic bist_req,
  output logic bist_write,
  output logic [7:0] bist_addr,
  output logic [31:0] bist_wdata,
  input  logic [BANKS-1:0][31:0] rdata
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_ENTER = 3'd1;
  localparam logic [2:0] PHASE_MARCH = 3'd2;
  localparam logic [2:0] PHASE_WALK = 3'd3;
  localparam logic [2:0] PHASE_DRAIN = 3'd4;

  // the wrapper accepts BIST requests from the fourth cycle of bist_mode, and functional ones
  // from the fourth cycle after it falls, so both waits are three cycles
  localparam logic [1:0] SETTLE_LAST = 2'd2;

  localparam logic [5:0] WALK_WORDS = 6'd18;
  localparam logic [5:0] WALK_LAST = 6'd35;

  // clock gate
  logic [2:0] phase;
  logic gated_clk;

  kf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || (phase != PHASE_IDLE)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // sequence state
  logic [2:0] element;
  logic second;
  logic [7:0] address;
  logic [5:0] walk;
  logic [1:0] settle;

  // current operation
  logic march_write;
  logic march_background;
  logic walk_write;
  logic operation_write;
  logic operation_background;
  logic operation_walk;

  assign march_write = (element == 3'd0) || second;
  assign march_background = march_write ? element[0] : ((element == 3'd2) || (element == 3'd4));
  assign walk_write = walk < WALK_WORDS;
  assign operation_walk = (phase == PHASE_WALK);
  assign operation_write = operation_walk ? walk_write : march_write;
  assign operation_background = march_background;

  // walk address of word k: k 0..8 flip one line of the zero base, 9..17 of the ones base
  function automatic logic [7:0] walk_address(input logic [4:0] word);
    logic base;
    logic [3:0] line;
    logic [7:0] flip;
    base = word >= 5'd9;
    line = base ? 4'(word - 5'd9) : word[3:0];
    flip = (line == 4'd0) ? 8'h00 : (8'h01 << (line - 4'd1));
    return {8{base}} ^ flip;
  endfunction

  // distinct per address, and every bit sees both values over the walk
  function automatic logic [31:0] walk_data(input logic [7:0] word_address);
    return {word_address ^ 8'h3C, ~word_address, word_address, word_address ^ 8'hA5};
  endfunction

  // next operation
  logic [2:0] next_phase;
  logic [2:0] next_element;
  logic next_second;
  logic [7:0] next_address;
  logic [5:0] next_walk;
  logic [1:0] next_settle;
  logic element_up;
  logic element_end;
  logic [5:0] walk_step;
  logic [4:0] walk_word;

  assign element_up = (element == 3'd0) || (element == 3'd1) || (element == 3'd2) || (element == 3'd5);
  assign element_end = element_up ? (address == 8'hFF) : (address == 8'h00);
  assign walk_step = walk + 6'd1;
  assign walk_word = (walk_step < WALK_WORDS) ? walk_step[4:0] : 5'(WALK_LAST - walk_step);

  always_comb begin
    next_phase = phase;
    next_element = element;
    next_second = second;
    next_address = address;
    next_walk = walk;
    next_settle = settle + 2'd1;
    case (phase)
      PHASE_IDLE: begin
        if (start) begin
          next_phase = PHASE_ENTER;
          next_settle = 2'd0;
        end
      end
      PHASE_ENTER: begin
        if (settle == SETTLE_LAST) begin
          next_phase = PHASE_MARCH;
          next_element = 3'd0;
          next_second = 1'b0;
          next_address = 8'h00;
        end
      end
      PHASE_MARCH: begin
        if ((element != 3'd0) && (element != 3'd5) && !second) begin
          next_second = 1'b1;
        end else if (!element_end) begin
          next_second = 1'b0;
          next_address = element_up ? address + 8'd1 : address - 8'd1;
        end else if (element == 3'd5) begin
          next_phase = PHASE_WALK;
          next_walk = 6'd0;
          next_address = walk_address(5'd0);
        end else begin
          next_element = element + 3'd1;
          next_second = 1'b0;
          next_address = ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'h00;
        end
      end
      PHASE_WALK: begin
        if (walk == WALK_LAST) begin
          next_phase = PHASE_DRAIN;
          next_settle = 2'd0;
        end else begin
          next_walk = walk_step;
          next_address = walk_address(walk_word);
        end
      end
      PHASE_DRAIN: begin
        if (settle == SETTLE_LAST) begin
          next_phase = PHASE_IDLE;
        end
      end
      default: begin
        next_phase = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'h00;
      walk <= 6'd0;
      settle <= 2'd0;
    end else begin
      phase <= next_phase;
      element <= next_element;
      second <= next_second;
      address <= next_address;
      walk <= next_walk;
      settle <= next_settle;
    end
  end

  // bank outputs
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
    end else begin
      bist_mode <= (next_phase == PHASE_ENTER) || (next_phase == PHASE_MARCH) || (next_phase == PHASE_WALK);
    end
  end

  assign bist_req = (phase == PHASE_MARCH) || (phase == PHASE_WALK);
  assign bist_write = operation_write;
  assign bist_addr = address;
  assign bist_wdata = operation_walk ? walk_data(address) : {32{operation_background}};

  // expected data, three cycles behind the read
  logic [2:0] check_valid;
  logic [2:0] check_walk;
  logic [2:0] check_background;
  logic [2:0][7:0] check_address;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 3'b000;
    end else begin
      check_valid <= {check_valid[1:0], bist_req && !operation_write};
    end
  end

  always_ff @(posedge gated_clk) begin
    check_walk <= {check_walk[1:0], operation_walk};
    check_background <= {check_background[1:0], operation_background};
    check_address <= {check_address[1:0], address};
  end

  logic [31:0] expected;

  assign expected = check_walk[2] ? walk_data(check_address[2]) : {32{check_background[2]}};

  // compare and status
  logic [BANKS-1:0] mismatch;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      mismatch[bank] = check_valid[2] && (rdata[bank] != expected);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end else if (phase == PHASE_IDLE) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      fail <= fail | mismatch;
      done <= next_phase == PHASE_IDLE;
    end
  end

  assign running = phase != PHASE_IDLE;

endmodule
