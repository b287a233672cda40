// Outer IPv4 fill in the header

module rwe_ipv4_fill (
  input  logic [511:0] header,
  input  logic [44:2]  place,
  input  logic [15:0]  total_length,
  input  logic [15:0]  checksum,
  output logic [511:0] filled
);

  logic [63:0][7:0] value;
  logic [63:0]      hit;

  // Place the big-endian total length at q+2 and the checksum at q+10
  always_comb begin
    value = '0;
    hit = '0;
    for (int q = 2; q <= 44; q++) begin
      value[q+2] |= place[q] ? total_length[15:8] : 8'h00;
      value[q+3] |= place[q] ? total_length[7:0] : 8'h00;
      value[q+10] |= place[q] ? checksum[15:8] : 8'h00;
      value[q+11] |= place[q] ? checksum[7:0] : 8'h00;
      hit[q+2] |= place[q];
      hit[q+3] |= place[q];
      hit[q+10] |= place[q];
      hit[q+11] |= place[q];
    end
  end

  always_comb
    for (int i = 0; i < 64; i++)
      filled[8*i +: 8] = hit[i] ? value[i] : header[8*i +: 8];

endmodule
