module kf_recip (
  input  logic clk,
  input  logic [4:0] stage_enable,
  input  logic signed [23:0] sum,
  input  logic update,
  output logic [4:0] shift,
  output logic signed [23:0] weight,
  output logic signed [23:0] negative_weight,
  output logic invalid
);

  typedef logic [63:0][15:0] line_table_t;

  // line i is the chord of 1/x over [1 + i/64, 1 + (i+1)/64], lowered by half its largest error
  function automatic line_table_t make_base();
    line_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      int start;
      int spread;
      int half;
      start = ((1 << 21) + (64 + index) / 2) / (64 + index);
      spread = (129 + 2 * index) * (64 + index) * (65 + index);
      half = ((1 << 20) + spread) / (2 * spread);
      table_value[index] = 16'(start - half);
    end
    return table_value;
  endfunction

  function automatic line_table_t make_slope();
    line_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      int start;
      int finish;
      start = ((1 << 21) + (64 + index) / 2) / (64 + index);
      finish = ((1 << 21) + (65 + index) / 2) / (65 + index);
      table_value[index] = 16'(start - finish);
    end
    return table_value;
  endfunction

  localparam line_table_t BASE = make_base();
  localparam line_table_t SLOPE = make_slope();

  // normalise
  logic [4:0] leading;
  logic positive;
  logic [13:0] normal;
  logic [13:0] mantissa;
  logic valid_q;
  logic update_q;

  always_comb begin
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (sum[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  assign positive = !sum[23] && (sum != 24'sd0);
  // the leading one moves to bit 22 and is dropped with the eight bits below the fraction
  assign normal = 14'((sum[22:0] << (5'd22 - leading)) >> 8);

  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      mantissa <= normal;
      shift <= positive ? leading + 5'd1 : 5'd1;
      valid_q <= positive;
      update_q <= update;
    end
  end

  assign invalid = update_q && !valid_q;

  // table; the mantissa and the line are held until the next step, so later stages read them
  // in place
  // every line's base and every interpolated value stay below 2^15
  logic [14:0] base_q;
  logic [8:0] slope_q;

  always_ff @(posedge clk) begin
    if (stage_enable[1]) begin
      base_q <= BASE[mantissa[13:8]][14:0];
      slope_q <= SLOPE[mantissa[13:8]][8:0];
    end
  end

  // interpolation
  logic [16:0] correction_q;

  always_ff @(posedge clk) begin
    if (stage_enable[2]) begin
      correction_q <= slope_q * mantissa[7:0];
    end
  end

  logic [14:0] interpolated_q;

  always_ff @(posedge clk) begin
    if (stage_enable[3]) begin
      interpolated_q <= base_q - 15'(correction_q >> 8);
    end
  end

  // denormalise: the update operations shift by the count from the normalise stage
  logic [14:0] weight_q;
  logic signed [15:0] negative_weight_q;

  always_ff @(posedge clk) begin
    if (stage_enable[4]) begin
      if (update_q && valid_q) begin
        weight_q <= interpolated_q;
        negative_weight_q <= -16'($signed({1'b0, interpolated_q}));
      end else begin
        weight_q <= 15'd0;
        negative_weight_q <= 16'sd0;
      end
    end
  end

  assign weight = 24'(weight_q);
  assign negative_weight = 24'(negative_weight_q);

endmodule
