// Template replica

module rwe_replica (
  input  logic clk,
  input  logic access_valid,
  input  logic access_write,
  input  logic [8:0] access_tid,
  input  logic [511:0] write_data,
  output logic [511:0] record
);

  logic [1:0][511:0] bank_data;

  // Banks of four record words
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_enable;

    assign bank_enable = access_valid && (access_tid[8] == 1'(b));

    for (genvar w = 0; w < 4; w++) begin : g_word
      rwe_sram_256x128 u_sram (
        .clk         (clk),
        .chip_enable (bank_enable),
        .write_enable(access_write),
        .address     (access_tid[7:0]),
        .write_data  (write_data[128*w +: 128]),
        .read_data   (bank_data[b][128*w +: 128])
      );
    end
  end

  // Select the bank read in the previous cycle, word by word
  // Each word keeps its own copy of the bank select, so no select drives
  // more than one 128-bit mux in its own pin channel.
  for (genvar w = 0; w < 4; w++) begin : g_select
    logic read_bank;

    always_ff @(posedge clk) begin
      if (access_valid) begin
        read_bank <= access_tid[8];
      end
    end

    assign record[128*w +: 128] = read_bank ? bank_data[1][128*w +: 128] : bank_data[0][128*w +: 128];
  end

endmodule
