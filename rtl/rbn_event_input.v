// Event input buffer and input register

module rbn_event_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        accept_en,
    input  wire        stall,
    input  wire        evt_valid,
    output reg         evt_ready,
    input  wire [8:0]  evt_pixel,
    input  wire [23:0] evt_tof,
    output wire        accepted,
    output wire        valid_out,
    output wire [8:0]  pixel_out,
    output wire [23:0] tof_out,
    output wire        busy
);

    wire        push;
    wire        pop;
    wire        buffer_valid;
    reg  [1:0]  count;
    wire [1:0]  count_next;
    reg         write_pointer;
    reg         read_pointer;

    // Take every event offered while ready
    assign push = evt_valid & evt_ready;
    assign accepted = push;

    // Release the head unless stalled
    assign buffer_valid = (count != 2'd0);
    assign pop = ~stall & buffer_valid;

    // Count the entries after this edge
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    // Offer room only while one entry stays free
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            evt_ready <= 1'b0;
        end else begin
            count <= count_next;
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
            evt_ready <= accept_en & ~count_next[1];
        end
    end

    // Write the two entries, never held by a stall
    wire        entry0_clk;
    wire        entry1_clk;
    reg  [32:0] entry0;
    reg  [32:0] entry1;

    rbn_clock_gate u_entry0_gate (
        .clk(clk),
        .enable(push & ~write_pointer),
        .test_enable(scan_en),
        .gated_clk(entry0_clk)
    );

    rbn_clock_gate u_entry1_gate (
        .clk(clk),
        .enable(push & write_pointer),
        .test_enable(scan_en),
        .gated_clk(entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= {evt_pixel, evt_tof};
    end

    always @(posedge entry1_clk) begin
        entry1 <= {evt_pixel, evt_tof};
    end

    // Move the head into the input register
    wire [32:0] head;
    wire        input_rejected;

    assign head = read_pointer ? entry1 : entry0;

    rbn_stage_register #(
        .WIDTH(33)
    ) u_input_register (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .valid_in(buffer_valid),
        .rejected_in(1'b0),
        .data_in(head),
        .valid_out(valid_out),
        .rejected_out(input_rejected),
        .data_out({pixel_out, tof_out})
    );

    assign busy = buffer_valid | valid_out;

endmodule
