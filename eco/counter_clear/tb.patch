--- a/tb/vesoul_eq_tb.sv
+++ b/tb/vesoul_eq_tb.sv
@@ -24,9 +24,17 @@
   localparam int MAX_SYMBOLS      = 64;
   localparam int MAX_ERRORS       = 10;
   localparam int CDC_OFFSETS      = 16;
+  localparam int CLEAR_SETTLE     = 20;
+  localparam int AFTER_READ       = 127;
+  localparam int SWEEP_OFFSETS    = 9;
+  localparam int LATENCY_IDLE     = 12;
+  localparam int LATENCY_BUSY     = 6;
+  localparam int LATENCY_READS    = 10;
 
   localparam real PCLK_PERIOD     = 20.0;
   localparam real PCLK_OFFSET     = 3.7071;
+  localparam real CLEAR_IDLE_NS   = 260.0;
+  localparam real CLEAR_BUSY_NS   = 340.0;
 
   localparam logic [11:0] ADDR_ID      = 12'h000;
   localparam logic [11:0] ADDR_CTRL    = 12'h004;
@@ -52,6 +60,10 @@
   localparam int RESET_APB  = 1;
   localparam int RESET_BOTH = 2;
 
+  localparam int WRITE_NOTHING = 0;
+  localparam int WRITE_NOISE   = 1;
+  localparam int WRITE_CTRL    = 2;
+
   // ------------------------------------------------------------
   // Clocks
   // ------------------------------------------------------------
@@ -199,6 +211,15 @@
   int          hold_at_beat;
   int          ready_segment;
   int          ready_position;
+  bit          release_armed;
+  int          release_cycle;
+  int          inject_cycle;
+  int          failing_left;
+
+  logic [95:0] clear_mem      [0:15];
+  logic [31:0] saturation_mem [0:3];
+  logic [31:0] step_mem       [0:31];
+  int          step_index;
 
   bit          expect_open;
   bit          warmup_check;
@@ -233,7 +254,17 @@
   event        apb_request;
   event        apb_done;
 
-  realtime pclk_rise = 0.0;
+  realtime pclk_rise  = 0.0;
+  realtime eq_rise    = 0.0;
+  realtime access_end = 0.0;
+  realtime apb_end_log [16];
+
+  always @(posedge eq_clk)
+    eq_rise = $realtime;
+
+  always @(posedge pclk)
+    if (apb_psel && apb_penable)
+      access_end = $realtime;
 
   always @(posedge pclk) begin
     pclk_rise  = $realtime;
@@ -295,6 +326,8 @@
       logic [7:0]  period;
       logic [7:0]  high;
       logic        value;
+      if (release_armed && out_index == hold_at_beat)
+        return cycle == release_cycle;
       if (ready_hold_low || out_index >= hold_at_beat)
         return 1'b0;
       if (ready_mode == 0 || !ready_running)
@@ -482,6 +515,20 @@
         probing = 1'b0;
     endfunction
 
