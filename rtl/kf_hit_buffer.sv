module kf_hit_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [kf_pkg::LAYERS-1:0] bank_read,
  input  logic [kf_pkg::LAYERS-1:0][7:0] bank_read_addr,
  input  logic [kf_pkg::LAYERS-1:0] bank_write,
  input  logic [kf_pkg::LAYERS-1:0][7:0] bank_write_addr,
  input  logic [kf_pkg::LAYERS-1:0][31:0] bank_write_data,
  output logic [kf_pkg::LAYERS-1:0][31:0] bank_rdata,

  input  logic mbist_start,
  output logic mbist_running,
  output logic mbist_done,
  output logic [kf_pkg::LAYERS-1:0] mbist_fail
);

  import kf_pkg::*;

  logic bist_mode;
  logic bist_req;
  logic bist_write;
  logic [7:0] bist_addr;
  logic [31:0] bist_wdata;

  kf_mbist #(
    .BANKS(LAYERS)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(mbist_start),
    .running(mbist_running),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_mode(bist_mode),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .rdata(bank_rdata)
  );

  // banks, one per layer; a read wins over a write in the same cycle
  for (genvar bank = 0; bank < LAYERS; bank++) begin : g_bank
    kf_sram_256x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .req(bank_read[bank] || bank_write[bank]),
      .write(!bank_read[bank]),
      .addr(bank_read[bank] ? bank_read_addr[bank] : bank_write_addr[bank]),
      .wdata(bank_write_data[bank]),
      .rdata(bank_rdata[bank]),
      .bist_mode(bist_mode),
      .bist_req(bist_req),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

endmodule
