module kf_merge_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] res_valid,
  input  kf_pkg::track_t [1:0] res_data,
  output logic [1:0] res_credit,

  output logic [1:0] arrived,

  input  logic grant_valid,
  input  logic grant_side,
  input  logic [kf_pkg::RESULT_INDEX_W-1:0] grant_index,
  output logic select_valid,
  input  logic take,
  output kf_pkg::track_t head,

  output logic empty
);

  import kf_pkg::*;

  localparam int DEPTH = RESULT_QUEUE_DEPTH;
  localparam int INDEX_W = RESULT_INDEX_W;

  // One queue per partition, as deep as the partition's credits. The entries are the flops at
  // the end of the result wires: a word is written in the cycle it arrives, and the entry is not
  // reused before its credit has gone back, so it needs no input register of its own.
  track_t [1:0][DEPTH-1:0] entry;

  for (genvar side = 0; side < 2; side++) begin : g_queue
    logic [DEPTH-1:0] write_slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrived[side] <= 1'b0;
      end else begin
        arrived[side] <= res_valid[side];
      end
    end

    if (DEPTH > 1) begin : g_pointer
      logic [INDEX_W-1:0] write_pointer;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + INDEX_W'(res_valid[side]);
        end
      end

      for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        assign write_slot[slot] = write_pointer == INDEX_W'(slot);
      end
    end else begin : g_single
      assign write_slot = 1'b1;
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic entry_clk;
      track_t value;

      kf_clock_gate u_gate (
        .clk(clk),
        .enable(res_valid[side] && write_slot[slot]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= res_data[side];
      end

      assign entry[side][slot] = value;
    end
  end

  // entry chosen at the centre, held until the output register takes it
  logic select_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_side <= 1'b0;
    end else if (!select_valid || take) begin
      select_valid <= grant_valid;
      select_side <= grant_side;
    end
  end

  if (DEPTH > 1) begin : g_select_index
    logic [INDEX_W-1:0] select_index;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_index <= '0;
      end else if (!select_valid || take) begin
        select_index <= grant_index;
      end
    end

    assign head = entry[select_side][select_index];
  end else begin : g_select_single
    assign head = entry[select_side][0];
  end

  // a credit for each entry the output register has taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_credit <= '0;
    end else begin
      res_credit[0] <= take && !select_side;
      res_credit[1] <= take && select_side;
    end
  end

  assign empty = !(|arrived) && !select_valid;

  take_only_selected : assert property (
    @(posedge clk) disable iff (!rst_n)
    take |-> select_valid
  );

endmodule
