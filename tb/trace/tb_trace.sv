// Per-cycle trace harness

`timescale 1ps / 1ps

// SRAM write ports, sampled inside the design
`define BANK_SRAM(k) dut.u_bank``k.u_sram
`define TABLE_SRAM(n) dut.u_lane``n.u_table

// Pixel number width, 10 for the 1024-pixel derivative
`ifndef TRACE_PIXEL_WIDTH
`define TRACE_PIXEL_WIDTH 9
`endif

module tb_trace;

    parameter KIN_WIDTH = 14;
    parameter MAX_EVENTS = 65536;
    parameter MAX_READY = 65536;
    parameter AXI_TIMEOUT = 4000;
    parameter PIXEL_WIDTH = `TRACE_PIXEL_WIDTH;

    localparam PIXELS = 1 << PIXEL_WIDTH;

    localparam HALF_PERIOD = 4348;
    localparam SAMPLE_DELAY = 100;

    localparam ADDR_ID = 12'h000;
    localparam ADDR_CMD = 12'h004;
    localparam ADDR_STATUS = 12'h008;
    localparam ADDR_IRQ_STATUS = 12'h00C;
    localparam ADDR_TABLE_ADDR = 12'h040;
    localparam ADDR_TABLE_DATA_LO = 12'h044;
    localparam ADDR_TABLE_DATA_HI = 12'h048;
    localparam ADDR_TABLE_WRITE = 12'h04C;
    localparam ADDR_COUNTERS = 12'h080;

    localparam CMD_START = 1;
    localparam CMD_STOP = 2;
    localparam CMD_READOUT = 3;
    localparam CMD_CLEAR = 4;

    // Ports of the design
    reg         clk;
    reg         rst_n;
    reg         ctrl_rst_n;
    wire        ctrl_phase;
    reg         evt0_valid;
    wire        evt0_ready;
    reg  [PIXEL_WIDTH-1:0] evt0_pixel;
    reg  [23:0] evt0_tof;
    reg         evt1_valid;
    wire        evt1_ready;
    reg  [PIXEL_WIDTH-1:0] evt1_pixel;
    reg  [23:0] evt1_tof;
    wire        rdo_valid;
    reg         rdo_ready;
    wire [31:0] rdo_data;
    wire        rdo_last;
    reg         s_axi_awvalid;
    wire        s_axi_awready;
    reg  [11:0] s_axi_awaddr;
    reg         s_axi_wvalid;
    wire        s_axi_wready;
    reg  [31:0] s_axi_wdata;
    reg  [3:0]  s_axi_wstrb;
    wire        s_axi_bvalid;
    reg         s_axi_bready;
    wire [1:0]  s_axi_bresp;
    reg         s_axi_arvalid;
    wire        s_axi_arready;
    reg  [11:0] s_axi_araddr;
    wire        s_axi_rvalid;
    reg         s_axi_rready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        irq;
    reg         scan_en;
    reg         test_mode;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;

    nemours_rbn #(
        .KIN_WIDTH(KIN_WIDTH)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_rst_n(ctrl_rst_n),
        .ctrl_phase(ctrl_phase),
        .evt0_valid(evt0_valid),
        .evt0_ready(evt0_ready),
        .evt0_pixel(evt0_pixel),
        .evt0_tof(evt0_tof),
        .evt1_valid(evt1_valid),
        .evt1_ready(evt1_ready),
        .evt1_pixel(evt1_pixel),
        .evt1_tof(evt1_tof),
        .rdo_valid(rdo_valid),
        .rdo_ready(rdo_ready),
        .rdo_data(rdo_data),
        .rdo_last(rdo_last),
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
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Stimulus contents
    integer     width;
    integer     run_cycles;
    integer     run_count;
    integer     run_length [0:3];
    reg  [31:0] run_command [0:3];
    integer     run_first [0:1][0:4];
    reg         table_loaded [0:PIXELS-1];
    reg  [63:0] table_entry [0:PIXELS-1];
    integer     register_count;
    reg  [11:0] register_address [0:63];
    reg  [31:0] register_data [0:63];
    integer     event_count [0:1];
    integer     event_gap [0:1][0:MAX_EVENTS-1];
    reg  [PIXEL_WIDTH-1:0] event_pixel [0:1][0:MAX_EVENTS-1];
    reg  [23:0] event_tof [0:1][0:MAX_EVENTS-1];
    integer     ready_count;
    reg         ready_pattern [0:MAX_READY-1];

    // Stop on a pixel that the harness's width would fold onto another
    task automatic check_pixel(input [31:0] pixel, input [8*256-1:0] path);
        begin
            if (pixel >= PIXELS) begin
                $display("ERROR: pixel %0d in %0s is beyond the %0d pixels of the harness", pixel, path, PIXELS);
                $fatal(1);
            end
        end
    endtask

    // Read the stimulus file
    task automatic read_stimulus(input [8*256-1:0] path);
        integer handle;
        integer code;
        integer lane;
        integer gap;
        integer length;
        integer value;
        reg [8*16-1:0] keyword;
        reg [8*16-1:0] command;
        reg [8*1024-1:0] rest;
        reg [11:0] address;
        reg [31:0] data;
        reg [63:0] entry;
        reg [31:0] pixel;
        reg [23:0] tof;
        begin
            handle = $fopen(path, "r");
            if (handle == 0) begin
                $display("ERROR: cannot open stimulus %0s", path);
                $fatal(1);
            end
            width = 16;
            run_cycles = 0;
            run_count = 1;
            run_length[0] = 0;
            run_first[0][0] = 0;
            run_first[1][0] = 0;
            register_count = 0;
            event_count[0] = 0;
            event_count[1] = 0;
            ready_count = 0;
            for (integer i = 0; i < PIXELS; i = i + 1) begin
                table_loaded[i] = 1'b0;
            end
            while (!$feof(handle)) begin
                code = $fscanf(handle, "%s", keyword);
                if (code != 1) begin
                    break;
                end
                if (keyword == "#") begin
                    code = $fgets(rest, handle);
                end else if (keyword == "width") begin
                    code = $fscanf(handle, "%d", width);
                end else if (keyword == "table") begin
                    code = $fscanf(handle, "%h %h", pixel, entry);
                    check_pixel(pixel, path);
                    table_entry[pixel[PIXEL_WIDTH-1:0]] = entry;
                    table_loaded[pixel[PIXEL_WIDTH-1:0]] = 1'b1;
                end else if (keyword == "reg") begin
                    code = $fscanf(handle, "%h %h", address, data);
                    register_address[register_count] = address;
                    register_data[register_count] = data;
                    register_count = register_count + 1;
                end else if (keyword == "run") begin
                    code = $fscanf(handle, "%d", run_cycles);
                    run_length[run_count - 1] = run_cycles;
                end else if (keyword == "next") begin
                    code = $fscanf(handle, "%s", command);
                    if (run_count >= 4 || (command != "readout" && command != "clear")) begin
                        $display("ERROR: 'next %0s' after run %0d in %0s, give readout or clear, at most 4 runs",
                                 command, run_count, path);
                        $fatal(1);
                    end
                    run_command[run_count - 1] = command == "clear" ? CMD_CLEAR : CMD_READOUT;
                    run_length[run_count] = run_length[run_count - 1];
                    run_first[0][run_count] = event_count[0];
                    run_first[1][run_count] = event_count[1];
                    run_count = run_count + 1;
                end else if (keyword == "event") begin
                    code = $fscanf(handle, "%d %d %h %h", lane, gap, pixel, tof);
                    if (lane < 0 || lane > 1 || event_count[lane] >= MAX_EVENTS) begin
                        $display("ERROR: more than %0d events for lane %0d in %0s", MAX_EVENTS, lane, path);
                        $fatal(1);
                    end
                    check_pixel(pixel, path);
                    event_gap[lane][event_count[lane]] = gap;
                    event_pixel[lane][event_count[lane]] = pixel[PIXEL_WIDTH-1:0];
                    event_tof[lane][event_count[lane]] = tof;
                    event_count[lane] = event_count[lane] + 1;
                end else if (keyword == "ready") begin
                    code = $fscanf(handle, "%d %d", length, value);
                    if (ready_count + length > MAX_READY) begin
                        $display("ERROR: rdo_ready pattern longer than %0d cycles in %0s", MAX_READY, path);
                        $fatal(1);
                    end
                    for (integer i = 0; i < length; i = i + 1) begin
                        ready_pattern[ready_count] = value[0];
                        ready_count = ready_count + 1;
                    end
                end else begin
                    $display("ERROR: unknown keyword '%0s' in %0s", keyword, path);
                    $fatal(1);
                end
            end
            $fclose(handle);
            run_command[run_count - 1] = CMD_READOUT;
            run_first[0][run_count] = event_count[0];
            run_first[1][run_count] = event_count[1];
            if (width != KIN_WIDTH) begin
                $display("ERROR: stimulus is for KIN_WIDTH %0d, harness built for %0d", width, KIN_WIDTH);
                $fatal(1);
            end
        end
    endtask

    // Clock
    initial begin
        clk = 1'b0;
        forever begin
            #HALF_PERIOD clk = ~clk;
        end
    end

    // Values sampled for the edge that ends the current cycle
    integer     cycle;
    integer     trace_file;
    reg         seen_phase;
    reg         seen_awready;
    reg         seen_wready;
    reg         seen_bvalid;
    reg  [1:0]  seen_bresp;
    reg         seen_arready;
    reg         seen_rvalid;
    reg  [31:0] seen_rdata;
    reg  [1:0]  seen_rresp;
    reg         seen_taken [0:1];
    reg         seen_word_taken;
    reg         seen_last_taken;

    task automatic write_sram_line(input [8*8-1:0] name, input enable, input [11:0] address, input [63:0] data,
                                   input integer digits);
        begin
            if (enable) begin
                if (digits == 8) begin
                    $fwrite(trace_file, "W %0d %0s %03x %08x\n", cycle, name, address, data[31:0]);
                end else begin
                    $fwrite(trace_file, "W %0d %0s %03x %016x\n", cycle, name, address, data);
                end
            end
        end
    endtask

    // Record one line a cycle, after the inputs have been driven at the falling edge
    always @(negedge clk) begin
        #SAMPLE_DELAY;
        $fwrite(trace_file, "C %0d %b %b %b %b %b %03x %06x %b %b %03x %06x %b %b %08x %b",
                cycle, rst_n, ctrl_rst_n, ctrl_phase,
                evt0_valid, evt0_ready, evt0_pixel, evt0_tof,
                evt1_valid, evt1_ready, evt1_pixel, evt1_tof,
                rdo_valid, rdo_ready, rdo_data, rdo_last);
        $fwrite(trace_file, " %b %b %03x %b %b %08x %1x %b %b %1x",
                s_axi_awvalid, s_axi_awready, s_axi_awaddr,
                s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb,
                s_axi_bvalid, s_axi_bready, s_axi_bresp);
        $fwrite(trace_file, " %b %b %03x %b %b %08x %1x %b %b %b %02x %02x\n",
                s_axi_arvalid, s_axi_arready, s_axi_araddr,
                s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp,
                irq, scan_en, test_mode, scan_in, scan_out);

        write_sram_line("table0", `TABLE_SRAM(0).write_enable, `TABLE_SRAM(0).write_address, `TABLE_SRAM(0).write_data, 16);
        write_sram_line("table1", `TABLE_SRAM(1).write_enable, `TABLE_SRAM(1).write_address, `TABLE_SRAM(1).write_data, 16);
        write_sram_line("bank0", `BANK_SRAM(0).write_enable, `BANK_SRAM(0).write_address, {32'd0, `BANK_SRAM(0).write_data}, 8);
        write_sram_line("bank1", `BANK_SRAM(1).write_enable, `BANK_SRAM(1).write_address, {32'd0, `BANK_SRAM(1).write_data}, 8);
        write_sram_line("bank2", `BANK_SRAM(2).write_enable, `BANK_SRAM(2).write_address, {32'd0, `BANK_SRAM(2).write_data}, 8);
        write_sram_line("bank3", `BANK_SRAM(3).write_enable, `BANK_SRAM(3).write_address, {32'd0, `BANK_SRAM(3).write_data}, 8);
        write_sram_line("bank4", `BANK_SRAM(4).write_enable, `BANK_SRAM(4).write_address, {32'd0, `BANK_SRAM(4).write_data}, 8);
        write_sram_line("bank5", `BANK_SRAM(5).write_enable, `BANK_SRAM(5).write_address, {32'd0, `BANK_SRAM(5).write_data}, 8);
        write_sram_line("bank6", `BANK_SRAM(6).write_enable, `BANK_SRAM(6).write_address, {32'd0, `BANK_SRAM(6).write_data}, 8);
        write_sram_line("bank7", `BANK_SRAM(7).write_enable, `BANK_SRAM(7).write_address, {32'd0, `BANK_SRAM(7).write_data}, 8);

        seen_phase = ctrl_phase;
        seen_awready = s_axi_awready;
        seen_wready = s_axi_wready;
        seen_bvalid = s_axi_bvalid;
        seen_bresp = s_axi_bresp;
        seen_arready = s_axi_arready;
        seen_rvalid = s_axi_rvalid;
        seen_rdata = s_axi_rdata;
        seen_rresp = s_axi_rresp;
        seen_taken[0] = evt0_valid & evt0_ready;
        seen_taken[1] = evt1_valid & evt1_ready;
        seen_word_taken = rdo_valid & rdo_ready;
        seen_last_taken = rdo_valid & rdo_ready & rdo_last;
        cycle = cycle + 1;
    end

    // Lane sources: offer each event until it is taken
    reg     lanes_enabled;
    integer event_position [0:1];
    integer event_limit [0:1];
    integer gap_left [0:1];

    task automatic drive_lane(input integer lane);
        reg valid;
        reg [PIXEL_WIDTH-1:0] pixel;
        reg [23:0] tof;
        begin
            if (lanes_enabled) begin
                if (seen_taken[lane]) begin
                    event_position[lane] = event_position[lane] + 1;
                    if (event_position[lane] < event_limit[lane]) begin
                        gap_left[lane] = event_gap[lane][event_position[lane]];
                    end
                end else if (gap_left[lane] > 0 && !(lane == 0 ? evt0_valid : evt1_valid)) begin
                    gap_left[lane] = gap_left[lane] - 1;
                end
            end
            valid = lanes_enabled && event_position[lane] < event_limit[lane] && gap_left[lane] == 0;
            pixel = valid ? event_pixel[lane][event_position[lane]] : {PIXEL_WIDTH{1'b0}};
            tof = valid ? event_tof[lane][event_position[lane]] : 24'd0;
            if (lane == 0) begin
                evt0_valid = valid;
                evt0_pixel = pixel;
                evt0_tof = tof;
            end else begin
                evt1_valid = valid;
                evt1_pixel = pixel;
                evt1_tof = tof;
            end
        end
    endtask

    always @(negedge clk) begin
        drive_lane(0);
        drive_lane(1);
    end

    // Readout link: back-pressure from the stimulus, then always ready
    reg     readout_enabled;
    integer ready_position;
    integer words_taken;
    integer last_word;

    always @(negedge clk) begin
        if (readout_enabled) begin
            if (seen_word_taken) begin
                words_taken = words_taken + 1;
                if (seen_last_taken) begin
                    last_word = words_taken;
                end
            end
            rdo_ready = ready_position < ready_count ? ready_pattern[ready_position] : 1'b1;
            ready_position = ready_position + 1;
        end else begin
            rdo_ready = 1'b0;
        end
    end

    // AXI4-Lite host on the control clock edges
    task automatic next_control_edge;
        begin
            @(negedge clk);
            while (!seen_phase) begin
                @(negedge clk);
            end
        end
    endtask

    task automatic axi_write(input [11:0] address, input [31:0] data, output [1:0] response);
        integer waited;
        begin
            next_control_edge();
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = address;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = data;
            s_axi_wstrb = 4'hF;
            s_axi_bready = 1'b1;
            waited = 0;
            do begin
                next_control_edge();
                waited = waited + 1;
            end while (!(seen_awready && seen_wready) && waited < AXI_TIMEOUT);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            while (!seen_bvalid && waited < AXI_TIMEOUT) begin
                next_control_edge();
                waited = waited + 1;
            end
            s_axi_bready = 1'b0;
            response = seen_bresp;
            if (waited >= AXI_TIMEOUT) begin
                $display("ERROR: cycle %0d: no response to the write of %03x", cycle, address);
                finish_trace(1);
            end
        end
    endtask

    task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response);
        integer waited;
        begin
            next_control_edge();
            s_axi_arvalid = 1'b1;
            s_axi_araddr = address;
            s_axi_rready = 1'b1;
            waited = 0;
            do begin
                next_control_edge();
                waited = waited + 1;
            end while (!seen_arready && waited < AXI_TIMEOUT);
            s_axi_arvalid = 1'b0;
            while (!seen_rvalid && waited < AXI_TIMEOUT) begin
                next_control_edge();
                waited = waited + 1;
            end
            s_axi_rready = 1'b0;
            data = seen_rdata;
            response = seen_rresp;
            if (waited >= AXI_TIMEOUT) begin
                $display("ERROR: cycle %0d: no response to the read of %03x", cycle, address);
                finish_trace(1);
            end
        end
    endtask

    integer failures;

    task automatic expect_okay(input [1:0] response, input [11:0] address);
        begin
            if (response != 2'b00) begin
                $display("ERROR: cycle %0d: response %0d to the access of %03x", cycle, response, address);
                failures = failures + 1;
            end
        end
    endtask

    task automatic write_okay(input [11:0] address, input [31:0] data);
        reg [1:0] response;
        begin
            axi_write(address, data, response);
            expect_okay(response, address);
        end
    endtask

    task automatic wait_idle(input [8*16-1:0] what);
        reg [31:0] status;
        reg [1:0] response;
        integer polls;
        begin
            polls = 0;
            do begin
                axi_read(ADDR_STATUS, status, response);
                expect_okay(response, ADDR_STATUS);
                polls = polls + 1;
            end while (status[2:0] != 3'd0 && polls < AXI_TIMEOUT);
            if (polls >= AXI_TIMEOUT) begin
                $display("ERROR: cycle %0d: %0s never returned to IDLE", cycle, what);
                finish_trace(1);
            end
            $display("cycle %0d: %0s done, IDLE after %0d status reads", cycle, what, polls);
        end
    endtask

    task automatic finish_trace(input integer status);
        begin
            repeat (4) @(negedge clk);
            $fclose(trace_file);
            if (status != 0 || failures != 0) begin
                $display("FAIL: trace harness stopped with %0d errors", failures + status);
                $fatal(1);
            end
            $display("trace harness done at cycle %0d", cycle);
            $finish;
        end
    endtask

    // Test sequence
    reg [8*256-1:0] stimulus_path;
    reg [8*256-1:0] trace_path;
    reg [31:0] read_data;
    reg [1:0]  response;
    reg [11:0] counter_address;
    integer    run_end;

    initial begin
        cycle = 0;
        failures = 0;
        lanes_enabled = 1'b0;
        readout_enabled = 1'b0;
        event_position[0] = 0;
        event_position[1] = 0;
        ready_position = 0;
        words_taken = 0;
        last_word = 0;
        seen_phase = 1'b0;
        seen_bvalid = 1'b0;
        seen_rvalid = 1'b0;
        seen_taken[0] = 1'b0;
        seen_taken[1] = 1'b0;
        seen_word_taken = 1'b0;
        seen_last_taken = 1'b0;
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        rdo_ready = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'd0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'd0;
        s_axi_rready = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;

        // Open the files
        if (!$value$plusargs("stim=%s", stimulus_path)) begin
            $display("ERROR: give the stimulus with +stim=FILE");
            $fatal(1);
        end
        if (!$value$plusargs("trace=%s", trace_path)) begin
            $display("ERROR: give the trace file with +trace=FILE");
            $fatal(1);
        end
        read_stimulus(stimulus_path);
        gap_left[0] = event_count[0] > 0 ? event_gap[0][0] : 0;
        gap_left[1] = event_count[1] > 0 ? event_gap[1][0] : 0;
        $display("stimulus %0s: %0d + %0d events, STOP %0d cycles after START",
                 stimulus_path, event_count[0], event_count[1], run_cycles);
        trace_file = $fopen(trace_path, "w");
        if (trace_file == 0) begin
            $display("ERROR: cannot write trace %0s", trace_path);
            $fatal(1);
        end
        // Name the pixel width only when it is not 9 bits, so that the released traces keep their first line
        if (PIXEL_WIDTH == 9) begin
            $fwrite(trace_file, "# trace of nemours_rbn, KIN_WIDTH %0d\n", KIN_WIDTH);
        end else begin
            $fwrite(trace_file, "# trace of nemours_rbn, KIN_WIDTH %0d, PIXEL_WIDTH %0d\n", KIN_WIDTH, PIXEL_WIDTH);
        end
        $fwrite(trace_file, "# fields C cycle rst_n ctrl_rst_n ctrl_phase evt0_valid evt0_ready evt0_pixel evt0_tof ");
        $fwrite(trace_file, "evt1_valid evt1_ready evt1_pixel evt1_tof rdo_valid rdo_ready rdo_data rdo_last ");
        $fwrite(trace_file, "s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb ");
        $fwrite(trace_file, "s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr ");
        $fwrite(trace_file, "s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp irq scan_en test_mode scan_in scan_out\n");
        $fwrite(trace_file, "# fields W cycle instance address data\n");

        // Reset both domains
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        repeat (20) @(negedge clk);

        axi_read(ADDR_ID, read_data, response);
        expect_okay(response, ADDR_ID);
        $display("cycle %0d: ID %08x", cycle, read_data);

        // Clear the map
        write_okay(ADDR_CMD, CMD_CLEAR);
        wait_idle("CLEAR");

        // Load the tables and the registers
        for (integer pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
            if (table_loaded[pixel]) begin
                write_okay(ADDR_TABLE_ADDR, pixel);
                write_okay(ADDR_TABLE_DATA_LO, table_entry[pixel][31:0]);
                write_okay(ADDR_TABLE_DATA_HI, table_entry[pixel][63:32]);
                write_okay(ADDR_TABLE_WRITE, 32'd1);
            end
        end
        $display("cycle %0d: tables loaded", cycle);
        for (integer i = 0; i < register_count; i = i + 1) begin
            write_okay(register_address[i], register_data[i]);
        end

        // Run the workload once for each run of the stimulus
        // Change the source enables on a rising edge, so that the drivers at the
        // falling edge see them without a race.
        for (integer run_index = 0; run_index < run_count; run_index = run_index + 1) begin
            for (integer lane = 0; lane < 2; lane = lane + 1) begin
                event_position[lane] = run_first[lane][run_index];
                event_limit[lane] = run_first[lane][run_index + 1];
                gap_left[lane] = event_position[lane] < event_limit[lane] ? event_gap[lane][event_position[lane]] : 0;
            end
            @(posedge clk);
            lanes_enabled = 1'b1;
            write_okay(ADDR_CMD, CMD_START);
            $display("cycle %0d: START of run %0d done", cycle, run_index + 1);
            run_end = cycle + run_length[run_index];
            while (cycle < run_end) begin
                @(negedge clk);
            end
            write_okay(ADDR_CMD, CMD_STOP);
            $display("cycle %0d: STOP done, %0d + %0d events taken", cycle,
                     event_position[0] - run_first[0][run_index], event_position[1] - run_first[1][run_index]);
            wait_idle("drain");
            @(posedge clk);
            lanes_enabled = 1'b0;

            // Read the event counters
            axi_read(ADDR_IRQ_STATUS, read_data, response);
            $display("cycle %0d: IRQ_STATUS %08x", cycle, read_data);
            for (integer i = 0; i < 6; i = i + 1) begin
                counter_address = ADDR_COUNTERS + 12'(4 * i);
                axi_read(counter_address, read_data, response);
                expect_okay(response, counter_address);
                $display("cycle %0d: counter %03x = %0d", cycle, counter_address, read_data);
            end
            write_okay(ADDR_IRQ_STATUS, 32'h7);

            // Clear the map between runs when asked
            if (run_command[run_index] == CMD_CLEAR) begin
                write_okay(ADDR_CMD, CMD_CLEAR);
                wait_idle("CLEAR");
                continue;
            end

            // Read the map out
            @(posedge clk);
            words_taken = 0;
            last_word = 0;
            readout_enabled = 1'b1;
            write_okay(ADDR_CMD, CMD_READOUT);
            wait_idle("readout");
            repeat (4) @(negedge clk);
            $display("cycle %0d: readout gave %0d words, rdo_last on word %0d", cycle, words_taken, last_word);
            if (words_taken != 4096 || last_word != 4096) begin
                failures = failures + 1;
            end
            axi_read(ADDR_IRQ_STATUS, read_data, response);
            $display("cycle %0d: IRQ_STATUS %08x", cycle, read_data);
            if (run_index + 1 < run_count) begin
                @(posedge clk);
                readout_enabled = 1'b0;
            end
        end

        finish_trace(0);
    end

endmodule
