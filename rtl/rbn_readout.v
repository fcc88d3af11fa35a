// Map readout and clear engine

module rbn_readout (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start_readout,
    input  wire         start_clear,
    output reg          readout_done,
    output reg          clear_done,
    output reg          active,
    output reg  [7:0]   ro_read,
    output reg  [8:0]   ro_read_addr,
    output reg  [7:0]   ro_clear,
    output reg  [8:0]   ro_clear_addr,
    input  wire [255:0] ro_data,
    output wire         rdo_valid,
    output wire [31:0]  rdo_data,
    output wire         rdo_last,
    input  wire         rdo_ready
);

    // Four words cover the three in flight behind the output register, so the
    // stream keeps one word a cycle while rdo_ready stays high
    localparam DEPTH = 4;

    reg         reading;
    reg         clearing;
    reg         clear_final;
    reg [11:0]  bin;
    reg [8:0]   clear_word;
    reg [2:0]   pending;
    reg         issue_last;
    reg [2:0]   issue_bank;
    reg         stage2_valid;
    reg         stage2_last;
    reg [2:0]   stage2_bank;
    reg         stage3_valid;
    reg         stage3_last;
    reg [7:0]   stage3_select;
    reg [DEPTH-1:0] buffer_valid;
    reg [DEPTH-1:0] buffer_last;
    reg [32*DEPTH-1:0] buffer_data;
    wire [DEPTH-1:0] shifted_valid;
    wire [DEPTH-1:0] shifted_last;
    wire [32*DEPTH-1:0] shifted_data;
    wire [32*DEPTH-1:0] buffer_next;
    wire [DEPTH-1:0] fill;
    wire buffer_clk;

    wire pop;
    wire issue;
    wire start_read_pass;
    wire start_clear_pass;

    assign start_read_pass = start_readout & ~active;
    assign start_clear_pass = start_clear & ~start_readout & ~active;

    // Issue a read only while the buffer has room for every word in flight
    assign pop = buffer_valid[0] & rdo_ready;
    assign issue = reading & ((pending < DEPTH) | pop);

    // Step through a readout or clear pass
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            reading <= 1'b0;
            clearing <= 1'b0;
            clear_final <= 1'b0;
            readout_done <= 1'b0;
            clear_done <= 1'b0;
            bin <= 12'd0;
            clear_word <= 9'd0;
        end else begin
            readout_done <= pop & buffer_last[0];
            clear_done <= clear_final;
            clear_final <= clearing & (clear_word == 9'd511);
            if (start_read_pass) begin
                active <= 1'b1;
                reading <= 1'b1;
                bin <= 12'd0;
            end else if (start_clear_pass) begin
                active <= 1'b1;
                clearing <= 1'b1;
                clear_word <= 9'd0;
            end else if ((pop & buffer_last[0]) | clear_final) begin
                active <= 1'b0;
            end
            if (issue) begin
                bin <= bin + 12'd1;
                if (bin == 12'd4095) begin
                    reading <= 1'b0;
                end
            end
            if (clearing) begin
                clear_word <= clear_word + 9'd1;
                if (clear_word == 9'd511) begin
                    clearing <= 1'b0;
                end
            end
        end
    end

    // Count words issued and not yet taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 3'd0;
        end else begin
            pending <= pending + {2'd0, issue} - {2'd0, pop};
        end
    end

    // Read the bin, then clear it one cycle later through the write port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_read <= 8'd0;
            ro_read_addr <= 9'd0;
            ro_clear <= 8'd0;
            ro_clear_addr <= 9'd0;
            issue_last <= 1'b0;
            issue_bank <= 3'd0;
        end else begin
            ro_read <= {8{issue}} & (8'd1 << bin[7:5]);
            if (issue) begin
                ro_read_addr <= {bin[11:8], bin[4:0]};
                issue_last <= (bin == 12'd4095);
                issue_bank <= bin[7:5];
            end
            if (clearing) begin
                ro_clear <= 8'hff;
                ro_clear_addr <= clear_word;
            end else begin
                ro_clear <= ro_read;
                ro_clear_addr <= ro_read_addr;
            end
        end
    end

    // Follow each read to its bank's data register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_last <= 1'b0;
            stage2_bank <= 3'd0;
            stage3_valid <= 1'b0;
            stage3_last <= 1'b0;
            stage3_select <= 8'd0;
        end else begin
            stage2_valid <= |ro_read;
            stage2_last <= issue_last;
            stage2_bank <= issue_bank;
            stage3_valid <= stage2_valid;
            stage3_last <= stage2_last;
            stage3_select <= 8'd1 << stage2_bank;
        end
    end

    // Select the bank
    reg [31:0] landing_data;
    integer k;

    always @(*) begin
        landing_data = 32'd0;
        for (k = 0; k < 8; k = k + 1) begin
            landing_data = landing_data | ({32{stage3_select[k]}} & ro_data[32*k +: 32]);
        end
    end

    // Buffer the stream
    // The first entry drives the port. Every entry takes the next one on a pop,
    // and the landing word fills the first free entry.
    assign shifted_valid = pop ? {1'b0, buffer_valid[DEPTH-1:1]} : buffer_valid;
    assign shifted_last = pop ? {1'b0, buffer_last[DEPTH-1:1]} : buffer_last;
    assign shifted_data = pop ? {32'd0, buffer_data[32*DEPTH-1:32]} : buffer_data;
    assign fill = {DEPTH{stage3_valid}} & ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= {DEPTH{1'b0}};
            buffer_last <= {DEPTH{1'b0}};
        end else begin
            buffer_valid <= shifted_valid | fill;
            buffer_last <= (shifted_last & ~fill) | ({DEPTH{stage3_last}} & fill);
        end
    end

    rbn_clock_gate u_gate_buffer (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gated_clk(buffer_clk)
    );

    genvar n;

    generate
        for (n = 0; n < DEPTH; n = n + 1) begin : gen_buffer
            assign buffer_next[32*n+31:32*n] = fill[n] ? landing_data : shifted_data[32*n+31:32*n];
        end
    endgenerate

    always @(posedge buffer_clk) begin
        buffer_data <= buffer_next;
    end

    assign rdo_valid = buffer_valid[0];
    assign rdo_data = buffer_data[31:0];
    assign rdo_last = buffer_last[0];

endmodule
