// --------------------------------------------------------------
// vesoul_eq.v    Four-branch ICI cancellation equalizer top
// --------------------------------------------------------------

module vesoul_eq (
    input  wire        eq_clk,
    input  wire        eq_rst_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire        fft0_valid,
    input  wire        fft0_first,
    input  wire [23:0] fft0_data,
    input  wire [1:0]  fft0_symbol,
    input  wire        fft1_valid,
    input  wire        fft1_first,
    input  wire [23:0] fft1_data,
    input  wire [1:0]  fft1_symbol,
    input  wire        fft2_valid,
    input  wire        fft2_first,
    input  wire [23:0] fft2_data,
    input  wire [1:0]  fft2_symbol,
    input  wire        fft3_valid,
    input  wire        fft3_first,
    input  wire [23:0] fft3_data,
    input  wire [1:0]  fft3_symbol,

    output wire        dm_valid,
    input  wire        dm_ready,
    output wire [11:0] dm_i,
    output wire [11:0] dm_q,
    output wire [7:0]  dm_rel,
    output wire [9:0]  dm_carrier,
    output wire [1:0]  dm_symbol,
    output wire        dm_last,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    input  wire [2:0]  apb_pprot,
    output wire        apb_pready,
    output wire [31:0] apb_prdata,
    output wire        apb_pslverr,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // Lowest NOISE value, in Gram units (1.0 = 1024)
    localparam [15:0] NOISE_FLOOR = 16'd16;

    genvar b;

    // ==============================================================
    // Resets, register file and crossings
    // ==============================================================

    wire       rst_n;
    wire [3:0] branch_rst_n;
    wire       pclk_rst_n;
    wire       pclk_eq_rst_n;
    wire       eq_ready;

    eq_reset u_reset (
        .eq_clk        (eq_clk),
        .eq_rst_n      (eq_rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .scan_mode     (scan_mode),
        .eq_top_rst_n  (rst_n),
        .branch_rst_n  (branch_rst_n),
        .pclk_rst_n    (pclk_rst_n),
        .pclk_eq_rst_n (pclk_eq_rst_n),
        .eq_ready      (eq_ready)
    );

    wire        cfg_enable_p;
    wire        cfg_qam16_p;
    wire [15:0] cfg_noise_p;
    wire        cfg_write;
    wire        clear_write;
    wire [4:0]  clear_mask;
    wire [5:0]  stat_flags;
    wire [15:0] stat_drops;
    wire [15:0] stat_symbols;

    eq_apb #(
        .NOISE_FLOOR (NOISE_FLOOR)
    ) u_apb (
        .pclk         (pclk),
        .rst_n        (pclk_rst_n),
        .eq_rst_n     (pclk_eq_rst_n),
        .eq_ready     (eq_ready),
        .psel         (apb_psel),
        .penable      (apb_penable),
        .pwrite       (apb_pwrite),
        .paddr        (apb_paddr),
        .pwdata       (apb_pwdata),
        .pstrb        (apb_pstrb),
        .pready       (apb_pready),
        .prdata       (apb_prdata),
        .pslverr      (apb_pslverr),
        .cfg_enable   (cfg_enable_p),
        .cfg_qam16    (cfg_qam16_p),
        .cfg_noise    (cfg_noise_p),
        .cfg_write    (cfg_write),
        .clear_write  (clear_write),
        .clear_mask   (clear_mask),
        .stat_flags   (stat_flags),
        .stat_drops   (stat_drops),
        .stat_symbols (stat_symbols)
    );

    wire        cfg_enable;
    wire        cfg_qam16;
    wire [15:0] cfg_noise;
    wire        cfg_ok;
    wire        status_warm;
    wire        status_busy;
    wire        drop_event;
    wire        sat_event;
    wire        clamp_event;
    wire        symbol_event;

    eq_cdc u_cdc (
        .pclk          (pclk),
        .pclk_rst_n    (pclk_rst_n),
        .pclk_eq_rst_n (pclk_eq_rst_n),
        .cfg_enable    (cfg_enable_p),
        .cfg_qam16     (cfg_qam16_p),
        .cfg_noise     (cfg_noise_p),
        .cfg_write     (cfg_write),
        .clear_write   (clear_write),
        .clear_mask    (clear_mask),
        .stat_flags    (stat_flags),
        .stat_drops    (stat_drops),
        .stat_symbols  (stat_symbols),
        .eq_clk        (eq_clk),
        .eq_rst_n      (rst_n),
        .eq_enable     (cfg_enable),
        .eq_qam16      (cfg_qam16),
        .eq_noise      (cfg_noise),
        .cfg_ok        (cfg_ok),
        .warm          (status_warm),
        .busy          (status_busy),
        .drop_event    (drop_event),
        .sat_event     (sat_event),
        .clamp_event   (clamp_event),
        .symbol_event  (symbol_event)
    );

    // ==============================================================
    // FFT input registers
    // ==============================================================

    wire [3:0]  pin_valid  = {fft3_valid, fft2_valid, fft1_valid, fft0_valid};
    wire [3:0]  pin_first  = {fft3_first, fft2_first, fft1_first, fft0_first};
    wire [7:0]  pin_symbol = {fft3_symbol, fft2_symbol, fft1_symbol, fft0_symbol};
    wire [95:0] pin_data   = {fft3_data, fft2_data, fft1_data, fft0_data};

    reg  [3:0]  in_valid;
    reg  [3:0]  in_first;
    reg  [7:0]  in_symbol;
    reg  [95:0] in_data;
    integer     s;

    // A stream's other pins are taken only with its valid, as the
    // interface allows, so that an idle stream's data does not toggle
    // the input path. No register can foresee the pin, so these
    // registers hold rather than sit behind a gate.
    always @(posedge eq_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid  <= 4'd0;
            in_first  <= 4'd0;
            in_symbol <= 8'd0;
            in_data   <= 96'd0;
        end else begin
            in_valid <= pin_valid;
            for (s = 0; s < 4; s = s + 1) begin
                if (pin_valid[s]) begin
                    in_first[s]         <= pin_first[s];
                    in_symbol[2*s +: 2] <= pin_symbol[2*s +: 2];
                    in_data[24*s +: 24] <= pin_data[24*s +: 24];
                end
            end
        end
    end

    // ==============================================================
    // Sequencer
    // ==============================================================

    wire [3:0]  gate;
    wire [3:0]  gate_wbuf;
    wire        seq_start;
    wire [1:0]  seq_pass;
    wire        seq_rbuf;
    wire [1:0]  seq_symbol;
    wire [7:0]  seq_period;
    wire        pass_cancel;
    wire        symbol_qam16;
    wire [15:0] symbol_noise;
    wire        output_enable;
    wire        branch_warm;
    wire        branch_busy;
    wire        beat_early;
    wire        ldl_done;
    wire        subst_done;

    eq_seq u_seq (
        .clk           (eq_clk),
        .rst_n         (rst_n),
        .test_en       (scan_en),
        .in_valid      (in_valid),
        .in_first      (in_first),
        .in_symbol     (in_symbol),
        .cfg_ok        (cfg_ok),
        .cfg_enable    (cfg_enable),
        .cfg_qam16     (cfg_qam16),
        .cfg_noise     (cfg_noise),
        .branch_warm   (branch_warm),
        .branch_busy   (branch_busy),
        .gram_beat     (beat_early),
        .ldl_done      (ldl_done),
        .subst_done    (subst_done),
        .gate          (gate),
        .gate_wbuf     (gate_wbuf),
        .seq_start     (seq_start),
        .seq_pass      (seq_pass),
        .seq_rbuf      (seq_rbuf),
        .seq_symbol    (seq_symbol),
        .seq_period    (seq_period),
        .pass_cancel   (pass_cancel),
        .qam16         (symbol_qam16),
        .noise         (symbol_noise),
        .output_enable (output_enable),
        .warm          (status_warm),
        .busy          (status_busy),
        .drop_event    (drop_event)
    );

    // ==============================================================
    // Buses to and from the partitions
    // ==============================================================

    // Stream stage behind the admission gate
    reg  [3:0]  stream_valid;
    reg  [3:0]  stream_first;
    reg  [3:0]  stream_wbuf;
    reg  [95:0] stream_data;

    wire        stream_clk;

    always @(posedge eq_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid <= 4'd0;
        end else begin
            stream_valid <= in_valid & gate;
        end
    end

    // The stage is clocked only with a beat on some stream. With every
    // in_valid low, every stream_valid is low in the next cycle, so the
    // held first, wbuf and data bits are not used.
    clock_gate u_stream_gate (
        .clk     (eq_clk),
        .rst_n   (rst_n),
        .en      (|in_valid),
        .test_en (scan_en),
        .gclk    (stream_clk)
    );

    always @(posedge stream_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_first <= 4'd0;
            stream_wbuf  <= 4'd0;
            stream_data  <= 96'd0;
        end else begin
            stream_first <= in_first;
            stream_wbuf  <= gate_wbuf;
            stream_data  <= in_data;
        end
    end

    // Solver-side stage of the command and soft buses
    wire        soft_valid;
    wire [31:0] soft_data;

    reg         cmd_start;
    reg  [1:0]  cmd_pass;
    reg         cmd_rbuf;
    reg  [1:0]  cmd_symbol;
    reg  [7:0]  cmd_period;
    reg         soft_valid_s;
    reg  [31:0] soft_data_s;

    wire        soft_clk_s;

    always @(posedge eq_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_start    <= 1'b0;
            soft_valid_s <= 1'b0;
        end else begin
            cmd_start    <= seq_start;
            soft_valid_s <= soft_valid;
        end
    end

    // The command fields change only with seq_start and the soft data
    // only with soft_valid, so a closed gate never holds a stale copy.
    clock_gate u_soft_gate_s (
        .clk     (eq_clk),
        .rst_n   (rst_n),
        .en      (soft_valid | seq_start),
        .test_en (scan_en),
        .gclk    (soft_clk_s)
    );

    always @(posedge soft_clk_s or negedge rst_n) begin
        if (!rst_n) begin
            cmd_pass    <= 2'd0;
            cmd_rbuf    <= 1'b0;
            cmd_symbol  <= 2'd0;
            cmd_period  <= 8'd0;
            soft_data_s <= 32'd0;
        end else begin
            cmd_pass    <= seq_pass;
            cmd_rbuf    <= seq_rbuf;
            cmd_symbol  <= seq_symbol;
            cmd_period  <= seq_period;
            soft_data_s <= soft_data;
        end
    end

    wire [3:0]   gram_valid_s;
    wire [447:0] gram_data_s;
    wire [3:0]   warm_s;
    wire [3:0]   busy_s;

    wire [3:0]   link_fft_valid;
    wire [3:0]   link_fft_first;
    wire [95:0]  link_fft_data;
    wire [3:0]   link_wbuf;
    wire [3:0]   link_start;
    wire [7:0]   link_pass;
    wire [3:0]   link_rbuf;
    wire [7:0]   link_symbol;
    wire [31:0]  link_period;
    wire [3:0]   link_soft_valid;
    wire [127:0] link_soft_data;
    wire [3:0]   branch_gram_valid;
    wire [447:0] branch_gram_data;
    wire [3:0]   branch_stat_warm;
    wire [3:0]   branch_stat_busy;

    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_link
            // Partition-side stage
            reg          fft_valid_p;
            reg          fft_first_p;
            reg  [23:0]  fft_data_p;
            reg          wbuf_p;
            reg          start_p;
            reg  [1:0]   pass_p;
            reg          rbuf_p;
            reg  [1:0]   symbol_p;
            reg  [7:0]   period_p;
            reg          soft_valid_p;
            reg  [31:0]  soft_data_p;
            reg          gram_valid_p;
            reg  [111:0] gram_data_p;
            reg          warm_p;
            reg          busy_p;

            // Solver-side stage of the Gram bus
            reg          gram_valid_q;
            reg  [111:0] gram_data_q;
            reg          warm_q;
            reg          busy_q;

            wire         gram_valid;
            wire [111:0] gram_data;
            wire         stat_warm;
            wire         stat_busy;
            wire         fft_clk_p;
            wire         soft_clk_p;
            wire         gram_clk_p;
            wire         gram_clk_q;

            always @(posedge eq_clk or negedge rst_n) begin
                if (!rst_n) begin
                    fft_valid_p  <= 1'b0;
                    start_p      <= 1'b0;
                    soft_valid_p <= 1'b0;
                    gram_valid_p <= 1'b0;
                    warm_p       <= 1'b0;
                    busy_p       <= 1'b0;
                    gram_valid_q <= 1'b0;
                    warm_q       <= 1'b0;
                    busy_q       <= 1'b0;
                end else begin
                    fft_valid_p  <= stream_valid[b];
                    start_p      <= cmd_start;
                    soft_valid_p <= soft_valid_s;
                    gram_valid_p <= gram_valid;
                    warm_p       <= stat_warm;
                    busy_p       <= stat_busy;
                    gram_valid_q <= gram_valid_p;
                    warm_q       <= warm_p;
                    busy_q       <= busy_p;
                end
            end

            // Stream beat to the partition, clocked only with a beat.
            // fft_valid_p travels with it, and the partition takes
            // fft_first, fft_data and seq_wbuf only with fft_valid.
            clock_gate u_fft_gate_p (
                .clk     (eq_clk),
                .rst_n   (rst_n),
                .en      (stream_valid[b]),
                .test_en (scan_en),
                .gclk    (fft_clk_p)
            );

            always @(posedge fft_clk_p or negedge rst_n) begin
                if (!rst_n) begin
                    fft_first_p <= 1'b0;
                    fft_data_p  <= 24'd0;
                    wbuf_p      <= 1'b0;
                end else begin
                    fft_first_p <= stream_first[b];
                    fft_data_p  <= stream_data[24*b +: 24];
                    wbuf_p      <= stream_wbuf[b];
                end
            end

            // Command fields and soft data, which change only with
            // cmd_start and soft_valid_s
            clock_gate u_soft_gate_p (
                .clk     (eq_clk),
                .rst_n   (rst_n),
                .en      (soft_valid_s | cmd_start),
                .test_en (scan_en),
                .gclk    (soft_clk_p)
            );

            always @(posedge soft_clk_p or negedge rst_n) begin
                if (!rst_n) begin
                    pass_p      <= 2'd0;
                    rbuf_p      <= 1'b0;
                    symbol_p    <= 2'd0;
                    period_p    <= 8'd0;
                    soft_data_p <= 32'd0;
                end else begin
                    pass_p      <= cmd_pass;
                    rbuf_p      <= cmd_rbuf;
                    symbol_p    <= cmd_symbol;
                    period_p    <= cmd_period;
                    soft_data_p <= soft_data_s;
                end
            end

            // Gram data stages are clocked only on a beat
            clock_gate u_gram_gate_p (
                .clk     (eq_clk),
                .rst_n   (rst_n),
                .en      (gram_valid),
                .test_en (scan_en),
                .gclk    (gram_clk_p)
            );

            clock_gate u_gram_gate_q (
                .clk     (eq_clk),
                .rst_n   (rst_n),
                .en      (gram_valid_p),
                .test_en (scan_en),
                .gclk    (gram_clk_q)
            );

            always @(posedge gram_clk_p or negedge rst_n) begin
                if (!rst_n) begin
                    gram_data_p <= 112'd0;
                end else begin
                    gram_data_p <= gram_data;
                end
            end

            always @(posedge gram_clk_q or negedge rst_n) begin
                if (!rst_n) begin
                    gram_data_q <= 112'd0;
                end else begin
                    gram_data_q <= gram_data_p;
                end
            end

            assign link_fft_valid[b]              = fft_valid_p;
            assign link_fft_first[b]              = fft_first_p;
            assign link_fft_data[24*b +: 24]      = fft_data_p;
            assign link_wbuf[b]                   = wbuf_p;
            assign link_start[b]                  = start_p;
            assign link_pass[2*b +: 2]            = pass_p;
            assign link_rbuf[b]                   = rbuf_p;
            assign link_symbol[2*b +: 2]          = symbol_p;
            assign link_period[8*b +: 8]          = period_p;
            assign link_soft_valid[b]             = soft_valid_p;
            assign link_soft_data[32*b +: 32]     = soft_data_p;
            assign gram_valid                     = branch_gram_valid[b];
            assign gram_data                      = branch_gram_data[112*b +: 112];
            assign stat_warm                      = branch_stat_warm[b];
            assign stat_busy                      = branch_stat_busy[b];

            assign gram_valid_s[b]            = gram_valid_q;
            assign gram_data_s[112*b +: 112]  = gram_data_q;
            assign warm_s[b]                  = warm_q;
            assign busy_s[b]                  = busy_q;
        end
    endgenerate

    // Partitions
    eq_branch u_branch0 (
        .eq_clk     (eq_clk),
        .eq_rst_n   (branch_rst_n[0]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4]),
        .fft_valid  (link_fft_valid[0]),
        .fft_first  (link_fft_first[0]),
        .fft_data   (link_fft_data[23:0]),
        .seq_wbuf   (link_wbuf[0]),
        .seq_start  (link_start[0]),
        .seq_pass   (link_pass[1:0]),
        .seq_rbuf   (link_rbuf[0]),
        .seq_symbol (link_symbol[1:0]),
        .seq_period (link_period[7:0]),
        .soft_valid (link_soft_valid[0]),
        .soft_data  (link_soft_data[31:0]),
        .gram_valid (branch_gram_valid[0]),
        .gram_data  (branch_gram_data[111:0]),
        .stat_warm  (branch_stat_warm[0]),
        .stat_busy  (branch_stat_busy[0])
    );

    eq_branch u_branch1 (
        .eq_clk     (eq_clk),
        .eq_rst_n   (branch_rst_n[1]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8]),
        .fft_valid  (link_fft_valid[1]),
        .fft_first  (link_fft_first[1]),
        .fft_data   (link_fft_data[47:24]),
        .seq_wbuf   (link_wbuf[1]),
        .seq_start  (link_start[1]),
        .seq_pass   (link_pass[3:2]),
        .seq_rbuf   (link_rbuf[1]),
        .seq_symbol (link_symbol[3:2]),
        .seq_period (link_period[15:8]),
        .soft_valid (link_soft_valid[1]),
        .soft_data  (link_soft_data[63:32]),
        .gram_valid (branch_gram_valid[1]),
        .gram_data  (branch_gram_data[223:112]),
        .stat_warm  (branch_stat_warm[1]),
        .stat_busy  (branch_stat_busy[1])
    );

    eq_branch u_branch2 (
        .eq_clk     (eq_clk),
        .eq_rst_n   (branch_rst_n[2]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12]),
        .fft_valid  (link_fft_valid[2]),
        .fft_first  (link_fft_first[2]),
        .fft_data   (link_fft_data[71:48]),
        .seq_wbuf   (link_wbuf[2]),
        .seq_start  (link_start[2]),
        .seq_pass   (link_pass[5:4]),
        .seq_rbuf   (link_rbuf[2]),
        .seq_symbol (link_symbol[5:4]),
        .seq_period (link_period[23:16]),
        .soft_valid (link_soft_valid[2]),
        .soft_data  (link_soft_data[95:64]),
        .gram_valid (branch_gram_valid[2]),
        .gram_data  (branch_gram_data[335:224]),
        .stat_warm  (branch_stat_warm[2]),
        .stat_busy  (branch_stat_busy[2])
    );

    eq_branch u_branch3 (
        .eq_clk     (eq_clk),
        .eq_rst_n   (branch_rst_n[3]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[19:16]),
        .scan_out   (scan_out[19:16]),
        .fft_valid  (link_fft_valid[3]),
        .fft_first  (link_fft_first[3]),
        .fft_data   (link_fft_data[95:72]),
        .seq_wbuf   (link_wbuf[3]),
        .seq_start  (link_start[3]),
        .seq_pass   (link_pass[7:6]),
        .seq_rbuf   (link_rbuf[3]),
        .seq_symbol (link_symbol[7:6]),
        .seq_period (link_period[31:24]),
        .soft_valid (link_soft_valid[3]),
        .soft_data  (link_soft_data[127:96]),
        .gram_valid (branch_gram_valid[3]),
        .gram_data  (branch_gram_data[447:336]),
        .stat_warm  (branch_stat_warm[3]),
        .stat_busy  (branch_stat_busy[3])
    );

    assign branch_warm = &warm_s;
    assign branch_busy = |busy_s;

    // The top's own chains are stitched in layout.
    assign scan_out[3:0] = 4'd0;

    // ==============================================================
    // Solver
    // ==============================================================

    wire               sum_valid;
    wire signed [18:0] sum_a0;
    wire signed [17:0] sum_a1_re;
    wire signed [17:0] sum_a1_im;
    wire signed [17:0] sum_a2_re;
    wire signed [17:0] sum_a2_im;
    wire signed [17:0] sum_zt_re;
    wire signed [17:0] sum_zt_im;

    eq_sum u_sum (
        .clk        (eq_clk),
        .rst_n      (rst_n),
        .test_en    (scan_en),
        .gram_valid (gram_valid_s),
        .gram_data0 (gram_data_s[111:0]),
        .gram_data1 (gram_data_s[223:112]),
        .gram_data2 (gram_data_s[335:224]),
        .gram_data3 (gram_data_s[447:336]),
        .noise      (symbol_noise),
        .beat_early (beat_early),
        .sum_valid  (sum_valid),
        .sum_a0     (sum_a0),
        .sum_a1_re  (sum_a1_re),
        .sum_a1_im  (sum_a1_im),
        .sum_a2_re  (sum_a2_re),
        .sum_a2_im  (sum_a2_im),
        .sum_zt_re  (sum_zt_re),
        .sum_zt_im  (sum_zt_im)
    );

    wire        ldl_fact_even_en;
    wire        ldl_fact_odd_en;
    wire [8:0]  ldl_fact_addr;
    wire [63:0] ldl_fact_wdata;
    wire        ldl_vec_even_en;
    wire        ldl_vec_odd_en;
    wire [8:0]  ldl_vec_addr;
    wire [31:0] ldl_vec_wdata;
    wire        div_valid;
    wire [4:0]  div_exp;
    wire [35:0] div_re;
    wire [35:0] div_im;
    wire [17:0] div_num_re;
    wire [17:0] div_num_im;

    eq_ldl u_ldl (
        .clk          (eq_clk),
        .rst_n        (rst_n),
        .test_en      (scan_en),
        .pass_start   (seq_start),
        .pass_cancel  (pass_cancel),
        .beat_early   (beat_early),
        .sum_valid    (sum_valid),
        .sum_a0       (sum_a0),
        .sum_a1_re    (sum_a1_re),
        .sum_a1_im    (sum_a1_im),
        .sum_a2_re    (sum_a2_re),
        .sum_a2_im    (sum_a2_im),
        .sum_zt_re    (sum_zt_re),
        .sum_zt_im    (sum_zt_im),
        .noise        (symbol_noise),
        .fact_even_en (ldl_fact_even_en),
        .fact_odd_en  (ldl_fact_odd_en),
        .fact_addr    (ldl_fact_addr),
        .fact_wdata   (ldl_fact_wdata),
        .vec_even_en  (ldl_vec_even_en),
        .vec_odd_en   (ldl_vec_odd_en),
        .vec_addr     (ldl_vec_addr),
        .vec_wdata    (ldl_vec_wdata),
        .div_valid    (div_valid),
        .div_exp      (div_exp),
        .div_num_re   (div_num_re),
        .div_num_im   (div_num_im),
        .div_re       (div_re),
        .div_im       (div_im),
        .sat_event    (sat_event),
        .clamp_event  (clamp_event),
        .done         (ldl_done)
    );

    wire        sub_fact_even_en;
    wire        sub_fact_odd_en;
    wire [8:0]  sub_fact_addr;
    wire [63:0] fact_even_rdata;
    wire [63:0] fact_odd_rdata;
    wire        sub_vec_even_en;
    wire        sub_vec_even_we;
    wire [8:0]  sub_vec_even_addr;
    wire [31:0] sub_vec_even_wdata;
    wire        sub_vec_odd_en;
    wire        sub_vec_odd_we;
    wire [8:0]  sub_vec_odd_addr;
    wire [31:0] sub_vec_odd_wdata;
    wire [31:0] vec_even_rdata;
    wire [31:0] vec_odd_rdata;
    wire [4:0]  credit;
    wire        issue;
    wire [1:0]  issue_need;
    wire        res_valid;
    wire [15:0] res_re;
    wire [15:0] res_im;
    wire [17:0] res_den;
    wire [9:0]  res_carrier;
    wire        res_last;

    eq_subst u_subst (
        .clk             (eq_clk),
        .rst_n           (rst_n),
        .test_en         (scan_en),
        .pass_start      (seq_start),
        .pass            (seq_pass),
        .symbol          (seq_symbol),
        .qam16           (symbol_qam16),
        .fact_even_en    (sub_fact_even_en),
        .fact_odd_en     (sub_fact_odd_en),
        .fact_addr       (sub_fact_addr),
        .fact_even_rdata (fact_even_rdata),
        .fact_odd_rdata  (fact_odd_rdata),
        .vec_even_en     (sub_vec_even_en),
        .vec_even_we     (sub_vec_even_we),
        .vec_even_addr   (sub_vec_even_addr),
        .vec_even_wdata  (sub_vec_even_wdata),
        .vec_odd_en      (sub_vec_odd_en),
        .vec_odd_we      (sub_vec_odd_we),
        .vec_odd_addr    (sub_vec_odd_addr),
        .vec_odd_wdata   (sub_vec_odd_wdata),
        .vec_even_rdata  (vec_even_rdata),
        .vec_odd_rdata   (vec_odd_rdata),
        .sum_valid       (sum_valid),
        .sum_a0          (sum_a0),
        .sum_a1_re       (sum_a1_re),
        .sum_a1_im       (sum_a1_im),
        .div_valid       (div_valid),
        .div_exp         (div_exp),
        .div_re          (div_re),
        .div_im          (div_im),
        .div_num_re      (div_num_re),
        .div_num_im      (div_num_im),
        .credit          (credit),
        .issue           (issue),
        .issue_need      (issue_need),
        .out_valid       (res_valid),
        .res_re          (res_re),
        .res_im          (res_im),
        .res_den         (res_den),
        .res_carrier     (res_carrier),
        .res_last        (res_last),
        .soft_valid      (soft_valid),
        .soft_data       (soft_data),
        .done            (subst_done)
    );

    eq_out u_out (
        .clk           (eq_clk),
        .rst_n         (rst_n),
        .test_en       (scan_en),
        .qam16         (symbol_qam16),
        .output_enable (output_enable),
        .symbol        (seq_symbol),
        .res_valid     (res_valid),
        .res_re        (res_re),
        .res_im        (res_im),
        .res_den       (res_den),
        .res_carrier   (res_carrier),
        .res_last      (res_last),
        .issue         (issue),
        .issue_need    (issue_need),
        .credit        (credit),
        .dm_valid      (dm_valid),
        .dm_ready      (dm_ready),
        .dm_i          (dm_i),
        .dm_q          (dm_q),
        .dm_rel        (dm_rel),
        .dm_carrier    (dm_carrier),
        .dm_symbol     (dm_symbol),
        .dm_last       (dm_last),
        .symbol_event  (symbol_event)
    );

    // ==============================================================
    // Factor and vector memories
    // ==============================================================

    // Pass S writes through eq_ldl, and the cancellation passes read and
    // write through eq_subst. The two never overlap.
    sram_512x64 u_fact_even (
        .clk     (eq_clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (ldl_fact_even_en | sub_fact_even_en),
        .we      (ldl_fact_even_en),
        .addr    (ldl_fact_even_en ? ldl_fact_addr : sub_fact_addr),
        .wdata   (ldl_fact_wdata),
        .rdata   (fact_even_rdata)
    );

    sram_512x64 u_fact_odd (
        .clk     (eq_clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (ldl_fact_odd_en | sub_fact_odd_en),
        .we      (ldl_fact_odd_en),
        .addr    (ldl_fact_odd_en ? ldl_fact_addr : sub_fact_addr),
        .wdata   (ldl_fact_wdata),
        .rdata   (fact_odd_rdata)
    );

    sram_512x32 u_vec_even (
        .clk     (eq_clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (ldl_vec_even_en | sub_vec_even_en),
        .we      (ldl_vec_even_en | sub_vec_even_we),
        .addr    (ldl_vec_even_en ? ldl_vec_addr : sub_vec_even_addr),
        .wdata   (ldl_vec_even_en ? ldl_vec_wdata : sub_vec_even_wdata),
        .rdata   (vec_even_rdata)
    );

    sram_512x32 u_vec_odd (
        .clk     (eq_clk),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .en      (ldl_vec_odd_en | sub_vec_odd_en),
        .we      (ldl_vec_odd_en | sub_vec_odd_we),
        .addr    (ldl_vec_odd_en ? ldl_vec_addr : sub_vec_odd_addr),
        .wdata   (ldl_vec_odd_en ? ldl_vec_wdata : sub_vec_odd_wdata),
        .rdata   (vec_odd_rdata)
    );

    // Protection attributes are accepted and not checked, and the top's
    // scan inputs are connected when the chains are stitched
    wire unused_prot = &{1'b0, apb_pprot, scan_in[3:0]};

endmodule
