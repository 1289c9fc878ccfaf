// --------------------------------------------------------------
// br_mac.v    Time-shared complex multipliers and schedule
// --------------------------------------------------------------

`include "eq_config.vh"

module br_mac #(
    parameter MULTIPLIERS = `EQ_MULTIPLIERS
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_en,

    input  wire                      pass_c,
    input  wire [2:0]                slot,

    input  wire [47:0]               win_h_re,
    input  wire [47:0]               win_h_im,
    input  wire [49:0]               win_b_re,
    input  wire [49:0]               win_b_im,
    input  wire [35:0]               win_y_re,
    input  wire [35:0]               win_y_im,
    input  wire [15:0]               center_h_re,
    input  wire [15:0]               center_h_im,
    input  wire [9:0]                center_b_re,
    input  wire [9:0]                center_b_im,
    input  wire [127:0]              soft_window,
    input  wire [95:0]               residual,

    output wire [34*MULTIPLIERS-1:0] lane_re,
    output wire [34*MULTIPLIERS-1:0] lane_im,
    output wire [MULTIPLIERS-1:0]    rnd_write,
    output wire [3*MULTIPLIERS-1:0]  rnd_target,
    output wire [MULTIPLIERS-1:0]    resid_next,
    output wire [2*MULTIPLIERS-1:0]  sum_column,
    output wire [MULTIPLIERS-1:0]    sum_hold
);

    localparam C_CYCLES = (MULTIPLIERS <= 2) ? 5 : 4;

    // ----------------------------------------------------------
    // Product codes
    // ----------------------------------------------------------

    // Operand a, negated where a product needs it
    localparam [3:0] A_NONE = 4'd0;
    localparam [3:0] A_H2   = 4'd1;
    localparam [3:0] A_E2   = 4'd2;
    localparam [3:0] A_NE2  = 4'd3;
    localparam [3:0] A_NE0  = 4'd4;
    localparam [3:0] A_NH1  = 4'd5;
    localparam [3:0] A_NE1  = 4'd6;
    localparam [3:0] A_E3   = 4'd7;
    localparam [3:0] A_NH3  = 4'd8;
    localparam [3:0] A_E4   = 4'd9;
    localparam [3:0] A_HC   = 4'd10;
    localparam [3:0] A_EC   = 4'd11;
    localparam [3:0] A_NEC  = 4'd12;

    // Operand b
    localparam [3:0] B_NONE = 4'd0;
    localparam [3:0] B_H1   = 4'd1;
    localparam [3:0] B_E1   = 4'd2;
    localparam [3:0] B_E0   = 4'd3;
    localparam [3:0] B_Y0   = 4'd4;
    localparam [3:0] B_Y1   = 4'd5;
    localparam [3:0] B_Y2   = 4'd6;
    localparam [3:0] B_S0   = 4'd7;
    localparam [3:0] B_S1   = 4'd8;
    localparam [3:0] B_S3   = 4'd9;
    localparam [3:0] B_S4   = 4'd10;
    localparam [3:0] B_RA   = 4'd11;
    localparam [3:0] B_RB   = 4'd12;
    localparam [3:0] B_RC   = 4'd13;
    localparam [3:0] B_E2   = 4'd14;
    localparam [3:0] B_EC   = 4'd15;

    // Mode
    localparam [1:0] M_MUL  = 2'd0;
    localparam [1:0] M_CONJ = 2'd1;
    localparam [1:0] M_NORM = 2'd2;

    // Result register in br_cancel
    localparam [2:0] T_G0   = 3'd0;
    localparam [2:0] T_G1   = 3'd1;
    localparam [2:0] T_G2   = 3'd2;
    localparam [2:0] T_Z    = 3'd3;
    localparam [2:0] T_RA   = 3'd4;
    localparam [2:0] T_RB   = 3'd5;
    localparam [2:0] T_RC   = 3'd6;

    // Product word: a, b, mode, first, last, result
    localparam [14:0] P_NONE = {A_NONE, B_NONE, M_MUL,  1'b0, 1'b0, T_G0};
    localparam [14:0] P_G1A  = {A_NE2,  B_H1,   M_CONJ, 1'b1, 1'b0, T_G1};
    localparam [14:0] P_G1B  = {A_H2,   B_E1,   M_CONJ, 1'b0, 1'b1, T_G1};
    localparam [14:0] P_G2   = {A_NE2,  B_E0,   M_CONJ, 1'b1, 1'b1, T_G2};
    localparam [14:0] P_G0   = {A_H2,   B_E2,   M_NORM, 1'b1, 1'b1, T_G0};
    localparam [14:0] P_Z1   = {A_NE2,  B_Y0,   M_CONJ, 1'b1, 1'b0, T_Z};
    localparam [14:0] P_Z2   = {A_H2,   B_Y1,   M_CONJ, 1'b0, 1'b0, T_Z};
    localparam [14:0] P_Z3   = {A_E2,   B_Y2,   M_CONJ, 1'b0, 1'b1, T_Z};
    localparam [14:0] P_RA1  = {A_NE0,  B_S0,   M_MUL,  1'b1, 1'b0, T_RA};
    localparam [14:0] P_RA2  = {A_NH1,  B_S1,   M_MUL,  1'b0, 1'b1, T_RA};
    localparam [14:0] P_RB1  = {A_NE1,  B_S1,   M_MUL,  1'b1, 1'b0, T_RB};
    localparam [14:0] P_RB2  = {A_E3,   B_S3,   M_MUL,  1'b0, 1'b1, T_RB};
    localparam [14:0] P_RC1  = {A_NH3,  B_S3,   M_MUL,  1'b1, 1'b0, T_RC};
    localparam [14:0] P_RC2  = {A_E4,   B_S4,   M_MUL,  1'b0, 1'b1, T_RC};
    localparam [14:0] P_DEN  = {A_HC,   B_EC,   M_NORM, 1'b1, 1'b1, T_G0};
    localparam [14:0] P_NA   = {A_NEC,  B_RA,   M_CONJ, 1'b0, 1'b0, T_G1};
    localparam [14:0] P_NB   = {A_HC,   B_RB,   M_CONJ, 1'b0, 1'b0, T_G1};
    localparam [14:0] P_NC   = {A_EC,   B_RC,   M_CONJ, 1'b0, 1'b0, T_G1};

    localparam [14:0] FIRST  = 15'h0010;
    localparam [14:0] LAST   = 15'h0008;

    // ----------------------------------------------------------
    // Schedule: product of each lane in each slot
    // ----------------------------------------------------------

    // The combining products of a cadence read the residuals of the one
    // before. A residual whose last product issues in slot s can be read
    // from slot s+4-T to slot s+3 of the next cadence (T cycles long), and
    // the tables below keep every read inside that range.
    // Every product of a group runs on one lane in consecutive slots,
    // because the lane accumulates in place.
    function [14:0] schedule;
        input [1:0]   lane;
        input [2:0]   slot_in;
        input         cpass;
        begin
            schedule = P_NONE;
            if (MULTIPLIERS <= 2) begin
                if (!cpass) begin
                    case ({lane, slot_in})
                        5'b00_000: schedule = P_G1A;
                        5'b00_001: schedule = P_G1B;
                        5'b00_010: schedule = P_G2;
                        5'b00_011: schedule = P_G0;
                        5'b01_000: schedule = P_Z1;
                        5'b01_001: schedule = P_Z2;
                        5'b01_010: schedule = P_Z3;
                        default:   schedule = P_NONE;
                    endcase
                end else begin
                    case ({lane, slot_in})
                        5'b00_000: schedule = P_RA1;
                        5'b00_001: schedule = P_RA2;
                        5'b00_010: schedule = P_RB1;
                        5'b00_011: schedule = P_RB2;
                        5'b00_100: schedule = P_DEN;
                        5'b01_000: schedule = P_RC1;
                        5'b01_001: schedule = P_RC2;
                        5'b01_010: schedule = P_NA | FIRST;
                        5'b01_011: schedule = P_NB;
                        5'b01_100: schedule = P_NC | LAST;
                        default:   schedule = P_NONE;
                    endcase
                end
            end else if (MULTIPLIERS == 3) begin
                if (!cpass) begin
                    case ({lane, slot_in})
                        5'b00_000: schedule = P_G1A;
                        5'b00_001: schedule = P_G1B;
                        5'b00_010: schedule = P_G2;
                        5'b01_000: schedule = P_Z1;
                        5'b01_001: schedule = P_Z2;
                        5'b01_010: schedule = P_Z3;
                        5'b10_000: schedule = P_G0;
                        default:   schedule = P_NONE;
                    endcase
                end else begin
                    case ({lane, slot_in})
                        5'b00_000: schedule = P_RB1;
                        5'b00_001: schedule = P_RB2;
                        5'b00_010: schedule = P_RA1;
                        5'b00_011: schedule = P_RA2;
                        5'b01_000: schedule = P_RC1;
                        5'b01_001: schedule = P_RC2;
                        5'b01_010: schedule = P_DEN;
                        5'b10_001: schedule = P_NB | FIRST;
                        5'b10_010: schedule = P_NC;
                        5'b10_011: schedule = P_NA | LAST;
                        default:   schedule = P_NONE;
                    endcase
                end
            end else begin
                if (!cpass) begin
                    case ({lane, slot_in})
                        5'b00_000: schedule = P_G1A;
                        5'b00_001: schedule = P_G1B;
                        5'b01_000: schedule = P_Z1;
                        5'b01_001: schedule = P_Z2;
                        5'b01_010: schedule = P_Z3;
                        5'b10_000: schedule = P_G2;
                        5'b11_000: schedule = P_G0;
                        default:   schedule = P_NONE;
                    endcase
                end else begin
                    case ({lane, slot_in})
                        5'b00_000: schedule = P_RA1;
                        5'b00_001: schedule = P_RA2;
                        5'b01_000: schedule = P_RB1;
                        5'b01_001: schedule = P_RB2;
                        5'b10_000: schedule = P_RC1;
                        5'b10_001: schedule = P_RC2;
                        5'b10_010: schedule = P_DEN;
                        5'b11_001: schedule = P_NA | FIRST;
                        5'b11_010: schedule = P_NB;
                        5'b11_011: schedule = P_NC | LAST;
                        default:   schedule = P_NONE;
                    endcase
                end
            end
        end
    endfunction

    // ----------------------------------------------------------
    // Operand sources
    // ----------------------------------------------------------

    // E = j B and -E
    function [31:0] ici;
        input [9:0] re;
        input [9:0] im;
        input       negate;
        reg   [9:0] flipped;
        begin
            flipped = negate ? re : im;
            flipped = -flipped;
            if (negate) begin
                ici = {{6{im[9]}}, im, {6{flipped[9]}}, flipped};
            end else begin
                ici = {{6{flipped[9]}}, flipped, {6{re[9]}}, re};
            end
        end
    endfunction

    function [31:0] negated;
        input [31:0] value;
        reg   [15:0] re;
        reg   [15:0] im;
        begin
            re = -value[31:16];
            im = -value[15:0];
            negated = {re, im};
        end
    endfunction

    function [31:0] y16;
        input [11:0] re;
        input [11:0] im;
        begin
            y16 = {{2{re[11]}}, re, 2'b00, {2{im[11]}}, im, 2'b00};
        end
    endfunction

    // Band values stay below 2^15 in magnitude, so negation is exact
    wire [31:0] h1  = {win_h_re[0 +: 16], win_h_im[0 +: 16]};
    wire [31:0] h2  = {win_h_re[16 +: 16], win_h_im[16 +: 16]};
    wire [31:0] h3  = {win_h_re[32 +: 16], win_h_im[32 +: 16]};
    wire [31:0] nh1 = negated(h1);
    wire [31:0] nh3 = negated(h3);
    wire [31:0] e0  = ici(win_b_re[0 +: 10], win_b_im[0 +: 10], 1'b0);
    wire [31:0] ne0 = ici(win_b_re[0 +: 10], win_b_im[0 +: 10], 1'b1);
    wire [31:0] e1  = ici(win_b_re[10 +: 10], win_b_im[10 +: 10], 1'b0);
    wire [31:0] ne1 = ici(win_b_re[10 +: 10], win_b_im[10 +: 10], 1'b1);
    wire [31:0] e2  = ici(win_b_re[20 +: 10], win_b_im[20 +: 10], 1'b0);
    wire [31:0] ne2 = ici(win_b_re[20 +: 10], win_b_im[20 +: 10], 1'b1);
    wire [31:0] e3  = ici(win_b_re[30 +: 10], win_b_im[30 +: 10], 1'b0);
    wire [31:0] e4  = ici(win_b_re[40 +: 10], win_b_im[40 +: 10], 1'b0);
    wire [31:0] y0  = y16(win_y_re[0 +: 12], win_y_im[0 +: 12]);
    wire [31:0] y1  = y16(win_y_re[12 +: 12], win_y_im[12 +: 12]);
    wire [31:0] y2  = y16(win_y_re[24 +: 12], win_y_im[24 +: 12]);
    wire [31:0] hc  = {center_h_re, center_h_im};
    wire [31:0] ec  = ici(center_b_re, center_b_im, 1'b0);
    wire [31:0] nec = ici(center_b_re, center_b_im, 1'b1);
    wire [31:0] s0  = soft_window[0 +: 32];
    wire [31:0] s1  = soft_window[32 +: 32];
    wire [31:0] s3  = soft_window[64 +: 32];
    wire [31:0] s4  = soft_window[96 +: 32];
    wire [31:0] ra  = residual[0 +: 32];
    wire [31:0] rb  = residual[32 +: 32];
    wire [31:0] rc  = residual[64 +: 32];

    wire [2:0] cadence_last = pass_c ? (C_CYCLES[2:0] - 3'd1) : 3'd5;

    // ----------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------

    genvar lane;

    generate
        for (lane = 0; lane < MULTIPLIERS; lane = lane + 1) begin : g_lane

            localparam [1:0] INDEX = lane;

            wire [14:0] op_word = schedule(INDEX, slot, pass_c);

            reg  [31:0] a_pick;
            reg  [31:0] b_pick;

            always @(*) begin
                case (op_word[14:11])
                    A_H2:    a_pick = h2;
                    A_E2:    a_pick = e2;
                    A_NE2:   a_pick = ne2;
                    A_NE0:   a_pick = ne0;
                    A_NH1:   a_pick = nh1;
                    A_NE1:   a_pick = ne1;
                    A_E3:    a_pick = e3;
                    A_NH3:   a_pick = nh3;
                    A_E4:    a_pick = e4;
                    A_HC:    a_pick = hc;
                    A_EC:    a_pick = ec;
                    A_NEC:   a_pick = nec;
                    default: a_pick = 32'd0;
                endcase
            end

            always @(*) begin
                case (op_word[10:7])
                    B_H1:    b_pick = h1;
                    B_E1:    b_pick = e1;
                    B_E0:    b_pick = e0;
                    B_Y0:    b_pick = y0;
                    B_Y1:    b_pick = y1;
                    B_Y2:    b_pick = y2;
                    B_S0:    b_pick = s0;
                    B_S1:    b_pick = s1;
                    B_S3:    b_pick = s3;
                    B_S4:    b_pick = s4;
                    B_RA:    b_pick = ra;
                    B_RB:    b_pick = rb;
                    B_RC:    b_pick = rc;
                    B_E2:    b_pick = e2;
                    B_EC:    b_pick = ec;
                    default: b_pick = 32'd0;
                endcase
            end

            br_cmul u_cmul (
                .clk     (clk),
                .rst_n   (rst_n),
                .test_en (test_en),
                .valid   (op_word[14:11] != A_NONE),
                .a_re    (a_pick[31:16]),
                .a_im    (a_pick[15:0]),
                .b_re    (b_pick[31:16]),
                .b_im    (b_pick[15:0]),
                .norm    (op_word[6:5] == M_NORM),
                .conj    (op_word[6:5] == M_CONJ),
                .first   (op_word[4]),
                .acc_re  (lane_re[34*lane +: 34]),
                .acc_im  (lane_im[34*lane +: 34])
            );

            // Rounding controls follow the product through the lane. The Y
            // term of a residual is picked in the accumulate cycle, from the
            // hold copy once the window has moved on.
            reg [1:0] write_pipe;
            reg [1:0] hold_pipe;
            reg [2:0] target_pipe [0:2];
            reg       write_q;

            wire hold_now = ({1'b0, slot} + 4'd2) > {1'b0, cadence_last};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pipe     <= 2'd0;
                    hold_pipe      <= 2'd0;
                    write_q        <= 1'b0;
                    target_pipe[0] <= 3'd0;
                    target_pipe[1] <= 3'd0;
                    target_pipe[2] <= 3'd0;
                end else begin
                    write_pipe     <= {write_pipe[0], op_word[3]};
                    hold_pipe      <= {hold_pipe[0], hold_now};
                    write_q        <= write_pipe[1];
                    target_pipe[0] <= op_word[2:0];
                    target_pipe[1] <= target_pipe[0];
                    target_pipe[2] <= target_pipe[1];
                end
            end

            assign rnd_write[lane]         = write_q;
            assign rnd_target[3*lane +: 3] = target_pipe[2];
            assign sum_column[2*lane +: 2] = target_pipe[1][1:0];
            assign sum_hold[lane]          = hold_pipe[1];

            // A residual (RA to RC) is written in the next cycle
            assign resid_next[lane] = write_pipe[1] & target_pipe[1][2];
        end
    endgenerate

endmodule
