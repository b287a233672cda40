// State cut mapping

// Replace the flops
(* techmap_celltype = "$_DFF_P_ $_DFF_N_" *)
module map_flop (
  input  C,
  input  D,
  output Q
);
  state_cut_flop _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
endmodule

// Replace the flops with set and reset
(* techmap_celltype = "$_DFFSR_PPP_ $_DFFSR_PPN_ $_DFFSR_PNP_ $_DFFSR_PNN_ $_DFFSR_NPP_ $_DFFSR_NPN_ $_DFFSR_NNP_ $_DFFSR_NNN_" *)
module map_async_flop (
  input  C,
  input  S,
  input  R,
  input  D,
  output Q
);
  state_cut_async_flop _TECHMAP_REPLACE_ (.C(C), .S(S), .R(R), .D(D), .Q(Q));
endmodule

// Replace the latches
(* techmap_celltype = "$_DLATCH_P_ $_DLATCH_N_" *)
module map_latch (
  input  E,
  input  D,
  output Q
);
  state_cut_latch _TECHMAP_REPLACE_ (.E(E), .D(D), .Q(Q));
endmodule
