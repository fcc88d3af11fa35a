// Radix-4 square root

module rbn_sqrt #(
    parameter KIN_WIDTH = 16,
    parameter PAYLOAD_WIDTH = 33
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     stall,
    input  wire                     valid_in,
    input  wire                     rejected_in,
    input  wire [KIN_WIDTH+1:0]     square,
    input  wire [PAYLOAD_WIDTH-1:0] payload_in,
    output wire                     valid_out,
    output wire                     rejected_out,
    output wire [KIN_WIDTH-1:0]     root,
    output wire [PAYLOAD_WIDTH-1:0] payload_out,
    output wire                     busy
);

    // An odd width gets a leading zero pair so every stage takes four bits
    localparam STAGES = 9;
    localparam ROOT_WIDTH = KIN_WIDTH + KIN_WIDTH % 2;
    localparam ACTIVE_STAGES = ROOT_WIDTH / 2;
    localparam RADICAND_WIDTH = 2 * ROOT_WIDTH;
    localparam REMAINDER_WIDTH = ROOT_WIDTH + 2;
    localparam TRIAL_WIDTH = ROOT_WIDTH + 7;

    wire [STAGES:0]                       valid_chain;
    wire [STAGES:0]                       rejected_chain;
    wire [RADICAND_WIDTH*(STAGES+1)-1:0]  radicand_chain;
    wire [REMAINDER_WIDTH*(STAGES+1)-1:0] remainder_chain;
    wire [ROOT_WIDTH*(STAGES+1)-1:0]      root_chain;
    wire [PAYLOAD_WIDTH*(STAGES+1)-1:0]   payload_chain;

    // Scale the input by 2^(W-2) to form the radicand
    wire [2*KIN_WIDTH+1:0] scaled;

    assign scaled = {2'b00, square, {(KIN_WIDTH-2){1'b0}}};

    assign valid_chain[0] = valid_in;
    assign rejected_chain[0] = rejected_in;
    assign radicand_chain[RADICAND_WIDTH-1:0] = scaled[RADICAND_WIDTH-1:0];
    assign remainder_chain[REMAINDER_WIDTH-1:0] = {REMAINDER_WIDTH{1'b0}};
    assign root_chain[ROOT_WIDTH-1:0] = {ROOT_WIDTH{1'b0}};
    assign payload_chain[PAYLOAD_WIDTH-1:0] = payload_in;

    genvar stage;

    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : gen_stage
            wire [RADICAND_WIDTH-1:0]  radicand;
            wire [REMAINDER_WIDTH-1:0] remainder;
            wire [ROOT_WIDTH-1:0]      partial;
            wire [PAYLOAD_WIDTH-1:0]   payload;

            assign radicand = radicand_chain[RADICAND_WIDTH*stage +: RADICAND_WIDTH];
            assign remainder = remainder_chain[REMAINDER_WIDTH*stage +: REMAINDER_WIDTH];
            assign partial = root_chain[ROOT_WIDTH*stage +: ROOT_WIDTH];
            assign payload = payload_chain[PAYLOAD_WIDTH*stage +: PAYLOAD_WIDTH];

            if (stage < ACTIVE_STAGES) begin : gen_active
                wire [TRIAL_WIDTH-1:0] extended;
                wire [TRIAL_WIDTH-1:0] root_extended;
                wire [TRIAL_WIDTH-1:0] difference1;
                wire [TRIAL_WIDTH-1:0] difference2;
                wire [TRIAL_WIDTH-1:0] difference3;
                reg  [1:0]             digit;
                reg  [TRIAL_WIDTH-1:0] remainder_selected;

                // Bring down the next four radicand bits
                assign extended = {1'b0, remainder, radicand[RADICAND_WIDTH-1 -: 4]};
                assign root_extended = {7'd0, partial};

                // Try digits one, two and three in parallel against 8s + 1, 16s + 4 and 24s + 9
                assign difference1 = extended - {root_extended[TRIAL_WIDTH-4:0], 3'b001};
                assign difference2 = extended - {root_extended[TRIAL_WIDTH-5:0], 4'b0100};
                assign difference3 = extended - {root_extended[TRIAL_WIDTH-5:0], 4'b1001} - {root_extended[TRIAL_WIDTH-4:0], 3'b000};

                // Keep the largest digit that fits
                always @(*) begin
                    if (!difference3[TRIAL_WIDTH-1]) begin
                        digit = 2'd3;
                        remainder_selected = difference3;
                    end else if (!difference2[TRIAL_WIDTH-1]) begin
                        digit = 2'd2;
                        remainder_selected = difference2;
                    end else if (!difference1[TRIAL_WIDTH-1]) begin
                        digit = 2'd1;
                        remainder_selected = difference1;
                    end else begin
                        digit = 2'd0;
                        remainder_selected = extended;
                    end
                end

                // Cut the remainder to its bound of twice the root
                wire [REMAINDER_WIDTH-1:0] remainder_next;

                assign remainder_next = {{(REMAINDER_WIDTH-2*stage-3){1'b0}}, remainder_selected[2*stage+2:0]};

                rbn_stage_register #(
                    .WIDTH(RADICAND_WIDTH + REMAINDER_WIDTH + ROOT_WIDTH + PAYLOAD_WIDTH)
                ) u_register (
                    .clk(clk),
                    .rst_n(rst_n),
                    .scan_en(scan_en),
                    .stall(stall),
                    .valid_in(valid_chain[stage]),
                    .rejected_in(rejected_chain[stage]),
                    .data_in({radicand[RADICAND_WIDTH-5:0], 4'd0, remainder_next, partial[ROOT_WIDTH-3:0], digit, payload}),
                    .valid_out(valid_chain[stage+1]),
                    .rejected_out(rejected_chain[stage+1]),
                    .data_out({radicand_chain[RADICAND_WIDTH*(stage+1) +: RADICAND_WIDTH],
                               remainder_chain[REMAINDER_WIDTH*(stage+1) +: REMAINDER_WIDTH],
                               root_chain[ROOT_WIDTH*(stage+1) +: ROOT_WIDTH],
                               payload_chain[PAYLOAD_WIDTH*(stage+1) +: PAYLOAD_WIDTH]})
                );
            end else begin : gen_spare
                // Carry the finished root to keep the latency
                rbn_stage_register #(
                    .WIDTH(ROOT_WIDTH + PAYLOAD_WIDTH)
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
                    .data_out({root_chain[ROOT_WIDTH*(stage+1) +: ROOT_WIDTH],
                               payload_chain[PAYLOAD_WIDTH*(stage+1) +: PAYLOAD_WIDTH]})
                );

                assign radicand_chain[RADICAND_WIDTH*(stage+1) +: RADICAND_WIDTH] = {RADICAND_WIDTH{1'b0}};
                assign remainder_chain[REMAINDER_WIDTH*(stage+1) +: REMAINDER_WIDTH] = {REMAINDER_WIDTH{1'b0}};
            end
        end
    endgenerate

    assign valid_out = valid_chain[STAGES];
    assign rejected_out = rejected_chain[STAGES];
    assign root = root_chain[ROOT_WIDTH*STAGES +: KIN_WIDTH];
    assign payload_out = payload_chain[PAYLOAD_WIDTH*STAGES +: PAYLOAD_WIDTH];
    assign busy = |(valid_chain[STAGES:1] | rejected_chain[STAGES:1]);

endmodule
