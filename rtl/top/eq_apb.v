// --------------------------------------------------------------
// eq_apb.v    APB4 register file
// --------------------------------------------------------------

module eq_apb #(
    parameter [15:0] NOISE_FLOOR = 16'd16
) (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        eq_rst_n,
    input  wire        eq_ready,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    output wire        pready,
    output wire [31:0] prdata,
    output wire        pslverr,
    output wire        cfg_enable,
    output wire        cfg_qam16,
    output wire [15:0] cfg_noise,
    output wire        cfg_write,
    output wire        clear_write,
    output wire [4:0]  clear_mask,
    input  wire [5:0]  stat_flags,
    input  wire [15:0] stat_drops,
    input  wire [15:0] stat_symbols
);

    // ----------------------------------------------------------
    // Register map
    // ----------------------------------------------------------

    localparam [11:0] ADDR_ID      = 12'h000;
    localparam [11:0] ADDR_CTRL    = 12'h004;
    localparam [11:0] ADDR_NOISE   = 12'h008;
    localparam [11:0] ADDR_STATUS  = 12'h00C;
    localparam [11:0] ADDR_DROPS   = 12'h010;
    localparam [11:0] ADDR_SYMBOLS = 12'h014;
    localparam [31:0] ID_VALUE     = 32'h5645_0001;

    // ----------------------------------------------------------
    // Address decode
    // ----------------------------------------------------------

    wire hit_id      = (paddr == ADDR_ID);
    wire hit_ctrl    = (paddr == ADDR_CTRL);
    wire hit_noise   = (paddr == ADDR_NOISE);
    wire hit_status  = (paddr == ADDR_STATUS);
    wire hit_drops   = (paddr == ADDR_DROPS);
    wire hit_symbols = (paddr == ADDR_SYMBOLS);
    wire hit_any     = hit_id | hit_ctrl | hit_noise | hit_status | hit_drops | hit_symbols;

    // Upper bytes hold no register bits
    wire unused_upper = ^{pwdata[31:16], pstrb[3:2]};

    wire setup_phase  = psel & ~penable;
    wire access_phase = psel & penable;

    // Registers behind eq_clk are refused while that domain is in reset.
    wire access_error = ~hit_any | (~eq_ready & ~hit_id);

    // ----------------------------------------------------------
    // Read data
    // ----------------------------------------------------------

    reg        ctrl_enable;
    reg        ctrl_qam16;
    reg [15:0] noise;

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'b0;
        if (hit_id) begin
            read_value = ID_VALUE;
        end
        if (hit_ctrl) begin
            read_value[1:0] = {ctrl_qam16, ctrl_enable};
        end
        if (hit_noise) begin
            read_value[15:0] = noise;
        end
        if (hit_status) begin
            read_value[5:0] = stat_flags;
        end
        if (hit_drops) begin
            read_value[15:0] = stat_drops;
        end
        if (hit_symbols) begin
            read_value[15:0] = stat_symbols;
        end
    end

    // ----------------------------------------------------------
    // Transfer state
    // ----------------------------------------------------------

    // The response is registered in the setup phase because the APB
    // budgets leave no time for a combinational path from the bus.
    reg        ready_q;
    reg        access_ok;
    reg        pslverr_q;
    reg [31:0] prdata_q;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q   <= 1'b0;
            access_ok <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q  <= 32'b0;
        end else begin
            ready_q <= 1'b1;
            if (setup_phase) begin
                access_ok <= ~access_error;
                pslverr_q <= access_error;
                if (access_error | pwrite) begin
                    prdata_q <= 32'b0;
                end else begin
                    prdata_q <= read_value;
                end
            end else begin
                access_ok <= 1'b0;
                pslverr_q <= 1'b0;
                prdata_q  <= 32'b0;
            end
        end
    end

    assign pready  = 1'b1;
    assign prdata  = prdata_q;
    assign pslverr = pslverr_q | ~ready_q;

    // ----------------------------------------------------------
    // Register writes
    // ----------------------------------------------------------

    wire write_ok = access_phase & pwrite & access_ok;

    wire [15:0] noise_merged;
    wire [15:0] noise_next;

    assign noise_merged[15:8] = pstrb[1] ? pwdata[15:8] : noise[15:8];
    assign noise_merged[7:0]  = pstrb[0] ? pwdata[7:0] : noise[7:0];
    assign noise_next         = (noise_merged < NOISE_FLOOR) ? NOISE_FLOOR : noise_merged;

    wire ctrl_write   = write_ok & hit_ctrl & pstrb[0];
    wire noise_write  = write_ok & hit_noise & (pstrb[1] | pstrb[0]);
    wire status_write = write_ok & hit_status & pstrb[0];

    // A write to either counter clears it, whatever the data
    wire drops_write   = write_ok & hit_drops & pstrb[0];
    wire symbols_write = write_ok & hit_symbols & pstrb[0];

    reg       cfg_write_q;
    reg       clear_write_q;
    reg [4:0] clear_mask_q;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_qam16  <= 1'b0;
            noise       <= NOISE_FLOOR;
            cfg_write_q <= 1'b0;
        end else begin
            if (ctrl_write) begin
                ctrl_enable <= pwdata[0];
                ctrl_qam16  <= pwdata[1];
            end
            if (noise_write) begin
                noise <= noise_next;
            end
            cfg_write_q <= ctrl_write | noise_write;
        end
    end

    // The clear strobe belongs to the pending clears, which presetn
    // leaves alone, so a clear accepted just before presetn acts is kept.
    always @(posedge pclk or negedge eq_rst_n) begin
        if (!eq_rst_n) begin
            clear_write_q <= 1'b0;
            clear_mask_q  <= 5'b0;
        end else begin
            clear_write_q <= status_write | drops_write | symbols_write;
            clear_mask_q[4] <= symbols_write;
            clear_mask_q[3] <= drops_write;
            if (status_write) begin
                clear_mask_q[2:0] <= pwdata[3:1];
            end else begin
                clear_mask_q[2:0] <= 3'b0;
            end
        end
    end

    assign cfg_enable  = ctrl_enable;
    assign cfg_qam16   = ctrl_qam16;
    assign cfg_noise   = noise;
    assign cfg_write   = cfg_write_q;
    assign clear_write = clear_write_q;
    assign clear_mask  = clear_mask_q;

endmodule
