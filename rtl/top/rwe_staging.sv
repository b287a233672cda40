// Staging record and insert mask

module rwe_staging (
  input  logic clk,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [3:0] write_word,
  input  logic [3:0] write_strobe,
  input  logic [31:0] write_data,
  output logic [511:0] record,
  output logic [511:0] masked_record
);

  // Record words
  for (genvar w = 0; w < 16; w++) begin : g_word
    logic word_clk;
    logic [31:0] word_q;

    rwe_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (write_enable && (write_word == 4'(w))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int b = 0; b < 4; b++) begin
        if (write_strobe[b]) begin
          word_q[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end

    assign record[32*w +: 32] = word_q;
  end

  // Byte mask of the insert, kept with the descriptor
  // It is computed when byte 60 is written, so the compare is off the paths to the hash and the broadcast.
  logic mask_clk;
  logic [59:0] keep;

  rwe_clock_gate u_mask_gate (
    .clk        (clk),
    .enable     (write_enable && (write_word == 4'd15) && write_strobe[0]),
    .test_enable(scan_en),
    .gated_clk  (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    for (int i = 0; i < 60; i++) begin
      keep[i] <= 6'(i) < write_data[5:0];
    end
  end

  // Zero the header bytes from hlen to 59
  always_comb begin
    masked_record = record;
    for (int i = 0; i < 60; i++) begin
      if (!keep[i]) begin
        masked_record[8*i +: 8] = 8'd0;
      end
    end
  end

endmodule
