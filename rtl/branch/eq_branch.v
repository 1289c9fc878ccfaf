// --------------------------------------------------------------
// eq_branch.v    Equalizer branch partition
// --------------------------------------------------------------

`include "eq_config.vh"

module eq_branch #(
    parameter MULTIPLIERS = `EQ_MULTIPLIERS
) (
    input  wire         eq_clk,
    input  wire         eq_rst_n,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         fft_valid,
    input  wire         fft_first,
    input  wire [23:0]  fft_data,

    input  wire         seq_wbuf,
    input  wire         seq_start,
    input  wire [1:0]   seq_pass,
    input  wire         seq_rbuf,
    input  wire [1:0]   seq_symbol,
    input  wire [7:0]   seq_period,

    input  wire         soft_valid,
    input  wire [31:0]  soft_data,

    output reg          gram_valid,
    output reg  [111:0] gram_data,

    output reg          stat_warm,
    output reg          stat_busy
);

    // ----------------------------------------------------------
    // Reset stage and scan bypass
    // ----------------------------------------------------------

    reg  reset_stage;
    wire rst_n_int;

    always @(posedge eq_clk or negedge eq_rst_n) begin
        if (!eq_rst_n) begin
            reset_stage <= 1'b0;
        end else begin
            reset_stage <= 1'b1;
        end
    end

    assign rst_n_int = scan_mode ? eq_rst_n : reset_stage;

    assign scan_out = 4'd0;

    // ----------------------------------------------------------
    // Input port registers
    // ----------------------------------------------------------

    reg         fft_valid_q;
    reg         fft_first_q;
    reg  [23:0] fft_data_q;
    reg         seq_wbuf_q;
    reg         seq_start_q;
    reg  [1:0]  seq_pass_q;
    reg         seq_rbuf_q;
    reg  [1:0]  seq_symbol_q;
    reg  [7:0]  seq_period_q;
    reg         soft_valid_q;
    reg  [31:0] soft_data_q;

    always @(posedge eq_clk or negedge rst_n_int) begin
        if (!rst_n_int) begin
            fft_valid_q  <= 1'b0;
            fft_first_q  <= 1'b0;
            fft_data_q   <= 24'd0;
            seq_wbuf_q   <= 1'b0;
            seq_start_q  <= 1'b0;
            seq_pass_q   <= 2'd0;
            seq_rbuf_q   <= 1'b0;
            seq_symbol_q <= 2'd0;
            seq_period_q <= 8'd0;
            soft_valid_q <= 1'b0;
            soft_data_q  <= 32'd0;
        end else begin
            fft_valid_q  <= fft_valid;
            fft_first_q  <= fft_first;
            fft_data_q   <= fft_data;
            seq_wbuf_q   <= seq_wbuf;
            seq_start_q  <= seq_start;
            seq_pass_q   <= seq_pass;
            seq_rbuf_q   <= seq_rbuf;
            seq_symbol_q <= seq_symbol;
            seq_period_q <= seq_period;
            soft_valid_q <= soft_valid;
            soft_data_q  <= soft_data;
        end
    end

    // ----------------------------------------------------------
    // Output port registers
    // ----------------------------------------------------------

    always @(posedge eq_clk or negedge rst_n_int) begin
        if (!rst_n_int) begin
            gram_valid <= 1'b0;
            gram_data  <= 112'd0;
            stat_warm  <= 1'b0;
            stat_busy  <= 1'b0;
        end else begin
            gram_valid <= 1'b0;
            gram_data  <= 112'd0;
            stat_warm  <= 1'b0;
            stat_busy  <= seq_start_q;
        end
    end

endmodule
