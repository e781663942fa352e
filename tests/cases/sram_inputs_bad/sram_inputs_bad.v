module \table$top.u_table (clk, rst_n, request, address, read_data);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input request;
  wire request;
  input [7:0] address;
  wire [7:0] address;
  output [31:0] read_data;
  wire [31:0] read_data;
  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire strobe;
  wire [7:0] \address_q ;
  sg13g2_tiehi _5_ (
    .L_HI(_0_)
  );
  sg13g2_tielo _6_ (
    .L_LO(_1_)
  );
  sg13g2_dfrbpq_1 \strobe$_DFF_PN0_  (
    .CLK(clk),
    .D(request),
    .Q(strobe),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \address_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(address[0]),
    .Q(\address_q [0]),
    .RESET_B(_0_)
  );
  sg13g2_and2_1 _7_ (
    .A(strobe),
    .B(_0_),
    .X(_2_)
  );
  sg13g2_inv_1 _8_ (
    .A(\address_q [0]),
    .Y(_3_)
  );
  sg13g2_inv_1 _9_ (
    .A(_1_),
    .Y(_4_)
  );
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_ADDR({ _1_, _1_, _1_, _1_, _1_, _1_, _1_, _3_ }),
    .A_BIST_ADDR(8'h00),
    .A_BIST_BM(32'h00000000),
    .A_BIST_CLK(_1_),
    .A_BIST_DIN(32'h00000000),
    .A_BIST_EN(_1_),
    .A_BIST_MEN(_1_),
    .A_BIST_REN(_1_),
    .A_BIST_WEN(_1_),
    .A_BM(32'hffffffff),
    .A_CLK(clk),
    .A_DIN({ _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_, _1_ }),
    .A_DLY(_4_),
    .A_DOUT(read_data),
    .A_MEN(_2_),
    .A_REN(_0_),
    .A_WEN(_1_)
  );
endmodule

module top (clk, rst_n, request, address, read_data);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input request;
  wire request;
  input [7:0] address;
  wire [7:0] address;
  output [31:0] read_data;
  wire [31:0] read_data;
  \table$top.u_table  u_table (
    .address(address),
    .clk(clk),
    .read_data(read_data),
    .request(request),
    .rst_n(rst_n)
  );
endmodule
