// Radix-4 restoring divider

module rbn_divider #(
    parameter KIN_WIDTH = 16,
    parameter PAYLOAD_WIDTH = 32
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     stall,
    input  wire                     valid_in,
    input  wire                     rejected_in,
    input  wire [15:0]              numerator,
    input  wire [23:0]              denominator,
    input  wire [PAYLOAD_WIDTH-1:0] payload_in,
    output wire                     valid_out,
    output wire                     rejected_out,
    output wire [KIN_WIDTH-1:0]     quotient,
    output wire [PAYLOAD_WIDTH-1:0] payload_out,
    output wire                     busy
);

    // An odd width takes one extra quotient bit and drops it at the end
    localparam STAGES = 9;
    localparam QUOTIENT_WIDTH = KIN_WIDTH + KIN_WIDTH % 2;
    localparam ACTIVE_STAGES = QUOTIENT_WIDTH / 2;

    wire [STAGES:0]                      valid_chain;
    wire [STAGES:0]                      rejected_chain;
    wire [24*(STAGES+1)-1:0]             remainder_chain;
    wire [24*(STAGES+1)-1:0]             divisor_chain;
    wire [QUOTIENT_WIDTH*(STAGES+1)-1:0] quotient_chain;
    wire [PAYLOAD_WIDTH*(STAGES+1)-1:0]  payload_chain;

    // Start from the numerator, which is below the divisor
    assign valid_chain[0] = valid_in;
    assign rejected_chain[0] = rejected_in;
    assign remainder_chain[23:0] = {8'd0, numerator};
    assign divisor_chain[23:0] = denominator;
    assign quotient_chain[QUOTIENT_WIDTH-1:0] = {QUOTIENT_WIDTH{1'b0}};
    assign payload_chain[PAYLOAD_WIDTH-1:0] = payload_in;

    genvar stage;

    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : gen_stage
            wire [23:0]                remainder;
            wire [23:0]                divisor;
            wire [QUOTIENT_WIDTH-1:0]  partial;
            wire [PAYLOAD_WIDTH-1:0]   payload;

            assign remainder = remainder_chain[24*stage +: 24];
            assign divisor = divisor_chain[24*stage +: 24];
            assign partial = quotient_chain[QUOTIENT_WIDTH*stage +: QUOTIENT_WIDTH];
            assign payload = payload_chain[PAYLOAD_WIDTH*stage +: PAYLOAD_WIDTH];

            if (stage < ACTIVE_STAGES) begin : gen_active
                wire [26:0] shifted;
                wire [26:0] difference1;
                wire [26:0] difference2;
                wire [26:0] difference3;
                reg  [1:0]  digit;
                reg  [23:0] remainder_next;

                // Try one, two and three divisors in parallel
                assign shifted = {1'b0, remainder, 2'b00};
                assign difference1 = shifted - {3'b000, divisor};
                assign difference2 = shifted - {2'b00, divisor, 1'b0};
                assign difference3 = shifted - {2'b00, divisor, 1'b0} - {3'b000, divisor};

                // Keep the largest multiple that fits
                always @(*) begin
                    if (!difference3[26]) begin
                        digit = 2'd3;
                        remainder_next = difference3[23:0];
                    end else if (!difference2[26]) begin
                        digit = 2'd2;
                        remainder_next = difference2[23:0];
                    end else if (!difference1[26]) begin
                        digit = 2'd1;
                        remainder_next = difference1[23:0];
                    end else begin
                        digit = 2'd0;
                        remainder_next = shifted[23:0];
                    end
                end

                rbn_stage_register #(
                    .WIDTH(48 + QUOTIENT_WIDTH + PAYLOAD_WIDTH)
                ) u_register (
                    .clk(clk),
                    .rst_n(rst_n),
                    .scan_en(scan_en),
                    .stall(stall),
                    .valid_in(valid_chain[stage]),
                    .rejected_in(rejected_chain[stage]),
                    .data_in({remainder_next, divisor, partial[QUOTIENT_WIDTH-3:0], digit, payload}),
                    .valid_out(valid_chain[stage+1]),
                    .rejected_out(rejected_chain[stage+1]),
                    .data_out({remainder_chain[24*(stage+1) +: 24],
                               divisor_chain[24*(stage+1) +: 24],
                               quotient_chain[QUOTIENT_WIDTH*(stage+1) +: QUOTIENT_WIDTH],
                               payload_chain[PAYLOAD_WIDTH*(stage+1) +: PAYLOAD_WIDTH]})
                );
            end else begin : gen_spare
                // Carry the finished quotient to keep the latency
                rbn_stage_register #(
                    .WIDTH(QUOTIENT_WIDTH + PAYLOAD_WIDTH)
                ) u_register (
                    .clk(clk),
                    .rst_n(rst_n),
                    .scan_en(scan_en),
                    .stall(stall),
                    .valid_in(valid_chain[stage]),
                    .rejected_in(rejected_chain[stage]),
                    .data_in({partial, payload}),
                    .valid_out(valid_chain[stage+1]),
                    .rejected_out(rejected_chain[stage+1]),
                    .data_out({quotient_chain[QUOTIENT_WIDTH*(stage+1) +: QUOTIENT_WIDTH],
                               payload_chain[PAYLOAD_WIDTH*(stage+1) +: PAYLOAD_WIDTH]})
                );

                assign remainder_chain[24*(stage+1) +: 24] = 24'd0;
                assign divisor_chain[24*(stage+1) +: 24] = 24'd0;
            end
        end
    endgenerate

    assign valid_out = valid_chain[STAGES];
    assign rejected_out = rejected_chain[STAGES];
    assign quotient = quotient_chain[QUOTIENT_WIDTH*STAGES + QUOTIENT_WIDTH - 1 -: KIN_WIDTH];
    assign payload_out = payload_chain[PAYLOAD_WIDTH*STAGES +: PAYLOAD_WIDTH];
    assign busy = |(valid_chain[STAGES:1] | rejected_chain[STAGES:1]);

endmodule
