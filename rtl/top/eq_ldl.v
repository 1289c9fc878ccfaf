// --------------------------------------------------------------
// eq_ldl.v    Banded LDL pivot loop and forward substitution
// --------------------------------------------------------------

module eq_ldl (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_en,
    input  wire               pass_start,
    input  wire               pass_cancel,
    input  wire               beat_early,
    input  wire               sum_valid,
    input  wire signed [18:0] sum_a0,
    input  wire signed [17:0] sum_a1_re,
    input  wire signed [17:0] sum_a1_im,
    input  wire signed [17:0] sum_a2_re,
    input  wire signed [17:0] sum_a2_im,
    input  wire signed [17:0] sum_zt_re,
    input  wire signed [17:0] sum_zt_im,
    input  wire [15:0]        noise,
    output reg                fact_even_en,
    output reg                fact_odd_en,
    output reg  [8:0]         fact_addr,
    output reg  [63:0]        fact_wdata,
    output reg                vec_even_en,
    output reg                vec_odd_en,
    output reg  [8:0]         vec_addr,
    output reg  [31:0]        vec_wdata,
    output wire               div_valid,
    output wire [4:0]         div_exp,
    input  wire signed [17:0] div_num_re,
    input  wire signed [17:0] div_num_im,
    output wire signed [35:0] div_re,
    output wire signed [35:0] div_im,
    output reg                sat_event,
    output reg                clamp_event,
    output reg                done
);

    // ==============================================================
    // Carrier phase control
    // ==============================================================

    // Each carrier owns a window of six cycles (one-hot phase). The sums
    // of carrier k are in the eq_sum register in phase 0 of window k, and
    // every register below is loaded in one fixed phase.
    reg        run;
    reg  [5:0] phase;
    reg  [9:0] window;
    reg        cur_valid;
    reg        prev_valid;

    wire p0 = run & phase[0];
    wire p1 = run & phase[1];
    wire p2 = run & phase[2];
    wire p3 = run & phase[3];
    wire p4 = run & phase[4];
    wire p5 = run & phase[5];

    wire [9:0] carrier_prev = window - 10'd1;

    // Phase clocks
    // Each datapath register loads in one phase of pass S, so each phase
    // gets its own gate. The divisor also loads with every combining
    // beat of the C passes, and pass_start clears the factor history.
    wire [5:0] phase_wake = ({6{run}} & phase) | {6{pass_start}} | {pass_cancel & sum_valid, 5'd0};
    wire [5:0] phase_clk;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : gen_phase
            clock_gate u_phase_gate (
                .clk     (clk),
                .rst_n   (rst_n),
                .en      (phase_wake[k]),
                .test_en (test_en),
                .gclk    (phase_clk[k])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run        <= 1'b0;
            phase      <= 6'd1;
            window     <= 10'd0;
            cur_valid  <= 1'b0;
            prev_valid <= 1'b0;
            done       <= 1'b0;
        end else if (pass_start) begin
            run        <= 1'b0;
            phase      <= 6'd1;
            window     <= 10'd0;
            cur_valid  <= 1'b0;
            prev_valid <= 1'b0;
            done       <= 1'b0;
        end else begin
            done <= 1'b0;
            if (!run) begin
                if (beat_early & ~pass_cancel) begin
                    run    <= 1'b1;
                    phase  <= 6'd1;
                    window <= 10'd0;
                end
            end else begin
                phase <= {phase[4:0], phase[5]};
                if (phase[5]) begin
                    window <= window + 10'd1;
                    if (!cur_valid) begin
                        run  <= 1'b0;
                        done <= 1'b1;
                    end
                end
                if (phase[0]) begin
                    cur_valid  <= sum_valid;
                    prev_valid <= cur_valid;
                end
            end
        end
    end

    // ==============================================================
    // Factor and history registers
    // ==============================================================

    reg  signed [11:0] l1_re;
    reg  signed [11:0] l1_im;
    reg  signed [11:0] l2_re;
    reg  signed [11:0] l2_im;
    reg  signed [11:0] l2_hold_re;
    reg  signed [11:0] l2_hold_im;
    reg  signed [15:0] w1_re;
    reg  signed [15:0] w1_im;
    reg  signed [15:0] w2_re;
    reg  signed [15:0] w2_im;
    reg  [4:0]         e2;

    wire [4:0]  e1;
    wire [4:0]  recip_e;
    wire [15:0] recip_y;

    // ==============================================================
    // Shared complex multiply-accumulate
    // ==============================================================

    // Phase 0 forms u1, phase 1 closes the forward step with l1, phase 4
    // starts the forward step with zt and l2.
    reg  signed [17:0] cm_a_re;
    reg  signed [17:0] cm_a_im;
    reg  signed [12:0] cm_b_re;
    reg  signed [12:0] cm_b_im;
    reg  signed [31:0] cm_acc_re;
    reg  signed [31:0] cm_acc_im;
    reg  signed [31:0] ux_re;
    reg  signed [31:0] ux_im;
    reg  signed [31:0] wq_re;
    reg  signed [31:0] wq_im;
    reg  signed [31:0] wr_re;
    reg  signed [31:0] wr_im;

    always @(*) begin
        if (phase[0]) begin
            cm_a_re   = sum_a2_re;
            cm_a_im   = sum_a2_im;
            cm_b_re   = {l1_re[11], l1_re};
            cm_b_im   = -{l1_im[11], l1_im};
            cm_acc_re = {{6{sum_a1_re[17]}}, sum_a1_re, 8'h80};
            cm_acc_im = {{6{sum_a1_im[17]}}, sum_a1_im, 8'h80};
        end else if (phase[1]) begin
            cm_a_re   = {{2{w1_re[15]}}, w1_re};
            cm_a_im   = {{2{w1_im[15]}}, w1_im};
            cm_b_re   = {l1_re[11], l1_re};
            cm_b_im   = {l1_im[11], l1_im};
            cm_acc_re = wr_re;
            cm_acc_im = wr_im;
        end else begin
            cm_a_re   = {{2{w2_re[15]}}, w2_re};
            cm_a_im   = {{2{w2_im[15]}}, w2_im};
            cm_b_re   = {l2_re[11], l2_re};
            cm_b_im   = {l2_im[11], l2_im};
            cm_acc_re = {{7{sum_zt_re[17]}}, sum_zt_re, 7'h00};
            cm_acc_im = {{7{sum_zt_im[17]}}, sum_zt_im, 7'h00};
        end
    end

    wire signed [30:0] cm_rr = cm_a_re * cm_b_re;
    wire signed [30:0] cm_ii = cm_a_im * cm_b_im;
    wire signed [30:0] cm_ri = cm_a_re * cm_b_im;
    wire signed [30:0] cm_ir = cm_a_im * cm_b_re;

    // Rounding bit of the forward step, one more row of the adder tree
    wire        [31:0] cm_round = {24'd0, phase[4], 7'd0};
    wire signed [31:0] cm_re    = cm_acc_re - {cm_rr[30], cm_rr} + {cm_ii[30], cm_ii} + cm_round;
    wire signed [31:0] cm_im    = cm_acc_im - {cm_ri[30], cm_ri} - {cm_ir[30], cm_ir} + cm_round;

    always @(posedge phase_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            ux_re <= 32'sd0;
            ux_im <= 32'sd0;
        end else if (p0) begin
            ux_re <= cm_re;
            ux_im <= cm_im;
        end
    end

    always @(posedge phase_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            wq_re <= 32'sd0;
            wq_im <= 32'sd0;
        end else if (p1) begin
            wq_re <= cm_re;
            wq_im <= cm_im;
        end
    end

    always @(posedge phase_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            wr_re <= 32'sd0;
            wr_im <= 32'sd0;
        end else if (p4) begin
            wr_re <= cm_re;
            wr_im <= cm_im;
        end
    end

    // ==============================================================
    // u1 and the shifted operands
    // ==============================================================

    reg  signed [18:0] u1_re;
    reg  signed [18:0] u1_im;
    reg  signed [15:0] as_re;
    reg  signed [15:0] as_im;
    reg                as_sat;
    reg  signed [15:0] vs_re;
    reg  signed [15:0] vs_im;
    reg                vs_sat;

    // u1 = sat(ux >> 8, 19)
    wire signed [23:0] ux_re_top = ux_re[31:8];
    wire signed [23:0] ux_im_top = ux_im[31:8];
    wire               ux_re_over = ~((&ux_re_top[23:18]) | ~(|ux_re_top[23:18]));
    wire               ux_im_over = ~((&ux_im_top[23:18]) | ~(|ux_im_top[23:18]));
    wire signed [18:0] u1_re_next = ux_re_over ? {ux_re_top[23], {18{~ux_re_top[23]}}} : ux_re_top[18:0];
    wire signed [18:0] u1_im_next = ux_im_over ? {ux_im_top[23], {18{~ux_im_top[23]}}} : ux_im_top[18:0];

    // a = sat(A2 * 2^(11 - e[k-2]), 16)
    wire signed [28:0] as_re_ext  = {sum_a2_re, 11'd0};
    wire signed [28:0] as_im_ext  = {sum_a2_im, 11'd0};
    wire signed [28:0] as_re_wide = as_re_ext >>> e2;
    wire signed [28:0] as_im_wide = as_im_ext >>> e2;
    wire               as_re_over = ~((&as_re_wide[28:15]) | ~(|as_re_wide[28:15]));
    wire               as_im_over = ~((&as_im_wide[28:15]) | ~(|as_im_wide[28:15]));

    // v = sat(u1 * 2^(11 - e[k-1]), 16)
    wire signed [29:0] vs_re_ext  = {u1_re, 11'd0};
    wire signed [29:0] vs_im_ext  = {u1_im, 11'd0};
    wire signed [29:0] vs_re_wide = vs_re_ext >>> e1;
    wire signed [29:0] vs_im_wide = vs_im_ext >>> e1;
    wire               vs_re_over = ~((&vs_re_wide[29:15]) | ~(|vs_re_wide[29:15]));
    wire               vs_im_over = ~((&vs_im_wide[29:15]) | ~(|vs_im_wide[29:15]));

    always @(posedge phase_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            u1_re  <= 19'sd0;
            u1_im  <= 19'sd0;
            as_re  <= 16'sd0;
            as_im  <= 16'sd0;
            as_sat <= 1'b0;
        end else if (p1) begin
            u1_re  <= u1_re_next;
            u1_im  <= u1_im_next;
            as_re  <= as_re_over ? {as_re_wide[28], {15{~as_re_wide[28]}}} : as_re_wide[15:0];
            as_im  <= as_im_over ? {as_im_wide[28], {15{~as_im_wide[28]}}} : as_im_wide[15:0];
            as_sat <= as_re_over | as_im_over;
        end
    end

    always @(posedge phase_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            vs_re  <= 16'sd0;
            vs_im  <= 16'sd0;
            vs_sat <= 1'b0;
        end else if (p2) begin
            vs_re  <= vs_re_over ? {vs_re_wide[29], {15{~vs_re_wide[29]}}} : vs_re_wide[15:0];
            vs_im  <= vs_im_over ? {vs_im_wide[29], {15{~vs_im_wide[29]}}} : vs_im_wide[15:0];
            vs_sat <= vs_re_over | vs_im_over;
        end
    end

    // ==============================================================
    // Shared squarer and the P terms
    // ==============================================================

    // Phase 1 squares A2 with the rounding bit of e[k-2], phase 2
    // squares u1 with the rounding bit of e[k-1].
    reg  signed [18:0] sq_re;
    reg  signed [18:0] sq_im;
    reg  [4:0]         sq_exp;
    reg  [37:0]        sq_a2;
    reg  [37:0]        sq_u1;
    reg  [15:0]        p2_term;
    reg  [15:0]        p1_term;

    always @(*) begin
        if (phase[1]) begin
            sq_re  = {sum_a2_re[17], sum_a2_re};
            sq_im  = {sum_a2_im[17], sum_a2_im};
            sq_exp = e2;
        end else begin
            sq_re  = u1_re;
            sq_im  = u1_im;
            sq_exp = e1;
        end
    end

    wire signed [37:0] sq_rr    = sq_re * sq_re;
    wire signed [37:0] sq_ii    = sq_im * sq_im;
    wire [4:0]         sq_shift = sq_exp + 5'd1;
    wire [37:0]        sq_round = 38'd1 << sq_shift;
    wire [37:0]        sq_sum   = sq_rr + sq_ii + sq_round;

    wire [4:0]  p2_shift = e2 + 5'd2;
    wire [37:0] p2_wide  = sq_a2 >> p2_shift;
    wire [4:0]  p1_shift = e1 + 5'd2;
    wire [37:0] p1_wide  = sq_u1 >> p1_shift;

    always @(posedge phase_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            sq_a2 <= 38'd0;
        end else if (p1) begin
            sq_a2 <= sq_sum;
        end
    end

    always @(posedge phase_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            sq_u1   <= 38'd0;
            p2_term <= 16'd0;
        end else if (p2) begin
            sq_u1   <= sq_sum;
            p2_term <= (|p2_wide[37:16]) ? 16'hFFFF : p2_wide[15:0];
        end
    end

    always @(posedge phase_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            p1_term <= 16'd0;
        end else if (p3) begin
            p1_term <= (|p1_wide[37:16]) ? 16'hFFFF : p1_wide[15:0];
        end
    end

    // ==============================================================
    // Products with the reciprocal mantissa
    // ==============================================================

    // Phase 2 and 3 see Y[k-2] in the reciprocal output register,
    // phase 4 sees Y[k-1], which is loaded at the end of phase 3.
    // In the C passes the same pair forms the combining quotient
    // nsum * Y + 2^(e+2) for eq_subst.
    wire signed [16:0] y_signed = {1'b0, recip_y};
    wire signed [15:0] sy_s_re  = phase[2] ? as_re : vs_re;
    wire signed [15:0] sy_s_im  = phase[2] ? as_im : vs_im;
    wire signed [17:0] sy_re    = pass_cancel ? div_num_re : {{2{sy_s_re[15]}}, sy_s_re};
    wire signed [17:0] sy_im    = pass_cancel ? div_num_im : {{2{sy_s_im[15]}}, sy_s_im};
    wire        [4:0]  sy_bit   = pass_cancel ? (recip_e + 5'd2) : 5'd18;
    wire        [35:0] sy_round = 36'd1 << sy_bit;
    wire signed [34:0] sy_re_mul = sy_re * y_signed;
    wire signed [34:0] sy_im_mul = sy_im * y_signed;
    wire signed [35:0] sy_re_prod = {sy_re_mul[34], sy_re_mul} + sy_round;
    wire signed [35:0] sy_im_prod = {sy_im_mul[34], sy_im_mul} + sy_round;

    wire [15:0] py_op   = phase[3] ? p2_term : p1_term;
    wire [31:0] py_prod = py_op * recip_y + 32'd8192;

    reg  signed [13:0] l2_prod_re;
    reg  signed [13:0] l2_prod_im;
    reg  signed [13:0] l1_prod_re;
    reg  signed [13:0] l1_prod_im;
    reg  [17:0]        t2_term;
    reg  [17:0]        t1_term;

    always @(posedge phase_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            l2_prod_re <= 14'sd0;
            l2_prod_im <= 14'sd0;
        end else if (p2) begin
            l2_prod_re <= sy_re_prod[32:19];
            l2_prod_im <= sy_im_prod[32:19];
        end
    end

    always @(posedge phase_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            t2_term <= 18'd0;
        end else if (p3) begin
            t2_term <= py_prod[31:14];
        end
    end

    always @(posedge phase_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            l1_prod_re <= 14'sd0;
            l1_prod_im <= 14'sd0;
            t1_term    <= 18'd0;
        end else if (p4) begin
            l1_prod_re <= sy_re_prod[32:19];
            l1_prod_im <= sy_im_prod[32:19];
            t1_term    <= py_prod[31:14];
        end
    end

    // l = sat(., 12)
    wire l2_re_over = ~((&l2_prod_re[13:11]) | ~(|l2_prod_re[13:11]));
    wire l2_im_over = ~((&l2_prod_im[13:11]) | ~(|l2_prod_im[13:11]));
    wire l1_re_over = ~((&l1_prod_re[13:11]) | ~(|l1_prod_re[13:11]));
    wire l1_im_over = ~((&l1_prod_im[13:11]) | ~(|l1_prod_im[13:11]));

    wire signed [11:0] l2_re_next = l2_re_over ? {l2_prod_re[13], {11{~l2_prod_re[13]}}} : l2_prod_re[11:0];
    wire signed [11:0] l2_im_next = l2_im_over ? {l2_prod_im[13], {11{~l2_prod_im[13]}}} : l2_prod_im[11:0];
    wire signed [11:0] l1_re_next = l1_re_over ? {l1_prod_re[13], {11{~l1_prod_re[13]}}} : l1_prod_re[11:0];
    wire signed [11:0] l1_im_next = l1_im_over ? {l1_prod_im[13], {11{~l1_prod_im[13]}}} : l1_prod_im[11:0];

    // ==============================================================
    // Pivot subtraction and clamp
    // ==============================================================

    reg  signed [19:0] pivot_base;
    reg  signed [20:0] pivot_margin;
    reg  [17:0]        divisor;

    wire signed [20:0] pivot_diff = {pivot_base[19], pivot_base} - {3'b000, t1_term};
    wire signed [21:0] pivot_low  = {pivot_margin[20], pivot_margin} - {4'b0000, t1_term};
    wire               clamp      = pivot_low[21];

    always @(posedge phase_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            pivot_base   <= 20'sd0;
            pivot_margin <= 21'sd0;
        end else if (p4) begin
            pivot_base   <= {sum_a0[18], sum_a0} - {2'b00, t2_term};
            pivot_margin <= {{2{sum_a0[18]}}, sum_a0} - {3'b000, t2_term} - {5'b00000, noise};
        end
    end

    always @(posedge phase_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            divisor <= 18'd0;
        end else if (pass_cancel) begin
            if (sum_valid) begin
                divisor <= sum_a0[17:0];
            end
        end else if (p5) begin
            divisor <= clamp ? {2'b00, noise} : pivot_diff[17:0];
        end
    end

    // ==============================================================
    // Reciprocal
    // ==============================================================

    // In pass S the stages load in phases 0 to 3 of the next window,
    // in the C passes they run behind every combining beat.
    reg  [4:0] div_pipe;
    wire [3:0] recip_load = pass_cancel ? div_pipe[3:0] : {p3 & prev_valid, p2 & prev_valid, p1 & prev_valid, p0 & cur_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_pipe <= 5'd0;
        end else begin
            div_pipe <= {div_pipe[3:0], pass_cancel & sum_valid};
        end
    end

    eq_recip u_recip (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_en    (test_en),
        .clear      (pass_start),
        .load       (recip_load),
        .divisor    (divisor),
        .norm_exp   (e1),
        .recip_exp  (recip_e),
        .recip_mant (recip_y)
    );

    assign div_valid = div_pipe[4];
    assign div_re    = sy_re_prod;
    assign div_im    = sy_im_prod;
    assign div_exp   = recip_e;

    // ==============================================================
    // Factor registers and saturation status
    // ==============================================================

    wire window_ge1 = (window != 10'd0);
    wire window_ge2 = (window > 10'd1);

    always @(posedge phase_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            l2_hold_re <= 12'sd0;
            l2_hold_im <= 12'sd0;
            e2         <= 5'd0;
        end else if (pass_start) begin
            l2_hold_re <= 12'sd0;
            l2_hold_im <= 12'sd0;
            e2         <= 5'd0;
        end else if (p0 & cur_valid) begin
            e2         <= e1;
            l2_hold_re <= l2_re;
            l2_hold_im <= l2_im;
        end
    end

    always @(posedge phase_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            l2_re <= 12'sd0;
            l2_im <= 12'sd0;
        end else if (pass_start) begin
            l2_re <= 12'sd0;
            l2_im <= 12'sd0;
        end else if (p3 & cur_valid) begin
            l2_re <= l2_re_next;
            l2_im <= l2_im_next;
        end
    end

    always @(posedge phase_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            l1_re <= 12'sd0;
            l1_im <= 12'sd0;
        end else if (pass_start) begin
            l1_re <= 12'sd0;
            l1_im <= 12'sd0;
        end else if (p5 & cur_valid) begin
            l1_re <= l1_re_next;
            l1_im <= l1_im_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_event   <= 1'b0;
            clamp_event <= 1'b0;
        end else begin
            sat_event   <= (p3 & cur_valid & window_ge2 & (as_sat | l2_re_over | l2_im_over))
                         | (p5 & cur_valid & window_ge1 & (vs_sat | l1_re_over | l1_im_over));
            clamp_event <= p5 & cur_valid & clamp;
        end
    end

    // ==============================================================
    // Forward vector and memory writes
    // ==============================================================

    wire signed [23:0] wq_re_top = wq_re[31:8];
    wire signed [23:0] wq_im_top = wq_im[31:8];
    wire               wq_re_over = ~((&wq_re_top[23:15]) | ~(|wq_re_top[23:15]));
    wire               wq_im_over = ~((&wq_im_top[23:15]) | ~(|wq_im_top[23:15]));
    wire signed [15:0] w_re_next  = wq_re_over ? {wq_re_top[23], {15{~wq_re_top[23]}}} : wq_re_top[15:0];
    wire signed [15:0] w_im_next  = wq_im_over ? {wq_im_top[23], {15{~wq_im_top[23]}}} : wq_im_top[15:0];

    always @(posedge phase_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            w1_re <= 16'sd0;
            w1_im <= 16'sd0;
            w2_re <= 16'sd0;
            w2_im <= 16'sd0;
        end else if (pass_start) begin
            w1_re <= 16'sd0;
            w1_im <= 16'sd0;
            w2_re <= 16'sd0;
            w2_im <= 16'sd0;
        end else if (p2 & prev_valid) begin
            w1_re <= w_re_next;
            w1_im <= w_im_next;
            w2_re <= w1_re;
            w2_im <= w1_im;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_even_en  <= 1'b0;
            vec_odd_en   <= 1'b0;
            fact_even_en <= 1'b0;
            fact_odd_en  <= 1'b0;
        end else begin
            vec_even_en  <= p2 & prev_valid & ~carrier_prev[0];
            vec_odd_en   <= p2 & prev_valid & carrier_prev[0];
            fact_even_en <= p4 & prev_valid & ~carrier_prev[0];
            fact_odd_en  <= p4 & prev_valid & carrier_prev[0];
        end
    end

    always @(posedge phase_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            vec_addr  <= 9'd0;
            vec_wdata <= 32'd0;
        end else if (p2 & prev_valid) begin
            vec_addr  <= carrier_prev[9:1];
            vec_wdata <= {w_re_next, w_im_next};
        end
    end

    always @(posedge phase_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            fact_addr  <= 9'd0;
            fact_wdata <= 64'd0;
        end else if (p4 & prev_valid) begin
            fact_addr  <= carrier_prev[9:1];
            fact_wdata <= {l1_re, l1_im, l2_hold_re, l2_hold_im, e1, recip_y[14:4]};
        end
    end

    // Product bits outside the fields above are not needed
    wire unused_bits = &{1'b0, pivot_low[20:0], sy_re_prod[35:33], sy_im_prod[35:33], sy_re_prod[18:0], sy_im_prod[18:0], py_prod[13:0], pivot_diff[20:18], ux_re[7:0], ux_im[7:0], wq_re[7:0], wq_im[7:0], recip_y[15], recip_y[3:0]};

endmodule
