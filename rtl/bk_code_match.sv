// Canonical Huffman decode by code length: length and sorted index of the next code.
module bk_code_match #(
  parameter int INDEX_W = 9
) (
  input  logic [14:0]            bits,     // next stream bits, first bit in bit 0
  input  logic [134:0]           limit,    // limit of length l + 1 in its top l + 2 bits
  input  logic [15*INDEX_W-1:0]  offset,
  output logic                   found,
  output logic [3:0]             length,
  output logic [INDEX_W-1:0]     index
);

  // CODE VALUE
  logic [14:0] value;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      value[i] = bits[14 - i];
    end
  end

  // LIMIT COMPARES
  // Only the leading l + 1 code bits take part, because a left-aligned
  // limit of length l + 1 is zero below them.
  logic [14:0] below;

  always_comb begin
    for (int l = 0; l < 15; l++) begin
      logic [15:0] field;
      field = 16'd0;
      for (int b = 0; b < l + 2; b++) begin
        field[b] = limit[l * (l + 3) / 2 + b];
      end
      below[l] = 16'(value >> (14 - l)) < field;
    end
  end

  // SHORTEST LENGTH
  // Each length is masked by a wide OR of the shorter ones rather than a
  // running chain, so the depth stays logarithmic.
  logic [14:0] first;

  always_comb begin
    for (int l = 0; l < 15; l++) begin
      first[l] = below[l] & ~|(below & ((15'd1 << l) - 15'd1));
    end
  end

  // INDEX PER LENGTH
  logic [14:0][INDEX_W-1:0] candidate;

  always_comb begin
    for (int l = 0; l < 15; l++) begin
      candidate[l] = INDEX_W'(value >> (14 - l)) + offset[INDEX_W*l +: INDEX_W];
    end
  end

  // SELECT
  always_comb begin
    found = |below;
    length = 4'd0;
    index = '0;
    for (int l = 0; l < 15; l++) begin
      length = length | ({4{first[l]}} & 4'(l + 1));
      index = index | ({INDEX_W{first[l]}} & candidate[l]);
    end
  end

endmodule
