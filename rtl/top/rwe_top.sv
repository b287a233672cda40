// Rewrite engine top

module rwe_top
  import rwe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic eg0_req_valid,
  output logic eg0_req_ready,
  input  logic [8:0] eg0_req_tid,
  input  logic [127:0] eg0_req_fields,
  input  logic [15:0] eg0_req_len,
  output logic eg0_hdr_valid,
  output logic [511:0] eg0_hdr_data,
  output logic [6:0] eg0_hdr_len,
  output logic [15:0] eg0_hdr_pkt_len,

  input  logic eg1_req_valid,
  output logic eg1_req_ready,
  input  logic [8:0] eg1_req_tid,
  input  logic [127:0] eg1_req_fields,
  input  logic [15:0] eg1_req_len,
  output logic eg1_hdr_valid,
  output logic [511:0] eg1_hdr_data,
  output logic [6:0] eg1_hdr_len,
  output logic [15:0] eg1_hdr_pkt_len,

  input  logic eg2_req_valid,
  output logic eg2_req_ready,
  input  logic [8:0] eg2_req_tid,
  input  logic [127:0] eg2_req_fields,
  input  logic [15:0] eg2_req_len,
  output logic eg2_hdr_valid,
  output logic [511:0] eg2_hdr_data,
  output logic [6:0] eg2_hdr_len,
  output logic [15:0] eg2_hdr_pkt_len,

  input  logic eg3_req_valid,
  output logic eg3_req_ready,
  input  logic [8:0] eg3_req_tid,
  input  logic [127:0] eg3_req_fields,
  input  logic [15:0] eg3_req_len,
  output logic eg3_hdr_valid,
  output logic [511:0] eg3_hdr_data,
  output logic [6:0] eg3_hdr_len,
  output logic [15:0] eg3_hdr_pkt_len,

  input  logic eg4_req_valid,
  output logic eg4_req_ready,
  input  logic [8:0] eg4_req_tid,
  input  logic [127:0] eg4_req_fields,
  input  logic [15:0] eg4_req_len,
  output logic eg4_hdr_valid,
  output logic [511:0] eg4_hdr_data,
  output logic [6:0] eg4_hdr_len,
  output logic [15:0] eg4_hdr_pkt_len,

  input  logic eg5_req_valid,
  output logic eg5_req_ready,
  input  logic [8:0] eg5_req_tid,
  input  logic [127:0] eg5_req_fields,
  input  logic [15:0] eg5_req_len,
  output logic eg5_hdr_valid,
  output logic [511:0] eg5_hdr_data,
  output logic [6:0] eg5_hdr_len,
  output logic [15:0] eg5_hdr_pkt_len,

  input  logic eg6_req_valid,
  output logic eg6_req_ready,
  input  logic [8:0] eg6_req_tid,
  input  logic [127:0] eg6_req_fields,
  input  logic [15:0] eg6_req_len,
  output logic eg6_hdr_valid,
  output logic [511:0] eg6_hdr_data,
  output logic [6:0] eg6_hdr_len,
  output logic [15:0] eg6_hdr_pkt_len,

  input  logic eg7_req_valid,
  output logic eg7_req_ready,
  input  logic [8:0] eg7_req_tid,
  input  logic [127:0] eg7_req_fields,
  input  logic [15:0] eg7_req_len,
  output logic eg7_hdr_valid,
  output logic [511:0] eg7_hdr_data,
  output logic [6:0] eg7_hdr_len,
  output logic [15:0] eg7_hdr_pkt_len,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_SCAN_CHAINS-1:0] scan_out
);

  // Top chains are stitched in the layout flow
  assign scan_out[ALL_SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // Resets
  // The slice reset registers and the pclk view of the core reset sample these nets as data.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic core_rst_pclk_n, power_rst_pclk_n;
  /* verilator lint_on SYNCASYNCNET */
  logic apb_rst_n, apb_sync_rst_n;
  logic [3:0] slice_rst_n;

  rwe_reset_ctrl u_reset (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .core_rst_n      (core_rst_n),
    .slice_rst_n     (slice_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .apb_rst_n       (apb_rst_n),
    .apb_sync_rst_n  (apb_sync_rst_n),
    .power_rst_pclk_n(power_rst_pclk_n)
  );

  // APB slave and crossing
  logic request_toggle, request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic ack_toggle;
  logic [31:0] response_data;
  logic response_error;

  rwe_apb_slave u_apb_slave (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_sync_rst_n  (apb_sync_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .power_rst_pclk_n(power_rst_pclk_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .ack_toggle      (ack_toggle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // Core registers
  logic [511:0] stage_record, masked_record;
  logic stage_write;
  logic [3:0] stage_word, stage_strobe;
  logic [31:0] stage_data;
  logic busy, ready;
  logic [3:0] code;
  logic [8:0] result_tid;
  logic [19:0] result_count;
  logic [31:0] probe_data;
  logic command_start;
  logic [27:0] command;

  rwe_apb_core u_apb_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .ack_toggle     (ack_toggle),
    .response_data  (response_data),
    .response_error (response_error),
    .stage_record   (stage_record),
    .stage_write    (stage_write),
    .stage_word     (stage_word),
    .stage_data     (stage_data),
    .stage_strobe   (stage_strobe),
    .busy           (busy),
    .ready          (ready),
    .code           (code),
    .result_tid     (result_tid),
    .result_count   (result_count),
    .probe_data     (probe_data),
    .command_start  (command_start),
    .command_fields (command)
  );

  // Staging record
  rwe_staging u_staging (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (stage_write),
    .write_word   (stage_word),
    .write_strobe (stage_strobe),
    .write_data   (stage_data),
    .record       (stage_record),
    .masked_record(masked_record)
  );

  // Content hash
  logic crc_start, crc_done;
  logic [31:0] crc;

  rwe_crc32 u_crc32 (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .start  (crc_start),
    .record (masked_record),
    .done   (crc_done),
    .crc    (crc)
  );

  // Sequencer
  logic issue;
  logic [2:0] issue_op, issue_shard;
  logic [13:0] issue_bucket;
  logic [21:0] issue_sig;
  logic [8:0] issue_tid;

  logic [7:0] center_gt_valid, center_init_done, center_pb_valid;
  logic [7:0][2:0] center_gt_status;
  logic [7:0][8:0] center_gt_tid;
  logic [7:0][19:0] center_gt_count;
  logic [7:0][31:0] center_pb_data;

  rwe_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (command_start),
    .command      (command),
    .descriptor   (stage_record[511:480]),
    .busy         (busy),
    .ready        (ready),
    .code         (code),
    .result_tid   (result_tid),
    .result_count (result_count),
    .probe_data   (probe_data),
    .crc_start    (crc_start),
    .crc_done     (crc_done),
    .crc          (crc),
    .issue        (issue),
    .issue_op     (issue_op),
    .issue_shard  (issue_shard),
    .issue_bucket (issue_bucket),
    .issue_sig    (issue_sig),
    .issue_tid    (issue_tid),
    .gt_valid     (center_gt_valid),
    .gt_status    (center_gt_status),
    .gt_tid       (center_gt_tid),
    .gt_count     (center_gt_count),
    .gt_init_done (center_init_done),
    .pb_valid     (center_pb_valid),
    .pb_data      (center_pb_data)
  );

  // Broadcast, spine center then quarter points
  logic bc_center_valid;
  logic [2:0] bc_center_op, bc_center_shard;
  logic [13:0] bc_center_bucket;
  logic [21:0] bc_center_sig;
  logic [8:0] bc_center_tid;
  logic [511:0] bc_center_data;

  rwe_broadcast_stage u_broadcast_center (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_op     (issue_op),
    .in_shard  (issue_shard),
    .in_bucket (issue_bucket),
    .in_sig    (issue_sig),
    .in_tid    (issue_tid),
    .in_data   (masked_record),
    .out_valid (bc_center_valid),
    .out_op    (bc_center_op),
    .out_shard (bc_center_shard),
    .out_bucket(bc_center_bucket),
    .out_sig   (bc_center_sig),
    .out_tid   (bc_center_tid),
    .out_data  (bc_center_data)
  );

  // West quarter feeds slices 0, 1, 4 and 5
  logic bc_west_valid;
  logic [2:0] bc_west_op, bc_west_shard;
  logic [13:0] bc_west_bucket;
  logic [21:0] bc_west_sig;
  logic [8:0] bc_west_tid;
  logic [511:0] bc_west_data;

  rwe_broadcast_stage u_broadcast_west (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (bc_center_valid),
    .in_op     (bc_center_op),
    .in_shard  (bc_center_shard),
    .in_bucket (bc_center_bucket),
    .in_sig    (bc_center_sig),
    .in_tid    (bc_center_tid),
    .in_data   (bc_center_data),
    .out_valid (bc_west_valid),
    .out_op    (bc_west_op),
    .out_shard (bc_west_shard),
    .out_bucket(bc_west_bucket),
    .out_sig   (bc_west_sig),
    .out_tid   (bc_west_tid),
    .out_data  (bc_west_data)
  );

  // East quarter feeds slices 2, 3, 6 and 7
  logic bc_east_valid;
  logic [2:0] bc_east_op, bc_east_shard;
  logic [13:0] bc_east_bucket;
  logic [21:0] bc_east_sig;
  logic [8:0] bc_east_tid;
  logic [511:0] bc_east_data;

  rwe_broadcast_stage u_broadcast_east (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (bc_center_valid),
    .in_op     (bc_center_op),
    .in_shard  (bc_center_shard),
    .in_bucket (bc_center_bucket),
    .in_sig    (bc_center_sig),
    .in_tid    (bc_center_tid),
    .in_data   (bc_center_data),
    .out_valid (bc_east_valid),
    .out_op    (bc_east_op),
    .out_shard (bc_east_shard),
    .out_bucket(bc_east_bucket),
    .out_sig   (bc_east_sig),
    .out_tid   (bc_east_tid),
    .out_data  (bc_east_data)
  );

  // Gather, quarter points then spine center
  logic [7:0] slice_gt_valid, slice_init_done, slice_pb_valid;
  logic [7:0][2:0] slice_gt_status;
  logic [7:0][8:0] slice_gt_tid;
  logic [7:0][19:0] slice_gt_count;
  logic [7:0][31:0] slice_pb_data;

  logic [7:0] quarter_gt_valid, quarter_init_done, quarter_pb_valid;
  logic [7:0][2:0] quarter_gt_status;
  logic [7:0][8:0] quarter_gt_tid;
  logic [7:0][19:0] quarter_gt_count;
  logic [7:0][31:0] quarter_pb_data;

  // West quarter
  rwe_gather_stage #(
    .SLICES(4)
  ) u_gather_west (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_gt_valid  ({slice_gt_valid[5], slice_gt_valid[4], slice_gt_valid[1], slice_gt_valid[0]}),
    .in_gt_status ({slice_gt_status[5], slice_gt_status[4], slice_gt_status[1], slice_gt_status[0]}),
    .in_gt_tid    ({slice_gt_tid[5], slice_gt_tid[4], slice_gt_tid[1], slice_gt_tid[0]}),
    .in_gt_count  ({slice_gt_count[5], slice_gt_count[4], slice_gt_count[1], slice_gt_count[0]}),
    .in_init_done ({slice_init_done[5], slice_init_done[4], slice_init_done[1], slice_init_done[0]}),
    .in_pb_valid  ({slice_pb_valid[5], slice_pb_valid[4], slice_pb_valid[1], slice_pb_valid[0]}),
    .in_pb_data   ({slice_pb_data[5], slice_pb_data[4], slice_pb_data[1], slice_pb_data[0]}),
    .out_gt_valid ({quarter_gt_valid[5], quarter_gt_valid[4], quarter_gt_valid[1], quarter_gt_valid[0]}),
    .out_gt_status({quarter_gt_status[5], quarter_gt_status[4], quarter_gt_status[1], quarter_gt_status[0]}),
    .out_gt_tid   ({quarter_gt_tid[5], quarter_gt_tid[4], quarter_gt_tid[1], quarter_gt_tid[0]}),
    .out_gt_count ({quarter_gt_count[5], quarter_gt_count[4], quarter_gt_count[1], quarter_gt_count[0]}),
    .out_init_done({quarter_init_done[5], quarter_init_done[4], quarter_init_done[1], quarter_init_done[0]}),
    .out_pb_valid ({quarter_pb_valid[5], quarter_pb_valid[4], quarter_pb_valid[1], quarter_pb_valid[0]}),
    .out_pb_data  ({quarter_pb_data[5], quarter_pb_data[4], quarter_pb_data[1], quarter_pb_data[0]})
  );

  // East quarter
  rwe_gather_stage #(
    .SLICES(4)
  ) u_gather_east (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_gt_valid  ({slice_gt_valid[7], slice_gt_valid[6], slice_gt_valid[3], slice_gt_valid[2]}),
    .in_gt_status ({slice_gt_status[7], slice_gt_status[6], slice_gt_status[3], slice_gt_status[2]}),
    .in_gt_tid    ({slice_gt_tid[7], slice_gt_tid[6], slice_gt_tid[3], slice_gt_tid[2]}),
    .in_gt_count  ({slice_gt_count[7], slice_gt_count[6], slice_gt_count[3], slice_gt_count[2]}),
    .in_init_done ({slice_init_done[7], slice_init_done[6], slice_init_done[3], slice_init_done[2]}),
    .in_pb_valid  ({slice_pb_valid[7], slice_pb_valid[6], slice_pb_valid[3], slice_pb_valid[2]}),
    .in_pb_data   ({slice_pb_data[7], slice_pb_data[6], slice_pb_data[3], slice_pb_data[2]}),
    .out_gt_valid ({quarter_gt_valid[7], quarter_gt_valid[6], quarter_gt_valid[3], quarter_gt_valid[2]}),
    .out_gt_status({quarter_gt_status[7], quarter_gt_status[6], quarter_gt_status[3], quarter_gt_status[2]}),
    .out_gt_tid   ({quarter_gt_tid[7], quarter_gt_tid[6], quarter_gt_tid[3], quarter_gt_tid[2]}),
    .out_gt_count ({quarter_gt_count[7], quarter_gt_count[6], quarter_gt_count[3], quarter_gt_count[2]}),
    .out_init_done({quarter_init_done[7], quarter_init_done[6], quarter_init_done[3], quarter_init_done[2]}),
    .out_pb_valid ({quarter_pb_valid[7], quarter_pb_valid[6], quarter_pb_valid[3], quarter_pb_valid[2]}),
    .out_pb_data  ({quarter_pb_data[7], quarter_pb_data[6], quarter_pb_data[3], quarter_pb_data[2]})
  );

  // Spine center
  rwe_gather_stage #(
    .SLICES(8)
  ) u_gather_center (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_gt_valid  (quarter_gt_valid),
    .in_gt_status (quarter_gt_status),
    .in_gt_tid    (quarter_gt_tid),
    .in_gt_count  (quarter_gt_count),
    .in_init_done (quarter_init_done),
    .in_pb_valid  (quarter_pb_valid),
    .in_pb_data   (quarter_pb_data),
    .out_gt_valid (center_gt_valid),
    .out_gt_status(center_gt_status),
    .out_gt_tid   (center_gt_tid),
    .out_gt_count (center_gt_count),
    .out_init_done(center_init_done),
    .out_pb_valid (center_pb_valid),
    .out_pb_data  (center_pb_data)
  );

  // Slices 0 to 3 form the upper row west to east, slices 4 to 7 the lower row
  rwe_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .cfg_shard_id  (3'd0),
    .eg_req_valid  (eg0_req_valid),
    .eg_req_ready  (eg0_req_ready),
    .eg_req_tid    (eg0_req_tid),
    .eg_req_fields (eg0_req_fields),
    .eg_req_len    (eg0_req_len),
    .eg_hdr_valid  (eg0_hdr_valid),
    .eg_hdr_data   (eg0_hdr_data),
    .eg_hdr_len    (eg0_hdr_len),
    .eg_hdr_pkt_len(eg0_hdr_pkt_len),
    .bc_valid      (bc_west_valid),
    .bc_op         (bc_west_op),
    .bc_shard      (bc_west_shard),
    .bc_bucket     (bc_west_bucket),
    .bc_sig        (bc_west_sig),
    .bc_tid        (bc_west_tid),
    .bc_data       (bc_west_data),
    .gt_valid      (slice_gt_valid[0]),
    .gt_status     (slice_gt_status[0]),
    .gt_tid        (slice_gt_tid[0]),
    .gt_count      (slice_gt_count[0]),
    .gt_init_done  (slice_init_done[0]),
    .pb_valid      (slice_pb_valid[0]),
    .pb_data       (slice_pb_data[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rwe_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .cfg_shard_id  (3'd1),
    .eg_req_valid  (eg1_req_valid),
    .eg_req_ready  (eg1_req_ready),
    .eg_req_tid    (eg1_req_tid),
    .eg_req_fields (eg1_req_fields),
    .eg_req_len    (eg1_req_len),
    .eg_hdr_valid  (eg1_hdr_valid),
    .eg_hdr_data   (eg1_hdr_data),
    .eg_hdr_len    (eg1_hdr_len),
    .eg_hdr_pkt_len(eg1_hdr_pkt_len),
    .bc_valid      (bc_west_valid),
    .bc_op         (bc_west_op),
    .bc_shard      (bc_west_shard),
    .bc_bucket     (bc_west_bucket),
    .bc_sig        (bc_west_sig),
    .bc_tid        (bc_west_tid),
    .bc_data       (bc_west_data),
    .gt_valid      (slice_gt_valid[1]),
    .gt_status     (slice_gt_status[1]),
    .gt_tid        (slice_gt_tid[1]),
    .gt_count      (slice_gt_count[1]),
    .gt_init_done  (slice_init_done[1]),
    .pb_valid      (slice_pb_valid[1]),
    .pb_data       (slice_pb_data[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rwe_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .cfg_shard_id  (3'd2),
    .eg_req_valid  (eg2_req_valid),
    .eg_req_ready  (eg2_req_ready),
    .eg_req_tid    (eg2_req_tid),
    .eg_req_fields (eg2_req_fields),
    .eg_req_len    (eg2_req_len),
    .eg_hdr_valid  (eg2_hdr_valid),
    .eg_hdr_data   (eg2_hdr_data),
    .eg_hdr_len    (eg2_hdr_len),
    .eg_hdr_pkt_len(eg2_hdr_pkt_len),
    .bc_valid      (bc_east_valid),
    .bc_op         (bc_east_op),
    .bc_shard      (bc_east_shard),
    .bc_bucket     (bc_east_bucket),
    .bc_sig        (bc_east_sig),
    .bc_tid        (bc_east_tid),
    .bc_data       (bc_east_data),
    .gt_valid      (slice_gt_valid[2]),
    .gt_status     (slice_gt_status[2]),
    .gt_tid        (slice_gt_tid[2]),
    .gt_count      (slice_gt_count[2]),
    .gt_init_done  (slice_init_done[2]),
    .pb_valid      (slice_pb_valid[2]),
    .pb_data       (slice_pb_data[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rwe_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .cfg_shard_id  (3'd3),
    .eg_req_valid  (eg3_req_valid),
    .eg_req_ready  (eg3_req_ready),
    .eg_req_tid    (eg3_req_tid),
    .eg_req_fields (eg3_req_fields),
    .eg_req_len    (eg3_req_len),
    .eg_hdr_valid  (eg3_hdr_valid),
    .eg_hdr_data   (eg3_hdr_data),
    .eg_hdr_len    (eg3_hdr_len),
    .eg_hdr_pkt_len(eg3_hdr_pkt_len),
    .bc_valid      (bc_east_valid),
    .bc_op         (bc_east_op),
    .bc_shard      (bc_east_shard),
    .bc_bucket     (bc_east_bucket),
    .bc_sig        (bc_east_sig),
    .bc_tid        (bc_east_tid),
    .bc_data       (bc_east_data),
    .gt_valid      (slice_gt_valid[3]),
    .gt_status     (slice_gt_status[3]),
    .gt_tid        (slice_gt_tid[3]),
    .gt_count      (slice_gt_count[3]),
    .gt_init_done  (slice_init_done[3]),
    .pb_valid      (slice_pb_valid[3]),
    .pb_data       (slice_pb_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rwe_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .cfg_shard_id  (3'd4),
    .eg_req_valid  (eg4_req_valid),
    .eg_req_ready  (eg4_req_ready),
    .eg_req_tid    (eg4_req_tid),
    .eg_req_fields (eg4_req_fields),
    .eg_req_len    (eg4_req_len),
    .eg_hdr_valid  (eg4_hdr_valid),
    .eg_hdr_data   (eg4_hdr_data),
    .eg_hdr_len    (eg4_hdr_len),
    .eg_hdr_pkt_len(eg4_hdr_pkt_len),
    .bc_valid      (bc_west_valid),
    .bc_op         (bc_west_op),
    .bc_shard      (bc_west_shard),
    .bc_bucket     (bc_west_bucket),
    .bc_sig        (bc_west_sig),
    .bc_tid        (bc_west_tid),
    .bc_data       (bc_west_data),
    .gt_valid      (slice_gt_valid[4]),
    .gt_status     (slice_gt_status[4]),
    .gt_tid        (slice_gt_tid[4]),
    .gt_count      (slice_gt_count[4]),
    .gt_init_done  (slice_init_done[4]),
    .pb_valid      (slice_pb_valid[4]),
    .pb_data       (slice_pb_data[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rwe_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .cfg_shard_id  (3'd5),
    .eg_req_valid  (eg5_req_valid),
    .eg_req_ready  (eg5_req_ready),
    .eg_req_tid    (eg5_req_tid),
    .eg_req_fields (eg5_req_fields),
    .eg_req_len    (eg5_req_len),
    .eg_hdr_valid  (eg5_hdr_valid),
    .eg_hdr_data   (eg5_hdr_data),
    .eg_hdr_len    (eg5_hdr_len),
    .eg_hdr_pkt_len(eg5_hdr_pkt_len),
    .bc_valid      (bc_west_valid),
    .bc_op         (bc_west_op),
    .bc_shard      (bc_west_shard),
    .bc_bucket     (bc_west_bucket),
    .bc_sig        (bc_west_sig),
    .bc_tid        (bc_west_tid),
    .bc_data       (bc_west_data),
    .gt_valid      (slice_gt_valid[5]),
    .gt_status     (slice_gt_status[5]),
    .gt_tid        (slice_gt_tid[5]),
    .gt_count      (slice_gt_count[5]),
    .gt_init_done  (slice_init_done[5]),
    .pb_valid      (slice_pb_valid[5]),
    .pb_data       (slice_pb_data[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rwe_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .cfg_shard_id  (3'd6),
    .eg_req_valid  (eg6_req_valid),
    .eg_req_ready  (eg6_req_ready),
    .eg_req_tid    (eg6_req_tid),
    .eg_req_fields (eg6_req_fields),
    .eg_req_len    (eg6_req_len),
    .eg_hdr_valid  (eg6_hdr_valid),
    .eg_hdr_data   (eg6_hdr_data),
    .eg_hdr_len    (eg6_hdr_len),
    .eg_hdr_pkt_len(eg6_hdr_pkt_len),
    .bc_valid      (bc_east_valid),
    .bc_op         (bc_east_op),
    .bc_shard      (bc_east_shard),
    .bc_bucket     (bc_east_bucket),
    .bc_sig        (bc_east_sig),
    .bc_tid        (bc_east_tid),
    .bc_data       (bc_east_data),
    .gt_valid      (slice_gt_valid[6]),
    .gt_status     (slice_gt_status[6]),
    .gt_tid        (slice_gt_tid[6]),
    .gt_count      (slice_gt_count[6]),
    .gt_init_done  (slice_init_done[6]),
    .pb_valid      (slice_pb_valid[6]),
    .pb_data       (slice_pb_data[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rwe_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .cfg_shard_id  (3'd7),
    .eg_req_valid  (eg7_req_valid),
    .eg_req_ready  (eg7_req_ready),
    .eg_req_tid    (eg7_req_tid),
    .eg_req_fields (eg7_req_fields),
    .eg_req_len    (eg7_req_len),
    .eg_hdr_valid  (eg7_hdr_valid),
    .eg_hdr_data   (eg7_hdr_data),
    .eg_hdr_len    (eg7_hdr_len),
    .eg_hdr_pkt_len(eg7_hdr_pkt_len),
    .bc_valid      (bc_east_valid),
    .bc_op         (bc_east_op),
    .bc_shard      (bc_east_shard),
    .bc_bucket     (bc_east_bucket),
    .bc_sig        (bc_east_sig),
    .bc_tid        (bc_east_tid),
    .bc_data       (bc_east_data),
    .gt_valid      (slice_gt_valid[7]),
    .gt_status     (slice_gt_status[7]),
    .gt_tid        (slice_gt_tid[7]),
    .gt_count      (slice_gt_count[7]),
    .gt_init_done  (slice_init_done[7]),
    .pb_valid      (slice_pb_valid[7]),
    .pb_data       (slice_pb_data[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
