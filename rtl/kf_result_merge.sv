module kf_result_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [kf_pkg::PARTITIONS-1:0] res_valid,
  input  kf_pkg::track_t [kf_pkg::PARTITIONS-1:0] res_data,
  output logic [kf_pkg::PARTITIONS-1:0] res_credit,

  output logic trk_valid,
  input  logic trk_ready,
  output kf_pkg::track_t trk_data,

  output logic track_delivered,
  output logic empty
);

  import kf_pkg::*;

  // first stages at the inner partitions of each pair
  logic [1:0] pair_valid;
  track_t [1:0] pair_data;
  logic [1:0] pair_ready;
  logic [1:0] pair_empty;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    kf_merge_stage u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .res_valid(res_valid[2 * pair +: 2]),
      .res_data(res_data[2 * pair +: 2]),
      .res_credit(res_credit[2 * pair +: 2]),
      .out_valid(pair_valid[pair]),
      .out_data(pair_data[pair]),
      .out_ready(pair_ready[pair]),
      .empty(pair_empty[pair])
    );
  end

  // centre queues, two entries each so that ready can come from a flop
  logic [1:0] pop;
  logic [1:0] head_valid;
  track_t [1:0] head;
  logic [1:0] centre_empty;

  for (genvar pair = 0; pair < 2; pair++) begin : g_centre
    logic push;
    logic write_pointer;
    logic read_pointer;
    logic [1:0] fill;
    logic [1:0] fill_next;
    track_t [1:0] entry;

    assign push = pair_valid[pair] && pair_ready[pair];
    assign fill_next = fill + {1'b0, push} - {1'b0, pop[pair]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        fill <= 2'd0;
        pair_ready[pair] <= 1'b0;
      end else begin
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ pop[pair];
        fill <= fill_next;
        pair_ready[pair] <= fill_next < 2'd2;
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_entry
      logic entry_clk;
      track_t value;

      kf_clock_gate u_gate (
        .clk(clk),
        .enable(push && (write_pointer == 1'(slot))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= pair_data[pair];
      end

      assign entry[slot] = value;
    end

    assign head_valid[pair] = fill != 2'd0;
    assign head[pair] = entry[read_pointer];
    assign centre_empty[pair] = fill == 2'd0;

    centre_never_overflows : assert property (
      @(posedge clk) disable iff (!rst_n)
      fill <= 2'd2
    );
  end

  // second stage round robin into the output buffer
  logic last;
  logic choose;
  logic in_ready;
  logic load;
  track_t incoming;

  assign choose = (head_valid[0] && head_valid[1]) ? !last : head_valid[1];
  assign load = in_ready && (|head_valid);
  assign pop[0] = load && !choose;
  assign pop[1] = load && choose;
  assign incoming = head[choose];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 1'b1;
    end else if (load) begin
      last <= choose;
    end
  end

  // output buffer: trk_ready only steers the load of the two entries, and the upstream
  // sees a flop, so a registered ready loses nothing
  logic skid_valid;
  track_t skid;
  logic take;

  assign in_ready = !skid_valid;
  assign take = trk_valid && trk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      skid_valid <= 1'b0;
      track_delivered <= 1'b0;
    end else begin
      if (!trk_valid || take) begin
        trk_valid <= skid_valid || load;
        skid_valid <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
      end
      track_delivered <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!trk_valid || take) begin
      if (skid_valid) begin
        trk_data <= skid;
      end else if (load) begin
        trk_data <= incoming;
      end
    end
    if (load && trk_valid && !take) begin
      skid <= incoming;
    end
  end

  assign empty = (&pair_empty) && (&centre_empty) && !trk_valid && !skid_valid;

  // the link rule at the pins
  track_held_until_taken : assert property (
    @(posedge clk) disable iff (!rst_n)
    (trk_valid && !trk_ready) |=> (trk_valid && $stable(trk_data))
  );

endmodule
