// APB registers, core side of the crossing

module rwe_apb_core
  import rwe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic request_toggle,
  input  logic request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0] request_strobe,
  output logic ack_toggle,
  output logic [31:0] response_data,
  output logic response_error,

  input  logic [511:0] stage_record,
  output logic stage_write,
  output logic [3:0] stage_word,
  output logic [31:0] stage_data,
  output logic [3:0] stage_strobe,

  input  logic busy,
  input  logic ready,
  input  logic [3:0] code,
  input  logic [8:0] result_tid,
  input  logic [19:0] result_count,
  input  logic [31:0] probe_data,
  output logic command_start,
  output logic [27:0] command_fields
);

  // Request synchronizer
  // The core reset clears the first stage at once. The second stage has no reset, so request_seen, which opens the
  // held-request gate, moves only at clk edges.
  logic request_meta, request_sync;
  logic execute;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_meta <= 1'b0;
    end else begin
      request_meta <= request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    request_sync <= request_meta;
  end

  // Request detection
  logic request_seen;

  assign request_seen = (request_sync != ack_toggle) && !execute;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      execute <= request_seen;
      ack_toggle <= ack_toggle ^ execute;
    end
  end

  // Capture the held request in the core domain
  // The APB side holds the request fields until the acknowledge, so they are
  // stable once the toggle has passed the synchronizer. Capturing them here
  // keeps the crossing paths short and the decode inside the core domain.
  logic held_clk;
  logic held_write;
  logic [11:2] held_address;
  logic [31:0] held_data;
  logic [3:0] held_strobe;

  rwe_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (request_seen),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= request_write;
    held_address <= request_address;
    held_data <= request_data;
    held_strobe <= request_strobe;
  end

  assign stage_word = held_address[5:2];
  assign stage_data = held_data;
  assign stage_strobe = held_strobe;

  // Address decode
  logic stage_selected, full_strobe, op_valid, command_ok;
  logic [3:0] op;

  assign stage_selected = held_address[11:6] == REG_STAGE[11:6];
  assign full_strobe = held_strobe == 4'hF;
  assign op = held_data[3:0];
  assign op_valid = (op >= CMD_INSERT) && (op <= CMD_PROBE_REFERENCE);
  assign command_ok = full_strobe && op_valid && !busy && ready;

  assign stage_write = execute && held_write && stage_selected && !busy;
  assign command_start = execute && held_write && (held_address == REG_CMD[11:2]) && command_ok;

  // Read data and errors
  logic [31:0] command, command_count;
  logic [31:0] read_data;
  logic error;

  always_comb begin
    read_data = '0;
    error = 1'b0;
    if (stage_selected) begin
      read_data = stage_record[32*held_address[5:2] +: 32];
      error = held_write && busy;
    end else begin
      case (held_address)
        REG_CMD[11:2]: begin
          read_data = command;
          error = held_write && !command_ok;
        end
        REG_STATUS[11:2]: begin
          read_data = {24'd0, code, 2'd0, ready, busy};
          error = held_write && !full_strobe;
        end
        REG_RESULT[11:2]: begin
          read_data = {result_count, 3'd0, result_tid};
          error = held_write;
        end
        REG_PROBE_DATA[11:2]: begin
          read_data = probe_data;
          error = held_write;
        end
        REG_CMD_COUNT[11:2]: begin
          read_data = command_count;
          error = held_write;
        end
        default: begin
          error = 1'b1;
        end
      endcase
    end
  end

  // Response registers
  logic response_clk;

  rwe_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (execute),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
    response_error <= error;
  end

  // Command word and count
  logic command_clk;

  rwe_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command <= '0;
      command_count <= '0;
    end else begin
      command <= held_data;
      command_count <= command_count + 32'd1;
    end
  end

  assign command_fields = command[27:0];

endmodule
