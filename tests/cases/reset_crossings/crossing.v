// --------------------------------------------------------------
// crossing.v    Two resets in one clock with one crossing
// --------------------------------------------------------------

module crossing (clk,
    rst_a_n,
    rst_b_n,
    scan_en,
    scan_in,
    scan_mode,
    start,
    word);
 input clk;
 input rst_a_n;
 input rst_b_n;
 input scan_en;
 input scan_in;
 input scan_mode;
 input start;
 output word;

 wire flag;
 wire load_n;
 wire load;

 sg13g2_sdfrbpq_2 \u_ctl.flag$_DFF_PP0_  (.Q(flag),
    .CLK(clk),
    .RESET_B(rst_a_n),
    .SCD(scan_in),
    .D(start),
    .SCE(scan_en));
 sg13g2_nand2_1 _1_ (.Y(load_n),
    .A(flag),
    .B(start));
 sg13g2_inv_1 _2_ (.Y(load),
    .A(load_n));
 sg13g2_sdfrbpq_2 \u_dat.word$_DFF_PP0_  (.Q(word),
    .CLK(clk),
    .RESET_B(rst_b_n),
    .SCD(flag),
    .D(load),
    .SCE(scan_en));
endmodule
