// Event lane from input buffer to bin number

module rbn_lane #(
    parameter KIN_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 evt_valid,
    output wire                 evt_ready,
    input  wire [8:0]           evt_pixel,
    input  wire [23:0]          evt_tof,
    input  wire                 accept_en,
    input  wire [23:0]          tinc,
    input  wire [KIN_WIDTH-1:0] ei,
    input  wire [KIN_WIDTH-1:0] ki,
    input  wire [KIN_WIDTH:0]   e_offset,
    input  wire [15:0]          e_scale,
    input  wire [KIN_WIDTH-1:0] q_offset,
    input  wire [15:0]          q_scale,
    input  wire                 table_we,
    input  wire [8:0]           table_addr,
    input  wire [63:0]          table_wdata,
    input  wire                 stall,
    output wire                 bin_valid,
    output wire [11:0]          bin_number,
    output wire [15:0]          bin_weight,
    output wire                 accepted,
    output wire                 rejected,
    output wire                 busy
);

    localparam W = KIN_WIDTH;

    // Buffer the event and load the input register
    wire        input_valid;
    wire [8:0]  input_pixel;
    wire [23:0] input_tof;
    wire        input_busy;

    rbn_event_input u_event_input (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .accept_en(accept_en),
        .stall(stall),
        .evt_valid(evt_valid),
        .evt_ready(evt_ready),
        .evt_pixel(evt_pixel),
        .evt_tof(evt_tof),
        .accepted(accepted),
        .valid_out(input_valid),
        .pixel_out(input_pixel),
        .tof_out(input_tof),
        .busy(input_busy)
    );

    // Read the pixel entry, the macro holds its output while stalled
    wire        table_read;
    wire [63:0] table_data;

    assign table_read = ~stall & input_valid;

    rbn_table_sram u_table (
        .clk(clk),
        .read_enable(table_read),
        .read_address(input_pixel),
        .read_data(table_data),
        .write_enable(table_we),
        .write_address(table_addr),
        .write_data(table_wdata)
    );

    // Carry the flight time beside the read
    wire        lookup_valid;
    wire        lookup_rejected;
    wire [23:0] lookup_tof;

    rbn_stage_register #(
        .WIDTH(24)
    ) u_lookup (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(input_valid),
        .rejected_in(1'b0),
        .data_in(input_tof),
        .valid_out(lookup_valid),
        .rejected_out(lookup_rejected),
        .data_out(lookup_tof)
    );

    // Register the read data with nothing in front
    wire        entry_valid;
    wire        entry_rejected;
    wire [23:0] entry_tof;
    wire [63:0] entry;

    rbn_stage_register #(
        .WIDTH(88)
    ) u_entry (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(lookup_valid),
        .rejected_in(1'b0),
        .data_in({lookup_tof, table_data}),
        .valid_out(entry_valid),
        .rejected_out(entry_rejected),
        .data_out({entry_tof, entry})
    );

    // Correct the flight time
    wire        time_valid;
    wire        time_rejected;
    wire [23:0] corrected_time;
    wire [15:0] path;
    wire [15:0] time_cosine;
    wire [15:0] time_weight;

    rbn_time_correct u_time_correct (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(entry_valid),
        .tof(entry_tof),
        .entry(entry),
        .tinc(tinc),
        .valid_out(time_valid),
        .rejected_out(time_rejected),
        .time_out(corrected_time),
        .path_out(path),
        .cosine_out(time_cosine),
        .weight_out(time_weight)
    );

    // Divide the flight path by the corrected time
    wire         velocity_valid;
    wire         velocity_rejected;
    wire [W-1:0] velocity;
    wire [15:0]  velocity_cosine;
    wire [15:0]  velocity_weight;
    wire         divider_busy;

    rbn_divider #(
        .KIN_WIDTH(W),
        .PAYLOAD_WIDTH(32)
    ) u_divider (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(time_valid),
        .rejected_in(time_rejected),
        .numerator(path),
        .denominator(corrected_time),
        .payload_in({time_cosine, time_weight}),
        .valid_out(velocity_valid),
        .rejected_out(velocity_rejected),
        .quotient(velocity),
        .payload_out({velocity_cosine, velocity_weight}),
        .busy(divider_busy)
    );

    // Form the final energy and the cross term
    wire         product_valid;
    wire         product_rejected;
    wire [W-1:0] final_energy;
    wire [W+2:0] cross_term;
    wire [15:0]  product_weight;
    wire         products_busy;

    rbn_products #(
        .KIN_WIDTH(W)
    ) u_products (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(velocity_valid),
        .rejected_in(velocity_rejected),
        .velocity(velocity),
        .ki(ki),
        .cosine(velocity_cosine),
        .weight_in(velocity_weight),
        .valid_out(product_valid),
        .rejected_out(product_rejected),
        .final_energy(final_energy),
        .cross_term(cross_term),
        .weight_out(product_weight),
        .busy(products_busy)
    );

    // Form the energy transfer and the squared momentum transfer
    wire         energy_valid;
    wire         energy_rejected;
    wire [W:0]   energy_transfer;
    wire [W+1:0] q_squared;
    wire [15:0]  energy_weight;

    rbn_energy_q #(
        .KIN_WIDTH(W)
    ) u_energy_q (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(product_valid),
        .rejected_in(product_rejected),
        .final_energy(final_energy),
        .cross_term(cross_term),
        .weight_in(product_weight),
        .ei(ei),
        .valid_out(energy_valid),
        .rejected_out(energy_rejected),
        .energy_transfer(energy_transfer),
        .q_squared(q_squared),
        .weight_out(energy_weight)
    );

    // Take the root of the squared momentum transfer
    wire         momentum_valid;
    wire         momentum_rejected;
    wire [W-1:0] momentum;
    wire [W:0]   momentum_energy;
    wire [15:0]  momentum_weight;
    wire         sqrt_busy;

    rbn_sqrt #(
        .KIN_WIDTH(W),
        .PAYLOAD_WIDTH(W + 17)
    ) u_sqrt (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(energy_valid),
        .rejected_in(energy_rejected),
        .square(q_squared),
        .payload_in({energy_transfer, energy_weight}),
        .valid_out(momentum_valid),
        .rejected_out(momentum_rejected),
        .root(momentum),
        .payload_out({momentum_energy, momentum_weight}),
        .busy(sqrt_busy)
    );

    // Offset, scale and check the bin
    wire binning_busy;

    rbn_binning #(
        .KIN_WIDTH(W)
    ) u_binning (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(momentum_valid),
        .rejected_in(momentum_rejected),
        .energy_transfer(momentum_energy),
        .momentum(momentum),
        .weight_in(momentum_weight),
        .e_offset(e_offset),
        .e_scale(e_scale),
        .q_offset(q_offset),
        .q_scale(q_scale),
        .bin_valid(bin_valid),
        .rejected(rejected),
        .bin_number(bin_number),
        .bin_weight(bin_weight),
        .busy(binning_busy)
    );

    // Report any event in the lane
    assign busy = input_busy
                | lookup_valid
                | entry_valid
                | time_valid
                | time_rejected
                | divider_busy
                | products_busy
                | energy_valid
                | energy_rejected
                | sqrt_busy
                | binning_busy;

endmodule
