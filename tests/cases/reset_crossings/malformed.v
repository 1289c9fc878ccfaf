// --------------------------------------------------------------
// malformed.v    Crossing netlist with an expression in an assign
// --------------------------------------------------------------

module malformed (clk,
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
 wire load;

 sg13g2_sdfrbpq_2 \u_ctl.flag$_DFF_PP0_  (.Q(flag),
    .CLK(clk),
    .RESET_B(rst_a_n),
    .SCD(scan_in),
    .D(start),
    .SCE(scan_en));
 assign load = flag & start;
 sg13g2_sdfrbpq_2 \u_dat.word$_DFF_PP0_  (.Q(word),
    .CLK(clk),
    .RESET_B(rst_b_n),
    .SCD(flag),
    .D(load),
    .SCE(scan_en));
endmodule
