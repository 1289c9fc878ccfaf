// --------------------------------------------------------------
// br_prbs.v    Pilot PRBS, three carriers per step
// --------------------------------------------------------------

module br_prbs (
    input  wire clk,
    input  wire rst_n,
    input  wire restart,
    input  wire step,
    output wire bit_out
);

    localparam [10:0] SEED = 11'h7ff;

    // Sequence bits w[k] .. w[k+10] of the next step, w[k] in bit 0
    reg [10:0] window;

    function [10:0] advance;
        input [10:0] state;
        begin
            advance = {state[0] ^ state[2], state[10:1]};
        end
    endfunction

    wire [10:0] start_state = advance(advance(advance(SEED)));
    wire [10:0] next_state  = advance(advance(advance(window)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= SEED;
        end else if (restart) begin
            window <= start_state;
        end else if (step) begin
            window <= next_state;
        end
    end

    assign bit_out = restart ? SEED[0] : window[0];

endmodule
