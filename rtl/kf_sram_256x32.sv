module kf_sram_256x32 #(
  // without the data register the caller drives wdata from a register of its own, with the BIST
  // data already chosen, so that banks that write the same word share one
  parameter bit DATA_REGISTER = 1'b1
) (
  input  logic clk,
  input  logic rst_n,

  input  logic req,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic bist_mode,
  input  logic bist_req,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_wdata
);

  // mode history
  logic [2:0] mode_history;
  logic functional_settled;
  logic bist_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_history <= 3'b000;
    end else begin
      mode_history <= {mode_history[1:0], bist_mode};
    end
  end

  // A_BIST_EN follows bist_mode two cycles late. Both enables are held low while the mode or
  // any of its last three values disagree, which leaves the cycle before, of and after every
  // A_BIST_EN change free of accesses.
  assign functional_settled = !bist_mode && (mode_history == 3'b000);
  assign bist_settled = bist_mode && (mode_history == 3'b111);

  // input flops
  logic memory_enable;
  logic bist_memory_enable;
  logic bist_enable;
  logic write_enable;
  logic read_enable;
  logic [7:0] address;
  logic [31:0] data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= req && functional_settled;
      bist_memory_enable <= bist_req && bist_settled;
      bist_enable <= mode_history[0];
      write_enable <= bist_mode ? bist_write : write;
      read_enable <= bist_mode ? !bist_write : !write;
    end
  end

  always_ff @(posedge clk) begin
    address <= bist_mode ? bist_addr : addr;
  end

  if (DATA_REGISTER) begin : g_data_register
    always_ff @(posedge clk) begin
      data_in <= bist_mode ? bist_wdata : wdata;
    end
  end else begin : g_data_shared
    assign data_in = wdata;
  end

  // macro
  logic [31:0] data_out;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(data_in),
    .A_DLY(1'b1),
    .A_DOUT(data_out),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(write_enable),
    .A_BIST_REN(read_enable),
    .A_BIST_ADDR(address),
    .A_BIST_DIN(data_in),
    .A_BIST_BM({32{1'b1}})
  );

  // the macro holds A_DOUT until its next read, so the output flop needs no enable
  always_ff @(posedge clk) begin
    rdata <= data_out;
  end

  // idle rule around A_BIST_EN
  idle_before_and_at_bist_enable_change : assert property (
    @(posedge clk) disable iff (!rst_n)
    (bist_enable != $past(bist_enable))
      |-> (!memory_enable && !bist_memory_enable && !$past(memory_enable) && !$past(bist_memory_enable))
  );

  idle_after_bist_enable_change : assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(bist_enable) != $past(bist_enable, 2))
      |-> (!memory_enable && !bist_memory_enable)
  );

  // a request in the changeover window would be dropped
  no_functional_request_in_bist : assert property (
    @(posedge clk) disable iff (!rst_n)
    req |-> functional_settled
  );

  no_bist_request_outside_bist : assert property (
    @(posedge clk) disable iff (!rst_n)
    bist_req |-> bist_settled
  );

endmodule
