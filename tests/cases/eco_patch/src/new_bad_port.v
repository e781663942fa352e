// bad case: error_seen is cleared from a port that the old design lacks
module regs (input clk, input rst_n, input scan_enable, input req, input wr, input [7:0] addr,
             input [3:0] wdata, input err_in, input clear_all, output reg [3:0] rdata, output reg core_error,
             output reg decoy);
  reg [3:0] ctrl, other;
  reg error_seen;
  wire sel_ctrl = addr == 8'hA5;
  wire sel_status = addr == 8'h5A;
  wire sel_other = addr == 8'h3C;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ctrl <= 4'd0;
      other <= 4'd0;
      core_error <= 1'b0;
      decoy <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      core_error <= req & err_in;
      decoy <= req & (addr == 8'h5B);
      if (core_error) error_seen <= 1'b1;
      else if (clear_all) error_seen <= 1'b0;
      if (req & wr & sel_ctrl) ctrl <= wdata;
      if (req & wr & sel_other) other <= wdata;
    end
  always @* begin
    rdata = 4'd0;
    if (sel_ctrl) rdata = ctrl;
    if (sel_status) rdata = {error_seen, 2'd0, core_error};
    if (sel_other) rdata = other;
  end
endmodule

module bridge (input clk, input capture, input [3:0] rdata, output reg [3:0] hold);
  always @(posedge clk)
    if (capture) hold <= rdata;
endmodule

module eco_case (input clk, input rst_n, input scan_enable, input test_mode, input req, input wr,
                 input [7:0] addr, input [3:0] wdata, input err_in, input capture, input clk2, input clear_all,
                 output [3:0] rdata_out, output error_out, output decoy_out, output scan_out);
  wire [3:0] rdata;
  regs u_regs (.clk(clk), .rst_n(rst_n), .scan_enable(scan_enable), .req(req), .wr(wr), .addr(addr),
               .wdata(wdata), .err_in(err_in), .clear_all(clear_all), .rdata(rdata), .core_error(error_out),
               .decoy(decoy_out));
  bridge u_bridge (.clk(clk), .capture(capture), .rdata(rdata), .hold(rdata_out));
  assign scan_out = 1'b0;
endmodule
