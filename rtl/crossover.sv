module crossover (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_enable,
  input  logic        advance,
  input  logic [17:0] offset,
  input  logic [15:0] am_scale,
  input  logic [71:0] coefficients,
  output logic [26:0] low_band,
  output logic [17:0] complement,
  output logic [15:0] am_aligned
);

  localparam int PRODUCT_WIDTH = 36;
  localparam int SUM_WIDTH = 39;
  localparam int OFFSET_DELAY = 8;
  localparam int AM_DELAY = 10;

  logic gated_clk;

  // the gate opens during reset for the output registers, which take the synchronous reset
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !sync_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // broadcast copies and multipliers
  logic signed [PRODUCT_WIDTH-1:0] product [4];
  logic        [17:0]              broadcast [4];
  logic        [17:0]              offset_tap;

  for (genvar k = 0; k < 4; k++) begin : g_multiplier
    broadcast_tap u_tap (
      .clk         (gated_clk),
      .rst_n       (rst_n),
      .sample      (offset),
      .coefficient (coefficients[18*k +: 18]),
      .broadcast   (broadcast[k]),
      .product     (product[k])
    );
  end

  assign offset_tap = broadcast[0];

  // transposed chain, each product used by taps k and 7-k
  logic signed [SUM_WIDTH-1:0] chain_q [8];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        chain_q[k] <= '0;
      end
    end else begin
      chain_q[7] <= SUM_WIDTH'(product[0]);
      for (int k = 0; k < 7; k++) begin
        chain_q[k] <= SUM_WIDTH'(product[k < 4 ? k : 7 - k]) + chain_q[k+1];
      end
    end
  end

  // low band
  logic signed [27:0] low_rounded;
  logic signed [26:0] low_q;
  (* keep *) logic signed [26:0] low_copy_q;

  assign low_rounded = 28'((chain_q[0] + SUM_WIDTH'(11'h3FF) + SUM_WIDTH'(chain_q[0][11])) >>> 11);

  // Clamp the one code that leaves 27 bits (every tap and sample at -1.0). Both users of the
  // low band saturate further, so the clamp never changes a port value.
  // The sigma-delta port and the complement each get their own register, because the complement
  // is placed at the delay SRAMs' channel, far from the port.
  (* keep *)
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
      low_copy_q <= '0;
    end else if (low_rounded[27] != low_rounded[26]) begin
      low_q <= 27'h3FFFFFF;
      low_copy_q <= 27'h3FFFFFF;
    end else begin
      low_q <= low_rounded[26:0];
      low_copy_q <= low_rounded[26:0];
    end
  end

  assign low_band = low_q;

  // offset alignment for the complement
  logic [17:0] offset_aligned;

  delay_chain #(.WIDTH(18), .DEPTH(OFFSET_DELAY)) u_offset_delay (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .d     (offset_tap),
    .q     (offset_aligned)
  );

  // complement
  logic signed [27:0] difference;
  logic signed [21:0] complement_rounded;

  assign difference = 28'($signed({offset_aligned, 6'b0})) - 28'(low_copy_q);
  assign complement_rounded = 22'((difference + 28'sd31 + 28'(difference[6])) >>> 6);

  // The complement and the aligned AM scale feed the delay line's pair registers, which drive the
  // delay SRAM data, so they take the synchronous reset.
  saturating_register #(.SYNC_RESET(1'b1)) u_complement (
    .clk   (gated_clk),
    .rst_n (sync_rst_n),
    .value (complement_rounded),
    .q     (complement)
  );

  // am alignment
  delay_chain #(.WIDTH(16), .DEPTH(AM_DELAY), .SYNC_RESET(1'b1)) u_am_delay (
    .clk   (gated_clk),
    .rst_n (sync_rst_n),
    .d     (am_scale),
    .q     (am_aligned)
  );

endmodule
