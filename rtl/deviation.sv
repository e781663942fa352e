module deviation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic [17:0] waveform,
  input  logic        waveform_valid,
  input  logic [17:0] deviation_gain,
  input  logic [17:0] am_depth,
  input  logic [17:0] am_carrier,
  output logic [17:0] offset,
  output logic [15:0] am_scale,
  output logic        advance,
  output logic        clamped,
  output logic        busy
);

  // deviation and depth multiplies (cycles 6 and 7)
  logic signed [35:0] offset_product;
  logic signed [35:0] am_product;

  pipelined_multiplier u_offset_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .a       (waveform),
    .b       (deviation_gain),
    .product (offset_product)
  );

  pipelined_multiplier u_am_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (1'b1),
    .a       (waveform),
    .b       (am_depth),
    .product (am_product)
  );

  // carrier and valid alongside
  // the valids lead to the delay SRAM enables through advance, so they take the synchronous reset
  logic [17:0] carrier_6;
  logic [17:0] carrier_7;
  logic        valid_6;
  logic        valid_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_6 <= '0;
      carrier_7 <= '0;
    end else begin
      carrier_6 <= am_carrier;
      carrier_7 <= carrier_6;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_6 <= waveform_valid;
      valid_7 <= valid_6;
    end
  end

  // offset rounding
  logic signed [18:0] offset_high;
  logic               offset_round_up;
  logic signed [19:0] offset_rounded;

  assign offset_high = offset_product[35:17];
  assign offset_round_up = offset_product[16] && (offset_product[17] || (offset_product[15:0] != '0));
  assign offset_rounded = 20'(offset_high) + 20'(offset_round_up);

  // am rounding, the carrier enters at bit 17 of the product
  logic signed [18:0] am_upper;
  logic signed [19:0] am_upper_sum;
  logic signed [18:0] am_high;
  logic               am_round_up;
  logic signed [19:0] am_rounded;

  assign am_upper = am_product[35:17];
  assign am_upper_sum = 20'(am_upper) + 20'($signed(carrier_7));
  assign am_high = am_upper_sum[19:1];
  assign am_round_up = am_upper_sum[0] && (am_upper_sum[1] || (am_product[16:0] != '0));
  assign am_rounded = 20'(am_high) + 20'(am_round_up);

  // offset and am scale (cycle 8)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      am_scale <= '0;
    end else begin
      if (offset_rounded > 20'sd131071) begin
        offset <= 18'h1FFFF;
      end else if (offset_rounded < -20'sd131072) begin
        offset <= 18'h20000;
      end else begin
        offset <= offset_rounded[17:0];
      end

      if (am_rounded[19]) begin
        am_scale <= '0;
      end else if (am_rounded > 20'sd65535) begin
        am_scale <= 16'hFFFF;
      end else begin
        am_scale <= am_rounded[15:0];
      end
    end
  end

  // advance enables the delay SRAMs, so it takes the synchronous reset
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= valid_7;
    end
  end

  // clamp of a delivered beat
  // Only a beat that enters the output registers counts, so values left in the pipeline by a stop
  // never report a clamp.
  logic offset_clamp;
  logic am_clamp;

  assign offset_clamp = (offset_rounded > 20'sd131071) || (offset_rounded < -20'sd131072);
  assign am_clamp = am_rounded[19] || (am_rounded > 20'sd65535);
  assign clamped = valid_7 && (offset_clamp || am_clamp);

  assign busy = valid_6 || valid_7 || advance;

endmodule
