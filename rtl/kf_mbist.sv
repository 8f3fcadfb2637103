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
  input  logic [BANKS-1:0][31:0] rdata,

  output logic bist_walk,
  output logic bist_background,
  output logic expect_valid,
  output logic expect_walk,
  output logic expect_background,
  output logic [7:0] expect_address
);

  // one-hot phase
  localparam logic [4:0] PHASE_IDLE = 5'b00001;
  localparam logic [4:0] PHASE_ENTER = 5'b00010;
  localparam logic [4:0] PHASE_MARCH = 5'b00100;
  localparam logic [4:0] PHASE_WALK = 5'b01000;
  localparam logic [4:0] PHASE_DRAIN = 5'b10000;
  localparam int IDLE = 0;
  localparam int ENTER = 1;
  localparam int MARCH = 2;
  localparam int WALK = 3;
  localparam int DRAIN = 4;

  // the wrapper accepts BIST requests from the fourth cycle of bist_mode, and functional ones
  // from the fourth cycle after it falls, so both waits are three cycles
  localparam logic [1:0] SETTLE_LAST = 2'd2;


  // clock gate
  logic [4:0] phase;
  logic gated_clk;

  kf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || !phase[IDLE]),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // sequence state
  logic [2:0] element;
  logic paired;
  logic descending;
  logic second;
  logic [7:0] address;
  logic [1:0] settle;

  // walk position: the seed (all zeros or all ones) and which line is inverted, one-hot with
  // bit 0 for the seed itself
  logic walk_base;
  logic [8:0] walk_line;
  logic walk_reading;

  // current operation
  logic march_write;
  logic march_background;
  logic walk_write;
  logic operation_write;
  logic operation_background;
  logic operation_walk;

  assign march_write = (element == 3'd0) || second;
  assign march_background = march_write ? element[0] : ((element == 3'd2) || (element == 3'd4));
  assign walk_write = !walk_reading;
  assign operation_walk = phase[WALK];
  assign operation_write = operation_walk ? walk_write : march_write;
  assign operation_background = march_background;

  // distinct per address, and every bit sees both values over the walk
  function automatic logic [31:0] walk_data(input logic [7:0] word_address);
    return {word_address ^ 8'h3C, ~word_address, word_address, word_address ^ 8'hA5};
  endfunction

  // next operation
  logic [4:0] next_phase;
  logic [2:0] next_element;
  logic next_paired;
  logic next_descending;
  logic [7:0] march_step;
  logic next_second;
  logic [7:0] next_address;
  logic next_walk_base;
  logic [8:0] next_walk_line;
  logic next_walk_reading;
  logic [1:0] next_settle;
  logic element_end;
  logic walk_last_write;
  logic walk_last_read;

  assign element_end = descending ? (address == 8'h00) : (address == 8'hFF);
  assign march_step = descending ? address - 8'd1 : address + 8'd1;
  assign walk_last_write = !walk_reading && walk_base && walk_line[8];
  assign walk_last_read = walk_reading && !walk_base && walk_line[0];

  always_comb begin
    next_phase = phase;
    next_element = element;
    next_paired = paired;
    next_descending = descending;
    next_second = second;
    next_address = address;
    next_walk_base = walk_base;
    next_walk_line = walk_line;
    next_walk_reading = walk_reading;
    next_settle = settle + 2'd1;
    // not unique: before reset the phase can hold any value, and gate simulation starts from random states
    case (1'b1)
      phase[IDLE]: begin
        if (start) begin
          next_phase = PHASE_ENTER;
          next_settle = 2'd0;
        end
      end
      phase[ENTER]: begin
        if (settle == SETTLE_LAST) begin
          next_phase = PHASE_MARCH;
          next_element = 3'd0;
          next_paired = 1'b0;
          next_descending = 1'b0;
          next_second = 1'b0;
          next_address = 8'h00;
        end
      end
      phase[MARCH]: begin
        if (paired && !second) begin
          next_second = 1'b1;
        end else if (!element_end) begin
          next_second = 1'b0;
          next_address = march_step;
        end else if (element == 3'd5) begin
          next_phase = PHASE_WALK;
          next_walk_base = 1'b0;
          next_walk_line = 9'b0_0000_0001;
          next_walk_reading = 1'b0;
          next_address = 8'h00;
        end else begin
          next_element = element + 3'd1;
          next_paired = element != 3'd4;
          next_descending = (element == 3'd2) || (element == 3'd3);
          next_second = 1'b0;
          next_address = next_descending ? 8'hFF : 8'h00;
        end
      end
      phase[WALK]: begin
        if (walk_last_read) begin
          next_phase = PHASE_DRAIN;
          next_settle = 2'd0;
        end else if (walk_last_write) begin
          next_walk_reading = 1'b1;
        end else if (!walk_reading) begin
          next_walk_base = walk_line[8] ? !walk_base : walk_base;
          next_walk_line = walk_line[8] ? 9'b0_0000_0001 : {walk_line[7:0], 1'b0};
          next_address = {8{next_walk_base}} ^ next_walk_line[8:1];
        end else begin
          next_walk_base = walk_line[0] ? !walk_base : walk_base;
          next_walk_line = walk_line[0] ? 9'b1_0000_0000 : {1'b0, walk_line[8:1]};
          next_address = {8{next_walk_base}} ^ next_walk_line[8:1];
        end
      end
      phase[DRAIN]: begin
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
      paired <= 1'b0;
      descending <= 1'b0;
      second <= 1'b0;
      address <= 8'h00;
      walk_base <= 1'b0;
      walk_line <= 9'b0_0000_0001;
      walk_reading <= 1'b0;
      settle <= 2'd0;
    end else begin
      phase <= next_phase;
      element <= next_element;
      paired <= next_paired;
      descending <= next_descending;
      second <= next_second;
      address <= next_address;
      walk_base <= next_walk_base;
      walk_line <= next_walk_line;
      walk_reading <= next_walk_reading;
      settle <= next_settle;
    end
  end

  // bank outputs
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
    end else begin
      bist_mode <= next_phase[ENTER] || next_phase[MARCH] || next_phase[WALK];
    end
  end

  assign bist_req = phase[MARCH] || phase[WALK];
  assign bist_write = operation_write;
  assign bist_addr = address;
  assign bist_wdata = operation_walk ? walk_data(address) : {32{operation_background}};
  assign bist_walk = operation_walk;
  assign bist_background = operation_background;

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
  assign expect_valid = check_valid[2];
  assign expect_walk = check_walk[2];
  assign expect_background = check_background[2];
  assign expect_address = check_address[2];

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
    end else if (phase[IDLE]) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      fail <= fail | mismatch;
      done <= next_phase[IDLE];
    end
  end

  assign running = !phase[IDLE];

endmodule
