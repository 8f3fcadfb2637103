module kf_hit_intake #(
  parameter int COUNT_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ports_open,

  input  logic [kf_pkg::HIT_LINKS-1:0] hit_valid,
  output logic [kf_pkg::HIT_LINKS-1:0] hit_ready,
  input  kf_pkg::hit_t [kf_pkg::HIT_LINKS-1:0] hit_data,

  input  logic [kf_pkg::LAYERS-1:0] bank_read,
  input  logic [kf_pkg::LAYERS-1:0][7:0] bank_read_addr,
  output logic [kf_pkg::LAYERS-1:0] bank_write,
  output logic [kf_pkg::LAYERS-1:0][7:0] bank_addr,
  output kf_pkg::record_hit_t [kf_pkg::LAYERS-1:0] bank_write_data,

  output logic [kf_pkg::HIT_LINKS-1:0][COUNT_W-1:0] accepted_next,
  output logic [kf_pkg::HIT_LINKS-1:0][COUNT_W-1:0] written,
  output logic [kf_pkg::HIT_LINKS-1:0] wrote,
  output logic empty
);

  import kf_pkg::*;

  localparam int DEPTH = 4;

  logic [HIT_LINKS-1:0] push;
  logic [HIT_LINKS-1:0] pop;
  logic [HIT_LINKS-1:0][1:0] write_pointer;
  logic [HIT_LINKS-1:0][1:0] read_pointer;
  logic [HIT_LINKS-1:0][2:0] fill;
  logic [HIT_LINKS-1:0][DEPTH-1:0][31:0] entry;
  logic [HIT_LINKS-1:0] head_valid;
  hit_t [HIT_LINKS-1:0] head;
  logic [HIT_LINKS-1:0][LAYERS-1:0] head_bank;
  logic [HIT_LINKS-1:0][COUNT_W-1:0] accepted;

  assign push = hit_valid & hit_ready;

  // stream fifos
  for (genvar stream = 0; stream < HIT_LINKS; stream++) begin : g_stream
    logic [2:0] fill_next;
    logic full_next;

    assign fill_next = fill[stream] + {2'b00, push[stream]} - {2'b00, pop[stream]};

    // written out so that the late pop passes a single gate
    assign full_next = !pop[stream] && ((fill[stream] == 3'(DEPTH)) || ((fill[stream] == 3'(DEPTH - 1)) && push[stream]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[stream] <= 2'd0;
        read_pointer[stream] <= 2'd0;
        fill[stream] <= 3'd0;
        hit_ready[stream] <= 1'b0;
        accepted[stream] <= '0;
        written[stream] <= '0;
        wrote[stream] <= 1'b0;
      end else begin
        write_pointer[stream] <= write_pointer[stream] + {1'b0, push[stream]};
        read_pointer[stream] <= read_pointer[stream] + {1'b0, pop[stream]};
        fill[stream] <= fill_next;
        hit_ready[stream] <= ports_open && !full_next;
        accepted[stream] <= accepted_next[stream];
        written[stream] <= written[stream] + COUNT_W'(pop[stream]);
        wrote[stream] <= pop[stream];
      end
    end

    assign accepted_next[stream] = accepted[stream] + COUNT_W'(push[stream]);

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic entry_clk;
      logic [31:0] value;

      kf_clock_gate u_gate (
        .clk(clk),
        .enable(push[stream] && (write_pointer[stream] == 2'(slot))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= hit_data[stream];
      end

      assign entry[stream][slot] = value;
    end

    assign head_valid[stream] = fill[stream] != 3'd0;
    assign head[stream] = entry[stream][read_pointer[stream]];

    // The bank of the head word is kept decoded in flops, loaded from the word behind the
    // head or from the link, so that the arbiters start from a flop and not from the head mux.
    logic [LAYERS-1:0] incoming_bank;
    logic [LAYERS-1:0] following_bank;
    hit_t following;

    assign following = entry[stream][read_pointer[stream] + 2'd1];

    always_comb begin
      for (int bank = 0; bank < LAYERS; bank++) begin
        incoming_bank[bank] = hit_data[stream].layer == 3'(bank);
        following_bank[bank] = following.layer == 3'(bank);
      end
    end

    always_ff @(posedge clk) begin
      if (pop[stream]) begin
        head_bank[stream] <= (fill[stream] == 3'd1) ? incoming_bank : following_bank;
      end else if (fill[stream] == 3'd0) begin
        head_bank[stream] <= incoming_bank;
      end
    end
  end

  // bank arbiters, one write per bank per cycle
  logic [LAYERS-1:0][HIT_LINKS-1:0] grant;

  for (genvar bank = 0; bank < LAYERS; bank++) begin : g_bank
    logic [HIT_LINKS-1:0] request;
    logic [1:0] last;

    always_comb begin
      for (int stream = 0; stream < HIT_LINKS; stream++) begin
        request[stream] = head_valid[stream] && head_bank[stream][bank];
      end
    end

    // the dispatcher's read takes the bank, so the write waits a cycle
    always_comb begin
      logic found;
      logic [1:0] candidate;
      grant[bank] = '0;
      found = 1'b0;
      for (int offset = 1; offset <= HIT_LINKS; offset++) begin
        candidate = last + 2'(offset);
        if (!found && request[candidate]) begin
          grant[bank][candidate] = !bank_read[bank];
          found = 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last <= 2'(HIT_LINKS - 1);
      end else begin
        for (int stream = 0; stream < HIT_LINKS; stream++) begin
          if (grant[bank][stream]) begin
            last <= 2'(stream);
          end
        end
      end
    end

    // The granted head's layer is this bank and its slot is the write address, so only the
    // coordinate and width travel to the bank, which puts the word back together. The read
    // address is chosen here as well, so that one address runs along the row a bank.
    logic [7:0] write_addr;

    always_comb begin
      write_addr = '0;
      bank_write_data[bank] = '0;
      for (int stream = 0; stream < HIT_LINKS; stream++) begin
        write_addr = write_addr | ({8{grant[bank][stream]}} & head[stream].slot);
        bank_write_data[bank].coord = bank_write_data[bank].coord | ({16{grant[bank][stream]}} & head[stream].coord);
        bank_write_data[bank].width = bank_write_data[bank].width | ({5{grant[bank][stream]}} & head[stream].width);
      end
    end

    assign bank_addr[bank] = bank_read[bank] ? bank_read_addr[bank] : write_addr;

    assign bank_write[bank] = |grant[bank];
  end

  always_comb begin
    pop = '0;
    for (int bank = 0; bank < LAYERS; bank++) begin
      pop = pop | grant[bank];
    end
  end

  assign empty = !(|head_valid);

endmodule
