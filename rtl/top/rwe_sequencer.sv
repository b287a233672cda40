// Command sequencer

module rwe_sequencer
  import rwe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic [27:0] command,
  input  logic [31:0] descriptor,
  output logic busy,
  output logic ready,
  output logic [3:0] code,
  output logic [8:0] result_tid,
  output logic [19:0] result_count,
  output logic [31:0] probe_data,

  output logic crc_start,
  input  logic crc_done,
  input  logic [31:0] crc,

  output logic issue,
  output logic [2:0] issue_op,
  output logic [2:0] issue_shard,
  output logic [13:0] issue_bucket,
  output logic [21:0] issue_sig,
  output logic [8:0] issue_tid,

  input  logic [7:0] gt_valid,
  input  logic [7:0][2:0] gt_status,
  input  logic [7:0][8:0] gt_tid,
  input  logic [7:0][19:0] gt_count,
  input  logic [7:0] gt_init_done,
  input  logic [7:0] pb_valid,
  input  logic [7:0][31:0] pb_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    HASH,
    WAIT_SHARD,
    WAIT_WRITE,
    WAIT_PROBE
  } state_t;

  state_t state, state_next;

  // Command fields
  logic [3:0] op;
  logic [8:0] tid;
  logic [2:0] slice;
  logic [3:0] word;
  logic [6:0] bucket;
  logic way;

  assign op = command[3:0];
  assign tid = command[12:4];
  assign slice = command[15:13];
  assign word = command[19:16];
  assign bucket = command[26:20];
  assign way = command[27];

  // Descriptor check
  logic descriptor_valid, descriptor_ok;

  rwe_descriptor_check u_descriptor_check (
    .descriptor(descriptor),
    .valid     (descriptor_valid)
  );

  always_ff @(posedge clk) begin
    descriptor_ok <= descriptor_valid;
  end

  // Answer of the target slice
  // Only the target slice answers, so the valids select its result. A multiplexer on target
  // would put a select with a fanout of several hundred on the critical path.
  logic [2:0] target;
  logic [8:0] write_tid;
  logic answer_valid, probe_valid;
  logic [2:0] answer_status;
  logic [8:0] answer_tid;
  logic [19:0] answer_count;
  logic [31:0] probe_answer;
  logic [7:0] written;

  assign answer_valid = gt_valid[target];
  assign probe_valid = pb_valid[target];

  always_comb begin
    answer_status = '0;
    answer_tid = '0;
    answer_count = '0;
    probe_answer = '0;
    for (int k = 0; k < 8; k++) begin
      if (gt_valid[k]) begin
        answer_status |= gt_status[k];
        answer_tid |= gt_tid[k];
        answer_count |= gt_count[k];
      end
      if (pb_valid[k]) begin
        probe_answer |= pb_data[k];
      end
    end
  end

  // Flag write answers other than done
  logic write_fault, write_answer_fault;

  always_comb begin
    write_answer_fault = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (gt_valid[k] && gt_status[k] != GT_DONE) begin
        write_answer_fault = 1'b1;
      end
    end
  end

  // Broadcast fields
  assign issue_sig = crc[31:10];

  always_comb begin
    case (op)
      CMD_PROBE_TEMPLATE: issue_bucket = {10'd0, word};
      CMD_PROBE_BUCKET: issue_bucket = {6'd0, way, bucket};
      default: issue_bucket = {crc[16:10], crc[9:3]};
    endcase
  end

  // Next operation
  logic finish;
  logic [3:0] finish_code;
  logic [8:0] finish_tid;
  logic [19:0] finish_count;

  always_comb begin
    state_next = state;
    crc_start = 1'b0;
    issue = 1'b0;
    issue_op = BC_INSERT;
    issue_shard = target;
    issue_tid = tid;
    finish = 1'b0;
    finish_code = ST_IDLE;
    finish_tid = '0;
    finish_count = '0;

    case (state)
      IDLE: begin
        if (start) begin
          state_next = DECODE;
        end
      end

      DECODE: begin
        case (op)
          CMD_INSERT: begin
            if (descriptor_ok) begin
              crc_start = 1'b1;
              state_next = HASH;
            end else begin
              finish = 1'b1;
              finish_code = ST_BAD_DESCRIPTOR;
            end
          end
          CMD_RELEASE: begin
            issue = 1'b1;
            issue_op = BC_RELEASE;
            issue_shard = tid[8:6];
            state_next = WAIT_SHARD;
          end
          CMD_PROBE_TEMPLATE: begin
            issue = 1'b1;
            issue_op = BC_PROBE_TEMPLATE;
            issue_shard = slice;
            state_next = WAIT_PROBE;
          end
          CMD_PROBE_BUCKET: begin
            issue = 1'b1;
            issue_op = BC_PROBE_BUCKET;
            issue_shard = slice;
            state_next = WAIT_PROBE;
          end
          default: begin
            issue = 1'b1;
            issue_op = BC_PROBE_REFERENCE;
            issue_shard = tid[8:6];
            state_next = WAIT_PROBE;
          end
        endcase
      end

      HASH: begin
        if (crc_done) begin
          issue = 1'b1;
          issue_op = BC_INSERT;
          issue_shard = crc[2:0];
          state_next = WAIT_SHARD;
        end
      end

      WAIT_SHARD: begin
        if (answer_valid) begin
          finish = 1'b1;
          finish_tid = answer_tid;
          if (op == CMD_RELEASE) begin
            finish_tid = tid;
            case (answer_status)
              GT_FREE_ID: begin
                finish_code = ST_FREE_ID;
              end
              GT_DONE: begin
                if (answer_count == '0) begin
                  finish_code = ST_FREED;
                end else begin
                  finish_code = ST_RELEASED;
                  finish_count = answer_count;
                end
              end
              default: begin
                finish_code = ST_SLICE_FAULT;
                finish_tid = '0;
              end
            endcase
          end else begin
            case (answer_status)
              GT_NEW: begin
                finish = 1'b0;
                issue = 1'b1;
                issue_op = BC_WRITE;
                issue_tid = answer_tid;
                state_next = WAIT_WRITE;
              end
              GT_HIT: begin
                finish_code = ST_INSERTED_DUPLICATE;
                finish_count = answer_count;
              end
              GT_COUNT_FULL: begin
                finish_code = ST_COUNT_FULL;
                finish_count = COUNT_MAX;
              end
              GT_SHARD_FULL: begin
                finish_code = ST_SHARD_FULL;
                finish_tid = '0;
              end
              GT_BUCKET_FULL: begin
                finish_code = ST_BUCKET_FULL;
                finish_tid = '0;
              end
              default: begin
                finish_code = ST_SLICE_FAULT;
                finish_tid = '0;
              end
            endcase
          end
        end
      end

      WAIT_WRITE: begin
        if (&(written | gt_valid)) begin
          finish = 1'b1;
          if (write_fault || write_answer_fault) begin
            finish_code = ST_SLICE_FAULT;
          end else begin
            finish_code = ST_INSERTED_NEW;
            finish_tid = write_tid;
            finish_count = 20'd1;
          end
        end
      end

      WAIT_PROBE: begin
        if (probe_valid) begin
          finish = 1'b1;
          finish_code = ST_PROBED;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (finish) begin
      state_next = IDLE;
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      written <= '0;
      write_fault <= 1'b0;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      written <= (state == WAIT_WRITE) ? (written | gt_valid) : '0;
      write_fault <= (state == WAIT_WRITE) && (write_fault || write_answer_fault);
      ready <= &gt_init_done;
    end
  end

  assign busy = state != IDLE;

  // Target of the operation in flight
  logic issue_clk;

  rwe_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    target <= issue_shard;
    write_tid <= issue_tid;
  end

  // Outcome registers
  logic outcome_clk;

  rwe_clock_gate u_outcome_gate (
    .clk        (clk),
    .enable     (finish || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    if (!rst_n) begin
      code <= ST_IDLE;
      result_tid <= '0;
      result_count <= '0;
    end else begin
      code <= finish_code;
      result_tid <= finish_tid;
      result_count <= finish_count;
    end
  end

  logic probe_clk;
  logic probe_load;

  assign probe_load = (state == WAIT_PROBE) && probe_valid;

  rwe_clock_gate u_probe_gate (
    .clk        (clk),
    .enable     (probe_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (!rst_n) begin
      probe_data <= '0;
    end else begin
      probe_data <= probe_answer;
    end
  end

endmodule
