// ----------------------------------------------------------------------------
// four_state_tb.sv      Unknown-state check of outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module four_state_tb;

  localparam longint PERIOD      = 1111;
  localparam int     RESET_RINGS = 4;
  localparam int     BEATS       = 6;
  localparam int     SHOWN       = 10;
  localparam int     RING_BITS   = 202;

  // With the resets low from time 0, A's core logic takes its reset at the fourth core edge
  // (two synchronizer stages and the delay flop) and B's two edges later, so core outputs are
  // judged from the sixth edge. The ring logic takes its reset at the fourth ring edge.
  localparam int     CORE_JUDGED = 6;
  localparam int     RING_JUDGED = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic [8:0]   req_ecc = '0;
  logic [55:0]  dfi_a_address;
  logic [3:0]   dfi_a_cs;
  logic [3:0]   dfi_a_wrdata_en;
  logic [3:0]   dfi_a_rddata_en;
  logic [55:0]  dfi_b_address;
  logic [3:0]   dfi_b_cs;
  logic [3:0]   dfi_b_wrdata_en;
  logic [3:0]   dfi_b_rddata_en;
  logic         issue_valid;
  logic         issue_write;
  logic [47:0]  issue_tid;
  logic [15:0]  issue_wbptr;
  logic [40:0]  issue_deadline;
  logic         issue_poison;
  logic         fault_flag;
  logic         fault_flag_n;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_out;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_ready;
  logic         thermal_throttle = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  sched_pair dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .req_ecc          (req_ecc),
    .dfi_a_address    (dfi_a_address),
    .dfi_a_cs         (dfi_a_cs),
    .dfi_a_wrdata_en  (dfi_a_wrdata_en),
    .dfi_a_rddata_en  (dfi_a_rddata_en),
    .dfi_b_address    (dfi_b_address),
    .dfi_b_cs         (dfi_b_cs),
    .dfi_b_wrdata_en  (dfi_b_wrdata_en),
    .dfi_b_rddata_en  (dfi_b_rddata_en),
    .issue_valid      (issue_valid),
    .issue_write      (issue_write),
    .issue_tid        (issue_tid),
    .issue_wbptr      (issue_wbptr),
    .issue_deadline   (issue_deadline),
    .issue_poison     (issue_poison),
    .fault_flag       (fault_flag),
    .fault_flag_n     (fault_flag_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_ready       (ring_ready),
    .thermal_throttle (thermal_throttle),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Request code of the specification, section 3.2
  function automatic logic [8:0] request_code(logic [127:0] data);
    logic [7:0] check;
    int index;
    check = '0;
    index = 0;
    for (int position = 3; position <= 136; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index])
          check = check ^ 8'(position);
        index++;
      end
    end
    return {^{check, data}, check};
  endfunction

  // Reads and writes to three banks, with row hits and misses
  function automatic logic [127:0] request(int number);
    logic [127:0] data;
    data = '0;
    data[0]       = number % 3 == 2;
    data[5:1]     = 5'(4 * (number % 3) + 1);
    data[23:6]    = 18'(number < 4 ? 'h155 : 'h2AA);
    data[34:24]   = 11'(8 * number);
    data[82:35]   = 48'('hF00 + number);
    data[110:83]  = 28'(1000);
    data[126:111] = 16'(number);
    return data;
  endfunction

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int unknowns = 0;

  function automatic void unknown(string name, longint cycle, string domain);
    unknowns++;
    if (unknowns <= SHOWN)
      $display("UNKNOWN %s %s cycle %0d (time %0t)", name, domain, cycle, $time);
  endfunction

  function automatic void judge_core(longint cycle);
    if ($isunknown(req_ready))       unknown("req_ready", cycle, "core");
    if ($isunknown(dfi_a_cs))        unknown("dfi_a_cs", cycle, "core");
    if ($isunknown(dfi_b_cs))        unknown("dfi_b_cs", cycle, "core");
    if ($isunknown(dfi_a_wrdata_en)) unknown("dfi_a_wrdata_en", cycle, "core");
    if ($isunknown(dfi_b_wrdata_en)) unknown("dfi_b_wrdata_en", cycle, "core");
    if ($isunknown(dfi_a_rddata_en)) unknown("dfi_a_rddata_en", cycle, "core");
    if ($isunknown(dfi_b_rddata_en)) unknown("dfi_b_rddata_en", cycle, "core");
    if ($isunknown(issue_valid))     unknown("issue_valid", cycle, "core");
    if ($isunknown(fault_flag))      unknown("fault_flag", cycle, "core");
    if ($isunknown(fault_flag_n))    unknown("fault_flag_n", cycle, "core");
  endfunction

  function automatic void judge_ring(longint edge_number);
    if ($isunknown(ring_ready)) unknown("ring_ready", edge_number, "ring");
    if ($isunknown(ring_out))   unknown("ring_out", edge_number, "ring");
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Core rising edge k at k*P, ring rising edge r at (18r + 9.25)*P
  longint cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    #(PERIOD);
    forever begin
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD - PERIOD / 2);
    end
  end

  initial begin
    #(9 * PERIOD + PERIOD / 4);
    forever begin
      ring_clk = 1'b1;
      #(9 * PERIOD);
      ring_clk = 1'b0;
      #(9 * PERIOD);
    end
  end

  // ==========================================================================
  // Ring side: reset for four ring cycles, then a read of the whole image
  // ==========================================================================

  // The read's update comes at the first edge with ring_ready at 1, so the
  // log bits that the shifts bring to ring_out are the ring's copy of the log
  // as the power-up reset left it.
  longint ring_edges = 0;
  int     ring_shifts = 0;
  bit     ring_updated = 1'b0;

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= RING_JUDGED)
      judge_ring(ring_edges);
    if (ring_edges == RESET_RINGS)
      ring_rst_n = 1'b1;
    ring_update = 1'b0;
    ring_shift = 1'b0;
    if (ring_ready === 1'b1 && !ring_updated) begin
      ring_update = 1'b1;
      ring_updated = 1'b1;
    end else if (ring_updated && ring_shifts < RING_BITS) begin
      ring_shift = 1'b1;
      ring_shifts++;
    end
  end

  // ==========================================================================
  // Core side: sample, then drive, half a period after each rising edge
  // ==========================================================================

  longint core_edges = 0;
  int     offered = 0;
  int     issued = 0;
  bit     ready_seen = 1'b0;

  always @(posedge core_clk) begin
    core_edges++;
    #(PERIOD / 2);

    if (core_edges >= CORE_JUDGED)
      judge_core(core_edges);
    if (issue_valid === 1'b1)
      issued++;
    if (req_ready === 1'b1)
      ready_seen = 1'b1;

    // The beat driven in this cycle transfers at its end when req_ready is 1
    if (ring_rst_n && core_edges >= 18 * RESET_RINGS)
      core_rst_n = 1'b1;
    req_valid = 1'b0;
    if (core_edges >= 600 && req_ready === 1'b1 && offered < BEATS) begin
      req_valid = 1'b1;
      req_data = request(offered);
      req_ecc = request_code(req_data);
      offered++;
    end

    if (core_edges == cycles)
      finish_run();
  end

  task automatic finish_run();
    $display("four-state run: %0d core cycles, %0d ring edges, %0d beats offered, %0d issued, fault pair %b%b",
             core_edges, ring_edges, offered, issued, fault_flag, fault_flag_n);
    if (unknowns != 0)
      $display("FOUR-STATE FAIL %0d unknown output samples", unknowns);
    else if (ring_shifts != RING_BITS)
      $display("FOUR-STATE FAIL the ring read did not complete (%0d shifts)", ring_shifts);
    else if (!ready_seen || offered != BEATS || issued != BEATS)
      $display("FOUR-STATE FAIL the requests did not complete");
    else if (fault_flag !== 1'b0 || fault_flag_n !== 1'b1)
      $display("FOUR-STATE FAIL fault pair raised");
    else
      $display("FOUR-STATE PASS");
    $finish;
  endtask

endmodule
