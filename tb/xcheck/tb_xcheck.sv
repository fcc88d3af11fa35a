// Unknown-value check of the control outputs after reset

`timescale 1ns / 1ps

module tb_xcheck;

  localparam realtime PERIOD = 8.695;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_SPLIT = 3;
  localparam int RESET_LATENCY = 12;
  localparam int IDLE_CYCLES = 400;
  localparam int CONTROLS = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  wire ctrl_phase;
  wire evt0_ready;
  wire evt1_ready;
  wire rdo_valid;
  wire rdo_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire irq;

  nemours_rbn dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_phase(ctrl_phase),
    .evt0_valid(1'b0),
    .evt0_ready(evt0_ready),
    .evt0_pixel(9'd0),
    .evt0_tof(24'd0),
    .evt1_valid(1'b0),
    .evt1_ready(evt1_ready),
    .evt1_pixel(9'd0),
    .evt1_tof(24'd0),
    .rdo_valid(rdo_valid),
    .rdo_ready(1'b1),
    .rdo_data(),
    .rdo_last(rdo_last),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  always #(PERIOD / 2) clk = ~clk;

  wire [CONTROLS-1:0] controls = {evt0_ready, evt1_ready, rdo_valid, rdo_last, s_axi_awready, s_axi_wready,
                                  s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, ctrl_phase};
  string names [CONTROLS] = '{"ctrl_phase", "irq", "s_axi_rvalid", "s_axi_arready", "s_axi_bvalid",
                              "s_axi_wready", "s_axi_awready", "rdo_last", "rdo_valid", "evt1_ready", "evt0_ready"};

  bit checking = 1'b0;
  int edges = 0;
  int unknown_edges [CONTROLS];
  int first_edge [CONTROLS];

  // Sample every control output at each rising clk edge once both domains run
  always @(posedge clk) begin
    if (checking) begin
      edges++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_edges[index] == 0) begin
            first_edge[index] = edges;
            $display("%0.3f ns: %s is %b", $realtime, names[index], controls[index]);
          end
          unknown_edges[index]++;
        end
      end
    end
  end

  int failures;

  initial begin
    for (int index = 0; index < CONTROLS; index++) unknown_edges[index] = 0;

    // Reset both domains, releasing the core first
    // Both pins are low from time 0. The control domain is out of reset at
    // most 12 clk cycles after its pin rises, so sampling starts there.
    $display("resetting both domains for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_SPLIT) @(negedge clk);
    ctrl_rst_n = 1'b1;
    repeat (RESET_LATENCY) @(negedge clk);

    // Idle and sample
    $display("sampling %0d control outputs for %0d idle cycles", CONTROLS, IDLE_CYCLES);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    checking = 1'b0;

    // Report
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_edges[index] != 0) begin
        failures++;
        $display("%s: unknown at %0d of %0d edges, first at edge %0d", names[index], unknown_edges[index], edges,
                 first_edge[index]);
      end
    end
    if (edges != IDLE_CYCLES) begin
      $display("FAIL: %0d edges sampled, %0d expected", edges, IDLE_CYCLES);
      $fatal(1);
    end
    if (failures != 0) begin
      $display("FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
      $fatal(1);
    end
    $display("PASS: %0d control outputs known at all %0d edges after reset", CONTROLS, edges);
    $finish;
  end

endmodule
