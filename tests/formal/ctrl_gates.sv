// Register file gates against the control phase

// A gate's clock output here is high in a cycle whose closing clk edge it
// passes, so the properties speak of the edges that each gate lets through.
module rbn_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    assign gated_clk = enable | test_enable;

endmodule

module ctrl_gates (
    input wire clk,
    input wire rst_n,
    input wire ctrl_rst_n,
    input wire settings_write,
    input wire table_write,
    input wire read_take
);

    wire ctrl_clk;
    wire ctrl_clk_settings;
    wire ctrl_clk_table;
    wire ctrl_clk_read;
    wire ctrl_phase;
    wire core_reset_n;
    wire ctrl_reset_n;

    rbn_clock_reset u_clock_reset (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_rst_n(ctrl_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .settings_write(settings_write),
        .table_write(table_write),
        .read_take(read_take),
        .ctrl_clk(ctrl_clk),
        .ctrl_clk_settings(ctrl_clk_settings),
        .ctrl_clk_table(ctrl_clk_table),
        .ctrl_clk_read(ctrl_clk_read),
        .ctrl_phase(ctrl_phase),
        .core_reset_n(core_reset_n),
        .ctrl_reset_n(ctrl_reset_n)
    );

    reg started = 1'b0;
    reg passed = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
        passed <= ctrl_clk;
    end

    // Pass a register file group only where ctrl_clk passes
    always @(*) begin
        assert (!ctrl_clk_settings || ctrl_clk);
        assert (!ctrl_clk_table || ctrl_clk);
        assert (!ctrl_clk_read || ctrl_clk);
    end

    // Pass no edge right after a ctrl_clk edge
    always @(posedge clk) begin
        if (started && passed) begin
            assert (!ctrl_clk);
        end
    end

endmodule
