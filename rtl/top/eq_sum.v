// --------------------------------------------------------------
// eq_sum.v    Four-branch Gram sum and noise term
// --------------------------------------------------------------

module eq_sum (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_en,
    input  wire [3:0]         gram_valid,
    input  wire [111:0]       gram_data0,
    input  wire [111:0]       gram_data1,
    input  wire [111:0]       gram_data2,
    input  wire [111:0]       gram_data3,
    input  wire [15:0]        noise,
    output wire               beat_early,
    output reg                sum_valid,
    output reg  signed [18:0] sum_a0,
    output reg  signed [17:0] sum_a1_re,
    output reg  signed [17:0] sum_a1_im,
    output reg  signed [17:0] sum_a2_re,
    output reg  signed [17:0] sum_a2_im,
    output reg  signed [17:0] sum_zt_re,
    output reg  signed [17:0] sum_zt_im
);

    // The branches run in lockstep, so one beat carries all four.
    assign beat_early = &gram_valid;

    // Field sum, sign-extended to 18 bits
    function [17:0] field_sum;
        input [15:0] f0;
        input [15:0] f1;
        input [15:0] f2;
        input [15:0] f3;
        begin
            field_sum = {{2{f0[15]}}, f0} + {{2{f1[15]}}, f1} + {{2{f2[15]}}, f2} + {{2{f3[15]}}, f3};
        end
    endfunction

    wire [17:0] g0_sum = field_sum(gram_data0[111:96], gram_data1[111:96], gram_data2[111:96], gram_data3[111:96]);
    wire [18:0] a0_sum = {g0_sum[17], g0_sum} + {3'b000, noise};

    // Sum registers, clocked only on a beat
    wire sum_clk;

    clock_gate u_sum_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (beat_early),
        .test_en (test_en),
        .gclk    (sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_a0    <= 19'sd0;
            sum_a1_re <= 18'sd0;
            sum_a1_im <= 18'sd0;
            sum_a2_re <= 18'sd0;
            sum_a2_im <= 18'sd0;
            sum_zt_re <= 18'sd0;
            sum_zt_im <= 18'sd0;
        end else begin
            sum_a0    <= a0_sum;
            sum_a1_re <= field_sum(gram_data0[95:80], gram_data1[95:80], gram_data2[95:80], gram_data3[95:80]);
            sum_a1_im <= field_sum(gram_data0[79:64], gram_data1[79:64], gram_data2[79:64], gram_data3[79:64]);
            sum_a2_re <= field_sum(gram_data0[63:48], gram_data1[63:48], gram_data2[63:48], gram_data3[63:48]);
            sum_a2_im <= field_sum(gram_data0[47:32], gram_data1[47:32], gram_data2[47:32], gram_data3[47:32]);
            sum_zt_re <= field_sum(gram_data0[31:16], gram_data1[31:16], gram_data2[31:16], gram_data3[31:16]);
            sum_zt_im <= field_sum(gram_data0[15:0], gram_data1[15:0], gram_data2[15:0], gram_data3[15:0]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= beat_early;
        end
    end

endmodule
