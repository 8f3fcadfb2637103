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

  typedef logic [63:0][22:0] line_table_t;

  // line i is the chord of 1/x over [1 + i/64, 1 + (i+1)/64], lowered by half its largest error
  function automatic line_table_t make_base();
    line_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      int start;
      int spread;
      int half;
      start = ((1 << 28) + (64 + index) / 2) / (64 + index);
      spread = (129 + 2 * index) * (64 + index) * (65 + index);
      half = ((1 << 27) + spread) / (2 * spread);
      table_value[index] = 23'(start - half);
    end
    return table_value;
  endfunction

  function automatic line_table_t make_slope();
    line_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      int start;
      int finish;
      start = ((1 << 28) + (64 + index) / 2) / (64 + index);
      finish = ((1 << 28) + (65 + index) / 2) / (65 + index);
      table_value[index] = 23'(start - finish);
    end
    return table_value;
  endfunction

  localparam line_table_t BASE = make_base();
  localparam line_table_t SLOPE = make_slope();

  // normalise
  logic [4:0] leading;
  logic positive;
  logic [21:4] normal;
  logic [21:4] mantissa;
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
  // the leading one moves to bit 22 and is dropped with the four bits below the fraction
  assign normal = 18'((sum[22:0] << (5'd22 - leading)) >> 4);

  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      mantissa <= normal;
      shift <= positive ? leading + 5'd1 : 5'd1;
      valid_q <= positive;
      update_q <= update;
    end
  end

  assign invalid = update_q && !valid_q;

  // table
  logic [22:0] base_q;
  logic [15:0] slope_q;
  logic [11:0] fraction_q;

  always_ff @(posedge clk) begin
    if (stage_enable[1]) begin
      base_q <= BASE[mantissa[21:16]];
      slope_q <= SLOPE[mantissa[21:16]][15:0];
      fraction_q <= mantissa[15:4];
    end
  end

  // interpolation, the product in two halves of the fraction
  logic [21:0] correction_high_q;
  logic [21:0] correction_low_q;
  logic [22:0] line_base_q;

  always_ff @(posedge clk) begin
    if (stage_enable[2]) begin
      correction_high_q <= slope_q * fraction_q[11:6];
      correction_low_q <= slope_q * fraction_q[5:0];
      line_base_q <= base_q;
    end
  end

  logic [27:0] correction;
  logic [22:0] interpolated_q;

  assign correction = {correction_high_q, 6'd0} + 28'(correction_low_q);

  always_ff @(posedge clk) begin
    if (stage_enable[3]) begin
      interpolated_q <= line_base_q - 23'(correction >> 12);
    end
  end

  // denormalise: the update operations shift by the count from the normalise stage
  always_ff @(posedge clk) begin
    if (stage_enable[4]) begin
      if (update_q && valid_q) begin
        weight <= $signed({1'b0, interpolated_q});
        negative_weight <= -$signed({1'b0, interpolated_q});
      end else begin
        weight <= 24'sd0;
        negative_weight <= 24'sd0;
      end
    end
  end

endmodule
