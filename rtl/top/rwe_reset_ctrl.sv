// Reset synchronizers and distribution

module rwe_reset_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_rst_n,
  output logic [3:0] slice_rst_n,
  output logic core_rst_pclk_n,
  output logic apb_rst_n,
  output logic apb_sync_rst_n,
  output logic power_rst_pclk_n
);

  // Core reset
  rwe_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst_n      (core_rst_n)
  );

  // Slice resets, one register per column
  // Keep the four registers apart, because each one is placed at its own column.
  for (genvar c = 0; c < 4; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[c] <= core_rst_n;
    end
  end

  // Core reset as seen from pclk
  rwe_reset_sync u_core_pclk_sync (
    .clk        (pclk),
    .rst_n_async(rst_n),
    .rst_n      (core_rst_pclk_n)
  );

  // APB reset
  rwe_reset_sync u_apb_sync (
    .clk        (pclk),
    .rst_n_async(presetn),
    .rst_n      (apb_rst_n)
  );

  // APB reset asserted at the next pclk edge
  // It releases with apb_rst_n, but only its first stage clears at once, so it changes only at pclk edges. The APB
  // slave's access state takes this one, and its port takes apb_rst_n.
  logic apb_meta;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_meta <= 1'b0;
    end else begin
      apb_meta <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    apb_sync_rst_n <= apb_meta;
  end

  // Power-up reset, asserted only while both resets are low
  // It clears the pclk status flags, which neither reset alone may do.
  rwe_reset_sync u_power_sync (
    .clk        (pclk),
    .rst_n_async(rst_n | presetn),
    .rst_n      (power_rst_pclk_n)
  );

endmodule
