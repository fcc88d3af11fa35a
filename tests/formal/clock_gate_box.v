// Clock gate wrapper as a box

(* blackbox *)
module rbn_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);
endmodule
