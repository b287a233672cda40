// APB slave, pclk side of the crossing

module rwe_apb_slave
  import rwe_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic apb_sync_rst_n,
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

  // Core reset at pclk edges
  // The access logic takes the core reset only through core_up, and the APB reset only through apb_sync_rst_n, both
  // of which change at pclk edges. A reset that asserts just before an edge then cannot split the toggle, its shadow
  // and the request gate.
  logic core_meta, core_up;

  always_ff @(posedge pclk) begin
    core_meta <= core_rst_pclk_n;
    core_up <= core_meta;
  end

  // Acknowledge synchronizers
  // The core reset clears the first stages at once, before the core clears ack_toggle, so the cleared toggle never
  // reads as an acknowledge. The second stages have no reset, so the compare moves only at pclk edges. The chains
  // reset to opposite values and the compare reads the one that differs from the expected toggle, so an access stays
  // outstanding through a core reset until core_up has cleared the shadow.
  logic ack_low_meta, ack_high_meta;
  logic ack_low, ack_high, ack_seen;

  always_ff @(posedge pclk or negedge core_rst_pclk_n) begin
    if (!core_rst_pclk_n) begin
      ack_low_meta <= 1'b0;
      ack_high_meta <= 1'b1;
    end else begin
      ack_low_meta <= ack_toggle;
      ack_high_meta <= ack_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    ack_low <= ack_low_meta;
    ack_high <= ack_high_meta;
  end

  // Access decode
  // A transfer is launched from its setup phase when the crossing is free, so that it has reached the core side by
  // the first cycle of its access phase. Every access crosses, STATUS writes included. A transfer is launched at
  // most once: waiting, and then the response, are held for as long as the master holds its access phase, and an
  // access phase never launches while either is held. Only a setup phase (apb_penable low) begins a new transfer.
  logic waiting, port_ready, port_error;
  logic request_shadow;
  logic held, transfer, access, outstanding, launch, answered;

  assign ack_seen = request_shadow ? ack_low : ack_high;
  assign outstanding = ack_seen != request_shadow;
  assign held = apb_psel && apb_penable;
  assign transfer = apb_psel && apb_sync_rst_n && !waiting && !(port_ready && apb_penable);
  assign access = transfer && apb_penable;
  assign launch = transfer && core_up && !outstanding;
  assign answered = waiting && core_up && !outstanding;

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
  logic command_write, status_read, status_write, status_clear;
  logic respond, respond_error;
  logic [31:0] status_data, respond_data;

  assign command_write = request_write && (request_address == REG_CMD[11:2]);
  assign status_read = !request_write && (request_address == REG_STATUS[11:2]);
  assign status_write = request_write && (request_address == REG_STATUS[11:2]);
  assign status_clear = answered && !response_error && status_write && request_data[8];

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
    end else if (answered) begin
      respond = 1'b1;
      respond_error = response_error;
      respond_data = status_read ? status_data : response_data;
    end
  end

  // Access state and response
  // The APB reset does not clear these registers: an access launched at the edge that registers the reset stays
  // waiting while the master holds its access phase, and its response stays in port_ready until the master leaves
  // the access phase, so that a master that goes on after the reset completes the access with its own response
  // and never launches it again. A master that withdraws clears them at the next edge, and its response is dropped.
  // Their next state takes only registers and ports sampled at pclk edges.
  always_ff @(posedge pclk) begin
    waiting <= launch || (waiting && held && !respond);
    if (respond) begin
      port_ready <= 1'b1;
      port_error <= respond_error;
    end else if (!held) begin
      port_ready <= 1'b0;
      port_error <= 1'b0;
    end
  end

  // Mask the response during an APB reset
  // The port is masked with apb_rst_n itself, which clears at once, so apb_pready is low at every pclk edge while
  // presetn is low, and a response held through the reset is given once apb_rst_n has risen.
  assign apb_pready = port_ready && apb_rst_n;
  assign apb_pslverr = port_error && apb_rst_n;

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
    if (!apb_sync_rst_n) begin
      command_open <= 1'b0;
    end else if (answered && !response_error) begin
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
