// --------------------------------------------------------------
// scan_shift_tb.sv    Shift patterns through every scan chain
// --------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------
`ifdef SCAN_BRANCH
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 20;
`endif
  localparam int  MAX_RECORDS = 8192;
  localparam int  MAX_REPORTS = 20;
  localparam real PERIOD      = 40.0;
  localparam real PCLK_OFFSET = 13.0;
  localparam int  EQ_CLOCK    = 0;
  localparam int  P_CLOCK     = 1;

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------
  logic              eq_clk  = 1'b0;
  logic              pclk    = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_BRANCH
  eq_branch dut (
    .eq_clk     (eq_clk),
    .eq_rst_n   (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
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
    .gram_valid (),
    .gram_data  (),
    .stat_warm  (),
    .stat_busy  ()
  );
`else
  vesoul_eq dut (
    .eq_clk      (eq_clk),
    .eq_rst_n    (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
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
    .dm_valid    (),
    .dm_ready    (1'b0),
    .dm_i        (),
    .dm_q        (),
    .dm_rel      (),
    .dm_carrier  (),
    .dm_symbol   (),
    .dm_last     (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_pready  (),
    .apb_prdata  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------
  string       directory;
  string       pattern;
  logic [31:0] parameters [0:3*CHAINS+1];
  logic [2:0]  records [0:CHAINS*MAX_RECORDS-1];
  int          clock_of [CHAINS];
  int          length   [CHAINS];
  int          count    [CHAINS];
  int          margin;
  int          steps    [2];

  function automatic void need(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan: cannot open %s", path);
    $fclose(handle);
  endfunction

  task automatic load;
    string setup;
    string path;
    if (!$value$plusargs("scan_dir=%s", directory))
      $fatal(1, "scan: no +scan_dir given");
    if (!$value$plusargs("scan_pattern=%s", pattern))
      $fatal(1, "scan: no +scan_pattern given");

    setup = {directory, "/parameters.mem"};
    need(setup);
    $readmemh(setup, parameters);
    if ($isunknown(parameters[1]) || parameters[0] !== CHAINS)
      $fatal(1, "scan: %s lists %0d chains, the design has %0d", setup, parameters[0], CHAINS);
    margin = parameters[1];

    steps = '{0, 0};
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown({parameters[2 + 3 * c], parameters[3 + 3 * c], parameters[4 + 3 * c]}))
        $fatal(1, "scan: %s has no entry for chain %0d", setup, c);
      clock_of[c] = parameters[2 + 3 * c];
      length[c]   = parameters[3 + 3 * c];
      count[c]    = parameters[4 + 3 * c];
      if (clock_of[c] > P_CLOCK || length[c] == 0 || count[c] <= length[c] || count[c] > MAX_RECORDS)
        $fatal(1, "scan: %s gives chain %0d no usable length", setup, c);
      path = $sformatf("%s/%s/chain_%02d.mem", directory, pattern, c);
      need(path);
      $readmemb(path, records, c * MAX_RECORDS, c * MAX_RECORDS + count[c] - 1);
      if (^records[c * MAX_RECORDS + count[c] - 1] === 1'bx)
        $fatal(1, "scan: %s holds fewer than %0d records", path, count[c]);
      if (count[c] > steps[clock_of[c]])
        steps[clock_of[c]] = count[c];
    end
  endtask

  // ------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------
  int compared [CHAINS];
  int errors   [CHAINS];
  int reports  = 0;

  // Drive and sample while the chain's clock is low.
  task automatic shift_step(int clock, int step);
    logic [2:0] record;
    int         bit_index;
    string      where;
    for (int c = 0; c < CHAINS; c++) begin
      if (clock_of[c] != clock || step >= count[c])
        continue;
      record = records[c * MAX_RECORDS + step];
      if (record[1]) begin
        compared[c]++;
        if (scan_out[c] !== record[0]) begin
          errors[c]++;
          if (reports < MAX_REPORTS) begin
            bit_index = step - length[c];
            if (bit_index >= margin && bit_index < margin + length[c])
              where = $sformatf(", loaded into flop %0d from scan_in", length[c] - (bit_index - margin));
            else
              where = ", marker bit";
            $display("scan: %s pattern, scan_out[%0d] after %0d shifts is %b, expected %b%s",
                     pattern, c, step, scan_out[c], record[0], where);
          end
          reports++;
        end
      end
      scan_in[c] = record[2];
    end
  endtask

  bit done [2] = '{0, 0};
  bit loaded = 0;

  initial begin : eq_shift
    wait (loaded);
    #(PERIOD / 4.0);
    for (int step = 0; step < steps[EQ_CLOCK]; step++) begin
      shift_step(EQ_CLOCK, step);
      #(PERIOD / 4.0) eq_clk = 1'b1;
      #(PERIOD / 2.0) eq_clk = 1'b0;
      #(PERIOD / 4.0);
    end
    done[EQ_CLOCK] = 1;
  end

  initial begin : p_shift
    wait (loaded);
    #(PCLK_OFFSET);
    for (int step = 0; step < steps[P_CLOCK]; step++) begin
      shift_step(P_CLOCK, step);
      #(PERIOD / 4.0) pclk = 1'b1;
      #(PERIOD / 2.0) pclk = 1'b0;
      #(PERIOD / 4.0);
    end
    done[P_CLOCK] = 1;
  end

  // ------------------------------------------------------------
  // Result
  // ------------------------------------------------------------
  initial begin
    int total;
    load();
    compared = '{default: 0};
    errors   = '{default: 0};
    $display("scan: %s pattern from %s, %0d chains", pattern, directory, CHAINS);
    loaded = 1;
    wait (done[EQ_CLOCK] && done[P_CLOCK]);

    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %2d  %s  %4d flops  %4d bits compared  %0d mismatches",
               c, clock_of[c] == EQ_CLOCK ? "eq_clk" : "pclk  ", length[c], compared[c], errors[c]);
      if (compared[c] != count[c] - length[c])
        $fatal(1, "scan: chain %0d compared %0d bits of %0d", c, compared[c], count[c] - length[c]);
      total += errors[c];
    end
    if (total != 0)
      $fatal(1, "scan: %s pattern FAILED, %0d mismatches", pattern, total);
    $display("scan: %s pattern passed on %0d chains", pattern, CHAINS);
    $finish;
  end

endmodule
