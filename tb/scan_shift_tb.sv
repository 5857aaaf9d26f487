// ============================================================================
// scan_shift_tb.sv : shift flush through every scan chain of a netlist
// ============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // The tester drives one 100 MHz shift clock into both clock ports.
  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  logic [CHAINS-1:0] scan_out;
  int unsigned       cycles;
  int unsigned       state [CHAINS];

  always #5 shift_clock = ~shift_clock;

  tomcod_csi u_dut (
    .core_clk      (shift_clock),
    .reg_clk       (shift_clock),
    .core_rst_n    (1'b1),
    .reg_rst_n     (1'b1),
    .ch_valid      (1'b0),
    .ch_ready      (),
    .ch_data       (128'd0),
    .ch_last       (1'b0),
    .rpt_valid     (),
    .rpt_ready     (1'b0),
    .rpt_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pattern bit of one chain, an xorshift stream seeded by the chain index
  function automatic int unsigned next_state(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Each line holds the bits driven before a rising edge and the scan
  // outputs read in the low half of the same cycle, after lockup latches
  // have opened.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is required");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain]   = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      @(posedge shift_clock);
      #7.5;
      $display("SHIFT %0d %04h %04h", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
