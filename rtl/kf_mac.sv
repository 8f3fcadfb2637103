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

  // operand windows: the 16 bits at offset 0, 4 or 8, whichever is lowest and still holds the
  // value; bits below the window are dropped, which rounds the operand towards minus infinity
  function automatic logic [17:0] window(input logic signed [23:0] value);
    if ((value[23:15] == 9'h000) || (value[23:15] == 9'h1FF)) begin
      return {2'd0, value[15:0]};
    end
    if ((value[23:19] == 5'h00) || (value[23:19] == 5'h1F)) begin
      return {2'd1, value[19:4]};
    end
    return {2'd2, value[23:8]};
  endfunction

  logic [17:0] window_a;
  logic [17:0] window_b;

  assign window_a = window(operand_a);
  assign window_b = window(operand_b);

  // first stage: two partial products on the halves of window b, and the shift less the window
  // offsets
  logic signed [23:0] low_product;
  logic signed [23:0] high_product;
  logic signed [24:0] addend_q;
  logic [4:0] offset;
  logic [5:0] right_q;
  logic use_variable_q;

  assign offset = {window_a[17:16], 2'd0} + {window_b[17:16], 2'd0};

  always_ff @(posedge clk) begin
    low_product <= $signed(window_a[15:0]) * $signed({1'b0, window_b[7:0]});
    high_product <= $signed(window_a[15:0]) * $signed(window_b[15:8]);
    addend_q <= addend;
    right_q <= use_variable_shift ? 6'd16 - 6'(offset) : 6'd16 + 6'(shift) - 6'(offset);
    use_variable_q <= use_variable_shift;
  end

  // second stage: the product moves left by the window offsets and right by the shift, both in
  // one right shift of the product placed 16 bits up
  logic signed [31:0] product;
  logic [5:0] right;
  logic signed [47:0] shifted;
  logic far;
  logic signed [27:0] total;

  assign product = (32'(high_product) <<< 8) + 32'(low_product);
  assign right = use_variable_q ? right_q + 6'(variable_shift) : right_q;
  assign shifted = $signed({product, 16'd0}) >>> right;

  // a product beyond 26 bits saturates the sum whatever the addend, so that test runs beside
  // the adder
  assign far = (shifted[47:26] != {22{1'b0}}) && (shifted[47:26] != {22{1'b1}});
  assign total = 28'($signed(shifted[26:0])) + 28'(addend_q);

  always_comb begin
    overflow = 1'b0;
    result = total[23:0];
    if (far) begin
      overflow = 1'b1;
      result = shifted[47] ? -24'sh800000 : 24'sh7FFFFF;
    end else if (total > 28'sd8388607) begin
      overflow = 1'b1;
      result = 24'sh7FFFFF;
    end else if (total < -28'sd8388608) begin
      overflow = 1'b1;
      result = -24'sh800000;
    end
  end

endmodule
