// --------------------------------------------------------------
// sram_512x64.v    Single-port 512x64 SRAM, registered read
// --------------------------------------------------------------

module sram_512x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] macro_dout;
    wire        read_clk;
    reg         read_q;

    // Macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read data register
    // The macro's clock-to-output is 6.4 ns at the slow corner, so no
    // logic may sit between A_DOUT and this flop.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
        end else begin
            read_q <= en & ~we;
        end
    end

    // Data flops, clocked only after a read
    clock_gate u_read_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (read_q),
        .test_en (test_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= 64'd0;
        end else if (read_q) begin
            rdata <= macro_dout;
        end
    end

endmodule
