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

  // first stage: two partial products on the halves of operand b
  logic signed [36:0] low_product;
  logic signed [35:0] high_product;
  logic signed [24:0] addend_q;
  logic [4:0] shift_q;
  logic use_variable_q;

  always_ff @(posedge clk) begin
    low_product <= operand_a * $signed({1'b0, operand_b[11:0]});
    high_product <= operand_a * $signed(operand_b[23:12]);
    addend_q <= addend;
    shift_q <= shift;
    use_variable_q <= use_variable_shift;
  end

  // second stage: shift, add and saturate, captured by the destination register
  logic signed [47:0] product;
  logic signed [47:0] shifted;
  logic signed [48:0] total;
  logic [4:0] shift_count;

  assign shift_count = use_variable_q ? variable_shift : shift_q;
  assign product = (48'(high_product) <<< 12) + 48'(low_product);
  assign shifted = product >>> shift_count;
  assign total = 49'(shifted) + 49'(addend_q);

  always_comb begin
    overflow = 1'b0;
    result = total[23:0];
    if (total > 49'sd8388607) begin
      overflow = 1'b1;
      result = 24'sh7FFFFF;
    end else if (total < -49'sd8388608) begin
      overflow = 1'b1;
      result = -24'sh800000;
    end
  end

endmodule
