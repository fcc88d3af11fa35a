// Run state machine and command execution

module rbn_run_control #(
    parameter KIN_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 ctrl_phase,
    input  wire                 ctrl_reset_n,
    input  wire                 command_request,
    input  wire [2:0]           command_code,
    output reg                  command_acknowledge,
    output reg                  command_refused,
    input  wire [23:0]          tinc_register,
    input  wire [KIN_WIDTH-1:0] ei_register,
    input  wire [KIN_WIDTH-1:0] ki_register,
    input  wire [KIN_WIDTH:0]   e_offset_register,
    input  wire [15:0]          e_scale_register,
    input  wire [KIN_WIDTH-1:0] q_offset_register,
    input  wire [15:0]          q_scale_register,
    input  wire [8:0]           table_addr_register,
    input  wire [63:0]          table_data_register,
    output reg  [23:0]          tinc,
    output reg  [KIN_WIDTH-1:0] ei,
    output reg  [KIN_WIDTH-1:0] ki,
    output reg  [KIN_WIDTH:0]   e_offset,
    output reg  [15:0]          e_scale,
    output reg  [KIN_WIDTH-1:0] q_offset,
    output reg  [15:0]          q_scale,
    output reg                  accept_enable,
    output reg                  run_start,
    input  wire                 stalled,
    output reg                  table_we,
    output reg  [8:0]           table_addr,
    output reg  [63:0]          table_wdata,
    output reg                  start_readout,
    output reg                  start_clear,
    input  wire                 readout_done,
    input  wire                 clear_done,
    output reg  [2:0]           state,
    output reg  [2:0]           done_event,
    input  wire [2:0]           done_seen
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_RUN = 3'd1;
    localparam [2:0] STATE_DRAIN = 3'd2;
    localparam [2:0] STATE_READOUT = 3'd3;
    localparam [2:0] STATE_CLEAR = 3'd4;

    localparam [2:0] COMMAND_START = 3'd1;
    localparam [2:0] COMMAND_STOP = 3'd2;
    localparam [2:0] COMMAND_READOUT = 3'd3;
    localparam [2:0] COMMAND_CLEAR = 3'd4;
    localparam [2:0] COMMAND_TABLE = 3'd5;

    localparam [5:0] DRAIN_CYCLES = 6'd40;

    // Take a request only in the core cycle that ends with a ctrl_clk edge,
    // because the request level is seen by two core edges.
    wire command_take;
    wire command_release;

    assign command_take = ctrl_phase & command_request & ~command_acknowledge;
    assign command_release = ctrl_phase & ~command_request & command_acknowledge;

    // Check the command against the state
    wire is_idle;
    wire do_start;
    wire do_stop;
    wire do_readout;
    wire do_clear;
    wire do_table;
    wire command_allowed;

    assign is_idle = (state == STATE_IDLE);
    assign do_start = command_take & (command_code == COMMAND_START) & is_idle;
    assign do_stop = command_take & (command_code == COMMAND_STOP) & (state == STATE_RUN);
    assign do_readout = command_take & (command_code == COMMAND_READOUT) & is_idle;
    assign do_clear = command_take & (command_code == COMMAND_CLEAR) & is_idle;
    assign do_table = command_take & (command_code == COMMAND_TABLE) & (is_idle | (state == STATE_CLEAR));
    assign command_allowed = do_start | do_stop | do_readout | do_clear | do_table;

    // Answer the request and drop the answer once the request is gone
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_acknowledge <= 1'b0;
            command_refused <= 1'b0;
        end else if (command_take) begin
            command_acknowledge <= 1'b1;
            command_refused <= ~command_allowed;
        end else if (command_release) begin
            command_acknowledge <= 1'b0;
            command_refused <= 1'b0;
        end
    end

    // Count stall-free cycles of the drain
    reg [5:0] drain_count;
    wire drain_end;

    assign drain_end = (state == STATE_DRAIN) & ~stalled & (drain_count == DRAIN_CYCLES - 6'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= 6'd0;
        end else if (state != STATE_DRAIN) begin
            drain_count <= 6'd0;
        end else if (stalled) begin
            drain_count <= 6'd0;
        end else begin
            drain_count <= drain_count + 6'd1;
        end
    end

    // Step the run state
    // A control reset during a run ends it through the drain, so that every
    // event already taken reaches the map.
    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (do_start) begin
                    state_next = STATE_RUN;
                end else if (do_readout) begin
                    state_next = STATE_READOUT;
                end else if (do_clear) begin
                    state_next = STATE_CLEAR;
                end
            end
            STATE_RUN: begin
                if (do_stop | ~ctrl_reset_n) begin
                    state_next = STATE_DRAIN;
                end
            end
            STATE_DRAIN: begin
                if (drain_end) begin
                    state_next = STATE_IDLE;
                end
            end
            STATE_READOUT: begin
                if (readout_done) begin
                    state_next = STATE_IDLE;
                end
            end
            STATE_CLEAR: begin
                if (clear_done) begin
                    state_next = STATE_IDLE;
                end
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            accept_enable <= 1'b0;
            run_start <= 1'b0;
            start_readout <= 1'b0;
            start_clear <= 1'b0;
        end else begin
            state <= state_next;
            accept_enable <= (state_next == STATE_RUN);
            run_start <= do_start;
            start_readout <= do_readout;
            start_clear <= do_clear;
        end
    end

    // Copy the run constants at START
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tinc <= 24'd0;
            ei <= {KIN_WIDTH{1'b0}};
            ki <= {KIN_WIDTH{1'b0}};
            e_offset <= {(KIN_WIDTH + 1){1'b0}};
            e_scale <= 16'd0;
            q_offset <= {KIN_WIDTH{1'b0}};
            q_scale <= 16'd0;
        end else if (do_start) begin
            tinc <= tinc_register;
            ei <= ei_register;
            ki <= ki_register;
            e_offset <= e_offset_register;
            e_scale <= e_scale_register;
            q_offset <= q_offset_register;
            q_scale <= q_scale_register;
        end
    end

    // Write the table entry one cycle after the command is taken
    // The lane drives the table SRAM straight from table_we, so the write
    // lands on the ctrl_clk edge at which the register file sees the answer.
    // A core reset then either stops both or lets both through.
    reg table_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 1'b0;
            table_we <= 1'b0;
        end else begin
            table_pending <= do_table;
            table_we <= table_pending;
        end
    end

    always @(posedge clk) begin
        if (do_table) begin
            table_addr <= table_addr_register;
            table_wdata <= table_data_register;
        end
    end

    // Hold each done event until the register file has seen it
    wire [2:0] done_pulse;

    assign done_pulse[0] = drain_end;
    assign done_pulse[1] = (state == STATE_READOUT) & readout_done;
    assign done_pulse[2] = (state == STATE_CLEAR) & clear_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_event <= 3'b000;
        end else begin
            done_event <= (done_event & ~done_seen) | done_pulse;
        end
    end

endmodule
