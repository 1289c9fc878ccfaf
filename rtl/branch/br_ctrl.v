// --------------------------------------------------------------
// br_ctrl.v    Pass sequencing and soft-symbol intake
// --------------------------------------------------------------

`include "eq_config.vh"

module br_ctrl #(
    parameter MULTIPLIERS = `EQ_MULTIPLIERS
) (
    input  wire         clk,
    input  wire         data_clk,
    input  wire         rst_n,
    input  wire         test_en,

    input  wire         seq_start,
    input  wire [1:0]   seq_pass,
    input  wire         seq_rbuf,
    input  wire [1:0]   seq_symbol,
    input  wire [7:0]   seq_period,
    input  wire         soft_valid,
    input  wire [31:0]  soft_data,

    input  wire         primed,

    output reg          busy,
    output reg          pass_start,
    output reg          pass_s,
    output reg          pass_asc,
    output reg          rbuf,
    output reg  [1:0]   symbol,
    output reg  [7:0]   period,

    output reg  [2:0]   slot,
    output wire         boundary,
    output wire         feed,

    output wire [127:0] soft_window,

    output wire         capture
);

    localparam C_CYCLES = (MULTIPLIERS <= 2) ? 5 : 4;

    // Slot of the last product of a gram beat (pass S) or of the combining
    // products (C passes), taken from the schedule in br_mac
    localparam [2:0] LAST_SLOT_S = (MULTIPLIERS <= 2) ? 3'd3 : 3'd2;
    localparam [2:0] LAST_SLOT_C = (MULTIPLIERS <= 2) ? 3'd4 : 3'd3;

    localparam [9:0] FEEDS       = 10'd856;
    localparam [9:0] CARRIERS    = 10'd853;
    localparam       SOFT_DEPTH  = 5;

    // ----------------------------------------------------------
    // Pass commands
    // ----------------------------------------------------------

    reg        running;
    reg [9:0]  beats;

    wire [2:0] slot_last = pass_s ? 3'd5 : C_CYCLES[2:0] - 3'd1;
    wire       pass_end  = capture & (beats == CARRIERS - 10'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            pass_start <= 1'b0;
            pass_s     <= 1'b0;
            pass_asc   <= 1'b0;
            rbuf       <= 1'b0;
            symbol     <= 2'd0;
            period     <= 8'd0;
        end else begin
            pass_start <= seq_start;
            if (seq_start) begin
                busy     <= 1'b1;
                pass_s   <= (seq_pass == 2'd1);
                pass_asc <= (seq_pass != 2'd2);
                rbuf     <= seq_rbuf;
                symbol   <= seq_symbol;
                period   <= seq_period;
            end else if (pass_end) begin
                busy <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------
    // Cadence
    // ----------------------------------------------------------

    // Every cadence is slot_last+1 cycles long and ends with a boundary
    // cycle, where the windows advance if the next carrier can start.
    reg  [9:0] feeds;
    reg        valid_now;
    reg        valid_prev;
    wire       soft_ready;

    wire feed_pops = (feeds >= 10'd3) & (feeds <= CARRIERS);

    assign boundary = running & (slot == slot_last);
    assign feed     = boundary & (feeds != FEEDS) & (pass_s | ~feed_pops | soft_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            slot       <= 3'd0;
            feeds      <= 10'd0;
            valid_now  <= 1'b0;
            valid_prev <= 1'b0;
        end else if (pass_start) begin
            running    <= 1'b0;
            slot       <= 3'd0;
            feeds      <= 10'd0;
            valid_now  <= 1'b0;
            valid_prev <= 1'b0;
        end else if (pass_end) begin
            running <= 1'b0;
        end else if (~running) begin
            if (primed & busy) begin
                running <= 1'b1;
                slot    <= slot_last;
            end
        end else begin
            slot <= boundary ? 3'd0 : slot + 3'd1;
            if (boundary) begin
                valid_prev <= valid_now;
                valid_now  <= feed & (feeds >= 10'd3);
            end
            if (feed) begin
                feeds <= feeds + 10'd1;
            end
        end
    end

    reg [2:0] slot_mul;
    reg [2:0] slot_add;
    reg [2:0] slot_rnd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_mul <= 3'd0;
            slot_add <= 3'd0;
            slot_rnd <= 3'd0;
        end else begin
            slot_mul <= slot;
            slot_add <= slot_mul;
            slot_rnd <= slot_add;
        end
    end

    // ----------------------------------------------------------
    // Gram beat capture
    // ----------------------------------------------------------

    reg [2:0] slot_out;
    reg [3:0] valid_pipe;

    wire valid_issue = pass_s ? valid_now : valid_prev;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_out   <= 3'd0;
            valid_pipe <= 4'd0;
            beats      <= 10'd0;
        end else begin
            slot_out   <= slot_rnd;
            valid_pipe <= {valid_pipe[2:0], running & valid_issue};
            if (pass_start) begin
                beats <= 10'd0;
            end else if (capture) begin
                beats <= beats + 10'd1;
            end
        end
    end

    assign capture = valid_pipe[3] & (slot_out == (pass_s ? LAST_SLOT_S : LAST_SLOT_C));

    // ----------------------------------------------------------
    // Soft-symbol intake
    // ----------------------------------------------------------

    // The first two beats go straight into the window, later ones wait
    // in the queue for the cadence that needs them. The intake is cleared
    // at the end of a pass, because a beat can arrive with pass_start.
    reg  [1:0]  prefill;
    reg  [31:0] queue [0:SOFT_DEPTH-1];
    reg  [2:0]  queue_count;
    reg  [31:0] soft_slot [0:4];

    wire soft_beat    = soft_valid & busy & ~pass_s;
    wire soft_direct  = soft_beat & (prefill != 2'd2);
    wire soft_push    = soft_beat & (prefill == 2'd2);
    wire soft_pop     = feed & feed_pops & ~pass_s;
    wire soft_zero    = feed & (feeds > CARRIERS) & ~pass_s;
    wire soft_shift   = soft_direct | soft_pop | soft_zero;

    wire [31:0] soft_in = soft_direct ? soft_data : (soft_pop ? queue[0] : 32'd0);

    assign soft_ready = (queue_count != 3'd0);

    integer i;
    integer j;

    // Intake clocks
    // Pushes, pops and direct beats fall in a cancellation pass, on a soft
    // beat or a cadence boundary. The slots also clear at the end of a pass.
    wire queue_clk;
    wire slot_clk;

    clock_gate u_gate_queue (
        .clk     (data_clk),
        .rst_n   (rst_n),
        .en      (~pass_s & (soft_valid | boundary)),
        .test_en (test_en),
        .gclk    (queue_clk)
    );

    clock_gate u_gate_slot (
        .clk     (data_clk),
        .rst_n   (rst_n),
        .en      (pass_end | ~pass_s & (boundary | soft_valid & (prefill != 2'd2))),
        .test_en (test_en),
        .gclk    (slot_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            prefill     <= 2'd0;
            queue_count <= 3'd0;
        end else if (pass_end) begin
            prefill     <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (soft_direct) begin
                prefill <= prefill + 2'd1;
            end
            queue_count <= queue_count + (soft_push ? 3'd1 : 3'd0) - (soft_pop ? 3'd1 : 3'd0);
        end
    end

    always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < SOFT_DEPTH; i = i + 1) begin
                queue[i] <= 32'd0;
            end
        end else if (~pass_end) begin
            if (soft_pop) begin
                for (i = 0; i < SOFT_DEPTH - 1; i = i + 1) begin
                    queue[i] <= queue[i + 1];
                end
            end
            if (soft_push) begin
                queue[queue_count - (soft_pop ? 3'd1 : 3'd0)] <= soft_data;
            end
        end
    end

    always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (j = 0; j < 5; j = j + 1) begin
                soft_slot[j] <= 32'd0;
            end
        end else if (pass_end) begin
            for (j = 0; j < 5; j = j + 1) begin
                soft_slot[j] <= 32'd0;
            end
        end else if (soft_shift) begin
            if (pass_asc) begin
                for (j = 0; j < 4; j = j + 1) begin
                    soft_slot[j] <= soft_slot[j + 1];
                end
                soft_slot[4] <= soft_in;
            end else begin
                for (j = 1; j < 5; j = j + 1) begin
                    soft_slot[j] <= soft_slot[j - 1];
                end
                soft_slot[0] <= soft_in;
            end
        end
    end

    genvar g;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_soft
            assign soft_window[32*g +: 32]      = soft_slot[g];
            assign soft_window[32*g + 64 +: 32] = soft_slot[g + 3];
        end
    endgenerate

endmodule
