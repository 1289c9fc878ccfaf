// --------------------------------------------------------------
// br_input.v    FFT stream capture into receive buffers
// --------------------------------------------------------------

module br_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,

    input  wire        fft_valid,
    input  wire        fft_first,
    input  wire [23:0] fft_data,
    input  wire        seq_wbuf,

    output reg         wr_en,
    output reg         wr_buf,
    output reg  [8:0]  wr_addr,
    output reg  [63:0] wr_data
);

    localparam [9:0] LAST_CARRIER = 10'd852;

    reg        receiving;
    reg [9:0]  carrier;
    reg [23:0] even_data;
    reg        symbol_buf;

    // Carrier index of this beat
    wire [9:0] beat_carrier = fft_first ? 10'd0 : carrier;
    wire       beat_take    = fft_valid & (fft_first | receiving);
    wire       beat_buf     = fft_first ? seq_wbuf : symbol_buf;

    // Beat clock
    wire beat_clk;

    clock_gate u_gate_beat (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (fft_valid),
        .test_en (test_en),
        .gclk    (beat_clk)
    );

    // Beat counter
    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving  <= 1'b0;
            carrier    <= 10'd0;
            symbol_buf <= 1'b0;
        end else if (beat_take) begin
            receiving  <= (beat_carrier != LAST_CARRIER);
            carrier    <= beat_carrier + 10'd1;
            symbol_buf <= beat_buf;
        end
    end

    // Even carrier waits for its odd partner
    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_data <= 24'd0;
        end else if (beat_take & ~beat_carrier[0]) begin
            even_data <= fft_data;
        end
    end

    // Write request, one word per carrier pair
    wire pair_done = beat_take & (beat_carrier[0] | (beat_carrier == LAST_CARRIER));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= pair_done;
        end
    end

    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_buf  <= 1'b0;
            wr_addr <= 9'd0;
            wr_data <= 64'd0;
        end else if (pair_done) begin
            wr_buf  <= beat_buf;
            wr_addr <= beat_carrier[9:1];
            if (beat_carrier[0]) begin
                wr_data <= {8'd0, fft_data, 8'd0, even_data};
            end else begin
                wr_data <= {32'd0, 8'd0, fft_data};
            end
        end
    end

endmodule
