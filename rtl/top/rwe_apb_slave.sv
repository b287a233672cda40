// APB slave, pclk side of the crossing

module rwe_apb_slave
  import rwe_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic core_rst_pclk_n,
  input  logic power_rst_pclk_n,
  input  logic scan_en,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic request_toggle,
  output logic request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0] request_strobe,
  input  logic ack_toggle,
  input  logic [31:0] response_data,
  input  logic response_error
);

  // Acknowledge and core state
  // The core reset clears both toggles at once, but core_up falls only after its own two flops.
  // The acknowledge is therefore synchronized twice, with opposite reset values, and compared
  // through the copy whose reset value differs from the expected toggle. A toggle cleared by the
  // reset then never reads as an acknowledge, and the compare does not move when the reset hits.
  logic ack_low, ack_high, ack_seen;
  logic core_up;

  rwe_sync #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync_low (
    .clk  (pclk),
    .rst_n(core_rst_pclk_n),
    .d    (ack_toggle),
    .q    (ack_low)
  );

  rwe_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync_high (
    .clk  (pclk),
    .rst_n(core_rst_pclk_n),
    .d    (ack_toggle),
    .q    (ack_high)
  );

  rwe_sync u_core_view (
    .clk  (pclk),
    .rst_n(power_rst_pclk_n),
    .d    (core_rst_pclk_n),
    .q    (core_up)
  );

  // Access decode
  // A transfer is launched from its setup phase when the crossing is free, so that it has
  // reached the core side by the first cycle of its access phase.
  logic waiting;
  logic request_shadow;
  logic transfer, access, status_write, full_strobe, outstanding, launch;
  logic status_clear;

  assign ack_seen = request_shadow ? ack_low : ack_high;
  assign transfer = apb_psel && apb_rst_n && !waiting && !apb_pready;
  assign access = transfer && apb_penable;
  assign status_write = apb_pwrite && (apb_paddr == REG_STATUS[11:2]);
  assign full_strobe = apb_pstrb == 4'hF;
  assign outstanding = ack_seen != request_shadow;
  assign launch = transfer && core_up && !status_write && !outstanding;
  assign status_clear = access && core_up && status_write && full_strobe && apb_pwdata[8];

  // Request toggle
  // Only the core reset clears the toggle, because a toggle cleared by presetn would look like a new request.
  always_ff @(posedge pclk or negedge core_rst_pclk_n) begin
    if (!core_rst_pclk_n) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // Copy of the request toggle, cleared by the synchronized core reset
  always_ff @(posedge pclk) begin
    if (!core_up) begin
      request_shadow <= 1'b0;
    end else if (launch) begin
      request_shadow <= !request_shadow;
    end
  end

  // Hold the request fields
  logic request_clk;

  rwe_clock_gate u_request_gate (
    .clk        (pclk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr;
    request_data <= apb_pwdata;
    request_strobe <= apb_pstrb;
  end

  // Response selection
  logic core_reset, abandoned;
  logic command_write, status_read;
  logic respond, respond_error;
  logic [31:0] status_data, respond_data;

  assign command_write = request_write && (request_address == REG_CMD[11:2]);
  assign status_read = !request_write && (request_address == REG_STATUS[11:2]);

  always_comb begin
    status_data = response_data;
    status_data[9] = abandoned;
    status_data[8] = core_reset;
    if (abandoned) begin
      status_data[7:4] = ST_ABANDONED;
    end
  end

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b1;
    respond_data = '0;
    if ((access || waiting) && !core_up) begin
      respond = 1'b1;
    end else if (access && status_write) begin
      respond = 1'b1;
      respond_error = !full_strobe;
    end else if (waiting && !outstanding) begin
      respond = 1'b1;
      respond_error = response_error;
      respond_data = status_read ? status_data : response_data;
    end
  end

  // Access state and response
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      waiting <= launch || (waiting && !respond);
      apb_pready <= respond;
      apb_pslverr <= respond && respond_error;
    end
  end

  logic response_clk;

  rwe_clock_gate u_response_gate (
    .clk        (pclk),
    .enable     (respond),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata <= respond_data;
  end

  // Command open flag
  logic command_open;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      command_open <= 1'b0;
    end else if (waiting && core_up && !outstanding && !response_error) begin
      if (command_write) begin
        command_open <= 1'b1;
      end else if (status_read && !response_data[0]) begin
        command_open <= 1'b0;
      end
    end
  end

  // Reset flags
  always_ff @(posedge pclk) begin
    if (!core_up) begin
      core_reset <= 1'b1;
    end else if (status_clear) begin
      core_reset <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!power_rst_pclk_n) begin
      abandoned <= 1'b0;
    end else if (!core_up && command_open) begin
      abandoned <= 1'b1;
    end else if (status_clear) begin
      abandoned <= 1'b0;
    end
  end

endmodule
