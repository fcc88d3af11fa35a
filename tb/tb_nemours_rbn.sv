// Top-level testbench of nemours_rbn

`timescale 1ns / 1ps

module tb_nemours_rbn;
  import rbn_ref_pkg::*;

  // lane source kinds
  localparam int SOURCE_OFF      = 0;
  localparam int SOURCE_QUEUE    = 1;
  localparam int SOURCE_UNIFORM  = 2;
  localparam int SOURCE_PAIR     = 3;
  localparam int SOURCE_CONFLICT = 4;
  localparam int SOURCE_PEAK     = 5;

  // latency probes
  localparam int PROBE_LANE0    = 0;
  localparam int PROBE_LANE1    = 1;
  localparam int PROBE_CONFLICT = 2;
  localparam int PROBE_TRAIL    = 3;
  localparam int PROBE_REJECT   = 4;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // marks a transaction that got no response; a target never answers EXOKAY
  localparam logic [1:0] RESP_NONE = 2'b01;

  // upper bound of pipeline cycles between a handshake and its counter update
  localparam int COUNT_LAG = 40;

  // cycles from filling the lanes to the STOP offer in the drain probes
  localparam int DRAIN_STOP_WAIT = 48;

  typedef struct {
    event_t ev;
    longint at_edge;
  } taken_t;

  typedef struct {
    int     counter;
    longint at_edge;
    longint value;
  } counter_read_t;

  typedef struct {
    longint earliest;
    longint latest;
  } occurrence_t;

  typedef struct {
    longint at_edge;
    bit     busy;
  } poll_t;

  typedef struct {
    int     probe;
    longint at_edge;
    int     state;
  } state_poll_t;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  wire         ctrl_phase;
  wire         evt0_ready;
  wire         evt1_ready;
  wire         rdo_valid;
  logic        rdo_ready = 1'b0;
  wire  [31:0] rdo_data;
  wire         rdo_last;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire         irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic   lane_valid [2] = '{1'b0, 1'b0};
  event_t lane_event [2] = '{'0, '0};

  nemours_rbn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .ctrl_phase    (ctrl_phase),
    .evt0_valid    (lane_valid[0]),
    .evt0_ready    (evt0_ready),
    .evt0_pixel    (lane_event[0].pixel),
    .evt0_tof      (lane_event[0].tof),
    .evt1_valid    (lane_valid[1]),
    .evt1_ready    (evt1_ready),
    .evt1_pixel    (lane_event[1].pixel),
    .evt1_tof      (lane_event[1].tof),
    .rdo_valid     (rdo_valid),
    .rdo_ready     (rdo_ready),
    .rdo_data      (rdo_data),
    .rdo_last      (rdo_last),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // bench state

  string  test_name = "workload";
  int     seed = 1;
  bit     eco_priority = 1'b0;
  real    period_ns = 8.695;
  longint cycle = 0;
  longint watchdog_limit = 200000;
  int     error_count = 0;
  int     max_errors = 12;
  int     width = 16;
  event   sampled;

  // sampled outputs, valid from the sample point to the next clock edge
  bit          s_phase;
  bit          s_ready [2];
  bit          s_rdo_valid;
  logic [31:0] s_rdo_data;
  bit          s_rdo_last;
  bit          s_awready;
  bit          s_wready;
  bit          s_bvalid;
  logic [1:0]  s_bresp;
  bit          s_arready;
  bit          s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;
  bit          s_irq;

  // reset pins as seen by the clock edges
  int     rst_low_edges = 0;
  int     ctrl_low_edges = 0;
  int     both_low_edges = 0;
  longint rst_low_last = -100;
  bit     core_reset_seen = 1'b0;
  longint ctrl_low_last = -100;
  longint rst_rise_edge = -100;
  longint ctrl_rise_edge = -100;

  // control clock phase
  bit     phase_free = 1'b1;
  bit     phase_stop_long = 1'b0;
  bit     prev_phase = 1'b0;
  longint phase_release = -1;
  int     restart_delay = -1;

  // AXI4-Lite host and reset pins, applied to the ports by the clock process
  logic [11:0] host_awaddr = '0;
  logic        host_awvalid = 1'b0;
  logic [31:0] host_wdata = '0;
  logic [3:0]  host_wstrb = '0;
  logic        host_wvalid = 1'b0;
  logic        host_bready = 1'b0;
  logic [11:0] host_araddr = '0;
  logic        host_arvalid = 1'b0;
  logic        host_rready = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        host_ctrl_rst_n = 1'b0;
  bit     write_active = 1'b0;
  bit     read_active = 1'b0;
  int     response_hold = 0;
  logic [31:0] shadow [1024];

  // lanes
  int     source [2] = '{SOURCE_OFF, SOURCE_OFF};
  event_t lane_queue [2][$];
  bit     lane_taken [2] = '{1'b0, 1'b0};
  bit     lanes_may_take = 1'b0;
  longint take_start_edge = NEVER;
  longint take_limit_edge = NEVER;
  bit     segment_active = 1'b0;
  bit     lane_started [2];
  bit     lane_gap [2];
  taken_t segment_log [2][$];
  longint run_edges [2][$];
  longint window_start = NEVER;
  longint window_end = NEVER;
  longint window_count [2];
  longint ready_fall_edge [2] = '{-1, -1};

  // readout sink
  int          rdo_ready_percent = 100;
  bit          rdo_expect = 1'b0;
  logic [31:0] rdo_words [$];
  bit          rdo_prev_pending = 1'b0;
  logic [31:0] rdo_prev_data;
  bit          rdo_prev_last;

  // table and stimulus pools
  int          pixels [$];
  logic [63:0] planned_entry [512];
  logic [63:0] table_entry [512];
  event_t      pool_event [BINS][4];
  int          pool_count [BINS];
  int          bank_bins [8][$];
  // Arrays of queues are sized to a power of two: Verilator 5.046 drops push_back on a
  // variably indexed element of any other size.
  event_t      reject_pool [8][$];
  event_t      pair_event [2];
  int          conflict_bins [2][3];
  event_t      saturate_event [2];
  longint      peak_saturate_cycles = 0;
  longint      peak_sent [2];
  int          peak_banks_low [2];

  // drain probes: edge at which the lanes stopped, edge of the conflict pair, STATUS polls
  longint      drain_fall [$];
  longint      drain_pair [$];
  state_poll_t drain_polls [$];

  // reference state
  constants_t    run_k;
  longint        exp_map [BINS];
  bit            exp_map_known = 1'b0;
  longint        exp_counter [6];
  occurrence_t   occurrences [8][$];
  counter_read_t counter_reads [$];
  int            prio_lane = 0;
  int            lane1_losses = 0;
  int            reject_reasons [2][6];

  // ------------------------------------------------------------------
  // reporting

  function automatic void finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (error_count >= max_errors) finish_bench();
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // clock, drive and sample points

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    eco_priority = $test$plusargs("eco");
    void'($urandom(seed));
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      cycle++;
      count_reset_edges();
      if (cycle > watchdog_limit) begin
        fail("watchdog expired");
        finish_bench();
      end
      #(period_ns / 2.0);
      clk = 1'b0;
      drive_ports();
      #(period_ns / 4.0);
      apply_host_inputs();
      sample_ports();
      -> sampled;
      #(period_ns / 4.0);
    end
  end

  function automatic void count_reset_edges();
    if (!rst_n) begin
      rst_low_edges++;
      rst_low_last = cycle;
      if (rst_low_edges >= 4) core_reset_seen = 1'b1;
    end else begin
      if (rst_low_edges > 0) rst_rise_edge = cycle;
      rst_low_edges = 0;
    end
    if (!ctrl_rst_n) begin
      ctrl_low_edges++;
      ctrl_low_last = cycle;
    end else begin
      if (ctrl_low_edges > 0) ctrl_rise_edge = cycle;
      ctrl_low_edges = 0;
    end
    both_low_edges = (!rst_n && !ctrl_rst_n) ? both_low_edges + 1 : 0;
  endfunction

  // Present the next lane events and host-link ready, half a cycle before the edge.
  function automatic void drive_ports();
    for (int lane = 0; lane < 2; lane++) begin
      if (source[lane] == SOURCE_OFF) lane_valid[lane] = 1'b0;
      else if (lane_taken[lane] || !lane_valid[lane]) begin
        bit     valid;
        event_t ev;
        ev = next_source_event(lane, valid);
        lane_valid[lane] = valid;
        if (valid) lane_event[lane] = ev;
      end
      lane_taken[lane] = 1'b0;
      if (segment_active) begin
        if (lane_valid[lane] && lane_gap[lane])
          fail($sformatf("bench: lane %0d restarted inside a segment", lane));
        if (lane_valid[lane]) lane_started[lane] = 1'b1;
        else if (lane_started[lane]) lane_gap[lane] = 1'b1;
      end
    end
    rdo_ready = ($urandom_range(0, 99) < rdo_ready_percent);
    scan_in = 8'($urandom);
  endfunction

  // Copy the host's inputs to the ports. Verilator 5.046 can miss combinational updates in
  // the design when a class method writes a port, so the ports are written only from here.
  function automatic void apply_host_inputs();
    s_axi_awaddr  = host_awaddr;
    s_axi_awvalid = host_awvalid;
    s_axi_wdata   = host_wdata;
    s_axi_wstrb   = host_wstrb;
    s_axi_wvalid  = host_wvalid;
    s_axi_bready  = host_bready;
    s_axi_araddr  = host_araddr;
    s_axi_arvalid = host_arvalid;
    s_axi_rready  = host_rready;
    rst_n         = host_rst_n;
    ctrl_rst_n    = host_ctrl_rst_n;
  endfunction

  function automatic void sample_ports();
    longint next_edge = cycle + 1;

    // edge at which evtN_ready last fell
    if (s_ready[0] && evt0_ready !== 1'b1) ready_fall_edge[0] = cycle;
    if (s_ready[1] && evt1_ready !== 1'b1) ready_fall_edge[1] = cycle;

    s_phase     = (ctrl_phase === 1'b1);
    s_ready[0]  = (evt0_ready === 1'b1);
    s_ready[1]  = (evt1_ready === 1'b1);
    s_rdo_valid = (rdo_valid === 1'b1);
    s_rdo_data  = rdo_data;
    s_rdo_last  = (rdo_last === 1'b1);
    s_awready   = (s_axi_awready === 1'b1);
    s_wready    = (s_axi_wready === 1'b1);
    s_bvalid    = (s_axi_bvalid === 1'b1);
    s_bresp     = s_axi_bresp;
    s_arready   = (s_axi_arready === 1'b1);
    s_rvalid    = (s_axi_rvalid === 1'b1);
    s_rdata     = s_axi_rdata;
    s_rresp     = s_axi_rresp;
    s_irq       = (irq === 1'b1);

    // event handshakes at the coming edge
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_valid[lane] && s_ready[lane]) begin
        lane_taken[lane] = 1'b1;
        record_handshake(lane, lane_event[lane], next_edge);
      end
    end

    // readout stream
    if (rdo_prev_pending && core_reset_seen && cycle - rst_low_last > 8) begin
      if (!s_rdo_valid || s_rdo_data !== rdo_prev_data || s_rdo_last != rdo_prev_last)
        fail("readout word changed or vanished before the host link took it");
    end
    // outputs are undefined until the first core reset has passed its synchronizer
    if (s_rdo_valid && rdo_ready && core_reset_seen) begin
      int index = rdo_words.size();
      if (!rdo_expect || index >= BINS) fail($sformatf("unexpected readout word %0d", index));
      else begin
        if (s_rdo_last != (index == BINS - 1))
          fail($sformatf("rdo_last is %0d on word %0d", s_rdo_last, index));
        rdo_words.push_back(s_rdo_data);
      end
    end
    rdo_prev_pending = s_rdo_valid && !rdo_ready;
    rdo_prev_data    = s_rdo_data;
    rdo_prev_last    = s_rdo_last;

    check_control_phase();

    // no transfer while the logic behind a port is in reset
    if (rst_low_edges >= 4 && (s_ready[0] || s_ready[1] || s_rdo_valid))
      fail("evtN_ready or rdo_valid high while rst_n has been low for 4 cycles");
    if (ctrl_low_edges >= 4 && (s_awready || s_wready || s_arready || s_bvalid || s_rvalid || s_irq))
      fail("AXI ready, valid or irq high while ctrl_rst_n has been low for 4 cycles");

    // responses only to transactions in flight
    if (ctrl_rst_n && ctrl_low_edges == 0 && cycle - ctrl_rise_edge > 0) begin
      if (s_bvalid && !write_active) fail("s_axi_bvalid without a write in flight");
      if (s_rvalid && !read_active) fail("s_axi_rvalid without a read in flight");
    end
  endfunction

  // The control clock stops while both resets are low and restarts from a fixed phase. Resets
  // that follow each other within the synchronizer delay may meet inside, so they count as both.
  function automatic void check_control_phase();
    if (cycle - rst_low_last <= 3 && cycle - ctrl_low_last <= 3) begin
      phase_free = 1'b1;
      phase_release = -1;
      if (both_low_edges >= 4) phase_stop_long = 1'b1;
      if (both_low_edges >= 5 && s_phase) fail("ctrl_phase high while both resets are low");
    end else if (phase_free) begin
      if (phase_release < 0) phase_release = cycle;
      if (s_phase) begin
        phase_free = 1'b0;
        prev_phase = 1'b1;
        if (phase_stop_long) begin
          int delay = int'(cycle - phase_release);
          if (restart_delay < 0) begin
            restart_delay = delay;
            note($sformatf("ctrl_phase restarts %0d cycles after the reset window", delay));
          end else if (delay != restart_delay)
            fail($sformatf("ctrl_phase restarted after %0d cycles, before after %0d", delay, restart_delay));
        end
        phase_stop_long = 1'b0;
      end else if (cycle - phase_release > 12)
        fail("ctrl_phase did not restart within 12 cycles of the reset release");
    end else begin
      if (s_phase == prev_phase) fail("ctrl_phase did not alternate");
      prev_phase = s_phase;
    end
  endfunction

  function automatic void record_handshake(int lane, event_t ev, longint at_edge);
    taken_t entry;
    if (!lanes_may_take || at_edge <= take_start_edge || at_edge > take_limit_edge)
      fail($sformatf("lane %0d took an event at edge %0d outside RUN", lane, at_edge));
    entry.ev      = ev;
    entry.at_edge = at_edge;
    if (!segment_active) fail($sformatf("bench: lane %0d took an event outside a segment", lane));
    segment_log[lane].push_back(entry);
    run_edges[lane].push_back(at_edge);
    if (at_edge >= window_start && at_edge < window_end) window_count[lane]++;
  endfunction

  // ------------------------------------------------------------------
  // lane sources

  function automatic event_t pool_pick(int bin);
    return pool_event[bin][$urandom_range(0, pool_count[bin] - 1)];
  endfunction

  function automatic int random_bin_in_bank(int bank);
    return bank_bins[bank][$urandom_range(0, bank_bins[bank].size() - 1)];
  endfunction

  function automatic event_t uniform_event();
    return pool_pick(random_bin_in_bank($urandom_range(0, 7)));
  endfunction

  function automatic event_t reject_event();
    int reason;
    do reason = $urandom_range(1, 5); while (reject_pool[reason].size() == 0);
    return reject_pool[reason][$urandom_range(0, reject_pool[reason].size() - 1)];
  endfunction

  // Event in a bank other than those excluded, for conflict-free filling.
  function automatic event_t filler_event(int bank_a, int bank_b);
    int bank;
    do bank = $urandom_range(0, 7); while (bank == bank_a || bank == bank_b);
    return pool_pick(random_bin_in_bank(bank));
  endfunction

  function automatic event_t next_source_event(int lane, output bit valid);
    event_t ev = '0;
    valid = 1'b1;
    case (source[lane])
      SOURCE_QUEUE: begin
        if (lane_queue[lane].size() > 0) ev = lane_queue[lane].pop_front();
        else valid = 1'b0;
      end
      SOURCE_UNIFORM: ev = uniform_event();
      SOURCE_PAIR: ev = pair_event[lane];
      SOURCE_CONFLICT: begin
        if ($urandom_range(0, 99) < 15) ev = reject_event();
        else ev = pool_pick(conflict_bins[$urandom_range(0, 1)][$urandom_range(0, 2)]);
      end
      SOURCE_PEAK: begin
        int draw = $urandom_range(0, 99);
        if (peak_sent[lane] < peak_saturate_cycles || draw < 35) ev = saturate_event[lane];
        else if (draw < 65) ev = reject_event();
        else ev = pool_pick(random_bin_in_bank(peak_banks_low[lane] + $urandom_range(0, 3)));
        peak_sent[lane]++;
      end
      default: valid = 1'b0;
    endcase
    return ev;
  endfunction

  class bench;

    // ------------------------------------------------------------------
    // time helpers

    static task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // Wait for the drive point right after a ctrl_clk edge, where the host drives.
    static task align_control_edge();
      do @(sampled); while (!s_phase);
      @(negedge clk);
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite host

    static task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output logic [1:0] resp, output longint aw_edge, output longint b_edge,
                          output bit dropped);
      bit     aw_done = 1'b0;
      bit     w_done = 1'b0;
      bit     b_done = 1'b0;
      int     hold = response_hold;
      longint started = cycle;

      resp    = RESP_NONE;
      aw_edge = -1;
      b_edge  = -1;
      dropped = 1'b0;
      align_control_edge();
      write_active  = 1'b1;
      host_awaddr  = address;
      host_awvalid = 1'b1;
      host_wdata   = data;
      host_wstrb   = strobe;
      host_wvalid  = 1'b1;
      host_bready  = (hold == 0);
      while (!b_done && !dropped) begin
        @(sampled);
        if (s_phase) begin
          bit aw_now = host_awvalid && s_awready;
          bit w_now  = host_wvalid && s_wready;
          if (s_bvalid && !(aw_done && w_done)) fail("write response before the write was taken");
          if (aw_now != w_now) fail("s_axi_awready and s_axi_wready not raised together");
          if (aw_now) begin
            aw_done = 1'b1;
            aw_edge = cycle + 1;
          end
          if (w_now) w_done = 1'b1;
          if (s_bvalid && host_bready) begin
            b_done = 1'b1;
            b_edge = cycle + 1;
            resp   = s_bresp;
            if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("write response %b", resp));
          end else if (s_bvalid && hold > 0) hold--;
        end
        if (!b_done && !host_ctrl_rst_n) dropped = 1'b1;
        if (!b_done && cycle - started > 3000) begin
          fail($sformatf("no response to the write of 0x%03h", address));
          dropped = 1'b1;
        end
        @(negedge clk);
        if (aw_done || dropped) host_awvalid = 1'b0;
        if (w_done || dropped) host_wvalid = 1'b0;
        host_bready = !b_done && !dropped && hold == 0;
      end
      write_active = 1'b0;
    endtask

    static task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                         output longint ar_edge, output bit dropped);
      bit     ar_done = 1'b0;
      bit     r_done = 1'b0;
      int     hold = response_hold;
      longint started = cycle;

      data    = 'x;
      resp    = RESP_NONE;
      ar_edge = -1;
      dropped = 1'b0;
      align_control_edge();
      read_active   = 1'b1;
      host_araddr  = address;
      host_arvalid = 1'b1;
      host_rready  = (hold == 0);
      while (!r_done && !dropped) begin
        @(sampled);
        if (s_phase) begin
          if (s_rvalid && !ar_done) fail("read response before the address was taken");
          if (host_arvalid && s_arready) begin
            ar_done = 1'b1;
            ar_edge = cycle + 1;
          end
          if (s_rvalid && host_rready) begin
            r_done = 1'b1;
            data   = s_rdata;
            resp   = s_rresp;
            if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("read response %b", resp));
          end else if (s_rvalid && hold > 0) hold--;
        end
        if (!r_done && !host_ctrl_rst_n) dropped = 1'b1;
        if (!r_done && cycle - started > 3000) begin
          fail($sformatf("no response to the read of 0x%03h", address));
          dropped = 1'b1;
        end
        @(negedge clk);
        if (ar_done || dropped) host_arvalid = 1'b0;
        host_rready = !r_done && !dropped && hold == 0;
      end
      read_active = 1'b0;
    endtask

    // Write and keep the shadow of the register file.
    static task write_response(input logic [11:0] address, input logic [31:0] data,
                               output logic [1:0] resp);
      longint aw_edge;
      longint b_edge;
      bit     dropped;
      axi_write(address, data, 4'hF, resp, aw_edge, b_edge, dropped);
      if (resp == RESP_OKAY && register_is_rw(address))
        shadow[address[11:2]] = data & register_mask(address, width);
    endtask

    static task write_register(input logic [11:0] address, input logic [31:0] data);
      logic [1:0] resp;
      write_response(address, data, resp);
      if (resp !== RESP_OKAY) fail($sformatf("write of 0x%08h to 0x%03h answered %b", data, address, resp));
    endtask

    static task write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected, input string what);
      logic [1:0] resp;
      longint     aw_edge;
      longint     b_edge;
      bit         dropped;
      axi_write(address, data, strobe, resp, aw_edge, b_edge, dropped);
      if (resp !== expected) fail($sformatf("%s: response %b, expected %b", what, resp, expected));
      if (resp == RESP_OKAY && strobe == 4'hF && register_is_rw(address))
        shadow[address[11:2]] = data & register_mask(address, width);
    endtask

    static task read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] resp;
      longint     ar_edge;
      bit         dropped;
      axi_read(address, data, resp, ar_edge, dropped);
      if (resp !== RESP_OKAY) fail($sformatf("read of 0x%03h answered %b", address, resp));
    endtask

    static task read_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [1:0] expected_resp, input string what);
      logic [31:0] data;
      logic [1:0]  resp;
      longint      ar_edge;
      bit          dropped;
      axi_read(address, data, resp, ar_edge, dropped);
      if (resp !== expected_resp || data !== expected)
        fail($sformatf("%s: read 0x%08h (%b), expected 0x%08h (%b)", what, data, resp, expected, expected_resp));
    endtask

    static task read_status(output int state, output bit core_reset, output bit busy, output longint ar_edge);
      logic [31:0] data;
      logic [1:0]  resp;
      bit          dropped;
      axi_read(ADDR_STATUS, data, resp, ar_edge, dropped);
      if (resp !== RESP_OKAY) fail($sformatf("STATUS read answered %b", resp));
      if (data[31:5] !== '0) fail($sformatf("STATUS unused bits set: 0x%08h", data));
      state      = int'(data[2:0]);
      core_reset = data[3];
      busy       = data[4];
    endtask

    static task command(input logic [2:0] code, output logic [1:0] resp, output longint b_edge);
      longint aw_edge;
      bit     dropped;
      axi_write(ADDR_CMD, 32'(code), 4'hF, resp, aw_edge, b_edge, dropped);
    endtask

    static task command_expect(input logic [2:0] code, input logic [1:0] expected, input string what);
      logic [1:0] resp;
      longint     b_edge;
      command(code, resp, b_edge);
      if (resp !== expected) fail($sformatf("%s: command %0d answered %b, expected %b", what, code, resp, expected));
    endtask

    static task expect_state(input int expected, input string what);
      int     state;
      bit     core_reset;
      bit     busy;
      longint ar_edge;
      read_status(state, core_reset, busy, ar_edge);
      if (state != expected) fail($sformatf("%s: STATUS.state %0d, expected %0d", what, state, expected));
    endtask

    static task wait_for_state(input int target, input int limit, input string what);
      int     state = -1;
      bit     core_reset;
      bit     busy;
      longint ar_edge;
      longint started = cycle;
      while (state != target) begin
        read_status(state, core_reset, busy, ar_edge);
        if (state != STATE_RUN && lanes_may_take && ar_edge < take_limit_edge) take_limit_edge = ar_edge;
        if (state != target && cycle - started > limit) begin
          fail($sformatf("%s: STATUS.state still %0d after %0d cycles, waiting for %0d", what, state, limit, target));
          return;
        end
      end
    endtask

    static task write_table(input int pixel, input logic [63:0] entry, output logic [1:0] resp);
      write_register(ADDR_TABLE_ADDR, 32'(pixel));
      write_register(ADDR_TABLE_DATA_LO, entry[31:0]);
      write_register(ADDR_TABLE_DATA_HI, entry[63:32]);
      write_response(ADDR_TABLE_WRITE, $urandom, resp);
      if (resp == RESP_OKAY) table_entry[pixel] = entry;
    endtask

    static function void reset_shadow();
      foreach (shadow[i]) shadow[i] = '0;
    endfunction

    // ------------------------------------------------------------------
    // reset sequences

    static task power_up(input bit core_late);
      logic [31:0] id;
      logic [1:0]  resp;
      int          state;
      bit          core_reset;
      bit          busy;
      longint      ar_edge;

      reset_shadow();
      host_rst_n      = 1'b0;
      host_ctrl_rst_n = 1'b0;
      wait_cycles(8);
      host_ctrl_rst_n = 1'b1;
      if (core_late) begin
        // control port with the core held in reset
        wait_cycles(12);
        read_register(ADDR_ID, id);
        width = int'(id[7:0]);
        read_status(state, core_reset, busy, ar_edge);
        check(core_reset == 1'b1, "STATUS.core_reset is 0 while rst_n is low");
        write_register(ADDR_TABLE_ADDR, 32'd5);
        write_expect(ADDR_TABLE_WRITE, 32'd0, 4'hF, RESP_SLVERR, "table write while the core is in reset");
        write_expect(ADDR_CMD, 32'(CMD_CLEAR), 4'hF, RESP_SLVERR, "CLEAR while the core is in reset");
        write_expect(ADDR_CMD, 32'(CMD_START), 4'hF, RESP_SLVERR, "START while the core is in reset");
        write_register(ADDR_TABLE_ADDR, 32'd0);
        note("control port served with rst_n low");
      end else wait_cycles(2);
      host_rst_n = 1'b1;
      wait_cycles(14);
      read_register(ADDR_ID, id);
      width = int'(id[7:0]);
      if (id[31:8] !== 24'h52424E || width < 14 || width > 18) begin
        fail($sformatf("ID reads 0x%08h", id));
        finish_bench();
      end
      note($sformatf("ID 0x%08h, KIN_WIDTH %0d", id, width));
      read_status(state, core_reset, busy, ar_edge);
      check(state == STATE_IDLE && !core_reset && !busy,
            $sformatf("STATUS after reset: state %0d core_reset %0d busy %0d", state, core_reset, busy));
    endtask

    // Hold the chosen reset pins low for a number of cycles.
    static task pulse_reset(input bit core, input bit control, input int length);
      if (core) host_rst_n = 1'b0;
      if (control) host_ctrl_rst_n = 1'b0;
      wait_cycles(length);
      if (core) host_rst_n = 1'b1;
      if (control) host_ctrl_rst_n = 1'b1;
    endtask

    // Forget the run after a core reset, which loses its events and leaves the map undefined.
    static function void abandon_run();
      foreach (source[i]) source[i] = SOURCE_OFF;
      lanes_may_take  = 1'b0;
      segment_active  = 1'b0;
      exp_map_known   = 1'b0;
      counter_reads.delete();
      foreach (segment_log[i]) segment_log[i].delete();
    endfunction

    // Offer a read as soon as the control reset pin rises. The domain must leave reset within
    // 12 cycles of the rise.
    static task first_access_after_reset(input string what);
      logic [31:0] id;
      logic [1:0]  resp;
      longint      ar_edge;
      bit          dropped;
      wait_cycles(1);
      axi_read(ADDR_ID, id, resp, ar_edge, dropped);
      check(resp === RESP_OKAY && id == 32'h5242_4E00 + 32'(width),
            $sformatf("ID read after a %s: 0x%08h (%b)", what, id, resp));
      check(ar_edge - ctrl_rise_edge <= 16,
            $sformatf("first read after a %s taken %0d cycles after ctrl_rst_n rose", what, ar_edge - ctrl_rise_edge));
    endtask

    // ------------------------------------------------------------------
    // stimulus pools

    static function void plan_table();
      int chosen [512];
      foreach (chosen[i]) chosen[i] = 0;
      pixels.delete();
      pixels.push_back(0);
      pixels.push_back(511);
      chosen[0] = 1;
      chosen[511] = 1;
      while (pixels.size() < 64) begin
        int p = $urandom_range(1, 510);
        if (!chosen[p]) begin
          chosen[p] = 1;
          pixels.push_back(p);
        end
      end
      pixels.shuffle();
      foreach (pixels[i]) begin
        logic [15:0] path = 16'($urandom_range(1500, 6000));
        logic [15:0] cosine;
        logic [15:0] weight = 16'($urandom_range(1, 4000));
        logic [15:0] offset = 16'($urandom_range(0, 3000));
        if (i < 12) cosine = 16'(16384 - 15 * i);
        else if (i < 60) cosine = 16'(-16384 + (i - 12) * 697);
        else cosine = 16'($urandom_range(0, 32768) - 16384);
        if (i == 60 || i == 61) weight = 16'hFFFF;
        if (i == 63) cosine = 16'h8000;
        planned_entry[pixels[i]] = {offset, weight, cosine, path};
      end
    endfunction

    static task load_table();
      logic [1:0] resp;
      foreach (pixels[i]) begin
        write_table(pixels[i], planned_entry[pixels[i]], resp);
        if (resp !== RESP_OKAY) fail($sformatf("table write of pixel %0d answered %b", pixels[i], resp));
      end
      note($sformatf("table loaded with %0d pixels", pixels.size()));
    endtask

    static function constants_t base_constants();
      constants_t k;
      k.ki       = (longint'(3) << width) / 5;
      k.ei       = (k.ki * k.ki) >>> width;
      k.tinc     = longint'($urandom_range(24'h100000, 24'h7FFFFF));
      k.e_offset = -(longint'(1) << (width - 8));
      k.e_scale  = (longint'(368) << 16) >> width;
      k.q_offset = longint'(1) << (width - 9);
      k.q_scale  = (longint'(52) << 16) >> width;
      return k;
    endfunction

    static function constants_t range_constants();
      constants_t k = base_constants();
      k.e_offset = -((longint'(1) << width) / 10);
      k.e_scale  = (longint'(427) << 16) >> width;
      k.q_offset = (longint'(2) << width) / 5;
      k.q_scale  = (longint'(160) << 16) >> width;
      return k;
    endfunction

    // Set a large incident velocity and a q range at the top of Q, so that events of the pixel
    // with C = -32768 reach the upper clamp of Q2 and still land in the map.
    static function constants_t clamp_constants();
      constants_t k = range_constants();
      k.ki       = ((longint'(1) << width) * 9) / 10;
      k.ei       = (k.ki * k.ki) >>> width;
      k.e_offset = -((longint'(1) << width) / 5);
      k.q_offset = (longint'(1) << width) - (longint'(1) << (width - 4));
      k.q_scale  = (longint'(504) << 16) >> width;
      return k;
    endfunction

    // Derive a different but valid set, used to check that a run keeps its own constants.
    static function constants_t other_constants(constants_t k);
      constants_t other = k;
      other.ki       = k.ki - longint'($urandom_range(1, 300));
      other.ei       = (other.ki * other.ki) >>> width;
      other.tinc     = k.tinc + longint'($urandom_range(1, 200));
      other.e_offset = k.e_offset - longint'($urandom_range(1, 100));
      other.e_scale  = k.e_scale + longint'($urandom_range(1, 40));
      other.q_offset = k.q_offset + longint'($urandom_range(1, 60));
      other.q_scale  = k.q_scale + longint'($urandom_range(1, 8));
      return other;
    endfunction

    static task write_constants(input constants_t k);
      write_register(ADDR_EI, 32'(k.ei));
      write_register(ADDR_KI, 32'(k.ki));
      write_register(ADDR_TINC, 32'(k.tinc));
      write_register(ADDR_E_OFFSET, 32'(k.e_offset));
      write_register(ADDR_E_SCALE, 32'(k.e_scale));
      write_register(ADDR_Q_OFFSET, 32'(k.q_offset));
      write_register(ADDR_Q_SCALE, 32'(k.q_scale));
    endtask

    static function constants_t shadow_constants();
      return constants_from_registers(width, shadow[ADDR_EI[11:2]], shadow[ADDR_KI[11:2]], shadow[ADDR_TINC[11:2]],
                                      shadow[ADDR_E_OFFSET[11:2]], shadow[ADDR_E_SCALE[11:2]],
                                      shadow[ADDR_Q_OFFSET[11:2]], shadow[ADDR_Q_SCALE[11:2]]);
    endfunction

    static function binning_t bin_of(constants_t k, event_t ev);
      return bin_event(width, k, longint'(ev.tof), table_entry[ev.pixel]);
    endfunction

    static function bit make_event(int pixel, longint t, constants_t k, output event_t ev);
      longint tof = k.tinc + longint'(planned_entry[pixel][63:48]) + t;
      ev.pixel = 9'(pixel);
      ev.tof   = 24'(tof);
      return tof >= 0 && tof <= 64'hFF_FFFF;
    endfunction

    // Sample events for the constants k: up to four per reachable bin, and rejected ones by reason.
    static function void build_pool(constants_t k);
      foreach (pool_count[i]) pool_count[i] = 0;
      foreach (bank_bins[b]) bank_bins[b].delete();
      foreach (reject_pool[r]) reject_pool[r].delete();
      for (int n = 0; n < 24000; n++) begin
        int       p = pixels[$urandom_range(0, 59)];
        longint   path = longint'(planned_entry[p][15:0]);
        longint   t;
        event_t   ev;
        binning_t r;
        if (n % 4 == 3) t = longint'($urandom_range(0, 32'(path * 12))) - path / 2;
        else t = path + 1 + longint'($urandom_range(32'(path / 2), 32'(path * 7)));
        if (!make_event(p, t, k, ev)) continue;
        r = bin_event(width, k, longint'(ev.tof), planned_entry[p]);
        if (r.outcome == ACCEPT) begin
          if (pool_count[r.bin] == 0) bank_bins[bank_of(r.bin)].push_back(r.bin);
          if (pool_count[r.bin] < 4) begin
            pool_event[r.bin][pool_count[r.bin]] = ev;
            pool_count[r.bin]++;
          end
        end else if (reject_pool[r.outcome].size() < 64) reject_pool[r.outcome].push_back(ev);
      end
      for (int b = 0; b < 8; b++)
        if (bank_bins[b].size() < 16) fail($sformatf("bench: only %0d reachable bins in bank %0d", bank_bins[b].size(), b));
      if (reject_pool[REJECT_TIME].size() == 0 || reject_pool[REJECT_E_LOW].size() == 0)
        fail("bench: no rejected events in the pool");
    endfunction

    // Find an event of an ordinary pixel that lands in one given bin.
    static function bit find_event_for_bin(int target, constants_t k, output event_t found);
      int target_energy = target >> 5;
      for (int i = 0; i < 60; i++) begin
        int          p = pixels[i];
        logic [63:0] entry = planned_entry[p];
        longint      low = longint'(entry[15:0]) + 1;
        longint      high = 64'hFF_FFFF - k.tinc - longint'(entry[63:48]);
        if (high <= low) continue;
        while (low < high) begin
          longint middle = (low + high) / 2;
          if (raw_energy_bin(width, k, middle, entry) >= target_energy) high = middle;
          else low = middle + 1;
        end
        for (longint t = low; t < low + 4000; t++) begin
          event_t   ev;
          binning_t r;
          if (!make_event(p, t, k, ev)) break;
          r = bin_event(width, k, longint'(ev.tof), entry);
          if (r.energy_bin > target_energy) break;
          if (r.outcome == ACCEPT && r.bin == target) begin
            found = ev;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Find an accepted event of one pixel, optionally inside a range of banks.
    static function bit find_event_for_pixel(int pixel, constants_t k, int bank_low, int bank_high,
                                             output event_t found);
      longint path = longint'(planned_entry[pixel][15:0]);
      for (int n = 0; n < 20000; n++) begin
        event_t   ev;
        binning_t r;
        if (!make_event(pixel, path + 1 + longint'($urandom_range(32'(path / 2), 32'(path * 7))), k, ev)) continue;
        r = bin_event(width, k, longint'(ev.tof), planned_entry[pixel]);
        if (r.outcome == ACCEPT && bank_of(r.bin) >= bank_low && bank_of(r.bin) <= bank_high) begin
          found = ev;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // reference model

    static function void note_occurrence(int counter, longint earliest, longint latest);
      occurrence_t o;
      o.earliest = earliest;
      o.latest   = latest;
      occurrences[counter].push_back(o);
      exp_counter[counter]++;
    endfunction

    static function void apply_update(int bin, longint weight, longint when);
      longint sum = exp_map[bin] + weight;
      if (sum > COUNT_MAX) begin
        exp_map[bin] = COUNT_MAX;
        note_occurrence(CNT_SATURATED, when, when);
      end else exp_map[bin] = sum;
    endfunction

    static function int choose_winner();
      int winner;
      if (eco_priority) begin
        winner = (lane1_losses >= 2) ? 1 : 0;
        lane1_losses = winner ? 0 : lane1_losses + 1;
      end else begin
        winner = prio_lane;
        prio_lane = 1 - prio_lane;
      end
      return winner;
    endfunction

    static function int predicted_loser();
      if (eco_priority) return (lane1_losses >= 2) ? 0 : 1;
      return 1 - prio_lane;
    endfunction

    // Replay one segment through the arbiter. Each lane offered events without a gap, so its
    // events reach the arbiter in every cycle in which it does not stall, whatever the depth.
    static function void model_segment();
      int     count [2];
      int     index [2] = '{0, 0};
      longint start [2];
      longint base;
      longint t = 0;

      count[0] = segment_log[0].size();
      count[1] = segment_log[1].size();
      if (count[0] == 0 && count[1] == 0) return;
      if (count[0] == 0) base = segment_log[1][0].at_edge;
      else if (count[1] == 0) base = segment_log[0][0].at_edge;
      else if (segment_log[0][0].at_edge < segment_log[1][0].at_edge) base = segment_log[0][0].at_edge;
      else base = segment_log[1][0].at_edge;
      for (int lane = 0; lane < 2; lane++) start[lane] = (count[lane] > 0) ? segment_log[lane][0].at_edge - base : 0;

      while (index[0] < count[0] || index[1] < count[1]) begin
        bit       active [2];
        bit       arbitrate [2];
        binning_t r [2];
        longint   weight [2];
        longint   when = base + t;

        for (int lane = 0; lane < 2; lane++) begin
          active[lane] = index[lane] < count[lane] && t >= start[lane];
          arbitrate[lane] = 1'b0;
          if (active[lane]) begin
            event_t ev = segment_log[lane][index[lane]].ev;
            r[lane] = bin_of(run_k, ev);
            weight[lane] = weight_of(table_entry[ev.pixel]);
            arbitrate[lane] = r[lane].outcome == ACCEPT;
          end
        end

        for (int lane = 0; lane < 2; lane++) begin
          if (active[lane] && !arbitrate[lane]) begin
            note_occurrence(CNT_REJECTED, when, segment_log[lane][index[lane]].at_edge);
            reject_reasons[lane][r[lane].outcome]++;
            index[lane]++;
          end
        end

        if (arbitrate[0] && arbitrate[1]) begin
          if (r[0].bin == r[1].bin) begin
            apply_update(r[0].bin, weight[0] + weight[1], when);
            note_occurrence(CNT_MERGED, when, when);
            index[0]++;
            index[1]++;
          end else if (bank_of(r[0].bin) == bank_of(r[1].bin)) begin
            int winner = choose_winner();
            note_occurrence(CNT_STALLED, when, when);
            apply_update(r[winner].bin, weight[winner], when);
            index[winner]++;
          end else begin
            apply_update(r[0].bin, weight[0], when);
            apply_update(r[1].bin, weight[1], when);
            index[0]++;
            index[1]++;
          end
        end else begin
          for (int lane = 0; lane < 2; lane++) begin
            if (arbitrate[lane]) begin
              apply_update(r[lane].bin, weight[lane], when);
              index[lane]++;
            end
          end
        end
        t++;
      end
    endfunction

    static function void segment_open();
      foreach (segment_log[i]) segment_log[i].delete();
      for (int lane = 0; lane < 2; lane++) begin
        lane_started[lane] = lane_valid[lane];
        lane_gap[lane] = 1'b0;
      end
      segment_active = 1'b1;
    endfunction

    static function void segment_close();
      model_segment();
      foreach (segment_log[i]) segment_log[i].delete();
      segment_active = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // runs

    static task start_run();
      logic [1:0] resp;
      longint     aw_edge;
      longint     b_edge;
      bit         dropped;

      run_k = shadow_constants();
      foreach (exp_counter[i]) exp_counter[i] = 0;
      foreach (occurrences[i]) occurrences[i].delete();
      foreach (run_edges[i]) run_edges[i].delete();
      counter_reads.delete();
      prio_lane       = 0;
      lane1_losses    = 0;
      lanes_may_take  = 1'b1;
      take_start_edge = cycle;
      take_limit_edge = NEVER;
      segment_open();
      axi_write(ADDR_CMD, 32'(CMD_START), 4'hF, resp, aw_edge, b_edge, dropped);
      if (resp !== RESP_OKAY) fail($sformatf("START answered %b", resp));
      take_start_edge = aw_edge;
      for (int lane = 0; lane < 2; lane++)
        if (run_edges[lane].size() > 0 && run_edges[lane][0] <= aw_edge)
          fail($sformatf("lane %0d took an event at edge %0d before START at %0d", lane, run_edges[lane][0], aw_edge));
    endtask

    static task stop_run();
      logic [1:0] resp;
      longint     b_edge;
      command(CMD_STOP, resp, b_edge);
      if (resp !== RESP_OKAY) fail($sformatf("STOP answered %b", resp));
      if (b_edge < take_limit_edge) take_limit_edge = b_edge;
      finish_run();
    endtask

    // Wait for the drain, replay the run and compare every counter.
    static task finish_run();
      wait_for_state(STATE_IDLE, 3000, "end of run");
      foreach (source[i]) source[i] = SOURCE_OFF;
      wait_cycles(2);
      lanes_may_take = 1'b0;
      if (segment_active) segment_close();
      for (int lane = 0; lane < 2; lane++)
        if (run_edges[lane].size() > 0 && run_edges[lane][run_edges[lane].size() - 1] > take_limit_edge)
          fail($sformatf("lane %0d took an event at edge %0d after the run had stopped at %0d", lane,
                         run_edges[lane][run_edges[lane].size() - 1], take_limit_edge));
      check_counters();
    endtask

    static task check_counters();
      logic [31:0] value;
      exp_counter[CNT_ACCEPTED0] = run_edges[0].size();
      exp_counter[CNT_ACCEPTED1] = run_edges[1].size();
      for (int c = 0; c < 6; c++) begin
        read_register(counter_address(c), value);
        if (longint'(value) != (exp_counter[c] & COUNT_MAX))
          fail($sformatf("%s reads %0d, expected %0d", counter_name(c), value, exp_counter[c]));
      end
      check_counter_reads();
      note($sformatf("run counters: accepted %0d/%0d rejected %0d merged %0d stalled %0d saturated %0d",
                     run_edges[0].size(), run_edges[1].size(), exp_counter[CNT_REJECTED], exp_counter[CNT_MERGED],
                     exp_counter[CNT_STALLED], exp_counter[CNT_SATURATED]));
    endtask

    static longint sorted_times [$];

    // Count the entries of sorted_times that are at most limit.
    static function longint count_until(longint limit);
      int low = 0;
      int high = sorted_times.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (sorted_times[middle] <= limit) low = middle + 1;
        else high = middle;
      end
      return longint'(low);
    endfunction

    // Counter reads during the run: accepted counts exactly, the others within the pipeline lag.
    static function void check_counter_reads();
      for (int c = 0; c < 6; c++) begin
        longint low [$];
        longint high [$];
        bit     accepted = c <= CNT_ACCEPTED1;

        // lower bounds
        sorted_times.delete();
        if (accepted) for (int j = 0; j < run_edges[c].size(); j++) sorted_times.push_back(run_edges[c][j]);
        else for (int j = 0; j < occurrences[c].size(); j++) sorted_times.push_back(occurrences[c][j].earliest);
        sorted_times.sort();
        foreach (counter_reads[i])
          if (counter_reads[i].counter == c)
            low.push_back(count_until(counter_reads[i].at_edge - 1 - (accepted ? 0 : COUNT_LAG)));

        // upper bounds
        if (!accepted) begin
          sorted_times.delete();
          for (int j = 0; j < occurrences[c].size(); j++) sorted_times.push_back(occurrences[c][j].latest);
          sorted_times.sort();
        end
        foreach (counter_reads[i])
          if (counter_reads[i].counter == c) high.push_back(count_until(counter_reads[i].at_edge - 1));

        // compare
        foreach (counter_reads[i]) begin
          counter_read_t rd = counter_reads[i];
          longint        least;
          longint        most;
          if (rd.counter != c) continue;
          least = low.pop_front();
          most  = high.pop_front();
          if (accepted && rd.value != least)
            fail($sformatf("%s read at edge %0d is %0d, %0d events were taken by edge %0d",
                           counter_name(c), rd.at_edge, rd.value, least, rd.at_edge - 1));
          else if (rd.value < least || rd.value > most)
            fail($sformatf("%s read at edge %0d is %0d, outside %0d to %0d",
                           counter_name(c), rd.at_edge, rd.value, least, most));
        end
      end
      counter_reads.delete();
    endfunction

    static task read_counter_during_run(input int counter);
      logic [31:0]   data;
      logic [1:0]    resp;
      longint        ar_edge;
      bit            dropped;
      counter_read_t rd;
      axi_read(counter_address(counter), data, resp, ar_edge, dropped);
      if (resp !== RESP_OKAY) fail($sformatf("%s read answered %b", counter_name(counter), resp));
      rd.counter = counter;
      rd.at_edge    = ar_edge;
      rd.value   = longint'(data);
      counter_reads.push_back(rd);
    endtask

    // Keep reading counters for a number of cycles while traffic runs.
    static task watch_counters(input int cycles);
      longint deadline = cycle + cycles;
      int     counter = 0;
      while (cycle < deadline) begin
        read_counter_during_run(counter);
        counter = (counter + 1) % 6;
      end
    endtask

    static task clear_map();
      command_expect(CMD_CLEAR, RESP_OKAY, "CLEAR");
      wait_for_state(STATE_IDLE, 2000, "CLEAR");
      foreach (exp_map[i]) exp_map[i] = 0;
      exp_map_known = 1'b1;
    endtask

    // Stream the map out and compare it with the reference.
    static task readout_check(input int ready_percent, input string label);
      logic [31:0] irq_status;
      longint      started;
      int          mismatches = 0;

      if (!exp_map_known) fail("bench: readout of a map that was never cleared");
      rdo_words.delete();
      rdo_expect = 1'b1;
      rdo_ready_percent = ready_percent;
      command_expect(CMD_READOUT, RESP_OKAY, "READOUT");
      started = cycle;
      while (rdo_words.size() < BINS && cycle - started < 40 * BINS) wait_cycles(16);
      wait_cycles(24);
      rdo_expect = 1'b0;
      rdo_ready_percent = 100;
      if (rdo_words.size() != BINS) fail($sformatf("%s: %0d readout words, expected %0d", label, rdo_words.size(), BINS));
      wait_for_state(STATE_IDLE, 200, "end of readout");
      for (int bin = 0; bin < BINS && bin < rdo_words.size(); bin++) begin
        if (longint'(rdo_words[bin]) != exp_map[bin]) begin
          mismatches++;
          if (mismatches <= 6)
            fail($sformatf("%s: bin 0x%03h reads %0d, expected %0d", label, bin, rdo_words[bin], exp_map[bin]));
        end
      end
      if (mismatches > 0) fail($sformatf("%s: %0d bins differ", label, mismatches));
      else note($sformatf("%s: 4096 words in bin order match the reference", label));
      read_register(ADDR_IRQ_STATUS, irq_status);
      check(irq_status[1], "IRQ_STATUS.readout_done not set after readout");
      write_register(ADDR_IRQ_STATUS, 32'h2);
      foreach (exp_map[i]) exp_map[i] = 0;
    endtask

    // ------------------------------------------------------------------
    // latency through STATUS.busy

    // Offer one probe and poll STATUS.busy deadline it falls. Across shifts of the probe against
    // ctrl_phase the polls fall on every offset, which resolves the write edge to one cycle.
    static task probe_latency(input int kind, input int shifts, output int delay);
      int     last_busy = -1000;
      int     first_idle = 1000;
      int     first_busy = 1000;
      int     last_idle_before = -1000;
      event_t first;
      event_t second;
      event_t trailer;

      for (int shift = 0; shift < shifts; shift++) begin
        poll_t  polls [$];
        bit     stop_polling = 1'b0;
        longint reference = -1;
        longint first_edge = -1;
        int     loser = predicted_loser();

        // choose the probe
        if (kind == PROBE_REJECT) first = reject_event();
        else begin
          int bank = $urandom_range(0, 7);
          int bin_a = random_bin_in_bank(bank);
          int bin_b;
          do bin_b = random_bin_in_bank(bank); while (bin_b == bin_a);
          first = pool_pick(bin_a);
          second = pool_pick(bin_b);
          trailer = filler_event(bank, -1);
        end

        align_control_edge();
        segment_open();
        fork
          begin
            while (!stop_polling) begin
              int     state;
              bit     core_reset;
              bit     busy;
              longint ar_edge;
              poll_t  p;
              read_status(state, core_reset, busy, ar_edge);
              p.at_edge = ar_edge;
              p.busy = busy;
              polls.push_back(p);
            end
          end
          begin
            wait_cycles(7 + shift);
            case (kind)
              PROBE_LANE1: lane_queue[1].push_back(first);
              PROBE_CONFLICT: begin
                lane_queue[0].push_back(first);
                lane_queue[1].push_back(second);
              end
              PROBE_TRAIL: begin
                lane_queue[0].push_back(first);
                lane_queue[1].push_back(second);
                lane_queue[loser].push_back(trailer);
              end
              default: lane_queue[0].push_back(first);
            endcase
            while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || lane_valid[0] || lane_valid[1])
              wait_cycles(1);
            wait_cycles(1);
            first_edge = NEVER;
            for (int lane = 0; lane < 2; lane++)
              if (segment_log[lane].size() > 0 && segment_log[lane][0].at_edge < first_edge)
                first_edge = segment_log[lane][0].at_edge;
            reference = first_edge;
            if (kind == PROBE_CONFLICT || kind == PROBE_TRAIL) begin
              if (segment_log[0].size() == 0 || segment_log[1].size() == 0 ||
                  segment_log[0][0].at_edge != segment_log[1][0].at_edge)
                fail("conflict probe: the lanes did not take their events at one edge");
            end
            if (kind == PROBE_TRAIL) begin
              if (segment_log[loser].size() != 2 || segment_log[loser][1].at_edge != first_edge + 1)
                fail("trailing probe was not taken one edge after the conflict pair");
              else reference = segment_log[loser][1].at_edge;
            end
            wait_cycles(60);
            stop_polling = 1'b1;
          end
        join
        segment_close();

        foreach (polls[i]) begin
          int offset = int'(polls[i].at_edge - reference);
          int from_first = int'(polls[i].at_edge - first_edge);
          if (polls[i].busy) begin
            if (offset > last_busy) last_busy = offset;
            if (from_first < first_busy) first_busy = from_first;
          end else if (polls[i].at_edge > first_edge) begin
            if (offset < first_idle) first_idle = offset;
          end else if (from_first > last_idle_before) last_idle_before = from_first;
        end
      end

      delay = last_busy;
      if (first_idle != last_busy + 1)
        fail($sformatf("busy probe %0d unresolved: last busy at +%0d, first idle at +%0d", kind, last_busy, first_idle));
      if (first_busy != 1 || last_idle_before != 0)
        fail($sformatf("busy probe %0d: busy first seen at +%0d, idle last seen at +%0d, expected +1 and +0",
                       kind, first_busy, last_idle_before));
    endtask

    // ------------------------------------------------------------------
    // drain end through STATUS.state

    // Start a short queued run, stop it and poll STATUS.state until it reads IDLE twice. Lane 0
    // draws from banks 0 to 2 and lane 1 from banks 3 to 5, so the only stall comes from the
    // optional pair of bins in bank 7, which both lanes take after their first `ahead` events.
    static task probe_drain(input int ahead, input bit with_pair, input int poll_shift, output longint first_edge);
      event_t     pair [2];
      logic [1:0] resp;
      longint     b_edge;
      longint     pair_edge = -1;
      int         probe = drain_fall.size();
      int         idle_reads = 0;
      int         bin_a = random_bin_in_bank(7);
      int         bin_b;

      do bin_b = random_bin_in_bank(7); while (bin_b == bin_a);
      pair[0] = pool_pick(bin_a);
      pair[1] = pool_pick(bin_b);

      // queue the lanes well past the stop
      source[0] = SOURCE_QUEUE;
      source[1] = SOURCE_QUEUE;
      start_run();
      align_control_edge();
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < ahead; i++)
          lane_queue[lane].push_back(pool_pick(random_bin_in_bank(3 * lane + $urandom_range(0, 2))));
        if (with_pair) lane_queue[lane].push_back(pair[lane]);
        for (int i = 0; i < DRAIN_STOP_WAIT + 40; i++)
          lane_queue[lane].push_back(pool_pick(random_bin_in_bank(3 * lane + $urandom_range(0, 2))));
      end
      wait_cycles(DRAIN_STOP_WAIT);

      // stop and poll
      command(CMD_STOP, resp, b_edge);
      if (resp !== RESP_OKAY) fail($sformatf("STOP answered %b", resp));
      if (b_edge < take_limit_edge) take_limit_edge = b_edge;
      wait_cycles(poll_shift);
      while (idle_reads < 2 && cycle - b_edge < 400) begin
        int          state;
        bit          core_reset;
        bit          busy;
        longint      ar_edge;
        state_poll_t p;
        read_status(state, core_reset, busy, ar_edge);
        p.probe   = probe;
        p.at_edge = ar_edge;
        p.state   = state;
        drain_polls.push_back(p);
        if (state == STATE_IDLE) idle_reads++;
      end
      lane_queue[0].delete();
      lane_queue[1].delete();

      // find the first handshake and the pair
      first_edge = NEVER;
      for (int lane = 0; lane < 2; lane++)
        if (segment_log[lane].size() > 0 && segment_log[lane][0].at_edge < first_edge)
          first_edge = segment_log[lane][0].at_edge;
      if (with_pair) begin
        longint taken [2] = '{-1, -1};
        for (int lane = 0; lane < 2; lane++)
          foreach (segment_log[lane][i])
            if (segment_log[lane][i].ev == pair[lane]) taken[lane] = segment_log[lane][i].at_edge;
        if (taken[0] != taken[1]) fail($sformatf("drain probe: pair taken at edges %0d and %0d", taken[0], taken[1]));
        else pair_edge = taken[0];
      end
      drain_fall.push_back(ready_fall_edge[0] > ready_fall_edge[1] ? ready_fall_edge[0] : ready_fall_edge[1]);
      drain_pair.push_back(pair_edge);
      finish_run();
    endtask

    // Edge from which a probe must read IDLE. Without a stall in the drain it is 39 edges after
    // R, the edge at which evtN_ready fell. A pair taken at edge h stalls its loser in the cycle
    // that ends at h + offset, and when that is a DRAIN cycle (h + offset >= R) the drain ends
    // 40 edges later.
    static function longint drain_end_edge(int probe, int offset);
      longint fall = drain_fall[probe];
      longint pair = drain_pair[probe];
      if (pair < 0 || pair + offset < fall) return fall + 39;
      return pair + offset + 40;
    endfunction

    static function int drain_mismatches(int offset);
      int count = 0;
      foreach (drain_polls[i]) begin
        state_poll_t p = drain_polls[i];
        int          expected = (p.at_edge - 1 >= drain_end_edge(p.probe, offset)) ? STATE_IDLE : STATE_DRAIN;
        if (drain_pair[p.probe] >= 0 && p.state != expected) count++;
      end
      return count;
    endfunction

    // A read whose address is taken at ctrl_clk edge E shows the state just after edge E - 1.
    static function void check_drain_probes();
      int     fits [$];
      bit     exact_seen = 1'b0;
      bit     drain_seen = 1'b0;
      bit     idle_seen = 1'b0;
      int     in_drain = 0;
      bit     resolved [2] = '{1'b0, 1'b0};

      // drains without a stall
      foreach (drain_polls[i]) begin
        state_poll_t p = drain_polls[i];
        longint      after = p.at_edge - 1 - drain_fall[p.probe];
        int          expected = (after >= 39) ? STATE_IDLE : STATE_DRAIN;
        if (drain_pair[p.probe] >= 0) continue;
        if (p.state != expected)
          fail($sformatf("drain without a stall: STATUS.state %0d after edge R+%0d, expected %0d (R = %0d)",
                         p.state, after, expected, drain_fall[p.probe]));
        if ((after == 38 && p.state == STATE_DRAIN) || (after == 39 && p.state == STATE_IDLE)) exact_seen = 1'b1;
        if ((after == 37 || after == 38) && p.state == STATE_DRAIN) drain_seen = 1'b1;
        if ((after == 39 || after == 40) && p.state == STATE_IDLE) idle_seen = 1'b1;
      end
      check(exact_seen && drain_seen && idle_seen, "drain without a stall: no reads next to the end at R+39");

      // drains with a stall: one stall offset from 1 to 32 must explain every read
      for (int offset = 1; offset <= 32; offset++) if (drain_mismatches(offset) == 0) fits.push_back(offset);
      if (fits.size() != 1) begin
        fail($sformatf("drain with a stall: %0d stall offsets from h+1 to h+32 fit the reads", fits.size()));
        return;
      end
      foreach (drain_pair[probe]) begin
        if (drain_pair[probe] < 0 || drain_pair[probe] + fits[0] < drain_fall[probe]) continue;
        in_drain++;
        foreach (drain_polls[i]) begin
          longint after = drain_polls[i].at_edge - 1 - drain_end_edge(probe, fits[0]);
          if (drain_polls[i].probe == probe && (after == -1 || after == 0)) resolved[after + 1] = 1'b1;
        end
      end
      check(in_drain >= 8 && resolved[0] && resolved[1],
            $sformatf("drain with a stall: %0d probes stalled in the drain, reads at the end -1 %0d and +0 %0d",
                      in_drain, resolved[0], resolved[1]));
      note($sformatf("drain ends at R+39 without a stall, at h+%0d+40 after a stall at h+%0d in %0d probes",
                     fits[0], fits[0], in_drain));
    endfunction

    // ------------------------------------------------------------------
    // common set-up

    static task setup_block(input bit core_late);
      power_up(core_late);
      plan_table();
      load_table();
      write_constants(base_constants());
      build_pool(shadow_constants());
      clear_map();
    endtask

    static task run_sources(input int kind0, input int kind1, input int cycles);
      source[0] = kind0;
      source[1] = kind1;
      wait_cycles(4);
      start_run();
      wait_cycles(cycles);
    endtask

    static task run_queues();
      source[0] = SOURCE_QUEUE;
      source[1] = SOURCE_QUEUE;
      wait_cycles(2);
      start_run();
      while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0) wait_cycles(8);
      wait_cycles(4);
    endtask

    // ------------------------------------------------------------------
    // tests

    static task test_workload();
      int      latency;
      longint  started;
      real     rate;

      watchdog_limit = 60000;
      setup_block(1'b0);

      // conflict-free latency
      source[0] = SOURCE_QUEUE;
      source[1] = SOURCE_QUEUE;
      start_run();
      probe_latency(PROBE_LANE0, 8, latency);
      stop_run();
      $display("FIGURE conflict_free_latency_cycles %0d", latency);
      check(latency <= 40, $sformatf("conflict-free latency %0d exceeds the 40-cycle drain", latency));

      // sustained traffic on both lanes
      run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 0);
      while (run_edges[0].size() == 0) wait_cycles(1);
      window_count[0] = 0;
      window_count[1] = 0;
      window_start = run_edges[0][0] + 64;
      window_end = window_start + 4000;
      watch_counters(1000);
      write_constants(other_constants(run_k));
      note("new constants written during the run");
      while (cycle < window_end + 8) read_counter_during_run($urandom_range(0, 5));
      stop_run();
      rate = real'(window_count[0] + window_count[1]) / 4000.0;
      $display("FIGURE sustained_events_per_cycle %0.4f", rate);
      check(rate >= 1.6, $sformatf("sustained rate %0.4f below 1.6 events per cycle", rate));
      readout_check(100, "workload map");
    endtask

    static task test_conflicts();
      event_t low_bin;
      event_t high_bin;
      event_t same;
      longint stalls_before;
      int     bank;
      int     bin_a;
      int     bin_b;
      longint taken [2];

      watchdog_limit = 60000;
      setup_block(1'b0);

      // lane 0 bin 0x020 against lane 1 bin 0x121, both in bank 1
      if (!find_event_for_bin(12'h020, shadow_constants(), low_bin) ||
          !find_event_for_bin(12'h121, shadow_constants(), high_bin)) begin
        fail("bench: no event found for bins 0x020 and 0x121");
        return;
      end
      source[0] = SOURCE_QUEUE;
      source[1] = SOURCE_QUEUE;
      start_run();
      segment_close();
      segment_open();
      lane_queue[0].push_back(low_bin);
      lane_queue[1].push_back(high_bin);
      wait_cycles(80);
      check(segment_log[0].size() == 1 && segment_log[1].size() == 1 &&
            segment_log[0][0].at_edge == segment_log[1][0].at_edge,
            "bins 0x020 and 0x121 were not taken at one edge");
      stalls_before = exp_counter[CNT_STALLED];
      segment_close();
      check(exp_counter[CNT_STALLED] == stalls_before + 1, "bench: reference does not stall bins 0x020 and 0x121");

      // one bin from both lanes at one edge
      segment_open();
      same = uniform_event();
      lane_queue[0].push_back(same);
      lane_queue[1].push_back(same);
      wait_cycles(80);
      segment_close();
      stop_run();
      check(exp_counter[CNT_STALLED] == 1 && exp_counter[CNT_MERGED] == 1, "bench: directed conflict and merge not modelled");

      // every cycle a conflict: priority decides who goes
      bank = $urandom_range(0, 7);
      bin_a = random_bin_in_bank(bank);
      do bin_b = random_bin_in_bank(bank); while (bin_b == bin_a);
      pair_event[0] = pool_pick(bin_a);
      pair_event[1] = pool_pick(bin_b);
      run_sources(SOURCE_PAIR, SOURCE_PAIR, 0);
      while (run_edges[0].size() == 0) wait_cycles(1);
      window_count[0] = 0;
      window_count[1] = 0;
      window_start = run_edges[0][0] + 100;
      window_end = window_start + 600;
      wait_cycles(720);
      taken[0] = window_count[0];
      taken[1] = window_count[1];
      note($sformatf("all-conflict traffic: lane 0 took %0d, lane 1 took %0d in 600 cycles", taken[0], taken[1]));
      if (eco_priority) check(taken[0] >= 2 * taken[1] - 4 && taken[0] <= 2 * taken[1] + 4,
                              "lane 0 does not win two conflicts in three");
      else check(taken[0] - taken[1] <= 2 && taken[1] - taken[0] <= 2, "priority does not alternate between the lanes");
      check(taken[0] + taken[1] >= 590 && taken[0] + taken[1] <= 610, "all-conflict traffic is not one event per cycle");

      // random conflicts, merges and rejects in two banks
      for (int i = 0; i < 2; i++) begin
        int b = (i == 0) ? bank : (bank + 3) % 8;
        conflict_bins[i][0] = random_bin_in_bank(b);
        do conflict_bins[i][1] = random_bin_in_bank(b); while (conflict_bins[i][1] == conflict_bins[i][0]);
        do conflict_bins[i][2] = random_bin_in_bank(b);
        while (conflict_bins[i][2] == conflict_bins[i][0] || conflict_bins[i][2] == conflict_bins[i][1]);
      end
      source[0] = SOURCE_CONFLICT;
      source[1] = SOURCE_CONFLICT;
      watch_counters(3000);
      stop_run();
      check(exp_counter[CNT_STALLED] > 500 && exp_counter[CNT_MERGED] > 100, "bench: too few conflicts or merges");
      readout_check(70, "conflict map");
    endtask

    static task test_same_bin();
      int hits_at [4];
      watchdog_limit = 40000;
      setup_block(1'b0);
      foreach (hits_at[i]) hits_at[i] = 0;

      // segments of six updates to one bin, one to four cycles apart, on either lane or both
      for (int group = 0; group < 140; group++) begin
        int     hot = random_bin_in_bank($urandom_range(0, 7));
        int     hot_bank = bank_of(hot);
        int     lanes_at [$];
        int     position = 0;
        int     distances [$] = '{1, 2, 3, 4};
        int     length;
        distances.shuffle();
        for (int hit = 0; hit < 6; hit++) begin
          if (hit > 0) begin
            int d = (hit <= 4) ? distances[hit - 1] : $urandom_range(1, 4);
            position += d;
            hits_at[d - 1]++;
          end
          lanes_at.push_back(position * 4 + $urandom_range(0, 2));
        end
        length = position + 2;
        for (int slot = 0; slot < length; slot++) begin
          int     choice = -1;
          event_t ev0;
          event_t ev1;
          foreach (lanes_at[h]) if (lanes_at[h] / 4 == slot) choice = lanes_at[h] % 4;
          if (choice == 0 || choice == 2) ev0 = pool_pick(hot);
          else ev0 = ($urandom_range(0, 4) == 0) ? reject_event() : filler_event(hot_bank, -1);
          if (choice == 1 || choice == 2) ev1 = pool_pick(hot);
          else begin
            binning_t r0 = bin_of(shadow_constants(), ev0);
            ev1 = filler_event(hot_bank, (r0.outcome == ACCEPT) ? bank_of(r0.bin) : -1);
          end
          lane_queue[0].push_back(ev0);
          lane_queue[1].push_back(ev1);
        end
      end
      note($sformatf("same-bin updates 1, 2, 3, 4 cycles apart: %0d, %0d, %0d, %0d", hits_at[0], hits_at[1], hits_at[2], hits_at[3]));

      run_queues();
      stop_run();
      check(exp_counter[CNT_STALLED] == 0, "bench: same-bin traffic was meant to be free of conflicts");
      readout_check(80, "same-bin map");
    endtask

    static task test_saturation();
      event_t  hot;
      int      hot_bin;
      logic [63:0] entry;
      longint  fill_cycles;

      watchdog_limit = 80000;
      setup_block(1'b0);
      if (!find_event_for_pixel(pixels[60], shadow_constants(), 0, 7, hot)) begin
        fail("bench: no accepted event for the full-weight pixel");
        return;
      end
      entry = table_entry[pixels[60]];
      hot_bin = bin_of(shadow_constants(), hot).bin;
      check(entry[47:32] == 16'hFFFF, "bench: saturation pixel lacks weight 65535");

      // merged full-weight updates to just below the limit, then single and merged ones past it
      fill_cycles = COUNT_MAX / (2 * 65535) - 60;
      for (longint i = 0; i < fill_cycles; i++) begin
        lane_queue[0].push_back(hot);
        lane_queue[1].push_back(hot);
      end
      for (int i = 0; i < 600; i++) begin
        bit     hot0 = $urandom_range(0, 1);
        bit     hot1 = $urandom_range(0, 1);
        event_t ev0 = hot0 ? hot : filler_event(bank_of(hot_bin), -1);
        event_t ev1;
        if (hot1) ev1 = hot;
        else ev1 = filler_event(bank_of(hot_bin), hot0 ? -1 : bank_of(bin_of(shadow_constants(), ev0).bin));
        lane_queue[0].push_back(ev0);
        lane_queue[1].push_back(ev1);
      end
      note($sformatf("bin 0x%03h takes %0d merged full-weight updates before mixed ones", hot_bin, fill_cycles));

      run_queues();
      stop_run();
      check(exp_map[hot_bin] == COUNT_MAX, "bench: reference bin did not saturate");
      check(exp_counter[CNT_SATURATED] > 100, "bench: too few saturating updates");
      readout_check(100, "saturated map");
    endtask

    // First time of flight in [low, high) where a monotonic quantity reaches a bound.
    static function longint first_t(int pixel, constants_t k, int kind, longint low, longint high);
      while (low < high) begin
        longint   middle = (low + high) / 2;
        event_t   ev;
        binning_t r;
        bit       reached;
        void'(make_event(pixel, middle, k, ev));
        r = bin_event(width, k, longint'(ev.tof), planned_entry[pixel]);
        case (kind)
          0: reached = r.e >= 0;
          1: reached = r.energy_bin >= 128;
          2: reached = r.q < 0;
          default: reached = r.q_bin <= 31;
        endcase
        if (reached) high = middle;
        else low = middle + 1;
      end
      return low;
    endfunction

    static task test_range();
      constants_t k;
      event_t     cases [$];
      int         reasons [6];

      watchdog_limit = 60000;
      power_up(1'b0);
      plan_table();
      load_table();
      write_constants(range_constants());
      k = shadow_constants();
      build_pool(k);
      clear_map();
      foreach (reasons[i]) reasons[i] = 0;

      // time correction at and around the flight path
      for (int i = 0; i < 12; i++) begin
        int     p = pixels[$urandom_range(0, 59)];
        longint path = longint'(planned_entry[p][15:0]);
        event_t ev;
        if (make_event(p, path, k, ev)) cases.push_back(ev);
        if (make_event(p, path + 1, k, ev)) cases.push_back(ev);
        if (make_event(p, 0, k, ev)) cases.push_back(ev);
        if (make_event(p, -1, k, ev)) cases.push_back(ev);
        if (make_event(p, -longint'($urandom_range(2, 200000)), k, ev)) cases.push_back(ev);
        ev.pixel = 9'(p);
        ev.tof = 24'($urandom_range(0, 1000));
        cases.push_back(ev);
      end

      // both sides of each binning limit
      for (int i = 0; i < 60; i++) begin
        int          p = pixels[i];
        logic [63:0] entry = planned_entry[p];
        longint      low = longint'(entry[15:0]) + 1;
        longint      high = 64'hFF_FFFF - k.tinc - longint'(entry[63:48]);
        int          limit_kinds [$] = '{0, 1};
        if ($signed(entry[31:16]) <= 0) begin
          limit_kinds.push_back(2);
          limit_kinds.push_back(3);
        end
        foreach (limit_kinds[j]) begin
          longint t = first_t(p, k, limit_kinds[j], low, high);
          event_t ev;
          if (t > low && t < high) begin
            if (make_event(p, t - 1, k, ev)) cases.push_back(ev);
            if (make_event(p, t, k, ev)) cases.push_back(ev);
          end
        end
      end

      // random rejections of every kind
      for (int reason = 1; reason < 6; reason++)
        for (int j = 0; j < reject_pool[reason].size(); j++) cases.push_back(reject_pool[reason][j]);
      foreach (cases[i]) reasons[bin_of(k, cases[i]).outcome]++;
      for (int reason = 1; reason < 6; reason++) begin
        note($sformatf("directed %s: %0d events", outcome_name(reason), reasons[reason]));
        check(reasons[reason] >= 8, $sformatf("bench: too few %s events", outcome_name(reason)));
      end

      // both lanes, mixed with accepted events
      for (int lane = 0; lane < 2; lane++) begin
        event_t mix [$];
        foreach (cases[i]) mix.push_back(cases[i]);
        repeat (cases.size()) mix.push_back(uniform_event());
        mix.shuffle();
        foreach (mix[i]) lane_queue[lane].push_back(mix[i]);
      end
      foreach (reject_reasons[lane, reason]) reject_reasons[lane][reason] = 0;
      run_queues();
      stop_run();
      for (int lane = 0; lane < 2; lane++)
        for (int reason = 1; reason < 6; reason++)
          check(reject_reasons[lane][reason] >= 8, $sformatf("lane %0d saw too few %s events", lane, outcome_name(reason)));

      // events below the range with scales that fold every e and q of the datapath into the map
      // Keep the offsets, so the events at e = -1 and q = -1 stay there. With these scales any
      // wrapped negative value would give a bin inside the map.
      begin
        constants_t folding = shadow_constants();
        event_t     below [$];
        folding.e_scale = (longint'(1) << (22 - width)) - 1;
        folding.q_scale = longint'(1) << (21 - width);
        write_constants(folding);
        k = shadow_constants();
        foreach (cases[i]) begin
          int outcome = bin_of(k, cases[i]).outcome;
          if (outcome == REJECT_E_LOW || outcome == REJECT_Q_LOW) below.push_back(cases[i]);
        end
        note($sformatf("%0d events below the range meet E_SCALE %0d and Q_SCALE %0d", below.size(), k.e_scale, k.q_scale));
        for (int lane = 0; lane < 2; lane++) begin
          event_t mix [$];
          foreach (below[i]) mix.push_back(below[i]);
          repeat (below.size()) mix.push_back(uniform_event());
          mix.shuffle();
          foreach (mix[i]) lane_queue[lane].push_back(mix[i]);
        end
        foreach (reject_reasons[lane, reason]) reject_reasons[lane][reason] = 0;
        run_queues();
        stop_run();
        for (int lane = 0; lane < 2; lane++) begin
          check(reject_reasons[lane][REJECT_E_LOW] >= 16 && reject_reasons[lane][REJECT_Q_LOW] >= 16,
                $sformatf("lane %0d saw %0d e<0 and %0d q<0 events with small scales", lane,
                          reject_reasons[lane][REJECT_E_LOW], reject_reasons[lane][REJECT_Q_LOW]));
          check(reject_reasons[lane][REJECT_E_HIGH] == 0 && reject_reasons[lane][REJECT_Q_HIGH] == 0,
                $sformatf("bench: lane %0d has events above the range with small scales", lane));
        end
      end

      // Q2 above its upper clamp, with the clamped Q inside the q range
      write_constants(clamp_constants());
      k = shadow_constants();
      begin
        int          clamp_pixel = pixels[63];
        logic [63:0] entry = planned_entry[clamp_pixel];
        longint      path = longint'(entry[15:0]);
        int          clamped = 0;
        for (int lane = 0; lane < 2; lane++)
          for (int i = 0; i < 400; i++) begin
            event_t   ev;
            binning_t r;
            longint   t = path + 1 + longint'($urandom_range(0, 32'(path / 2)));
            void'(make_event(clamp_pixel, t, k, ev));
            r = bin_of(k, ev);
            if (r.outcome == ACCEPT && r.q2_clamped) clamped++;
            lane_queue[lane].push_back(ev);
          end
        note($sformatf("%0d events reach the upper clamp of Q2 and land in the map", clamped));
        check(clamped >= 100, "bench: too few events at the upper clamp of Q2");
      end
      run_queues();
      stop_run();
      readout_check(90, "range map");
    endtask

    static task test_readout();
      logic [31:0] irq_status;
      int          state;
      bit          core_reset;
      bit          busy;
      longint      ar_edge;
      longint      b_edge;
      logic [1:0]  resp;
      longint      clear_done = -1;

      watchdog_limit = 60000;
      setup_block(1'b0);
      write_register(ADDR_IRQ_STATUS, 32'h7);
      write_register(ADDR_IRQ_ENABLE, 32'h2);

      // readout under back-pressure, then an empty map
      run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 1500);
      stop_run();
      check(!s_irq, "irq high with only readout_done enabled after a run");
      readout_check(45, "readout with back-pressure");
      wait_cycles(4);
      readout_check(20, "map after readout");

      // clear pass
      run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 800);
      stop_run();
      write_register(ADDR_IRQ_STATUS, 32'h7);
      write_register(ADDR_IRQ_ENABLE, 32'h4);
      command(CMD_CLEAR, resp, b_edge);
      check(resp === RESP_OKAY, "CLEAR refused in IDLE");
      read_status(state, core_reset, busy, ar_edge);
      check(state == STATE_CLEAR, $sformatf("STATUS.state %0d during CLEAR", state));
      while (clear_done < 0 && cycle - b_edge < 2000) begin
        read_status(state, core_reset, busy, ar_edge);
        if (state == STATE_IDLE) clear_done = ar_edge - b_edge;
      end
      note($sformatf("CLEAR took up to %0d cycles after its response", clear_done));
      check(clear_done >= 500 && clear_done <= 540,
            $sformatf("CLEAR ended %0d cycles after its response, not about 512", clear_done));
      wait_cycles(6);
      check(s_irq, "irq low with clear_done set and enabled");
      read_register(ADDR_IRQ_STATUS, irq_status);
      check(irq_status == 32'h4, $sformatf("IRQ_STATUS 0x%08h after CLEAR", irq_status));
      write_register(ADDR_IRQ_STATUS, 32'h4);
      wait_cycles(6);
      check(!s_irq, "irq still high after clear_done was cleared");
      foreach (exp_map[i]) exp_map[i] = 0;
      readout_check(100, "map after CLEAR");
    endtask

    static task expect_refused_in(input int state, input logic [2:0] code, input string what);
      command_expect(code, RESP_SLVERR, what);
      expect_state(state, $sformatf("after %s", what));
    endtask

    static task test_axi();
      logic [31:0] value;
      logic [31:0] irq_status;
      logic [1:0]  resp;
      logic [1:0]  read_resp;
      longint      aw_edge;
      longint      b_edge;
      longint      ar_edge;
      bit          dropped;
      bit          read_dropped;
      logic [11:0] rw_addresses [$] = '{ADDR_IRQ_ENABLE, ADDR_EI, ADDR_KI, ADDR_TINC, ADDR_E_OFFSET, ADDR_E_SCALE,
                                        ADDR_Q_OFFSET, ADDR_Q_SCALE, ADDR_TABLE_ADDR, ADDR_TABLE_DATA_LO, ADDR_TABLE_DATA_HI};
      logic [11:0] ro_addresses [$] = '{ADDR_ID, ADDR_STATUS, ADDR_ACCEPTED0, ADDR_ACCEPTED1, ADDR_REJECTED, ADDR_MERGED,
                                        ADDR_STALLED, ADDR_SATURATED};
      logic [11:0] unlisted [$] = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h050, 12'h07C, 12'h098, 12'h100, 12'h800,
                                    12'hFFC, 12'h022};
      int          probe_pixel;
      logic [63:0] new_entry;
      event_t      probe;

      watchdog_limit = 60000;
      power_up(1'b1);

      // reset values
      read_expect(ADDR_ID, 32'h5242_4E00 + 32'(width), RESP_OKAY, "ID");
      read_expect(ADDR_STATUS, 32'h0, RESP_OKAY, "STATUS after reset");
      read_expect(ADDR_IRQ_STATUS, 32'h0, RESP_OKAY, "IRQ_STATUS after reset");
      foreach (rw_addresses[i])
        read_expect(rw_addresses[i], 32'h0, RESP_OKAY, $sformatf("register 0x%03h after reset", rw_addresses[i]));
      for (int c = 0; c < 6; c++)
        read_expect(counter_address(c), 32'h0, RESP_OKAY, $sformatf("%s after reset", counter_name(c)));
      read_expect(ADDR_CMD, 32'h0, RESP_OKAY, "CMD read");
      read_expect(ADDR_TABLE_WRITE, 32'h0, RESP_OKAY, "TABLE_WRITE read");
      foreach (unlisted[i]) read_expect(unlisted[i], 32'h0, RESP_SLVERR, $sformatf("read of unlisted 0x%03h", unlisted[i]));
      note("reset values checked");

      // read and write access
      foreach (rw_addresses[i]) begin
        logic [31:0] data = $urandom;
        write_register(rw_addresses[i], data);
        read_expect(rw_addresses[i], data & register_mask(rw_addresses[i], width), RESP_OKAY,
                    $sformatf("register 0x%03h read back", rw_addresses[i]));
        write_expect(rw_addresses[i], ~data, 4'b0111, RESP_SLVERR, $sformatf("partial write to 0x%03h", rw_addresses[i]));
        write_expect(rw_addresses[i], ~data, 4'b0001, RESP_SLVERR, $sformatf("byte write to 0x%03h", rw_addresses[i]));
        write_expect(rw_addresses[i], ~data, 4'b0000, RESP_SLVERR, $sformatf("empty write to 0x%03h", rw_addresses[i]));
        read_expect(rw_addresses[i], data & register_mask(rw_addresses[i], width), RESP_OKAY,
                    $sformatf("register 0x%03h after refused writes", rw_addresses[i]));
      end
      foreach (ro_addresses[i])
        write_expect(ro_addresses[i], $urandom, 4'hF, RESP_SLVERR, $sformatf("write to read-only 0x%03h", ro_addresses[i]));
      read_expect(ADDR_ID, 32'h5242_4E00 + 32'(width), RESP_OKAY, "ID after writes");
      foreach (unlisted[i])
        write_expect(unlisted[i], $urandom, 4'hF, RESP_SLVERR, $sformatf("write to unlisted 0x%03h", unlisted[i]));
      note("register access checked");

      // commands in IDLE
      for (int code = 0; code < 8; code++)
        if (code == 0 || code > 4) expect_refused_in(STATE_IDLE, 3'(code), $sformatf("command code %0d", code));
      expect_refused_in(STATE_IDLE, CMD_STOP, "STOP in IDLE");
      write_expect(ADDR_CMD, 32'(CMD_CLEAR), 4'b0001, RESP_SLVERR, "CLEAR with a byte strobe");
      expect_state(STATE_IDLE, "after a refused CLEAR");
      write_expect(ADDR_CMD, 32'hFFFF_FFF4, 4'hF, RESP_OKAY, "CLEAR with unused bits set");
      wait_for_state(STATE_IDLE, 2000, "CLEAR");

      // RW1C interrupt status and the irq pin
      write_register(ADDR_IRQ_ENABLE, 32'h0);
      read_register(ADDR_IRQ_STATUS, irq_status);
      check(irq_status == 32'h4, $sformatf("IRQ_STATUS 0x%08h after CLEAR", irq_status));
      wait_cycles(6);
      check(!s_irq, "irq high with IRQ_ENABLE 0");
      write_register(ADDR_IRQ_ENABLE, 32'h4);
      wait_cycles(6);
      check(s_irq, "irq low with clear_done enabled");
      write_register(ADDR_IRQ_STATUS, 32'h3);
      read_expect(ADDR_IRQ_STATUS, 32'h4, RESP_OKAY, "IRQ_STATUS after writing zeros to the set bit");
      write_register(ADDR_IRQ_STATUS, 32'h4);
      read_expect(ADDR_IRQ_STATUS, 32'h0, RESP_OKAY, "IRQ_STATUS after clearing");
      wait_cycles(6);
      check(!s_irq, "irq high after IRQ_STATUS was cleared");
      write_register(ADDR_IRQ_ENABLE, 32'h0);

      // write and read offered together, with the write response held
      for (int hold = 0; hold < 3; hold += 2) begin
        logic [31:0] data = 32'($urandom_range(0, 7));
        response_hold = hold;
        fork
          axi_write(ADDR_IRQ_ENABLE, data, 4'hF, resp, aw_edge, b_edge, dropped);
          axi_read(ADDR_IRQ_ENABLE, value, read_resp, ar_edge, read_dropped);
        join
        response_hold = 0;
        check(resp === RESP_OKAY && read_resp === RESP_OKAY, "write and read offered together were refused");
        check(value == data,
              $sformatf("read offered with a write returned 0x%08h, expected the written 0x%08h", value, data));
        check(ar_edge > b_edge,
              $sformatf("read address taken at edge %0d before the write response at %0d", ar_edge, b_edge));
      end
      write_register(ADDR_IRQ_ENABLE, 32'h0);

      // table and constants
      plan_table();
      load_table();
      write_constants(base_constants());
      build_pool(shadow_constants());
      clear_map();
      probe_pixel = pixels[62];

      // refusals in RUN
      begin
        int bank = $urandom_range(0, 7);
        int bin_a = random_bin_in_bank(bank);
        int bin_b;
        do bin_b = random_bin_in_bank(bank); while (bin_b == bin_a);
        pair_event[0] = pool_pick(bin_a);
        pair_event[1] = pool_pick(bin_b);
      end
      source[0] = SOURCE_UNIFORM;
      source[1] = SOURCE_UNIFORM;
      wait_cycles(4);
      start_run();
      expect_refused_in(STATE_RUN, CMD_START, "START in RUN");
      expect_refused_in(STATE_RUN, CMD_READOUT, "READOUT in RUN");
      expect_refused_in(STATE_RUN, CMD_CLEAR, "CLEAR in RUN");
      write_register(ADDR_TABLE_ADDR, 32'(probe_pixel));
      write_register(ADDR_TABLE_DATA_LO, 32'hFFFF_FFFF);
      write_register(ADDR_TABLE_DATA_HI, 32'hFFFF_FFFF);
      write_expect(ADDR_TABLE_WRITE, 32'h0, 4'hF, RESP_SLVERR, "table write in RUN");
      expect_state(STATE_RUN, "after the table write in RUN");
      stop_run();

      // refusals in DRAIN, one a run so that each meets the drain
      for (int refused = 0; refused < 5; refused++) begin
        logic [2:0] code;
        logic [1:0] stop_resp;
        longint     stop_edge;
        int         state;
        bit         core_reset;
        bit         busy;
        case (refused)
          0: code = CMD_START;
          1: code = CMD_READOUT;
          2: code = CMD_CLEAR;
          3: code = CMD_STOP;
          default: code = 3'd0;
        endcase
        run_sources(SOURCE_PAIR, SOURCE_PAIR, 200);
        command(CMD_STOP, stop_resp, stop_edge);
        check(stop_resp === RESP_OKAY, "STOP refused in RUN");
        if (stop_edge < take_limit_edge) take_limit_edge = stop_edge;
        if (refused < 4) command_expect(code, RESP_SLVERR, $sformatf("command %0d in DRAIN", code));
        else write_expect(ADDR_TABLE_WRITE, 32'h0, 4'hF, RESP_SLVERR, "table write in DRAIN");
        read_status(state, core_reset, busy, ar_edge);
        check(state == STATE_DRAIN, $sformatf("refusal %0d did not meet the drain (state %0d)", refused, state));
        finish_run();
      end

      // refusals in READOUT, held by the host link
      rdo_words.delete();
      rdo_expect = 1'b1;
      rdo_ready_percent = 0;
      command_expect(CMD_READOUT, RESP_OKAY, "READOUT");
      expect_refused_in(STATE_READOUT, CMD_START, "START in READOUT");
      expect_refused_in(STATE_READOUT, CMD_CLEAR, "CLEAR in READOUT");
      expect_refused_in(STATE_READOUT, CMD_READOUT, "READOUT in READOUT");
      expect_refused_in(STATE_READOUT, CMD_STOP, "STOP in READOUT");
      write_expect(ADDR_TABLE_WRITE, 32'h0, 4'hF, RESP_SLVERR, "table write in READOUT");
      expect_state(STATE_READOUT, "after the table write in READOUT");
      check(rdo_words.size() == 0, "readout words taken while rdo_ready was low");
      rdo_ready_percent = 60;
      while (rdo_words.size() < BINS) wait_cycles(64);
      wait_cycles(16);
      rdo_expect = 1'b0;
      rdo_ready_percent = 100;
      wait_for_state(STATE_IDLE, 200, "end of readout");
      for (int bin = 0; bin < BINS; bin++)
        if (longint'(rdo_words[bin]) != exp_map[bin]) begin
          fail($sformatf("held readout: bin 0x%03h reads %0d, expected %0d", bin, rdo_words[bin], exp_map[bin]));
          break;
        end
      foreach (exp_map[i]) exp_map[i] = 0;

      // refusals in CLEAR, where a table write is carried out
      command_expect(CMD_CLEAR, RESP_OKAY, "CLEAR");
      expect_refused_in(STATE_CLEAR, CMD_START, "START in CLEAR");
      expect_refused_in(STATE_CLEAR, CMD_READOUT, "READOUT in CLEAR");
      expect_refused_in(STATE_CLEAR, CMD_CLEAR, "CLEAR in CLEAR");
      expect_refused_in(STATE_CLEAR, CMD_STOP, "STOP in CLEAR");
      new_entry = planned_entry[probe_pixel];
      new_entry[15:0] = new_entry[15:0] + 16'd700;
      new_entry[47:32] = 16'd4321;
      planned_entry[probe_pixel] = new_entry;
      write_table(probe_pixel, new_entry, resp);
      check(resp === RESP_OKAY, "table write refused in CLEAR");
      expect_state(STATE_CLEAR, "after the table write in CLEAR");
      wait_for_state(STATE_IDLE, 2000, "CLEAR");

      // the entry written during CLEAR is used by the next run
      if (!find_event_for_pixel(probe_pixel, shadow_constants(), 0, 7, probe)) fail("bench: no event for the probe pixel");
      for (int i = 0; i < 20; i++) begin
        lane_queue[0].push_back(probe);
        lane_queue[1].push_back(uniform_event());
      end
      run_queues();
      stop_run();
      readout_check(100, "map after the refusals");
    endtask

    static task test_latency();
      int     delay;
      int     lead;
      longint first_edge;
      watchdog_limit = 90000;
      setup_block(1'b0);
      source[0] = SOURCE_QUEUE;
      source[1] = SOURCE_QUEUE;
      start_run();

      probe_latency(PROBE_LANE0, 8, delay);
      note($sformatf("lane 0 event written at h+%0d", delay));
      check(delay == 32, $sformatf("lane 0 event written at h+%0d, expected h+32", delay));
      probe_latency(PROBE_LANE1, 8, delay);
      note($sformatf("lane 1 event written at h+%0d", delay));
      check(delay == 32, $sformatf("lane 1 event written at h+%0d, expected h+32", delay));
      probe_latency(PROBE_CONFLICT, 8, delay);
      note($sformatf("conflict loser written at h+%0d", delay));
      check(delay == 33, $sformatf("conflict loser written at h+%0d, expected h+33", delay));
      probe_latency(PROBE_TRAIL, 8, delay);
      note($sformatf("event behind a stalled one written at h+%0d", delay));
      check(delay == 33, $sformatf("event that waits one cycle written at h+%0d, expected h+33", delay));
      probe_latency(PROBE_REJECT, 8, delay);
      note($sformatf("rejected event leaves the binning stage by h+%0d", delay));
      check(delay >= 1 && delay < 32, $sformatf("rejected event keeps busy deadline h+%0d", delay));
      stop_run();

      // drain end without a stall, then with a conflict pair 0 to 36 edges before R
      for (int shift = 0; shift < 8; shift++) probe_drain(0, 1'b0, shift, first_edge);
      lead = int'(drain_fall[drain_fall.size() - 1] - first_edge);
      note($sformatf("evtN_ready falls %0d edges after the first handshake of a drain probe", lead));
      for (int distance = 0; distance <= 36; distance++)
        for (int shift = 0; shift < 8; shift += 2)
          if (lead - distance >= 0) probe_drain(lead - distance, 1'b1, shift, first_edge);
      check_drain_probes();
      readout_check(100, "latency map");
    endtask

    static task test_peak_counters();
      event_t sat0;
      event_t sat1;
      longint taken_total;

      watchdog_limit = 120000;
      setup_block(1'b0);
      if (!find_event_for_pixel(pixels[60], shadow_constants(), 0, 3, sat0) ||
          !find_event_for_pixel(pixels[61], shadow_constants(), 4, 7, sat1)) begin
        fail("bench: no accepted events for the full-weight pixels");
        return;
      end
      saturate_event[0] = sat0;
      saturate_event[1] = sat1;
      peak_banks_low[0] = 0;
      peak_banks_low[1] = 4;
      peak_sent[0] = 0;
      peak_sent[1] = 0;
      peak_saturate_cycles = COUNT_MAX / 65535 - 4;
      note($sformatf("lanes drive bins 0x%03h and 0x%03h at full weight for %0d cycles",
                     bin_of(shadow_constants(), sat0).bin, bin_of(shadow_constants(), sat1).bin, peak_saturate_cycles));

      run_sources(SOURCE_PEAK, SOURCE_PEAK, 0);
      while (peak_sent[0] < peak_saturate_cycles - 2000) watch_counters(2000);
      while (peak_sent[0] < peak_saturate_cycles + 3000) read_counter_during_run($urandom_range(0, 5));
      stop_run();
      check(exp_counter[CNT_SATURATED] > 1000 && exp_counter[CNT_REJECTED] > 1000, "bench: peak run lacks saturations or rejects");
      check(exp_counter[CNT_STALLED] == 0, "bench: peak run was meant to be free of conflicts");
      taken_total = run_edges[0].size() + run_edges[1].size();
      check(taken_total >= 2 * (peak_saturate_cycles + 2900), "lanes did not take an event every cycle at peak rate");
      readout_check(100, "peak map");
    endtask

    static task test_reset_core();
      logic [31:0] value;
      logic [1:0]  resp;
      int          state;
      bit          core_reset;
      bit          busy;
      longint      ar_edge;
      longint      b_edge;
      longint      aw_edge;
      bit          dropped;
      int          test_pixel;
      logic [63:0] good_entry;
      logic [63:0] bad_entry;
      event_t      probe;
      int          write_latency;

      watchdog_limit = 90000;
      setup_block(1'b0);
      write_register(ADDR_IRQ_ENABLE, 32'h5);

      // minimum-length core reset in mid-traffic
      run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 300);
      pulse_reset(1'b1, 1'b0, 4);
      abandon_run();
      wait_cycles(1);
      while (cycle < rst_rise_edge + 4) wait_cycles(1);
      command(CMD_CLEAR, resp, b_edge);
      check(resp === RESP_OKAY, "CLEAR in the first cycle after a core reset refused");
      read_expect(ADDR_IRQ_ENABLE, 32'h5, RESP_OKAY, "IRQ_ENABLE kept through a core reset");
      read_expect(ADDR_E_SCALE, shadow[ADDR_E_SCALE[11:2]], RESP_OKAY, "E_SCALE kept through a core reset");
      for (int c = 0; c < 6; c++)
        read_expect(counter_address(c), 32'h0, RESP_OKAY, $sformatf("%s after a core reset", counter_name(c)));
      wait_for_state(STATE_IDLE, 2000, "CLEAR after a core reset");
      foreach (exp_map[i]) exp_map[i] = 0;
      exp_map_known = 1'b1;
      run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 400);
      check(run_edges[0].size() > 0 && run_edges[0][0] <= take_start_edge + 12, "events not taken right after START");
      stop_run();
      readout_check(100, "map after a core reset");

      // long core reset: control port served, commands and table writes refused
      host_rst_n = 1'b0;
      wait_cycles(8);
      read_status(state, core_reset, busy, ar_edge);
      check(core_reset, "STATUS.core_reset is 0 during a core reset");
      command_expect(CMD_CLEAR, RESP_SLVERR, "CLEAR during a core reset");
      command_expect(CMD_START, RESP_SLVERR, "START during a core reset");
      write_table(pixels[5], 64'h0, resp);
      check(resp === RESP_SLVERR, "table write during a core reset not refused");
      write_register(ADDR_IRQ_ENABLE, 32'h1);
      read_expect(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY, "IRQ_ENABLE written during a core reset");
      host_rst_n = 1'b1;
      wait_cycles(6);
      read_status(state, core_reset, busy, ar_edge);
      check(!core_reset && state == STATE_IDLE, "STATUS after a long core reset");
      exp_map_known = 1'b0;
      clear_map();

      // core reset in mid-readout
      run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 500);
      stop_run();
      rdo_words.delete();
      rdo_expect = 1'b1;
      rdo_ready_percent = 50;
      command_expect(CMD_READOUT, RESP_OKAY, "READOUT");
      while (rdo_words.size() < 1000) wait_cycles(1);
      pulse_reset(1'b1, 1'b0, 4);
      wait_cycles(40);
      check(rdo_words.size() < BINS, "readout stream went on through a core reset");
      rdo_expect = 1'b0;
      rdo_ready_percent = 100;
      expect_state(STATE_IDLE, "after a core reset during readout");
      exp_map_known = 1'b0;
      clear_map();
      readout_check(100, "map cleared after a reset during readout");

      // table write that meets the start of a core reset
      test_pixel = pixels[62];
      good_entry = planned_entry[test_pixel];
      bad_entry = good_entry;
      bad_entry[15:0] = 16'hFFFF;
      if (!find_event_for_pixel(test_pixel, shadow_constants(), 0, 7, probe)) fail("bench: no event for the reset probe");
      write_table(test_pixel, bad_entry, resp);
      write_register(ADDR_TABLE_DATA_LO, good_entry[31:0]);
      write_register(ADDR_TABLE_DATA_HI, good_entry[63:32]);
      begin
        longint started = cycle;
        axi_write(ADDR_TABLE_WRITE, 32'h0, 4'hF, resp, aw_edge, b_edge, dropped);
        write_latency = int'(b_edge - started);
        if (resp === RESP_OKAY) table_entry[test_pixel] = good_entry;
      end
      note($sformatf("table write answered %0d cycles after it was offered", write_latency));
      for (int offset = -6; offset <= write_latency + 2; offset++) begin
        write_table(test_pixel, bad_entry, resp);
        check(resp === RESP_OKAY, "table write refused in IDLE");
        write_register(ADDR_TABLE_DATA_LO, good_entry[31:0]);
        write_register(ADDR_TABLE_DATA_HI, good_entry[63:32]);
        fork
          begin
            if (offset < 0) wait_cycles(-offset);
            axi_write(ADDR_TABLE_WRITE, 32'h0, 4'hF, resp, aw_edge, b_edge, dropped);
          end
          begin
            if (offset > 0) wait_cycles(offset);
            pulse_reset(1'b1, 1'b0, 4);
          end
        join
        check(!dropped && (resp === RESP_OKAY || resp === RESP_SLVERR),
              $sformatf("table write meeting a core reset at %0d: response %b", offset, resp));
        if (resp === RESP_OKAY) table_entry[test_pixel] = good_entry;
        note($sformatf("table write with a core reset at %0d answered %s", offset, resp === RESP_OKAY ? "OKAY" : "SLVERR"));
        wait_cycles(8);

        // the reference rejects the probe with the old entry and bins it with the new one
        lane_queue[0].push_back(probe);
        lane_queue[1].push_back(probe);
        run_queues();
        stop_run();
      end
      write_table(test_pixel, good_entry, resp);

      // command that meets the start of a core reset
      for (int offset = 0; offset <= 10; offset++) begin
        fork
          command(CMD_CLEAR, resp, b_edge);
          begin
            wait_cycles(offset);
            pulse_reset(1'b1, 1'b0, 4);
          end
        join
        check(resp === RESP_OKAY || resp === RESP_SLVERR,
              $sformatf("CLEAR meeting a core reset at %0d: response %b", offset, resp));
        wait_cycles(8);
        wait_for_state(STATE_IDLE, 2000, "CLEAR cut by a core reset");
      end

      // final run on a cleared map
      exp_map_known = 1'b0;
      clear_map();
      run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 400);
      stop_run();
      readout_check(100, "final map");
    endtask

    static task test_reset_ctrl();
      constants_t first;
      constants_t later;
      logic [31:0] value;
      logic [1:0]  resp;
      longint      ar_edge;
      longint      aw_edge;
      longint      b_edge;
      bit          dropped;

      watchdog_limit = 60000;
      setup_block(1'b0);
      first = shadow_constants();

      // control reset in mid-run at both phases of ctrl_clk
      for (int phase = 0; phase < 2; phase++) begin
        logic [31:0] irq_status;
        run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 200);
        later = other_constants(run_k);
        write_constants(later);
        wait_cycles(50);
        do @(sampled); while (s_phase != phase);
        @(negedge clk);
        note($sformatf("ctrl_rst_n pulsed in a cycle with ctrl_phase %0d", phase));
        pulse_reset(1'b0, 1'b1, 4);
        reset_shadow();
        first_access_after_reset("control reset");
        finish_run();
        read_register(ADDR_IRQ_STATUS, irq_status);
        check(irq_status[0], "run_done not set after the drain that a control reset started");
        read_expect(ADDR_EI, 32'h0, RESP_OKAY, "EI after a control reset");
        read_expect(ADDR_E_SCALE, 32'h0, RESP_OKAY, "E_SCALE after a control reset");
        read_expect(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE after a control reset");
        write_register(ADDR_IRQ_STATUS, 32'h7);
        write_constants(phase == 0 ? other_constants(first) : first);
      end

      // control reset in each cycle of a register write and a register read
      for (int offset = 0; offset < 10; offset++) begin
        bit read_cut = 1'b0;
        write_register(ADDR_IRQ_ENABLE, 32'h0);
        fork
          begin
            if (offset % 2 == 0) axi_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, resp, aw_edge, b_edge, dropped);
            else axi_read(ADDR_IRQ_ENABLE, value, resp, ar_edge, dropped);
          end
          begin
            wait_cycles(offset / 2 + 1);
            pulse_reset(1'b0, 1'b1, 4);
          end
        join
        reset_shadow();
        wait_cycles(1);
        read_expect(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY, $sformatf("IRQ_ENABLE after a control reset at offset %0d", offset));
      end

      // the map holds both runs, each binned with its own constants
      readout_check(100, "map after control resets");
    endtask

    static task test_reset_both();
      logic [1:0] resp;
      int         pattern_count = 6;

      watchdog_limit = 60000;
      setup_block(1'b1);

      for (int pattern = 0; pattern < pattern_count; pattern++) begin
        int core_fall;
        int control_fall;
        run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 150);
        case (pattern)
          0: begin core_fall = 0; control_fall = 0; end
          1: begin core_fall = 0; control_fall = 0; end
          2: begin core_fall = 2; control_fall = 0; end
          3: begin core_fall = 0; control_fall = 3; end
          4: begin core_fall = 0; control_fall = 4; end
          default: begin core_fall = 1; control_fall = 0; end
        endcase
        do @(sampled); while (s_phase != pattern % 2);
        @(negedge clk);
        note($sformatf("core reset at +%0d, control reset at +%0d, four cycles each", core_fall, control_fall));
        fork
          begin
            wait_cycles(core_fall);
            pulse_reset(1'b1, 1'b0, 4);
          end
          begin
            wait_cycles(control_fall);
            pulse_reset(1'b0, 1'b1, 4);
          end
        join
        abandon_run();
        reset_shadow();
        first_access_after_reset("both resets");
        wait_cycles(4);
        expect_state(STATE_IDLE, "after both resets");
        read_expect(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE after both resets");
        for (int c = 0; c < 6; c++)
          read_expect(counter_address(c), 32'h0, RESP_OKAY, $sformatf("%s after both resets", counter_name(c)));
        write_constants(base_constants());
      end

      // full short run without reloading the tables
      build_pool(shadow_constants());
      clear_map();
      run_sources(SOURCE_UNIFORM, SOURCE_UNIFORM, 600);
      stop_run();
      readout_check(60, "map after both resets");
    endtask

  endclass

  // ------------------------------------------------------------------
  // main

  initial begin
    for (int i = 0; i < BINS; i++) exp_map[i] = 0;
    bench::reset_shadow();
    bench::wait_cycles(1);
    note($sformatf("seed %0d, clock period %0.3f ns%s", seed, period_ns, eco_priority ? ", ECO priority" : ""));
    case (test_name)
      "workload":      bench::test_workload();
      "conflicts":     bench::test_conflicts();
      "same_bin":      bench::test_same_bin();
      "saturation":    bench::test_saturation();
      "range":         bench::test_range();
      "readout":       bench::test_readout();
      "axi":           bench::test_axi();
      "reset_core":    bench::test_reset_core();
      "reset_ctrl":    bench::test_reset_ctrl();
      "reset_both":    bench::test_reset_both();
      "latency":       bench::test_latency();
      "peak_counters": bench::test_peak_counters();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    bench::wait_cycles(20);
    finish_bench();
  end

endmodule
