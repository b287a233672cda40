// Egress header datapath

module rwe_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_s1,
  input  logic [127:0] fields_s1,
  input  logic [15:0]  pkt_len_s1,
  input  logic [511:0] record,
  output logic         hdr_valid,
  output logic [511:0] hdr_data,
  output logic [6:0]   hdr_len,
  output logic [15:0]  hdr_pkt_len
);

  localparam int GROUP_BYTES = 8;
  localparam int GROUPS = 64 / GROUP_BYTES;

  logic valid_s2, valid_s3, valid_s4, valid_s5;
  logic load_s2, load_s3, load_s4, load_s5, load_s6;
  logic gclk_s2, gclk_s3, gclk_s4, gclk_s5, gclk_s6;

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      hdr_valid <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      hdr_valid <= valid_s5;
    end
  end

  // Gate each stage's clock with its incoming valid
  //   A stage loads only when its valid bit is set, so a reset never pushes
  //   an unfinished header onto the outputs.
  assign load_s2 = valid_s1 && rst_n;
  assign load_s3 = valid_s2 && rst_n;
  assign load_s4 = valid_s3 && rst_n;
  assign load_s5 = valid_s4 && rst_n;
  assign load_s6 = valid_s5 && rst_n;

  rwe_clock_gate u_gate_s2 (.clk(clk), .enable(load_s2), .test_enable(scan_en), .gated_clk(gclk_s2));
  rwe_clock_gate u_gate_s3 (.clk(clk), .enable(load_s3), .test_enable(scan_en), .gated_clk(gclk_s3));
  rwe_clock_gate u_gate_s4 (.clk(clk), .enable(load_s4), .test_enable(scan_en), .gated_clk(gclk_s4));
  rwe_clock_gate u_gate_s5 (.clk(clk), .enable(load_s5), .test_enable(scan_en), .gated_clk(gclk_s5));
  rwe_clock_gate u_gate_s6 (.clk(clk), .enable(load_s6), .test_enable(scan_en), .gated_clk(gclk_s6));

  logic [479:0] template_s2;
  logic [31:0]  descriptor_s2;
  logic [127:0] fields_s2;
  logic [15:0]  pkt_len_s2;

  // Capture the record in n+2, keeping the descriptor out of the template
  always_ff @(posedge gclk_s2) begin
    template_s2 <= record[479:0];
    descriptor_s2 <= record[511:480];
    fields_s2 <= fields_s1;
    pkt_len_s2 <= pkt_len_s1;
  end

  logic [5:0]   hlen, off0;
  logic [4:0]   len0, len1;
  logic         descriptor_valid;
  logic [15:0]  rotation0;
  logic [63:0]  below_start0, below_end0, below_limit0;
  logic [16:0]  shift0;
  logic [127:0] aligned0;
  logic [6:0]   header_length;

  assign hlen = descriptor_s2[5:0];
  assign off0 = descriptor_s2[11:6];
  assign len0 = descriptor_s2[16:12];
  assign len1 = descriptor_s2[27:23];

  // Check the descriptor and decode splice 0 in n+3
  rwe_descriptor_check u_check (
    .descriptor(descriptor_s2),
    .valid     (descriptor_valid)
  );

  always_comb
    for (int r = 0; r < 16; r++)
      rotation0[r] = off0[3:0] == 4'(r);

  rwe_splice_decode u_decode0 (
    .start       (7'(off0)),
    .length      (len0),
    .rotation    (rotation0),
    .fields      (fields_s2),
    .below_start (below_start0),
    .below_end   (below_end0),
    .shift       (shift0),
    .aligned     (aligned0)
  );

  // Mark the bytes covered by the template and segment 0
  always_comb
    for (int i = 0; i < 64; i++)
      below_limit0[i] = 7'(i) < 7'(hlen) + 7'(len0);

  assign header_length = descriptor_valid ? 7'(hlen) + 7'(len0) + 7'(len1) : 7'd0;

  logic [479:0]             template_s3;
  logic [63:0]              below_start0_s3, below_end0_s3, below_limit0_s3;
  (* keep *)
  logic [GROUPS-1:0]        enable0_s3;
  (* keep *)
  logic [GROUPS-1:0][16:0]  shift0_s3;
  logic [127:0]             aligned0_s3;
  logic [6:0]               hdr_len_s3;
  logic [15:0]              pkt_len_s3;

  always_ff @(posedge gclk_s3) begin
    template_s3 <= template_s2;
    below_start0_s3 <= below_start0;
    below_end0_s3 <= below_end0;
    below_limit0_s3 <= below_limit0;
    aligned0_s3 <= aligned0;
    hdr_len_s3 <= header_length;
    pkt_len_s3 <= pkt_len_s2;
  end

  // Copy the valid and shift selects once per byte group to bound their fanout
  for (genvar g = 0; g < GROUPS; g++) begin : g_select0
    always_ff @(posedge gclk_s3) begin
      enable0_s3[g] <= descriptor_valid;
      shift0_s3[g] <= shift0;
    end
  end

  // Splice segment 0 in n+4
  logic [511:0] header0;

  rwe_splice_stage #(
    .SOURCE_BYTES(60),
    .GROUP_BYTES (GROUP_BYTES)
  ) u_splice0 (
    .source     (template_s3),
    .enable     (enable0_s3),
    .below_start(below_start0_s3),
    .below_end  (below_end0_s3),
    .below_limit(below_limit0_s3),
    .shift      (shift0_s3),
    .aligned    (aligned0_s3),
    .spliced    (header0)
  );

  logic [511:0] header0_s4;
  logic [6:0]   hdr_len_s4;
  logic [15:0]  pkt_len_s4;

  always_ff @(posedge gclk_s4) begin
    header0_s4 <= header0;
    hdr_len_s4 <= hdr_len_s3;
    pkt_len_s4 <= pkt_len_s3;
  end

  // Decode splice 1 in n+4 and apply it in n+5
  logic [511:0] header1;

  if (rwe_pkg::SPLICE_POINTS > 1) begin : g_splice1
    logic [5:0]               off1;
    logic                     enable1_s3;
    logic [6:0]               start1_s3;
    logic [4:0]               len1_s3;
    logic [15:0]              rotation1_s3;
    logic [127:0]             fields_s3;
    logic [63:0]              below_start1, below_end1;
    logic [16:0]              shift1;
    logic [127:0]             aligned1;
    logic [63:0]              below_start1_s4, below_end1_s4;
    (* keep *)
    logic [GROUPS-1:0]        enable1_s4;
    (* keep *)
    logic [GROUPS-1:0][16:0]  shift1_s4;
    logic [127:0]             aligned1_s4;

    assign off1 = descriptor_s2[22:17];

    // Place segment 1 after segment 0 in the output
    always_ff @(posedge gclk_s3) begin
      enable1_s3 <= descriptor_valid;
      start1_s3 <= 7'(off1) + 7'(len0);
      len1_s3 <= len1;
      for (int r = 0; r < 16; r++)
        rotation1_s3[r] <= off1[3:0] == 4'(r);
      fields_s3 <= fields_s2;
    end

    rwe_splice_decode u_decode1 (
      .start       (start1_s3),
      .length      (len1_s3),
      .rotation    (rotation1_s3),
      .fields      (fields_s3),
      .below_start (below_start1),
      .below_end   (below_end1),
      .shift       (shift1),
      .aligned     (aligned1)
    );

    always_ff @(posedge gclk_s4) begin
      below_start1_s4 <= below_start1;
      below_end1_s4 <= below_end1;
      aligned1_s4 <= aligned1;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_select1
      always_ff @(posedge gclk_s4) begin
        enable1_s4[g] <= enable1_s3;
        shift1_s4[g] <= shift1;
      end
    end

    // Rely on splice 0 to have cleared every byte past the header
    rwe_splice_stage #(
      .SOURCE_BYTES(64),
      .GROUP_BYTES (GROUP_BYTES)
    ) u_splice1 (
      .source     (header0_s4),
      .enable     (enable1_s4),
      .below_start(below_start1_s4),
      .below_end  (below_end1_s4),
      .below_limit({64{1'b1}}),
      .shift      (shift1_s4),
      .aligned    (aligned1_s4),
      .spliced    (header1)
    );
  end else begin : g_no_splice1
    assign header1 = header0_s4;
  end

  logic [511:0] header_s5;
  logic [6:0]   hdr_len_s5;
  logic [15:0]  pkt_len_s5;

  always_ff @(posedge gclk_s5) begin
    header_s5 <= header1;
    hdr_len_s5 <= hdr_len_s4;
    pkt_len_s5 <= pkt_len_s4;
  end

  // Fill the outer IPv4 header in the final revision
  logic [511:0] header_out;

  if (rwe_variant_pkg::IPV4_FILL) begin : g_ipv4
    logic [15:0] base_length, stored_checksum, total_length, checksum;
    logic        fill, length_carry;
    logic [6:0]  position;
    logic [16:0] sum;
    logic [44:2] place;
    logic [15:0] base_length_s3, stored_checksum_s3;
    logic        fill_s3, fill_s4;
    logic [6:0]  position_s3, position_s4;
    logic [15:0] total_length_s4, total_length_s5;
    logic        length_carry_s4;
    logic [16:0] sum_s4;
    logic [15:0] checksum_s5;
    logic [44:2] place_s5;

    // Select the stored fields and find the fill position in n+3
    rwe_ipv4_locate u_locate (
      .template        (template_s2),
      .descriptor      (descriptor_s2[31:6]),
      .descriptor_valid(descriptor_valid),
      .base_length     (base_length),
      .stored_checksum (stored_checksum),
      .fill            (fill),
      .position        (position)
    );

    always_ff @(posedge gclk_s3) begin
      base_length_s3 <= base_length;
      stored_checksum_s3 <= stored_checksum;
      fill_s3 <= fill;
      position_s3 <= position;
    end

    // Add the packet length in n+4
    rwe_ipv4_sum u_sum (
      .base_length    (base_length_s3),
      .stored_checksum(stored_checksum_s3),
      .pkt_len        (pkt_len_s3),
      .total_length   (total_length),
      .length_carry   (length_carry),
      .sum            (sum)
    );

    always_ff @(posedge gclk_s4) begin
      total_length_s4 <= total_length;
      length_carry_s4 <= length_carry;
      sum_s4 <= sum;
      fill_s4 <= fill_s3;
      position_s4 <= position_s3;
    end

    // Fold the checksum in n+5
    rwe_ipv4_fold u_fold (
      .length_carry(length_carry_s4),
      .sum         (sum_s4),
      .checksum    (checksum)
    );

    // Decode the fill position in n+5
    //   A valid descriptor has 2c + 20 <= hlen and hlen + len0 + len1 <= 64, so
    //   the outer header never starts beyond byte 44.
    always_comb
      for (int q = 2; q <= 44; q++)
        place[q] = fill_s4 && position_s4 == 7'(q);

    always_ff @(posedge gclk_s5) begin
      total_length_s5 <= total_length_s4;
      checksum_s5 <= checksum;
      place_s5 <= place;
    end

    // Write the outer header fields in n+6
    rwe_ipv4_fill u_fill (
      .header      (header_s5),
      .place       (place_s5),
      .total_length(total_length_s5),
      .checksum    (checksum_s5),
      .filled      (header_out)
    );
  end else begin : g_no_ipv4
    assign header_out = header_s5;
  end

  // Register the outputs in n+6
  always_ff @(posedge gclk_s6) begin
    hdr_data <= header_out;
    hdr_len <= hdr_len_s5;
    hdr_pkt_len <= pkt_len_s5;
  end

endmodule
