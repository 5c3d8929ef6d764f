`timescale 1ns/1ps

// ==========================================================================
// eco_mode_drain_probe.sv : mode change hits on every queue of each class
// ==========================================================================

// Bound into the testbench by the ECO 1.1 probe and case targets. It reads
// only signals that release 1.0 has as well, so that the same probe runs on
// both RTL copies, and it judges nothing: the testbench gives the verdict.
module eco_mode_drain_probe;

  localparam int CLASSES = 5;

  // ==========================================================================
  // Header queues
  // ==========================================================================

  logic [3:0] head   [CLASSES];
  logic       stock  [CLASSES];
  int         queued [CLASSES];

  assign head[0] = fcvt_tb.dut.u_hdrq0.head_cnt;
  assign head[1] = fcvt_tb.dut.u_hdrq1.head_cnt;
  assign head[2] = fcvt_tb.dut.u_hdrq2.head_cnt;
  assign head[3] = fcvt_tb.dut.u_hdrq3.head_cnt;
  assign head[4] = fcvt_tb.dut.u_hdrq4.head_cnt;

  // words in the tail, the macro, or read from the macro on their way
  assign stock[0] = fcvt_tb.dut.u_hdrq0.tail_cnt != 0 || fcvt_tb.dut.u_hdrq0.macro_cnt != 0 ||
                    fcvt_tb.dut.u_hdrq0.read_pend;
  assign stock[1] = fcvt_tb.dut.u_hdrq1.tail_cnt != 0 || fcvt_tb.dut.u_hdrq1.macro_cnt != 0 ||
                    fcvt_tb.dut.u_hdrq1.read_pend;
  assign stock[2] = fcvt_tb.dut.u_hdrq2.tail_cnt != 0 || fcvt_tb.dut.u_hdrq2.macro_cnt != 0 ||
                    fcvt_tb.dut.u_hdrq2.read_pend;
  assign stock[3] = fcvt_tb.dut.u_hdrq3.tail_cnt != 0 || fcvt_tb.dut.u_hdrq3.macro_cnt != 0 ||
                    fcvt_tb.dut.u_hdrq3.read_pend;
  assign stock[4] = fcvt_tb.dut.u_hdrq4.tail_cnt != 0 || fcvt_tb.dut.u_hdrq4.macro_cnt != 0 ||
                    fcvt_tb.dut.u_hdrq4.read_pend;

  assign queued[0] = int'(fcvt_tb.dut.u_hdrq0.head_cnt) + int'(fcvt_tb.dut.u_hdrq0.tail_cnt) +
                     int'(fcvt_tb.dut.u_hdrq0.macro_cnt) + int'(fcvt_tb.dut.u_hdrq0.read_pend);
  assign queued[1] = int'(fcvt_tb.dut.u_hdrq1.head_cnt) + int'(fcvt_tb.dut.u_hdrq1.tail_cnt) +
                     int'(fcvt_tb.dut.u_hdrq1.macro_cnt) + int'(fcvt_tb.dut.u_hdrq1.read_pend);
  assign queued[2] = int'(fcvt_tb.dut.u_hdrq2.head_cnt) + int'(fcvt_tb.dut.u_hdrq2.tail_cnt) +
                     int'(fcvt_tb.dut.u_hdrq2.macro_cnt) + int'(fcvt_tb.dut.u_hdrq2.read_pend);
  assign queued[3] = int'(fcvt_tb.dut.u_hdrq3.head_cnt) + int'(fcvt_tb.dut.u_hdrq3.tail_cnt) +
                     int'(fcvt_tb.dut.u_hdrq3.macro_cnt) + int'(fcvt_tb.dut.u_hdrq3.read_pend);
  assign queued[4] = int'(fcvt_tb.dut.u_hdrq4.head_cnt) + int'(fcvt_tb.dut.u_hdrq4.tail_cnt) +
                     int'(fcvt_tb.dut.u_hdrq4.macro_cnt) + int'(fcvt_tb.dut.u_hdrq4.read_pend);

  // ==========================================================================
  // Data queue
  // ==========================================================================

  // Part 0 holds the lines of S2M DRS and part 1 those of D2H Data. Claims
  // and reads on their way to the window are given to the part of the
  // oldest claim.
  wire [11:0] lines      = fcvt_tb.dut.u_dataq.dq_lines;
  wire [1:0]  window     = fcvt_tb.dut.u_dataq.dq_win_count;
  wire [3:0]  partial    = fcvt_tb.dut.u_dataq.write_chunk;
  wire [6:0]  claims     = fcvt_tb.dut.u_dataq.claim_cnt;
  wire [1:0]  reads      = fcvt_tb.dut.u_dataq.held;
  wire        claim_part = fcvt_tb.dut.u_dataq.head_part;

  function automatic bit data_hit(int part);
    return lines[6*part +: 6] == 0 && window == 0 &&
           (partial[2*part +: 2] != 0 || ((claims != 0 || reads != 0) && claim_part == part));
  endfunction

  // ==========================================================================
  // Packer and mode controller
  // ==========================================================================

  wire packer_busy = fcvt_tb.dut.u_pack.flit_open || fcvt_tb.dut.u_pack.s1_valid ||
                     fcvt_tb.dut.u_pack.open_sealed || fcvt_tb.dut.u_pack.used != 0 ||
                     fcvt_tb.dut.u_pack.read_valid || fcvt_tb.dut.u_pack.out_valid ||
                     fcvt_tb.dut.u_pack.next_valid;

  wire mode_req    = fcvt_tb.dut.u_power.mode_req;
  wire mode_bypass = fcvt_tb.dut.u_power.mode_bypass;
  wire pending     = mode_req === 1'b1 && mode_bypass === 1'b0;

  // Only the packer's idle and the credit condition stand between such a
  // cycle and the change
  wire exposed     = fcvt_tb.dut.u_power.bp_idle === 1'b1 && fcvt_tb.dut.u_power.eg_idle === 1'b1;

  // ==========================================================================
  // Counts
  // ==========================================================================

  int header_hits  [CLASSES];
  int data_hits    [CLASSES];
  int exposed_hits [CLASSES];
  int trial_hits   [CLASSES];
  int trial        = -1;
  int cls          = -1;
  int lead         = 0;
  int grants       = 0;
  int grants_held  = 0;
  bit bypass_q     = 1'b0;

  initial begin
    for (int c = 0; c < CLASSES; c++) begin
      header_hits[c]  = 0;
      data_hits[c]    = 0;
      exposed_hits[c] = 0;
      trial_hits[c]   = 0;
    end
  end

  function automatic void report_trial();
    if (trial >= 0) begin
      $display("PROBE trial %0d class %0d lead %0d: hits by class %0d %0d %0d %0d %0d", trial, cls, lead,
               trial_hits[0], trial_hits[1], trial_hits[2], trial_hits[3], trial_hits[4]);
    end
    for (int c = 0; c < CLASSES; c++) begin
      trial_hits[c] = 0;
    end
  endfunction

  function automatic void count_hit(int c, bit at_header);
    if (at_header) begin
      header_hits[c]++;
    end else begin
      data_hits[c]++;
    end
    trial_hits[c]++;
    exposed_hits[c] += exposed;
  endfunction

  function automatic void report_grant();
    int header_words = queued[0] + queued[1] + queued[2] + queued[3] + queued[4];
    int data_words   = int'(lines[5:0]) + int'(lines[11:6]) + (partial != 0) + int'(claims) +
                       int'(window) + (reads != 0);
    grants++;
    grants_held += header_words + data_words != 0;
    $display("PROBE grant at cycle %0d: %0d header words queued (%0d %0d %0d %0d %0d), data queue %0d lines %0d claims %0d in the window%s, packer %s",
             fcvt_tb.cycle, header_words, queued[0], queued[1], queued[2], queued[3], queued[4],
             int'(lines[5:0]) + int'(lines[11:6]), claims, window, partial != 0 ? " and a partial line" : "",
             packer_busy ? "busy" : "idle");
  endfunction

  always @(posedge fcvt_tb.clk) begin
    if (fcvt_tb.drain_trial != trial) begin
      report_trial();
      trial = fcvt_tb.drain_trial;
      cls   = fcvt_tb.drain_class;
      lead  = fcvt_tb.drain_release_after;
    end
    if (pending) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (head[c] == 0 && stock[c] === 1'b1) begin
          count_hit(c, 1'b1);
        end
      end
      if (data_hit(0)) begin
        count_hit(1, 1'b0);
      end
      if (data_hit(1)) begin
        count_hit(4, 1'b0);
      end
    end
    if (mode_bypass === 1'b1 && !bypass_q) begin
      report_grant();
    end
    bypass_q = mode_bypass === 1'b1;
  end

  final begin
    string missed = "";
    report_trial();
    for (int c = 0; c < CLASSES; c++) begin
      $display("PROBE class %0d: %0d hits, %0d at the header queue and %0d at the data queue, %0d with the link and egress idle",
               c, header_hits[c] + data_hits[c], header_hits[c], data_hits[c], exposed_hits[c]);
      if (header_hits[c] + data_hits[c] == 0) begin
        missed = {missed, $sformatf(" %0d", c)};
      end
    end
    $display("PROBE grants to bypass: %0d, %0d of them with words queued", grants, grants_held);
    $display("PROBE classes without a hit:%s", missed == "" ? " none" : missed);
  end

endmodule

bind fcvt_tb eco_mode_drain_probe u_eco_mode_drain_probe ();
