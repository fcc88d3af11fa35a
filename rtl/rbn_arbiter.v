// Bank arbiter and dispatch registers

module rbn_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         run_start,
    input  wire         bin_valid0,
    input  wire [11:0]  bin_number0,
    input  wire [15:0]  bin_weight0,
    input  wire         bin_valid1,
    input  wire [11:0]  bin_number1,
    input  wire [15:0]  bin_weight1,
    output wire         stall0,
    output wire         stall1,
    output wire         merged,
    output wire         stalled,
    output wire [7:0]   disp_valid,
    output wire [71:0]  disp_addr,
    output wire [127:0] disp_weight0,
    output wire [127:0] disp_weight1,
    output wire         busy
);

    // Split each bin into bank and word
    wire [2:0] bank0;
    wire [2:0] bank1;
    wire [8:0] address0;
    wire [8:0] address1;

    assign bank0 = bin_number0[7:5];
    assign bank1 = bin_number1[7:5];
    assign address0 = {bin_number0[11:8], bin_number0[4:0]};
    assign address1 = {bin_number1[11:8], bin_number1[4:0]};

    // Compare the lanes
    wire same_bank;
    wire same_address;
    wire conflict;

    assign same_bank = bin_valid0 & bin_valid1 & (bank0 == bank1);
    assign same_address = (address0 == address1);
    assign conflict = same_bank & ~same_address;
    assign merged = same_bank & same_address;
    assign stalled = conflict;

    // Stall the lane without priority
    wire lane1_wins;

    rbn_priority u_priority (
        .clk(clk),
        .rst_n(rst_n),
        .clear(run_start),
        .conflict(conflict),
        .lane1_wins(lane1_wins)
    );

    assign stall0 = conflict & lane1_wins;
    assign stall1 = conflict & ~lane1_wins;

    // Load one dispatch register per bank
    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_dispatch
            wire hit0;
            wire hit1;
            wire take0;
            wire take1;
            wire select0;
            wire gated_clk;
            reg valid;
            reg [8:0] address;
            reg [15:0] weight0;
            reg [15:0] weight1;

            assign hit0 = bin_valid0 & (bank0 == k);
            assign hit1 = bin_valid1 & (bank1 == k);

            // In a merge both lanes go, and in a conflict only the winner does.
            // The word select needs no address compare, because merged words are equal.
            assign take0 = hit0 & ~(hit1 & lane1_wins & ~same_address);
            assign take1 = hit1 & ~(hit0 & ~lane1_wins & ~same_address);
            assign select0 = hit0 & ~(hit1 & lane1_wins);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= hit0 | hit1;
                end
            end

            rbn_clock_gate u_gate (
                .clk(clk),
                .enable(hit0 | hit1),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                address <= select0 ? address0 : address1;
                weight0 <= take0 ? bin_weight0 : 16'd0;
                weight1 <= take1 ? bin_weight1 : 16'd0;
            end

            assign disp_valid[k] = valid;
            assign disp_addr[9*k+8:9*k] = address;
            assign disp_weight0[16*k+15:16*k] = weight0;
            assign disp_weight1[16*k+15:16*k] = weight1;
        end
    endgenerate

    assign busy = |disp_valid;

endmodule
