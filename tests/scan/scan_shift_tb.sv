// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int EXTRA_SHIFTS = 64;
  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  // Both clocks run in phase at the shift period
`ifdef TOP_LEVEL
  rwe_top dut (
    .clk     (clk),
    .pclk    (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`else
  rwe_slice dut (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  int chain_port[$];
  int chain_length[$];
  string chain_clock[$];
  int failures = 0;

  // Pseudo-random shift data, a different stream on every port
  function automatic logic pattern(int port, int cycle);
    logic [31:0] value;
    value = (cycle * 32'h9E3779B1) ^ ((port + 1) * 32'h85EBCA6B);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value[0];
  endfunction

  // Read the chain list
  task automatic read_chains(input string path);
    int file;
    string line, clock, first, last;
    int port, length;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish(0);
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %s %d %s %s", port, clock, length, first, last) != 5) begin
        $display("FAIL: bad chain line: %s", line);
        $finish(0);
      end
      if (port < 0 || port >= PORTS || length < 1) begin
        $display("FAIL: chain on port %0d with %0d flops is out of range", port, length);
        $finish(0);
      end
      chain_port.push_back(port);
      chain_length.push_back(length);
      chain_clock.push_back(clock);
    end
    $fclose(file);
  endtask

`ifdef TOP_LEVEL
  // Check that a slice's chain ports reach the top ports unchanged
  `define CHECK_SLICE(block, first_port) \
    if (block.scan_in !== scan_in[first_port +: SLICE_CHAINS]) begin \
      $display("scan: slice scan_in from port %0d is %b, expected %b", first_port, block.scan_in, \
               scan_in[first_port +: SLICE_CHAINS]); \
      wiring_errors++; \
    end \
    if (scan_out[first_port +: SLICE_CHAINS] !== block.scan_drive) begin \
      $display("scan: scan_out[%0d +: %0d] is %b, the slice drives %b", first_port, SLICE_CHAINS, \
               scan_out[first_port +: SLICE_CHAINS], block.scan_drive); \
      wiring_errors++; \
    end

  localparam int SLICE_CHAINS = 20;

  task automatic check_slice_ports();
    int wiring_errors = 0;
    for (int trial = 0; trial < 16; trial++) begin
      for (int port = 0; port < 8 * SLICE_CHAINS; port++) begin
        scan_in[port] = pattern(port, 100000 + trial);
      end
      dut.u_slice0.scan_drive = $urandom;
      dut.u_slice1.scan_drive = $urandom;
      dut.u_slice2.scan_drive = $urandom;
      dut.u_slice3.scan_drive = $urandom;
      dut.u_slice4.scan_drive = $urandom;
      dut.u_slice5.scan_drive = $urandom;
      dut.u_slice6.scan_drive = $urandom;
      dut.u_slice7.scan_drive = $urandom;
      #1;
      `CHECK_SLICE(dut.u_slice0, 0)
      `CHECK_SLICE(dut.u_slice1, 20)
      `CHECK_SLICE(dut.u_slice2, 40)
      `CHECK_SLICE(dut.u_slice3, 60)
      `CHECK_SLICE(dut.u_slice4, 80)
      `CHECK_SLICE(dut.u_slice5, 100)
      `CHECK_SLICE(dut.u_slice6, 120)
      `CHECK_SLICE(dut.u_slice7, 140)
    end
    if (wiring_errors == 0) begin
      $display("scan: slice chain ports 0 to %0d wired straight to the slices", 8 * SLICE_CHAINS - 1);
    end else begin
      $display("scan: slice chain ports miswired, %0d mismatches", wiring_errors);
      failures += wiring_errors;
    end
  endtask
`endif

  initial begin
    string path;
    int longest, cycles, sent, checked;
    logic expected;
    int errors[$];
    int first_error[$];

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains=FILE");
      $finish(0);
    end
    read_chains(path);
    if (chain_port.size() == 0) begin
      $display("FAIL: no chains listed in %s", path);
      $finish(0);
    end

`ifdef TOP_LEVEL
    check_slice_ports();
`endif

    // Shift pseudo-random data through every chain at once
    // After N rising edges a chain of L flops shows the bit sent N-L edges ago at scan_out, inverted when L is
    // odd because every flop drives SI of the next from its QN.
    longest = 0;
    foreach (chain_port[c]) begin
      longest = (chain_length[c] > longest) ? chain_length[c] : longest;
      errors.push_back(0);
      first_error.push_back(-1);
    end
    cycles = longest + EXTRA_SHIFTS;
    $display("scan: shifting %0d chains for %0d cycles at %0.1f ns", chain_port.size(), cycles, SHIFT_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (chain_port[c]) begin
        scan_in[chain_port[c]] = pattern(chain_port[c], cycle);
      end
      #(SHIFT_PERIOD / 2) clk = 1'b1;
      #(SHIFT_PERIOD / 2) clk = 1'b0;
      foreach (chain_port[c]) begin
        sent = cycle + 1 - chain_length[c];
        if (sent >= 0) begin
          expected = pattern(chain_port[c], sent) ^ (chain_length[c] % 2 == 1);
          if (scan_out[chain_port[c]] !== expected) begin
            if (errors[c] == 0) first_error[c] = cycle + 1;
            errors[c]++;
          end
        end
      end
    end

    // Report every chain
    foreach (chain_port[c]) begin
      checked = cycles + 1 - chain_length[c];
      if (errors[c] == 0) begin
        $display("scan: chain %0d of %0d passed, scan_out[%0d], %s, %0d flops, %0d bits checked", c + 1,
                 chain_port.size(), chain_port[c], chain_clock[c], chain_length[c], checked);
      end else begin
        $display("scan: chain %0d of %0d FAILED, scan_out[%0d], %s, %0d flops, %0d of %0d bits wrong from edge %0d",
                 c + 1, chain_port.size(), chain_port[c], chain_clock[c], chain_length[c], errors[c], checked,
                 first_error[c]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d scan checks failed", failures);
    end
    $finish(0);
  end

endmodule
