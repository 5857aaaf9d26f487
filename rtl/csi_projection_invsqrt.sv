// ============================================================================
// csi_projection_invsqrt.sv : inverse square root, seed and one Newton step
// ============================================================================
module csi_projection_invsqrt (
  input  logic              clk,
  input  logic [15:0]       mantissa,
  input  logic [6:0]        position,
  input  logic              wide,
  output logic [15:0]       result_mantissa,
  output logic signed [5:0] result_exponent
);

  import csi_tables_pkg::INVSQRT_SEED;

  // ==========================================================================
  // Stage 1: even exponent, seed lookup
  // ==========================================================================
  // The input is worth mantissa 2^(position - 15) 2^E with E = -32 for a
  // wide (determinant) input and -16 otherwise.
  logic signed [7:0] total_exponent;
  logic              odd;
  logic [15:0]       scaled;
  logic [6:0]        seed_index;
  logic [15:0]       scaled_q;
  logic [15:0]       seed_q;
  logic signed [5:0] exponent_q;

  assign total_exponent = signed'({1'b0, position}) - (wide ? 8'sd32 : 8'sd16);
  assign odd            = total_exponent[0];
  assign scaled         = odd ? mantissa : {1'b0, mantissa[15:1]};

  // (G >> 9) - 32 for G in [2^14, 2^16), formed so that no index passes the
  // end of the table.
  assign seed_index = scaled[15] ? 7'd32 + {1'b0, scaled[14:9]} : {2'b0, scaled[13:9]};

  always_ff @(posedge clk) begin
    scaled_q   <= scaled;
    seed_q     <= INVSQRT_SEED[seed_index];
    exponent_q <= 6'(-(total_exponent >>> 1));
  end

  // ==========================================================================
  // Seed square
  // ==========================================================================
  logic [31:0] square;

  csi_projection_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .SLICE   (8)
  ) u_square (
    .clk     (clk),
    .a       (seed_q),
    .b       (seed_q),
    .product (square)
  );

  // ==========================================================================
  // Scaled square and correction
  // ==========================================================================
  logic [15:0] scaled_d1;
  logic [15:0] scaled_d2;
  logic [47:0] scaled_square;

  always_ff @(posedge clk) begin
    scaled_d1 <= scaled_q;
    scaled_d2 <= scaled_d1;
  end

  csi_projection_multiplier #(
    .A_WIDTH (32),
    .B_WIDTH (16),
    .SLICE   (8)
  ) u_scaled_square (
    .clk     (clk),
    .a       (square),
    .b       (scaled_d2),
    .product (scaled_square)
  );

  // C = 3 2^16 - B lies within 2^17 +- 1,004 for every seed and input, so
  // only its offset from 2^17 is kept and multiplied.
  logic signed [11:0] correction_q;

  always_ff @(posedge clk) begin
    correction_q <= 12'(17'h10000 - scaled_square[46:30]);
  end

  // ==========================================================================
  // Newton step
  // ==========================================================================
  logic [15:0]        seed_delay [7];
  logic signed [5:0]  exponent_delay [7];
  logic [27:0]        step;
  logic [15:0]        refined;

  always_ff @(posedge clk) begin
    seed_delay[0]     <= seed_q;
    exponent_delay[0] <= exponent_q;
    for (int k = 1; k < 7; k++) begin
      seed_delay[k]     <= seed_delay[k-1];
      exponent_delay[k] <= exponent_delay[k-1];
    end
  end

  csi_projection_multiplier #(
    .A_WIDTH  (12),
    .B_WIDTH  (16),
    .SLICE    (8),
    .A_SIGNED (1'b1)
  ) u_step (
    .clk     (clk),
    .a       (correction_q),
    .b       (seed_delay[4]),
    .product (step)
  );

  // Y1 = (Y0 C) >> 17 = Y0 + (Y0 (C - 2^17)) >> 17, at most 65,530, so the
  // clamp of the mantissa at 65,535 never acts.
  assign refined = seed_delay[6] + 16'(signed'(step) >>> 17);

  always_ff @(posedge clk) begin
    result_mantissa <= {1'b0, refined[15:1]};
    result_exponent <= exponent_delay[6];
  end

endmodule
