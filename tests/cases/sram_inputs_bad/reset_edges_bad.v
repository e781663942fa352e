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
  wire _5_;
  wire _6_;
  wire _7_;
  wire gated_clk;
  wire reset_sync;
  wire reset_copy;
  wire strobe;
  wire select;
  wire [7:0] \address_q ;
  sg13g2_tiehi _10_ (
    .L_HI(_0_)
  );
  sg13g2_tielo _11_ (
    .L_LO(_1_)
  );
  sg13g2_dfrbpq_1 \reset_sync$_DFF_PN0_  (
    .CLK(clk),
    .D(_0_),
    .Q(reset_sync),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \reset_copy$_DFF_P_  (
    .CLK(clk),
    .D(reset_sync),
    .Q(reset_copy),
    .RESET_B(_0_)
  );
  sg13g2_and2_1 _12_ (
    .A(request),
    .B(reset_sync),
    .X(_2_)
  );
  sg13g2_dfrbpq_1 \strobe$_SDFF_PN0_  (
    .CLK(clk),
    .D(_2_),
    .Q(strobe),
    .RESET_B(_0_)
  );
  sg13g2_inv_1 _13_ (
    .A(rst_n),
    .Y(_3_)
  );
  sg13g2_slgcp_1 _14_ (
    .CLK(clk),
    .GATE(_3_),
    .SCE(_1_),
    .GCLK(gated_clk)
  );
  sg13g2_and2_1 _15_ (
    .A(request),
    .B(reset_copy),
    .X(_4_)
  );
  sg13g2_dfrbpq_1 \select$_SDFF_PN0_  (
    .CLK(gated_clk),
    .D(_4_),
    .Q(select),
    .RESET_B(_0_)
  );
  sg13g2_and2_1 _16_ (
    .A(address[0]),
    .B(reset_copy),
    .X(_5_)
  );
  sg13g2_dfrbpq_1 \address_q[0]$_SDFF_PN0_  (
    .CLK(clk),
    .D(_5_),
    .Q(\address_q [0]),
    .RESET_B(_0_)
  );
  sg13g2_xor2_1 _17_ (
    .A(\address_q [0]),
    .B(select),
    .X(_6_)
  );
  sg13g2_inv_1 _18_ (
    .A(_1_),
    .Y(_7_)
  );
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_ADDR({ _1_, _1_, _1_, _1_, _1_, _1_, _1_, _6_ }),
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
    .A_DLY(_7_),
    .A_DOUT(read_data),
    .A_MEN(strobe),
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
