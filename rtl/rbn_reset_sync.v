// Reset synchronizer

module rbn_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    // Assertion and release both pass through the two stages, so the domain
    // sees either change only at a clk edge. stage1 can go metastable, so no
    // scan chain may end on it.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= reset_in_n;
        stage2 <= stage1;
    end

    assign reset_out_n = stage2;

endmodule
