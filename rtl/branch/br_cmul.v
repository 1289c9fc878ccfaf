// --------------------------------------------------------------
// br_cmul.v    Complex multiply-accumulate lane with norm mode
// --------------------------------------------------------------

module br_cmul (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_en,

    input  wire               valid,
    input  wire [15:0]        a_re,
    input  wire [15:0]        a_im,
    input  wire [15:0]        b_re,
    input  wire [15:0]        b_im,
    input  wire               norm,
    input  wire               conj,
    input  wire               first,

    output reg  signed [33:0] acc_re,
    output reg  signed [33:0] acc_im
);

    // ----------------------------------------------------------
    // Stage clocks
    // ----------------------------------------------------------

    // A stage is clocked only with the valid bit of its product, and holds
    // where the ungated lane loaded zeros. The held value is never used,
    // because the next stage is closed in the following cycle, and the
    // accumulator holds just as it did when it added zero products.
    reg  operand_valid;
    reg  product_valid;
    wire operand_clk;
    wire product_clk;
    wire sum_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            operand_valid <= valid;
            product_valid <= operand_valid;
        end
    end

    clock_gate u_gate_operand (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (valid),
        .test_en (test_en),
        .gclk    (operand_clk)
    );

    clock_gate u_gate_product (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (operand_valid),
        .test_en (test_en),
        .gclk    (product_clk)
    );

    clock_gate u_gate_sum (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (product_valid),
        .test_en (test_en),
        .gclk    (sum_clk)
    );

    // ----------------------------------------------------------
    // Multiplier input registers
    // ----------------------------------------------------------

    // Norm mode squares a.re, a.im, b.im and b.re. The choice is made ahead
    // of the registers, so that each multiplier has a stage of its own.
    reg signed [15:0] x1;
    reg signed [15:0] y1;
    reg signed [15:0] x2;
    reg signed [15:0] y2;
    reg signed [15:0] x3;
    reg signed [15:0] y3;
    reg signed [15:0] x4;
    reg signed [15:0] y4;
    reg               norm_q;
    reg               conj_q;
    reg               first_q;

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            x1      <= 16'sd0;
            y1      <= 16'sd0;
            x2      <= 16'sd0;
            y2      <= 16'sd0;
            x3      <= 16'sd0;
            y3      <= 16'sd0;
            x4      <= 16'sd0;
            y4      <= 16'sd0;
            norm_q  <= 1'b0;
            conj_q  <= 1'b0;
            first_q <= 1'b0;
        end else begin
            x1      <= a_re;
            y1      <= norm ? a_re : b_re;
            x2      <= a_im;
            y2      <= norm ? a_im : b_im;
            x3      <= norm ? b_im : a_re;
            y3      <= b_im;
            x4      <= norm ? b_re : a_im;
            y4      <= b_re;
            norm_q  <= norm;
            conj_q  <= conj;
            first_q <= first;
        end
    end

    // ----------------------------------------------------------
    // Real products
    // ----------------------------------------------------------

    reg signed [31:0] p1;
    reg signed [31:0] p2;
    reg signed [31:0] p3;
    reg signed [31:0] p4;
    reg               sum_norm;
    reg               sum_conj;
    reg               sum_first;

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            p1        <= 32'sd0;
            p2        <= 32'sd0;
            p3        <= 32'sd0;
            p4        <= 32'sd0;
            sum_norm  <= 1'b0;
            sum_conj  <= 1'b0;
            sum_first <= 1'b0;
        end else begin
            p1        <= x1 * y1;
            p2        <= x2 * y2;
            p3        <= x3 * y3;
            p4        <= x4 * y4;
            sum_norm  <= norm_q;
            sum_conj  <= conj_q;
            sum_first <= first_q;
        end
    end

    // ----------------------------------------------------------
    // Combine and accumulate
    // ----------------------------------------------------------

    wire signed [33:0] e1 = {{2{p1[31]}}, p1};
    wire signed [33:0] e2 = {{2{p2[31]}}, p2};
    wire signed [33:0] e3 = {{2{p3[31]}}, p3};
    wire signed [33:0] e4 = {{2{p4[31]}}, p4};

    // normal: (p1 - p2, p3 + p4), conj: (p1 + p2, p3 - p4),
    // norm: p1 + p2 + 2 (p3 + p4). A subtraction adds the complement and
    // a carry, so that each sum stays one carry-save tree.
    wire               minus_2  = ~(sum_norm | sum_conj);
    wire               minus_4  = sum_conj;
    wire signed [33:0] keep_re  = sum_first ? 34'sd0 : acc_re;
    wire signed [33:0] keep_im  = sum_first ? 34'sd0 : acc_im;
    wire signed [33:0] term_2   = minus_2 ? ~e2 : e2;
    wire signed [33:0] term_3   = sum_norm ? (e3 <<< 1) : keep_re;
    wire signed [33:0] term_4   = sum_norm ? (e4 <<< 1) : 34'sd0;
    wire signed [33:0] term_4i  = minus_4 ? ~e4 : e4;
    wire signed [33:0] real_sum = e1 + term_2 + term_3 + term_4 + {33'd0, minus_2};
    wire signed [33:0] imag_sum = keep_im + e3 + term_4i + {33'd0, minus_4};

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_re <= 34'sd0;
            acc_im <= 34'sd0;
        end else begin
            acc_re <= real_sum;
            acc_im <= sum_norm ? 34'sd0 : imag_sum;
        end
    end

endmodule
