// Energy transfer and squared momentum transfer

module rbn_energy_q #(
    parameter KIN_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 stall,
    input  wire                 valid_in,
    input  wire                 rejected_in,
    input  wire [KIN_WIDTH-1:0] final_energy,
    input  wire [KIN_WIDTH+2:0] cross_term,
    input  wire [15:0]          weight_in,
    input  wire [KIN_WIDTH-1:0] ei,
    output wire                 valid_out,
    output wire                 rejected_out,
    output wire [KIN_WIDTH:0]   energy_transfer,
    output wire [KIN_WIDTH+1:0] q_squared,
    output wire [15:0]          weight_out
);

    localparam W = KIN_WIDTH;

    // Subtract the final energy from the incident energy
    wire [W:0] difference;

    assign difference = {1'b0, ei} - {1'b0, final_energy};

    // Sum both energies less the cross term
    wire [W+3:0] sum;

    assign sum = {3'b000, ei} + {3'b000, final_energy} - {cross_term[W+2], cross_term};

    // Clamp to the square root range
    reg [W+1:0] clamped;

    always @(*) begin
        if (sum[W+3]) begin
            clamped = {(W+2){1'b0}};
        end else if (sum[W+2]) begin
            clamped = {(W+2){1'b1}};
        end else begin
            clamped = sum[W+1:0];
        end
    end

    rbn_stage_register #(
        .WIDTH(2*W + 19)
    ) u_register (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(valid_in),
        .rejected_in(rejected_in),
        .data_in({difference, clamped, weight_in}),
        .valid_out(valid_out),
        .rejected_out(rejected_out),
        .data_out({energy_transfer, q_squared, weight_out})
    );

endmodule
