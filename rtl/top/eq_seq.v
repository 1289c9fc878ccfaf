// --------------------------------------------------------------
// eq_seq.v    Symbol admission and pass sequencing
// --------------------------------------------------------------

module eq_seq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,
    input  wire [3:0]  in_valid,
    input  wire [3:0]  in_first,
    input  wire [7:0]  in_symbol,
    input  wire        cfg_ok,
    input  wire        cfg_enable,
    input  wire        cfg_qam16,
    input  wire [15:0] cfg_noise,
    input  wire        branch_warm,
    input  wire        branch_busy,
    input  wire        gram_beat,
    input  wire        ldl_done,
    input  wire        subst_done,
    output wire [3:0]  gate,
    output wire [3:0]  gate_wbuf,
    output reg         seq_start,
    output reg  [1:0]  seq_pass,
    output reg         seq_rbuf,
    output reg  [1:0]  seq_symbol,
    output reg  [7:0]  seq_period,
    output wire        pass_cancel,
    output reg         qam16,
    output reg  [15:0] noise,
    output reg         output_enable,
    output reg         warm,
    output wire        busy,
    output reg         drop_event
);

    localparam [9:0] BEATS  = 10'd853;
    localparam [4:0] WINDOW = 5'd16;
    localparam [1:0] PASS_S  = 2'd1;
    localparam [1:0] PASS_C1 = 2'd2;
    localparam [1:0] PASS_C2 = 2'd3;

    // ==============================================================
    // Admission
    // ==============================================================

    reg        open;
    reg  [4:0] age;
    reg  [3:0] joined;
    reg  [9:0] count0;
    reg  [9:0] count1;
    reg  [9:0] count2;
    reg  [9:0] count3;
    reg  [1:0] open_symbol;
    reg  [7:0] open_period;
    reg        write_buf;
    reg  [7:0] base_period;
    reg  [3:0] since_admit;
    reg  [1:0] buffer_busy;
    reg        drop_pending;

    wire [3:0] first = in_valid & in_first;
    wire [3:0] beat  = in_valid & ~in_first;
    wire [1:0] symbol0 = in_symbol[1:0];
    wire [1:0] symbol1 = in_symbol[3:2];
    wire [1:0] symbol2 = in_symbol[5:4];
    wire [1:0] symbol3 = in_symbol[7:6];

    wire [3:0] full = {count3 == BEATS, count2 == BEATS, count1 == BEATS, count0 == BEATS};

    // Symbol number of a new symbol: lowest stream with a first
    wire [1:0] lead_symbol = first[0] ? symbol0 : (first[1] ? symbol1 : (first[2] ? symbol2 : symbol3));
    wire [3:0] lead_match  = {symbol3 == lead_symbol, symbol2 == lead_symbol, symbol1 == lead_symbol, symbol0 == lead_symbol};
    wire [3:0] open_match  = {symbol3 == open_symbol, symbol2 == open_symbol, symbol1 == open_symbol, symbol0 == open_symbol};

    // Open symbol, this cycle
    wire [3:0] join_now    = first & ~joined;
    wire       join_late   = (|join_now) & (age > WINDOW);
    wire       join_wrong  = |(join_now & ~open_match);
    wire       window_out  = (age > WINDOW) & ~(&joined);
    wire       extra_beat  = |(beat & joined & full);
    wire [3:0] beat_take   = beat & joined & ~full;
    wire [3:0] reached     = (full | (beat_take & {count3 == BEATS - 10'd1, count2 == BEATS - 10'd1, count1 == BEATS - 10'd1, count0 == BEATS - 10'd1}));
    wire       all_reached = (&joined) & (&reached);
    wire       restart     = |(first & joined);
    wire       open_fail   = open & (join_late | join_wrong | window_out | extra_beat | restart);
    wire       admit       = open & ~open_fail & all_reached;

    // New symbol, this cycle
    wire       open_now    = (~open & (|first)) | (open & restart);
    wire [1:0] buffer_free = ~buffer_busy & ~({write_buf, ~write_buf} & {2{admit}});
    wire       start_ok    = (|buffer_free) & cfg_ok & cfg_enable & (&(lead_match | ~first));
    wire       start_buf   = ~buffer_free[0];
    wire       open_start  = open_now & start_ok;
    wire       start_fail  = open_now & ~start_ok;

    wire       keep_open   = open & ~open_fail & ~admit;

    // A completing symbol and a new one can share a cycle, so the
    // receive buffer is chosen per stream.
    wire [3:0] gate_new = first & {4{open_start}};
    wire [3:0] gate_old = (beat_take | join_now) & {4{keep_open | admit}};

    assign gate      = gate_new | gate_old;
    assign gate_wbuf = (gate_new & {4{start_buf}}) | (~gate_new & {4{write_buf}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open         <= 1'b0;
            drop_event   <= 1'b0;
            drop_pending <= 1'b0;
        end else begin
            // Two of the three owe a second pulse. All three never meet,
            // because no symbol is open while a pulse is owed.
            drop_event   <= open_fail | start_fail | drop_pending;
            drop_pending <= (open_fail & start_fail) | ((open_fail | start_fail) & drop_pending);
            if (open_start) begin
                open <= 1'b1;
            end else if (!keep_open) begin
                open <= 1'b0;
            end
        end
    end

    // Symbol periods in which nothing opens
    // The period count also advances once for each of them, so that the
    // first pilots after an outage are never paired with those before it
    // as if four periods apart. After eight missed periods the count
    // stands still (below), so the timer stops there.
    localparam [14:0] IDLE_FIRST = 15'd22301;
    localparam [14:0] IDLE_NEXT  = 15'd7434;
    localparam [3:0]  IDLE_CAP   = 4'd8;

    reg  [14:0] idle_cycles;
    reg  [3:0]  idle_periods;

    wire idle_tick = (idle_periods != IDLE_CAP) & (idle_cycles == IDLE_FIRST) & ~open_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles  <= 15'd0;
            idle_periods <= IDLE_CAP;
        end else if (open_now) begin
            idle_cycles  <= 15'd0;
            idle_periods <= 4'd0;
        end else if (idle_tick) begin
            idle_cycles  <= IDLE_NEXT;
            idle_periods <= idle_periods + 4'd1;
        end else if (idle_periods != IDLE_CAP) begin
            idle_cycles  <= idle_cycles + 15'd1;
        end
    end

    // Period count
    // It advances once for each symbol opened and each missed period, but
    // never more than eight beyond the count of the last admitted symbol:
    // from eight on, every phase restarts and every age is at its cap, so
    // a longer run of drops or missed periods changes nothing and cannot
    // wrap the 8-bit count to a gap of four. since_admit counts from the
    // admitted symbol's own opening, one plus the missed periods since.
    localparam [3:0] COUNT_CAP = 4'd8;

    wire [3:0] since_open   = idle_periods + {3'd0, idle_tick} + 4'd1;
    wire [7:0] period_count = base_period + {4'd0, since_admit};

    // Open symbol state
    // It changes only with a beat on some stream, while a symbol is open
    // or on an idle period, and so do the admitted symbols' numbers and
    // periods below.
    wire admit_clk;

    clock_gate u_admit_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (open | (|in_valid) | idle_tick),
        .test_en (test_en),
        .gclk    (admit_clk)
    );

    always @(posedge admit_clk or negedge rst_n) begin
        if (!rst_n) begin
            age          <= 5'd0;
            joined       <= 4'd0;
            count0       <= 10'd0;
            count1       <= 10'd0;
            count2       <= 10'd0;
            count3       <= 10'd0;
            open_symbol  <= 2'd0;
            open_period  <= 8'd0;
            write_buf    <= 1'b0;
            base_period  <= 8'd0;
            since_admit  <= 4'd0;
        end else begin
            if (admit) begin
                base_period <= open_period;
                since_admit <= (since_open > COUNT_CAP) ? COUNT_CAP : since_open;
            end else if ((open_now | idle_tick) & (since_admit != COUNT_CAP)) begin
                since_admit <= since_admit + 4'd1;
            end
            if (open_start) begin
                age         <= 5'd1;
                joined      <= first;
                count0      <= {9'd0, first[0]};
                count1      <= {9'd0, first[1]};
                count2      <= {9'd0, first[2]};
                count3      <= {9'd0, first[3]};
                open_symbol <= lead_symbol;
                open_period <= period_count;
                write_buf   <= start_buf;
            end else if (keep_open) begin
                age <= (age > WINDOW) ? age : age + 5'd1;
                if (join_now[0] | beat_take[0]) begin
                    count0 <= count0 + 10'd1;
                end
                if (join_now[1] | beat_take[1]) begin
                    count1 <= count1 + 10'd1;
                end
                if (join_now[2] | beat_take[2]) begin
                    count2 <= count2 + 10'd1;
                end
                if (join_now[3] | beat_take[3]) begin
                    count3 <= count3 + 10'd1;
                end
                joined <= joined | join_now;
            end
        end
    end

    // ==============================================================
    // Admitted symbols, in order
    // ==============================================================

    reg  [1:0] queue_count;
    reg        queue_buf0;
    reg        queue_buf1;
    reg  [1:0] buf_symbol0;
    reg  [1:0] buf_symbol1;
    reg  [7:0] buf_period0;
    reg  [7:0] buf_period1;

    reg        active;
    reg  [1:0] pass;
    reg        proc_buf;
    reg  [9:0] pass_beats;
    reg  [4:0] quiet;
    reg        unit_done;

    wire       take    = ~active & (queue_count != 2'd0);
    wire       pass_release = active & (pass == PASS_C2) & (pass_beats == BEATS) & unit_done & (quiet > WINDOW);
    wire       advance = active & (pass != PASS_C2) & (pass_beats == BEATS) & unit_done & (quiet > WINDOW);

    always @(posedge admit_clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_symbol0 <= 2'd0;
            buf_symbol1 <= 2'd0;
            buf_period0 <= 8'd0;
            buf_period1 <= 8'd0;
        end else if (admit) begin
            if (write_buf) begin
                buf_symbol1 <= open_symbol;
                buf_period1 <= open_period;
            end else begin
                buf_symbol0 <= open_symbol;
                buf_period0 <= open_period;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_buf0  <= 1'b0;
            queue_buf1  <= 1'b0;
            buffer_busy <= 2'b00;
        end else begin
            buffer_busy <= (buffer_busy | ({write_buf, ~write_buf} & {2{admit}})) & ~({proc_buf, ~proc_buf} & {2{pass_release}});
            if (take) begin
                queue_buf0 <= queue_buf1;
                if (admit) begin
                    if (queue_count == 2'd1) begin
                        queue_buf0 <= write_buf;
                    end else begin
                        queue_buf1 <= write_buf;
                    end
                end else begin
                    queue_count <= queue_count - 2'd1;
                end
            end else if (admit) begin
                queue_count <= queue_count + 2'd1;
                if (queue_count == 2'd0) begin
                    queue_buf0 <= write_buf;
                end else begin
                    queue_buf1 <= write_buf;
                end
            end
        end
    end

    // ==============================================================
    // Pass sequencing
    // ==============================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            pass       <= 2'd0;
            pass_beats <= 10'd0;
            quiet      <= 5'd0;
            unit_done  <= 1'b0;
            seq_start  <= 1'b0;
        end else begin
            seq_start <= take | advance;
            if (take) begin
                active <= 1'b1;
                pass   <= PASS_S;
            end else if (advance) begin
                pass <= pass + 2'd1;
            end else if (pass_release) begin
                active <= 1'b0;
                pass   <= 2'd0;
            end
            if (take | advance) begin
                pass_beats <= 10'd0;
                quiet      <= 5'd0;
                unit_done  <= 1'b0;
            end else if (active) begin
                if (gram_beat) begin
                    pass_beats <= pass_beats + 10'd1;
                    quiet      <= 5'd0;
                end else if (quiet <= WINDOW) begin
                    quiet <= quiet + 5'd1;
                end
                if ((pass == PASS_S) ? ldl_done : subst_done) begin
                    unit_done <= 1'b1;
                end
            end
        end
    end

    // Pass command and symbol settings
    // They change only on take, or on advance, which needs unit_done.
    wire pass_clk;

    clock_gate u_pass_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (take | (active & unit_done)),
        .test_en (test_en),
        .gclk    (pass_clk)
    );

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            proc_buf      <= 1'b0;
            seq_pass      <= 2'd0;
            seq_rbuf      <= 1'b0;
            seq_symbol    <= 2'd0;
            seq_period    <= 8'd0;
            qam16         <= 1'b0;
            noise         <= 16'd0;
            output_enable <= 1'b0;
            warm          <= 1'b0;
        end else begin
            if (take) begin
                proc_buf   <= queue_buf0;
                seq_pass   <= PASS_S;
                seq_rbuf   <= queue_buf0;
                seq_symbol <= queue_buf0 ? buf_symbol1 : buf_symbol0;
                seq_period <= queue_buf0 ? buf_period1 : buf_period0;
                qam16      <= cfg_qam16;
                noise      <= cfg_noise;
            end else if (advance) begin
                seq_pass <= pass + 2'd1;
            end
            if (advance & (pass == PASS_S)) begin
                output_enable <= branch_warm;
                warm          <= branch_warm;
            end
        end
    end

    assign pass_cancel = active & ((pass == PASS_C1) | (pass == PASS_C2));
    assign busy        = active | (queue_count != 2'd0) | branch_busy;

endmodule
