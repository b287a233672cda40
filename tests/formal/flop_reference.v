// Flop reference models

// Check the scan flop
// QN takes the inverted SI while SE is high and the inverted D otherwise.
module scan_flop_reference (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);
  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

// Check the flop with set and reset
// The kit names the pins from the stored QN: SETN low clears QN, RESETN low sets it, and SETN wins when both are low.
module async_flop_reference (
  input      CLK,
  input      D,
  input      SETN,
  input      RESETN,
  output reg QN
);
  always @(posedge CLK, negedge SETN, negedge RESETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
endmodule

// Check the plain flop
module flop_reference (
  input      CLK,
  input      D,
  output reg QN
);
  always @(posedge CLK)
    QN <= !D;
endmodule
