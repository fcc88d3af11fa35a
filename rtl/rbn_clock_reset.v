// Control clock and resets

module rbn_clock_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire ctrl_rst_n,
    input  wire test_mode,
    output wire ctrl_clk,
    output wire ctrl_phase,
    output wire core_reset_n,
    output wire ctrl_reset_n
);

    // Synchronize both reset pins on clk
    wire core_synced_n;
    wire ctrl_synced_n;

    rbn_reset_sync u_core_sync (
        .clk(clk),
        .reset_in_n(rst_n),
        .reset_out_n(core_synced_n)
    );

    rbn_reset_sync u_ctrl_sync (
        .clk(clk),
        .reset_in_n(ctrl_rst_n),
        .reset_out_n(ctrl_synced_n)
    );

    // Stop the divider only while both domains are in reset
    // The hold is registered, so the restart phase is fixed: ctrl_phase is
    // first high in the third clk cycle after the overlap of the two resets.
    reg divider_hold;
    reg divider;

    always @(posedge clk) begin
        divider_hold <= ~core_synced_n & ~ctrl_synced_n;
    end

    always @(posedge clk) begin
        if (divider_hold) begin
            divider <= 1'b0;
        end else begin
            divider <= ~divider;
        end
    end

    assign ctrl_phase = divider;

    // Gate every second clk pulse
    rbn_clock_gate u_ctrl_gate (
        .clk(clk),
        .enable(divider),
        .test_enable(test_mode),
        .gated_clk(ctrl_clk)
    );

    // Hold the control reset for two ctrl_clk edges after the clock runs
    // again, then release it at the clk edge between two ctrl_clk edges so
    // that recovery and removal both get a full clk period.
    reg [1:0] ctrl_edges;
    reg ctrl_release;

    always @(posedge clk) begin
        if (!ctrl_synced_n) begin
            ctrl_edges <= 2'b00;
        end else if (divider) begin
            ctrl_edges <= {ctrl_edges[0], 1'b1};
        end
    end

    always @(posedge clk) begin
        if (!ctrl_synced_n) begin
            ctrl_release <= 1'b0;
        end else if (!divider) begin
            ctrl_release <= ctrl_edges[1];
        end
    end

    // Bypass the synchronizers in shift mode
    assign core_reset_n = test_mode ? rst_n : core_synced_n;
    assign ctrl_reset_n = test_mode ? ctrl_rst_n : ctrl_release;

endmodule
