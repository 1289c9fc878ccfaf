// --------------------------------------------------------------
// eq_subst.v    Back substitution, soft symbols and combining
// --------------------------------------------------------------

`include "eq_config.vh"

module eq_subst #(
    parameter C_CYCLES = `EQ_C_CYCLES
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_en,
    input  wire               pass_start,
    input  wire [1:0]         pass,
    input  wire [1:0]         symbol,
    input  wire               qam16,
    output reg                fact_even_en,
    output reg                fact_odd_en,
    output reg  [8:0]         fact_addr,
    input  wire [63:0]        fact_even_rdata,
    input  wire [63:0]        fact_odd_rdata,
    output reg                vec_even_en,
    output reg                vec_even_we,
    output reg  [8:0]         vec_even_addr,
    output reg  [31:0]        vec_even_wdata,
    output reg                vec_odd_en,
    output reg                vec_odd_we,
    output reg  [8:0]         vec_odd_addr,
    output reg  [31:0]        vec_odd_wdata,
    input  wire [31:0]        vec_even_rdata,
    input  wire [31:0]        vec_odd_rdata,
    input  wire               sum_valid,
    input  wire signed [18:0] sum_a0,
    input  wire signed [17:0] sum_a1_re,
    input  wire signed [17:0] sum_a1_im,
    input  wire               div_valid,
    input  wire [4:0]         div_exp,
    input  wire signed [35:0] div_re,
    input  wire signed [35:0] div_im,
    output wire signed [17:0] div_num_re,
    output wire signed [17:0] div_num_im,
    input  wire [4:0]         credit,
    output reg                issue,
    output reg  [1:0]         issue_need,
    output wire               out_valid,
    output reg  signed [15:0] res_re,
    output reg  signed [15:0] res_im,
    output reg  [17:0]        res_den,
    output reg  [9:0]         res_carrier,
    output reg                res_last,
    output reg                soft_valid,
    output reg  [31:0]        soft_data,
    output reg                done
);

    localparam [1:0]  PASS_C1    = 2'd2;
    localparam [1:0]  PASS_C2    = 2'd3;
    localparam [9:0]  LAST       = 10'd852;
    localparam [9:0]  COUNT      = 10'd853;
    localparam [15:0] PILOT_SOFT = 16'd10923;
    localparam [2:0]  GAP        = C_CYCLES - 1;

    // Nearest constellation level
    function [15:0] map_level;
        input [15:0] value;
        input        qam;
        begin
            if (!qam) begin
                map_level = value[15] ? -16'd5793 : 16'd5793;
            end else if (!value[15]) begin
                map_level = (value >= 16'd5182) ? 16'd7772 : 16'd2591;
            end else begin
                map_level = (value >= -16'd5181) ? -16'd2591 : -16'd7772;
            end
        end
    endfunction

    reg        c1_active;
    reg        c2_active;

    // The datapath runs only in the cancellation passes. Each of its
    // register groups has its own gate, and the gates of groups whose load
    // condition does not imply a running pass are qualified by data_run.
    wire data_run = c1_active | c2_active | pass_start;

    // ==============================================================
    // Pass state and carrier issue
    // ==============================================================

    reg [9:0]  issued;
    reg [2:0]  gap;
    reg [9:0]  results;
    reg [9:1]  stage;
    reg [3:1]  stage_bank;

    wire [9:0] issue_carrier = c1_active ? (LAST - issued) : issued;
    wire [1:0] need          = (issued < 10'd2) ? 2'd0 : ((issued == LAST) ? 2'd3 : 2'd1);
    wire       gap_done      = (gap == 3'd0);
    wire       issue_c1      = c1_active & (issued != COUNT) & gap_done;
    wire       issue_c2      = c2_active & (issued != COUNT) & gap_done & (credit >= {3'b000, need});
    wire       issue_now     = issue_c1 | issue_c2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued     <= 10'd0;
            gap        <= 3'd0;
            stage      <= 9'd0;
            stage_bank <= 3'd0;
            issue      <= 1'b0;
            issue_need <= 2'd0;
        end else if (pass_start) begin
            issued     <= 10'd0;
            gap        <= 3'd0;
            stage      <= 9'd0;
            stage_bank <= 3'd0;
            issue      <= 1'b0;
            issue_need <= 2'd0;
        end else begin
            stage      <= {stage[8:1], issue_now};
            stage_bank <= {stage_bank[2:1], issue_carrier[0]};
            issue      <= issue_c2;
            issue_need <= need;
            if (issue_now) begin
                issued <= issued + 10'd1;
                gap    <= GAP;
            end else if (!gap_done) begin
                gap <= gap - 3'd1;
            end
        end
    end

    // ==============================================================
    // Combining divide
    // ==============================================================

    // The quotient needs the reciprocal, which arrives five cycles after
    // the sums, so numerator and denominator wait in a short line.
    reg         [5:1]  line_valid;
    reg                quot_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid <= 5'd0;
            quot_valid <= 1'b0;
        end else begin
            line_valid <= {line_valid[4:1], sum_valid & (c1_active | c2_active)};
            quot_valid <= div_valid & line_valid[5];
        end
    end

    // Line stages of {re, im, den}, each clocked only when it loads
    wire [5:1]   line_load = {line_valid[4:1], sum_valid};
    wire [323:0] line_words;

    assign line_words[53:0] = {sum_a1_re, sum_a1_im, sum_a0[17:0]};

    genvar n;
    generate
        for (n = 1; n <= 5; n = n + 1) begin : gen_line
            wire        line_clk;
            reg  [53:0] word;

            clock_gate u_line_gate (
                .clk     (clk),
                .rst_n   (rst_n),
                .en      (data_run & line_load[n]),
                .test_en (test_en),
                .gclk    (line_clk)
            );

            always @(posedge line_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 54'd0;
                end else if (line_load[n]) begin
                    word <= line_words[54*(n-1) +: 54];
                end
            end

            assign line_words[54*n +: 54] = word;
        end
    endgenerate

    wire [53:0] line_last = line_words[270 +: 54];

    // nsum * Y + 2^(e+2) is formed on eq_ldl's mantissa products, idle in
    // these passes.
    assign div_num_re = line_last[53:36];
    assign div_num_im = line_last[35:18];

    reg  signed [35:0] quot_re;
    reg  signed [35:0] quot_im;
    reg         [4:0]  quot_exp;
    reg         [17:0] quot_den;

    wire               quot_clk;

    clock_gate u_quot_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (data_run & div_valid),
        .test_en (test_en),
        .gclk    (quot_clk)
    );

    always @(posedge quot_clk or negedge rst_n) begin
        if (!rst_n) begin
            quot_re    <= 36'sd0;
            quot_im    <= 36'sd0;
            quot_exp   <= 5'd0;
            quot_den   <= 18'd0;
        end else begin
            if (div_valid) begin
                quot_re  <= div_re;
                quot_im  <= div_im;
                quot_exp <= div_exp;
                quot_den <= line_last[17:0];
            end
        end
    end

    // x = sat(rnd(nsum * Y, e + 3), 16)
    wire        [4:0]  quot_shift   = quot_exp + 5'd3;
    wire signed [35:0] quot_re_wide = quot_re >>> quot_shift;
    wire signed [35:0] quot_im_wide = quot_im >>> quot_shift;
    wire               quot_re_over = ~((&quot_re_wide[35:15]) | ~(|quot_re_wide[35:15]));
    wire               quot_im_over = ~((&quot_im_wide[35:15]) | ~(|quot_im_wide[35:15]));
    wire signed [15:0] x_re_next    = quot_re_over ? {quot_re_wide[35], {15{~quot_re_wide[35]}}} : quot_re_wide[15:0];
    wire signed [15:0] x_im_next    = quot_im_over ? {quot_im_wide[35], {15{~quot_im_wide[35]}}} : quot_im_wide[15:0];
    wire        [9:0]  result_carrier = c1_active ? (LAST - results) : results;

    reg  res_valid;
    wire res_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= quot_valid;
        end
    end

    clock_gate u_res_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (quot_valid),
        .test_en (test_en),
        .gclk    (res_clk)
    );

    always @(posedge res_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_re      <= 16'sd0;
            res_im      <= 16'sd0;
            res_den     <= 18'd0;
            res_carrier <= 10'd0;
            res_last    <= 1'b0;
        end else if (quot_valid) begin
            res_re      <= x_re_next;
            res_im      <= x_im_next;
            res_den     <= quot_den;
            res_carrier <= result_carrier;
            res_last    <= (result_carrier == LAST);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            results <= 10'd0;
        end else if (pass_start) begin
            results <= 10'd0;
        end else if (quot_valid) begin
            results <= results + 10'd1;
        end
    end

    // ==============================================================
    // Soft symbols s1 over the forward vector (pass C1)
    // ==============================================================

    wire result_pilot;
    wire result_negative;

    eq_pilot u_result_pilot (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (pass_start),
        .step     (res_valid & c1_active),
        .symbol   (symbol),
        .pilot    (result_pilot),
        .negative (result_negative)
    );

    wire [15:0] s1_re = result_pilot ? (result_negative ? -PILOT_SOFT : PILOT_SOFT) : map_level(res_re, qam16);
    wire [15:0] s1_im = result_pilot ? 16'd0 : map_level(res_im, qam16);

    // Two-entry write queue. A read takes a bank's port for one cycle in
    // every C_CYCLES, so a held write waits at most one cycle.
    reg         queue0_valid;
    reg         queue0_bank;
    reg  [8:0]  queue0_addr;
    reg  [31:0] queue0_data;
    reg         queue1_valid;
    reg         queue1_bank;
    reg  [8:0]  queue1_addr;
    reg  [31:0] queue1_data;

    wire        enqueue    = res_valid & c1_active;
    wire        read_even  = issue_now & ~issue_carrier[0];
    wire        read_odd   = issue_now & issue_carrier[0];
    wire        write_even = queue0_valid & ~queue0_bank & ~read_even;
    wire        write_odd  = queue0_valid & queue0_bank & ~read_odd;
    wire        dequeue    = write_even | write_odd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue0_valid <= 1'b0;
            queue1_valid <= 1'b0;
        end else begin
            if (dequeue) begin
                if (queue1_valid) begin
                    queue1_valid <= enqueue;
                end else begin
                    queue0_valid <= enqueue;
                end
            end else if (enqueue) begin
                if (queue0_valid) begin
                    queue1_valid <= 1'b1;
                end else begin
                    queue0_valid <= 1'b1;
                end
            end
        end
    end

    // Entry contents, clocked while the queue holds or takes a write
    wire queue_clk;

    clock_gate u_queue_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (queue0_valid | enqueue),
        .test_en (test_en),
        .gclk    (queue_clk)
    );

    always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue0_bank <= 1'b0;
            queue0_addr <= 9'd0;
            queue0_data <= 32'd0;
            queue1_bank <= 1'b0;
            queue1_addr <= 9'd0;
            queue1_data <= 32'd0;
        end else begin
            if (dequeue) begin
                if (queue1_valid) begin
                    queue0_bank <= queue1_bank;
                    queue0_addr <= queue1_addr;
                    queue0_data <= queue1_data;
                    queue1_bank <= res_carrier[0];
                    queue1_addr <= res_carrier[9:1];
                    queue1_data <= {s1_re, s1_im};
                end else begin
                    queue0_bank <= res_carrier[0];
                    queue0_addr <= res_carrier[9:1];
                    queue0_data <= {s1_re, s1_im};
                end
            end else if (enqueue) begin
                if (queue0_valid) begin
                    queue1_bank <= res_carrier[0];
                    queue1_addr <= res_carrier[9:1];
                    queue1_data <= {s1_re, s1_im};
                end else begin
                    queue0_bank <= res_carrier[0];
                    queue0_addr <= res_carrier[9:1];
                    queue0_data <= {s1_re, s1_im};
                end
            end
        end
    end

    // ==============================================================
    // Memory ports
    // ==============================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fact_even_en  <= 1'b0;
            fact_odd_en   <= 1'b0;
            fact_addr     <= 9'd0;
            vec_even_en   <= 1'b0;
            vec_even_we   <= 1'b0;
            vec_even_addr <= 9'd0;
            vec_odd_en    <= 1'b0;
            vec_odd_we    <= 1'b0;
            vec_odd_addr  <= 9'd0;
        end else begin
            fact_even_en <= issue_c1 & ~issue_carrier[0];
            fact_odd_en  <= issue_c1 & issue_carrier[0];
            vec_even_en  <= read_even | write_even;
            vec_even_we  <= write_even;
            vec_odd_en   <= read_odd | write_odd;
            vec_odd_we   <= write_odd;
            if (issue_c1) begin
                fact_addr <= issue_carrier[9:1];
            end
            if (read_even) begin
                vec_even_addr <= issue_carrier[9:1];
            end else if (write_even) begin
                vec_even_addr <= queue0_addr;
            end
            if (read_odd) begin
                vec_odd_addr <= issue_carrier[9:1];
            end else if (write_odd) begin
                vec_odd_addr <= queue0_addr;
            end
        end
    end

    // Write data, which only a queued write can load
    wire vec_data_clk;

    clock_gate u_vec_data_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (queue0_valid),
        .test_en (test_en),
        .gclk    (vec_data_clk)
    );

    always @(posedge vec_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_even_wdata <= 32'd0;
            vec_odd_wdata  <= 32'd0;
        end else begin
            if (write_even) begin
                vec_even_wdata <= queue0_data;
            end
            if (write_odd) begin
                vec_odd_wdata <= queue0_data;
            end
        end
    end

    // ==============================================================
    // Back substitution (pass C1)
    // ==============================================================

    // One complex multiply-accumulate serves the whole step. Its operand
    // registers are loaded in stage 3 (w and r), stage 5 (l2 term) and
    // stage 6 (l1 term), so it works in stages 4, 6 and 7, which never
    // meet for another carrier while C_CYCLES is 4 or more.
    wire [63:0] fact_word = stage_bank[3] ? fact_odd_rdata : fact_even_rdata;
    wire [31:0] vec_word  = stage_bank[3] ? vec_odd_rdata : vec_even_rdata;

    reg  signed [11:0] l1_now_re;
    reg  signed [11:0] l1_now_im;
    reg  signed [11:0] l1_next_re;
    reg  signed [11:0] l1_next_im;
    reg  signed [11:0] l2_now_re;
    reg  signed [11:0] l2_now_im;
    reg  signed [11:0] l2_next_re;
    reg  signed [11:0] l2_next_im;
    reg  signed [11:0] l2_far_re;
    reg  signed [11:0] l2_far_im;
    reg         [4:0]  r_exp;
    reg  signed [15:0] mac_a_re;
    reg  signed [15:0] mac_a_im;
    reg  signed [12:0] mac_b_re;
    reg  signed [12:0] mac_b_im;
    reg  signed [31:0] mac_acc_re;
    reg  signed [31:0] mac_acc_im;
    reg  signed [28:0] wr_re;
    reg  signed [28:0] wr_im;
    reg  signed [31:0] xq_re;
    reg  signed [31:0] xq_im;
    reg  signed [15:0] x0_next_re;
    reg  signed [15:0] x0_next_im;
    reg  signed [15:0] x0_far_re;
    reg  signed [15:0] x0_far_im;

    wire signed [28:0] mac_rr = mac_a_re * mac_b_re;
    wire signed [28:0] mac_ii = mac_a_im * mac_b_im;
    wire signed [28:0] mac_ri = mac_a_re * mac_b_im;
    wire signed [28:0] mac_ir = mac_a_im * mac_b_re;
    wire signed [31:0] mac_re = mac_acc_re - {{3{mac_rr[28]}}, mac_rr} + {{3{mac_ii[28]}}, mac_ii};
    wire signed [31:0] mac_im = mac_acc_im - {{3{mac_ri[28]}}, mac_ri} - {{3{mac_ir[28]}}, mac_ir};

    // q = sat(rnd(w * Yr * 2^8, e + 6), 18), formed as rnd(8 * w * Yr, e + 1)
    wire        [4:0]  q_shift   = r_exp + 5'd1;
    wire        [32:0] q_round   = 33'd1 << r_exp;
    wire signed [32:0] q_re_sum  = {wr_re[28], wr_re, 3'd0} + q_round;
    wire signed [32:0] q_im_sum  = {wr_im[28], wr_im, 3'd0} + q_round;
    wire signed [32:0] q_re_wide = q_re_sum >>> q_shift;
    wire signed [32:0] q_im_wide = q_im_sum >>> q_shift;
    wire               q_re_over = ~((&q_re_wide[32:17]) | ~(|q_re_wide[32:17]));
    wire               q_im_over = ~((&q_im_wide[32:17]) | ~(|q_im_wide[32:17]));
    wire signed [17:0] q_re      = q_re_over ? {q_re_wide[32], {17{~q_re_wide[32]}}} : q_re_wide[17:0];
    wire signed [17:0] q_im      = q_im_over ? {q_im_wide[32], {17{~q_im_wide[32]}}} : q_im_wide[17:0];

    // Factor window
    wire window_clk;

    clock_gate u_window_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (pass_start | (stage[3] & c1_active)),
        .test_en (test_en),
        .gclk    (window_clk)
    );

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_now_re  <= 12'sd0;
            l1_now_im  <= 12'sd0;
            l1_next_re <= 12'sd0;
            l1_next_im <= 12'sd0;
            l2_now_re  <= 12'sd0;
            l2_now_im  <= 12'sd0;
            l2_next_re <= 12'sd0;
            l2_next_im <= 12'sd0;
            l2_far_re  <= 12'sd0;
            l2_far_im  <= 12'sd0;
            r_exp      <= 5'd0;
        end else if (pass_start) begin
            l1_now_re  <= 12'sd0;
            l1_now_im  <= 12'sd0;
            l1_next_re <= 12'sd0;
            l1_next_im <= 12'sd0;
            l2_now_re  <= 12'sd0;
            l2_now_im  <= 12'sd0;
            l2_next_re <= 12'sd0;
            l2_next_im <= 12'sd0;
            l2_far_re  <= 12'sd0;
            l2_far_im  <= 12'sd0;
        end else if (stage[3] & c1_active) begin
            l1_now_re  <= fact_word[63:52];
            l1_now_im  <= fact_word[51:40];
            l1_next_re <= l1_now_re;
            l1_next_im <= l1_now_im;
            l2_now_re  <= fact_word[39:28];
            l2_now_im  <= fact_word[27:16];
            l2_next_re <= l2_now_re;
            l2_next_im <= l2_now_im;
            l2_far_re  <= l2_next_re;
            l2_far_im  <= l2_next_im;
            r_exp      <= fact_word[15:11];
        end
    end

    // Operand registers
    wire mac_clk;

    clock_gate u_mac_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (c1_active & (stage[3] | stage[5] | stage[6])),
        .test_en (test_en),
        .gclk    (mac_clk)
    );

    always @(posedge mac_clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_a_re   <= 16'sd0;
            mac_a_im   <= 16'sd0;
            mac_b_re   <= 13'sd0;
            mac_b_im   <= 13'sd0;
            mac_acc_re <= 32'sd0;
            mac_acc_im <= 32'sd0;
        end else if (c1_active) begin
            if (stage[3]) begin
                mac_a_re   <= vec_word[31:16];
                mac_a_im   <= vec_word[15:0];
                mac_b_re   <= -{2'b01, fact_word[10:0]};
                mac_b_im   <= 13'sd0;
                mac_acc_re <= 32'sd0;
                mac_acc_im <= 32'sd0;
            end else if (stage[5]) begin
                mac_a_re   <= x0_far_re;
                mac_a_im   <= x0_far_im;
                mac_b_re   <= {l2_far_re[11], l2_far_re};
                mac_b_im   <= -{l2_far_im[11], l2_far_im};
                mac_acc_re <= {{6{q_re[17]}}, q_re, 8'h80};
                mac_acc_im <= {{6{q_im[17]}}, q_im, 8'h80};
            end else if (stage[6]) begin
                mac_a_re   <= x0_next_re;
                mac_a_im   <= x0_next_im;
                mac_b_re   <= {l1_next_re[11], l1_next_re};
                mac_b_im   <= -{l1_next_im[11], l1_next_im};
                mac_acc_re <= mac_re;
                mac_acc_im <= mac_im;
            end
        end
    end

    wire signed [23:0] xq_re_top  = xq_re[31:8];
    wire signed [23:0] xq_im_top  = xq_im[31:8];
    wire               xq_re_over = ~((&xq_re_top[23:15]) | ~(|xq_re_top[23:15]));
    wire               xq_im_over = ~((&xq_im_top[23:15]) | ~(|xq_im_top[23:15]));

    // Step results, one gate per stage
    wire wr_clk;
    wire xq_clk;
    wire x0_clk;

    clock_gate u_wr_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (c1_active & stage[4]),
        .test_en (test_en),
        .gclk    (wr_clk)
    );

    clock_gate u_xq_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (c1_active & stage[7]),
        .test_en (test_en),
        .gclk    (xq_clk)
    );

    clock_gate u_x0_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (pass_start | (c1_active & stage[8])),
        .test_en (test_en),
        .gclk    (x0_clk)
    );

    always @(posedge wr_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_re <= 29'sd0;
            wr_im <= 29'sd0;
        end else if (!pass_start & c1_active & stage[4]) begin
            wr_re <= mac_re[28:0];
            wr_im <= mac_im[28:0];
        end
    end

    always @(posedge xq_clk or negedge rst_n) begin
        if (!rst_n) begin
            xq_re <= 32'sd0;
            xq_im <= 32'sd0;
        end else if (!pass_start & c1_active & stage[7]) begin
            xq_re <= mac_re;
            xq_im <= mac_im;
        end
    end

    always @(posedge x0_clk or negedge rst_n) begin
        if (!rst_n) begin
            x0_next_re <= 16'sd0;
            x0_next_im <= 16'sd0;
            x0_far_re  <= 16'sd0;
            x0_far_im  <= 16'sd0;
        end else if (pass_start) begin
            x0_next_re <= 16'sd0;
            x0_next_im <= 16'sd0;
            x0_far_re  <= 16'sd0;
            x0_far_im  <= 16'sd0;
        end else if (c1_active & stage[8]) begin
            x0_next_re <= xq_re_over ? {xq_re_top[23], {15{~xq_re_top[23]}}} : xq_re_top[15:0];
            x0_next_im <= xq_im_over ? {xq_im_top[23], {15{~xq_im_top[23]}}} : xq_im_top[15:0];
            x0_far_re  <= x0_next_re;
            x0_far_im  <= x0_next_im;
        end
    end

    // ==============================================================
    // Soft stream to the branches
    // ==============================================================

    wire stream_pilot;
    wire stream_negative;

    eq_pilot u_stream_pilot (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (pass_start),
        .step     (stage[9] & c1_active),
        .symbol   (symbol),
        .pilot    (stream_pilot),
        .negative (stream_negative)
    );

    wire [15:0] s0_re = stream_pilot ? (stream_negative ? -PILOT_SOFT : PILOT_SOFT) : map_level(x0_next_re, qam16);
    wire [15:0] s0_im = stream_pilot ? 16'd0 : map_level(x0_next_im, qam16);

    wire soft_load = (stage[9] & c1_active) | (stage[3] & c2_active);
    wire soft_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid <= 1'b0;
        end else begin
            soft_valid <= soft_load;
        end
    end

    clock_gate u_soft_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (soft_load),
        .test_en (test_en),
        .gclk    (soft_clk)
    );

    always @(posedge soft_clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_data <= 32'd0;
        end else if (stage[9] & c1_active) begin
            soft_data <= {s0_re, s0_im};
        end else if (stage[3] & c2_active) begin
            soft_data <= vec_word;
        end
    end

    // ==============================================================
    // Pass end
    // ==============================================================

    wire pipe_empty = (stage == 9'd0) & ~(|line_valid) & ~quot_valid & ~res_valid & ~queue0_valid & ~queue1_valid;
    wire all_done   = (issued == COUNT) & (results == COUNT) & pipe_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_active <= 1'b0;
            c2_active <= 1'b0;
            done      <= 1'b0;
        end else if (pass_start) begin
            c1_active <= (pass == PASS_C1);
            c2_active <= (pass == PASS_C2);
            done      <= 1'b0;
        end else begin
            done <= (c1_active | c2_active) & all_done;
            if (all_done) begin
                c1_active <= 1'b0;
                c2_active <= 1'b0;
            end
        end
    end

    assign out_valid = res_valid & c2_active;

    // Bits below the rounding point
    wire unused_bits = &{1'b0, sum_a0[18], xq_re[7:0], xq_im[7:0], mac_re[31:29], mac_im[31:29]};

endmodule
