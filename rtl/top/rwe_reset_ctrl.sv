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

  // APB reset, for the port
  // Both APB synchronizers have a first stage of their own, kept apart, because synthesis would otherwise merge the
  // two equal first stages into one that feeds two flops.
  logic apb_port_meta;

  (* keep *)
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_port_meta <= 1'b0;
      apb_rst_n <= 1'b0;
    end else begin
      apb_port_meta <= 1'b1;
      apb_rst_n <= apb_port_meta;
    end
  end

  // APB reset asserted at the next pclk edge, for the access state
  // Only its first stage clears at once, so it changes only at pclk edges. It releases at the same edge as apb_rst_n
  // unless one of the two first stages resolves a late release one edge later. The APB slave's access state takes
  // this one, and its port takes apb_rst_n.
  logic apb_state_meta;

  (* keep *)
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state_meta <= 1'b0;
    end else begin
      apb_state_meta <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    apb_sync_rst_n <= apb_state_meta;
  end

  // Power-up reset, asserted only while both resets are low
  // It clears the pclk status flags, which neither reset alone may do.
  rwe_reset_sync u_power_sync (
    .clk        (pclk),
    .rst_n_async(rst_n | presetn),
    .rst_n      (power_rst_pclk_n)
  );

endmodule
