// bound into every SRAM model; +stuck_at=PATH:ADDRESS:BIT:VALUE[,...] picks the models whose
// instance path contains PATH and holds one bit cell of each at VALUE
module sram_stuck_at (
  input logic clock,
  input logic bist_clock,
  input logic bist_enable,
  input logic bist_memory_enable,
  input logic bist_write,
  input logic bist_read
);

  bit selected = 1'b0;
  int address;
  int bit_index;
  logic value;

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void split(string text, byte separator, ref string fields[$]);
    int from = 0;
    fields.delete();
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == separator) begin
        fields.push_back(text.substr(from, index - 1));
        from = index + 1;
      end
    end
  endfunction

  initial begin
    string faults;
    string entries[$];
    string fields[$];
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_at=%s", faults)) begin
      split(faults, ",", entries);
      foreach (entries[entry]) begin
        split(entries[entry], ":", fields);
        if (fields.size() != 4) begin
          $fatal(1, "stuck_at entry '%s' is not PATH:ADDRESS:BIT:VALUE", entries[entry]);
        end
        if (contains(path, fields[0])) begin
          selected = 1'b1;
          address = fields[1].atohex();
          bit_index = fields[2].atoi();
          value = fields[3].atoi();
          $display("stuck-at %0d: %s word 0x%02h bit %0d", value, path, address, bit_index);
        end
      end
    end
  end

  // the cell is set back after every edge, so a write to it is lost and every read returns VALUE
  always @(negedge clock or negedge bist_clock) begin
    if (selected) begin
      i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
    end
  end

  // BIST operations taken at the pins
  int writes = 0;
  int reads = 0;

  always @(posedge bist_clock) begin
    if (bist_enable === 1'b1 && bist_memory_enable === 1'b1) begin
      if (bist_write === 1'b1) begin
        writes++;
      end else if (bist_read === 1'b1) begin
        reads++;
      end
    end
  end

  // a finished run leaves zeros everywhere but in the 18 words of the address walk
  function automatic logic [31:0] expected_word(int word);
    logic [7:0] a;
    a = 8'(word);
    if ($countones(a) <= 1 || $countones(a) >= 7) begin
      return {a ^ 8'h3C, ~a, a, a ^ 8'hA5};
    end
    return 32'd0;
  endfunction

  final begin
    int differing;
    differing = 0;
    for (int word = 0; word < 256; word++) begin
      if (i_SRAM_1P_behavioral_bm_bist.memory[word] !== expected_word(word)) begin
        differing++;
      end
    end
    $display("sram model %m: %0d writes, %0d reads, %0d words differ from the image after a run",
             writes, reads, differing);
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_stuck_at u_stuck_at (
  .clock(A_CLK),
  .bist_clock(A_BIST_CLK),
  .bist_enable(A_BIST_EN),
  .bist_memory_enable(A_BIST_MEN),
  .bist_write(A_BIST_WEN),
  .bist_read(A_BIST_REN)
);
