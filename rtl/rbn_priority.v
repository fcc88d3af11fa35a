// Bank conflict priority

module rbn_priority (
    input  wire clk,
    input  wire rst_n,
    input  wire clear,
    input  wire conflict,
    output reg  lane1_wins
);

    // Pass priority to the other lane after every conflict
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane1_wins <= 1'b0;
        end else if (clear) begin
            lane1_wins <= 1'b0;
        end else if (conflict) begin
            lane1_wins <= ~lane1_wins;
        end
    end

endmodule
