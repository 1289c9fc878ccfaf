// --------------------------------------------------------------
// eq_reset.v    Reset synchronizers, stages and scan bypass
// --------------------------------------------------------------

module eq_reset (
    input  wire       eq_clk,
    input  wire       eq_rst_n,
    input  wire       pclk,
    input  wire       presetn,
    input  wire       scan_mode,
    output wire       eq_top_rst_n,
    output wire [3:0] branch_rst_n,
    output wire       pclk_rst_n,
    output wire       pclk_eq_rst_n,
    output wire       eq_ready
);

    // ----------------------------------------------------------
    // eq_clk reset
    // ----------------------------------------------------------

    wire eq_sync_n;

    sync_2ff u_eq_rst_sync (
        .clk   (eq_clk),
        .rst_n (eq_rst_n),
        .d     (1'b1),
        .q     (eq_sync_n)
    );

    // The stages are cleared by the synchronized reset so that the raw
    // pin reaches only the synchronizer, and bypassed in scan_mode like
    // every other reset pin.
    wire eq_stage_rst_n = scan_mode ? eq_rst_n : eq_sync_n;

    // The top region gets two stages and each partition one, because
    // every partition adds its own stage behind the pin.
    reg       top_stage1;
    reg       top_stage2;
    reg [3:0] branch_stage;

    always @(posedge eq_clk or negedge eq_stage_rst_n) begin
        if (!eq_stage_rst_n) begin
            top_stage1   <= 1'b0;
            top_stage2   <= 1'b0;
            branch_stage <= 4'b0;
        end else begin
            top_stage1   <= 1'b1;
            top_stage2   <= top_stage1;
            branch_stage <= 4'b1111;
        end
    end

    assign eq_top_rst_n = scan_mode ? eq_rst_n : top_stage2;
    assign branch_rst_n = scan_mode ? {4{eq_rst_n}} : branch_stage;

    // ----------------------------------------------------------
    // pclk resets
    // ----------------------------------------------------------

    wire pclk_sync_n;
    wire pclk_eq_sync_n;

    // Both pclk resets are asserted on a pclk edge as well as released on
    // one, so that no pclk flop of one reset sees a flop of the other
    // change between edges. pclk must therefore run during either reset.
    sync_2ff u_pclk_rst_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (presetn),
        .q     (pclk_sync_n)
    );

    // eq_rst_n brought into pclk clears the pclk ends of the crossings,
    // so both ends of every handshake are reset by the same pin.
    sync_2ff u_pclk_eq_rst_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (eq_rst_n),
        .q     (pclk_eq_sync_n)
    );

    assign pclk_rst_n    = scan_mode ? presetn : pclk_sync_n;
    assign pclk_eq_rst_n = scan_mode ? eq_rst_n : pclk_eq_sync_n;

    // ----------------------------------------------------------
    // eq_clk domain running, seen in pclk
    // ----------------------------------------------------------

    reg eq_running;

    always @(posedge eq_clk or negedge eq_top_rst_n) begin
        if (!eq_top_rst_n) begin
            eq_running <= 1'b0;
        end else begin
            eq_running <= 1'b1;
        end
    end

    sync_2ff u_eq_ready_sync (
        .clk   (pclk),
        .rst_n (pclk_eq_rst_n),
        .d     (eq_running),
        .q     (eq_ready)
    );

endmodule
