module saturating_register #(
  parameter bit SYNC_RESET = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [21:0] value,
  output logic [17:0] q
);

  logic [17:0] saturated;

  always_comb begin
    if ($signed(value) > 22'sd131071) begin
      saturated = 18'h1FFFF;
    end else if ($signed(value) < -22'sd131072) begin
      saturated = 18'h20000;
    end else begin
      saturated = value[17:0];
    end
  end

  if (SYNC_RESET) begin : g_sync_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= saturated;
      end
    end
  end else begin : g_async_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= saturated;
      end
    end
  end

endmodule
