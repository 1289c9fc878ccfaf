// --------------------------------------------------------------
// eq_out.v    Output FIFO, reliability and demapper stream
// --------------------------------------------------------------

module eq_out (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_en,
    input  wire               qam16,
    input  wire               output_enable,
    input  wire [1:0]         symbol,
    input  wire               res_valid,
    input  wire signed [15:0] res_re,
    input  wire signed [15:0] res_im,
    input  wire [17:0]        res_den,
    input  wire [9:0]         res_carrier,
    input  wire               res_last,
    input  wire               issue,
    input  wire [1:0]         issue_need,
    output wire [4:0]         credit,
    output reg                dm_valid,
    input  wire               dm_ready,
    output wire [11:0]        dm_i,
    output wire [11:0]        dm_q,
    output wire [7:0]         dm_rel,
    output wire [9:0]         dm_carrier,
    output wire [1:0]         dm_symbol,
    output wire               dm_last,
    output wire               symbol_event
);

    localparam [16:0] QAM16_EDGE = 17'd5181;
    localparam        DEPTH      = 16;

    // ==============================================================
    // Reliability pipeline
    // ==============================================================

    // Stage A: output rounding and magnitudes
    wire signed [16:0] round_re = {res_re[15], res_re} + 17'sd8;
    wire signed [16:0] round_im = {res_im[15], res_im} + 17'sd8;
    wire signed [12:0] scale_re = round_re[16:4];
    wire signed [12:0] scale_im = round_im[16:4];

    // Stage valids
    // Each stage's data is clocked only when its input is valid.
    reg         a_valid;
    reg         b_valid;
    reg         c_valid;
    reg         d_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            d_valid <= 1'b0;
        end else begin
            a_valid <= res_valid;
            b_valid <= a_valid;
            c_valid <= b_valid;
            d_valid <= c_valid;
        end
    end

    reg  [11:0] a_i;
    reg  [11:0] a_q;
    reg  [16:0] a_abs_re;
    reg  [16:0] a_abs_im;
    reg  [17:0] a_den;
    reg  [11:0] a_meta;

    wire        a_clk;

    clock_gate u_stage_gate_a (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (res_valid),
        .test_en (test_en),
        .gclk    (a_clk)
    );

    always @(posedge a_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_i      <= 12'd0;
            a_q      <= 12'd0;
            a_abs_re <= 17'd0;
            a_abs_im <= 17'd0;
            a_den    <= 18'd0;
            a_meta   <= 12'd0;
        end else if (res_valid) begin
            a_i      <= (scale_re > 13'sd2047) ? 12'h7FF : scale_re[11:0];
            a_q      <= (scale_im > 13'sd2047) ? 12'h7FF : scale_im[11:0];
            a_abs_re <= res_re[15] ? (17'd0 - {res_re[15], res_re}) : {1'b0, res_re};
            a_abs_im <= res_im[15] ? (17'd0 - {res_im[15], res_im}) : {1'b0, res_im};
            a_den    <= res_den;
            a_meta   <= {output_enable, res_last, res_carrier};
        end
    end

    // Stage B: distance to the nearest decision boundary per component
    wire [16:0] edge_re_above = a_abs_re - QAM16_EDGE;
    wire [16:0] edge_re_below = QAM16_EDGE - a_abs_re;
    wire [16:0] edge_im_above = a_abs_im - QAM16_EDGE;
    wire [16:0] edge_im_below = QAM16_EDGE - a_abs_im;
    wire [16:0] edge_re       = (a_abs_re >= QAM16_EDGE) ? edge_re_above : edge_re_below;
    wire [16:0] edge_im       = (a_abs_im >= QAM16_EDGE) ? edge_im_above : edge_im_below;
    wire [16:0] dist_re_next  = (qam16 & (edge_re < a_abs_re)) ? edge_re : a_abs_re;
    wire [16:0] dist_im_next  = (qam16 & (edge_im < a_abs_im)) ? edge_im : a_abs_im;

    reg  [11:0] b_i;
    reg  [11:0] b_q;
    reg  [16:0] b_dist_re;
    reg  [16:0] b_dist_im;
    reg  [17:0] b_den;
    reg  [11:0] b_meta;

    wire        b_clk;

    clock_gate u_stage_gate_b (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (a_valid),
        .test_en (test_en),
        .gclk    (b_clk)
    );

    always @(posedge b_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_i       <= 12'd0;
            b_q       <= 12'd0;
            b_dist_re <= 17'd0;
            b_dist_im <= 17'd0;
            b_den     <= 18'd0;
            b_meta    <= 12'd0;
        end else if (a_valid) begin
            b_i       <= a_i;
            b_q       <= a_q;
            b_dist_re <= dist_re_next;
            b_dist_im <= dist_im_next;
            b_den     <= a_den;
            b_meta    <= a_meta;
        end
    end

    // Stage C: weaker component
    reg  [11:0] c_i;
    reg  [11:0] c_q;
    reg  [16:0] c_dist;
    reg  [17:0] c_den;
    reg  [11:0] c_meta;

    wire        c_clk;

    clock_gate u_stage_gate_c (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (b_valid),
        .test_en (test_en),
        .gclk    (c_clk)
    );

    always @(posedge c_clk or negedge rst_n) begin
        if (!rst_n) begin
            c_i    <= 12'd0;
            c_q    <= 12'd0;
            c_dist <= 17'd0;
            c_den  <= 18'd0;
            c_meta <= 12'd0;
        end else if (b_valid) begin
            c_i    <= b_i;
            c_q    <= b_q;
            c_dist <= (b_dist_im < b_dist_re) ? b_dist_im : b_dist_re;
            c_den  <= b_den;
            c_meta <= b_meta;
        end
    end

    // Stage D: distance times combining denominator, in two halves to
    // keep each product short
    wire [26:0] weight_high = c_dist[16:8] * c_den;
    wire [25:0] weight_low  = c_dist[7:0] * c_den;

    reg  [11:0] d_i;
    reg  [11:0] d_q;
    reg  [26:0] d_high;
    reg  [25:0] d_low;
    reg  [11:0] d_meta;

    wire        d_clk;

    clock_gate u_stage_gate_d (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (c_valid),
        .test_en (test_en),
        .gclk    (d_clk)
    );

    always @(posedge d_clk or negedge rst_n) begin
        if (!rst_n) begin
            d_i    <= 12'd0;
            d_q    <= 12'd0;
            d_high <= 27'd0;
            d_low  <= 26'd0;
            d_meta <= 12'd0;
        end else if (c_valid) begin
            d_i    <= c_i;
            d_q    <= c_q;
            d_high <= weight_high;
            d_low  <= weight_low;
            d_meta <= c_meta;
        end
    end

    // Stage E: sum the halves, saturate to eight bits and push
    wire [34:0] weight      = {d_high, 8'd0} + {9'd0, d_low};
    wire [7:0]  reliability = (|weight[34:24]) ? 8'hFF : weight[23:16];
    wire        push        = d_valid & d_meta[11];
    wire [44:0] push_word   = {symbol, d_meta[10:0], d_i, d_q, reliability};

    // ==============================================================
    // FIFO
    // ==============================================================

    reg  [3:0]  write_ptr;
    reg  [3:0]  read_ptr;
    reg  [4:0]  count;
    reg  [4:0]  inflight;
    wire [45*DEPTH-1:0] entries;

    wire        pop = dm_valid & dm_ready;

    // Entries are clocked only when written
    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : gen_entry
            wire        entry_clk;
            reg  [44:0] word;

            clock_gate u_entry_gate (
                .clk     (clk),
                .rst_n   (rst_n),
                .en      (push & (write_ptr == g)),
                .test_en (test_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 45'd0;
                end else begin
                    word <= push_word;
                end
            end

            assign entries[45*g +: 45] = word;
        end
    endgenerate

    wire [4:0] count_next = count + {4'd0, push} - {4'd0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            count     <= 5'd0;
            dm_valid  <= 1'b0;
            inflight  <= 5'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 4'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 4'd1;
            end
            count    <= count_next;
            dm_valid <= (count_next != 5'd0);
            inflight <= inflight + (issue ? {3'd0, issue_need} : 5'd0) - {4'd0, d_valid};
        end
    end

    // A soft beat is sent only when its results will find room.
    assign credit = 5'd16 - count - inflight;

    wire [44:0] head = entries[45*read_ptr +: 45];

    assign dm_symbol    = head[44:43];
    assign dm_last      = head[42];
    assign dm_carrier   = head[41:32];
    assign dm_i         = head[31:20];
    assign dm_q         = head[19:8];
    assign dm_rel       = head[7:0];
    assign symbol_event = pop & head[42];

    // Low product bits are below the reliability scale
    wire unused_bits = &{1'b0, weight[15:0], round_re[3:0], round_im[3:0]};

endmodule
