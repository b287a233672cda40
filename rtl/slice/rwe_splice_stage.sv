// Splice stage

module rwe_splice_stage #(
  parameter int SOURCE_BYTES = 64,
  parameter int GROUP_BYTES = 8
) (
  input  logic [8*SOURCE_BYTES-1:0]        source,
  input  logic [64/GROUP_BYTES-1:0]        enable,
  input  logic [63:0]                      below_start,
  input  logic [63:0]                      below_end,
  input  logic [63:0]                      below_limit,
  input  logic [64/GROUP_BYTES-1:0][16:0]  shift,
  input  logic [127:0]                     aligned,
  output logic [511:0]                     spliced
);

  for (genvar i = 0; i < 64; i++) begin : g_byte
    logic [16:0][7:0] candidate;
    logic [7:0]       in_place, moved;
    logic             keep, insert, move;

    // Offer the source byte shifted by every segment length
    for (genvar k = 0; k <= 16; k++) begin : g_shift
      if (k <= i && i - k < SOURCE_BYTES) begin : g_tap
        assign candidate[k] = shift[i / GROUP_BYTES][k] ? source[8*(i-k) +: 8] : 8'h00;
      end else begin : g_none
        assign candidate[k] = 8'h00;
      end
    end

    always_comb begin
      moved = 8'h00;
      for (int k = 0; k <= 16; k++)
        moved |= candidate[k];
    end

    if (i < SOURCE_BYTES) begin : g_in_place
      assign in_place = source[8*i +: 8];
    end else begin : g_no_source
      assign in_place = 8'h00;
    end

    // Pick the byte in place, the field byte or the moved byte
    assign keep = enable[i / GROUP_BYTES] && below_start[i];
    assign insert = enable[i / GROUP_BYTES] && below_end[i] && !below_start[i];
    assign move = enable[i / GROUP_BYTES] && below_limit[i] && !below_end[i];

    assign spliced[8*i +: 8] = ({8{keep}} & in_place)
                             | ({8{insert}} & aligned[8*(i%16) +: 8])
                             | ({8{move}} & moved);
  end

endmodule
