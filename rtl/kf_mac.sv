module kf_mac (
  input  logic clk,
  input  logic signed [23:0] operand_a,
  input  logic signed [23:0] operand_b,
  input  logic signed [24:0] addend,
  input  logic [4:0] shift,
  input  logic use_variable_shift,
  input  logic [4:0] variable_shift,
  output logic signed [23:0] result,
  output logic overflow
);

  // first stage: two partial products on the halves of operand b, and the addend aligned to
  // the shift; operations with the variable shift have no addend, so the fixed count serves
  logic signed [36:0] low_product;
  logic signed [35:0] high_product;
  logic signed [45:0] aligned_addend;
  logic [4:0] shift_q;
  logic use_variable_q;

  always_ff @(posedge clk) begin
    low_product <= operand_a * $signed({1'b0, operand_b[11:0]});
    high_product <= operand_a * $signed(operand_b[23:12]);
    aligned_addend <= 46'(addend) <<< shift;
    shift_q <= shift;
    use_variable_q <= use_variable_shift;
  end

  // second stage: sum, shift and saturate, captured by the destination register
  logic signed [48:0] total;
  logic signed [48:0] shifted;
  logic [4:0] shift_count;

  assign shift_count = use_variable_q ? variable_shift : shift_q;
  assign total = (49'(high_product) <<< 12) + 49'(low_product) + 49'(aligned_addend);
  assign shifted = total >>> shift_count;

  always_comb begin
    overflow = 1'b0;
    result = shifted[23:0];
    if (shifted > 49'sd8388607) begin
      overflow = 1'b1;
      result = 24'sh7FFFFF;
    end else if (shifted < -49'sd8388608) begin
      overflow = 1'b1;
      result = -24'sh800000;
    end
  end

endmodule
