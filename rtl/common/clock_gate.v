// --------------------------------------------------------------
// clock_gate.v    Latch-based clock gate with test enable
// --------------------------------------------------------------

module clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .GCLK (gclk),
        .GATE (en),
        .CLK  (clk),
        .SCE  (test_en)
    );

endmodule
