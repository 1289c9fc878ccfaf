// --------------------------------------------------------------
// crossing_check.sv    Crossing and reset properties of the top
// --------------------------------------------------------------

module crossing_check (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        eq_clk,
    input  wire        eq_rst_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    input  wire        warm,
    input  wire        busy,
    input  wire        drop_event,
    input  wire        sat_event,
    input  wire        clamp_event,
    input  wire        symbol_event
);

    // Sampled-low pclk edges that a reset pin must see before it rises
    localparam integer PRESETN_EDGES  = 3;
    localparam integer EQ_RST_N_EDGES = 2;

    localparam [11:0] ADDR_STATUS  = 12'h00C;
    localparam [11:0] ADDR_DROPS   = 12'h010;
    localparam [11:0] ADDR_SYMBOLS = 12'h014;

    // ----------------------------------------------------------
    // Design under check
    // ----------------------------------------------------------

    wire eq_top_rst_n;
    wire pclk_rst_n;
    wire pclk_eq_rst_n;
    wire eq_ready;

    eq_reset u_reset (
        .eq_clk        (eq_clk),
        .eq_rst_n      (eq_rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .scan_mode     (1'b0),
        .eq_top_rst_n  (eq_top_rst_n),
        .branch_rst_n  (),
        .pclk_rst_n    (pclk_rst_n),
        .pclk_eq_rst_n (pclk_eq_rst_n),
        .eq_ready      (eq_ready)
    );

    wire        apb_pready;
    wire [31:0] apb_prdata;
    wire        apb_pslverr;
    wire        cfg_enable;
    wire        cfg_qam16;
    wire [15:0] cfg_noise;
    wire        cfg_write;
    wire        clear_write;
    wire [4:0]  clear_mask;
    wire [5:0]  stat_flags;
    wire [15:0] stat_drops;
    wire [15:0] stat_symbols;

    eq_apb #(
        .NOISE_FLOOR (16'd16)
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
        .cfg_enable   (cfg_enable),
        .cfg_qam16    (cfg_qam16),
        .cfg_noise    (cfg_noise),
        .cfg_write    (cfg_write),
        .clear_write  (clear_write),
        .clear_mask   (clear_mask),
        .stat_flags   (stat_flags),
        .stat_drops   (stat_drops),
        .stat_symbols (stat_symbols)
    );

    wire        eq_enable;
    wire        eq_qam16;
    wire [15:0] eq_noise;
    wire        cfg_ok;

    eq_cdc u_cdc (
        .pclk          (pclk),
        .pclk_rst_n    (pclk_rst_n),
        .pclk_eq_rst_n (pclk_eq_rst_n),
        .cfg_enable    (cfg_enable),
        .cfg_qam16     (cfg_qam16),
        .cfg_noise     (cfg_noise),
        .cfg_write     (cfg_write),
        .clear_write   (clear_write),
        .clear_mask    (clear_mask),
        .stat_flags    (stat_flags),
        .stat_drops    (stat_drops),
        .stat_symbols  (stat_symbols),
        .eq_clk        (eq_clk),
        .eq_rst_n      (eq_top_rst_n),
        .eq_enable     (eq_enable),
        .eq_qam16      (eq_qam16),
        .eq_noise      (eq_noise),
        .cfg_ok        (cfg_ok),
        .warm          (warm),
        .busy          (busy),
        .drop_event    (drop_event),
        .sat_event     (sat_event),
        .clamp_event   (clamp_event),
        .symbol_event  (symbol_event)
    );

    // ----------------------------------------------------------
    // Internal registers
    // ----------------------------------------------------------

    // Yosys has no hierarchical references, so the sby script drives
    // these from the flattened instances.
    wire        request;
    wire        acknowledge;
    wire [22:0] launch_word;
    wire [4:0]  clear_pending;
    wire [4:0]  clear_hold;
    wire        clear_apply;
    wire        snapshot_request;
    wire        snapshot_ack;
    wire [37:0] snapshot_word;
    wire        strobe_write;
    wire [4:0]  strobe_mask;

    // ----------------------------------------------------------
    // Previous step
    // ----------------------------------------------------------

    reg        pclk_q        = 1'b1;
    reg        eq_clk_q      = 1'b1;
    reg        presetn_q;
    reg        eq_rst_n_q;
    reg        eq_top_rst_n_q;
    reg        psel_q        = 1'b0;
    reg        penable_q     = 1'b0;
    reg        pwrite_q      = 1'b0;
    reg [11:0] paddr_q       = 12'b0;
    reg [31:0] pwdata_q      = 32'b0;
    reg [3:0]  pstrb_q       = 4'b0;
    reg        pslverr_q;
    reg        request_q;
    reg        acknowledge_q;
    reg [22:0] launch_word_q;
    reg        snapshot_request_q;
    reg        snapshot_ack_q;
    reg [37:0] snapshot_word_q;
    reg        clear_apply_q;
    reg [4:0]  clear_hold_q;
    reg [17:0] config_q;
    reg [17:0] eq_config_q;

    wire [17:0] config    = {cfg_enable, cfg_qam16, cfg_noise};
    wire [17:0] eq_config = {eq_enable, eq_qam16, eq_noise};

    always @($global_clock) begin
        pclk_q             <= pclk;
        eq_clk_q           <= eq_clk;
        presetn_q          <= presetn;
        eq_rst_n_q         <= eq_rst_n;
        eq_top_rst_n_q     <= eq_top_rst_n;
        psel_q             <= apb_psel;
        penable_q          <= apb_penable;
        pwrite_q           <= apb_pwrite;
        paddr_q            <= apb_paddr;
        pwdata_q           <= apb_pwdata;
        pstrb_q            <= apb_pstrb;
        pslverr_q          <= apb_pslverr;
        request_q          <= request;
        acknowledge_q      <= acknowledge;
        launch_word_q      <= launch_word;
        snapshot_request_q <= snapshot_request;
        snapshot_ack_q     <= snapshot_ack;
        snapshot_word_q    <= snapshot_word;
        clear_apply_q      <= clear_apply;
        clear_hold_q       <= clear_hold;
        config_q           <= config;
        eq_config_q        <= eq_config;
    end

    wire pclk_rise   = pclk & ~pclk_q;
    wire eq_clk_rise = eq_clk & ~eq_clk_q;

    // eq_clk side running in this step and the one before
    wire eq_running = eq_top_rst_n & eq_top_rst_n_q;

    // ----------------------------------------------------------
    // Reset pins
    // ----------------------------------------------------------

    // A pclk edge samples the pin as it was in the step before, so an
    // edge counts only when the pin was already low then.
    reg [1:0] presetn_edges  = 2'd0;
    reg [1:0] eq_rst_n_edges = 2'd0;

    wire [1:0] presetn_edges_now  = presetn_edges + {1'b0, pclk_rise & ~presetn_q & (presetn_edges != 2'd3)};
    wire [1:0] eq_rst_n_edges_now = eq_rst_n_edges + {1'b0, pclk_rise & ~eq_rst_n_q & (eq_rst_n_edges != 2'd3)};

    always @($global_clock) begin
        presetn_edges  <= presetn ? 2'd0 : presetn_edges_now;
        eq_rst_n_edges <= eq_rst_n ? 2'd0 : eq_rst_n_edges_now;
    end

    // The design has no defined state until both pins have been held
    // for their minimum length once, so the properties start there.
    reg presetn_applied  = 1'b0;
    reg eq_rst_n_applied = 1'b0;

    always @($global_clock) begin
        presetn_applied  <= presetn_applied | (presetn_edges_now >= PRESETN_EDGES);
        eq_rst_n_applied <= eq_rst_n_applied | (eq_rst_n_edges_now >= EQ_RST_N_EDGES);
    end

    wire powered = presetn_applied & eq_rst_n_applied;

    always @* begin
        // Minimum lengths, with pclk running
        if (presetn & ~presetn_q) begin
            assume (presetn_edges_now >= PRESETN_EDGES);
        end
        if (eq_rst_n & ~eq_rst_n_q) begin
            assume (eq_rst_n_edges_now >= EQ_RST_N_EDGES);
        end
    end

    // ----------------------------------------------------------
    // APB master
    // ----------------------------------------------------------

    wire sampled_setup  = psel_q & ~penable_q;
    wire sampled_access = psel_q & penable_q;

    always @* begin
        // No transfer before the first presetn
        if (!presetn_applied) begin
            assume (!apb_psel);
        end

        // Inputs change just after a pclk edge
        if (!pclk_rise) begin
            assume (apb_psel == psel_q);
            assume (apb_penable == penable_q);
            assume (apb_pwrite == pwrite_q);
            assume (apb_paddr == paddr_q);
            assume (apb_pwdata == pwdata_q);
            assume (apb_pstrb == pstrb_q);
        end

        // One setup cycle, then one access cycle with the same transfer
        if (pclk_rise & sampled_setup) begin
            assume (apb_psel & apb_penable);
            assume (apb_pwrite == pwrite_q);
            assume (apb_paddr == paddr_q);
            assume (apb_pwdata == pwdata_q);
            assume (apb_pstrb == pstrb_q);
        end
        if (pclk_rise & ~sampled_setup) begin
            assume (!apb_penable);
        end
    end

    // An access set up before the pclk side sees eq_rst_n still ends
    // with apb_pslverr = 0, and the reset stands in for its clear.
    reg eq_reset_in_transfer = 1'b0;

    always @($global_clock) begin
        if (pclk_rise & sampled_setup) begin
            eq_reset_in_transfer <= ~eq_top_rst_n;
        end else begin
            eq_reset_in_transfer <= eq_reset_in_transfer | ~eq_top_rst_n;
        end
    end

    // Clear bits of a write accepted on this edge: sticky drop, sat,
    // clamp, then DROPS and SYMBOLS
    wire       accepted     = pclk_rise & sampled_access & pwrite_q & ~pslverr_q & ~eq_reset_in_transfer;
    wire       status_clear = accepted & (paddr_q == ADDR_STATUS) & pstrb_q[0];
    wire [4:0] accept_mask  = {accepted & (paddr_q == ADDR_SYMBOLS) & pstrb_q[0],
                               accepted & (paddr_q == ADDR_DROPS) & pstrb_q[0],
                               status_clear ? pwdata_q[3:1] : 3'b0};

    // ----------------------------------------------------------
    // Configuration handshake
    // ----------------------------------------------------------

    wire launch = pclk_rise & pclk_eq_rst_n & (request != request_q);

    // eq_rst_n clears the eq_clk end at once and the pclk end on edge R
    wire eq_reset_fall = eq_rst_n_q & ~eq_rst_n;

    reg eq_reset_travelling = 1'b0;

    always @($global_clock) begin
        eq_reset_travelling <= (eq_reset_travelling | eq_reset_fall) & pclk_eq_rst_n;
    end

    wire ends_apart = eq_reset_fall | eq_reset_travelling;

    // Register file value sent by the latest launch
    reg [17:0] sent_config;

    always @($global_clock) begin
        if (launch) begin
            sent_config <= config_q;
        end
    end

    always @* begin
        if (powered & ~ends_apart) begin
            launch_word_held: assert (request_q == acknowledge_q || launch_word == launch_word_q);
            launch_word_moves_with_request: assert (launch_word == launch_word_q || request != request_q);
        end
        if (powered & eq_running & (eq_config != eq_config_q)) begin
            config_from_one_launch: assert (eq_config == sent_config);
        end
    end

    // ----------------------------------------------------------
    // Status handshake
    // ----------------------------------------------------------

    always @* begin
        if (powered & eq_running) begin
            snapshot_word_held: assert (snapshot_request_q == snapshot_ack_q || snapshot_word == snapshot_word_q);
        end
    end

    // ----------------------------------------------------------
    // Clears
    // ----------------------------------------------------------

    // Each accepted clear is registered for one pclk cycle, then waits
    // in the pending clears until a launch carries it. Two clears of a
    // bit merge while they wait, and a carried clear is consumed when
    // it acts. eq_rst_n clears the counters and sticky bits itself, so
    // it voids every clear not yet acted on.
    reg [4:0] clear_registered = 5'b0;
    reg [4:0] clear_waiting    = 5'b0;

    reg [4:0] clear_registered_now;
    reg [4:0] clear_waiting_now;

    always @* begin
        clear_registered_now = clear_registered;
        clear_waiting_now    = clear_waiting;
        if (!eq_top_rst_n) begin
            clear_registered_now = 5'b0;
            clear_waiting_now    = 5'b0;
        end else if (pclk_rise) begin
            clear_registered_now = powered ? accept_mask : 5'b0;
            clear_waiting_now    = launch ? clear_registered : (clear_waiting | clear_registered);
        end
    end

    always @($global_clock) begin
        clear_registered <= clear_registered_now;
        clear_waiting    <= clear_waiting_now;
    end

    wire in_flight = request != acknowledge;

    wire [4:0] clear_acts;
    wire [4:0] clear_unowed;
    wire [4:0] clear_dropped;
    wire [4:0] clear_two_carried;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : clear_bit
            reg [1:0] carried = 2'd0;

            wire acts    = eq_clk_rise & eq_top_rst_n & clear_apply_q & clear_hold_q[bit_index];
            wire carries = launch & clear_waiting[bit_index];

            wire owed = acts & (carried != 2'd0);

            wire [1:0] carried_now = eq_top_rst_n ? carried + {1'b0, carries} - {1'b0, owed} : 2'd0;

            wire [1:0] held = {1'b0, in_flight & launch_word[18 + bit_index]} +
                              {1'b0, clear_apply & clear_hold[bit_index]};

            always @($global_clock) begin
                carried <= carried_now;
            end

            assign clear_acts[bit_index]    = acts;
            assign clear_unowed[bit_index]  = acts & ~owed;
            assign clear_dropped[bit_index] = carried_now > held;

            assign clear_two_carried[bit_index] = carried == 2'd2;
        end
    endgenerate

    always @* begin
        if (powered) begin
            clear_never_spurious: assert (clear_unowed == 5'b0);
            clear_in_strobe:      assert ((clear_registered_now & ~(strobe_write ? strobe_mask : 5'b0)) == 5'b0);
            clear_in_pending:     assert ((clear_waiting_now & ~clear_pending) == 5'b0);
            clear_in_word:        assert (clear_dropped == 5'b0);
        end
    end

    // ----------------------------------------------------------
    // Reachable cases
    // ----------------------------------------------------------

    // A clear that waits while presetn holds the register file
    reg kept_through_presetn = 1'b0;

    always @($global_clock) begin
        kept_through_presetn <= eq_top_rst_n & (kept_through_presetn |
            (~pclk_rst_n & ((clear_registered_now | clear_waiting_now) != 5'b0)));
    end

    always @* begin
        if (powered) begin
            launch_at_presetn:    cover (launch & ~pclk_rst_n);
            clear_after_presetn:  cover (kept_through_presetn & (clear_acts != 5'b0));
            clear_twice_carried:  cover (clear_two_carried != 5'b0);
            snapshot_taken:       cover (snapshot_ack != snapshot_ack_q);
            config_enabled:       cover (eq_running & eq_clk_rise & eq_enable & ~eq_config_q[17]);
        end
    end

endmodule
