// Final energy and cross term products

module rbn_products #(
    parameter KIN_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 stall,
    input  wire                 valid_in,
    input  wire                 rejected_in,
    input  wire [KIN_WIDTH-1:0] velocity,
    input  wire [KIN_WIDTH-1:0] ki,
    input  wire [15:0]          cosine,
    input  wire [15:0]          weight_in,
    output wire                 valid_out,
    output wire                 rejected_out,
    output wire [KIN_WIDTH-1:0] final_energy,
    output wire [KIN_WIDTH+2:0] cross_term,
    output wire [15:0]          weight_out,
    output wire                 busy
);

    localparam W = KIN_WIDTH;

    // Square the velocity and scale the incident velocity by it
    wire [2*W-1:0] square;
    wire [2*W-1:0] velocity_product;

    assign square = velocity * velocity;
    assign velocity_product = ki * velocity;

    wire         middle_valid;
    wire         middle_rejected;
    wire [W-1:0] middle_energy;
    wire [W-1:0] middle_velocity;
    wire [15:0]  middle_cosine;
    wire [15:0]  middle_weight;

    rbn_stage_register #(
        .WIDTH(2*W + 32)
    ) u_first (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(valid_in),
        .rejected_in(rejected_in),
        .data_in({square[2*W-1:W], velocity_product[2*W-1:W], cosine, weight_in}),
        .valid_out(middle_valid),
        .rejected_out(middle_rejected),
        .data_out({middle_energy, middle_velocity, middle_cosine, middle_weight})
    );

    // Multiply by cos 2-theta, the shift floors the signed product
    wire signed [W+16:0] cosine_product;
    wire signed [W+16:0] cosine_scaled;

    assign cosine_product = $signed({1'b0, middle_velocity}) * $signed(middle_cosine);
    assign cosine_scaled = cosine_product >>> 13;

    rbn_stage_register #(
        .WIDTH(2*W + 19)
    ) u_second (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(middle_valid),
        .rejected_in(middle_rejected),
        .data_in({middle_energy, cosine_scaled[W+2:0], middle_weight}),
        .valid_out(valid_out),
        .rejected_out(rejected_out),
        .data_out({final_energy, cross_term, weight_out})
    );

    assign busy = middle_valid | middle_rejected | valid_out | rejected_out;

endmodule
