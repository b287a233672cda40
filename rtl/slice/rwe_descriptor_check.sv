// Template descriptor check

module rwe_descriptor_check (
  input  logic [31:0] descriptor,
  output logic        valid
);

  logic [6:0] hlen, off0, len0, off1, len1;
  logic [3:0] ipv4;
  logic [6:0] ipv4_start;
  logic       layout_ok, ipv4_ok;

  assign hlen = 7'(descriptor[5:0]);
  assign off0 = 7'(descriptor[11:6]);
  assign len0 = 7'(descriptor[16:12]);
  assign off1 = 7'(descriptor[22:17]);
  assign len1 = 7'(descriptor[27:23]);
  assign ipv4 = descriptor[31:28];

  // Check lengths and offsets
  if (rwe_pkg::SPLICE_POINTS > 1) begin : g_two_points
    assign layout_ok = hlen <= 7'd60 && off0 <= off1 && off1 <= hlen
                    && len0 + len1 <= 7'd16 && hlen + len0 + len1 <= 7'd64;
  end else begin : g_one_point
    // Splice point 1 does not exist, so its fields must be zero
    assign layout_ok = hlen <= 7'd60 && off0 <= hlen && len0 <= 7'd16
                    && hlen + len0 <= 7'd64 && off1 == '0 && len1 == '0;
  end

  // Keep both offsets out of the outer IPv4 header
  assign ipv4_start = {2'b00, ipv4, 1'b0};
  assign ipv4_ok = ipv4 == '0
                || (ipv4_start + 7'd20 <= hlen
                    && !(off0 > ipv4_start && off0 < ipv4_start + 7'd20)
                    && !(off1 > ipv4_start && off1 < ipv4_start + 7'd20));

  assign valid = layout_ok && ipv4_ok;

endmodule
