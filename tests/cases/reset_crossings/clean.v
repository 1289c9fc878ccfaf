// --------------------------------------------------------------
// clean.v    Synchronous reset and a reset synchronizer only
// --------------------------------------------------------------

module clean (clk,
    rst_a_n,
    rst_b_n,
    scan_en,
    scan_in,
    scan_mode,
    start,
    count,
    ready,
    word);
 input clk;
 input rst_a_n;
 input rst_b_n;
 input scan_en;
 input scan_in;
 input scan_mode;
 input start;
 output count;
 output ready;
 output word;

 wire flag;
 wire stage1;
 wire clear_n;
 wire count_n;
 wire high;
 wire low;
 wire reset_b_n;

 sg13g2_tiehi _1_ (.L_HI(high));
 sg13g2_tielo _2_ (.L_LO(low));

 // rst_a_n clears flag, which enters the rst_b_n domain through a
 // synchronizer. Its reset is held inactive in scan_mode.
 sg13g2_sdfrbpq_2 \u_ctl.flag$_DFF_PP0_  (.Q(flag),
    .CLK(clk),
    .RESET_B(rst_a_n),
    .SCD(scan_in),
    .D(start),
    .SCE(scan_en));
 sg13g2_mux2_1 _3_ (.X(reset_b_n),
    .A0(rst_b_n),
    .A1(high),
    .S(scan_mode));
 sg13g2_sdfrbpq_2 \u_flag_sync.stage1$_DFF_PP0_  (.Q(stage1),
    .CLK(clk),
    .RESET_B(reset_b_n),
    .SCD(flag),
    .D(flag),
    .SCE(scan_en));
 sg13g2_sdfrbpq_2 \u_flag_sync.stage2$_DFF_PP0_  (.Q(ready),
    .CLK(clk),
    .RESET_B(reset_b_n),
    .SCD(stage1),
    .D(stage1),
    .SCE(scan_en));

 // A register without reset clears the counter synchronously, and the
 // counter feeds an unreset register.
 sg13g2_sdfrbpq_2 \u_soft.clear_n$_DFF_PP0_  (.Q(clear_n),
    .CLK(clk),
    .RESET_B(high),
    .SCD(ready),
    .D(start),
    .SCE(scan_en));
 sg13g2_sdfrbpq_2 \u_soft.count$_DFF_PP0_  (.Q(count),
    .CLK(clk),
    .RESET_B(clear_n),
    .SCD(clear_n),
    .D(count_n),
    .SCE(scan_en));
 sg13g2_inv_1 _4_ (.Y(count_n),
    .A(count));
 sg13g2_sdfrbpq_2 \u_pipe.word$_DFF_PP0_  (.Q(word),
    .CLK(clk),
    .RESET_B(high),
    .SCD(low),
    .D(count_n),
    .SCE(scan_en));
endmodule
