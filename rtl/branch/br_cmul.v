// --------------------------------------------------------------
// br_cmul.v    Complex multiply-accumulate lane with norm mode
// --------------------------------------------------------------

module br_cmul (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [15:0]        a_re,
    input  wire [15:0]        a_im,
    input  wire [15:0]        b_re,
    input  wire [15:0]        b_im,

    input  wire               mul_norm,
    input  wire               add_norm,
    input  wire               add_conj,
    input  wire               add_first,

    output reg  signed [33:0] acc_re,
    output reg  signed [33:0] acc_im
);

    // ----------------------------------------------------------
    // Operand registers
    // ----------------------------------------------------------

    reg signed [15:0] a_re_q;
    reg signed [15:0] a_im_q;
    reg signed [15:0] b_re_q;
    reg signed [15:0] b_im_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_re_q <= 16'sd0;
            a_im_q <= 16'sd0;
            b_re_q <= 16'sd0;
            b_im_q <= 16'sd0;
        end else begin
            a_re_q <= a_re;
            a_im_q <= a_im;
            b_re_q <= b_re;
            b_im_q <= b_im;
        end
    end

    // ----------------------------------------------------------
    // Real products
    // ----------------------------------------------------------

    // Norm mode squares a.re, a.im, b.im and b.re
    wire signed [15:0] x1 = a_re_q;
    wire signed [15:0] y1 = mul_norm ? a_re_q : b_re_q;
    wire signed [15:0] x2 = a_im_q;
    wire signed [15:0] y2 = mul_norm ? a_im_q : b_im_q;
    wire signed [15:0] x3 = mul_norm ? b_im_q : a_re_q;
    wire signed [15:0] y3 = b_im_q;
    wire signed [15:0] x4 = mul_norm ? b_re_q : a_im_q;
    wire signed [15:0] y4 = b_re_q;

    reg signed [31:0] p1;
    reg signed [31:0] p2;
    reg signed [31:0] p3;
    reg signed [31:0] p4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1 <= 32'sd0;
            p2 <= 32'sd0;
            p3 <= 32'sd0;
            p4 <= 32'sd0;
        end else begin
            p1 <= x1 * y1;
            p2 <= x2 * y2;
            p3 <= x3 * y3;
            p4 <= x4 * y4;
        end
    end

    // ----------------------------------------------------------
    // Combine and accumulate
    // ----------------------------------------------------------

    wire signed [33:0] e1 = {{2{p1[31]}}, p1};
    wire signed [33:0] e2 = {{2{p2[31]}}, p2};
    wire signed [33:0] e3 = {{2{p3[31]}}, p3};
    wire signed [33:0] e4 = {{2{p4[31]}}, p4};

    // normal: (p1 - p2, p3 + p4), conj: (p1 + p2, p3 - p4)
    wire signed [33:0] real_two = add_norm ? (e3 <<< 1) : (add_first ? 34'sd0 : acc_re);
    wire signed [33:0] real_sum = e1 + ((add_norm | add_conj) ? e2 : -e2) + real_two
                                  + (add_norm ? (e4 <<< 1) : 34'sd0);
    wire signed [33:0] imag_sum = (add_first ? 34'sd0 : acc_im) + e3 + (add_conj ? -e4 : e4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_re <= 34'sd0;
            acc_im <= 34'sd0;
        end else begin
            acc_re <= real_sum;
            acc_im <= add_norm ? 34'sd0 : imag_sum;
        end
    end

endmodule
