// Scan shift testbench

`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 40.0;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  nemours_rbn dut (
    .clk(clk),
    .rst_n(1'b1),
    .ctrl_rst_n(1'b1),
    .ctrl_phase(),
    .evt0_valid(1'b0),
    .evt0_ready(),
    .evt0_pixel(9'd0),
    .evt0_tof(24'd0),
    .evt1_valid(1'b0),
    .evt1_ready(),
    .evt1_pixel(9'd0),
    .evt1_tof(24'd0),
    .rdo_valid(),
    .rdo_ready(1'b0),
    .rdo_data(),
    .rdo_last(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int flush_bits;
  int pattern_bits;
  int total_bits;

  // Give the bit shifted into a chain at a cycle
  // The chain is flushed with zeros, then takes the marker 1110, its index
  // as three bits each followed by 0, and 0011 repeated, then zeros again.
  // No run of three ones follows the marker, so the pattern matches itself
  // at no shift but zero.
  function automatic logic stimulus(int chain, int cycle);
    int bit_index;
    bit_index = cycle - flush_bits;
    if (bit_index < 0 || bit_index >= pattern_bits) return 1'b0;
    if (bit_index < 4) return bit_index != 3;
    if (bit_index < 10) return (bit_index % 2 == 0) ? logic'((chain >> (2 - (bit_index - 4) / 2)) & 1) : 1'b0;
    return ((bit_index - 10) % 4) >= 2;
  endfunction

  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];
  int chain_count;
  bit failed;

  initial begin
    // Read the chains traced from the netlist
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("FAIL: expected +chains=%0d from the netlist", CHAINS);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      name = $sformatf("inverted_%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) inverted[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
    flush_bits = 2 * longest + 8;
    pattern_bits = longest + 10;
    total_bits = flush_bits + pattern_bits + longest + 8;
    $display("shifting %0d cycles at %0.0f ns, longest chain %0d flops", total_bits, SHIFT_PERIOD, longest);

    // Shift, sampling each output and driving each input at the falling edge
    // The output after cycle rising edges must equal the input driven length
    // cycles earlier. Before that it holds the unknown start state.
    for (int cycle = 0; cycle < total_bits; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = stimulus(chain, cycle - length[chain]) ^ logic'(inverted[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, cycle);
      if (cycle % 1000 == 0) $display("cycle %0d", cycle);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > pattern_bits) begin
        $display("chain %0d: %0d flops, %0d bits compared, pass", chain, length[chain], compared[chain]);
      end else begin
        failed = 1;
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong from cycle %0d, FAIL",
                 chain, length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed) begin
      $display("FAIL: scan shift");
      $fatal(1);
    end
    $display("PASS: scan shift through %0d chains", CHAINS);
    $finish;
  end

endmodule
