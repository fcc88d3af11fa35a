// Event counters

module rbn_event_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        accepted0,
    input  wire        accepted1,
    input  wire        rejected0,
    input  wire        rejected1,
    input  wire        merged,
    input  wire        stalled,
    input  wire [7:0]  saturated,
    output reg  [31:0] accepted0_count,
    output reg  [31:0] accepted1_count,
    output reg  [31:0] rejected_count,
    output reg  [31:0] merged_count,
    output reg  [31:0] stalled_count,
    output reg  [31:0] saturated_count
);

    // Count the rejects of both lanes
    wire [1:0] rejected_sum;

    assign rejected_sum = {1'b0, rejected0} + {1'b0, rejected1};

    // Count the saturating bank updates
    wire [3:0] saturated_sum;

    assign saturated_sum = ({3'd0, saturated[0]} + {3'd0, saturated[1]}) + ({3'd0, saturated[2]} + {3'd0, saturated[3]}) + ({3'd0, saturated[4]} + {3'd0, saturated[5]}) + ({3'd0, saturated[6]} + {3'd0, saturated[7]});

    // Update the counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted0_count <= 32'd0;
            accepted1_count <= 32'd0;
            rejected_count <= 32'd0;
            merged_count <= 32'd0;
            stalled_count <= 32'd0;
            saturated_count <= 32'd0;
        end else if (clear) begin
            accepted0_count <= 32'd0;
            accepted1_count <= 32'd0;
            rejected_count <= 32'd0;
            merged_count <= 32'd0;
            stalled_count <= 32'd0;
            saturated_count <= 32'd0;
        end else begin
            accepted0_count <= accepted0_count + {31'd0, accepted0};
            accepted1_count <= accepted1_count + {31'd0, accepted1};
            rejected_count <= rejected_count + {30'd0, rejected_sum};
            merged_count <= merged_count + {31'd0, merged};
            stalled_count <= stalled_count + {31'd0, stalled};
            saturated_count <= saturated_count + {28'd0, saturated_sum};
        end
    end

endmodule
