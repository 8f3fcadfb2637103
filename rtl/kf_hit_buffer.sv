module kf_hit_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [kf_pkg::LAYERS-1:0] bank_read,
  input  logic [kf_pkg::LAYERS-1:0] bank_write,
  input  logic [kf_pkg::LAYERS-1:0][7:0] bank_addr,
  input  kf_pkg::record_hit_t [kf_pkg::LAYERS-1:0] bank_write_data,
  output kf_pkg::record_hit_t [kf_pkg::LAYERS-1:0] bank_hit,
  output logic [kf_pkg::LAYERS-1:0] bank_mismatch,

  input  logic mbist_start,
  output logic mbist_running,
  output logic mbist_done,
  output logic [kf_pkg::LAYERS-1:0] mbist_fail
);

  import kf_pkg::*;

  // the same words as the engine's walk
  function automatic logic [31:0] walk_data(input logic [7:0] word_address);
    return {word_address ^ 8'h3C, ~word_address, word_address, word_address ^ 8'hA5};
  endfunction

  // The engine sends only its control bits along the row. Each bank makes its own write
  // data and checks its own read data, and keeps its own fail flag, so the engine's data
  // outputs and its compare are left unused.
  logic bist_mode;
  logic bist_req;
  logic bist_write;
  logic [7:0] bist_addr;
  logic bist_walk;
  logic bist_background;
  logic expect_valid;
  logic expect_walk;
  logic expect_background;
  logic [7:0] expect_address;

  kf_mbist #(
    .BANKS(LAYERS)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(mbist_start),
    .running(mbist_running),
    .done(mbist_done),
    .fail(),
    .bist_mode(bist_mode),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(),
    .rdata('0),
    .bist_walk(bist_walk),
    .bist_background(bist_background),
    .expect_valid(expect_valid),
    .expect_walk(expect_walk),
    .expect_background(expect_background),
    .expect_address(expect_address)
  );

  // banks, one per layer; a read wins over a write in the same cycle
  for (genvar bank = 0; bank < LAYERS; bank++) begin : g_bank
    logic [31:0] bist_wdata;
    hit_t word;
    hit_t write_word;

    // the word's layer is the bank's own and its slot the address
    assign write_word = {3'(bank), bank_addr[bank], bank_write_data[bank]};

    assign bist_wdata = bist_walk ? walk_data(bist_addr) : {32{bist_background}};

    kf_sram_256x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .req(bank_read[bank] || bank_write[bank]),
      .write(!bank_read[bank]),
      .addr(bank_addr[bank]),
      .wdata(write_word),
      .rdata(word),
      .bist_mode(bist_mode),
      .bist_req(bist_req),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );

    // read slot, three cycles behind the read like the word itself
    logic [7:0] read_slot;
    logic [7:0] check_slot;

    always_ff @(posedge clk) begin
      if (bank_read[bank]) begin
        read_slot <= bank_addr[bank];
      end
      check_slot <= read_slot;
    end

    // hit check
    assign bank_mismatch[bank] = (word.layer != 3'(bank)) || (word.slot != check_slot) || (word.width >= 5'd30);
    assign bank_hit[bank].coord = bank_mismatch[bank] ? 16'sd0 : word.coord;
    assign bank_hit[bank].width = bank_mismatch[bank] ? WIDTH_MISMATCH : word.width;

    // BIST check
    logic [31:0] expected;

    assign expected = expect_walk ? walk_data(expect_address) : {32{expect_background}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mbist_fail[bank] <= 1'b0;
      end else if (mbist_start) begin
        mbist_fail[bank] <= 1'b0;
      end else if (expect_valid && (word != expected)) begin
        mbist_fail[bank] <= 1'b1;
      end
    end

    // the slot register holds one read, so reads of a bank are at least two cycles apart
    read_spacing : assert property (
      @(posedge clk) disable iff (!rst_n)
      bank_read[bank] |=> !bank_read[bank]
    );
  end

endmodule
