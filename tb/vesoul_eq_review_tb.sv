// --------------------------------------------------------------
// vesoul_eq_review_tb.sv    Directed testbench of the review cases
// --------------------------------------------------------------
`timescale 1ns/1ps

module vesoul_eq_review_tb;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------
  localparam int CARRIERS       = 853;
  localparam int SYMBOL_PERIOD  = 14868;
  localparam int MAX_BEATS      = 56 * CARRIERS;
  localparam int MAX_OUTPUT     = 16 * CARRIERS;
  localparam int MAX_SYMBOLS    = 32;
  localparam int MAX_FIRSTS     = 320;
  localparam int MAX_ERRORS     = 10;
  localparam int RESET_CYCLES   = 8;
  localparam int CONFIG_SETTLE  = 40;
  localparam int STATUS_SETTLE  = 60;
  localparam real PCLK_PERIOD   = 20.0;

  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_NOISE   = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_DROPS   = 12'h010;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h014;

  localparam logic [31:0] STATUS_BUSY   = 32'h10;
  localparam logic [31:0] STATUS_CFG_OK = 32'h20;
  localparam logic [47:0] EMPTY_LINE    = 48'hFFFF_FFFF_FFFF;

  // Window release: symbol 7's pass C2 releases its buffer at the edge
  // RELEASE_AFTER_LAST cycles after its last beat is taken, and the buffer
  // is free from the next edge. The input register judges fft1's first 4
  // and fft2's first 11 cycles after fft0's first is on the pins. Only a
  // release from edge 4 to edge 10 leaves fft1 without a buffer and gives
  // fft2 one.
  localparam int RELEASE_AFTER_LAST = 5;
  localparam int RELEASE_EARLIEST   = 4;
  localparam int RELEASE_LATEST     = 10;

  // Symbols sent after an outage or a run of drops
  localparam int OUTAGE_SENT     = 5;
  localparam int DROP_WRAP_SENT  = 2;
  localparam int PHASE_WRAP_SENT = 4;

  // At the minimum demapper rate each pass C2 must end within its symbol
  // period, so the delay from a symbol's first beat to its first output
  // beat stays the same from symbol to symbol. One beat in 7 cycles adds
  // about 600 cycles a symbol.
  localparam int LAG_TOLERANCE = 16;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  real  eq_period = 8.474;
  logic eq_clk    = 1'b0;
  logic pclk      = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", eq_period))
      eq_period = 8.474;
    forever #(eq_period / 2.0) eq_clk = ~eq_clk;
  end

  initial begin
    #3.7071;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  int cycle = 0;
  always @(posedge eq_clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------
  logic        eq_rst_n = 1'b0;
  logic        presetn  = 1'b0;

  logic        fft_valid  [4];
  logic        fft_first  [4];
  logic [23:0] fft_data   [4];
  logic [1:0]  fft_symbol [4];

  wire         dm_valid;
  logic        dm_ready;
  wire  [11:0] dm_i;
  wire  [11:0] dm_q;
  wire  [7:0]  dm_rel;
  wire  [9:0]  dm_carrier;
  wire  [1:0]  dm_symbol;
  wire         dm_last;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  wire         apb_pready;
  wire  [31:0] apb_prdata;
  wire         apb_pslverr;

  wire  [19:0] scan_out;

  vesoul_eq dut (
    .eq_clk       (eq_clk),
    .eq_rst_n     (eq_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .fft0_valid   (fft_valid[0]),
    .fft0_first   (fft_first[0]),
    .fft0_data    (fft_data[0]),
    .fft0_symbol  (fft_symbol[0]),
    .fft1_valid   (fft_valid[1]),
    .fft1_first   (fft_first[1]),
    .fft1_data    (fft_data[1]),
    .fft1_symbol  (fft_symbol[1]),
    .fft2_valid   (fft_valid[2]),
    .fft2_first   (fft_first[2]),
    .fft2_data    (fft_data[2]),
    .fft2_symbol  (fft_symbol[2]),
    .fft3_valid   (fft_valid[3]),
    .fft3_first   (fft_first[3]),
    .fft3_data    (fft_data[3]),
    .fft3_symbol  (fft_symbol[3]),
    .dm_valid     (dm_valid),
    .dm_ready     (dm_ready),
    .dm_i         (dm_i),
    .dm_q         (dm_q),
    .dm_rel       (dm_rel),
    .dm_carrier   (dm_carrier),
    .dm_symbol    (dm_symbol),
    .dm_last      (dm_last),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (3'd0),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------
  // Case data and state
  // ------------------------------------------------------------
  string       case_name = "none";
  string       cases_root = "tests/cases/";
  logic [47:0] fft_mem    [0:4*MAX_BEATS-1];
  logic [47:0] expect_mem [0:MAX_OUTPUT-1];
  logic [31:0] params     [0:15];
  logic [47:0] ready_mem  [0:7];
  int          stream_beats [4];
  int          longest_stream;
  int          expect_beats;
  int          ready_segments;

  int          errors      = 0;
  string       first_error = "";
  string       phase       = "power-on reset";
  int          deadline    = 40000;
  int unsigned noise_state = 32'h2545_F491;

  bit          playing     = 1'b0;
  int          beat_index  [4];
  int          beat_wait   [4];
  int          fft0_firsts = 0;
  int          fft0_first_cycle [MAX_FIRSTS];
  int          out_before_first [MAX_FIRSTS];
  int          last_input_cycle = 0;

  bit          ready_running  = 1'b0;
  int          ready_segment  = 0;
  int          ready_position = 0;

  bit          judging      = 1'b0;
  bit          expect_open  = 1'b0;
  int          first_sent   = -1;
  int          sent_check_from = 0;
  int          first_sent_tag  = -1;
  int          out_index    = 0;
  int          out_symbols  = 0;
  int          out_first_cycle [MAX_SYMBOLS];
  int          out_last_cycle  [MAX_SYMBOLS];
  bit          hold_pending = 1'b0;
  logic [44:0] hold_value;

  // ------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------
  function automatic void conclude_fail();
    $display("BENCH FAIL: %0d error(s), first: %s", errors, first_error);
    $error("%s", first_error);
    $finish;
  endfunction

  function automatic void fail(string message);
    string text;
    text = $sformatf("[%s] %s", case_name, message);
    $display("ERROR at cycle %0d, %s: %s", cycle, phase, text);
    if (errors == 0)
      first_error = text;
    errors++;
    if (errors >= MAX_ERRORS)
      conclude_fail();
  endfunction

  function automatic void arm(string name, int cycles);
    phase    = name;
    deadline = cycle + cycles;
  endfunction

  function automatic logic [23:0] noise24();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state[23:0];
  endfunction

  // ------------------------------------------------------------
  // dm_ready pattern
  // ------------------------------------------------------------
  function automatic logic ready_value();
    logic [31:0] length;
    logic [7:0]  period;
    logic        value;
    if (!ready_running || ready_segment >= ready_segments)
      return 1'b1;
    length = ready_mem[ready_segment][47:16];
    period = ready_mem[ready_segment][15:8] == 0 ? 8'd1 : ready_mem[ready_segment][15:8];
    value  = (ready_position % period) < ready_mem[ready_segment][7:0];
    ready_position++;
    if (ready_position >= length) begin
      ready_segment++;
      ready_position = 0;
    end
    return value;
  endfunction

  // ------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------
  function automatic void take_beat();
    logic [47:0] want;
    logic [44:0] got;
    got = {dm_symbol, dm_last, dm_carrier, dm_i, dm_q, dm_rel};
    if (!expect_open || out_index >= expect_beats) begin
      fail($sformatf("unexpected dm_ beat %0d (symbol %0d carrier %0d), %0d expected",
                     out_index, dm_symbol, dm_carrier, expect_beats));
      out_index++;
      return;
    end
    want = expect_mem[out_index];
    if (got != want[44:0])
      fail($sformatf("beat %0d: expected symbol %0d last %0d carrier %0d i %0d q %0d rel %0d, got symbol %0d last %0d carrier %0d i %0d q %0d rel %0d",
                     out_index, want[44:43], want[42], want[41:32],
                     $signed(want[31:20]), $signed(want[19:8]), want[7:0],
                     dm_symbol, dm_last, dm_carrier, $signed(dm_i), $signed(dm_q), dm_rel));
    if (dm_carrier == 0 && out_symbols < MAX_SYMBOLS)
      out_first_cycle[out_symbols] = cycle + 1;
    if (dm_last) begin
      if (out_symbols < MAX_SYMBOLS)
        out_last_cycle[out_symbols] = cycle + 1;
      out_symbols++;
    end
    out_index++;
  endfunction

  function automatic void monitor_output();
    logic [44:0] now;
    now = {dm_symbol, dm_last, dm_carrier, dm_i, dm_q, dm_rel};
    if (!judging || !eq_rst_n) begin
      hold_pending = 1'b0;
      return;
    end
    if (hold_pending && (!dm_valid || now != hold_value))
      fail("dm_ outputs changed while a beat waited for dm_ready");
    hold_pending = dm_valid && !dm_ready;
    hold_value   = now;
    if (dm_valid && first_sent >= 0 && fft0_firsts >= sent_check_from &&
        (fft0_firsts <= first_sent || cycle < fft0_first_cycle[first_sent] + CARRIERS))
      fail($sformatf("dm_valid before input symbol %0d is in", first_sent_tag));
    if (dm_valid && dm_ready)
      take_beat();
  endfunction

  // ------------------------------------------------------------
  // Stream players
  // ------------------------------------------------------------
  // Wait before a beat: bits 15:0 in [47:32], bits 20:16 in [31:27]
  function automatic int line_wait(logic [47:0] line);
    return int'({line[31:27], line[47:32]});
  endfunction

  function automatic void idle_stream(int b);
    logic [23:0] junk;
    junk          = noise24();
    fft_valid[b]  = 1'b0;
    fft_first[b]  = 1'b0;
    fft_data[b]   = junk;
    fft_symbol[b] = junk[1:0];
  endfunction

  function automatic void play_streams();
    logic [47:0] line;
    bit          done;
    done = 1'b1;
    for (int b = 0; b < 4; b++) begin
      idle_stream(b);
      if (beat_index[b] < stream_beats[b]) begin
        if (beat_wait[b] > 0)
          beat_wait[b]--;
        else begin
          line          = fft_mem[b * MAX_BEATS + beat_index[b]];
          fft_valid[b]  = 1'b1;
          fft_first[b]  = line[24];
          fft_data[b]   = line[23:0];
          fft_symbol[b] = line[26:25];
          if (b == 0 && line[24]) begin
            if (fft0_firsts < MAX_FIRSTS) begin
              fft0_first_cycle[fft0_firsts] = cycle + 1;
              out_before_first[fft0_firsts] = out_symbols;
            end
            fft0_firsts++;
          end
          last_input_cycle = cycle + 1;
          beat_index[b]++;
          if (beat_index[b] < stream_beats[b])
            beat_wait[b] = line_wait(fft_mem[b * MAX_BEATS + beat_index[b]]);
        end
      end
      if (beat_index[b] < stream_beats[b])
        done = 1'b0;
    end
    if (done)
      playing = 1'b0;
  endfunction

  // Drives and samples at the falling edge of eq_clk
  always @(negedge eq_clk) begin
    dm_ready = ready_value();
    monitor_output();
    if (playing)
      play_streams();
    else
      for (int b = 0; b < 4; b++)
        idle_stream(b);
    if (cycle > deadline) begin
      fail($sformatf("watchdog: %s did not finish", phase));
      conclude_fail();
    end
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge eq_clk);
  endtask

  // ------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'd0;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (!apb_pready && waits < 16);
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    if (!apb_pready)
      fail($sformatf("apb_pready low for 16 cycles at 0x%03h", addr));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          slverr;
    apb_access(1'b1, addr, data, unused, slverr);
    if (slverr)
      fail($sformatf("write 0x%08h to 0x%03h ended with PSLVERR", data, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, addr, 32'd0, data, slverr);
    if (slverr)
      fail($sformatf("read of 0x%03h ended with PSLVERR", addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value,
                                 input logic [31:0] mask);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     addr, data, value, mask));
  endtask

  // ------------------------------------------------------------
  // Reset and configuration
  // ------------------------------------------------------------
  task automatic reset_and_configure();
    logic [31:0] data;
    bit          slverr;
    int          polls;
    arm("reset and configuration", 20000);
    eq_rst_n = 1'b0;
    presetn  = 1'b0;
    wait_cycles(2 * RESET_CYCLES);
    eq_rst_n = 1'b1;
    presetn  = 1'b1;
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, data, slverr);
      polls++;
    end while ((slverr || !(data & STATUS_CFG_OK)) && polls < 64);
    if (slverr || !(data & STATUS_CFG_OK))
      fail("STATUS.cfg_ok not set within 64 reads after reset");
    apb_write(ADDR_NOISE, params[6]);
    apb_write(ADDR_CTRL, params[5]);
    wait_cycles(CONFIG_SETTLE);
  endtask

  // ------------------------------------------------------------
  // Case loading
  // ------------------------------------------------------------
  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"missing ", path});
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name, bit with_ready);
    string folder;
    string path;
    int    length;
    case_name = name;
    folder    = {cases_root, name, "/"};

    for (int i = 0; i < 16; i++)
      params[i] = 32'hFFFF_FFFF;
    path = {folder, "params.hex"};
    if (!readable(path))
      return 1'b0;
    $readmemh(path, params);
    for (int i = 0; i < 11; i++)
      if (params[i] === 32'hFFFF_FFFF) begin
        fail($sformatf("%s has no line %0d", path, i));
        return 1'b0;
      end

    longest_stream = 0;
    for (int b = 0; b < 4; b++) begin
      stream_beats[b] = int'(params[b]);
      if (stream_beats[b] > MAX_BEATS) begin
        fail($sformatf("fft%0d has %0d beats, the bench holds %0d", b, stream_beats[b], MAX_BEATS));
        return 1'b0;
      end
      for (int i = 0; i < MAX_BEATS; i++)
        fft_mem[b * MAX_BEATS + i] = EMPTY_LINE;
      path = $sformatf("%sfft%0d.hex", folder, b);
      if (!readable(path))
        return 1'b0;
      $readmemh(path, fft_mem, b * MAX_BEATS);
      if (fft_mem[b * MAX_BEATS + stream_beats[b] - 1] === EMPTY_LINE ||
          (stream_beats[b] < MAX_BEATS && fft_mem[b * MAX_BEATS + stream_beats[b]] !== EMPTY_LINE)) begin
        fail($sformatf("%s does not hold the %0d beats of params.hex", path, stream_beats[b]));
        return 1'b0;
      end
      length = 0;
      for (int i = 0; i < stream_beats[b]; i++)
        length += line_wait(fft_mem[b * MAX_BEATS + i]) + 1;
      if (length > longest_stream)
        longest_stream = length;
    end

    expect_beats = int'(params[4]);
    if (expect_beats > MAX_OUTPUT) begin
      fail($sformatf("expect.hex has %0d beats, the bench holds %0d", expect_beats, MAX_OUTPUT));
      return 1'b0;
    end
    for (int i = 0; i < MAX_OUTPUT; i++)
      expect_mem[i] = EMPTY_LINE;
    path = {folder, "expect.hex"};
    if (!readable(path))
      return 1'b0;
    $readmemh(path, expect_mem);
    if (expect_mem[expect_beats - 1] === EMPTY_LINE ||
        (expect_beats < MAX_OUTPUT && expect_mem[expect_beats] !== EMPTY_LINE)) begin
      fail($sformatf("%s does not hold the %0d beats of params.hex", path, expect_beats));
      return 1'b0;
    end

    ready_segments = 0;
    if (with_ready) begin
      for (int i = 0; i < 8; i++)
        ready_mem[i] = 48'd0;
      path = {folder, "ready.hex"};
      if (!readable(path))
        return 1'b0;
      $readmemh(path, ready_mem);
      while (ready_segments < 8 && ready_mem[ready_segments][47:16] != 0)
        ready_segments++;
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------
  // Case play
  // ------------------------------------------------------------
  task automatic start_play();
    @(negedge eq_clk);
    for (int b = 0; b < 4; b++) begin
      beat_index[b] = 0;
      beat_wait[b]  = line_wait(fft_mem[b * MAX_BEATS]);
    end
    fft0_firsts    = 0;
    ready_segment  = 0;
    ready_position = 0;
    ready_running  = 1'b1;
    out_index      = 0;
    out_symbols    = 0;
    expect_open    = 1'b1;
    playing        = 1'b1;
  endtask

  task automatic finish_case();
    logic [31:0] data;
    int          limit;
    // From the stream files, as an outage leaves periods without beats
    arm({"stimulus of ", case_name}, longest_stream + 2 * int'(params[9]));
    while (playing)
      @(negedge eq_clk);

    limit = last_input_cycle + 3 * SYMBOL_PERIOD;
    arm({"output of ", case_name}, limit - cycle + 1000);
    while (out_index < expect_beats && cycle < limit)
      @(negedge eq_clk);
    wait_cycles(2 * SYMBOL_PERIOD);
    expect_open   = 1'b0;
    ready_running = 1'b0;

    arm({"counters of ", case_name}, 20000);
    if (out_index != expect_beats)
      fail($sformatf("%0d dm_ beats, expected %0d", out_index, expect_beats));
    expect_register(ADDR_DROPS, params[7], 32'hFFFF);
    expect_register(ADDR_SYMBOLS, params[8], 32'hFFFF);
    expect_register(ADDR_STATUS, params[10] | STATUS_CFG_OK, 32'h3F);
    $display("case %s: %0d of %0d beats in %0d symbols", case_name, out_index, expect_beats, out_symbols);
  endtask

  // ------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------
  // A drop in symbol 8 costs symbols 12 to 15 at the output. The check
  // of every beat against the model covers that and the restart of
  // phase 0; the first beat after the pause must belong to symbol 16.
  // dm_ready is high one cycle in six throughout. Symbols 9 to 11 follow
  // each other at that rate and must keep the lag of symbol 9.
  task automatic test_slope_gap();
    int lag [3];
    if (!load_case("review_slope_gap", 1'b1))
      return;
    reset_and_configure();
    start_play();
    finish_case();
    if (out_symbols == 5 && out_first_cycle[4] < fft0_first_cycle[16] + CARRIERS)
      fail($sformatf("symbol after the pause began at cycle %0d, before symbol 16 was in (cycle %0d)",
                     out_first_cycle[4], fft0_first_cycle[16] + CARRIERS));
    if (out_symbols == 5 && fft0_firsts > 11) begin
      for (int i = 0; i < 3; i++)
        lag[i] = out_first_cycle[i + 1] - fft0_first_cycle[i + 9];
      $display("first output beat of symbols 9, 10 and 11 at %0d, %0d and %0d cycles after their first",
               lag[0], lag[1], lag[2]);
      for (int i = 1; i < 3; i++)
        if (lag[i] > lag[0] + LAG_TOLERANCE || lag[i] < lag[0] - LAG_TOLERANCE)
          fail($sformatf("symbol %0d lags %0d cycles, symbol 9 %0d", i + 9, lag[i], lag[0]));
    end
  endtask

  // A drop in symbol 1 during the warm-up. Nothing may come out before
  // symbol 9, the first one with all four slopes, has arrived.
  task automatic test_warmup_drop();
    if (!load_case("review_warmup_drop", 1'b0))
      return;
    reset_and_configure();
    first_sent     = 9;
    first_sent_tag = 9;
    start_play();
    finish_case();
  endtask

  // The release of symbol 7's buffer must fall inside symbol 9's skew
  // window, or the case does not test what it is meant to.
  task automatic test_window_release();
    int release_at;
    if (!load_case("review_window_release", 1'b1))
      return;
    reset_and_configure();
    start_play();
    finish_case();
    if (out_symbols > 0 && fft0_firsts > 9) begin
      release_at = out_last_cycle[0] + RELEASE_AFTER_LAST - fft0_first_cycle[9];
      $display("symbol 7's buffer released %0d cycles after symbol 9's first on fft0", release_at);
      if (release_at < RELEASE_EARLIEST || release_at > RELEASE_LATEST)
        fail($sformatf("release %0d cycles after symbol 9's first, outside %0d to %0d",
                       release_at, RELEASE_EARLIEST, RELEASE_LATEST));
    end
  endtask

  // A 14,000-cycle stretch in symbol 7, symbol 8 at one beat in 6
  // cycles, one beat in 7 from symbol 9 until a drop, and a stretch just
  // over the longest that leaves a buffer for the symbol after next. The
  // model's schedule gives the drops, and every beat, DROPS and SYMBOLS
  // are compared with it.
  task automatic test_ready_limits();
    string starts;
    if (!load_case("review_ready_limits", 1'b1))
      return;
    reset_and_configure();
    start_play();
    finish_case();
    starts = "";
    for (int i = 0; i < out_symbols && i < MAX_SYMBOLS; i++)
      starts = {starts, $sformatf(" %0d", out_first_cycle[i])};
    $display("output symbols begin at cycles%s", starts);
  endtask

  // Outage or run of drops of eight or more periods. Every phase
  // restarts on its return, so once fft0's first number resume (counted
  // from 0) has come, nothing may come out before first number first is
  // in, and exactly sent_after symbols are sent after the gap.
  task automatic check_resume(string name, string gap, int resume, int first, int first_tag,
                              int sent_after);
    int sent;
    if (!load_case(name, 1'b0))
      return;
    reset_and_configure();
    first_sent      = first;
    first_sent_tag  = first_tag;
    sent_check_from = resume + 1;
    start_play();
    finish_case();
    if (fft0_firsts <= resume) begin
      fail($sformatf("%0d firsts on fft0, none after the %s", fft0_firsts, gap));
      return;
    end
    sent = out_symbols - out_before_first[resume];
    $display("%0d symbols sent before the %s, %0d after it", out_before_first[resume], gap, sent);
    if (sent != sent_after)
      fail($sformatf("%0d symbols sent after the %s, expected %0d", sent, gap, sent_after));
  endtask

  // Symbols 12 to 35 missing, symbol 43 first sent
  task automatic test_outage();
    check_resume("review_outage", "outage", 12, 19, 43, OUTAGE_SENT);
  endtask

  // Symbols 12 to 267 missing except 141, symbol 275 first sent. An
  // uncapped period count would pair phases 0, 2 and 3 across the outage.
  task automatic test_outage_wrap();
    check_resume("review_outage_wrap", "outage", 12, 20, 275, OUTAGE_SENT);
  endtask

  // 256 lone firsts on fft0 between symbols 8 and 265, symbol 272 first
  // sent. Each lone first counts as a first of fft0, so symbol 265 is
  // first number 265. A period count that wraps with the drops would
  // pair every phase across them.
  task automatic test_drop_wrap();
    check_resume("review_drop_wrap", "run of drops", 265, 272, 272, DROP_WRAP_SENT);
  endtask

  // 32 rounds of a phase 1 symbol and seven lone firsts, then symbols
  // 265 on, symbol 272 first sent. Phases 0, 2 and 3 return 260 periods
  // after their last pilot, which an 8-bit difference of counts would
  // take for four.
  task automatic test_phase_wrap();
    check_resume("review_phase_wrap", "run of drops", 265, 272, 272, PHASE_WRAP_SENT);
  endtask

  // ------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------
  initial begin
    string test_name;
    for (int b = 0; b < 4; b++) begin
      beat_index[b]   = 0;
      beat_wait[b]    = 0;
      stream_beats[b] = 0;
      idle_stream(b);
    end
    dm_ready    = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    apb_pstrb   = 4'd0;
    @(posedge eq_clk);
    @(negedge eq_clk);
    judging = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "slope_gap";
    if ($value$plusargs("cases=%s", cases_root))
      cases_root = {cases_root, "/"};
    $display("review test %s, eq_clk %0.3f ns", test_name, eq_period);
    if (test_name == "slope_gap")
      test_slope_gap();
    else if (test_name == "warmup_drop")
      test_warmup_drop();
    else if (test_name == "window_release")
      test_window_release();
    else if (test_name == "ready_limits")
      test_ready_limits();
    else if (test_name == "outage")
      test_outage();
    else if (test_name == "outage_wrap")
      test_outage_wrap();
    else if (test_name == "drop_wrap")
      test_drop_wrap();
    else if (test_name == "phase_wrap")
      test_phase_wrap();
    else
      fail({"unknown test ", test_name});

    if (errors > 0)
      conclude_fail();
    $display("BENCH PASS");
    $finish;
  end

endmodule
