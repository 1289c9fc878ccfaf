// --------------------------------------------------------------
// br_cancel.v    Residuals, combining terms and Gram results
// --------------------------------------------------------------

`include "eq_config.vh"

module br_cancel #(
    parameter MULTIPLIERS = `EQ_MULTIPLIERS
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_en,

    input  wire                      pass_c,

    input  wire [34*MULTIPLIERS-1:0] lane_re,
    input  wire [34*MULTIPLIERS-1:0] lane_im,
    input  wire [MULTIPLIERS-1:0]    rnd_write,
    input  wire [3*MULTIPLIERS-1:0]  rnd_target,
    input  wire [MULTIPLIERS-1:0]    resid_next,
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
    localparam [2:0] T_RB = 3'd5;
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

    // The Y copies are clocked only before a residual write. Any other
    // write rounds without Y, and without a write lane_out is unused.
    wire y_clk;

    clock_gate u_gate_y (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (|resid_next),
        .test_en (test_en),
        .gclk    (y_clk)
    );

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

            always @(posedge y_clk or negedge rst_n) begin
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

    // Each group is clocked only when a lane writes one of its registers.
    // G0 and G1 are written in every pass, G2 and z in pass S, and the
    // residuals in the cancellation passes, RA and RC in the same slot.
    reg [31:0] result_g0;
    reg [31:0] result_g1;
    reg [31:0] result_g2;
    reg [31:0] result_z;
    reg [31:0] result_ra;
    reg [31:0] result_rb;
    reg [31:0] result_rc;
    reg [3:0]  group_write;
    wire       g01_clk;
    wire       g2z_clk;
    wire       rac_clk;
    wire       rb_clk;
    integer    t_any;
    integer    t_g01;
    integer    t_g2z;
    integer    t_rac;
    integer    t_rb;

    always @(*) begin
        group_write = 4'd0;
        for (t_any = 0; t_any < MULTIPLIERS; t_any = t_any + 1) begin
            if (rnd_write[t_any]) begin
                case (rnd_target[3*t_any +: 3])
                    T_G0, T_G1: group_write[0] = 1'b1;
                    T_G2, T_Z:  group_write[1] = 1'b1;
                    T_RA, T_RC: group_write[2] = 1'b1;
                    default:    group_write[3] = 1'b1;
                endcase
            end
        end
    end

    clock_gate u_gate_g0_g1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (group_write[0]),
        .test_en (test_en),
        .gclk    (g01_clk)
    );

    clock_gate u_gate_g2_z (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (group_write[1]),
        .test_en (test_en),
        .gclk    (g2z_clk)
    );

    clock_gate u_gate_ra_rc (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (group_write[2]),
        .test_en (test_en),
        .gclk    (rac_clk)
    );

    clock_gate u_gate_rb (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (group_write[3]),
        .test_en (test_en),
        .gclk    (rb_clk)
    );

    // G0 and G1
    always @(posedge g01_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_g0 <= 32'd0;
            result_g1 <= 32'd0;
        end else begin
            for (t_g01 = 0; t_g01 < MULTIPLIERS; t_g01 = t_g01 + 1) begin
                if (rnd_write[t_g01] & (rnd_target[3*t_g01 +: 3] == T_G0)) begin
                    result_g0 <= lane_out[t_g01];
                end
                if (rnd_write[t_g01] & (rnd_target[3*t_g01 +: 3] == T_G1)) begin
                    result_g1 <= lane_out[t_g01];
                end
            end
        end
    end

    // G2 and z
    always @(posedge g2z_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_g2 <= 32'd0;
            result_z  <= 32'd0;
        end else begin
            for (t_g2z = 0; t_g2z < MULTIPLIERS; t_g2z = t_g2z + 1) begin
                if (rnd_write[t_g2z] & (rnd_target[3*t_g2z +: 3] == T_G2)) begin
                    result_g2 <= lane_out[t_g2z];
                end
                if (rnd_write[t_g2z] & (rnd_target[3*t_g2z +: 3] == T_Z)) begin
                    result_z <= lane_out[t_g2z];
                end
            end
        end
    end

    // RA and RC
    always @(posedge rac_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_ra <= 32'd0;
            result_rc <= 32'd0;
        end else begin
            for (t_rac = 0; t_rac < MULTIPLIERS; t_rac = t_rac + 1) begin
                if (rnd_write[t_rac] & (rnd_target[3*t_rac +: 3] == T_RA)) begin
                    result_ra <= lane_out[t_rac];
                end
                if (rnd_write[t_rac] & (rnd_target[3*t_rac +: 3] == T_RC)) begin
                    result_rc <= lane_out[t_rac];
                end
            end
        end
    end

    // RB
    always @(posedge rb_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_rb <= 32'd0;
        end else begin
            for (t_rb = 0; t_rb < MULTIPLIERS; t_rb = t_rb + 1) begin
                if (rnd_write[t_rb] & (rnd_target[3*t_rb +: 3] == T_RB)) begin
                    result_rb <= lane_out[t_rb];
                end
            end
        end
    end

    assign residual = {result_rc, result_rb, result_ra};

    // The low half of G0 is rounded but never sent
    wire [15:0] unused_g0_low = result_g0[15:0];

    // gram: G0 or den, G1 or num, G2, z
    assign gram = pass_c ? {result_g0[31:16], result_g1, 64'd0}
                         : {result_g0[31:16], result_g1, result_g2, result_z};

endmodule
