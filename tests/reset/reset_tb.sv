// Four-state reset test of rwe_top

`timescale 1ns/1ps

module reset_tb;

  localparam int PIPES = 8;
  localparam int SCAN_BITS = 172;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [PIPES-1:0] req_ready, hdr_valid;
  logic apb_pready, apb_pslverr;
  logic [31:0] apb_prdata;
  logic [SCAN_BITS-1:0] scan_out;
  int unknown = 0;
  int checked = 0;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Engine with every input low
  rwe_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0),
    .apb_pwdata(32'd0), .apb_pstrb(4'd0), .apb_pprot(3'd0),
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

  initial begin
    $display("reset: both resets asserted with clocks running");
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    @(posedge pclk);
    presetn = 1'b1;
    $display("reset: both resets released");

    // Optional fault: an unknown ready register after reset
    if ($test$plusargs("fault")) begin
      force dut.u_slice3.eg_req_ready = 1'bx;
      $display("reset: fault, u_slice3 ready forced unknown");
    end

    // Every control output known, from the first core cycle after release
    repeat (400) begin
      @(negedge clk);
      check_controls($sformatf("at %0t", $time));
    end

    $display("reset: %0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown == 0)
      $display("reset: PASS");
    else
      $display("reset: FAIL");
    $finish;
  end

endmodule
