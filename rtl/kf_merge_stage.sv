module kf_merge_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] res_valid,
  input  kf_pkg::track_t [1:0] res_data,
  output logic [1:0] res_credit,

  output logic out_valid,
  output kf_pkg::track_t out_data,
  input  logic out_ready,

  output logic empty
);

  import kf_pkg::*;

  localparam int DEPTH = 4;

  // input flops at the end of the result wires
  logic [1:0] in_valid;
  track_t [1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= res_data;
  end

  // one queue per partition, as deep as the partition's credits
  logic [1:0] pop;
  logic [1:0] head_valid;
  track_t [1:0] head;

  for (genvar side = 0; side < 2; side++) begin : g_queue
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] fill;
    track_t [DEPTH-1:0] entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        fill <= 3'd0;
      end else begin
        write_pointer <= write_pointer + {1'b0, in_valid[side]};
        read_pointer <= read_pointer + {1'b0, pop[side]};
        fill <= fill + {2'b00, in_valid[side]} - {2'b00, pop[side]};
      end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic entry_clk;
      track_t value;

      kf_clock_gate u_gate (
        .clk(clk),
        .enable(in_valid[side] && (write_pointer == 2'(slot))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= in_data[side];
      end

      assign entry[slot] = value;
    end

    assign head_valid[side] = fill != 3'd0;
    assign head[side] = entry[read_pointer];

    queue_never_overflows : assert property (
      @(posedge clk) disable iff (!rst_n)
      in_valid[side] |-> (fill != 3'(DEPTH))
    );
  end

  // round robin, the side served last loses a tie
  logic last;
  logic advance;
  logic choose;

  assign advance = !out_valid || out_ready;
  assign choose = (head_valid[0] && head_valid[1]) ? !last : head_valid[1];
  assign pop[0] = advance && head_valid[0] && !choose;
  assign pop[1] = advance && head_valid[1] && choose;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 1'b1;
      out_valid <= 1'b0;
      res_credit <= '0;
    end else begin
      if (|pop) begin
        last <= choose;
      end
      if (advance) begin
        out_valid <= |head_valid;
      end
      res_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (|pop) begin
      out_data <= head[choose];
    end
  end

  assign empty = !(|in_valid) && !(|head_valid) && !out_valid;

endmodule
