// Outer IPv4 length and checksum sums

module rwe_ipv4_sum (
  input  logic [15:0] base_length,
  input  logic [15:0] stored_checksum,
  input  logic [15:0] pkt_len,
  output logic [15:0] total_length,
  output logic        length_carry,
  output logic [16:0] sum
);

  assign {length_carry, total_length} = {1'b0, base_length} + {1'b0, pkt_len};

  // Sum ~H and L, the checksum fold follows in the next stage
  assign sum = {1'b0, ~stored_checksum} + {1'b0, pkt_len};

endmodule