+    // Firsts with two symbol numbers open a symbol that fails in c0
+    static function automatic void play_failing();
+      for (int b = 0; b < 4; b++) begin
+        fft_valid[b]  = 1'b1;
+        fft_first[b]  = 1'b1;
+        fft_data[b]   = noise24();
+        fft_symbol[b] = {1'b0, b[0]};
+        count_beat(b, 1'b1);
+      end
+      last_input_cycle = cycle + 1;
+      if (failing_left > 0)
+        failing_left--;
+    endfunction
+
     // ------------------------------------------------------------
     // Cycle engine (drives and samples at the falling edge)
     // ------------------------------------------------------------
@@ -497,6 +544,8 @@
         play_streams();
       else if (probing)
         play_probe();
+      else if (failing_left > 0 || cycle == inject_cycle)
+        play_failing();
       else
         for (int b = 0; b < 4; b++)
           idle_stream(b);
@@ -570,6 +619,7 @@
         chained          = request_addr.size() > 0;
         apb_data_log[apb_completed % 16]  = cap_rdata;
         apb_error_log[apb_completed % 16] = cap_slverr;
+        apb_end_log[apb_completed % 16]   = access_end;
         apb_completed++;
         -> apb_done;
       end
@@ -1540,6 +1590,397 @@
       test_config_change();
     endtask
 
+    // ------------------------------------------------------------
+    // Counter clear
+    // ------------------------------------------------------------
+    static task automatic inject_drops(int count);
+      @(negedge eq_clk);
+      failing_left = count;
+      while (failing_left > 0)
+        @(negedge eq_clk);
+      wait_cycles(STATUS_SETTLE);
+    endtask
+
+    // On an idle channel the last write's transfer is launched on the
+    // 2nd pclk edge after its access phase and captured on the 3rd
+    // eq_clk edge after that, and a clear acts in the cycle that ends
+    // on the 4th. This gives the cycle count at the launch.
+    static function automatic int launch_cycle();
+      realtime launch;
+      launch = access_end + 2.0 * PCLK_PERIOD;
+      return cycle + int'($floor((launch - eq_rise) / eq_period));
+    endfunction
+
+    static function automatic real eq_phase(realtime at);
+      return at - eq_period * ($floor(at / eq_period - 0.5) + 0.5);
+    endfunction
+
+    static function automatic logic [31:0] next_step();
+      logic [31:0] value;
+      value = step_mem[step_index];
+      if (value === NOT_GIVEN)
+        fail($sformatf("steps.hex has no line %0d", step_index));
+      step_index++;
+      return value;
+    endfunction
+
+    static task automatic expect_step(input logic [11:0] addr, string why);
+      logic [31:0] data;
+      logic [31:0] want;
+      want = next_step();
+      read_register(addr, data);
+      if (data != want)
+        fail($sformatf("%s: 0x%03h reads %0d, the model gives %0d", why, addr, data, want));
+    endtask
+
+    static task automatic write_ahead(int kind);
+      if (kind == WRITE_NOISE)
+        void'(apb_post(1'b1, ADDR_NOISE, params[6], 4'hF, 1'b0));
+      else if (kind == WRITE_CTRL)
+        void'(apb_post(1'b1, ADDR_CTRL, params[5], 4'hF, 1'b0));
+    endtask
+
+    // Each clear is made while the last beat of a sent symbol waits,
+    // and the beat is then taken in the cycle that the line gives.
+    static task automatic clear_at_last_beat(int index);
+      logic [95:0] line;
+      logic [11:0] addr;
+      logic [31:0] status_before;
+      logic [31:0] status;
+      logic [31:0] drops;
+      logic [31:0] symbols;
+      int          offset;
+      string       why;
+      line   = clear_mem[index];
+      addr   = line[87:84] == 0 ? ADDR_DROPS : ADDR_SYMBOLS;
+      offset = int'($signed(line[71:64]));
+      why    = $sformatf("clear %0d (%s, strobe %h, data 0x%08h, beat offset %0d)", index,
+                         addr == ADDR_DROPS ? "DROPS" : "SYMBOLS", line[83:80], line[63:32], offset);
+
+      hold_at_beat  = (index + 1) * CARRIERS - 1;
+      release_cycle = -1;
+      release_armed = 1'b1;
+      arm({"last beat before ", why}, (WARMUP_SYMBOLS + 3) * SYMBOL_PERIOD);
+      while (!(out_index == hold_at_beat && dm_valid))
+        @(negedge eq_clk);
+      if (!dm_last)
+        fail({why, ": the held beat is not the last of its symbol"});
+
+      arm(why, 20000);
+      read_register(ADDR_STATUS, status_before);
+      write_ahead(int'(line[79:76]));
+      apb_write(addr, line[63:32], line[83:80]);
+      if (offset != AFTER_READ)
+        release_cycle = launch_cycle() + 3 + offset;
+      wait_pclk(CLEAR_SETTLE);
+
+      read_register(ADDR_DROPS, drops);
+      read_register(ADDR_SYMBOLS, symbols);
+      read_register(ADDR_STATUS, status);
+      if (drops != {16'd0, line[31:16]} || symbols != {16'd0, line[15:0]})
+        fail($sformatf("%s: DROPS %0d SYMBOLS %0d, the model gives %0d and %0d",
+                       why, drops, symbols, line[31:16], line[15:0]));
+      if ((status & (STATUS_DROP | STATUS_SAT | STATUS_CLAMP | STATUS_CFG_OK)) !=
+          (status_before & (STATUS_DROP | STATUS_SAT | STATUS_CLAMP | STATUS_CFG_OK)))
+        fail($sformatf("%s: STATUS 0x%02h after the clear, 0x%02h before it", why, status, status_before));
+      $display("%s: DROPS %0d SYMBOLS %0d STATUS 0x%02h", why, drops, symbols, status);
+
+      release_armed = 1'b0;
+      hold_at_beat  = MAX_OUTPUT;
+    endtask
+
+    static task automatic saturate_drops();
+      arm("DROPS saturation", int'(saturation_mem[0]) + 20000);
+      inject_drops(int'(saturation_mem[0]));
+      expect_register(ADDR_DROPS, saturation_mem[1]);
+      apb_write(ADDR_DROPS, 32'h0000_0000);
+      wait_pclk(CLEAR_SETTLE);
+      expect_register(ADDR_DROPS, 32'd0);
+      inject_drops(int'(saturation_mem[2]));
+      expect_register(ADDR_DROPS, saturation_mem[3]);
+      $display("DROPS saturated at %0d after %0d drops, %0d after a clear and %0d drops",
+               saturation_mem[1], saturation_mem[0], saturation_mem[3], saturation_mem[2]);
+    endtask
+
+    static task automatic test_clear_traffic();
+      string       folder;
+      int          clears;
+      int          worst;
+      logic [31:0] data;
+      if (!load_case("counter_clear/clear_traffic"))
+        check_errors();
+      folder = {"tests/cases/", case_name, "/"};
+      for (int i = 0; i < 16; i++)
+        clear_mem[i] = '1;
+      for (int i = 0; i < 4; i++)
+        saturation_mem[i] = NOT_GIVEN;
+      if (!file_exists({folder, "clears.hex"}) || !file_exists({folder, "saturation.hex"})) begin
+        fail({"missing clears.hex or saturation.hex in ", folder});
+        check_errors();
+      end
+      $readmemh({folder, "clears.hex"}, clear_mem);
+      $readmemh({folder, "saturation.hex"}, saturation_mem);
+      clears = 0;
+      while (clears < 16 && clear_mem[clears] !== '1)
+        clears++;
+
+      restart(case_name);
+      configure();
+      start_play();
+      for (int i = 0; i < clears; i++)
+        clear_at_last_beat(i);
+
+      // datapath and the counters at the end
+      wait_streams();
+      wait_output();
+      expect_open   = 1'b0;
+      ready_running = 1'b0;
+      arm({"counters of ", case_name}, 20000);
+      if (out_index != expect_beats)
+        fail($sformatf("%0d dm_ beats, expected %0d", out_index, expect_beats));
+      expect_register(ADDR_DROPS, params[7]);
+      expect_register(ADDR_SYMBOLS, params[8]);
+      expect_register(ADDR_STATUS, params[10], 32'hF);
+      $display("case %s: %0d beats, %0d output symbols, %0d clears", case_name, out_index,
+               out_symbols, clears);
+      check_errors();
+
+      saturate_drops();
+      check_errors();
+    endtask
+
+    // A W1C of STATUS.drop takes the same path as a clear of DROPS and
+    // keeps a drop of its own cycle. Each offset is tried with both, so
+    // that the sweep finds the clear's cycle without knowing in which
+    // cycle after c0 the counter takes a drop.
+    static task automatic drop_sweep();
+      logic [31:0] status;
+      logic [31:0] drops;
+      logic [31:0] kept_value;
+      logic [31:0] cleared_value;
+      bit          kept;
+      bit          seen_kept;
+      bit          seen_cleared;
+      kept_value    = next_step();
+      cleared_value = next_step();
+      seen_kept     = 1'b0;
+      seen_cleared  = 1'b0;
+      for (int k = -2; k < SWEEP_OFFSETS - 2; k++) begin
+        arm($sformatf("drop %0d cycles after the launch", k), 20000);
+        inject_drops(1);
+        apb_write(ADDR_STATUS, STATUS_DROP);
+        inject_cycle = launch_cycle() + k;
+        wait_pclk(CLEAR_SETTLE);
+        read_register(ADDR_STATUS, status);
+        kept = (status & STATUS_DROP) != 0;
+
+        inject_drops(1);
+        apb_write(ADDR_DROPS, 32'h0000_0000);
+        inject_cycle = launch_cycle() + k;
+        wait_pclk(CLEAR_SETTLE);
+        read_register(ADDR_DROPS, drops);
+        if (drops != (kept ? kept_value : cleared_value))
+          fail($sformatf("drop %0d cycles after the clear's launch: DROPS %0d, STATUS.drop %0d, the model gives %0d",
+                         k, drops, kept, kept ? kept_value : cleared_value));
+        $display("drop %0d cycles after the clear's launch: STATUS.drop %0d, DROPS %0d", k, kept, drops);
+        if (kept)
+          seen_kept = 1'b1;
+        else
+          seen_cleared = 1'b1;
+      end
+      if (!seen_kept || !seen_cleared)
+        fail("the drop sweep did not cross the clear's cycle");
+    endtask
+
+    // Back-to-back reads after the clear, every 40 ns from 20 ns after
+    // the end of its access phase
+    static task automatic clear_latency();
+      logic [31:0] want;
+      int          ticket;
+      int          last;
+      int          lead_write;
+      int          index;
+      bit          seen;
+      real         latency;
+      real         limit;
+      real         worst_idle;
+      real         worst_busy;
+      realtime     clear_end;
+      want       = next_step();
+      worst_idle = 0.0;
+      worst_busy = 0.0;
+      for (int trial = 0; trial < LATENCY_IDLE + 2 * LATENCY_BUSY; trial++) begin
+        lead_write = trial < LATENCY_IDLE ? WRITE_NOTHING : (trial % 2 ? WRITE_NOISE : WRITE_CTRL);
+        arm($sformatf("clear latency trial %0d", trial), 20000);
+        inject_drops(2);
+        wait_pclk(1 + trial % 5);
+        write_ahead(lead_write);
+        ticket = apb_post(1'b1, ADDR_DROPS, 32'h0000_FFFF, 4'hF, 1'b0);
+        for (int r = 0; r < LATENCY_READS; r++)
+          last = apb_post(1'b0, ADDR_DROPS, 32'd0, 4'h0, 1'b0);
+        while (apb_completed <= last)
+          @(apb_done);
+
+        clear_end = apb_end_log[ticket % 16];
+        seen      = 1'b0;
+        latency   = 0.0;
+        if (apb_error_log[ticket % 16])
+          fail($sformatf("clear latency trial %0d: the clear ended with PSLVERR", trial));
+        for (int r = 0; r < LATENCY_READS; r++) begin
+          index = (ticket + 1 + r) % 16;
+          if (apb_error_log[index])
+            fail($sformatf("clear latency trial %0d: read %0d ended with PSLVERR", trial, r));
+          if (!seen && apb_data_log[index] == want) begin
+            seen    = 1'b1;
+            latency = apb_end_log[index] - PCLK_PERIOD - clear_end;
+          end
+          else if (seen && apb_data_log[index] != want)
+            fail($sformatf("clear latency trial %0d: read %0d shows %0d after the cleared value",
+                           trial, r, apb_data_log[index]));
+        end
+        limit = lead_write == WRITE_NOTHING ? CLEAR_IDLE_NS : CLEAR_BUSY_NS;
+        if (!seen)
+          fail($sformatf("clear latency trial %0d: no read within %0d shows DROPS %0d", trial,
+                         LATENCY_READS, want));
+        else if (latency > limit)
+          fail($sformatf("clear latency trial %0d: %0.1f ns, limit %0.0f ns", trial, latency, limit));
+        if (lead_write == WRITE_NOTHING && latency > worst_idle)
+          worst_idle = latency;
+        if (lead_write != WRITE_NOTHING && latency > worst_busy)
+          worst_busy = latency;
+        $display("clear latency trial %0d, %s, eq_clk phase %0.2f ns: %0.1f ns", trial,
+                 lead_write == WRITE_NOTHING ? "idle" : lead_write == WRITE_NOISE ? "after NOISE" : "after CTRL",
+                 eq_phase(clear_end), latency);
+      end
+      $display("clear latency: worst %0.1f ns on an idle channel (limit %0.0f ns), %0.1f ns with a transfer in flight (limit %0.0f ns)",
+               worst_idle, CLEAR_IDLE_NS, worst_busy, CLEAR_BUSY_NS);
+    endtask
+
+    static task automatic clears_at_eq_reset();
+      int first;
+      int second;
+      arm("counter clears after eq_rst_n", 40000);
+      @(posedge eq_clk);
+      #1;
+      pulse_reset(RESET_EQ);
+      first  = apb_post(1'b1, ADDR_DROPS, 32'h0000_FFFF, 4'hF, 1'b1);
+      second = apb_post(1'b1, ADDR_SYMBOLS, 32'h0000_FFFF, 4'hF, 1'b0);
+      fork
+        begin
+          wait_cycles(6);
+          failing_left = 3;
+        end
+        while (apb_completed <= second)
+          @(apb_done);
+      join
+      if (!apb_error_log[first % 16] || !apb_error_log[second % 16])
+        fail($sformatf("clears in the 1st and 3rd pclk cycles after eq_rst_n: PSLVERR %0d and %0d",
+                       apb_error_log[first % 16], apb_error_log[second % 16]));
+      wait_config("refused clears after eq_rst_n");
+      wait_pclk(CLEAR_SETTLE);
+      expect_step(ADDR_DROPS, "refused clear after eq_rst_n");
+      expect_register(ADDR_SYMBOLS, 32'd0);
+
+      // accepted from the 8th pclk edge, with the configuration resent
+      @(posedge eq_clk);
+      #1;
+      pulse_reset(RESET_EQ);
+      fork
+        begin
+          wait_cycles(6);
+          failing_left = 3;
+        end
+        begin
+          wait_pclk(7);
+          apb_write(ADDR_DROPS, 32'h0000_0000);
+        end
+      join
+      wait_config("accepted clear after eq_rst_n");
+      wait_pclk(CLEAR_SETTLE);
+      expect_step(ADDR_DROPS, "accepted clear after eq_rst_n");
+      inject_drops(2);
+      expect_step(ADDR_DROPS, "drops after the clear");
+    endtask
+
+    static task automatic clears_at_apb_reset();
+      logic [31:0] data;
+      bit          slverr;
+      int          first;
+      int          third;
+      arm("counter clears after presetn", 40000);
+      inject_drops(3);
+      expect_step(ADDR_DROPS, "before presetn");
+
+      // drops go on counting while presetn is asserted
+      @(posedge pclk);
+      #1;
+      fork
+        pulse_reset(RESET_APB);
+        begin
+          wait_cycles(2);
+          failing_left = 2;
+        end
+      join
+      apb_transfer(1'b1, ADDR_DROPS, 32'h0000_0000, 4'hF, data, slverr, 1'b1);
+      if (!slverr)
+        fail("DROPS clear in the first pclk cycle after presetn accepted");
+      wait_pclk(CLEAR_SETTLE);
+      expect_step(ADDR_DROPS, "refused clear after presetn");
+
+      // refused on the 1st edge, accepted on the 3rd
+      @(posedge pclk);
+      #1;
+      pulse_reset(RESET_APB);
+      first = apb_post(1'b1, ADDR_DROPS, 32'h0000_0000, 4'hF, 1'b1);
+      third = apb_post(1'b1, ADDR_DROPS, 32'h0000_0000, 4'hF, 1'b0);
+      while (apb_completed <= third)
+        @(apb_done);
+      if (!apb_error_log[first % 16] || apb_error_log[third % 16])
+        fail($sformatf("DROPS clears set up on the 1st and 3rd edges after presetn: PSLVERR %0d and %0d",
+                       apb_error_log[first % 16], apb_error_log[third % 16]));
+      wait_pclk(2 * CLEAR_SETTLE);
+      expect_step(ADDR_DROPS, "clear on the 3rd edge after presetn");
+
+      // a clear accepted one or two pclk cycles before presetn falls
+      for (int gap = 1; gap <= 2; gap++) begin
+        inject_drops(4);
+        expect_step(ADDR_DROPS, "before the clear");
+        apb_write(ADDR_DROPS, 32'h0000_0000);
+        #(access_end + gap * PCLK_PERIOD + 1.0 - $realtime);
+        presetn = 1'b0;
+        #(APB_RESET_CYCLES * PCLK_PERIOD);
+        presetn = 1'b1;
+        wait_pclk(APB_SETTLE + 2 * CLEAR_SETTLE);
+        expect_step(ADDR_DROPS, $sformatf("clear %0d pclk cycles before presetn fell", gap));
+      end
+    endtask
+
+    static task automatic test_clear_crossing();
+      string path;
+      case_name    = "counter_clear/clear_steps";
+      expect_beats = 0;
+      expect_open  = 1'b1;
+      path         = {"tests/cases/", case_name, "/steps.hex"};
+      for (int i = 0; i < 32; i++)
+        step_mem[i] = NOT_GIVEN;
+      if (!file_exists(path)) begin
+        fail({"missing ", path});
+        check_errors();
+      end
+      $readmemh(path, step_mem);
+      restart("counter clear crossing");
+      drop_sweep();
+      check_errors();
+      clear_latency();
+      check_errors();
+      clears_at_eq_reset();
+      clears_at_apb_reset();
+      expect_register(ADDR_SYMBOLS, 32'd0);
+      if (step_mem[step_index] !== NOT_GIVEN)
+        fail($sformatf("steps.hex has more than the %0d lines read", step_index));
+      check_errors();
+    endtask
+
   endclass
 
   // ------------------------------------------------------------
@@ -1574,6 +2015,11 @@
     ready_tail         = 0;
     ready_hold_low     = 1'b0;
     hold_at_beat       = MAX_OUTPUT;
+    release_armed      = 1'b0;
+    release_cycle      = -1;
+    inject_cycle       = -1;
+    failing_left       = 0;
+    step_index         = 0;
     ready_running      = 1'b0;
     ready_segments     = 0;
     ready_segment      = 0;
@@ -1652,6 +2098,10 @@
       Bench::test_reset_cdc();
     else if (test_name == "apb")
       Bench::test_apb();
+    else if (test_name == "counter_clear")
+      Bench::test_clear_traffic();
+    else if (test_name == "clear_crossing")
+      Bench::test_clear_crossing();
     else
       Bench::fail({"unknown test ", test_name});
 
