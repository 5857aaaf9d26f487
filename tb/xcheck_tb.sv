// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS    = 0.909;
  localparam int  CHECK_CYCLES = 300;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Inputs change at the core falling edge and outputs are sampled a quarter
  // period before the rising edge, never on a clock edge.
  logic core_clk    = 0;
  logic reg_clk     = 0;
  logic core_drive  = 0;
  logic core_sample = 0;
  logic reg_drive   = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 4.0);
      reg_clk     = ~reg_clk;
      core_clk    = 1'b1;
      core_sample = 1'b0;
      #(PERIOD_NS / 2.0);
      core_clk    = 1'b0;
      core_drive  = 1'b1;
      reg_drive   = reg_clk;
      #(PERIOD_NS / 4.0);
      core_drive  = 1'b0;
      reg_drive   = 1'b0;
      core_sample = 1'b1;
    end
  end

  // ==========================================================================
  // Design with idle, known inputs
  // ==========================================================================
  logic         core_rst_n    = 0;
  logic         reg_rst_n     = 0;
  logic         ch_valid      = 0;
  logic [127:0] ch_data       = '0;
  logic         ch_last       = 0;
  logic         rpt_ready     = 1;
  logic         s_axi_awvalid = 0;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 0;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bready  = 1;
  logic         s_axi_arvalid = 0;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_rready  = 1;
  logic         ch_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [15:0]  scan_out;

  tomcod_csi dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .ch_valid      (ch_valid),
    .ch_ready      (ch_ready),
    .ch_data       (ch_data),
    .ch_last       (ch_last),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  bit checking = 0;
  int failures = 0;

  always @(posedge core_sample) begin
    if (checking && $isunknown({ch_ready, rpt_valid, s_axi_awready, s_axi_wready,
                                s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
      failures++;
      if (failures <= 10)
        $error("unknown control output at %0t: ch_ready %b rpt_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
               $realtime, ch_ready, rpt_valid, s_axi_awready, s_axi_wready,
               s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq);
    end
  end

  task automatic check_window(input string what);
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge core_drive);
    $display("%s: %0d cycles checked", what, CHECK_CYCLES);
  endtask

  // One register write with AW and W together
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge reg_drive);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    repeat (4) @(posedge reg_drive);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    repeat (8) @(posedge reg_drive);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // both resets from the unknown start, four register cycles, released together
    repeat (4) @(posedge reg_clk);
    @(posedge reg_drive);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    check_window("both resets");

    // a running core, so the channel and report logic leave their idle state
    reg_write(12'h014, 32'h3);
    reg_write(12'h004, 32'h1);
    @(posedge core_drive);
    ch_valid = 1'b1;
    ch_last  = 1'b1;
    repeat (20) @(posedge core_drive);
    ch_valid = 1'b0;
    ch_last  = 1'b0;
    check_window("running");

    // core reset alone, four core cycles
    @(posedge core_drive);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_drive);
    core_rst_n = 1'b1;
    check_window("core reset");

    // register reset alone, four register cycles
    @(posedge reg_drive);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_drive);
    reg_rst_n = 1'b1;
    check_window("register reset");

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d samples with an unknown control output", failures);
    $finish;
  end

endmodule
