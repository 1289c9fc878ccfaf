module gating_case (clk,
    rst_n,
    en,
    d,
    q);
 input clk;
 input rst_n;
 input en;
 input [2:0] d;
 output [2:0] q;

 wire clknet_0_clk;
 wire gclk;
 wire gate_en;
 wire en_q;
 wire open_q;
 wire open_n;
 wire tie_low;
 wire tie_high;
 wire _01_;
 wire _02_;
 wire _03_;
 wire \u_acc.sum[0] ;
 wire \u_acc.sum[1] ;
 wire \u_acc.sum[2] ;

 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_sdfrbpq_2 \en_q$_DFF_PP0_  (.Q(en_q),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(tie_low),
    .D(en),
    .SCE(tie_low));
 sg13g2_tielo \u_gate.tie_low  (.L_LO(tie_low));
 sg13g2_tiehi \u_gate.tie_high  (.L_HI(tie_high));
 sg13g2_sdfrbpq_2 \u_gate.reset_open$_DFF_PP1_  (.Q(open_q),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(tie_low),
    .D(tie_high),
    .SCE(tie_low));
 sg13g2_inv_1 _20_ (.A(open_q),
    .Y(open_n));
 sg13g2_or2_1 _21_ (.A(en_q),
    .B(open_n),
    .X(gate_en));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(gate_en),
    .SCE(tie_low),
    .CLK(clknet_0_clk),
    .GCLK(gclk));
 sg13g2_xor2_1 _10_ (.A(d[0]),
    .B(\u_acc.sum[0] ),
    .X(_01_));
 sg13g2_xor2_1 _11_ (.A(d[1]),
    .B(\u_acc.sum[1] ),
    .X(_02_));
 sg13g2_xor2_1 _12_ (.A(d[2]),
    .B(\u_acc.sum[2] ),
    .X(_03_));
 sg13g2_sdfrbpq_2 \u_acc.sum[0]$_DFFE_PP0P_  (.Q(\u_acc.sum[0] ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(tie_low),
    .D(_01_),
    .SCE(tie_low));
 sg13g2_sdfrbpq_2 \u_acc.sum[1]$_DFFE_PP0P_  (.Q(\u_acc.sum[1] ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(tie_low),
    .D(_02_),
    .SCE(tie_low));
 sg13g2_sdfrbpq_2 \u_acc.sum[2]$_DFFE_PP0P_  (.Q(\u_acc.sum[2] ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(tie_low),
    .D(_03_),
    .SCE(tie_low));
 assign q[0] = \u_acc.sum[0] ;
 assign q[1] = \u_acc.sum[1] ;
 assign q[2] = \u_acc.sum[2] ;
endmodule
