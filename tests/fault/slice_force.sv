// Slice answer force for the fault test

`timescale 1ns/1ps

module slice_force;

  // Read the status to force instead of the case's, for the run that must fail
  int override = -1;
  initial begin
    if (!$value$plusargs("force_status=%d", override)) override = -1;
    if (override >= 0) $display("slice force: every forced status replaced by %0d", override);
  end

  // Force or release the selected slice on each request of the bench
  always @(rwe_top_tb.force_requests) begin
    if (rwe_top_tb.force_active) begin
      apply_force(rwe_top_tb.force_slice);
    end else begin
      apply_release(rwe_top_tb.force_slice);
    end
    rwe_top_tb.force_answers = rwe_top_tb.force_requests;
  end

  // The forced value follows this variable until the release
  logic [2:0] forced_status = '0;

  task automatic apply_force(int index);
    forced_status = override >= 0 ? 3'(override) : rwe_top_tb.force_value;
    case (index)
      0: force rwe_top_tb.dut.u_slice0.gt_status = forced_status;
      1: force rwe_top_tb.dut.u_slice1.gt_status = forced_status;
      2: force rwe_top_tb.dut.u_slice2.gt_status = forced_status;
      3: force rwe_top_tb.dut.u_slice3.gt_status = forced_status;
      4: force rwe_top_tb.dut.u_slice4.gt_status = forced_status;
      5: force rwe_top_tb.dut.u_slice5.gt_status = forced_status;
      6: force rwe_top_tb.dut.u_slice6.gt_status = forced_status;
      default: force rwe_top_tb.dut.u_slice7.gt_status = forced_status;
    endcase
  endtask

  // A released port keeps the forced value until the slice's next answer
  task automatic apply_release(int index);
    case (index)
      0: release rwe_top_tb.dut.u_slice0.gt_status;
      1: release rwe_top_tb.dut.u_slice1.gt_status;
      2: release rwe_top_tb.dut.u_slice2.gt_status;
      3: release rwe_top_tb.dut.u_slice3.gt_status;
      4: release rwe_top_tb.dut.u_slice4.gt_status;
      5: release rwe_top_tb.dut.u_slice5.gt_status;
      6: release rwe_top_tb.dut.u_slice6.gt_status;
      default: release rwe_top_tb.dut.u_slice7.gt_status;
    endcase
  endtask

endmodule
