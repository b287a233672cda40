// Outer IPv4 checksum fold

module rwe_ipv4_fold (
  input  logic        length_carry,
  input  logic [16:0] sum,
  output logic [15:0] checksum
);

  logic [15:0] sum_up, sum_down;

  // Correct ~H + L by one instead of folding twice
  //   ~H + ~B + T equals ~H + L + 0xFFFF, less 0x10000 when B + L carries out.
  //   Folding that twice leaves ~H + L plus one, minus one or unchanged, and
  //   a zero sum keeps its 0xFFFF form.
  assign sum_up = sum[15:0] + 16'd1;
  assign sum_down = sum[15:0] - 16'd1;

  always_comb begin
    if (length_carry != sum[16])
      checksum = length_carry ? ~sum_down : ~sum_up;
    else
      checksum = sum[15:0] == '0 ? 16'h0000 : ~sum[15:0];
  end

endmodule
