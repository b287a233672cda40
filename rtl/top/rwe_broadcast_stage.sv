// Broadcast register stage

module rwe_broadcast_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [2:0] in_op,
  input  logic [2:0] in_shard,
  input  logic [13:0] in_bucket,
  input  logic [21:0] in_sig,
  input  logic [8:0] in_tid,
  input  logic [511:0] in_data,

  output logic out_valid,
  output logic [2:0] out_op,
  output logic [2:0] out_shard,
  output logic [13:0] out_bucket,
  output logic [21:0] out_sig,
  output logic [8:0] out_tid,
  output logic [511:0] out_data
);

  // Valid
  // The stages at the two quarter points carry the same data, so keep their registers apart.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Operation fields
  logic stage_clk;

  rwe_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  (* keep *)
  always_ff @(posedge stage_clk) begin
    out_op <= in_op;
    out_shard <= in_shard;
    out_bucket <= in_bucket;
    out_sig <= in_sig;
    out_tid <= in_tid;
    out_data <= in_data;
  end

endmodule
