// --------------------------------------------------------------
// reset_sweep_tb.sv    Reset falls stepped across a pclk edge
// --------------------------------------------------------------
`timescale 1ns/1ps

module reset_sweep_tb;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------
  localparam real EQ_PERIOD     = 8.474;
  localparam real PCLK_PERIOD   = 20.0;
  localparam real PCLK_OFFSET   = 3.7071;
  localparam real DRIVE_DELAY   = 5.0;
  localparam real STEP          = 0.1;
  localparam real BEFORE_SAMPLE = 10.0;
  localparam real AFTER_SAMPLE  = 8.0;
  localparam real RELEASE_GAP   = 5.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  SETTLE_CYCLES = 20;
  localparam int  IDLE_CYCLES   = 12;
  localparam int  PROBE_CYCLES  = 6;

  localparam logic [11:0] ADDR_CTRL  = 12'h004;
  localparam logic [11:0] ADDR_NOISE = 12'h008;
  localparam logic [11:0] ADDR_DROPS = 12'h010;

  // Register values before the presetn fall, each bit unlike its reset
  // value where it can be, so that a partly reset word shows.
  localparam logic [1:0]  CTRL_VALUE  = 2'b11;
  localparam logic [15:0] NOISE_VALUE = 16'hA5EF;
  localparam logic [1:0]  CTRL_RESET  = 2'b00;
  localparam logic [15:0] NOISE_RESET = 16'h0010;
  localparam logic [4:0]  DROPS_CLEAR = 5'b01000;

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
  logic        eq_rst_n    = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  logic [31:0] apb_pwdata  = 32'd0;
  logic [3:0]  apb_pstrb   = 4'd0;
  wire         apb_pready;
  wire  [31:0] apb_prdata;
  wire         apb_pslverr;
  wire         dm_valid;
  wire  [11:0] dm_i;
  wire  [11:0] dm_q;
  wire  [7:0]  dm_rel;
  wire  [9:0]  dm_carrier;
  wire  [1:0]  dm_symbol;
  wire         dm_last;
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
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (3'd0),
    .apb_pready  (apb_pready),
    .apb_prdata  (apb_prdata),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------
  // Registers of the crossings
  // ------------------------------------------------------------
  // The netlist keeps resend_pending, which resets to 1, as its
  // complement in a flop that resets to 0.
  wire        request        = dut.\u_cdc.request ;
  wire        resend_pending = ~dut.\u_cdc.resend_pending$_DFFE_PP1P_ .Q;
  wire        pclk_started   = dut.\u_cdc.pclk_started ;
  wire        cfg_pending    = dut.\u_cdc.cfg_pending ;
  wire        channel_idle   = dut.\u_cdc.request  === dut.\u_cdc.u_acknowledge_sync.stage2 ;
  wire        access_ok      = dut.\u_apb.access_ok ;
  wire        pslverr_q      = dut.\u_apb.pslverr_q ;
  wire        ctrl_enable    = dut.\u_apb.ctrl_enable ;
  wire        eq_ready       = dut.\u_reset.u_eq_ready_sync.stage2 ;

  wire [4:0] clear_pending = {
    dut.\u_cdc.clear_pending[4] , dut.\u_cdc.clear_pending[3] , dut.\u_cdc.clear_pending[2] ,
    dut.\u_cdc.clear_pending[1] , dut.\u_cdc.clear_pending[0] };

  wire [22:0] launch_word = {
    dut.\u_cdc.launch_word[22] , dut.\u_cdc.launch_word[21] , dut.\u_cdc.launch_word[20] ,
    dut.\u_cdc.launch_word[19] , dut.\u_cdc.launch_word[18] , dut.\u_cdc.launch_word[17] ,
    dut.\u_cdc.launch_word[16] , dut.\u_cdc.launch_word[15] , dut.\u_cdc.launch_word[14] ,
    dut.\u_cdc.launch_word[13] , dut.\u_cdc.launch_word[12] , dut.\u_cdc.launch_word[11] ,
    dut.\u_cdc.launch_word[10] , dut.\u_cdc.launch_word[9] , dut.\u_cdc.launch_word[8] ,
    dut.\u_cdc.launch_word[7] , dut.\u_cdc.launch_word[6] , dut.\u_cdc.launch_word[5] ,
    dut.\u_cdc.launch_word[4] , dut.\u_cdc.launch_word[3] , dut.\u_cdc.launch_word[2] ,
    dut.\u_cdc.launch_word[1] , dut.\u_cdc.launch_word[0] };

  typedef struct packed {
    logic        request;
    logic        resend;
    logic [4:0]  clear;
    logic [22:0] word;
  } launch_state_t;

  function automatic launch_state_t launch_state();
    return '{request, resend_pending, clear_pending, launch_word};
  endfunction

  // ------------------------------------------------------------
  // Bus and resets
  // ------------------------------------------------------------
  int errors = 0;

  task automatic fail(string message);
    $display("sweep: error at %0t: %s", $realtime, message);
    errors++;
  endtask

  // The setup phase ends on the first pclk edge after the call and the
  // access phase on the second, just before the task returns.
  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output realtime setup_end);
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel   = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr  = address;
    apb_pwdata = data;
    apb_pstrb  = strobe;
    @(posedge pclk);
    setup_end = $realtime;
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pstrb   = 4'd0;
  endtask

  // Both resets are released away from every clock edge, so that the
  // release itself raises no recovery or removal check.
  function automatic bit clear_of_pclk(realtime now);
    real phase = (now - PCLK_OFFSET) - PCLK_PERIOD * $floor((now - PCLK_OFFSET) / PCLK_PERIOD);
    return phase > RELEASE_GAP && phase < PCLK_PERIOD - RELEASE_GAP;
  endfunction

  task automatic fresh_reset();
    @(negedge pclk);
    presetn  = 1'b0;
    eq_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    do @(negedge eq_clk); while (!clear_of_pclk($realtime));
    eq_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    if (eq_ready !== 1'b1 || pclk_started !== 1'b1 || !channel_idle || cfg_pending !== 1'b0)
      fail("not settled after the reset");
  endtask

  task automatic wait_idle();
    repeat (IDLE_CYCLES) @(posedge pclk);
    if (!channel_idle || cfg_pending !== 1'b0 || clear_pending !== 5'd0)
      fail("channel not idle");
  endtask

  // ------------------------------------------------------------
  // C1: presetn against a launching edge
  // ------------------------------------------------------------
  localparam logic [22:0] WORD_OLD   = {DROPS_CLEAR, CTRL_VALUE[0], CTRL_VALUE[1], NOISE_VALUE};
  localparam logic [22:0] WORD_RESET = {DROPS_CLEAR, CTRL_RESET[0], CTRL_RESET[1], NOISE_RESET};

  function automatic string launch_class(launch_state_t prior, launch_state_t now);
    if ($isunknown(now))
      return "X";
    if (now.request != prior.request && now.resend == 1'b0 && now.clear == 5'd0) begin
      if (now.word == WORD_OLD || now.word == WORD_RESET)
        return "clean-launch";
      return "mixed";
    end
    if (now == prior)
      return "clean-no-launch";
    return "mixed";
  endfunction

  // Without an offset the point is the probe, which finds the
  // launching edge as a count of pclk edges after the access phase.
  task automatic launch_point(bit probe, real offset, inout int launch_edge);
    realtime setup_end, access_end, edge_time, start;
    launch_state_t prior, at_edge, at_next;
    string word, edge_class, next_class, outcome;

    start = $realtime;
    fresh_reset();
    apb_write(ADDR_CTRL, {30'd0, CTRL_VALUE}, 4'b0001, setup_end);
    apb_write(ADDR_NOISE, {16'd0, NOISE_VALUE}, 4'b0011, setup_end);
    wait_idle();
    apb_write(ADDR_DROPS, 32'd0, 4'b0001, setup_end);
    access_end = setup_end + PCLK_PERIOD;

    if (probe) begin
      launch_edge = 0;
      prior = launch_state();
      for (int count = 1; count <= PROBE_CYCLES && launch_edge == 0; count++) begin
        @(posedge pclk);
        #(AFTER_SAMPLE);
        if (request !== prior.request)
          launch_edge = count;
      end
      if (launch_edge == 0)
        fail("no launch seen in the probe");
      else
        $display("sweep: c1 probe launch on pclk edge %0d after the access phase, word %h",
                 launch_edge, launch_word);
      if (launch_word !== WORD_OLD)
        fail($sformatf("probe word %h, not %h", launch_word, WORD_OLD));
      return;
    end

    edge_time = access_end + launch_edge * PCLK_PERIOD;
    fork
      #(edge_time + offset - $realtime) presetn = 1'b0;
    join_none
    #(edge_time - BEFORE_SAMPLE - $realtime);
    prior = launch_state();
    #(BEFORE_SAMPLE + AFTER_SAMPLE);
    at_edge = launch_state();
    #(PCLK_PERIOD);
    at_next = launch_state();

    edge_class = launch_class(prior, at_edge);
    next_class = launch_class(prior, at_next);
    if (edge_class == "X" || next_class == "X")
      outcome = "X";
    else if (edge_class == "mixed" || next_class == "mixed")
      outcome = "mixed";
    else
      outcome = next_class;
    if (outcome == "clean-launch")
      word = (at_next.word == WORD_OLD) ? "old" : "reset";
    else
      word = "-";

    $display("sweep: c1 point %+.1f from %0t to %0t edge %0t fall %0t outcome %s word %s %s",
             offset, start, $realtime, edge_time, edge_time + offset, outcome, word,
             $sformatf("before %b,%b,%b,%h after_edge %b,%b,%b,%h after_next %b,%b,%b,%h",
                       prior.request, prior.resend, prior.clear, prior.word,
                       at_edge.request, at_edge.resend, at_edge.clear, at_edge.word,
                       at_next.request, at_next.resend, at_next.clear, at_next.word));
  endtask

  // ------------------------------------------------------------
  // C4: eq_rst_n against the end of a CTRL setup phase
  // ------------------------------------------------------------
  task automatic access_point(bit probe, real offset);
    realtime setup_end, write_setup, start;
    logic pslverr, ok, error_q, stored;
    string outcome;

    start = $realtime;
    fresh_reset();
    if (ctrl_enable !== 1'b0)
      fail("CTRL.enable not 0 after the reset");

    // The write's setup phase ends on the second pclk edge from here.
    @(posedge pclk);
    setup_end = $realtime + 2 * PCLK_PERIOD;
    if (!probe)
      fork
        #(setup_end + offset - $realtime) eq_rst_n = 1'b0;
      join_none
    fork
      apb_write(ADDR_CTRL, 32'd1, 4'b0001, write_setup);
      begin
        #(setup_end + PCLK_PERIOD - BEFORE_SAMPLE - $realtime);
        pslverr = apb_pslverr;
        ok      = access_ok;
        error_q = pslverr_q;
      end
    join
    #(AFTER_SAMPLE);
    stored = ctrl_enable;
    if (write_setup != setup_end)
      fail($sformatf("setup phase ended at %0t, not %0t", write_setup, setup_end));

    if ($isunknown({pslverr, ok, error_q, stored}))
      outcome = "X";
    else if ((stored && !pslverr) || (!stored && pslverr))
      outcome = "consistent";
    else
      outcome = "inconsistent";

    if (probe) begin
      $display("sweep: c4 probe pslverr %b stored %b", pslverr, stored);
      if (pslverr !== 1'b0 || stored !== 1'b1)
        fail("probe write not taken");
      return;
    end
    $display("sweep: c4 point %+.1f from %0t to %0t edge %0t fall %0t outcome %s %s",
             offset, start, $realtime, setup_end, setup_end + offset, outcome,
             $sformatf("pslverr %b stored %b access_ok %b pslverr_q %b", pslverr, stored, ok, error_q));
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    string sweep;
    int    first_step;
    int    last_step;
    int    launch_edge;

    first_step = -120;
    last_step  = 10;

    // Times print in ps, as the timing-check report gives them.
    $timeformat(-12, 0, "", 0);
    if (!$value$plusargs("sweep=%s", sweep))
      sweep = "c1";
    void'($value$plusargs("first_step=%d", first_step));
    void'($value$plusargs("last_step=%d", last_step));
    $display("sweep: %s from %+.1f to %+.1f ns", sweep, first_step * STEP, last_step * STEP);

    if (sweep == "c1") begin
      launch_point(1, 0.0, launch_edge);
      for (int step = first_step; step <= last_step && launch_edge > 0; step++)
        launch_point(0, step * STEP, launch_edge);
    end else if (sweep == "c4") begin
      access_point(1, 0.0);
      for (int step = first_step; step <= last_step; step++)
        access_point(0, step * STEP);
    end else begin
      fail($sformatf("unknown sweep %s", sweep));
    end

    if (errors == 0)
      $display("sweep: %s done", sweep);
    else
      $display("sweep: %s failed, %0d errors", sweep, errors);
    $finish;
  end

endmodule

// ------------------------------------------------------------
// Partition stub
// ------------------------------------------------------------
// The partitions take no part in either crossing, so their netlist can
// be left out and their outputs held at 0.
`ifdef SWEEP_BRANCH_STUB
module eq_branch (
  input  wire         eq_clk,
  input  wire         eq_rst_n,
  input  wire         fft_first,
  input  wire         fft_valid,
  output wire         gram_valid,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire         seq_rbuf,
  input  wire         seq_start,
  input  wire         seq_wbuf,
  input  wire         soft_valid,
  output wire         stat_busy,
  output wire         stat_warm,
  input  wire [23:0]  fft_data,
  output wire [111:0] gram_data,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  input  wire [1:0]   seq_pass,
  input  wire [7:0]   seq_period,
  input  wire [1:0]   seq_symbol,
  input  wire [31:0]  soft_data
);
  assign gram_valid = 1'b0;
  assign stat_busy  = 1'b0;
  assign stat_warm  = 1'b0;
  assign gram_data  = 112'd0;
  assign scan_out   = 4'd0;
endmodule
`endif
