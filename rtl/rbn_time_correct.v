// Flight time correction

module rbn_time_correct (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        stall,
    input  wire        valid_in,
    input  wire [23:0] tof,
    input  wire [63:0] entry,
    input  wire [23:0] tinc,
    output wire        valid_out,
    output wire        rejected_out,
    output wire [23:0] time_out,
    output wire [15:0] path_out,
    output wire [15:0] cosine_out,
    output wire [15:0] weight_out
);

    wire [15:0] path;
    wire [15:0] cosine;
    wire [15:0] weight;
    wire [15:0] offset;

    assign path = entry[15:0];
    assign cosine = entry[31:16];
    assign weight = entry[47:32];
    assign offset = entry[63:48];

    // Subtract the incident time and the pixel offset
    wire [25:0] corrected_time;

    assign corrected_time = {2'b00, tof} - {2'b00, tinc} - {10'd0, offset};

    // Reject unless the corrected time exceeds the flight path
    wire [25:0] margin;
    wire        reject;

    assign margin = {2'b00, tof} - {2'b00, tinc} - {10'd0, offset} - {10'd0, path} - 26'd1;
    assign reject = margin[25];

    rbn_stage_register #(
        .WIDTH(72)
    ) u_register (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(valid_in & ~reject),
        .rejected_in(valid_in & reject),
        .data_in({corrected_time[23:0], path, cosine, weight}),
        .valid_out(valid_out),
        .rejected_out(rejected_out),
        .data_out({time_out, path_out, cosine_out, weight_out})
    );

endmodule
