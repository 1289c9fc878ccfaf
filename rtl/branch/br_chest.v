// --------------------------------------------------------------
// br_chest.v    Pilot channel and slope estimation
// --------------------------------------------------------------

module br_chest (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,

    input  wire        pass_start,
    input  wire        pass_s,
    input  wire        pass_asc,
    input  wire [1:0]  symbol,
    input  wire [7:0]  period,
    input  wire        shift,
    input  wire        pair_boundary,
    output reg         primed,

    output wire        pilot_rd,
    output wire [8:0]  pilot_addr,
    input  wire [47:0] rx_rdata,

    output reg         mem_en,
    output reg         mem_we,
    output reg  [8:0]  mem_addr,
    output reg  [47:0] chan_wdata,
    output reg  [47:0] slope_wdata,
    input  wire [47:0] chan_rdata,
    input  wire [47:0] slope_rdata,

    output reg  [13:0] lead_h_re,
    output reg  [13:0] lead_h_im,
    output reg  [11:0] lead_s_re,
    output reg  [11:0] lead_s_im,
    output reg  [13:0] trail_h_re,
    output reg  [13:0] trail_h_im,
    output reg  [11:0] trail_s_re,
    output reg  [11:0] trail_s_im,

    output wire        warm
);

    localparam signed [9:0] LAST_POINT = 10'sd284;

    // ----------------------------------------------------------
    // Per-phase history flags
    // ----------------------------------------------------------

    reg [3:0] chan_valid;
    reg [3:0] slope_valid;
    reg [7:0] prev_period;
    reg       slope_update;
    wire      flag_clk;

    // Symbol periods since each phase was updated, held at 7 from 7 on.
    // Each new symbol adds its step from the one before, so a phase's age
    // never wraps, however long it was last updated. The period count
    // steps by at most eight from one admitted symbol to the next, so its
    // 8-bit difference is the step.
    reg [2:0] age0;
    reg [2:0] age1;
    reg [2:0] age2;
    reg [2:0] age3;

    function [2:0] age_add;
        input [2:0] age_in;
        input [2:0] step_in;
        reg   [3:0] sum;
        begin
            sum     = {1'b0, age_in} + {1'b0, step_in};
            age_add = sum[3] ? 3'd7 : sum[2:0];
        end
    endfunction

    wire [7:0] step_full = period - prev_period;
    wire [2:0] step      = (step_full > 8'd7) ? 3'd7 : step_full[2:0];

    reg  [2:0] age_sel;

    always @(*) begin
        case (symbol)
            2'd0:    age_sel = age0;
            2'd1:    age_sel = age1;
            2'd2:    age_sel = age2;
            default: age_sel = age3;
        endcase
    end

    wire [2:0] gap_now    = age_add(age_sel, step);
    wire       take_slope = chan_valid[symbol] & (gap_now == 3'd4);
    wire       flag_write = pass_start & pass_s;

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_valid   <= 4'd0;
            slope_valid  <= 4'd0;
            prev_period  <= 8'd0;
            age0         <= 3'd0;
            age1         <= 3'd0;
            age2         <= 3'd0;
            age3         <= 3'd0;
            slope_update <= 1'b0;
        end else if (flag_write) begin
            chan_valid[symbol]  <= 1'b1;
            slope_valid[symbol] <= take_slope;
            slope_update        <= take_slope;
            prev_period         <= period;
            age0                <= (symbol == 2'd0) ? 3'd0 : age_add(age0, step);
            age1                <= (symbol == 2'd1) ? 3'd0 : age_add(age1, step);
            age2                <= (symbol == 2'd2) ? 3'd0 : age_add(age2, step);
            age3                <= (symbol == 2'd3) ? 3'd0 : age_add(age3, step);
        end
    end

    // Flag clock
    clock_gate u_gate_flags (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (flag_write),
        .test_en (test_en),
        .gclk    (flag_clk)
    );

    assign warm = &slope_valid;

    // ----------------------------------------------------------
    // Grid point fetch sequence
    // ----------------------------------------------------------

    // Priming fetches two points, then the band requests one per shift.
    // Descending passes start from the zero point beyond the band edge,
    // which the cleared point queue already holds. Without a pilot update
    // the memory data is used as soon as it arrives.
    reg [1:0]        prime_left;
    reg [5:0]        stage;
    reg signed [9:0] point_next;
    reg signed [9:0] point;
    reg              point_in;
    reg              point_update;
    reg              point_sign;
    reg              point_valid;
    reg              point_slope;
    reg  [2:0]       age;

    wire ahead_load  = pass_s ? stage[4] : stage[2];
    wire fetch_done  = pass_s ? stage[5] : stage[3];
    wire prime_shift = (prime_left == 2'd2) & fetch_done;
    wire fetch_go    = (pass_start | prime_shift | shift);

    // Point clocks
    // A shift needs a cadence boundary at a new carrier pair, so the fetch
    // gate opens there without waiting for the band's decode.
    wire fetch_clk;
    wire ahead_clk;
    wire word_clk;

    clock_gate u_gate_fetch (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (pass_start | prime_shift | pair_boundary),
        .test_en (test_en),
        .gclk    (fetch_clk)
    );

    clock_gate u_gate_ahead (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (ahead_load),
        .test_en (test_en),
        .gclk    (ahead_clk)
    );

    clock_gate u_gate_words (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (stage[3] | stage[4]),
        .test_en (test_en),
        .gclk    (word_clk)
    );

    wire signed [9:0] point_step = pass_asc ? 10'sd1 : -10'sd1;
    wire signed [9:0] point_go   = pass_start ? (pass_asc ? 10'sd0 : LAST_POINT) : point_next;
    wire              go_in      = (point_go >= 10'sd0) & (point_go <= LAST_POINT);

    // Phase data of the point, taken in the second cycle of its fetch,
    // when the flags and ages of a new pass have settled
    reg  [2:0] age_point;

    always @(*) begin
        case (point[1:0])
            2'd0:    age_point = age0;
            2'd1:    age_point = age1;
            2'd2:    age_point = age2;
            default: age_point = age3;
        endcase
    end

    wire pilot_bit;

    br_prbs u_prbs (
        .clk     (fetch_clk),
        .rst_n   (rst_n),
        .restart (pass_start),
        .step    (fetch_go),
        .bit_out (pilot_bit)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prime_left <= 2'd0;
            primed     <= 1'b0;
        end else if (pass_start) begin
            prime_left <= 2'd2;
            primed     <= 1'b0;
        end else if (fetch_done & (prime_left != 2'd0)) begin
            prime_left <= prime_left - 2'd1;
            primed     <= (prime_left == 2'd1);
        end
    end

    always @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            point_next   <= 10'sd0;
            point        <= 10'sd0;
            point_in     <= 1'b0;
            point_update <= 1'b0;
            point_sign   <= 1'b0;
        end else if (fetch_go) begin
            point        <= point_go;
            point_next   <= point_go + point_step;
            point_in     <= go_in;
            point_update <= pass_s & go_in & (point_go[1:0] == symbol);
            point_sign   <= pilot_bit;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage        <= 6'd0;
            point_valid  <= 1'b0;
            point_slope  <= 1'b0;
            age          <= 3'd0;
        end else begin
            stage <= {stage[4:0], fetch_go};
            if (stage[1]) begin
                point_valid  <= chan_valid[point[1:0]];
                point_slope  <= slope_valid[point[1:0]];
                age          <= age_point;
            end
        end
    end

    // Pilot carrier 3m, read in the cycle after the fetch starts
    wire [9:0] pilot_carrier = point + {point[8:0], 1'b0};

    assign pilot_rd   = stage[0] & point_update;
    assign pilot_addr = pilot_carrier[9:1];

    reg pilot_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_half <= 1'b0;
        end else if (stage[0]) begin
            pilot_half <= pilot_carrier[0];
        end
    end

    // ----------------------------------------------------------
    // Pilot estimate, Hp = -+3/4 Y
    // ----------------------------------------------------------

    wire [23:0] pilot_word = pilot_half ? rx_rdata[47:24] : rx_rdata[23:0];

    function [11:0] pilot_scale;
        input [11:0] y;
        input        negate;
        reg signed [13:0] triple;
        reg signed [13:0] rounded;
        reg signed [11:0] limited;
        begin
            triple  = $signed({{2{y[11]}}, y}) + $signed({y[11], y, 1'b0});
            rounded = (triple + 14'sd2) >>> 2;
            if (rounded > 14'sd2047) begin
                limited = 12'sd2047;
            end else if (rounded < -14'sd2048) begin
                limited = -12'sd2048;
            end else begin
                limited = rounded[11:0];
            end
            pilot_scale = negate ? -limited : limited;
        end
    endfunction

    wire [11:0] scaled_re = pilot_scale(pilot_word[23:12], point_sign);
    wire [11:0] scaled_im = pilot_scale(pilot_word[11:0], point_sign);

    reg  [11:0] pilot_re;
    reg  [11:0] pilot_im;

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_re <= 12'd0;
            pilot_im <= 12'd0;
        end else if (stage[3]) begin
            pilot_re <= scaled_re;
            pilot_im <= scaled_im;
        end
    end

    // ----------------------------------------------------------
    // Memory requests
    // ----------------------------------------------------------

    wire [23:0] chan_half  = point[0] ? chan_rdata[47:24] : chan_rdata[23:0];
    wire [23:0] slope_half = point[0] ? slope_rdata[47:24] : slope_rdata[23:0];

    function [11:0] sat_diff;
        input [11:0] a;
        input [11:0] b;
        reg signed [12:0] diff;
        begin
            diff = $signed({a[11], a}) - $signed({b[11], b});
            if (diff > 13'sd2047) begin
                sat_diff = 12'sd2047;
            end else if (diff < -13'sd2048) begin
                sat_diff = -12'sd2048;
            end else begin
                sat_diff = diff[11:0];
            end
        end
    endfunction

    wire [11:0] new_s_re = slope_update ? sat_diff(pilot_re, chan_half[23:12]) : 12'd0;
    wire [11:0] new_s_im = slope_update ? sat_diff(pilot_im, chan_half[11:0]) : 12'd0;
    wire [23:0] new_h    = {pilot_re, pilot_im};
    wire [23:0] new_s    = {new_s_re, new_s_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en <= 1'b0;
            mem_we <= 1'b0;
        end else begin
            mem_en <= (fetch_go & go_in) | (stage[4] & point_update);
            mem_we <= stage[4] & point_update;
        end
    end

    always @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_addr <= 9'd0;
        end else if (fetch_go) begin
            mem_addr <= point_go[9:1];
        end
    end

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_wdata  <= 48'd0;
            slope_wdata <= 48'd0;
        end else if (stage[4]) begin
            if (point[0]) begin
                chan_wdata  <= {new_h, chan_rdata[23:0]};
                slope_wdata <= {new_s, slope_rdata[23:0]};
            end else begin
                chan_wdata  <= {chan_rdata[47:24], new_h};
                slope_wdata <= {slope_rdata[47:24], new_s};
            end
        end
    end

    // ----------------------------------------------------------
    // Current-symbol values at the grid point
    // ----------------------------------------------------------

    wire       use_h = point_in & point_valid;
    wire       use_s = use_h & point_slope;

    // An updated point has age 0, so its values are the new H and S as
    // they are; only stored points are extrapolated.
    wire [11:0] h_re = chan_half[23:12];
    wire [11:0] h_im = chan_half[11:0];
    wire [11:0] s_re = use_s ? slope_half[23:12] : 12'd0;
    wire [11:0] s_im = use_s ? slope_half[11:0] : 12'd0;

    // h + rnd(age s, 2) = (4h + age s + 2) >> 2, one sum before the shift
    function [13:0] extrapolate;
        input [11:0] h;
        input [11:0] s;
        input [2:0]  age_in;
        reg signed [16:0] h4;
        reg signed [16:0] s1;
        reg signed [16:0] s2;
        reg signed [16:0] s4;
        /* verilator lint_off UNUSEDSIGNAL */
        reg signed [16:0] sum;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            h4  = $signed({{3{h[11]}}, h, 2'b00});
            s1  = age_in[0] ? $signed({{5{s[11]}}, s}) : 17'sd0;
            s2  = age_in[1] ? $signed({{4{s[11]}}, s, 1'b0}) : 17'sd0;
            s4  = age_in[2] ? $signed({{3{s[11]}}, s, 2'b00}) : 17'sd0;
            sum = (h4 + s1 + s2 + s4 + 17'sd2) >>> 2;
            extrapolate = sum[13:0];
        end
    endfunction

    wire [13:0] drift_h_re = extrapolate(h_re, s_re, age);
    wire [13:0] drift_h_im = extrapolate(h_im, s_im, age);

    wire [13:0] grid_h_re = point_update ? {{2{pilot_re[11]}}, pilot_re} : (use_h ? drift_h_re : 14'd0);
    wire [13:0] grid_h_im = point_update ? {{2{pilot_im[11]}}, pilot_im} : (use_h ? drift_h_im : 14'd0);
    wire [11:0] grid_s_re = point_update ? new_s_re : s_re;
    wire [11:0] grid_s_im = point_update ? new_s_im : s_im;

    // ----------------------------------------------------------
    // Point queue: ahead, lead and trail
    // ----------------------------------------------------------

    reg [13:0] ahead_h_re;
    reg [13:0] ahead_h_im;
    reg [11:0] ahead_s_re;
    reg [11:0] ahead_s_im;

    always @(posedge ahead_clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_h_re <= 14'd0;
            ahead_h_im <= 14'd0;
            ahead_s_re <= 12'd0;
            ahead_s_im <= 12'd0;
        end else if (ahead_load) begin
            ahead_h_re <= grid_h_re;
            ahead_h_im <= grid_h_im;
            ahead_s_re <= grid_s_re;
            ahead_s_im <= grid_s_im;
        end
    end

    always @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            trail_h_re <= 14'd0;
            trail_h_im <= 14'd0;
            trail_s_re <= 12'd0;
            trail_s_im <= 12'd0;
            lead_h_re  <= 14'd0;
            lead_h_im  <= 14'd0;
            lead_s_re  <= 12'd0;
            lead_s_im  <= 12'd0;
        end else if (pass_start) begin
            trail_h_re <= 14'd0;
            trail_h_im <= 14'd0;
            trail_s_re <= 12'd0;
            trail_s_im <= 12'd0;
            lead_h_re  <= 14'd0;
            lead_h_im  <= 14'd0;
            lead_s_re  <= 12'd0;
            lead_s_im  <= 12'd0;
        end else if (prime_shift | shift) begin
            trail_h_re <= lead_h_re;
            trail_h_im <= lead_h_im;
            trail_s_re <= lead_s_re;
            trail_s_im <= lead_s_im;
            lead_h_re  <= ahead_h_re;
            lead_h_im  <= ahead_h_im;
            lead_s_re  <= ahead_s_re;
            lead_s_im  <= ahead_s_im;
        end
    end

endmodule
