// --------------------------------------------------------------
// eq_branch.v    Equalizer branch partition
// --------------------------------------------------------------

`include "eq_config.vh"

module eq_branch #(
    // Complex multipliers, 2 to 4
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

    // Scan chains are stitched in layout
    assign scan_out = 4'd0;

    wire [3:0] unused_scan_in = scan_in;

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
    // Pass control and clock gate
    // ----------------------------------------------------------

    wire         busy;
    wire         pass_start;
    wire         pass_s;
    wire         pass_asc;
    wire         rbuf;
    wire [1:0]   symbol;
    wire [7:0]   period;
    wire [2:0]   slot;
    wire         boundary;
    wire         feed;
    wire [127:0] soft_window;
    wire         capture;
    wire         primed;
    wire         data_clk;

    clock_gate u_gate_data (
        .clk     (eq_clk),
        .rst_n   (rst_n_int),
        .en      (busy),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    br_ctrl #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_ctrl (
        .clk         (eq_clk),
        .data_clk    (data_clk),
        .rst_n       (rst_n_int),
        .test_en     (scan_en),
        .seq_start   (seq_start_q),
        .seq_pass    (seq_pass_q),
        .seq_rbuf    (seq_rbuf_q),
        .seq_symbol  (seq_symbol_q),
        .seq_period  (seq_period_q),
        .soft_valid  (soft_valid_q),
        .soft_data   (soft_data_q),
        .primed      (primed),
        .busy        (busy),
        .pass_start  (pass_start),
        .pass_s      (pass_s),
        .pass_asc    (pass_asc),
        .rbuf        (rbuf),
        .symbol      (symbol),
        .period      (period),
        .slot        (slot),
        .boundary    (boundary),
        .feed        (feed),
        .soft_window (soft_window),
        .capture     (capture)
    );

    // ----------------------------------------------------------
    // Receive buffers
    // ----------------------------------------------------------

    wire        wr_en;
    wire        wr_buf;
    wire [8:0]  wr_addr;
    wire [63:0] wr_data;
    wire        rx_rd_en;
    wire [8:0]  rx_rd_addr;
    wire [63:0] rx0_rdata;
    wire [63:0] rx1_rdata;

    br_input u_input (
        .clk       (eq_clk),
        .rst_n     (rst_n_int),
        .test_en   (scan_en),
        .fft_valid (fft_valid_q),
        .fft_first (fft_first_q),
        .fft_data  (fft_data_q),
        .seq_wbuf  (seq_wbuf_q),
        .wr_en     (wr_en),
        .wr_buf    (wr_buf),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data)
    );

    wire rx0_we = wr_en & ~wr_buf;
    wire rx1_we = wr_en & wr_buf;
    wire rx0_rd = rx_rd_en & ~rbuf;
    wire rx1_rd = rx_rd_en & rbuf;

    sram_512x64 u_rx0 (
        .clk     (eq_clk),
        .rst_n   (rst_n_int),
        .test_en (scan_en),
        .en      (rx0_we | rx0_rd),
        .we      (rx0_we),
        .addr    (rx0_we ? wr_addr : rx_rd_addr),
        .wdata   (wr_data),
        .rdata   (rx0_rdata)
    );

    sram_512x64 u_rx1 (
        .clk     (eq_clk),
        .rst_n   (rst_n_int),
        .test_en (scan_en),
        .en      (rx1_we | rx1_rd),
        .we      (rx1_we),
        .addr    (rx1_we ? wr_addr : rx_rd_addr),
        .wdata   (wr_data),
        .rdata   (rx1_rdata)
    );

    // Each half word carries eight zero bits above the carrier
    wire [47:0] rx_rdata = rbuf ? {rx1_rdata[55:32], rx1_rdata[23:0]} : {rx0_rdata[55:32], rx0_rdata[23:0]};
    wire [31:0] unused_rx_pad = {rx1_rdata[63:56], rx1_rdata[31:24], rx0_rdata[63:56], rx0_rdata[31:24]};

    // ----------------------------------------------------------
    // Channel and slope estimation
    // ----------------------------------------------------------

    wire        shift;
    wire        pair_boundary;
    wire        pilot_rd;
    wire [8:0]  pilot_addr;
    wire        mem_en;
    wire        mem_we;
    wire [8:0]  mem_addr;
    wire [47:0] chan_wdata;
    wire [47:0] slope_wdata;
    wire [47:0] chan_rdata;
    wire [47:0] slope_rdata;
    wire [13:0] lead_h_re;
    wire [13:0] lead_h_im;
    wire [11:0] lead_s_re;
    wire [11:0] lead_s_im;
    wire [13:0] trail_h_re;
    wire [13:0] trail_h_im;
    wire [11:0] trail_s_re;
    wire [11:0] trail_s_im;
    wire        warm;

    br_chest u_chest (
        .clk           (data_clk),
        .rst_n         (rst_n_int),
        .test_en       (scan_en),
        .pass_start    (pass_start),
        .pass_s        (pass_s),
        .pass_asc      (pass_asc),
        .symbol        (symbol),
        .period        (period),
        .shift         (shift),
        .pair_boundary (pair_boundary),
        .primed        (primed),
        .pilot_rd      (pilot_rd),
        .pilot_addr    (pilot_addr),
        .rx_rdata      (rx_rdata),
        .mem_en        (mem_en),
        .mem_we        (mem_we),
        .mem_addr      (mem_addr),
        .chan_wdata    (chan_wdata),
        .slope_wdata   (slope_wdata),
        .chan_rdata    (chan_rdata),
        .slope_rdata   (slope_rdata),
        .lead_h_re     (lead_h_re),
        .lead_h_im     (lead_h_im),
        .lead_s_re     (lead_s_re),
        .lead_s_im     (lead_s_im),
        .trail_h_re    (trail_h_re),
        .trail_h_im    (trail_h_im),
        .trail_s_re    (trail_s_re),
        .trail_s_im    (trail_s_im),
        .warm          (warm)
    );

    sram_512x48 u_chan (
        .clk     (eq_clk),
        .rst_n   (rst_n_int),
        .test_en (scan_en),
        .en      (mem_en),
        .we      (mem_we),
        .addr    (mem_addr),
        .wdata   (chan_wdata),
        .rdata   (chan_rdata)
    );

    sram_512x48 u_slope (
        .clk     (eq_clk),
        .rst_n   (rst_n_int),
        .test_en (scan_en),
        .en      (mem_en),
        .we      (mem_we),
        .addr    (mem_addr),
        .wdata   (slope_wdata),
        .rdata   (slope_rdata)
    );

    // ----------------------------------------------------------
    // Band window
    // ----------------------------------------------------------

    wire [47:0] win_h_re;
    wire [47:0] win_h_im;
    wire [49:0] win_b_re;
    wire [49:0] win_b_im;
    wire [35:0] win_y_re;
    wire [35:0] win_y_im;
    wire [35:0] hold_y_re;
    wire [35:0] hold_y_im;
    wire [15:0] center_h_re;
    wire [15:0] center_h_im;
    wire [9:0]  center_b_re;
    wire [9:0]  center_b_im;

    br_band u_band (
        .clk           (data_clk),
        .rst_n         (rst_n_int),
        .test_en       (scan_en),
        .pass_start    (pass_start),
        .pass_asc      (pass_asc),
        .feed          (feed),
        .boundary      (boundary),
        .shift         (shift),
        .pair_boundary (pair_boundary),
        .lead_h_re     (lead_h_re),
        .lead_h_im     (lead_h_im),
        .lead_s_re     (lead_s_re),
        .lead_s_im     (lead_s_im),
        .trail_h_re    (trail_h_re),
        .trail_h_im    (trail_h_im),
        .trail_s_re    (trail_s_re),
        .trail_s_im    (trail_s_im),
        .pilot_rd      (pilot_rd),
        .pilot_addr    (pilot_addr),
        .rx_rd_en      (rx_rd_en),
        .rx_rd_addr    (rx_rd_addr),
        .rx_rdata      (rx_rdata),
        .win_h_re      (win_h_re),
        .win_h_im      (win_h_im),
        .win_b_re      (win_b_re),
        .win_b_im      (win_b_im),
        .win_y_re      (win_y_re),
        .win_y_im      (win_y_im),
        .hold_y_re     (hold_y_re),
        .hold_y_im     (hold_y_im),
        .center_h_re   (center_h_re),
        .center_h_im   (center_h_im),
        .center_b_re   (center_b_re),
        .center_b_im   (center_b_im)
    );

    // ----------------------------------------------------------
    // Products and results
    // ----------------------------------------------------------

    wire [34*MULTIPLIERS-1:0] lane_re;
    wire [34*MULTIPLIERS-1:0] lane_im;
    wire [MULTIPLIERS-1:0]    rnd_write;
    wire [3*MULTIPLIERS-1:0]  rnd_target;
    wire [MULTIPLIERS-1:0]    resid_next;
    wire [2*MULTIPLIERS-1:0]  sum_column;
    wire [MULTIPLIERS-1:0]    sum_hold;
    wire [95:0]               residual;
    wire [111:0]              gram;

    br_mac #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_mac (
        .clk         (data_clk),
        .rst_n       (rst_n_int),
        .test_en     (scan_en),
        .pass_c      (~pass_s),
        .slot        (slot),
        .win_h_re    (win_h_re),
        .win_h_im    (win_h_im),
        .win_b_re    (win_b_re),
        .win_b_im    (win_b_im),
        .win_y_re    (win_y_re),
        .win_y_im    (win_y_im),
        .center_h_re (center_h_re),
        .center_h_im (center_h_im),
        .center_b_re (center_b_re),
        .center_b_im (center_b_im),
        .soft_window (soft_window),
        .residual    (residual),
        .lane_re     (lane_re),
        .lane_im     (lane_im),
        .rnd_write   (rnd_write),
        .rnd_target  (rnd_target),
        .resid_next  (resid_next),
        .sum_column  (sum_column),
        .sum_hold    (sum_hold)
    );

    br_cancel #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_cancel (
        .clk        (data_clk),
        .rst_n      (rst_n_int),
        .test_en    (scan_en),
        .pass_c     (~pass_s),
        .lane_re    (lane_re),
        .lane_im    (lane_im),
        .rnd_write  (rnd_write),
        .rnd_target (rnd_target),
        .resid_next (resid_next),
        .sum_column (sum_column),
        .sum_hold   (sum_hold),
        .win_y_re   (win_y_re),
        .win_y_im   (win_y_im),
        .hold_y_re  (hold_y_re),
        .hold_y_im  (hold_y_im),
        .residual   (residual),
        .gram       (gram)
    );

    // ----------------------------------------------------------
    // Output port registers
    // ----------------------------------------------------------

    always @(posedge eq_clk or negedge rst_n_int) begin
        if (!rst_n_int) begin
            gram_valid <= 1'b0;
            stat_warm  <= 1'b0;
            stat_busy  <= 1'b0;
        end else begin
            gram_valid <= capture;
            stat_warm  <= warm;
            stat_busy  <= busy;
        end
    end

    // Gram data clock
    wire gram_clk;

    clock_gate u_gate_gram (
        .clk     (eq_clk),
        .rst_n   (rst_n_int),
        .en      (capture),
        .test_en (scan_en),
        .gclk    (gram_clk)
    );

    always @(posedge gram_clk or negedge rst_n_int) begin
        if (!rst_n_int) begin
            gram_data <= 112'd0;
        end else if (capture) begin
            gram_data <= gram;
        end
    end

endmodule
