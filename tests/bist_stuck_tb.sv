`timescale 1ns/1ps

// ==========================================================================
// bist_stuck_tb.sv : memory BIST finds a stuck bit in the replay buffer
// ==========================================================================

module bist_stuck_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         prst_n      = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          pd_req;
  logic         pd_pgood    = 1'b0;
  int           errors      = 0;

  fcvt dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .prst_n          (prst_n),
    .rx_valid        (1'b0),
    .rx_sof          (1'b0),
    .rx_data         (272'b0),
    .rx_ack_valid    (),
    .rx_ack_seq      (),
    .rx_retry_valid  (),
    .rx_retry_seq    (),
    .rx_crd_valid    (),
    .rx_crd_count    (),
    .tx_valid        (),
    .tx_sof          (),
    .tx_data         (),
    .tx_ready        (1'b1),
    .tx_ack_valid    (1'b0),
    .tx_ack_seq      (10'b0),
    .tx_replay_valid (1'b0),
    .tx_replay_seq   (10'b0),
    .crd_valid       (5'b0),
    .crd_count       (20'b0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pd_req          (pd_req),
    .pd_pgood        (pd_pgood),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'b0),
    .scan_out        ()
  );

  // ==========================================================================
  // Clocks, power controller, watchdog
  // ==========================================================================

  always #0.444 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // pd_pgood follows pd_req after 30 cycles
  int lag = 0;
  always @(posedge clk) begin
    lag = (pd_req === pd_pgood) ? 0 : lag + 1;
    if (lag >= 30) begin
      pd_pgood <= #0.3 pd_req;
    end
  end

  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      errors++;
      $display("BENCH FAIL: %s is %h, %h expected", what, value, expected);
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] value;
    repeat (40) @(posedge clk);
    prst_n = 1'b1;
    rst_n  = 1'b1;
    repeat (10) @(posedge clk);

    // power up, so that every macro is tested
    apb(1'b1, 12'h000, 32'h2, value);
    do begin
      apb(1'b0, 12'h004, '0, value);
    end while (!value[1]);

    // BIST on all twelve macros
    apb(1'b1, 12'h000, 32'h102, value);
    do begin
      apb(1'b0, 12'h004, '0, value);
    end while (!value[6] || value[5]);
    check("STATUS.BIST_FAIL", {31'b0, value[7]}, 32'h1);
    apb(1'b0, 12'h060, '0, value);
    $display("bist_stuck: BIST_RESULT %h", value);
    check("BIST_RESULT", value, 32'h0000_0800);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("stuck-bit BIST test failed");
    end
    $finish;
  end

endmodule
