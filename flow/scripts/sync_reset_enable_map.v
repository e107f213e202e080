// ============================================================================
// sync_reset_enable_map.v : reset-over-enable flip-flops as enable-over-reset
// ============================================================================
//
// Yosys techmap file, read by synth.tcl when CLOCK_GATE_SYNC_RESET = 1.
// A $_SDFFE_ cell takes its reset whatever its enable, and the clockgate
// pass leaves it ungated. Each one becomes the $_SDFFCE_ cell whose enable
// also holds while the reset is asserted, which has the same next state:
// with the reset asserted the enable holds and the reset value is loaded,
// else the enable is the old one. clockgate then gates it on that enable.
// The enable is built from gate cells ($_ORNOT_ is A | ~B), as the pass
// runs after the coarse cells are mapped. The flip-flop keeps its name
// (_TECHMAP_REPLACE_).

module \$_SDFFE_PN0P_ (input C, R, E, D, output Q);
  wire enable;
  \$_ORNOT_ enable_gate (.A(E), .B(R), .Y(enable));
  \$_SDFFCE_PN0P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(enable), .D(D), .Q(Q));
endmodule

module \$_SDFFE_PN1P_ (input C, R, E, D, output Q);
  wire enable;
  \$_ORNOT_ enable_gate (.A(E), .B(R), .Y(enable));
  \$_SDFFCE_PN1P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(enable), .D(D), .Q(Q));
endmodule

module \$_SDFFE_PP0P_ (input C, R, E, D, output Q);
  wire enable;
  \$_OR_ enable_gate (.A(E), .B(R), .Y(enable));
  \$_SDFFCE_PP0P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(enable), .D(D), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input C, R, E, D, output Q);
  wire enable;
  \$_OR_ enable_gate (.A(E), .B(R), .Y(enable));
  \$_SDFFCE_PP1P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(enable), .D(D), .Q(Q));
endmodule
