// Hash shard

module rwe_shard (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] shard_id,
  input  logic op_valid,
  input  logic [2:0] op,
  input  logic [13:0] op_bucket,
  input  logic [21:0] op_sig,
  input  logic [8:0] op_tid,
  output logic confirm_valid,
  output logic [5:0] confirm_local_id,
  input  logic confirm_done,
  input  logic confirm_equal,
  output logic result_valid,
  output logic [2:0] result_status,
  output logic [8:0] result_tid,
  output logic [19:0] result_count,
  output logic probe_valid,
  output logic [31:0] probe_data,
  output logic init_done
);

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    PROBE,
    INSERT_BUCKET_A,
    INSERT_BUCKET_B,
    INSERT_SCAN,
    INSERT_CONFIRM,
    INSERT_REFERENCE,
    INSERT_COUNT,
    INSERT_NEW,
    RELEASE_REFERENCE,
    RELEASE_COUNT,
    RELEASE_FREE
  } state_t;

  state_t state, state_next;
  logic [6:0] init_count;
  logic [5:0] free_head;
  logic free_empty;
  logic [3:0] pending, pending_next;
  logic [1:0] candidate, candidate_next;
  logic confirm_start;
  logic free_push, free_pop;

  logic bucket_enable, bucket_write;
  logic [6:0] bucket_address;
  logic [63:0] bucket_write_data, bucket_read_data;
  logic reference_enable, reference_write;
  logic [5:0] reference_address;
  logic [27:0] reference_write_data, reference_read_data;

  // Bucket and reference memories
  rwe_sram_128x64 u_buckets (
    .clk         (clk),
    .chip_enable (bucket_enable),
    .write_enable(bucket_write),
    .address     (bucket_address),
    .write_data  (bucket_write_data),
    .read_data   (bucket_read_data)
  );

  rwe_sram_64x28 u_references (
    .clk         (clk),
    .chip_enable (reference_enable),
    .write_enable(reference_write),
    .address     (reference_address),
    .write_data  (reference_write_data),
    .read_data   (reference_read_data)
  );

  // Bucket read fields
  logic [1:0] read_way_valid, read_way_match;
  logic [1:0][5:0] read_way_id;

  for (genvar w = 0; w < 2; w++) begin : g_read_way
    assign read_way_valid[w] = bucket_read_data[32*w];
    assign read_way_id[w] = bucket_read_data[32*w+1 +: 6];
    assign read_way_match[w] = read_way_valid[w] && (bucket_read_data[32*w+7 +: 22] == op_sig);
  end

  // Hold the reference entry so the count arithmetic starts from a register
  logic entry_clk;
  logic [27:0] entry;
  logic [19:0] entry_count;
  logic [6:0] entry_bucket;
  logic entry_way;

  rwe_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (state == INSERT_REFERENCE || state == RELEASE_REFERENCE),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= reference_read_data;
  end

  assign entry_count = entry[19:0];
  assign entry_bucket = entry[26:20];
  assign entry_way = entry[27];

  // Capture the candidate ways
  logic bucket_a_clk, bucket_b_clk;
  logic [1:0] way_valid_a, way_valid_b;
  logic [1:0][5:0] way_id_a, way_id_b;
  logic [3:0] way_valid;
  logic [3:0][5:0] way_id;
  logic distinct;

  assign distinct = op_bucket[13:7] != op_bucket[6:0];

  rwe_clock_gate u_bucket_a_gate (
    .clk        (clk),
    .enable     (state == INSERT_BUCKET_A),
    .test_enable(scan_en),
    .gated_clk  (bucket_a_clk)
  );

  rwe_clock_gate u_bucket_b_gate (
    .clk        (clk),
    .enable     (state == INSERT_BUCKET_B),
    .test_enable(scan_en),
    .gated_clk  (bucket_b_clk)
  );

  always_ff @(posedge bucket_a_clk) begin
    way_valid_a <= read_way_valid;
    way_id_a <= read_way_id;
  end

  always_ff @(posedge bucket_b_clk) begin
    way_valid_b <= distinct ? read_way_valid : 2'b00;
    way_id_b <= read_way_id;
  end

  assign way_valid = {way_valid_b, way_valid_a};
  assign way_id = {way_id_b, way_id_a};

  // Place a new template
  logic [1:0] valid_count_a, valid_count_b;
  logic bucket_full, choose_b, new_way;
  logic [6:0] new_bucket;

  assign valid_count_a = way_valid[0] + way_valid[1];
  assign valid_count_b = way_valid[2] + way_valid[3];
  assign bucket_full = (valid_count_a == 2'd2) && (!distinct || valid_count_b == 2'd2);
  assign choose_b = distinct && (valid_count_b < valid_count_a);
  assign new_way = choose_b ? way_valid[2] : way_valid[0];
  assign new_bucket = choose_b ? op_bucket[13:7] : op_bucket[6:0];

  assign confirm_local_id = way_id[candidate];

  // Sequence the operations
  always_comb begin
    state_next = state;
    pending_next = pending;
    candidate_next = candidate;
    confirm_start = 1'b0;
    free_push = 1'b0;
    free_pop = 1'b0;

    bucket_enable = 1'b0;
    bucket_write = 1'b0;
    bucket_address = op_bucket[6:0];
    bucket_write_data = bucket_read_data;
    reference_enable = 1'b0;
    reference_write = 1'b0;
    reference_address = op_tid[5:0];
    reference_write_data = entry;

    result_valid = 1'b0;
    result_status = rwe_pkg::GT_DONE;
    result_tid = op_tid;
    result_count = '0;
    probe_valid = 1'b0;
    probe_data = op_bucket[7] ? bucket_read_data[63:32] : bucket_read_data[31:0];

    case (state)
      INIT: begin
        bucket_enable = 1'b1;
        bucket_write = 1'b1;
        bucket_address = init_count;
        bucket_write_data = '0;
        reference_enable = !init_count[6];
        reference_write = 1'b1;
        reference_address = init_count[5:0];
        reference_write_data = {1'b0, init_count[5:0] == 6'd63, init_count[5:0] + 6'd1, 20'd0};
        if (init_count == 7'd127) begin
          state_next = IDLE;
        end
      end

      IDLE: begin
        if (op_valid) begin
          case (op)
            rwe_pkg::BC_INSERT: begin
              bucket_enable = 1'b1;
              state_next = INSERT_BUCKET_A;
            end
            rwe_pkg::BC_RELEASE: begin
              reference_enable = 1'b1;
              state_next = RELEASE_REFERENCE;
            end
            rwe_pkg::BC_PROBE_BUCKET: begin
              bucket_enable = 1'b1;
              state_next = PROBE;
            end
            rwe_pkg::BC_PROBE_REFERENCE: begin
              reference_enable = 1'b1;
              state_next = PROBE;
            end
            default: ;
          endcase
        end
      end

      PROBE: begin
        probe_valid = 1'b1;
        if (op == rwe_pkg::BC_PROBE_REFERENCE) begin
          probe_data = {4'd0, reference_read_data};
        end
        state_next = IDLE;
      end

      INSERT_BUCKET_A: begin
        bucket_enable = 1'b1;
        bucket_address = op_bucket[13:7];
        pending_next[1:0] = read_way_match;
        state_next = INSERT_BUCKET_B;
      end

      INSERT_BUCKET_B: begin
        pending_next[3:2] = distinct ? read_way_match : 2'b00;
        state_next = INSERT_SCAN;
      end

      INSERT_SCAN: begin
        if (pending != 4'd0) begin
          // Confirm the first matching way in A0, A1, B0, B1 order
          for (int w = 3; w >= 0; w--) begin
            if (pending[w]) begin
              candidate_next = 2'(w);
            end
          end
          pending_next[candidate_next] = 1'b0;
          confirm_start = 1'b1;
          state_next = INSERT_CONFIRM;
        end else if (free_empty) begin
          result_valid = 1'b1;
          result_status = rwe_pkg::GT_SHARD_FULL;
          result_tid = '0;
          state_next = IDLE;
        end else if (bucket_full) begin
          result_valid = 1'b1;
          result_status = rwe_pkg::GT_BUCKET_FULL;
          result_tid = '0;
          state_next = IDLE;
        end else begin
          bucket_enable = 1'b1;
          bucket_address = new_bucket;
          reference_enable = 1'b1;
          reference_address = free_head;
          state_next = INSERT_NEW;
        end
      end

      INSERT_CONFIRM: begin
        if (confirm_done) begin
          if (confirm_equal) begin
            reference_enable = 1'b1;
            reference_address = confirm_local_id;
            state_next = INSERT_REFERENCE;
          end else begin
            state_next = INSERT_SCAN;
          end
        end
      end

      INSERT_REFERENCE: state_next = INSERT_COUNT;

      INSERT_COUNT: begin
        result_valid = 1'b1;
        result_tid = {shard_id, confirm_local_id};
        if (entry_count == rwe_pkg::COUNT_MAX) begin
          result_status = rwe_pkg::GT_COUNT_FULL;
          result_count = entry_count;
        end else begin
          reference_enable = 1'b1;
          reference_write = 1'b1;
          reference_address = confirm_local_id;
          reference_write_data[19:0] = entry_count + 20'd1;
          result_status = rwe_pkg::GT_HIT;
          result_count = entry_count + 20'd1;
        end
        state_next = IDLE;
      end

      INSERT_NEW: begin
        bucket_enable = 1'b1;
        bucket_write = 1'b1;
        bucket_address = new_bucket;
        // Write the way through fixed slices, not a variable part-select
        //   Yosys writes such a part-select back out as a select with a negative
        //   base, which Verilator misreads, so way 1 would read back as empty.
        if (new_way) begin
          bucket_write_data[63:32] = {3'd0, op_sig, free_head, 1'b1};
        end else begin
          bucket_write_data[31:0] = {3'd0, op_sig, free_head, 1'b1};
        end
        reference_enable = 1'b1;
        reference_write = 1'b1;
        reference_address = free_head;
        reference_write_data = {new_way, new_bucket, 20'd1};
        free_pop = 1'b1;
        result_valid = 1'b1;
        result_status = rwe_pkg::GT_NEW;
        result_tid = {shard_id, free_head};
        result_count = 20'd1;
        state_next = IDLE;
      end

      RELEASE_REFERENCE: state_next = RELEASE_COUNT;

      RELEASE_COUNT: begin
        result_count = entry_count - 20'd1;
        if (entry_count == 20'd0) begin
          result_valid = 1'b1;
          result_status = rwe_pkg::GT_FREE_ID;
          result_count = '0;
          state_next = IDLE;
        end else if (entry_count == 20'd1) begin
          bucket_enable = 1'b1;
          bucket_address = entry_bucket;
          state_next = RELEASE_FREE;
        end else begin
          reference_enable = 1'b1;
          reference_write = 1'b1;
          reference_write_data[19:0] = entry_count - 20'd1;
          result_valid = 1'b1;
          state_next = IDLE;
        end
      end

      RELEASE_FREE: begin
        bucket_enable = 1'b1;
        bucket_write = 1'b1;
        bucket_address = entry_bucket;
        if (entry_way) begin
          bucket_write_data[63:32] = '0;
        end else begin
          bucket_write_data[31:0] = '0;
        end
        reference_enable = 1'b1;
        reference_write = 1'b1;
        reference_write_data = {1'b0, free_empty, free_empty ? 6'd0 : free_head, 20'd0};
        free_push = 1'b1;
        result_valid = 1'b1;
        state_next = IDLE;
      end

      default: state_next = IDLE;
    endcase
  end

  // Update control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      init_count <= '0;
      init_done <= 1'b0;
      free_head <= '0;
      free_empty <= 1'b0;
      pending <= '0;
      candidate <= '0;
      confirm_valid <= 1'b0;
    end else begin
      state <= state_next;
      pending <= pending_next;
      candidate <= candidate_next;
      confirm_valid <= confirm_start;

      if (state == INIT) begin
        init_count <= init_count + 7'd1;
      end
      if (state == INIT && state_next == IDLE) begin
        init_done <= 1'b1;
      end

      if (free_pop) begin
        free_head <= reference_read_data[25:20];
        free_empty <= reference_read_data[26];
      end else if (free_push) begin
        free_head <= op_tid[5:0];
        free_empty <= 1'b0;
      end
    end
  end

endmodule
