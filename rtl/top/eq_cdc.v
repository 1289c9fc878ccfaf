// --------------------------------------------------------------
// eq_cdc.v    Configuration and status crossings
// --------------------------------------------------------------

module eq_cdc (
    input  wire        pclk,
    input  wire        pclk_rst_n,
    input  wire        pclk_eq_rst_n,
    input  wire        cfg_enable,
    input  wire        cfg_qam16,
    input  wire [15:0] cfg_noise,
    input  wire        cfg_write,
    input  wire        clear_write,
    input  wire [4:0]  clear_mask,
    output wire [5:0]  stat_flags,
    output wire [15:0] stat_drops,
    output wire [15:0] stat_symbols,
    input  wire        eq_clk,
    input  wire        eq_rst_n,
    output wire        eq_enable,
    output wire        eq_qam16,
    output wire [15:0] eq_noise,
    output wire        cfg_ok,
    input  wire        warm,
    input  wire        busy,
    input  wire        drop_event,
    input  wire        sat_event,
    input  wire        clamp_event,
    input  wire        symbol_event
);

    // ----------------------------------------------------------
    // Configuration launch, pclk side
    // ----------------------------------------------------------

    reg        pclk_started;
    reg        cfg_pending;
    reg        resend_pending;
    reg [4:0]  clear_pending;
    reg        request;
    reg [22:0] launch_word;

    wire acknowledge;
    wire acknowledge_sync;

    sync_2ff u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (pclk_eq_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    wire channel_busy = request ^ acknowledge_sync;
    wire work_pending = cfg_pending | resend_pending | (|clear_pending);
    wire launch       = pclk_started & ~channel_busy & work_pending;

    wire [4:0] clear_new = clear_write ? clear_mask : 5'b0;

    // The first cycle after presetn sets cfg_pending, so the register
    // file's reset values are sent again.
    always @(posedge pclk or negedge pclk_rst_n) begin
        if (!pclk_rst_n) begin
            pclk_started <= 1'b0;
            cfg_pending  <= 1'b0;
        end else begin
            pclk_started <= 1'b1;
            cfg_pending  <= cfg_write | ~pclk_started | (cfg_pending & ~launch);
        end
    end

    // These flops are cleared by eq_rst_n only, so presetn alone never
    // changes a word that the eq_clk side may be sampling.
    always @(posedge pclk or negedge pclk_eq_rst_n) begin
        if (!pclk_eq_rst_n) begin
            resend_pending <= 1'b1;
            clear_pending  <= 5'b0;
            request        <= 1'b0;
            launch_word    <= 23'b0;
        end else begin
            if (launch) begin
                resend_pending <= 1'b0;
                clear_pending  <= clear_new;
                request        <= ~request;
                launch_word    <= {clear_pending, cfg_enable, cfg_qam16, cfg_noise};
            end else begin
                clear_pending <= clear_pending | clear_new;
            end
        end
    end

    // ----------------------------------------------------------
    // Configuration capture, eq_clk side
    // ----------------------------------------------------------

    wire request_sync;

    sync_2ff u_request_sync (
        .clk   (eq_clk),
        .rst_n (eq_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    reg        acknowledge_q;
    reg        enable_q;
    reg        qam16_q;
    reg [15:0] noise_q;
    reg        cfg_ok_q;
    reg [4:0]  clear_hold;
    reg        clear_apply;

    wire capture = request_sync ^ acknowledge_q;

    always @(posedge eq_clk or negedge eq_rst_n) begin
        if (!eq_rst_n) begin
            acknowledge_q <= 1'b0;
            enable_q      <= 1'b0;
            qam16_q       <= 1'b0;
            noise_q       <= 16'b0;
            cfg_ok_q      <= 1'b0;
            clear_hold    <= 5'b0;
            clear_apply   <= 1'b0;
        end else begin
            clear_apply <= capture;
            if (capture) begin
                acknowledge_q <= request_sync;
                clear_hold    <= launch_word[22:18];
                enable_q      <= launch_word[17];
                qam16_q       <= launch_word[16];
                noise_q       <= launch_word[15:0];
                cfg_ok_q      <= 1'b1;
            end
        end
    end

    assign acknowledge = acknowledge_q;
    assign eq_enable   = enable_q;
    assign eq_qam16    = qam16_q;
    assign eq_noise    = noise_q;
    assign cfg_ok      = cfg_ok_q;

    // ----------------------------------------------------------
    // Sticky flags and counters
    // ----------------------------------------------------------

    wire [4:0] clear_now = clear_apply ? clear_hold : 5'b0;

    reg        sticky_drop;
    reg        sticky_sat;
    reg        sticky_clamp;
    reg [15:0] drop_count;
    reg [15:0] symbol_count;

    // An event in the cycle of a clear wins, so a cleared counter
    // starts at 1 when it counts in that cycle.
    always @(posedge eq_clk or negedge eq_rst_n) begin
        if (!eq_rst_n) begin
            sticky_drop  <= 1'b0;
            sticky_sat   <= 1'b0;
            sticky_clamp <= 1'b0;
            drop_count   <= 16'b0;
            symbol_count <= 16'b0;
        end else begin
            sticky_drop  <= (sticky_drop & ~clear_now[0]) | drop_event;
            sticky_sat   <= (sticky_sat & ~clear_now[1]) | sat_event;
            sticky_clamp <= (sticky_clamp & ~clear_now[2]) | clamp_event;
            if (clear_now[3]) begin
                drop_count <= {15'b0, drop_event};
            end else if (drop_event & ~(&drop_count)) begin
                drop_count <= drop_count + 16'd1;
            end
            if (clear_now[4]) begin
                symbol_count <= {15'b0, symbol_event};
            end else if (symbol_event) begin
                symbol_count <= symbol_count + 16'd1;
            end
        end
    end

    // ----------------------------------------------------------
    // Status snapshot, eq_clk side
    // ----------------------------------------------------------

    wire snapshot_ack;
    wire snapshot_ack_sync;

    sync_2ff u_snapshot_ack_sync (
        .clk   (eq_clk),
        .rst_n (eq_rst_n),
        .d     (snapshot_ack),
        .q     (snapshot_ack_sync)
    );

    reg        snapshot_request;
    reg [37:0] snapshot_word;

    wire snapshot_take = ~(snapshot_request ^ snapshot_ack_sync);

    always @(posedge eq_clk or negedge eq_rst_n) begin
        if (!eq_rst_n) begin
            snapshot_request <= 1'b0;
            snapshot_word    <= 38'b0;
        end else begin
            if (snapshot_take) begin
                snapshot_request <= ~snapshot_request;
                snapshot_word    <= {symbol_count, drop_count, cfg_ok_q, busy, sticky_clamp, sticky_sat, sticky_drop, warm};
            end
        end
    end

    // ----------------------------------------------------------
    // Status copy, pclk side
    // ----------------------------------------------------------

    wire snapshot_request_sync;

    sync_2ff u_snapshot_request_sync (
        .clk   (pclk),
        .rst_n (pclk_eq_rst_n),
        .d     (snapshot_request),
        .q     (snapshot_request_sync)
    );

    reg        snapshot_ack_q;
    reg [37:0] status_copy;

    always @(posedge pclk or negedge pclk_eq_rst_n) begin
        if (!pclk_eq_rst_n) begin
            snapshot_ack_q <= 1'b0;
            status_copy    <= 38'b0;
        end else begin
            if (snapshot_request_sync ^ snapshot_ack_q) begin
                snapshot_ack_q <= snapshot_request_sync;
                status_copy    <= snapshot_word;
            end
        end
    end

    assign snapshot_ack = snapshot_ack_q;
    assign stat_flags   = status_copy[5:0];
    assign stat_drops   = status_copy[21:6];
    assign stat_symbols = status_copy[37:22];

endmodule
