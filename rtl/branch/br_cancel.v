// --------------------------------------------------------------
// br_cancel.v    Residuals, combining terms and Gram results
// --------------------------------------------------------------

`include "eq_config.vh"

module br_cancel #(
    parameter MULTIPLIERS = `EQ_MULTIPLIERS
) (
    input  wire                      clk,
    input  wire                      rst_n,

    input  wire                      pass_c,

    input  wire [34*MULTIPLIERS-1:0] lane_re,
    input  wire [34*MULTIPLIERS-1:0] lane_im,
    input  wire [MULTIPLIERS-1:0]    rnd_write,
    input  wire [3*MULTIPLIERS-1:0]  rnd_target,
    input  wire [2*MULTIPLIERS-1:0]  sum_column,
    input  wire [MULTIPLIERS-1:0]    sum_hold,

    input  wire [35:0]               win_y_re,
    input  wire [35:0]               win_y_im,
    input  wire [35:0]               hold_y_re,
    input  wire [35:0]               hold_y_im,

    output wire [95:0]               residual,
    output wire [111:0]              gram
);

    localparam [2:0] T_G0 = 3'd0;
    localparam [2:0] T_G1 = 3'd1;
    localparam [2:0] T_G2 = 3'd2;
    localparam [2:0] T_Z  = 3'd3;
    localparam [2:0] T_RA = 3'd4;
    localparam [2:0] T_RC = 3'd6;

    // ----------------------------------------------------------
    // Rounding per lane
    // ----------------------------------------------------------

    // A residual adds Y 2^13 and rounds by 13 bits, Gram and combining
    // terms round by 12 bits, and all saturate to 16 bits
    function [15:0] round_sat;
        input [33:0] sum;
        input [11:0] y;
        input        resid;
        reg signed [35:0] wide;
        reg signed [35:0] shifted;
        begin
            wide = $signed({{2{sum[33]}}, sum})
                 + (resid ? $signed({{9{y[11]}}, y, 15'd0}) : 36'sd0)
                 + (resid ? 36'sd4096 : 36'sd2048);
            shifted = resid ? (wide >>> 13) : (wide >>> 12);
            if (shifted > 36'sd32767) begin
                round_sat = 16'h7fff;
            end else if (shifted < -36'sd32768) begin
                round_sat = 16'h8000;
            end else begin
                round_sat = shifted[15:0];
            end
        end
    endfunction

    wire [31:0] lane_out [0:MULTIPLIERS-1];

    genvar lane;

    generate
        for (lane = 0; lane < MULTIPLIERS; lane = lane + 1) begin : g_round
            wire [2:0]  target = rnd_target[3*lane +: 3];
            wire        resid  = (target >= T_RA) & (target <= T_RC);
            wire [1:0]  column = sum_column[2*lane +: 2];
            wire [35:0] y_re   = sum_hold[lane] ? hold_y_re : win_y_re;
            wire [35:0] y_im   = sum_hold[lane] ? hold_y_im : win_y_im;

            // Y of the residual, taken while its products are summed
            reg  [11:0] y_lane_re;
            reg  [11:0] y_lane_im;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    y_lane_re <= 12'd0;
                    y_lane_im <= 12'd0;
                end else begin
                    y_lane_re <= column[1] ? y_re[35:24] : (column[0] ? y_re[23:12] : y_re[11:0]);
                    y_lane_im <= column[1] ? y_im[35:24] : (column[0] ? y_im[23:12] : y_im[11:0]);
                end
            end

            assign lane_out[lane] = {round_sat(lane_re[34*lane +: 34], y_lane_re, resid),
                                     round_sat(lane_im[34*lane +: 34], y_lane_im, resid)};
        end
    endgenerate

    // ----------------------------------------------------------
    // Result registers
    // ----------------------------------------------------------

    reg [31:0] result [0:6];
    integer    t;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (t = 0; t < 7; t = t + 1) begin
                result[t] <= 32'd0;
            end
        end else begin
            for (t = 0; t < MULTIPLIERS; t = t + 1) begin
                if (rnd_write[t]) begin
                    result[rnd_target[3*t +: 3]] <= lane_out[t];
                end
            end
        end
    end

    assign residual = {result[6], result[5], result[4]};

    // gram: G0 or den, G1 or num, G2, z
    assign gram = pass_c ? {result[T_G0][31:16], result[T_G1], 64'd0}
                         : {result[T_G0][31:16], result[T_G1], result[T_G2], result[T_Z]};

endmodule
