// Bin offset, scale and range check

module rbn_binning #(
    parameter KIN_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 stall,
    input  wire                 valid_in,
    input  wire                 rejected_in,
    input  wire [KIN_WIDTH:0]   energy_transfer,
    input  wire [KIN_WIDTH-1:0] momentum,
    input  wire [15:0]          weight_in,
    input  wire [KIN_WIDTH:0]   e_offset,
    input  wire [15:0]          e_scale,
    input  wire [KIN_WIDTH-1:0] q_offset,
    input  wire [15:0]          q_scale,
    output wire                 bin_valid,
    output wire                 rejected,
    output wire [11:0]          bin_number,
    output wire [15:0]          bin_weight,
    output wire                 busy
);

    localparam W = KIN_WIDTH;

    // Remove the offsets
    wire [W+1:0] energy_offset;
    wire [W:0]   momentum_offset;
    wire         below;

    assign energy_offset = {energy_transfer[W], energy_transfer} - {e_offset[W], e_offset};
    assign momentum_offset = {1'b0, momentum} - {1'b0, q_offset};
    assign below = energy_offset[W+1] | momentum_offset[W];

    wire         offset_valid;
    wire         offset_rejected;
    wire [W:0]   energy;
    wire [W-1:0] momentum_shifted;
    wire [15:0]  offset_weight;

    rbn_stage_register #(
        .WIDTH(2*W + 17)
    ) u_offset (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(valid_in & ~below),
        .rejected_in(rejected_in | (valid_in & below)),
        .data_in({energy_offset[W:0], momentum_offset[W-1:0], weight_in}),
        .valid_out(offset_valid),
        .rejected_out(offset_rejected),
        .data_out({energy, momentum_shifted, offset_weight})
    );

    // Scale both values to bins
    wire [W+16:0] energy_product;
    wire [W+15:0] momentum_product;
    wire          above;

    assign energy_product = energy * e_scale;
    assign momentum_product = momentum_shifted * q_scale;

    // Reject energy bins above 127 and momentum bins above 31
    assign above = (|energy_product[W+16:23]) | (|momentum_product[W+15:21]);

    rbn_stage_register #(
        .WIDTH(28)
    ) u_output (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(offset_valid & ~above),
        .rejected_in(offset_rejected | (offset_valid & above)),
        .data_in({energy_product[22:16], momentum_product[20:16], offset_weight}),
        .valid_out(bin_valid),
        .rejected_out(rejected),
        .data_out({bin_number, bin_weight})
    );

    assign busy = offset_valid | offset_rejected | bin_valid | rejected;

endmodule
