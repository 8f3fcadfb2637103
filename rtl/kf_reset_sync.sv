module kf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // the bypass is for scan alone; a bypassed reset released at speed could start flops in
  // different cycles, so the memory BIST must run with test_mode low
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
