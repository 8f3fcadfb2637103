`timescale 1ns / 1ps

module tb_sync;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic [2:0] d = 3'b000;
  logic [2:0] q;
  logic [2:0] q_set;
  logic rst_out_n;
  int errors = 0;

  always #3.2 clk = ~clk;

  kf_sync #(.WIDTH(3)) u_sync (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  kf_sync #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync_set (.clk(clk), .rst_n(rst_n), .d(d), .q(q_set));
  kf_reset_sync u_reset_sync (.clk(clk), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(rst_out_n));

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    #1;
    check((q == 3'b000) && (q_set == 3'b101) && !rst_out_n, "reset values");

    // release through two flops
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!rst_out_n, "reset released after one edge");
    @(negedge clk);
    check(rst_out_n, "reset not released after two edges");

    // two cycles of latency, bits apart
    d = 3'b010;
    @(negedge clk);
    check(q == 3'b000, "sync passed after one edge");
    @(negedge clk);
    check((q == 3'b010) && (q_set == 3'b010), "sync did not pass after two edges");

    // asynchronous assertion between edges
    #1;
    rst_n = 1'b0;
    #0.1;
    check(!rst_out_n && (q == 3'b000), "reset not asserted at once");
    @(negedge clk);
    rst_n = 1'b1;

    // scan bypass
    test_mode = 1'b1;
    #0.1;
    check(rst_out_n, "bypass does not follow the pin high");
    rst_n = 1'b0;
    #0.1;
    check(!rst_out_n, "bypass does not follow the pin low");
    rst_n = 1'b1;
    test_mode = 1'b0;

    if (errors == 0) begin
      $display("PASS tb_sync");
    end else begin
      $error("tb_sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
