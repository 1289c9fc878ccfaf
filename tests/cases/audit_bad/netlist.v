// --------------------------------------------------------------
// netlist.v    Cell audit input with a four-high stack
// --------------------------------------------------------------

module audit_bad (
    input  wire clk,
    input  wire rst_n,
    input  wire [3:0] a,
    output wire q
);

    wire all_high_n;
    wire all_high;

    sg13g2_nand4_1 u_nand (
        .Y  (all_high_n),
        .A  (a[0]),
        .B  (a[1]),
        .C  (a[2]),
        .D  (a[3])
    );

    sg13g2_inv_2 u_inv (
        .Y (all_high),
        .A (all_high_n)
    );

    sg13g2_dfrbpq_2 u_flop (
        .Q       (q),
        .CLK     (clk),
        .D       (all_high),
        .RESET_B (rst_n)
    );

endmodule
