// Lane pipeline stage register

module rbn_stage_register #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             stall,
    input  wire             valid_in,
    input  wire             rejected_in,
    input  wire [WIDTH-1:0] data_in,
    output reg              valid_out,
    output reg              rejected_out,
    output reg  [WIDTH-1:0] data_out
);

    wire advance;
    wire gated_clk;

    // Load while an event enters or leaves, hold on stall
    assign advance = ~stall & (valid_in | rejected_in | valid_out | rejected_out);

    rbn_clock_gate u_clock_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // Track the event and its reject flag
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_out <= 1'b0;
            rejected_out <= 1'b0;
        end else begin
            valid_out <= valid_in;
            rejected_out <= rejected_in;
        end
    end

    // Carry the data without reset
    always @(posedge gated_clk) begin
        data_out <= data_in;
    end

endmodule
