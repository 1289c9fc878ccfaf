// --------------------------------------------------------------
// eq_recip.v    Pivot reciprocal, seed table and Newton step
// --------------------------------------------------------------

module eq_recip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,
    input  wire        clear,
    input  wire [3:0]  load,
    input  wire [17:0] divisor,
    output wire [4:0]  norm_exp,
    output wire [4:0]  recip_exp,
    output wire [15:0] recip_mant
);

    // Leading one position
    function [4:0] lead_one;
        input [17:0] value;
        integer i;
        begin
            lead_one = 5'd0;
            for (i = 0; i < 18; i = i + 1) begin
                if (value[i]) begin
                    lead_one = i[4:0];
                end
            end
        end
    endfunction

    // Seed table, nearest integer to 2^23 / (129 + 2i)
    function [15:0] seed_value;
        input [5:0] index;
        begin
            case (index)
            6'd0 : seed_value = 16'd65028;
            6'd1 : seed_value = 16'd64035;
            6'd2 : seed_value = 16'd63072;
            6'd3 : seed_value = 16'd62138;
            6'd4 : seed_value = 16'd61231;
            6'd5 : seed_value = 16'd60350;
            6'd6 : seed_value = 16'd59494;
            6'd7 : seed_value = 16'd58662;
            6'd8 : seed_value = 16'd57852;
            6'd9 : seed_value = 16'd57065;
            6'd10: seed_value = 16'd56299;
            6'd11: seed_value = 16'd55554;
            6'd12: seed_value = 16'd54828;
            6'd13: seed_value = 16'd54120;
            6'd14: seed_value = 16'd53431;
            6'd15: seed_value = 16'd52759;
            6'd16: seed_value = 16'd52103;
            6'd17: seed_value = 16'd51464;
            6'd18: seed_value = 16'd50840;
            6'd19: seed_value = 16'd50231;
            6'd20: seed_value = 16'd49637;
            6'd21: seed_value = 16'd49056;
            6'd22: seed_value = 16'd48489;
            6'd23: seed_value = 16'd47935;
            6'd24: seed_value = 16'd47393;
            6'd25: seed_value = 16'd46864;
            6'd26: seed_value = 16'd46346;
            6'd27: seed_value = 16'd45839;
            6'd28: seed_value = 16'd45344;
            6'd29: seed_value = 16'd44859;
            6'd30: seed_value = 16'd44384;
            6'd31: seed_value = 16'd43919;
            6'd32: seed_value = 16'd43464;
            6'd33: seed_value = 16'd43019;
            6'd34: seed_value = 16'd42582;
            6'd35: seed_value = 16'd42154;
            6'd36: seed_value = 16'd41734;
            6'd37: seed_value = 16'd41323;
            6'd38: seed_value = 16'd40920;
            6'd39: seed_value = 16'd40525;
            6'd40: seed_value = 16'd40137;
            6'd41: seed_value = 16'd39756;
            6'd42: seed_value = 16'd39383;
            6'd43: seed_value = 16'd39017;
            6'd44: seed_value = 16'd38657;
            6'd45: seed_value = 16'd38304;
            6'd46: seed_value = 16'd37958;
            6'd47: seed_value = 16'd37617;
            6'd48: seed_value = 16'd37283;
            6'd49: seed_value = 16'd36954;
            6'd50: seed_value = 16'd36631;
            6'd51: seed_value = 16'd36314;
            6'd52: seed_value = 16'd36003;
            6'd53: seed_value = 16'd35696;
            6'd54: seed_value = 16'd35395;
            6'd55: seed_value = 16'd35099;
            6'd56: seed_value = 16'd34808;
            6'd57: seed_value = 16'd34521;
            6'd58: seed_value = 16'd34239;
            6'd59: seed_value = 16'd33962;
            6'd60: seed_value = 16'd33689;
            6'd61: seed_value = 16'd33421;
            6'd62: seed_value = 16'd33157;
            6'd63: seed_value = 16'd32897;
            default: seed_value = 16'd0;
            endcase
        end
    endfunction

    reg  [4:0]  norm_e;
    reg  [15:0] norm_m;
    reg  [4:0]  seed_e;
    reg  [15:0] seed_m;
    reg  [15:0] seed_y;
    reg  [4:0]  newton_e;
    reg  [15:0] newton_y;
    reg  [15:0] newton_f;
    reg  [4:0]  out_e;
    reg  [15:0] out_y;

    // Stage clocks, one gate per stage
    wire [3:0] stage_clk;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_stage
            clock_gate u_stage_gate (
                .clk     (clk),
                .rst_n   (rst_n),
                .en      (clear | load[k]),
                .test_en (test_en),
                .gclk    (stage_clk[k])
            );
        end
    endgenerate

    // Normalize
    wire [4:0]  lead       = lead_one(divisor);
    wire [4:0]  lead_zeros = 5'd17 - lead;
    wire [17:0] shifted    = divisor << lead_zeros;

    always @(posedge stage_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            norm_e <= 5'd0;
            norm_m <= 16'd0;
        end else if (clear) begin
            norm_e <= 5'd0;
            norm_m <= 16'd0;
        end else if (load[0]) begin
            norm_e <= lead;
            norm_m <= shifted[17:2];
        end
    end

    // Seed lookup
    always @(posedge stage_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            seed_e <= 5'd0;
            seed_m <= 16'd0;
            seed_y <= 16'd0;
        end else if (clear) begin
            seed_e <= 5'd0;
            seed_m <= 16'd0;
            seed_y <= 16'd0;
        end else if (load[1]) begin
            seed_e <= norm_e;
            seed_m <= norm_m;
            seed_y <= seed_value(norm_m[14:9]);
        end
    end

    // First Newton product
    // The error 2^31 - 1 - m*y0 is the bitwise inverse of the product
    // bits because the product stays within 2^24 of 2^31, so no adder
    // is needed here.
    wire [31:0] check_prod = seed_m * seed_y;

    always @(posedge stage_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            newton_e <= 5'd0;
            newton_y <= 16'd0;
            newton_f <= 16'd0;
        end else if (clear) begin
            newton_e <= 5'd0;
            newton_y <= 16'd0;
            newton_f <= 16'd0;
        end else if (load[2]) begin
            newton_e <= seed_e;
            newton_y <= seed_y;
            newton_f <= ~check_prod[24:9];
        end
    end

    // Second Newton product
    wire signed [16:0] seed_signed = {1'b0, newton_y};
    wire signed [15:0] error_term  = newton_f;
    wire signed [32:0] step_prod   = seed_signed * error_term;
    wire signed [39:0] step_base   = {2'b00, newton_y, 22'd2097152};
    wire signed [39:0] step_sum    = step_base + {{7{step_prod[32]}}, step_prod};

    always @(posedge stage_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            out_e <= 5'd0;
            out_y <= 16'd0;
        end else if (clear) begin
            out_e <= 5'd0;
            out_y <= 16'd0;
        end else if (load[3]) begin
            out_e <= newton_e;
            out_y <= step_sum[37:22];
        end
    end

    // Product bits outside the fields above are known or not needed
    wire unused_bits = &{1'b0, shifted[1:0], check_prod[31:25], check_prod[8:0], step_sum[39:38], step_sum[21:0]};

    assign norm_exp   = norm_e;
    assign recip_exp  = out_e;
    assign recip_mant = out_y;

endmodule
