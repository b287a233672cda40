// State cut points

// Stand in for one stored bit
// expose -evert turns each of these into a free input for Q and compared outputs for the other pins.
(* blackbox *)
module state_cut_flop (
  input  C,
  input  D,
  output Q
);
endmodule

(* blackbox *)
module state_cut_async_flop (
  input  C,
  input  S,
  input  R,
  input  D,
  output Q
);
endmodule

(* blackbox *)
module state_cut_latch (
  input  E,
  input  D,
  output Q
);
endmodule
