// --------------------------------------------------------------
// clock_gate.v    Latch-based clock gate with test enable
// --------------------------------------------------------------

module clock_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    // Open during reset
    // The gate passes the clock while the reset is asserted and for one
    // cycle after it. A simulator that starts with the reset already low
    // applies an asynchronous reset only at a clock edge, and would leave
    // the registers behind a closed gate in their start state.
    reg reset_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_open <= 1'b1;
        end else begin
            reset_open <= 1'b0;
        end
    end

    sg13g2_slgcp_1 u_cell (
        .GCLK (gclk),
        .GATE (en | reset_open),
        .CLK  (clk),
        .SCE  (test_en)
    );

endmodule
