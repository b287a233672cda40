// Engine-wide constants

package rwe_pkg;

  // Splice points per header (1 or 2 in this descriptor format)
  localparam int SPLICE_POINTS = 2;

  // Scan chains, fixed with the outline in both revisions
  localparam int SLICE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int ALL_SCAN_CHAINS = 8 * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Broadcast operations
  localparam logic [2:0] BC_INSERT = 3'd0;
  localparam logic [2:0] BC_WRITE = 3'd1;
  localparam logic [2:0] BC_RELEASE = 3'd2;
  localparam logic [2:0] BC_PROBE_TEMPLATE = 3'd3;
  localparam logic [2:0] BC_PROBE_BUCKET = 3'd4;
  localparam logic [2:0] BC_PROBE_REFERENCE = 3'd5;

  // Gather status
  localparam logic [2:0] GT_HIT = 3'd0;
  localparam logic [2:0] GT_NEW = 3'd1;
  localparam logic [2:0] GT_DONE = 3'd2;
  localparam logic [2:0] GT_BUCKET_FULL = 3'd3;
  localparam logic [2:0] GT_SHARD_FULL = 3'd4;
  localparam logic [2:0] GT_COUNT_FULL = 3'd5;
  localparam logic [2:0] GT_FREE_ID = 3'd6;

  // APB command operations
  localparam logic [3:0] CMD_INSERT = 4'd1;
  localparam logic [3:0] CMD_RELEASE = 4'd2;
  localparam logic [3:0] CMD_PROBE_TEMPLATE = 4'd3;
  localparam logic [3:0] CMD_PROBE_BUCKET = 4'd4;
  localparam logic [3:0] CMD_PROBE_REFERENCE = 4'd5;

  // Command status codes
  localparam logic [3:0] ST_IDLE = 4'd0;
  localparam logic [3:0] ST_INSERTED_NEW = 4'd1;
  localparam logic [3:0] ST_INSERTED_DUPLICATE = 4'd2;
  localparam logic [3:0] ST_RELEASED = 4'd3;
  localparam logic [3:0] ST_FREED = 4'd4;
  localparam logic [3:0] ST_PROBED = 4'd5;
  localparam logic [3:0] ST_BAD_DESCRIPTOR = 4'd8;
  localparam logic [3:0] ST_BUCKET_FULL = 4'd9;
  localparam logic [3:0] ST_SHARD_FULL = 4'd10;
  localparam logic [3:0] ST_COUNT_FULL = 4'd11;
  localparam logic [3:0] ST_FREE_ID = 4'd12;
  localparam logic [3:0] ST_ABANDONED = 4'd13;
  localparam logic [3:0] ST_SLICE_FAULT = 4'd14;

  // APB register offsets
  localparam logic [11:0] REG_STAGE = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h040;
  localparam logic [11:0] REG_STATUS = 12'h044;
  localparam logic [11:0] REG_RESULT = 12'h048;
  localparam logic [11:0] REG_PROBE_DATA = 12'h04C;
  localparam logic [11:0] REG_CMD_COUNT = 12'h050;

  // Largest reference count
  localparam logic [19:0] COUNT_MAX = 20'hFFFFF;

endpackage
