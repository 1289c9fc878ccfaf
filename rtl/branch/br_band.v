// --------------------------------------------------------------
// br_band.v    Frequency interpolation and band window
// --------------------------------------------------------------

module br_band (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_en,

    input  wire         pass_start,
    input  wire         pass_asc,
    input  wire         feed,
    input  wire         boundary,

    output wire         shift,
    output wire         pair_boundary,
    input  wire [13:0]  lead_h_re,
    input  wire [13:0]  lead_h_im,
    input  wire [11:0]  lead_s_re,
    input  wire [11:0]  lead_s_im,
    input  wire [13:0]  trail_h_re,
    input  wire [13:0]  trail_h_im,
    input  wire [11:0]  trail_s_re,
    input  wire [11:0]  trail_s_im,

    input  wire         pilot_rd,
    input  wire [8:0]   pilot_addr,
    output reg          rx_rd_en,
    output reg  [8:0]   rx_rd_addr,
    input  wire [47:0]  rx_rdata,

    output wire [47:0]  win_h_re,
    output wire [47:0]  win_h_im,
    output wire [49:0]  win_b_re,
    output wire [49:0]  win_b_im,
    output wire [35:0]  win_y_re,
    output wire [35:0]  win_y_im,
    output wire [35:0]  hold_y_re,
    output wire [35:0]  hold_y_im,
    output reg  [15:0]  center_h_re,
    output reg  [15:0]  center_h_im,
    output reg  [9:0]   center_b_re,
    output reg  [9:0]   center_b_im
);

    localparam signed [10:0] LAST_CARRIER = 11'sd852;

    // ----------------------------------------------------------
    // Entry sequence
    // ----------------------------------------------------------

    // The entry for carrier j is prepared after a feed and enters the
    // window at the following feed; Y runs one carrier behind it.
    reg signed [10:0] carrier;
    reg [1:0]         offset;

    wire signed [10:0] step       = pass_asc ? 11'sd1 : -11'sd1;
    wire signed [10:0] y_carrier  = carrier - step;
    wire               entry_in   = (carrier >= 11'sd0) & (carrier <= LAST_CARRIER);
    wire               y_in       = (y_carrier >= 11'sd0) & (y_carrier <= LAST_CARRIER);
    wire               new_pair   = pass_asc ? (offset == 2'd0) : (offset == 2'd2);

    wire [1:0] offset_up   = (offset == 2'd2) ? 2'd0 : offset + 2'd1;
    wire [1:0] offset_down = (offset == 2'd0) ? 2'd2 : offset - 2'd1;

    assign shift         = feed & entry_in & new_pair;
    assign pair_boundary = boundary & new_pair;

    // Window clock
    // The window, its entry sequence and the hold copies load only at a
    // pass start or a cadence boundary, where every feed falls. Each
    // interpolation stage loads in its own cycle after a feed.
    wire window_clk;
    wire sum_clk;
    wire next_re_clk;
    wire next_im_clk;

    clock_gate u_gate_window (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (pass_start | boundary),
        .test_en (test_en),
        .gclk    (window_clk)
    );

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier <= 11'sd0;
            offset  <= 2'd0;
        end else if (pass_start) begin
            carrier <= pass_asc ? 11'sd0 : LAST_CARRIER;
            offset  <= 2'd0;
        end else if (feed) begin
            carrier <= carrier + step;
            offset  <= pass_asc ? offset_up : offset_down;
        end
    end

    reg [2:0] stage;
    reg       stage_in;
    reg [1:0] stage_offset;
    reg       stage_y_in;
    reg       stage_y_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 3'd0;
        end else begin
            stage <= {stage[1:0], feed};
        end
    end

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_in     <= 1'b0;
            stage_offset <= 2'd0;
            stage_y_in   <= 1'b0;
            stage_y_half <= 1'b0;
        end else if (feed) begin
            stage_in     <= entry_in;
            stage_offset <= offset;
            stage_y_in   <= y_in;
            stage_y_half <= y_carrier[0];
        end
    end

    // Interpolation stage clocks
    clock_gate u_gate_sum (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (stage[0]),
        .test_en (test_en),
        .gclk    (sum_clk)
    );

    clock_gate u_gate_next_re (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (pass_start | stage[1]),
        .test_en (test_en),
        .gclk    (next_re_clk)
    );

    clock_gate u_gate_next_im (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (pass_start | stage[2]),
        .test_en (test_en),
        .gclk    (next_im_clk)
    );

    // ----------------------------------------------------------
    // Receive buffer reads
    // ----------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_rd_en   <= 1'b0;
            rx_rd_addr <= 9'd0;
        end else begin
            rx_rd_en <= (feed & y_in) | pilot_rd;
            if (feed) begin
                rx_rd_addr <= y_carrier[9:1];
            end else if (pilot_rd) begin
                rx_rd_addr <= pilot_addr;
            end
        end
    end

    reg [11:0] next_y_re;
    reg [11:0] next_y_im;

    wire [23:0] y_word = stage_y_half ? rx_rdata[47:24] : rx_rdata[23:0];

    always @(posedge next_im_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_y_re <= 12'd0;
            next_y_im <= 12'd0;
        end else if (pass_start) begin
            next_y_re <= 12'd0;
            next_y_im <= 12'd0;
        end else if (stage[2]) begin
            next_y_re <= stage_y_in ? y_word[23:12] : 12'd0;
            next_y_im <= stage_y_in ? y_word[11:0] : 12'd0;
        end
    end

    // ----------------------------------------------------------
    // Interpolation weights, (3-d) lo + d hi = x + 2y
    // ----------------------------------------------------------

    wire [13:0] lo_h_re = pass_asc ? trail_h_re : lead_h_re;
    wire [13:0] lo_h_im = pass_asc ? trail_h_im : lead_h_im;
    wire [11:0] lo_s_re = pass_asc ? trail_s_re : lead_s_re;
    wire [11:0] lo_s_im = pass_asc ? trail_s_im : lead_s_im;
    wire [13:0] hi_h_re = pass_asc ? lead_h_re : trail_h_re;
    wire [13:0] hi_h_im = pass_asc ? lead_h_im : trail_h_im;
    wire [11:0] hi_s_re = pass_asc ? lead_s_re : trail_s_re;
    wire [11:0] hi_s_im = pass_asc ? lead_s_im : trail_s_im;

    function [15:0] weigh;
        input [13:0] lo;
        input [13:0] hi;
        input [1:0]  d;
        reg   [13:0] x;
        reg   [13:0] y;
        begin
            x = (d == 2'd1) ? hi : lo;
            y = (d == 2'd2) ? hi : lo;
            weigh = $signed({{2{x[13]}}, x}) + $signed({y[13], y, 1'b0});
        end
    endfunction

    wire [15:0] weighed_h_re = weigh(lo_h_re, hi_h_re, stage_offset);
    wire [15:0] weighed_h_im = weigh(lo_h_im, hi_h_im, stage_offset);
    wire [15:0] weighed_s_re = weigh({{2{lo_s_re[11]}}, lo_s_re}, {{2{hi_s_re[11]}}, hi_s_re}, stage_offset);
    wire [15:0] weighed_s_im = weigh({{2{lo_s_im[11]}}, lo_s_im}, {{2{hi_s_im[11]}}, hi_s_im}, stage_offset);

    reg  [15:0] sum_h_re;
    reg  [15:0] sum_h_im;
    reg  [15:0] sum_s_re;
    reg  [15:0] sum_s_im;

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_h_re <= 16'd0;
            sum_h_im <= 16'd0;
            sum_s_re <= 16'd0;
            sum_s_im <= 16'd0;
        end else if (stage[0]) begin
            sum_h_re <= weighed_h_re;
            sum_h_im <= weighed_h_im;
            sum_s_re <= weighed_s_re;
            sum_s_im <= weighed_s_im;
        end
    end

    // ----------------------------------------------------------
    // Scale by 2731/2048 (H) and 2731/65536 (B), re then im
    // ----------------------------------------------------------

    // One sum of shifted copies, so that synthesis builds a single
    // carry-save tree instead of a chain of adders
    function [27:0] scale_2731;
        input [15:0] v;
        input [27:0] round;
        reg signed [27:0] w;
        begin
            w = $signed({{12{v[15]}}, v});
            scale_2731 = (w <<< 11) + (w <<< 9) + (w <<< 7) + (w <<< 5) + (w <<< 3) + (w <<< 1) + w + round;
        end
    endfunction

    wire [15:0] scale_h_in  = stage[1] ? sum_h_re : sum_h_im;
    wire [15:0] scale_s_in  = stage[1] ? sum_s_re : sum_s_im;

    // Rounding drops the low bits, and the high bits are sign copies
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] scale_h_raw = scale_2731(scale_h_in, 28'd1024);
    wire [27:0] scale_s_raw = scale_2731(scale_s_in, 28'd32768);
    /* verilator lint_on UNUSEDSIGNAL */

    wire [15:0] scale_h     = stage_in ? scale_h_raw[26:11] : 16'd0;
    wire [9:0]  scale_b     = stage_in ? scale_s_raw[25:16] : 10'd0;

    reg [15:0] next_h_re;
    reg [15:0] next_h_im;
    reg [9:0]  next_b_re;
    reg [9:0]  next_b_im;

    always @(posedge next_re_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_h_re <= 16'd0;
            next_b_re <= 10'd0;
        end else if (pass_start) begin
            next_h_re <= 16'd0;
            next_b_re <= 10'd0;
        end else if (stage[1]) begin
            next_h_re <= scale_h;
            next_b_re <= scale_b;
        end
    end

    always @(posedge next_im_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_h_im <= 16'd0;
            next_b_im <= 10'd0;
        end else if (pass_start) begin
            next_h_im <= 16'd0;
            next_b_im <= 10'd0;
        end else if (stage[2]) begin
            next_h_im <= scale_h;
            next_b_im <= scale_b;
        end
    end

    // ----------------------------------------------------------
    // Five-column window, position i holds carrier k+i-2. H is read at
    // positions 1 to 3 only.
    // ----------------------------------------------------------

    reg [15:0] h_re [0:4];
    reg [15:0] h_im [0:4];
    reg [9:0]  b_re [0:4];
    reg [9:0]  b_im [0:4];
    reg [11:0] y_re [0:2];
    reg [11:0] y_im [0:2];
    reg [11:0] y_hold_re [0:2];
    reg [11:0] y_hold_im [0:2];

    integer i;
    integer j;
    integer n;

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 5; i = i + 1) begin
                h_re[i] <= 16'd0;
                h_im[i] <= 16'd0;
                b_re[i] <= 10'd0;
                b_im[i] <= 10'd0;
            end
        end else if (pass_start) begin
            for (i = 0; i < 5; i = i + 1) begin
                h_re[i] <= 16'd0;
                h_im[i] <= 16'd0;
                b_re[i] <= 10'd0;
                b_im[i] <= 10'd0;
            end
        end else if (feed) begin
            if (pass_asc) begin
                for (i = 0; i < 4; i = i + 1) begin
                    h_re[i] <= h_re[i + 1];
                    h_im[i] <= h_im[i + 1];
                    b_re[i] <= b_re[i + 1];
                    b_im[i] <= b_im[i + 1];
                end
                h_re[4] <= next_h_re;
                h_im[4] <= next_h_im;
                b_re[4] <= next_b_re;
                b_im[4] <= next_b_im;
            end else begin
                for (i = 1; i < 5; i = i + 1) begin
                    h_re[i] <= h_re[i - 1];
                    h_im[i] <= h_im[i - 1];
                    b_re[i] <= b_re[i - 1];
                    b_im[i] <= b_im[i - 1];
                end
                h_re[0] <= next_h_re;
                h_im[0] <= next_h_im;
                b_re[0] <= next_b_re;
                b_im[0] <= next_b_im;
            end
        end
    end

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (j = 0; j < 3; j = j + 1) begin
                y_re[j] <= 12'd0;
                y_im[j] <= 12'd0;
            end
        end else if (pass_start) begin
            for (j = 0; j < 3; j = j + 1) begin
                y_re[j] <= 12'd0;
                y_im[j] <= 12'd0;
            end
        end else if (feed) begin
            if (pass_asc) begin
                y_re[0] <= y_re[1];
                y_im[0] <= y_im[1];
                y_re[1] <= y_re[2];
                y_im[1] <= y_im[2];
                y_re[2] <= next_y_re;
                y_im[2] <= next_y_im;
            end else begin
                y_re[2] <= y_re[1];
                y_im[2] <= y_im[1];
                y_re[1] <= y_re[0];
                y_im[1] <= y_im[0];
                y_re[0] <= next_y_re;
                y_im[0] <= next_y_im;
            end
        end
    end

    // ----------------------------------------------------------
    // Copies of the finished cadence for late readers
    // ----------------------------------------------------------

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            center_h_re <= 16'd0;
            center_h_im <= 16'd0;
            center_b_re <= 10'd0;
            center_b_im <= 10'd0;
            for (n = 0; n < 3; n = n + 1) begin
                y_hold_re[n] <= 12'd0;
                y_hold_im[n] <= 12'd0;
            end
        end else if (boundary) begin
            center_h_re <= h_re[2];
            center_h_im <= h_im[2];
            center_b_re <= b_re[2];
            center_b_im <= b_im[2];
            for (n = 0; n < 3; n = n + 1) begin
                y_hold_re[n] <= y_re[n];
                y_hold_im[n] <= y_im[n];
            end
        end
    end

    genvar g;

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_win_h
            assign win_h_re[16*g +: 16] = h_re[g + 1];
            assign win_h_im[16*g +: 16] = h_im[g + 1];
        end
        for (g = 0; g < 5; g = g + 1) begin : g_win_b
            assign win_b_re[10*g +: 10] = b_re[g];
            assign win_b_im[10*g +: 10] = b_im[g];
        end
        for (g = 0; g < 3; g = g + 1) begin : g_y
            assign win_y_re[12*g +: 12]  = y_re[g];
            assign win_y_im[12*g +: 12]  = y_im[g];
            assign hold_y_re[12*g +: 12] = y_hold_re[g];
            assign hold_y_im[12*g +: 12] = y_hold_im[g];
        end
    endgenerate

endmodule
