// Reference count saturation test

`timescale 1ns/1ps

module rwe_slice_count_tb;

  localparam logic [2:0] SHARD = 3'd3;
  localparam int TIMEOUT_CYCLES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic bc_valid = 1'b0;
  logic [2:0] bc_op = '0;
  logic [2:0] bc_shard = '0;
  logic [13:0] bc_bucket = '0;
  logic [21:0] bc_sig = '0;
  logic [8:0] bc_tid = '0;
  logic [511:0] bc_data = '0;

  logic gt_valid;
  logic [2:0] gt_status;
  logic [8:0] gt_tid;
  logic [19:0] gt_count;
  logic gt_init_done;
  logic pb_valid;
  logic [31:0] pb_data;

  logic eg_req_ready;
  logic eg_hdr_valid;
  logic [511:0] eg_hdr_data;
  logic [6:0] eg_hdr_len;
  logic [15:0] eg_hdr_pkt_len;
  logic [19:0] scan_out;

  rwe_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_shard_id  (SHARD),
    .eg_req_valid  (1'b0),
    .eg_req_ready  (eg_req_ready),
    .eg_req_tid    (9'd0),
    .eg_req_fields (128'd0),
    .eg_req_len    (16'd0),
    .eg_hdr_valid  (eg_hdr_valid),
    .eg_hdr_data   (eg_hdr_data),
    .eg_hdr_len    (eg_hdr_len),
    .eg_hdr_pkt_len(eg_hdr_pkt_len),
    .bc_valid      (bc_valid),
    .bc_op         (bc_op),
    .bc_shard      (bc_shard),
    .bc_bucket     (bc_bucket),
    .bc_sig        (bc_sig),
    .bc_tid        (bc_tid),
    .bc_data       (bc_data),
    .gt_valid      (gt_valid),
    .gt_status     (gt_status),
    .gt_tid        (gt_tid),
    .gt_count      (gt_count),
    .gt_init_done  (gt_init_done),
    .pb_valid      (pb_valid),
    .pb_data       (pb_data),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  logic [19:0] saturation = 20'hFFFFF;
  logic [511:0] record;
  logic [8:0] template_id;
  logic [5:0] local_id;
  logic [27:0] entry;

  task automatic check(bit condition, string message);
    if (condition) begin
      $display("  ok: %s", message);
    end else begin
      errors++;
      $display("  FAILED: %s", message);
    end
  endtask

  // Send one broadcast operation, driven between clock edges
  task automatic broadcast(logic [2:0] op, logic [8:0] tid, logic [511:0] data);
    @(posedge clk);
    #0.2;
    bc_valid = 1'b1;
    bc_op = op;
    bc_shard = SHARD;
    bc_bucket = {7'd93, 7'd41};
    bc_sig = 22'h2b5a3c;
    bc_tid = tid;
    bc_data = data;
    @(posedge clk);
    #0.2;
    bc_valid = 1'b0;
  endtask

  // Wait for the gather answer
  task automatic wait_gather();
    int cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!gt_valid && cycles < TIMEOUT_CYCLES);
    if (!gt_valid) begin
      $display("  FAILED: no gt_valid within %0d cycles", TIMEOUT_CYCLES);
      $display("FAIL");
      $finish;
    end
  endtask

  task automatic wait_probe();
    int cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!pb_valid && cycles < TIMEOUT_CYCLES);
    if (!pb_valid) begin
      $display("  FAILED: no pb_valid within %0d cycles", TIMEOUT_CYCLES);
      $display("FAIL");
      $finish;
    end
  endtask

  task automatic insert(logic [2:0] status, logic [19:0] count);
    broadcast(rwe_pkg::BC_INSERT, 9'd0, record);
    wait_gather();
    check(gt_status == status && gt_tid == template_id && gt_count == count,
          $sformatf("insert: status %0d id %0d count %0d, expected status %0d id %0d count %0d",
                    gt_status, gt_tid, gt_count, status, template_id, count));
  endtask

  task automatic probe_count(logic [19:0] count);
    broadcast(rwe_pkg::BC_PROBE_REFERENCE, template_id, '0);
    wait_probe();
    check(pb_data[19:0] == count, $sformatf("probe: count %0d, expected %0d", pb_data[19:0], count));
  endtask

  initial begin
    void'($value$plusargs("saturation=%d", saturation));
    $display("reference count saturation test, shard %0d, expected limit %0d", SHARD, saturation);

    // Template with hlen 40 and two splice points
    for (int i = 0; i < 60; i++) record[8*i +: 8] = 8'(i * 37 + 11);
    for (int i = 40; i < 60; i++) record[8*i +: 8] = 8'h00;
    record[480 +: 32] = {4'd0, 5'd4, 6'd30, 5'd6, 6'd12, 6'd40};
    template_id = {SHARD, 6'd0};
    local_id = template_id[5:0];

    // Reset and initialise
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;
    begin
      int cycles = 0;
      while (!gt_init_done && cycles < 4 * TIMEOUT_CYCLES) begin
        @(posedge clk);
        cycles++;
      end
      check(gt_init_done == 1'b1, $sformatf("initialisation done after %0d cycles", cycles));
    end

    // Insert and write the record as the top does
    $display("insert new template");
    insert(rwe_pkg::GT_NEW, 20'd1);
    broadcast(rwe_pkg::BC_WRITE, template_id, record);
    wait_gather();
    check(gt_status == rwe_pkg::GT_DONE, $sformatf("write: status %0d", gt_status));

    // Preload the count just below the limit. It is written straight into the memory model,
    // because reaching it by inserts would take a million operations.
    $display("preload count %0d", saturation - 1);
    broadcast(rwe_pkg::BC_PROBE_REFERENCE, template_id, '0);
    wait_probe();
    check(pb_data[19:0] == 20'd1, $sformatf("probe: count %0d after the first insert", pb_data[19:0]));
    repeat (4) @(posedge clk);
    entry = dut.u_shard.u_references.u_macro.mem[local_id];
    check(entry == pb_data[27:0], $sformatf("stored entry %07h matches the probe word %07h", entry, pb_data[27:0]));
    dut.u_shard.u_references.u_macro.mem[local_id] = {pb_data[27:20], saturation - 20'd1};

    $display("insert up to the limit");
    insert(rwe_pkg::GT_HIT, saturation);
    $display("insert beyond the limit");
    insert(rwe_pkg::GT_COUNT_FULL, saturation);
    probe_count(saturation);

    $display("release and insert again");
    broadcast(rwe_pkg::BC_RELEASE, template_id, '0);
    wait_gather();
    check(gt_status == rwe_pkg::GT_DONE && gt_tid == template_id && gt_count == saturation - 20'd1,
          $sformatf("release: status %0d id %0d count %0d", gt_status, gt_tid, gt_count));
    insert(rwe_pkg::GT_HIT, saturation);
    probe_count(saturation);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
