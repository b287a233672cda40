// Gather register stage

module rwe_gather_stage #(
  parameter int SLICES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [SLICES-1:0] in_gt_valid,
  input  logic [SLICES-1:0][2:0] in_gt_status,
  input  logic [SLICES-1:0][8:0] in_gt_tid,
  input  logic [SLICES-1:0][19:0] in_gt_count,
  input  logic [SLICES-1:0] in_init_done,
  input  logic [SLICES-1:0] in_pb_valid,
  input  logic [SLICES-1:0][31:0] in_pb_data,

  output logic [SLICES-1:0] out_gt_valid,
  output logic [SLICES-1:0][2:0] out_gt_status,
  output logic [SLICES-1:0][8:0] out_gt_tid,
  output logic [SLICES-1:0][19:0] out_gt_count,
  output logic [SLICES-1:0] out_init_done,
  output logic [SLICES-1:0] out_pb_valid,
  output logic [SLICES-1:0][31:0] out_pb_data
);

  // Valids and initialisation state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_gt_valid <= '0;
      out_init_done <= '0;
      out_pb_valid <= '0;
    end else begin
      out_gt_valid <= in_gt_valid;
      out_init_done <= in_init_done;
      out_pb_valid <= in_pb_valid;
    end
  end

  // Results, loaded with their valids
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic gt_clk, pb_clk;
    logic [2:0] gt_status_q;
    logic [8:0] gt_tid_q;
    logic [19:0] gt_count_q;
    logic [31:0] pb_data_q;

    rwe_clock_gate u_gt_gate (
      .clk        (clk),
      .enable     (in_gt_valid[k]),
      .test_enable(scan_en),
      .gated_clk  (gt_clk)
    );

    always_ff @(posedge gt_clk) begin
      gt_status_q <= in_gt_status[k];
      gt_tid_q <= in_gt_tid[k];
      gt_count_q <= in_gt_count[k];
    end

    rwe_clock_gate u_pb_gate (
      .clk        (clk),
      .enable     (in_pb_valid[k]),
      .test_enable(scan_en),
      .gated_clk  (pb_clk)
    );

    always_ff @(posedge pb_clk) begin
      pb_data_q <= in_pb_data[k];
    end

    assign out_gt_status[k] = gt_status_q;
    assign out_gt_tid[k] = gt_tid_q;
    assign out_gt_count[k] = gt_count_q;
    assign out_pb_data[k] = pb_data_q;
  end

endmodule
