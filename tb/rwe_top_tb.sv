// Engine top testbench

`timescale 1ns/1ps

module rwe_top_tb;

  localparam int PIPES = 8;
  localparam longint LATENCY = 7;
  localparam int SCAN_BITS = 172;
  localparam logic [7:0] UNKNOWN_RECORD = 8'hff;

  // Core reset windows, in clk cycles from the first edge that sees rst_n low or high. Each is
  // one cycle looser than the stated limit, because rst_n changes between clock edges. The
  // slices initialise for 128 cycles after a reset, so no command can take a request slot
  // in the first 64.
  localparam longint DROP_BEFORE_FALL = 11;
  localparam longint DROP_AFTER_FALL = 11;
  localparam longint READY_LOW_AFTER_FALL = 4;
  localparam longint READY_HIGH_AFTER_RISE = 9;
  localparam longint READY_HIGH_UNTIL = 64;

  typedef struct {
    logic [8:0] tid;
    logic [15:0] pkt_len;
    logic [127:0] fields;
    logic [7:0] hlen;
    logic [511:0] hdr;
    int line;
  } request_t;

  typedef struct {
    logic [7:0] hlen;
    logic [511:0] hdr;
    logic [15:0] pkt_len;
    longint accepted;
    int line;
    bit droppable;
  } expected_t;

  // Run options
  string case_name = "";
  real period_ns = 1.0;
  int pclk_ps = 10000;
  longint max_cycles = 400000;
  int max_errors = 10;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Egress pipes
  logic [PIPES-1:0] req_valid = '0;
  logic [PIPES-1:0] req_ready;
  logic [8:0] req_tid [PIPES];
  logic [127:0] req_fields [PIPES];
  logic [15:0] req_len [PIPES];
  logic [PIPES-1:0] hdr_valid;
  logic [511:0] hdr_data [PIPES];
  logic [6:0] hdr_len [PIPES];
  logic [15:0] hdr_pkt_len [PIPES];

  // Scan
  logic scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  rwe_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .eg0_req_valid    (req_valid[0]),
    .eg0_req_ready    (req_ready[0]),
    .eg0_req_tid      (req_tid[0]),
    .eg0_req_fields   (req_fields[0]),
    .eg0_req_len      (req_len[0]),
    .eg0_hdr_valid    (hdr_valid[0]),
    .eg0_hdr_data     (hdr_data[0]),
    .eg0_hdr_len      (hdr_len[0]),
    .eg0_hdr_pkt_len  (hdr_pkt_len[0]),
    .eg1_req_valid    (req_valid[1]),
    .eg1_req_ready    (req_ready[1]),
    .eg1_req_tid      (req_tid[1]),
    .eg1_req_fields   (req_fields[1]),
    .eg1_req_len      (req_len[1]),
    .eg1_hdr_valid    (hdr_valid[1]),
    .eg1_hdr_data     (hdr_data[1]),
    .eg1_hdr_len      (hdr_len[1]),
    .eg1_hdr_pkt_len  (hdr_pkt_len[1]),
    .eg2_req_valid    (req_valid[2]),
    .eg2_req_ready    (req_ready[2]),
    .eg2_req_tid      (req_tid[2]),
    .eg2_req_fields   (req_fields[2]),
    .eg2_req_len      (req_len[2]),
    .eg2_hdr_valid    (hdr_valid[2]),
    .eg2_hdr_data     (hdr_data[2]),
    .eg2_hdr_len      (hdr_len[2]),
    .eg2_hdr_pkt_len  (hdr_pkt_len[2]),
    .eg3_req_valid    (req_valid[3]),
    .eg3_req_ready    (req_ready[3]),
    .eg3_req_tid      (req_tid[3]),
    .eg3_req_fields   (req_fields[3]),
    .eg3_req_len      (req_len[3]),
    .eg3_hdr_valid    (hdr_valid[3]),
    .eg3_hdr_data     (hdr_data[3]),
    .eg3_hdr_len      (hdr_len[3]),
    .eg3_hdr_pkt_len  (hdr_pkt_len[3]),
    .eg4_req_valid    (req_valid[4]),
    .eg4_req_ready    (req_ready[4]),
    .eg4_req_tid      (req_tid[4]),
    .eg4_req_fields   (req_fields[4]),
    .eg4_req_len      (req_len[4]),
    .eg4_hdr_valid    (hdr_valid[4]),
    .eg4_hdr_data     (hdr_data[4]),
    .eg4_hdr_len      (hdr_len[4]),
    .eg4_hdr_pkt_len  (hdr_pkt_len[4]),
    .eg5_req_valid    (req_valid[5]),
    .eg5_req_ready    (req_ready[5]),
    .eg5_req_tid      (req_tid[5]),
    .eg5_req_fields   (req_fields[5]),
    .eg5_req_len      (req_len[5]),
    .eg5_hdr_valid    (hdr_valid[5]),
    .eg5_hdr_data     (hdr_data[5]),
    .eg5_hdr_len      (hdr_len[5]),
    .eg5_hdr_pkt_len  (hdr_pkt_len[5]),
    .eg6_req_valid    (req_valid[6]),
    .eg6_req_ready    (req_ready[6]),
    .eg6_req_tid      (req_tid[6]),
    .eg6_req_fields   (req_fields[6]),
    .eg6_req_len      (req_len[6]),
    .eg6_hdr_valid    (hdr_valid[6]),
    .eg6_hdr_data     (hdr_data[6]),
    .eg6_hdr_len      (hdr_len[6]),
    .eg6_hdr_pkt_len  (hdr_pkt_len[6]),
    .eg7_req_valid    (req_valid[7]),
    .eg7_req_ready    (req_ready[7]),
    .eg7_req_tid      (req_tid[7]),
    .eg7_req_fields   (req_fields[7]),
    .eg7_req_len      (req_len[7]),
    .eg7_hdr_valid    (hdr_valid[7]),
    .eg7_hdr_data     (hdr_data[7]),
    .eg7_hdr_len      (hdr_len[7]),
    .eg7_hdr_pkt_len  (hdr_pkt_len[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Bench state
  longint cycle = 0;
  int errors = 0;
  int line_number = 0;
  bit powered = 1'b0;
  bit finished = 1'b0;
  bit stopped = 1'b0;
  bit apb_aligned = 1'b0;
  bit apb_in_access = 1'b0;

  // Pipe state
  request_t requests [PIPES][$];
  expected_t outstanding [PIPES][$];
  bit presenting [PIPES];
  int duty [PIPES];
  bit repeat_on [PIPES];
  bit header_seen [PIPES];
  logic [511:0] last_data [PIPES];
  logic [6:0] last_len [PIPES];
  logic [15:0] last_pkt_len [PIPES];
  longint accepted_total [PIPES];
  longint stalled_total [PIPES];
  longint idle_total [PIPES];
  longint headers_checked = 0;
  longint headers_dropped = 0;

  // Core reset tracking
  bit core_in_reset = 1'b0;
  bit purge_pending = 1'b0;
  longint fall_cycle = 0;
  longint rise_cycle = 0;

  // Figures and windows, index 0 for rate and 1 for mixed
  longint max_latency = -1;
  real rate_min = 0.0;
  real lost_max = 0.0;
  int rate_windows = 0;
  int mixed_windows = 0;
  bit window_open [2];
  longint window_start_cycle [2];
  longint window_start_accepted [2][PIPES];
  longint window_start_stalled [2][PIPES];
  longint window_start_idle [2][PIPES];
  longint window_operations [PIPES];

  // Error and end reporting
  task automatic finish_run();
    if (stopped) return;
    stopped = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish(0);
  endtask

  task automatic progress(string message);
    if (!stopped) $display("cycle %0d: line %0d %s", cycle, line_number, message);
  endtask

  task automatic fail(int line, string message);
    if (stopped) return;
    errors++;
    $display("ERROR %s line %0d cycle %0d: %s", case_name, line, cycle, message);
    if (errors >= max_errors) begin
      $display("error limit of %0d reached", max_errors);
      finish_run();
    end
  endtask

  function automatic string describe_difference(logic [511:0] expected_data, logic [511:0] got_data);
    for (int i = 0; i < 64; i++) begin
      if (expected_data[8*i +: 8] !== got_data[8*i +: 8]) begin
        return $sformatf("byte %0d expected %02h got %02h", i, expected_data[8*i +: 8], got_data[8*i +: 8]);
      end
    end
    return "no byte differs";
  endfunction

  function automatic logic [511:0] tail_mask(logic [6:0] length);
    return {512{1'b1}} << (8 * int'(length));
  endfunction

  // Clock generation and power-up reset
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ps=%d", pclk_ps));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    for (int k = 0; k < PIPES; k++) begin
      duty[k] = 100;
      req_tid[k] = '0;
      req_fields[k] = '0;
      req_len[k] = '0;
    end
    $display("case %s, clk %0.3f ns, pclk %0d ps, watchdog %0d cycles", case_name, period_ns, pclk_ps, max_cycles);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        // Start pclk at an odd offset from clk
        #0.37;
        forever begin
          pclk = ~pclk;
          #(pclk_ps / 2000.0);
        end
      end
    join_none

    // Hold both resets for six pclk cycles
    repeat (6) pclk_edge();
    presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
    powered = 1'b1;
    progress("power-up reset released");

    play_case();
    finish_run();
  end

  // Pipes, one pass per core cycle
  always @(posedge clk) begin
    if (!stopped) begin
      cycle++;
      if (cycle >= max_cycles) begin
        fail(line_number, $sformatf("watchdog expired after %0d cycles", cycle));
        finish_run();
      end
      track_core_reset();
      if (powered) begin
        for (int k = 0; k < PIPES; k++) check_pipe(k);
      end
      for (int k = 0; k < PIPES; k++) drive_pipe(k);
    end
  end

  task automatic track_core_reset();
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      fall_cycle = cycle;
      purge_pending = 1'b1;

      // Allow the requests accepted just before the fall to go missing
      for (int k = 0; k < PIPES; k++) begin
        foreach (outstanding[k][i]) begin
          if (outstanding[k][i].accepted >= cycle - DROP_BEFORE_FALL) begin
            outstanding[k][i].droppable = 1'b1;
          end
        end
      end
    end else if (rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      rise_cycle = cycle;
    end

    // Forget dropped requests once their headers can no longer appear
    if (purge_pending && cycle > fall_cycle + DROP_AFTER_FALL) begin
      purge_pending = 1'b0;
      for (int k = 0; k < PIPES; k++) begin
        while (outstanding[k].size() > 0 && outstanding[k][0].droppable) begin
          void'(outstanding[k].pop_front());
          headers_dropped++;
        end
      end
    end
  endtask

  function automatic bit header_matches(int k, expected_t entry);
    if (hdr_pkt_len[k] !== entry.pkt_len) return 1'b0;
    if (entry.hlen == UNKNOWN_RECORD) return 1'b1;
    return {1'b0, hdr_len[k]} === entry.hlen && hdr_data[k] === entry.hdr;
  endfunction

  task automatic check_pipe(int k);
    expected_t entry;
    longint latency;

    // Catch X on the controls. This can only fire in a four-state simulator, because Verilator is two-state.
    if ($isunknown({req_ready[k], hdr_valid[k]})) begin
      fail(line_number, $sformatf("pipe %0d: X on eg_req_ready or eg_hdr_valid", k));
    end

    // Check ready around core resets
    if (core_in_reset && cycle >= fall_cycle + READY_LOW_AFTER_FALL && req_ready[k]) begin
      fail(line_number, $sformatf("pipe %0d: eg_req_ready high %0d cycles into a core reset", k, cycle - fall_cycle));
    end
    if (!core_in_reset && cycle >= rise_cycle + READY_HIGH_AFTER_RISE && cycle <= rise_cycle + READY_HIGH_UNTIL
        && !req_ready[k]) begin
      fail(line_number, $sformatf("pipe %0d: eg_req_ready low %0d cycles after a core reset", k, cycle - rise_cycle));
    end

    if (!hdr_valid[k]) begin
      // Check that the header outputs hold
      if (header_seen[k] && (hdr_data[k] !== last_data[k] || hdr_len[k] !== last_len[k]
          || hdr_pkt_len[k] !== last_pkt_len[k])) begin
        fail(line_number, $sformatf("pipe %0d: header outputs changed while eg_hdr_valid low, len %0d -> %0d, %s",
                                    k, last_len[k], hdr_len[k], describe_difference(last_data[k], hdr_data[k])));
        last_data[k] = hdr_data[k];
        last_len[k] = hdr_len[k];
        last_pkt_len[k] = hdr_pkt_len[k];
      end
    end else begin
      header_seen[k] = 1'b1;
      last_data[k] = hdr_data[k];
      last_len[k] = hdr_len[k];
      last_pkt_len[k] = hdr_pkt_len[k];

      // Check the length and the zero tail
      if (hdr_len[k] > 64) begin
        fail(line_number, $sformatf("pipe %0d: eg_hdr_len %0d above 64", k, hdr_len[k]));
      end else if ((hdr_data[k] & tail_mask(hdr_len[k])) != '0) begin
        fail(line_number, $sformatf("pipe %0d: nonzero byte at or beyond eg_hdr_len %0d, %s",
                                    k, hdr_len[k], describe_difference('0, hdr_data[k] & tail_mask(hdr_len[k]))));
      end

      // Skip requests that the reset window let go missing
      while (outstanding[k].size() > 0 && outstanding[k][0].droppable && !header_matches(k, outstanding[k][0])) begin
        void'(outstanding[k].pop_front());
        headers_dropped++;
      end

      // Compare with the oldest outstanding request
      if (outstanding[k].size() == 0) begin
        fail(line_number, $sformatf("pipe %0d: header without an outstanding request, len %0d pkt_len %04h",
                                    k, hdr_len[k], hdr_pkt_len[k]));
      end else begin
        entry = outstanding[k].pop_front();
        headers_checked++;
        if (!entry.droppable) begin
          latency = cycle - entry.accepted;
          if (latency > max_latency) max_latency = latency;
          if (latency != LATENCY) begin
            fail(entry.line, $sformatf("pipe %0d: header latency expected %0d got %0d", k, LATENCY, latency));
          end
          if (hdr_pkt_len[k] !== entry.pkt_len) begin
            fail(entry.line, $sformatf("pipe %0d: pkt_len expected %04h got %04h", k, entry.pkt_len, hdr_pkt_len[k]));
          end
          if (entry.hlen != UNKNOWN_RECORD && {1'b0, hdr_len[k]} !== entry.hlen) begin
            fail(entry.line, $sformatf("pipe %0d: hdr_len expected %0d got %0d", k, entry.hlen, hdr_len[k]));
          end else if (entry.hlen != UNKNOWN_RECORD && hdr_data[k] !== entry.hdr) begin
            fail(entry.line, $sformatf("pipe %0d: hdr_data len %0d, %s", k, hdr_len[k],
                                       describe_difference(entry.hdr, hdr_data[k])));
          end
        end
      end
    end

    // Report a header that did not come exactly on time
    while (outstanding[k].size() > 0 && !outstanding[k][0].droppable
           && cycle - outstanding[k][0].accepted >= LATENCY) begin
      entry = outstanding[k].pop_front();
      fail(entry.line, $sformatf("pipe %0d: no header %0d cycles after acceptance in cycle %0d",
                                 k, cycle - entry.accepted, entry.accepted));
    end
  endtask

  task automatic drive_pipe(int k);
    request_t request;
    expected_t entry;

    // Count activity for the windows
    if (!req_valid[k]) begin
      idle_total[k]++;
    end else if (!req_ready[k]) begin
      stalled_total[k]++;
    end

    // Record an accepted request
    if (req_valid[k] && req_ready[k]) begin
      request = requests[k].pop_front();
      entry.hlen = request.hlen;
      entry.hdr = request.hdr;
      entry.pkt_len = request.pkt_len;
      entry.accepted = cycle;
      entry.line = request.line;
      entry.droppable = core_in_reset;
      outstanding[k].push_back(entry);
      accepted_total[k]++;
      presenting[k] = 1'b0;
      if (repeat_on[k]) requests[k].push_back(request);
    end

    // Present the next request at the pipe's duty
    if (!presenting[k] && requests[k].size() > 0 && (duty[k] >= 100 || $urandom_range(99) < duty[k])) begin
      request = requests[k][0];
      req_tid[k] <= request.tid;
      req_fields[k] <= request.fields;
      req_len[k] <= request.pkt_len;
      presenting[k] = 1'b1;
    end
    req_valid[k] <= presenting[k];
  endtask

  // APB protocol checks
  always @(posedge pclk) begin
    if (powered && !stopped) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail(line_number, "X on apb_pready or apb_pslverr");
      end
      if (apb_psel && apb_penable && apb_pslverr && !apb_pready) begin
        fail(line_number, "apb_pslverr high without apb_pready");
      end
      if (!presetn && apb_pready) begin
        fail(line_number, "apb_pready high during an APB reset");
      end
    end
  end

  // APB master
  //
  // The master samples at the pclk edge and drives a tenth of a period later. Driving from a
  // suspended process at the edge itself would race the design's flops in Verilator.
  logic apb_sampled_ready;
  logic apb_sampled_error;
  logic [31:0] apb_sampled_data;
  logic apb_sampled_presetn;
  logic apb_sampled_rst_n;
  real pclk_edge_time = 0.0;

  task automatic pclk_edge();
    @(posedge pclk);
    pclk_edge_time = $realtime;
    apb_sampled_ready = apb_pready;
    apb_sampled_error = apb_pslverr;
    apb_sampled_data = apb_prdata;
    apb_sampled_presetn = presetn;
    apb_sampled_rst_n = rst_n;
    #(pclk_ps * 0.1e-3);
    apb_aligned = 1'b1;
  endtask

  task automatic wait_clk();
    @(posedge clk);
    apb_aligned = 1'b0;
  endtask

  task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    if (!apb_aligned) pclk_edge();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              output logic [31:0] read_data, output logic slave_error);
    apb_setup(write, address, data, strobe);
    pclk_edge();
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    do pclk_edge(); while (apb_sampled_ready !== 1'b1);
    read_data = apb_sampled_data;
    slave_error = apb_sampled_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_in_access = 1'b0;
  endtask

  function automatic bit response_ok(logic slave_error, int expect_error);
    return expect_error == 2 || slave_error == (expect_error == 1);
  endfunction

  function automatic string response_name(logic slave_error);
    if (slave_error) return "with pslverr";
    return "OKAY";
  endfunction

  // Core reset, entered a fraction of a cycle after a clk edge
  task automatic core_reset(longint cycles);
    #(period_ns * 0.3) rst_n = 1'b0;
    repeat (int'(cycles)) @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
    apb_aligned = 1'b0;
  endtask

  // Case file parsing
  localparam longint NUMBER_LIMIT = 64'h7fff_ffff_ffff_ffff;

  function automatic void split(string text, ref string tokens [$]);
    int start = -1;
    tokens.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (start >= 0) tokens.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit parse_number(string token, bit decimal, output logic [511:0] value);
    value = '0;
    for (int i = 0; i < token.len(); i++) begin
      if (decimal && !(token[i] inside {["0":"9"]})) return 1'b0;
      if (!decimal && !(token[i] inside {["0":"9"], ["a":"f"], ["A":"F"]})) return 1'b0;
    end
    return decimal ? $sscanf(token, "%d", value) == 1 : $sscanf(token, "%h", value) == 1;
  endfunction

  function automatic bit parse_signed(string token, output longint number);
    logic [511:0] magnitude;
    bit negative = token.len() > 1 && token[0] == "-";
    bit good = parse_number(negative ? token.substr(1, token.len() - 1) : token, 1'b1, magnitude);
    good &= magnitude < 512'(NUMBER_LIMIT);
    number = negative ? -longint'(magnitude) : longint'(magnitude);
    return good;
  endfunction

  function automatic int field_count(byte operation, int given);
    case (operation)
      "W", "R", "P": return 4;
      "E": return 6;
      "G", "Q", "S": return 2;
      "D", "I", "C", "A", "U": return 1;
      "X", "Y": return 5;
      "T": return 9;
      "B": return 8;
      "V": return 4;
      "M": return given == 2 ? 2 : 10;
      "F": return 0;
      default: return -1;
    endcase
  endfunction

  task automatic play_case();
    int file;
    string text;
    file = $fopen({"tests/cases/", case_name, ".vec"}, "r");
    if (case_name == "" || file == 0) begin
      fail(0, $sformatf("cannot open case file tests/cases/%s.vec", case_name));
      return;
    end

    while (!finished && !stopped && $fgets(text, file) != 0) begin
      line_number++;

      // Strip the line end
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r")) begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() == 0) continue;

      // Echo the case's step comments as progress
      if (text[0] == "#") begin
        progress(text);
        continue;
      end
      run_line(text);
    end
    $fclose(file);
    if (!finished) fail(line_number, "case file ends without an F line");
  endtask

  task automatic run_line(string text);
    byte operation;
    string tokens [$];
    logic [511:0] value [10];
    longint number [10];
    logic [31:0] read_data;
    logic slave_error;
    request_t request;
    int window;
    longint offset_ps;
    bit good;

    // Split the line into numbers
    operation = text[0];
    split(text.len() > 2 && text[1] == " " ? text.substr(2, text.len() - 1) : "", tokens);
    good = text.len() == 1 || text[1] == " ";
    good &= tokens.size() == field_count(operation, tokens.size());
    foreach (value[i]) begin
      value[i] = '0;
      number[i] = 0;
    end
    for (int i = 0; i < tokens.size() && i < 10; i++) begin
      if (operation == "M" && i == 1) continue;
      if (operation == "T" && i inside {0, 1, 2, 4}) continue;
      if (operation == "B" && i == 2) continue;
      good &= parse_number(tokens[i], (operation == "G" && i == 1) || (operation == "T" && i == 3)
                                      || (operation == "B" && i inside {0, 1, 7}), value[i]);
      number[i] = value[i] > 512'(NUMBER_LIMIT) ? NUMBER_LIMIT : longint'(value[i]);
    end

    if (good) begin
      case (operation)
        "W", "R": begin
          good = number[3] <= 2;
          if (good) begin
            apb_transfer(operation == "W", value[0][11:0], value[1][31:0], value[2][3:0], read_data, slave_error);
            if (!response_ok(slave_error, int'(number[3]))) begin
              fail(line_number, $sformatf("%c %03h: pslverr expected %0d got %0d", operation, value[0][11:0],
                                          number[3], slave_error));
            end else if (operation == "R" && !slave_error && number[3] != 2
                         && (read_data & value[2][31:0]) !== (value[1][31:0] & value[2][31:0])) begin
              fail(line_number, $sformatf("R %03h: data expected %08h got %08h mask %08h", value[0][11:0],
                                          value[1][31:0], read_data, value[2][31:0]));
            end
          end
        end

        "P": poll(value[0][11:0], value[1][31:0], value[2][31:0], number[3]);

        "E": begin
          good = number[0] < longint'(PIPES) && number[1] < 512 && (number[4] <= 64 || number[4] == longint'(UNKNOWN_RECORD));
          if (good) begin
            request.tid = value[1][8:0];
            request.pkt_len = value[2][15:0];
            request.fields = value[3][127:0];
            request.hlen = value[4][7:0];
            request.hdr = value[5];
            request.line = line_number;
            requests[int'(number[0])].push_back(request);
          end
        end

        "G": begin
          good = number[0] < longint'(PIPES) && number[1] >= 1 && number[1] <= 100;
          if (good) duty[int'(number[0])] = int'(number[1]);
        end

        "Q": begin
          good = number[0] < longint'(PIPES) && number[1] <= 1;
          if (good) repeat_on[int'(number[0])] = number[1] == 1;
        end

        "D": drain(number[0]);

        "I": repeat (int'(number[0])) wait_clk();

        "C": begin
          progress($sformatf("core reset for %0d cycles", number[0]));
          wait_clk();
          core_reset(number[0]);
        end

        "A": begin
          progress($sformatf("APB reset for %0d pclk cycles", number[0]));
          if (!apb_aligned) pclk_edge();
          presetn = 1'b0;
          repeat (int'(number[0])) pclk_edge();
          presetn = 1'b1;
        end

        "S": begin
          good = number[0] < longint'(PIPES) && number[1] < 8;
          if (good) begin
            progress($sformatf("slice %0d gt_status forced to %0d", number[0], number[1]));
            request_force(int'(number[0]), value[1][2:0], 1'b1);
          end
        end

        "U": begin
          good = number[0] < longint'(PIPES);
          if (good) begin
            progress($sformatf("slice %0d gt_status released", number[0]));
            request_force(int'(number[0]), force_value, 1'b0);
          end
        end

        "X": begin
          progress($sformatf("write %03h cut by an APB reset after %0d pclk cycles", value[2][11:0], number[0]));
          interrupted_write(number[0], number[1], value[2][11:0], value[3][31:0], value[4][3:0]);
        end

        "Y": begin
          progress($sformatf("write %03h met by a core reset after %0d cycles", value[2][11:0], number[0]));
          fork
            apb_transfer(1'b1, value[2][11:0], value[3][31:0], value[4][3:0], read_data, slave_error);
            begin
              wait (apb_in_access);
              repeat (int'(number[0])) @(posedge clk);
              core_reset(number[1]);
            end
          join
          apb_aligned = 1'b0;
          if (slave_error !== 1'b1) begin
            fail(line_number, $sformatf("W %03h met by a core reset completed without pslverr", value[2][11:0]));
          end
        end

        "T": begin
          good = (tokens[0] == "apb" || tokens[0] == "core") && (tokens[1] == "setup" || tokens[1] == "ready")
                 && (tokens[4] == "R" || tokens[4] == "W");
          good &= parse_signed(tokens[2], offset_ps) && (tokens[1] == "setup" || offset_ps > 0) && number[3] > 0;
          good &= tokens[0] == "apb" ? number[8] == longint'(NOT_COMPLETED) : number[8] <= 2;
          if (good) begin
            timed_access(tokens[0] == "core", tokens[1] == "ready", offset_ps, number[3], tokens[4] == "W",
                         value[5][11:0], value[6][31:0], value[7][31:0], int'(number[8]));
          end
        end

        "B": begin
          good = (tokens[2] == "R" || tokens[2] == "W") && number[0] > 0 && number[1] > 0 && number[6] <= 1;
          good &= real'(number[0] + number[1]) < 0.95 * pclk_ps && real'(number[0]) > 0.15 * pclk_ps;
          if (good) begin
            pulse_access(number[0], number[1], tokens[2] == "W", value[3][11:0], value[4][31:0], value[5][3:0],
                         int'(number[6]), int'(number[7]));
          end
        end

        "V": begin
          if (!(timed_outcome inside {0, 1})) begin
            fail(line_number, $sformatf("V %03h: no timed access completed before it", value[0][11:0]));
          end else begin
            apb_transfer(1'b0, value[0][11:0], 32'h0, 4'h0, read_data, slave_error);
            outcome_read(value[0][11:0], timed_outcome == 0 ? value[1][31:0] : value[2][31:0], value[3][31:0],
                         read_data, slave_error);
          end
        end

        "M": begin
          window = tokens[1] == "rate" ? 0 : tokens[1] == "mixed" ? 1 : -1;
          good = window >= 0 && number[0] == (tokens.size() == 2 ? 1 : 0);
          if (good) begin
            @(negedge clk);
            apb_aligned = 1'b0;
            if (number[0] == 1) begin
              open_window(window);
            end else begin
              for (int k = 0; k < PIPES; k++) window_operations[k] = number[k + 2];
              close_window(window);
            end
          end
        end

        "F": begin
          finished = 1'b1;
          report_end();
        end

        default: good = 1'b0;
      endcase
    end

    if (!good) fail(line_number, $sformatf("cannot parse '%s'", text.len() > 60 ? text.substr(0, 59) : text));
  endtask

  task automatic poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, longint limit);
    logic [31:0] read_data = '0;
    logic slave_error = 1'b0;
    longint reads = 0;
    bit done = 1'b0;
    while (!done && reads < limit) begin
      apb_transfer(1'b0, address, 32'h0, 4'h0, read_data, slave_error);
      reads++;
      done = !slave_error && (read_data & mask) === value;
    end
    if (!done) begin
      fail(line_number, $sformatf("poll %03h: (data & %08h) never %08h in %0d reads, last %08h pslverr %0d",
                                  address, mask, value, reads, read_data, slave_error));
    end
  endtask

  // APB write cut off by an APB reset
  task automatic interrupted_write(longint delay, longint length, logic [11:0] address, logic [31:0] data,
                                   logic [3:0] strobe);
    apb_setup(1'b1, address, data, strobe);
    if (delay > 0) begin
      pclk_edge();
      apb_penable = 1'b1;
      repeat (int'(delay - 1)) begin
        pclk_edge();
        if (apb_psel && apb_sampled_ready) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
    end

    // Reset the slave and the master together, mid-cycle
    #(pclk_ps * 0.27e-3);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (int'(length)) pclk_edge();
    presetn = 1'b1;
  endtask

  // APB access met by a reset at a set time
  //
  // The reset falls offset_ps after the access's setup edge, or after the edge at which the slave
  // registers apb_pready high, and stays low for length_ps. An access cut by an APB reset is held
  // by the master until presetn rises, so that a response during the reset completes it.
  localparam int NOT_COMPLETED = 3;
  int timed_outcome = -1;

  task automatic timed_access(bit core, bit from_ready, longint offset_ps, longint length_ps, bit write,
                              logic [11:0] address, logic [31:0] data, logic [31:0] field, int expect_error);
    real period = pclk_ps * 1.0e-3;
    real offset = offset_ps * 1.0e-3;
    real setup_time;
    real fall_time = 0.0;
    int lead = 0;
    bit fallen = 1'b0;
    bit over = 1'b0;
    bit completed = 1'b0;
    bit low_at_edge;
    string when;
    string label = $sformatf("T %s %03h", write ? "W" : "R", address);
    string reset_name = core ? "rst_n" : "presetn";

    progress($sformatf("%s met by %s low for %0d ps from %0d ps after its %s edge", label, reset_name, length_ps,
                       offset_ps, from_ready ? "ready" : "setup"));
    timed_outcome = -1;

    // Leave whole idle cycles for a reset that falls ahead of the setup edge
    if (!apb_aligned) pclk_edge();
    if (!from_ready && offset_ps < 0) lead = int'($floor(-offset / period)) + 1;
    setup_time = pclk_edge_time + real'(lead + 1) * period;

    fork
      begin
        if (from_ready) begin
          @(posedge apb_pready);
          #(offset);
        end else begin
          #(setup_time + offset - $realtime);
        end
        fall_time = $realtime;
        fallen = 1'b1;
        if (core) rst_n = 1'b0;
        else presetn = 1'b0;
        #(length_ps * 1.0e-3);
        if (core) begin
          rst_n = 1'b1;
        end else begin
          // Withdraw the cut access as presetn rises, so that it cannot start again
          presetn = 1'b1;
          if (!completed) begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
          end
        end
        over = 1'b1;
      end

      begin
        repeat (lead) pclk_edge();
        apb_setup(write, address, data, field[3:0]);
        pclk_edge();
        apb_penable = 1'b1;
        apb_in_access = 1'b1;
        do begin
          pclk_edge();
          completed = apb_sampled_ready === 1'b1;
        end while (!completed && !(over && !core));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_in_access = 1'b0;
        low_at_edge = core ? !apb_sampled_rst_n : !apb_sampled_presetn;
        if (!fallen) begin
          when = $sformatf("before %s fell", reset_name);
        end else if (low_at_edge) begin
          when = $sformatf("at the pclk edge %0.3f ns after %s fell, with %s low", pclk_edge_time - fall_time,
                           reset_name, reset_name);
        end else begin
          when = $sformatf("at the pclk edge %0.3f ns after %s fell, with %s high again", pclk_edge_time - fall_time,
                           reset_name, reset_name);
        end

        // Check the response against the reset
        if (completed) begin
          timed_outcome = apb_sampled_error;
          if (!core) begin
            fail(line_number, $sformatf("%s: apb_pready high, completed %s %s", label,
                                        response_name(apb_sampled_error), when));
          end else if (!response_ok(apb_sampled_error, expect_error)) begin
            fail(line_number, $sformatf("%s: pslverr expected %0d got %0d, completed %s %s", label, expect_error,
                                        apb_sampled_error, response_name(apb_sampled_error), when));
          end else if (!write && !apb_sampled_error && expect_error != 2
                       && (apb_sampled_data & field) !== (data & field)) begin
            fail(line_number, $sformatf("%s: data expected %08h got %08h mask %08h", label, data, apb_sampled_data,
                                        field));
          end
        end else begin
          timed_outcome = NOT_COMPLETED;
        end
      end
    join
    apb_aligned = 1'b0;
    if (timed_outcome == NOT_COMPLETED) begin
      progress($sformatf("%s withdrawn at the end of the APB reset", label));
    end else begin
      progress($sformatf("%s completed %s", label, response_name(timed_outcome[0])));
    end
  endtask

  // Access begun as a short APB reset ends
  //
  // presetn falls offset_ps after a pclk edge and rises length_ps later, before the next edge, so no
  // pclk edge sees it low. As it rises the master begins the access, whose setup edge is the next edge,
  // and holds its access phase until apb_pready. The access must complete with the expected response
  // within max_wait wait states; a read's data is compared in full.
  task automatic pulse_access(longint offset_ps, longint length_ps, bit write, logic [11:0] address,
                              logic [31:0] data, logic [3:0] strobe, int expect_error, int max_wait);
    int waits = 0;
    string label = $sformatf("B %s %03h", write ? "W" : "R", address);

    progress($sformatf("%s begun as presetn rises, %0d ps after it fell %0d ps after a pclk edge", label, length_ps,
                       offset_ps));
    pclk_edge();
    #(pclk_edge_time + offset_ps * 1.0e-3 - $realtime);
    presetn = 1'b0;
    #(length_ps * 1.0e-3);
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    pclk_edge();
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    pclk_edge();
    while (apb_sampled_ready !== 1'b1 && waits <= max_wait + 8) begin
      waits++;
      pclk_edge();
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_in_access = 1'b0;
    if (apb_sampled_ready !== 1'b1) begin
      fail(line_number, $sformatf("%s: no apb_pready in %0d wait states", label, waits));
    end else if (waits > max_wait) begin
      fail(line_number, $sformatf("%s: %0d wait states, at most %0d expected", label, waits, max_wait));
    end else if (apb_sampled_error !== expect_error[0]) begin
      fail(line_number, $sformatf("%s: pslverr expected %0d got %0d", label, expect_error, apb_sampled_error));
    end else if (!write && apb_sampled_data !== data) begin
      fail(line_number, $sformatf("%s: data expected %08h got %08h", label, data, apb_sampled_data));
    end else begin
      progress($sformatf("%s completed %s after %0d wait states", label, response_name(apb_sampled_error), waits));
    end
  endtask

  // Read whose expected value follows the outcome of the last timed access
  task automatic outcome_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, logic [31:0] read_data,
                              logic slave_error);
    if (slave_error !== 1'b0) begin
      fail(line_number, $sformatf("V %03h: pslverr expected 0 got %0d", address, slave_error));
    end else if ((read_data & mask) !== (expected & mask)) begin
      fail(line_number, $sformatf("V %03h: data expected %08h got %08h mask %08h, after the timed access completed %s",
                                  address, expected, read_data, mask, response_name(timed_outcome[0])));
    end
  endtask

  // Slice answer faults
  //
  // No port sequence makes a slice answer with a status that its operation cannot return. S and U
  // lines only set these variables; a separate module, which the fault test compiles with the bench,
  // forces or releases the slice's gt_status and copies force_requests to force_answers. Without
  // that module no line is answered, and the case fails.
  int force_slice = 0;
  logic [2:0] force_value = '0;
  bit force_active = 1'b0;
  int force_requests = 0;
  int force_answers = 0;

  task automatic request_force(int index, logic [2:0] status, bit active);
    // Check that the previous line was answered
    if (force_answers != force_requests) begin
      fail(line_number, $sformatf("no force module answered the line before, %0d requests and %0d answers",
                                  force_requests, force_answers));
    end
    force_slice = index;
    force_value = status;
    force_active = active;
    force_requests++;
  endtask

  // Drain
  task automatic drain(longint limit);
    longint waited = 0;
    int left;
    forever begin
      left = 0;
      for (int k = 0; k < PIPES; k++) begin
        left += requests[k].size() + outstanding[k].size();
      end
      if (left == 0) break;
      if (waited >= limit) begin
        fail(line_number, $sformatf("drain: %0d requests or headers still open after %0d cycles", left, waited));
        break;
      end
      wait_clk();
      waited++;
    end
    progress($sformatf("drained after %0d cycles, %0d headers checked", waited, headers_checked));
  endtask

  // Measurement windows
  localparam string WINDOW_NAMES [2] = '{"rate", "mixed"};

  task automatic open_window(int window);
    if (window_open[window]) begin
      fail(line_number, $sformatf("window %s opened twice", WINDOW_NAMES[window]));
    end
    window_open[window] = 1'b1;
    window_start_cycle[window] = cycle;
    for (int k = 0; k < PIPES; k++) begin
      window_start_accepted[window][k] = accepted_total[k];
      window_start_stalled[window][k] = stalled_total[k];
      window_start_idle[window][k] = idle_total[k];
    end
    progress($sformatf("window %s open", WINDOW_NAMES[window]));
  endtask

  task automatic close_window(int window);
    longint cycles;
    longint idle;
    real rate;
    real lost;
    real worst;
    longint stalled;
    int worst_pipe = 0;
    string summary = "";
    bit measured = 1'b0;
    if (!window_open[window]) begin
      fail(line_number, $sformatf("window %s closed without being open", WINDOW_NAMES[window]));
      return;
    end
    window_open[window] = 1'b0;
    cycles = cycle - window_start_cycle[window];

    // Check that every pipe was kept busy
    for (int k = 0; k < PIPES; k++) begin
      idle = idle_total[k] - window_start_idle[window][k];
      if (idle != 0) begin
        fail(line_number, $sformatf("window %s: pipe %0d had no request in %0d of %0d cycles", WINDOW_NAMES[window],
                                    k, idle, cycles));
      end
    end

    if (cycles <= 0) begin
      fail(line_number, $sformatf("window %s is empty", WINDOW_NAMES[window]));
    end else if (window == 0) begin
      worst = 100.0;
      for (int k = 0; k < PIPES; k++) begin
        rate = 100.0 * real'(accepted_total[k] - window_start_accepted[window][k]) / real'(cycles);
        if (rate < worst) worst = rate;
      end
      if (rate_windows == 0 || worst < rate_min) rate_min = worst;
      rate_windows++;
      progress($sformatf("window rate closed after %0d cycles, worst pipe %0.2f%%", cycles, worst));
    end else begin
      worst = 0.0;
      for (int k = 0; k < PIPES; k++) begin
        stalled = stalled_total[k] - window_start_stalled[window][k];

        // Every port operation on the slice costs its busy pipe exactly one request slot
        if (stalled != window_operations[k]) begin
          fail(line_number, $sformatf("window mixed: pipe %0d lost %0d cycles for %0d port operations on its slice",
                                      k, stalled, window_operations[k]));
        end
        if (window_operations[k] != 0) begin
          lost = real'(stalled) / real'(window_operations[k]);
          if (!measured || lost > worst) begin
            worst = lost;
            worst_pipe = k;
          end
          measured = 1'b1;
        end
        summary = {summary, $sformatf(" %0d/%0d", stalled, window_operations[k])};
      end
      if (!measured) begin
        fail(line_number, "window mixed has no port operation on any slice");
      end else begin
        if (mixed_windows == 0 || worst > lost_max) lost_max = worst;
        mixed_windows++;
        progress($sformatf("window mixed closed after %0d cycles, stalled/operations per pipe%s, worst pipe %0d at %0.2f",
                           cycles, summary, worst_pipe, worst));
      end
    end
  endtask

  // End of case
  task automatic report_end();
    longint accepted = 0;
    for (int k = 0; k < PIPES; k++) accepted += accepted_total[k];
    progress($sformatf("end of case, %0d requests accepted, %0d headers checked, %0d dropped by resets", accepted,
                       headers_checked, headers_dropped));
    if (force_answers != force_requests) begin
      fail(line_number, $sformatf("no force module answered, %0d requests and %0d answers", force_requests,
                                  force_answers));
    end
    for (int window = 0; window < 2; window++) begin
      if (window_open[window]) fail(line_number, $sformatf("window %s never closed", WINDOW_NAMES[window]));
    end
    if (rate_windows > 0) $display("FIGURE header_rate_pct %0.2f", rate_min);
    if (max_latency >= 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
    end else begin
      $display("no header was timed, latency_cycles not reported");
    end
    if (mixed_windows > 0) $display("FIGURE lost_cycles_per_op %0.2f", lost_max);
  endtask

endmodule
