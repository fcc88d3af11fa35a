// nemours_rbn event rebinning engine

module nemours_rbn #(
    parameter KIN_WIDTH = 14
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ctrl_rst_n,
    output wire        ctrl_phase,
    input  wire        evt0_valid,
    output wire        evt0_ready,
    input  wire [8:0]  evt0_pixel,
    input  wire [23:0] evt0_tof,
    input  wire        evt1_valid,
    output wire        evt1_ready,
    input  wire [8:0]  evt1_pixel,
    input  wire [23:0] evt1_tof,
    output wire        rdo_valid,
    input  wire        rdo_ready,
    output wire [31:0] rdo_data,
    output wire        rdo_last,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        irq,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Clocks and resets
    wire ctrl_clk;
    wire core_reset_n;
    wire ctrl_reset_n;

    rbn_clock_reset u_clock_reset (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_rst_n(ctrl_rst_n),
        .test_mode(test_mode),
        .ctrl_clk(ctrl_clk),
        .ctrl_phase(ctrl_phase),
        .core_reset_n(core_reset_n),
        .ctrl_reset_n(ctrl_reset_n)
    );

    // Control registers
    wire [23:0]          tinc_register;
    wire [KIN_WIDTH-1:0] ei_register;
    wire [KIN_WIDTH-1:0] ki_register;
    wire [KIN_WIDTH:0]   e_offset_register;
    wire [15:0]          e_scale_register;
    wire [KIN_WIDTH-1:0] q_offset_register;
    wire [15:0]          q_scale_register;
    wire [8:0]           table_addr_register;
    wire [63:0]          table_data_register;
    wire                 command_request;
    wire [2:0]           command_code;
    wire                 command_acknowledge;
    wire                 command_refused;
    wire [2:0]           core_state;
    wire                 core_busy;
    wire [31:0]          accepted0_count;
    wire [31:0]          accepted1_count;
    wire [31:0]          rejected_count;
    wire [31:0]          merged_count;
    wire [31:0]          stalled_count;
    wire [31:0]          saturated_count;
    wire [2:0]           done_event;
    wire [2:0]           done_seen;

    rbn_regfile #(
        .KIN_WIDTH(KIN_WIDTH)
    ) u_regfile (
        .ctrl_clk(ctrl_clk),
        .ctrl_reset_n(ctrl_reset_n),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .irq(irq),
        .tinc(tinc_register),
        .ei(ei_register),
        .ki(ki_register),
        .e_offset(e_offset_register),
        .e_scale(e_scale_register),
        .q_offset(q_offset_register),
        .q_scale(q_scale_register),
        .table_addr(table_addr_register),
        .table_data(table_data_register),
        .command_request(command_request),
        .command_code(command_code),
        .command_acknowledge(command_acknowledge),
        .command_refused(command_refused),
        .core_reset_active(~core_reset_n),
        .core_state(core_state),
        .core_busy(core_busy),
        .accepted0_count(accepted0_count),
        .accepted1_count(accepted1_count),
        .rejected_count(rejected_count),
        .merged_count(merged_count),
        .stalled_count(stalled_count),
        .saturated_count(saturated_count),
        .done_event(done_event),
        .done_seen(done_seen)
    );

    // Run control
    wire [23:0]          tinc;
    wire [KIN_WIDTH-1:0] ei;
    wire [KIN_WIDTH-1:0] ki;
    wire [KIN_WIDTH:0]   e_offset;
    wire [15:0]          e_scale;
    wire [KIN_WIDTH-1:0] q_offset;
    wire [15:0]          q_scale;
    wire                 accept_enable;
    wire                 run_start;
    wire                 stalled;
    wire                 table_we;
    wire [8:0]           table_addr;
    wire [63:0]          table_wdata;
    wire                 start_readout;
    wire                 start_clear;
    wire                 readout_done;
    wire                 clear_done;

    rbn_run_control #(
        .KIN_WIDTH(KIN_WIDTH)
    ) u_run_control (
        .clk(clk),
        .rst_n(core_reset_n),
        .ctrl_phase(ctrl_phase),
        .ctrl_reset_n(ctrl_reset_n),
        .command_request(command_request),
        .command_code(command_code),
        .command_acknowledge(command_acknowledge),
        .command_refused(command_refused),
        .tinc_register(tinc_register),
        .ei_register(ei_register),
        .ki_register(ki_register),
        .e_offset_register(e_offset_register),
        .e_scale_register(e_scale_register),
        .q_offset_register(q_offset_register),
        .q_scale_register(q_scale_register),
        .table_addr_register(table_addr_register),
        .table_data_register(table_data_register),
        .tinc(tinc),
        .ei(ei),
        .ki(ki),
        .e_offset(e_offset),
        .e_scale(e_scale),
        .q_offset(q_offset),
        .q_scale(q_scale),
        .accept_enable(accept_enable),
        .run_start(run_start),
        .stalled(stalled),
        .table_we(table_we),
        .table_addr(table_addr),
        .table_wdata(table_wdata),
        .start_readout(start_readout),
        .start_clear(start_clear),
        .readout_done(readout_done),
        .clear_done(clear_done),
        .state(core_state),
        .done_event(done_event),
        .done_seen(done_seen)
    );

    // Event lanes
    wire        stall0;
    wire        stall1;
    wire        bin_valid0;
    wire        bin_valid1;
    wire [11:0] bin_number0;
    wire [11:0] bin_number1;
    wire [15:0] bin_weight0;
    wire [15:0] bin_weight1;
    wire        accepted0;
    wire        accepted1;
    wire        rejected0;
    wire        rejected1;
    wire        lane0_busy;
    wire        lane1_busy;

    rbn_lane #(
        .KIN_WIDTH(KIN_WIDTH)
    ) u_lane0 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .evt_valid(evt0_valid),
        .evt_ready(evt0_ready),
        .evt_pixel(evt0_pixel),
        .evt_tof(evt0_tof),
        .accept_en(accept_enable),
        .tinc(tinc),
        .ei(ei),
        .ki(ki),
        .e_offset(e_offset),
        .e_scale(e_scale),
        .q_offset(q_offset),
        .q_scale(q_scale),
        .table_we(table_we),
        .table_addr(table_addr),
        .table_wdata(table_wdata),
        .stall(stall0),
        .bin_valid(bin_valid0),
        .bin_number(bin_number0),
        .bin_weight(bin_weight0),
        .accepted(accepted0),
        .rejected(rejected0),
        .busy(lane0_busy)
    );

    rbn_lane #(
        .KIN_WIDTH(KIN_WIDTH)
    ) u_lane1 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .evt_valid(evt1_valid),
        .evt_ready(evt1_ready),
        .evt_pixel(evt1_pixel),
        .evt_tof(evt1_tof),
        .accept_en(accept_enable),
        .tinc(tinc),
        .ei(ei),
        .ki(ki),
        .e_offset(e_offset),
        .e_scale(e_scale),
        .q_offset(q_offset),
        .q_scale(q_scale),
        .table_we(table_we),
        .table_addr(table_addr),
        .table_wdata(table_wdata),
        .stall(stall1),
        .bin_valid(bin_valid1),
        .bin_number(bin_number1),
        .bin_weight(bin_weight1),
        .accepted(accepted1),
        .rejected(rejected1),
        .busy(lane1_busy)
    );

    // Bank arbiter
    wire         merged;
    wire [7:0]   disp_valid;
    wire [71:0]  disp_addr;
    wire [127:0] disp_weight0;
    wire [127:0] disp_weight1;
    wire         arbiter_busy;

    rbn_arbiter u_arbiter (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .run_start(run_start),
        .bin_valid0(bin_valid0),
        .bin_number0(bin_number0),
        .bin_weight0(bin_weight0),
        .bin_valid1(bin_valid1),
        .bin_number1(bin_number1),
        .bin_weight1(bin_weight1),
        .stall0(stall0),
        .stall1(stall1),
        .merged(merged),
        .stalled(stalled),
        .disp_valid(disp_valid),
        .disp_addr(disp_addr),
        .disp_weight0(disp_weight0),
        .disp_weight1(disp_weight1),
        .busy(arbiter_busy)
    );

    // Banks
    wire [7:0]   ro_read;
    wire [8:0]   ro_read_addr;
    wire [7:0]   ro_clear;
    wire [8:0]   ro_clear_addr;
    wire [255:0] ro_data;
    wire [7:0]   saturated;
    wire [7:0]   bank_busy;

    rbn_bank #(
        .BANK(0)
    ) u_bank0 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .disp_valid(disp_valid[0]),
        .disp_addr(disp_addr[8:0]),
        .disp_weight0(disp_weight0[15:0]),
        .disp_weight1(disp_weight1[15:0]),
        .ro_read(ro_read[0]),
        .ro_read_addr(ro_read_addr),
        .ro_clear(ro_clear[0]),
        .ro_clear_addr(ro_clear_addr),
        .ro_data(ro_data[31:0]),
        .saturated(saturated[0]),
        .busy(bank_busy[0])
    );

    rbn_bank #(
        .BANK(1)
    ) u_bank1 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .disp_valid(disp_valid[1]),
        .disp_addr(disp_addr[17:9]),
        .disp_weight0(disp_weight0[31:16]),
        .disp_weight1(disp_weight1[31:16]),
        .ro_read(ro_read[1]),
        .ro_read_addr(ro_read_addr),
        .ro_clear(ro_clear[1]),
        .ro_clear_addr(ro_clear_addr),
        .ro_data(ro_data[63:32]),
        .saturated(saturated[1]),
        .busy(bank_busy[1])
    );

    rbn_bank #(
        .BANK(2)
    ) u_bank2 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .disp_valid(disp_valid[2]),
        .disp_addr(disp_addr[26:18]),
        .disp_weight0(disp_weight0[47:32]),
        .disp_weight1(disp_weight1[47:32]),
        .ro_read(ro_read[2]),
        .ro_read_addr(ro_read_addr),
        .ro_clear(ro_clear[2]),
        .ro_clear_addr(ro_clear_addr),
        .ro_data(ro_data[95:64]),
        .saturated(saturated[2]),
        .busy(bank_busy[2])
    );

    rbn_bank #(
        .BANK(3)
    ) u_bank3 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .disp_valid(disp_valid[3]),
        .disp_addr(disp_addr[35:27]),
        .disp_weight0(disp_weight0[63:48]),
        .disp_weight1(disp_weight1[63:48]),
        .ro_read(ro_read[3]),
        .ro_read_addr(ro_read_addr),
        .ro_clear(ro_clear[3]),
        .ro_clear_addr(ro_clear_addr),
        .ro_data(ro_data[127:96]),
        .saturated(saturated[3]),
        .busy(bank_busy[3])
    );

    rbn_bank #(
        .BANK(4)
    ) u_bank4 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .disp_valid(disp_valid[4]),
        .disp_addr(disp_addr[44:36]),
        .disp_weight0(disp_weight0[79:64]),
        .disp_weight1(disp_weight1[79:64]),
        .ro_read(ro_read[4]),
        .ro_read_addr(ro_read_addr),
        .ro_clear(ro_clear[4]),
        .ro_clear_addr(ro_clear_addr),
        .ro_data(ro_data[159:128]),
        .saturated(saturated[4]),
        .busy(bank_busy[4])
    );

    rbn_bank #(
        .BANK(5)
    ) u_bank5 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .disp_valid(disp_valid[5]),
        .disp_addr(disp_addr[53:45]),
        .disp_weight0(disp_weight0[95:80]),
        .disp_weight1(disp_weight1[95:80]),
        .ro_read(ro_read[5]),
        .ro_read_addr(ro_read_addr),
        .ro_clear(ro_clear[5]),
        .ro_clear_addr(ro_clear_addr),
        .ro_data(ro_data[191:160]),
        .saturated(saturated[5]),
        .busy(bank_busy[5])
    );

    rbn_bank #(
        .BANK(6)
    ) u_bank6 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .disp_valid(disp_valid[6]),
        .disp_addr(disp_addr[62:54]),
        .disp_weight0(disp_weight0[111:96]),
        .disp_weight1(disp_weight1[111:96]),
        .ro_read(ro_read[6]),
        .ro_read_addr(ro_read_addr),
        .ro_clear(ro_clear[6]),
        .ro_clear_addr(ro_clear_addr),
        .ro_data(ro_data[223:192]),
        .saturated(saturated[6]),
        .busy(bank_busy[6])
    );

    rbn_bank #(
        .BANK(7)
    ) u_bank7 (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .disp_valid(disp_valid[7]),
        .disp_addr(disp_addr[71:63]),
        .disp_weight0(disp_weight0[127:112]),
        .disp_weight1(disp_weight1[127:112]),
        .ro_read(ro_read[7]),
        .ro_read_addr(ro_read_addr),
        .ro_clear(ro_clear[7]),
        .ro_clear_addr(ro_clear_addr),
        .ro_data(ro_data[255:224]),
        .saturated(saturated[7]),
        .busy(bank_busy[7])
    );

    // Readout
    rbn_readout u_readout (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .start_readout(start_readout),
        .start_clear(start_clear),
        .readout_done(readout_done),
        .clear_done(clear_done),
        .active(),
        .ro_read(ro_read),
        .ro_read_addr(ro_read_addr),
        .ro_clear(ro_clear),
        .ro_clear_addr(ro_clear_addr),
        .ro_data(ro_data),
        .rdo_valid(rdo_valid),
        .rdo_data(rdo_data),
        .rdo_last(rdo_last),
        .rdo_ready(rdo_ready)
    );

    // Collect busy for STATUS
    assign core_busy = lane0_busy | lane1_busy | arbiter_busy | (|bank_busy);

    // Counters
    rbn_event_counters u_counters (
        .clk(clk),
        .rst_n(core_reset_n),
        .clear(run_start),
        .accepted0(accepted0),
        .accepted1(accepted1),
        .rejected0(rejected0),
        .rejected1(rejected1),
        .merged(merged),
        .stalled(stalled),
        .saturated(saturated),
        .accepted0_count(accepted0_count),
        .accepted1_count(accepted1_count),
        .rejected_count(rejected_count),
        .merged_count(merged_count),
        .stalled_count(stalled_count),
        .saturated_count(saturated_count)
    );

endmodule
