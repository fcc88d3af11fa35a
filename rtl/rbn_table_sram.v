// Pixel table SRAM wrapper

module rbn_table_sram (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [63:0] write_data
);

    wire       enable;
    wire       read;
    wire [8:0] address;

    // Give a table write the port, it only comes while the lane is empty
    assign enable = read_enable | write_enable;
    assign read = read_enable & ~write_enable;
    assign address = write_enable ? write_address : read_address;

    // Single port, full bit mask, BIST off
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write_enable),
        .A_REN(read),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
