// Splice select decode

module rwe_splice_decode (
  input  logic [6:0]   start,
  input  logic [4:0]   length,
  input  logic [15:0]  rotation,
  input  logic [127:0] fields,
  output logic [63:0]  below_start,
  output logic [63:0]  below_end,
  output logic [16:0]  shift,
  output logic [127:0] aligned
);

  logic [6:0] segment_end;

  assign segment_end = start + 7'(length);

  // Mark the bytes ahead of the segment and ahead of its end
  always_comb
    for (int i = 0; i < 64; i++) begin
      below_start[i] = 7'(i) < start;
      below_end[i] = 7'(i) < segment_end;
    end

  // Decode the segment length as a one-hot shift
  always_comb
    for (int k = 0; k < 17; k++)
      shift[k] = length == 5'(k);

  // Rotate field byte j onto lane (j + r) mod 16 for a one-hot rotation r
  //   Keep the rotation index non-negative. A size cast keeps the sign of its
  //   int operand, so 4'(lane - j) would select below bit 0 for r of 8 and up.
  always_comb begin
    aligned = '0;
    for (int lane = 0; lane < 16; lane++)
      for (int j = 0; j < 16; j++)
        aligned[8*lane +: 8] |= rotation[(16 + lane - j) % 16] ? fields[8*j +: 8] : 8'h00;
  end

endmodule
