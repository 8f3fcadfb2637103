module kf_map (
  input  logic clk,
  input  logic rst_n,

  // lane reads
  input  logic [kf_pkg::LANES-1:0] map_req,
  input  logic [kf_pkg::LANES-1:0][2:0] map_layer,
  input  logic [kf_pkg::LANES-1:0][3:0] map_cell_y,
  input  logic [kf_pkg::LANES-1:0][2:0] map_cell_z,
  output kf_pkg::map_word_t [3:0] map_data,

  // configuration
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_offset,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_busy,

  // memory BIST
  input  logic bist_running,
  input  logic bist_mode,
  input  logic bist_req,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [3:0][31:0] bank_rdata
);

  // lane request, at most one a cycle
  logic lane_read;
  logic [2:0] read_layer;
  logic [3:0] read_y;
  logic [2:0] read_z;

  always_comb begin
    read_layer = 3'd0;
    read_y = 4'd0;
    read_z = 3'd0;
    for (int lane = 0; lane < kf_pkg::LANES; lane++) begin
      if (map_req[lane]) begin
        read_layer = read_layer | map_layer[lane];
        read_y = read_y | map_cell_y[lane];
        read_z = read_z | map_cell_z[lane];
      end
    end
  end

  assign lane_read = |map_req;

  // pending configuration access; the request's write, offset and data hold until the answer
  logic pending;
  logic config_issue;
  logic config_refused;

  assign config_issue = pending && !lane_read && !bist_running;
  assign config_refused = pending && bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (cfg_valid) begin
      pending <= 1'b1;
    end else if (config_issue || config_refused) begin
      pending <= 1'b0;
    end
  end

  // configuration cell {layer, y, z} sits in bank {z[0], y[0]} at word {layer, y[3:1], z[2:1]}
  logic [1:0] config_bank;
  logic [7:0] config_word;

  assign config_bank = {cfg_offset[0], cfg_offset[3]};
  assign config_word = {cfg_offset[9:7], cfg_offset[6:4], cfg_offset[2:1]};

  // bank requests
  logic [3:0] bank_req;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_addr;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic bank_y;
      logic bank_z;
      logic [2:0] y_high;
      logic [1:0] z_high;
      bank_y = bank[0];
      bank_z = bank[1];
      y_high = read_y[3:1] + 3'((read_y[0] && !bank_y) ? 1 : 0);
      z_high = read_z[2:1] + 2'((read_z[0] && !bank_z) ? 1 : 0);
      if (lane_read) begin
        bank_req[bank] = 1'b1;
        bank_write[bank] = 1'b0;
        bank_addr[bank] = {read_layer, y_high, z_high};
      end else begin
        bank_req[bank] = config_issue && (config_bank == 2'(bank));
        bank_write[bank] = cfg_write;
        bank_addr[bank] = config_word;
      end
    end
  end

  // one write data register for the four banks, which write the same word or March data
  logic [31:0] bank_wdata;

  always_ff @(posedge clk) begin
    bank_wdata <= bist_mode ? bist_wdata : cfg_wdata;
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    kf_sram_256x32 #(.DATA_REGISTER(1'b0)) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .req(bank_req[bank]),
      .write(bank_write[bank]),
      .addr(bank_addr[bank]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[bank]),
      .bist_mode(bist_mode),
      .bist_req(bist_req),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  // read returns, three cycles after the request
  logic [1:0][1:0] parity_return;
  logic [3:0][3:0] neighbour_bank;
  logic [2:0] config_return;
  logic [2:0][1:0] bank_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_return <= 3'b000;
    end else begin
      config_return <= {config_return[1:0], config_issue && !cfg_write};
    end
  end

  always_ff @(posedge clk) begin
    parity_return <= {parity_return[0], read_z[0], read_y[0]};
    for (int neighbour = 0; neighbour < 4; neighbour++) begin
      for (int bank = 0; bank < 4; bank++) begin
        neighbour_bank[neighbour][bank] <= (2'(bank) == (2'(neighbour) ^ parity_return[1]));
      end
    end
    bank_return <= {bank_return[1:0], config_bank};
  end

  // Neighbour k = 2 dz + dy lies in bank k xor {z0[0], y0[0]}. The bank choice is decoded a
  // cycle early into one flop per neighbour and bank, because one select would fan out to 128
  // multiplexers on the path into the lanes.
  always_comb begin
    for (int neighbour = 0; neighbour < 4; neighbour++) begin
      map_data[neighbour] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        map_data[neighbour] = map_data[neighbour] | (bank_rdata[bank] & {32{neighbour_bank[neighbour][bank]}});
      end
    end
  end

  // configuration answer
  logic write_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= (config_issue && cfg_write) || config_refused;
    end
  end

  assign cfg_ack = write_done || config_return[2];
  assign cfg_rdata = config_return[2] ? bank_rdata[bank_return[2]] : 32'h0;
  assign cfg_busy = pending || write_done || (config_return != 3'b000);

  request_held_until_answer : assert property (
    @(posedge clk) disable iff (!rst_n)
    pending |-> (!cfg_valid && $stable(cfg_write) && $stable(cfg_offset) && $stable(cfg_wdata))
  );

  // lanes keep distinct read phases and leave the banks alone during BIST
  one_lane_read_a_cycle : assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0(map_req)
  );

  no_lane_read_in_bist : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(lane_read && bist_running)
  );

  lane_cell_inside_grid : assert property (
    @(posedge clk) disable iff (!rst_n)
    lane_read |-> ((read_y <= 4'd14) && (read_z <= 3'd6))
  );

endmodule
