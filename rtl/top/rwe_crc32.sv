// CRC-32 of the masked record, eight bytes per cycle

module rwe_crc32 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [511:0] record,
  output logic done,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Reflected CRC-32, one bit at a time, record byte 0 first
  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 64; i++) begin
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? POLYNOMIAL : 32'd0);
    end
    return next;
  endfunction

  // Parity row of one next-state bit over {state, data}
  // Each next-state bit is built as one XOR reduction, so synthesis can balance the tree.
  function automatic logic [95:0] crc_row(input int bit_index);
    logic [95:0] row;
    logic [95:0] unit;
    logic [31:0] column;
    for (int i = 0; i < 96; i++) begin
      unit = 96'd1 << i;
      column = crc_serial(unit[95:64], unit[63:0]);
      row[i] = column[bit_index];
    end
    return row;
  endfunction

  // Step control, one-hot over the eight chunks
  logic [7:0] phase;
  logic chunk_valid, chunk_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      chunk_valid <= 1'b0;
      chunk_last <= 1'b0;
      done <= 1'b0;
    end else begin
      phase <= start ? 8'd1 : (phase << 1);
      chunk_valid <= |phase;
      chunk_last <= phase[7];
      done <= chunk_last;
    end
  end

  // Chunk register
  logic chunk_clk;
  logic [63:0] chunk, chunk_next;

  always_comb begin
    chunk_next = '0;
    for (int i = 0; i < 8; i++) begin
      if (phase[i]) begin
        chunk_next |= record[64*i +: 64];
      end
    end
  end

  rwe_clock_gate u_chunk_gate (
    .clk        (clk),
    .enable     (|phase),
    .test_enable(scan_en),
    .gated_clk  (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk <= chunk_next;
  end

  // CRC state
  logic state_clk;
  logic [31:0] state, state_next;

  for (genvar b = 0; b < 32; b++) begin : g_parity
    localparam logic [95:0] ROW = crc_row(b);

    assign state_next[b] = ^(ROW & {state, chunk});
  end

  rwe_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (start || chunk_valid),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= start ? 32'hFFFFFFFF : state_next;
  end

  assign crc = ~state;

endmodule
