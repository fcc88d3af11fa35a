// Bank accumulator

module rbn_bank #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        disp_valid,
    input  wire [8:0]  disp_addr,
    input  wire [15:0] disp_weight0,
    input  wire [15:0] disp_weight1,
    input  wire        ro_read,
    input  wire [8:0]  ro_read_addr,
    input  wire        ro_clear,
    input  wire [8:0]  ro_clear_addr,
    output wire [31:0] ro_data,
    output reg         saturated,
    output wire        busy
);

    reg        stage1_valid;
    reg [8:0]  stage1_address;
    reg [15:0] stage1_weight0;
    reg [15:0] stage1_weight1;
    reg        stage2_valid;
    reg [8:0]  stage2_address;
    reg [16:0] stage2_weight_sum;
    reg        forward_result;
    reg        forward_delayed1;
    reg        forward_delayed2;
    reg        forward_none;
    reg        read_done;
    reg [31:0] read_data;
    reg        result_valid;
    reg [8:0]  result_address;
    reg [31:0] result_data;
    reg        delayed1_valid;
    reg [8:0]  delayed1_address;
    reg [31:0] delayed1_data;
    reg [31:0] delayed2_data;

    // Drive the read port
    // An update three cycles behind another to the same word would read on the
    // edge that writes it, which the macro does not handle. That read is skipped
    // and the second delayed copy of the result supplies the base.
    wire write_hazard;
    wire read_enable;
    wire [8:0] read_address;
    wire [31:0] sram_read_data;

    assign write_hazard = result_valid & (disp_addr == result_address);
    assign read_enable = (disp_valid & ~write_hazard) | ro_read;
    assign read_address = ro_read ? ro_read_addr : disp_addr;

    // Drive the write port
    // Readout and clear reach only idle banks, so they share both ports with
    // the updates without arbitration.
    wire write_enable;
    wire [8:0] write_address;
    wire [31:0] write_data;

    assign write_enable = result_valid | ro_clear;
    assign write_address = ro_clear ? ro_clear_addr : result_address;
    assign write_data = result_data & {32{~ro_clear}};

    rbn_bank_sram u_sram (
        .clk(clk),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(sram_read_data),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data)
    );

    // Advance the valid bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            read_done <= 1'b0;
            result_valid <= 1'b0;
            delayed1_valid <= 1'b0;
        end else begin
            stage1_valid <= disp_valid;
            stage2_valid <= stage1_valid;
            read_done <= read_enable;
            result_valid <= stage2_valid;
            delayed1_valid <= result_valid;
        end
    end

    // Hold the update alongside the read
    wire stage1_clk;

    rbn_clock_gate u_gate_stage1 (
        .clk(clk),
        .enable(disp_valid),
        .test_enable(scan_en),
        .gated_clk(stage1_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_address <= disp_addr;
        stage1_weight0 <= disp_weight0;
        stage1_weight1 <= disp_weight1;
    end

    // Compare with the updates ahead, one stage before the add
    // Each compare looks at the register that becomes the compared copy when
    // this update reaches the add.
    wire match_result;
    wire match_delayed1;
    wire match_delayed2;

    assign match_result = stage2_valid & (stage1_address == stage2_address);
    assign match_delayed1 = result_valid & (stage1_address == result_address);
    assign match_delayed2 = delayed1_valid & (stage1_address == delayed1_address);

    // Pick the newest match
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_result <= 1'b0;
            forward_delayed1 <= 1'b0;
            forward_delayed2 <= 1'b0;
            forward_none <= 1'b1;
        end else begin
            forward_result <= match_result;
            forward_delayed1 <= ~match_result & match_delayed1;
            forward_delayed2 <= ~match_result & ~match_delayed1 & match_delayed2;
            forward_none <= ~match_result & ~match_delayed1 & ~match_delayed2;
        end
    end

    // Add the two weights a stage early so the loop needs a two-input add
    wire stage2_clk;

    rbn_clock_gate u_gate_stage2 (
        .clk(clk),
        .enable(stage1_valid),
        .test_enable(scan_en),
        .gated_clk(stage2_clk)
    );

    always @(posedge stage2_clk) begin
        stage2_address <= stage1_address;
        stage2_weight_sum <= stage1_weight0 + stage1_weight1;
    end

    // Register the read data at the macro
    wire read_data_clk;

    rbn_clock_gate u_gate_read_data (
        .clk(clk),
        .enable(read_done),
        .test_enable(scan_en),
        .gated_clk(read_data_clk)
    );

    always @(posedge read_data_clk) begin
        read_data <= sram_read_data;
    end

    assign ro_data = read_data;

    // Forward, add and saturate
    wire [31:0] base;
    wire [32:0] sum;
    wire [31:0] result_next;

    assign base = ({32{forward_result}} & result_data) | ({32{forward_delayed1}} & delayed1_data) | ({32{forward_delayed2}} & delayed2_data) | ({32{forward_none}} & read_data);
    assign sum = {1'b0, base} + {16'd0, stage2_weight_sum};
    assign result_next = sum[31:0] | {32{sum[32]}};

    // Load the result
    wire result_clk;

    rbn_clock_gate u_gate_result (
        .clk(clk),
        .enable(stage2_valid),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk) begin
        result_address <= stage2_address;
        result_data <= result_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else begin
            saturated <= stage2_valid & sum[32];
        end
    end

    // Keep two delayed copies of the result
    wire delayed1_clk;
    wire delayed2_clk;

    rbn_clock_gate u_gate_delayed1 (
        .clk(clk),
        .enable(result_valid),
        .test_enable(scan_en),
        .gated_clk(delayed1_clk)
    );

    rbn_clock_gate u_gate_delayed2 (
        .clk(clk),
        .enable(delayed1_valid),
        .test_enable(scan_en),
        .gated_clk(delayed2_clk)
    );

    always @(posedge delayed1_clk) begin
        delayed1_address <= result_address;
        delayed1_data <= result_data;
    end

    always @(posedge delayed2_clk) begin
        delayed2_data <= delayed1_data;
    end

    assign busy = stage1_valid | stage2_valid | result_valid;

    // Check the read and write ports never meet on one word
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(read_enable && write_enable && read_address == write_address));
        end
    end

endmodule
