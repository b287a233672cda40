// Four-state reset test of rwe_top
//
// 1. Both resets asserted with clocks running, then released: every control output is known from the first core
//    cycle after the release to the end of the test, and STATUS reads ready and core_reset set.
// 2. Reset release through the synchronizers, at power-up and after two later core resets. eg_req_ready rises at
//    the fourth clk edge after rst_n rises: the core reset synchronizer's two stages, the slice column register and
//    the slice's ready register. An access whose setup edge is the third pclk edge after rst_n rises completes with
//    PSLVERR, and one whose setup edge is the fourth completes OKAY: the pclk reset synchronizer's two stages and
//    the slave's two core_up stages. A simulation without delays always takes a release at the first edge after
//    it, so these figures are exact here; the interface's limits allow for a synchronizer that takes it an edge
//    late.
// 3. A command open when a core reset comes, and within that reset an APB reset that no pclk edge sees low: both
//    resets are asserted together, so STATUS ends with core_reset set and abandoned clear. The same sequence
//    without the APB reset ends with abandoned set, which shows that the command was open.

`timescale 1ns/1ps

module reset_tb;

  localparam int PIPES = 8;
  localparam int SCAN_BITS = 172;
  localparam int READY_EDGE = 4;
  localparam logic [11:0] REG_CMD = 12'h040;
  localparam logic [11:0] REG_STATUS = 12'h044;
  // CMD word: probe reference (op 5) of ID 0
  localparam logic [31:0] PROBE_COMMAND = 32'h0000_0005;
  // STATUS after a core reset, the slices initialised: ready and core_reset
  localparam logic [31:0] STATUS_RESET = 32'h0000_0102;
  // The same with a command abandoned: code 13, core_reset and abandoned
  localparam logic [31:0] STATUS_ABANDONED = 32'h0000_03d2;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [PIPES-1:0] req_ready, hdr_valid;
  logic apb_pready, apb_pslverr;
  logic [31:0] apb_prdata;
  logic [SCAN_BITS-1:0] scan_out;
  bit released = 1'b0;
  int unknown = 0;
  int checked = 0;
  int errors = 0;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Engine with every egress and scan input low
  rwe_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(4'hf), .apb_pprot(3'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .eg0_req_valid(1'b0), .eg0_req_ready(req_ready[0]), .eg0_req_tid(9'd0), .eg0_req_fields(128'd0),
    .eg0_req_len(16'd0), .eg0_hdr_valid(hdr_valid[0]), .eg0_hdr_data(), .eg0_hdr_len(), .eg0_hdr_pkt_len(),
    .eg1_req_valid(1'b0), .eg1_req_ready(req_ready[1]), .eg1_req_tid(9'd0), .eg1_req_fields(128'd0),
    .eg1_req_len(16'd0), .eg1_hdr_valid(hdr_valid[1]), .eg1_hdr_data(), .eg1_hdr_len(), .eg1_hdr_pkt_len(),
    .eg2_req_valid(1'b0), .eg2_req_ready(req_ready[2]), .eg2_req_tid(9'd0), .eg2_req_fields(128'd0),
    .eg2_req_len(16'd0), .eg2_hdr_valid(hdr_valid[2]), .eg2_hdr_data(), .eg2_hdr_len(), .eg2_hdr_pkt_len(),
    .eg3_req_valid(1'b0), .eg3_req_ready(req_ready[3]), .eg3_req_tid(9'd0), .eg3_req_fields(128'd0),
    .eg3_req_len(16'd0), .eg3_hdr_valid(hdr_valid[3]), .eg3_hdr_data(), .eg3_hdr_len(), .eg3_hdr_pkt_len(),
    .eg4_req_valid(1'b0), .eg4_req_ready(req_ready[4]), .eg4_req_tid(9'd0), .eg4_req_fields(128'd0),
    .eg4_req_len(16'd0), .eg4_hdr_valid(hdr_valid[4]), .eg4_hdr_data(), .eg4_hdr_len(), .eg4_hdr_pkt_len(),
    .eg5_req_valid(1'b0), .eg5_req_ready(req_ready[5]), .eg5_req_tid(9'd0), .eg5_req_fields(128'd0),
    .eg5_req_len(16'd0), .eg5_hdr_valid(hdr_valid[5]), .eg5_hdr_data(), .eg5_hdr_len(), .eg5_hdr_pkt_len(),
    .eg6_req_valid(1'b0), .eg6_req_ready(req_ready[6]), .eg6_req_tid(9'd0), .eg6_req_fields(128'd0),
    .eg6_req_len(16'd0), .eg6_hdr_valid(hdr_valid[6]), .eg6_hdr_data(), .eg6_hdr_len(), .eg6_hdr_pkt_len(),
    .eg7_req_valid(1'b0), .eg7_req_ready(req_ready[7]), .eg7_req_tid(9'd0), .eg7_req_fields(128'd0),
    .eg7_req_len(16'd0), .eg7_hdr_valid(hdr_valid[7]), .eg7_hdr_data(), .eg7_hdr_len(), .eg7_hdr_pkt_len(),
    .scan_en(1'b0), .scan_in({SCAN_BITS{1'b0}}), .scan_out(scan_out)
  );

  task automatic error(input string message);
    errors++;
    $display("reset: ERROR %s", message);
  endtask

  // Control outputs, one bit each
  function automatic logic known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic check_controls(input string when);
    for (int k = 0; k < PIPES; k++) begin
      if (!known(req_ready[k]) || !known(hdr_valid[k])) begin
        unknown++;
        if (unknown <= 10)
          $display("reset: pipe %0d ready %b valid %b unknown %s", k, req_ready[k], hdr_valid[k], when);
      end
    end
    if (!known(apb_pready) || !known(apb_pslverr)) begin
      unknown++;
      if (unknown <= 10)
        $display("reset: APB pready %b pslverr %b unknown %s", apb_pready, apb_pslverr, when);
    end
    checked++;
  endtask

  // Every control output known, from the first core cycle after the power-up release to the end
  always @(negedge clk) begin
    if (released) check_controls($sformatf("at %0t", $time));
  end

  // Core reset, from a fraction of a cycle after a clk edge
  task automatic core_reset_assert();
    @(posedge clk);
    #0.3 rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #0.3 rst_n = 1'b1;
  endtask

  // The clk edge after rst_n rises at which each eg_req_ready is first high; called as rst_n rises
  task automatic check_ready_edge(input string label);
    int first_edge[PIPES];
    for (int k = 0; k < PIPES; k++) first_edge[k] = 0;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge clk);
      #0.1;
      for (int k = 0; k < PIPES; k++) begin
        if (first_edge[k] == 0 && req_ready[k] === 1'b1) first_edge[k] = edge_number;
      end
    end
    for (int k = 0; k < PIPES; k++) begin
      if (first_edge[k] != READY_EDGE)
        error($sformatf("%s: pipe %0d eg_req_ready first high at clk edge %0d after rst_n rose, expected %0d",
                        label, k, first_edge[k], READY_EDGE));
    end
  endtask

  // APB access; the next pclk edge is its setup edge. The response is sampled between edges, where
  // apb_pready and apb_pslverr are steady.
  task automatic apb_access(input string label, input bit write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data, output logic slave_error);
    bit answered = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    read_data = 'x;
    slave_error = 1'bx;
    for (int wait_states = 0; wait_states <= 20 && !answered; wait_states++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        answered = 1'b1;
        read_data = apb_prdata;
        slave_error = apb_pslverr;
      end
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!answered) error($sformatf("%s: no response in 20 wait states", label));
  endtask

  task automatic expect_status(input string label, input logic [31:0] expected);
    logic [31:0] data;
    logic slave_error;
    apb_access(label, 1'b0, REG_STATUS, 32'h0, data, slave_error);
    if (slave_error !== 1'b0 || data !== expected)
      error($sformatf("%s: STATUS %h pslverr %b, expected %h OKAY", label, data, slave_error, expected));
    else
      $display("reset: %s: STATUS %h", label, data);
  endtask

  task automatic open_command(input string label);
    logic [31:0] data;
    logic slave_error;
    apb_access(label, 1'b1, REG_CMD, PROBE_COMMAND, data, slave_error);
    if (slave_error !== 1'b0) error($sformatf("%s: CMD write pslverr %b, expected OKAY", label, slave_error));
  endtask

  // Core reset with an access whose setup edge is the given pclk edge after rst_n rises
  task automatic core_reset_access(input string label, input int setup_edge, input bit expect_error);
    logic [31:0] data;
    logic slave_error;
    string got, expected;
    core_reset_assert();
    repeat (40) @(posedge clk);
    core_reset_release();
    fork
      check_ready_edge(label);
      begin
        repeat (setup_edge - 1) @(posedge pclk);
        #1 apb_access(label, 1'b0, REG_STATUS, 32'h0, data, slave_error);
        got = slave_error === 1'b0 ? "OKAY" : slave_error === 1'b1 ? "PSLVERR" : "with pslverr unknown";
        expected = expect_error ? "PSLVERR" : "OKAY";
        if (got != expected)
          error($sformatf("%s: access with setup edge at pclk edge %0d after rst_n rose completed %s, expected %s",
                          label, setup_edge, got, expected));
      end
    join
  endtask

  initial begin
    $display("reset: both resets asserted with clocks running");
    repeat (40) @(posedge clk);
    #0.3 rst_n = 1'b1;
    released = 1'b1;
    fork
      check_ready_edge("power-up");
      begin
        @(posedge pclk);
        #1 presetn = 1'b1;
        $display("reset: both resets released");

        // Optional fault: an unknown ready register after reset
        if ($test$plusargs("fault")) begin
          force dut.u_slice3.eg_req_ready = 1'bx;
          $display("reset: fault, u_slice3 ready forced unknown");
        end
      end
    join

    // The slices initialise within 135 cycles
    repeat (200) @(posedge clk);
    @(posedge pclk);
    #1 expect_status("power-up", STATUS_RESET);

    $display("reset: core resets with an access at the third and fourth pclk edge after the release");
    core_reset_access("core reset 1", 3, 1'b1);
    repeat (200) @(posedge clk);
    core_reset_access("core reset 2", 4, 1'b0);
    repeat (200) @(posedge clk);

    $display("reset: command open, core reset with an APB reset that no pclk edge sees");
    @(posedge pclk);
    #1 open_command("command before core reset 3");
    repeat (100) @(posedge clk);
    core_reset_assert();
    repeat (40) @(posedge clk);
    @(posedge pclk);
    #1 presetn = 1'b0;
    #2 presetn = 1'b1;
    repeat (40) @(posedge clk);
    core_reset_release();
    repeat (200) @(posedge clk);
    @(posedge pclk);
    #1 expect_status("short APB reset within core reset 3", STATUS_RESET);

    $display("reset: command open, core reset alone");
    @(posedge pclk);
    #1 open_command("command before core reset 4");
    repeat (100) @(posedge clk);
    core_reset_assert();
    repeat (80) @(posedge clk);
    core_reset_release();
    repeat (200) @(posedge clk);
    @(posedge pclk);
    #1 expect_status("core reset 4 alone", STATUS_ABANDONED);

    $display("reset: %0d cycles checked, %0d with an unknown control output, %0d errors", checked, unknown, errors);
    if (unknown == 0 && errors == 0 && checked > 0)
      $display("reset: PASS");
    else
      $display("reset: FAIL");
    $finish;
  end

endmodule
