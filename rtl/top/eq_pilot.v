// --------------------------------------------------------------
// eq_pilot.v    Descending scattered-pilot flag and PRBS sign
// --------------------------------------------------------------

module eq_pilot (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire       step,
    input  wire [1:0] symbol,
    output wire       pilot,
    output wire       negative
);

    // Reference bits w_852 .. w_862 of x^11 + x^2 + 1 from all ones,
    // bit i holding w_(852+i). Each step moves one carrier down using
    // w_(n-1) = w_(n+10) ^ w_(n+1).
    localparam [10:0] TOP_WINDOW = 11'h3AB;

    reg [10:0] sequence_window;
    reg [3:0]  position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_window <= TOP_WINDOW;
            position        <= 4'd0;
        end else if (start) begin
            sequence_window <= TOP_WINDOW;
            position        <= 4'd0;
        end else if (step) begin
            sequence_window <= {sequence_window[9:0], sequence_window[10] ^ sequence_window[1]};
            position        <= (position == 4'd0) ? 4'd11 : position - 4'd1;
        end
    end

    wire [3:0] pilot_position = {1'b0, symbol, 1'b0} + {2'b00, symbol};

    assign pilot    = (position == pilot_position);
    assign negative = sequence_window[0];

endmodule
