// Control registers and AXI4-Lite target

module rbn_regfile #(
    parameter KIN_WIDTH = 16
) (
    input  wire                 ctrl_clk,
    input  wire                 ctrl_reset_n,
    input  wire                 s_axi_awvalid,
    output reg                  s_axi_awready,
    input  wire [11:0]          s_axi_awaddr,
    input  wire                 s_axi_wvalid,
    output reg                  s_axi_wready,
    input  wire [31:0]          s_axi_wdata,
    input  wire [3:0]           s_axi_wstrb,
    output reg                  s_axi_bvalid,
    input  wire                 s_axi_bready,
    output reg  [1:0]           s_axi_bresp,
    input  wire                 s_axi_arvalid,
    output reg                  s_axi_arready,
    input  wire [11:0]          s_axi_araddr,
    output reg                  s_axi_rvalid,
    input  wire                 s_axi_rready,
    output reg  [31:0]          s_axi_rdata,
    output reg  [1:0]           s_axi_rresp,
    output reg                  irq,
    output reg  [23:0]          tinc,
    output reg  [KIN_WIDTH-1:0] ei,
    output reg  [KIN_WIDTH-1:0] ki,
    output reg  [KIN_WIDTH:0]   e_offset,
    output reg  [15:0]          e_scale,
    output reg  [KIN_WIDTH-1:0] q_offset,
    output reg  [15:0]          q_scale,
    output reg  [8:0]           table_addr,
    output wire [63:0]          table_data,
    output reg                  command_request,
    output reg  [2:0]           command_code,
    input  wire                 command_acknowledge,
    input  wire                 command_refused,
    input  wire                 core_reset_active,
    input  wire [2:0]           core_state,
    input  wire                 core_busy,
    input  wire [31:0]          accepted0_count,
    input  wire [31:0]          accepted1_count,
    input  wire [31:0]          rejected_count,
    input  wire [31:0]          merged_count,
    input  wire [31:0]          stalled_count,
    input  wire [31:0]          saturated_count,
    input  wire [2:0]           done_event,
    output reg  [2:0]           done_seen
);

    localparam [11:0] ADDR_ID = 12'h000;
    localparam [11:0] ADDR_CMD = 12'h004;
    localparam [11:0] ADDR_STATUS = 12'h008;
    localparam [11:0] ADDR_IRQ_STATUS = 12'h00C;
    localparam [11:0] ADDR_IRQ_ENABLE = 12'h010;
    localparam [11:0] ADDR_EI = 12'h020;
    localparam [11:0] ADDR_KI = 12'h024;
    localparam [11:0] ADDR_TINC = 12'h028;
    localparam [11:0] ADDR_E_OFFSET = 12'h030;
    localparam [11:0] ADDR_E_SCALE = 12'h034;
    localparam [11:0] ADDR_Q_OFFSET = 12'h038;
    localparam [11:0] ADDR_Q_SCALE = 12'h03C;
    localparam [11:0] ADDR_TABLE_ADDR = 12'h040;
    localparam [11:0] ADDR_TABLE_DATA_LO = 12'h044;
    localparam [11:0] ADDR_TABLE_DATA_HI = 12'h048;
    localparam [11:0] ADDR_TABLE_WRITE = 12'h04C;
    localparam [11:0] ADDR_ACCEPTED0 = 12'h080;
    localparam [11:0] ADDR_ACCEPTED1 = 12'h084;
    localparam [11:0] ADDR_REJECTED = 12'h088;
    localparam [11:0] ADDR_MERGED = 12'h08C;
    localparam [11:0] ADDR_STALLED = 12'h090;
    localparam [11:0] ADDR_SATURATED = 12'h094;

    localparam [31:0] BLOCK_ID = 32'h5242_4E00 + KIN_WIDTH;

    localparam [2:0] COMMAND_START = 3'd1;
    localparam [2:0] COMMAND_CLEAR = 3'd4;
    localparam [2:0] COMMAND_TABLE = 3'd5;

    localparam [1:0] RESPONSE_OKAY = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    localparam [2:0] BUS_IDLE = 3'd0;
    localparam [2:0] BUS_WRITE = 3'd1;
    localparam [2:0] BUS_COMMAND = 3'd2;
    localparam [2:0] BUS_WRITE_RESPONSE = 3'd3;
    localparam [2:0] BUS_READ = 3'd4;
    localparam [2:0] BUS_READ_RESPONSE = 3'd5;

    reg [2:0] bus_state;
    reg [2:0] irq_status;
    reg [2:0] irq_enable;
    reg [31:0] table_data_low;
    reg [31:0] table_data_high;

    assign table_data = {table_data_high, table_data_low};

    // Take a write
    wire write_take;
    wire write_full;
    wire write_register;

    assign write_take = (bus_state == BUS_WRITE) & s_axi_awvalid & s_axi_wvalid;
    assign write_full = (s_axi_wstrb == 4'b1111);
    assign write_register = write_take & write_full;

    // Decode the write address
    reg write_allowed;
    reg write_command;

    always @(*) begin
        write_allowed = 1'b0;
        write_command = 1'b0;
        case (s_axi_awaddr)
            ADDR_CMD: begin
                write_command = (s_axi_wdata[2:0] >= COMMAND_START) & (s_axi_wdata[2:0] <= COMMAND_CLEAR);
                write_allowed = write_command;
            end
            ADDR_TABLE_WRITE: begin
                write_command = 1'b1;
                write_allowed = 1'b1;
            end
            ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_EI, ADDR_KI, ADDR_TINC, ADDR_E_OFFSET, ADDR_E_SCALE, ADDR_Q_OFFSET, ADDR_Q_SCALE, ADDR_TABLE_ADDR, ADDR_TABLE_DATA_LO, ADDR_TABLE_DATA_HI: begin
                write_allowed = 1'b1;
            end
            default: begin
                write_allowed = 1'b0;
            end
        endcase
    end

    // A command goes to the core unless the core is in reset
    wire command_start;

    assign command_start = write_register & write_command & ~core_reset_active;

    // Take a read
    wire read_take;

    assign read_take = (bus_state == BUS_READ) & s_axi_arvalid;

    // Select the read data
    // Status and counters are read straight from their core registers.
    reg [31:0] read_value;
    reg read_allowed;

    always @(*) begin
        read_value = 32'd0;
        read_allowed = 1'b1;
        case (s_axi_araddr)
            ADDR_ID: begin
                read_value = BLOCK_ID;
            end
            ADDR_CMD: begin
                read_value = 32'd0;
            end
            ADDR_STATUS: begin
                read_value = {27'd0, core_busy, core_reset_active, core_state};
            end
            ADDR_IRQ_STATUS: begin
                read_value = {29'd0, irq_status};
            end
            ADDR_IRQ_ENABLE: begin
                read_value = {29'd0, irq_enable};
            end
            ADDR_EI: begin
                read_value[KIN_WIDTH-1:0] = ei;
            end
            ADDR_KI: begin
                read_value[KIN_WIDTH-1:0] = ki;
            end
            ADDR_TINC: begin
                read_value[23:0] = tinc;
            end
            ADDR_E_OFFSET: begin
                read_value[KIN_WIDTH:0] = e_offset;
            end
            ADDR_E_SCALE: begin
                read_value[15:0] = e_scale;
            end
            ADDR_Q_OFFSET: begin
                read_value[KIN_WIDTH-1:0] = q_offset;
            end
            ADDR_Q_SCALE: begin
                read_value[15:0] = q_scale;
            end
            ADDR_TABLE_ADDR: begin
                read_value[8:0] = table_addr;
            end
            ADDR_TABLE_DATA_LO: begin
                read_value = table_data_low;
            end
            ADDR_TABLE_DATA_HI: begin
                read_value = table_data_high;
            end
            ADDR_TABLE_WRITE: begin
                read_value = 32'd0;
            end
            ADDR_ACCEPTED0: begin
                read_value = accepted0_count;
            end
            ADDR_ACCEPTED1: begin
                read_value = accepted1_count;
            end
            ADDR_REJECTED: begin
                read_value = rejected_count;
            end
            ADDR_MERGED: begin
                read_value = merged_count;
            end
            ADDR_STALLED: begin
                read_value = stalled_count;
            end
            ADDR_SATURATED: begin
                read_value = saturated_count;
            end
            default: begin
                read_allowed = 1'b0;
            end
        endcase
    end

    // Step the bus state and drive the handshakes
    always @(posedge ctrl_clk or negedge ctrl_reset_n) begin
        if (!ctrl_reset_n) begin
            bus_state <= BUS_IDLE;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESPONSE_OKAY;
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= RESPONSE_OKAY;
            command_request <= 1'b0;
            command_code <= 3'd0;
        end else begin
            case (bus_state)
                BUS_IDLE: begin
                    if (s_axi_awvalid & s_axi_wvalid) begin
                        bus_state <= BUS_WRITE;
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                    end else if (s_axi_arvalid) begin
                        bus_state <= BUS_READ;
                        s_axi_arready <= 1'b1;
                    end
                end
                BUS_WRITE: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready <= 1'b0;
                    if (command_start) begin
                        bus_state <= BUS_COMMAND;
                        command_request <= 1'b1;
                        if (s_axi_awaddr == ADDR_TABLE_WRITE) begin
                            command_code <= COMMAND_TABLE;
                        end else begin
                            command_code <= s_axi_wdata[2:0];
                        end
                    end else if (write_take) begin
                        bus_state <= BUS_WRITE_RESPONSE;
                        s_axi_bvalid <= 1'b1;
                        if (write_full & write_allowed & ~write_command) begin
                            s_axi_bresp <= RESPONSE_OKAY;
                        end else begin
                            s_axi_bresp <= RESPONSE_SLVERR;
                        end
                    end else begin
                        bus_state <= BUS_IDLE;
                    end
                end
                BUS_COMMAND: begin
                    if (command_acknowledge) begin
                        bus_state <= BUS_WRITE_RESPONSE;
                        command_request <= 1'b0;
                        s_axi_bvalid <= 1'b1;
                        if (command_refused) begin
                            s_axi_bresp <= RESPONSE_SLVERR;
                        end else begin
                            s_axi_bresp <= RESPONSE_OKAY;
                        end
                    end else if (core_reset_active) begin
                        bus_state <= BUS_WRITE_RESPONSE;
                        command_request <= 1'b0;
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp <= RESPONSE_SLVERR;
                    end
                end
                BUS_WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        bus_state <= BUS_IDLE;
                        s_axi_bvalid <= 1'b0;
                    end
                end
                BUS_READ: begin
                    s_axi_arready <= 1'b0;
                    if (read_take) begin
                        bus_state <= BUS_READ_RESPONSE;
                        s_axi_rvalid <= 1'b1;
                        s_axi_rdata <= read_value;
                        if (read_allowed) begin
                            s_axi_rresp <= RESPONSE_OKAY;
                        end else begin
                            s_axi_rresp <= RESPONSE_SLVERR;
                        end
                    end else begin
                        bus_state <= BUS_IDLE;
                    end
                end
                BUS_READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        bus_state <= BUS_IDLE;
                        s_axi_rvalid <= 1'b0;
                    end
                end
                default: begin
                    bus_state <= BUS_IDLE;
                end
            endcase
        end
    end

    // Write the registers
    always @(posedge ctrl_clk or negedge ctrl_reset_n) begin
        if (!ctrl_reset_n) begin
            ei <= {KIN_WIDTH{1'b0}};
            ki <= {KIN_WIDTH{1'b0}};
            tinc <= 24'd0;
            e_offset <= {(KIN_WIDTH + 1){1'b0}};
            e_scale <= 16'd0;
            q_offset <= {KIN_WIDTH{1'b0}};
            q_scale <= 16'd0;
            table_addr <= 9'd0;
            table_data_low <= 32'd0;
            table_data_high <= 32'd0;
        end else if (write_register) begin
            case (s_axi_awaddr)
                ADDR_EI: begin
                    ei <= s_axi_wdata[KIN_WIDTH-1:0];
                end
                ADDR_KI: begin
                    ki <= s_axi_wdata[KIN_WIDTH-1:0];
                end
                ADDR_TINC: begin
                    tinc <= s_axi_wdata[23:0];
                end
                ADDR_E_OFFSET: begin
                    e_offset <= s_axi_wdata[KIN_WIDTH:0];
                end
                ADDR_E_SCALE: begin
                    e_scale <= s_axi_wdata[15:0];
                end
                ADDR_Q_OFFSET: begin
                    q_offset <= s_axi_wdata[KIN_WIDTH-1:0];
                end
                ADDR_Q_SCALE: begin
                    q_scale <= s_axi_wdata[15:0];
                end
                ADDR_TABLE_ADDR: begin
                    table_addr <= s_axi_wdata[8:0];
                end
                ADDR_TABLE_DATA_LO: begin
                    table_data_low <= s_axi_wdata;
                end
                ADDR_TABLE_DATA_HI: begin
                    table_data_high <= s_axi_wdata;
                end
                default: begin
                end
            endcase
        end
    end

    // Collect done events and drive irq
    // A new event wins over a write-one-to-clear in the same cycle.
    wire write_irq_status;
    wire write_irq_enable;
    wire [2:0] irq_set;
    wire [2:0] irq_clear;
    wire [2:0] irq_status_next;
    wire [2:0] irq_enable_next;

    assign write_irq_status = write_register & (s_axi_awaddr == ADDR_IRQ_STATUS);
    assign write_irq_enable = write_register & (s_axi_awaddr == ADDR_IRQ_ENABLE);
    assign irq_set = done_event & ~done_seen;
    assign irq_clear = write_irq_status ? s_axi_wdata[2:0] : 3'b000;
    assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
    assign irq_enable_next = write_irq_enable ? s_axi_wdata[2:0] : irq_enable;

    always @(posedge ctrl_clk or negedge ctrl_reset_n) begin
        if (!ctrl_reset_n) begin
            done_seen <= 3'b000;
            irq_status <= 3'b000;
            irq_enable <= 3'b000;
            irq <= 1'b0;
        end else begin
            done_seen <= done_event;
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

endmodule
