// --------------------------------------------------------------
// reset_x_tb.sv    Control outputs known after minimum resets
// --------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------
  localparam real EQ_PERIOD        = 8.474;
  localparam real PCLK_PERIOD      = 20.0;
  localparam real PCLK_OFFSET      = 3.7071;
  localparam int  EQ_RESET_CYCLES  = 8;
  localparam int  APB_RESET_CYCLES = 4;
  localparam int  PRE_RESET_CYCLES = 3;
  localparam int  APB_SETTLE       = 3;
  localparam int  EQ_CHECK_CYCLES  = 200;
  localparam int  APB_CHECK_CYCLES = 100;
  localparam int  MAX_REPORTS      = 20;

  localparam logic [11:0] READ_ADDRESSES [7] = '{12'h000, 12'h004, 12'h008, 12'h00C,
                                                 12'h010, 12'h014, 12'h020};

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  logic eq_clk = 1'b0;
  logic pclk   = 1'b0;

  initial
    forever #(EQ_PERIOD / 2.0) eq_clk = ~eq_clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------
  logic eq_rst_n = 1'b1;
  logic presetn  = 1'b1;

`ifdef RESET_X_BRANCH
  wire         gram_valid;
  wire [111:0] gram_data;
  wire         stat_warm;
  wire         stat_busy;
  wire [3:0]   scan_out;

  eq_branch dut (
    .eq_clk     (eq_clk),
    .eq_rst_n   (eq_rst_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .fft_valid  (1'b0),
    .fft_first  (1'b0),
    .fft_data   (24'd0),
    .seq_wbuf   (1'b0),
    .seq_start  (1'b0),
    .seq_pass   (2'd0),
    .seq_rbuf   (1'b0),
    .seq_symbol (2'd0),
    .seq_period (8'd0),
    .soft_valid (1'b0),
    .soft_data  (32'd0),
    .gram_valid (gram_valid),
    .gram_data  (gram_data),
    .stat_warm  (stat_warm),
    .stat_busy  (stat_busy)
  );

  wire [2:0] eq_control = {gram_valid, stat_warm, stat_busy};
  wire [0:0] p_control  = 1'b0;
  localparam string EQ_NAMES = "{gram_valid, stat_warm, stat_busy}";
  localparam string P_NAMES  = "none";
`else
  wire         dm_valid;
  wire  [11:0] dm_i;
  wire  [11:0] dm_q;
  wire  [7:0]  dm_rel;
  wire  [9:0]  dm_carrier;
  wire  [1:0]  dm_symbol;
  wire         dm_last;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  wire         apb_pready;
  wire  [31:0] apb_prdata;
  wire         apb_pslverr;
  wire  [19:0] scan_out;

  vesoul_eq dut (
    .eq_clk      (eq_clk),
    .eq_rst_n    (eq_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fft0_valid  (1'b0),
    .fft0_first  (1'b0),
    .fft0_data   (24'd0),
    .fft0_symbol (2'd0),
    .fft1_valid  (1'b0),
    .fft1_first  (1'b0),
    .fft1_data   (24'd0),
    .fft1_symbol (2'd0),
    .fft2_valid  (1'b0),
    .fft2_first  (1'b0),
    .fft2_data   (24'd0),
    .fft2_symbol (2'd0),
    .fft3_valid  (1'b0),
    .fft3_first  (1'b0),
    .fft3_data   (24'd0),
    .fft3_symbol (2'd0),
    .dm_valid    (dm_valid),
    .dm_ready    (1'b1),
    .dm_i        (dm_i),
    .dm_q        (dm_q),
    .dm_rel      (dm_rel),
    .dm_carrier  (dm_carrier),
    .dm_symbol   (dm_symbol),
    .dm_last     (dm_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_pready  (apb_pready),
    .apb_prdata  (apb_prdata),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // The output data ports count only while dm_valid is high.
  wire [1:0]  eq_control = {dm_valid, dm_last};
  wire [33:0] p_control  = {apb_pready, apb_pslverr, apb_prdata};
  localparam string EQ_NAMES = "{dm_valid, dm_last}";
  localparam string P_NAMES  = "{apb_pready, apb_pslverr, apb_prdata}";
  wire [43:0] dm_data = {dm_symbol, dm_carrier, dm_i, dm_q, dm_rel};
`endif

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------
  bit eq_checking = 0;
  bit p_checking  = 0;
  bit eq_done     = 0;
  bit p_done      = 0;
  int eq_checks   = 0;
  int p_checks    = 0;
  int errors      = 0;

  task automatic flag(string names, string value, string clock);
    if (errors < MAX_REPORTS)
      $display("reset_x: at %t, %s = %s in the %s cycle", $realtime, names, value, clock);
    errors++;
  endtask

  // Sampled in the middle of each clock's low phase
  always @(negedge eq_clk) begin
    if (eq_checking) begin
      eq_checks++;
      if ($isunknown(eq_control))
        flag(EQ_NAMES, $sformatf("%b", eq_control), "eq_clk");
`ifndef RESET_X_BRANCH
      if (dm_valid === 1'b1 && $isunknown(dm_data))
        flag("{dm_symbol, dm_carrier, dm_i, dm_q, dm_rel}", $sformatf("%h", dm_data), "eq_clk");
`endif
    end
  end

  always @(negedge pclk) begin
    if (p_checking) begin
      p_checks++;
      if ($isunknown(p_control))
        flag(P_NAMES, $sformatf("%h", p_control), "pclk");
    end
  end

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin : eq_side
    repeat (PRE_RESET_CYCLES) @(posedge eq_clk);
    #(EQ_PERIOD / 3.0) eq_rst_n = 1'b0;
    #(EQ_RESET_CYCLES * EQ_PERIOD) eq_rst_n = 1'b1;

    // The regions stay held for four more edges, so checking from the
    // release also finds a register that has only lost its reset.
    eq_checking = 1;
    repeat (EQ_CHECK_CYCLES) @(posedge eq_clk);
    eq_checking = 0;
    eq_done     = 1;
  end

`ifdef RESET_X_BRANCH
  initial
    p_done = 1;
`else
  initial begin : apb_side
    logic [31:0] data;
    logic        error;
    repeat (PRE_RESET_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 3.0) presetn = 1'b0;
    #(APB_RESET_CYCLES * PCLK_PERIOD) presetn = 1'b1;
    p_checking = 1;
    repeat (APB_SETTLE) @(posedge pclk);

    // Reads while the eq_clk side may still be leaving reset, then after it
    for (int pass = 0; pass < 2; pass++) begin
      foreach (READ_ADDRESSES[i]) begin
        @(negedge pclk);
        apb_psel  = 1'b1;
        apb_paddr = READ_ADDRESSES[i];
        @(negedge pclk);
        apb_penable = 1'b1;
        data  = apb_prdata;
        error = apb_pslverr;
        $display("reset_x: read 0x%03h gives %h, pslverr %b", READ_ADDRESSES[i], data, error);
        if ($isunknown({data, error}))
          flag("{apb_pslverr, apb_prdata} in a read", $sformatf("%b %h", error, data), "pclk");
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
      repeat (20) @(posedge pclk);
    end

    repeat (APB_CHECK_CYCLES) @(posedge pclk);
    p_checking = 0;
    p_done     = 1;
  end
`endif

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (eq_done && p_done);
    $display("reset_x: %0d eq_clk and %0d pclk samples of %s and %s", eq_checks, p_checks, EQ_NAMES, P_NAMES);
    if (eq_checks < EQ_CHECK_CYCLES)
      $fatal(1, "reset_x: only %0d eq_clk samples taken", eq_checks);
    if (errors != 0)
      $fatal(1, "reset_x: FAILED, %0d samples with x or z", errors);
    $display("reset_x: passed");
    $finish;
  end

endmodule
