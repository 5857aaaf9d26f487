// ============================================================================
// csi_sram_64x21.sv : 64x21 single-port SRAM with registered ports
// ============================================================================
module csi_sram_64x21 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [20:0] wdata_q;
  logic        read_q;
  logic [20:0] rd_out;
  logic        macro_clk;

  // ==========================================================================
  // Macro input registers
  // ==========================================================================
  // ce_q loads in every cycle, because a held ce_q would keep the macro clock
  // running. Only the address and write data wait for a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q   <= 1'b0;
      we_q   <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q   <= ce;
      we_q   <= we;
      read_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  // ==========================================================================
  // Macro clock
  // ==========================================================================
  // The gate passes only the edges that sample ce_in high, the only edges on
  // which the macro acts. Unlike the other gates its enable has no reset
  // term, because the macro holds nothing that resets and ce_q itself resets
  // on the free clock.
  csi_clock_gate u_macro_clock_gate (
    .clk         (clk),
    .enable      (ce_q),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================
  fakeram7_64x21 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (ce_q)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================
  // Loaded only in the cycle after a read, so the word stays valid until the
  // next read completes.
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= rd_out;
    end
  end

endmodule
