module equalizer #(
  parameter int EQUALIZER_TAPS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,
  input  logic                         advance,
  input  logic [17:0]                  sample,
  input  logic [15:0]                  am,
  input  logic [EQUALIZER_TAPS*18-1:0] coefficients,
  output logic [17:0]                  equalized,
  output logic [15:0]                  am_out,
  output logic [17:0]                  broadcast_sample,
  output logic                         clamped
);

  localparam int TAPS = EQUALIZER_TAPS;
  localparam int REFERENCE_TAP = (TAPS - 1) / 2;
  localparam int PRODUCT_WIDTH = 36;
  localparam int SUM_WIDTH = 39;
  localparam int AM_DELAY = 5 + REFERENCE_TAP;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // broadcast copies and multipliers
  logic signed [PRODUCT_WIDTH-1:0] product [TAPS];

  logic [17:0] broadcast [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_multiplier
    broadcast_tap u_tap (
      .clk         (gated_clk),
      .rst_n       (rst_n),
      .sample      (sample),
      .coefficient (coefficients[18*k +: 18]),
      .broadcast   (broadcast[k]),
      .product     (product[k])
    );
  end

  assign broadcast_sample = broadcast[0];

  // transposed chain
  logic signed [SUM_WIDTH-1:0] chain_q [TAPS];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        chain_q[k] <= '0;
      end
    end else begin
      chain_q[TAPS-1] <= SUM_WIDTH'(product[TAPS-1]);
      for (int k = 0; k < TAPS - 1; k++) begin
        chain_q[k] <= SUM_WIDTH'(product[k]) + chain_q[k+1];
      end
    end
  end

  // output rounding and saturation
  logic signed [21:0] output_rounded;

  assign output_rounded = 22'((chain_q[0] + SUM_WIDTH'(17'hFFFF) + SUM_WIDTH'(chain_q[0][17])) >>> 17);

  // clamp of a delivered beat, taken with the gate's enable so that a value held in the chain while
  // stopped never reports a clamp
  assign clamped = advance && ((output_rounded > 22'sd131071) || (output_rounded < -22'sd131072));

  saturating_register u_output (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .value (output_rounded),
    .q     (equalized)
  );

  // am alignment to the reference tap
  delay_chain #(.WIDTH(16), .DEPTH(AM_DELAY)) u_am_delay (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .d     (am),
    .q     (am_out)
  );

endmodule
