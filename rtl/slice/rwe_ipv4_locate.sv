// Outer IPv4 field select and fill position

module rwe_ipv4_locate (
  input  logic [479:0] template,
  input  logic [31:6]  descriptor,
  input  logic         descriptor_valid,
  output logic [15:0]  base_length,
  output logic [15:0]  stored_checksum,
  output logic         fill,
  output logic [6:0]   position
);

  logic [5:0] off0, off1, start;
  logic [4:0] len0, len1;
  logic [3:0] code;

  assign {code, len1, off1, len0, off0} = descriptor[31:6];
  assign start = {1'b0, code, 1'b0};

  // Select the stored length and checksum, both big-endian
  always_comb begin
    base_length = '0;
    stored_checksum = '0;
    for (int c = 1; c < 16; c++)
      if (code == 4'(c)) begin
        base_length |= {template[8*(2*c+2) +: 8], template[8*(2*c+3) +: 8]};
        stored_checksum |= {template[8*(2*c+10) +: 8], template[8*(2*c+11) +: 8]};
      end
  end

  // Move the outer header past every segment spliced in ahead of it
  assign position = 7'(start) + (off0 <= start ? 7'(len0) : 7'd0) + (off1 <= start ? 7'(len1) : 7'd0);
  assign fill = descriptor_valid && code != '0;

endmodule
