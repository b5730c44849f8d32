// Flop mapping for Yosys: every plain flop becomes its scan twin, with SE and SI tied low until the floorplan hook
// connects them. ASAP7's flops have only QN, so each map adds a fine-grained inverter that ABC then folds into the logic.

module $_DFF_P_ (input D, input C, output Q);
  wire QN;
  SDFHx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
  \$_NOT_ inverter (.A(QN), .Y(Q));
endmodule

module $_DFF_N_ (input D, input C, output Q);
  wire QN;
  SDFLx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
  \$_NOT_ inverter (.A(QN), .Y(Q));
endmodule

// Asynchronous reset and set stay plain, since no scan flop has them. Only the reset synchronizers use these.
module $_DFF_PN0_ (input D, input C, input R, output Q);
  wire QN;
  DFFASRHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESETN(R), .SETN(1'b1), .QN(QN));
  \$_NOT_ inverter (.A(QN), .Y(Q));
endmodule

module $_DFF_PN1_ (input D, input C, input R, output Q);
  wire QN;
  DFFASRHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESETN(1'b1), .SETN(R), .QN(QN));
  \$_NOT_ inverter (.A(QN), .Y(Q));
endmodule
