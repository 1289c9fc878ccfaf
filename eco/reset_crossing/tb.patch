--- a/tb/vesoul_eq_tb.sv
+++ b/tb/vesoul_eq_tb.sv
@@ -30,6 +30,8 @@
   localparam int LATENCY_IDLE     = 12;
   localparam int LATENCY_BUSY     = 6;
   localparam int LATENCY_READS    = 10;
+  localparam int CROSSING_LINES   = 2048;
+  localparam int PCLK_SETTLE      = 20;
 
   localparam real PCLK_PERIOD     = 20.0;
   localparam real PCLK_OFFSET     = 3.7071;
@@ -64,6 +66,25 @@
   localparam int WRITE_NOISE   = 1;
   localparam int WRITE_CTRL    = 2;
 
+  localparam logic [7:0] LINE_CASE  = 8'h01;
+  localparam logic [7:0] LINE_SET   = 8'h02;
+  localparam logic [7:0] LINE_DROPS = 8'h03;
+  localparam logic [7:0] LINE_PRE   = 8'h04;
+  localparam logic [7:0] LINE_OP    = 8'h05;
+  localparam logic [7:0] LINE_FIRST = 8'h06;
+  localparam logic [7:0] LINE_POST  = 8'h07;
+  localparam logic [7:0] LINE_PROBE = 8'h08;
+  localparam logic [7:0] LINE_END   = 8'h0F;
+
+  localparam int OUTCOME_ACCEPT        = 0;
+  localparam int OUTCOME_REFUSE        = 1;
+  localparam int OUTCOME_SUBSET        = 2;
+  localparam int OUTCOME_EITHER        = 3;
+  localparam int OUTCOME_EITHER_SUBSET = 4;
+
+  localparam int    NO_INJECT        = 16'hFFFF;
+  localparam string CROSSING_TRAFFIC = "stream_late";
+
   // ------------------------------------------------------------
   // Clocks
   // ------------------------------------------------------------
@@ -221,6 +242,12 @@
   logic [31:0] step_mem       [0:31];
   int          step_index;
 
+  logic [95:0] crossing_mem [0:CROSSING_LINES-1];
+  int          crossing_line;
+  int          crossing_cases;
+  int          copy_reads_old;
+  int          copy_reads_zero;
+
   bit          expect_open;
   bit          warmup_check;
   int          out_index;
@@ -1100,7 +1127,9 @@
       // presetn alone while the first sent symbol is on the output. Its
       // reset values (QPSK, enable 0) reach the eq_clk side before the
       // case's settings are written again, and must not touch the
-      // symbols in process.
+      // symbols in process. The CTRL write set up on the 1st pclk edge
+      // after the fall ends before edge R, so it is taken and then
+      // replaced by the reset value.
       if (presetn_alone) begin
         wait_beats(300);
         arm("presetn in mid-traffic", 20000);
@@ -1111,8 +1140,8 @@
           pulse_reset(RESET_APB);
           begin
             apb_transfer(1'b1, ADDR_CTRL, params[5], 4'hF, data, slverr);
-            if (!slverr)
-              fail("CTRL write accepted while presetn is asserted");
+            if (slverr)
+              fail("CTRL write set up before edge R of presetn refused");
           end
         join
         first_access_after_apb_reset();
@@ -1524,7 +1553,8 @@
       expect_probe(32'd0, 1'b1, "probe after eq_rst_n");
       expect_register(ADDR_STATUS, STATUS_BUSY | STATUS_CFG_OK);
 
-      // presetn refuses every access while asserted
+      // presetn acts on the 2nd pclk edge after its fall: an access set
+      // up on the 1st is still taken, later ones are refused, ID included
       @(posedge pclk);
       #1;
       presetn = 1'b0;
@@ -1534,8 +1564,9 @@
           presetn = 1'b1;
         end
         begin
-          apb_read(ADDR_ID, data, 1'b1);
+          expect_register(ADDR_ID, ID_VALUE);
           apb_write(ADDR_CTRL, 32'h3, 4'hF, 1'b1);
+          apb_read(ADDR_ID, data, 1'b1);
         end
       join
 
@@ -1981,6 +2012,247 @@
       check_errors();
     endtask
 
+    // ------------------------------------------------------------
+    // Reset crossing
+    // ------------------------------------------------------------
+    static function automatic bit outcome_ok(logic [95:0] entry, logic [31:0] data, bit slverr);
+      logic [31:0] want;
+      logic [31:0] mask;
+      bit          same;
+      bit          old_or_zero;
+      want        = entry[63:32];
+      mask        = entry[31:0];
+      same        = entry[64] ? data == 0 : (data & mask) == (want & mask);
+      old_or_zero = entry[64] ? data == 0 : (data & ~want & mask) == 0;
+      case (int'(entry[71:68]))
+        OUTCOME_ACCEPT:        return !slverr && same;
+        OUTCOME_REFUSE:        return slverr && data == 0;
+        OUTCOME_SUBSET:        return !slverr && old_or_zero;
+        OUTCOME_EITHER:        return slverr ? data == 0 : same;
+        OUTCOME_EITHER_SUBSET: return slverr ? data == 0 : old_or_zero;
+        default:               return 1'b0;
+      endcase
+    endfunction
+
+    static function automatic string outcome_text(logic [95:0] entry);
+      string what;
+      case (int'(entry[71:68]))
+        OUTCOME_ACCEPT:        what = "accepted";
+        OUTCOME_REFUSE:        what = "refused";
+        OUTCOME_SUBSET:        what = "accepted, each bit old or 0";
+        OUTCOME_EITHER:        what = "refused or accepted";
+        OUTCOME_EITHER_SUBSET: what = "refused or accepted, each bit old or 0";
+        default:               what = "an unknown outcome";
+      endcase
+      if (entry[64])
+        return $sformatf("write 0x%08h to 0x%03h %s", entry[63:32], entry[87:76], what);
+      return $sformatf("read of 0x%03h %s with 0x%08h (mask 0x%08h)", entry[87:76], what,
+                       entry[63:32], entry[31:0]);
+    endfunction
+
+    static task automatic expect_line(logic [95:0] entry, string why);
+      logic [31:0] data;
+      read_register(entry[87:76], data);
+      if ((data & entry[31:0]) != (entry[63:32] & entry[31:0]))
+        fail($sformatf("%s: 0x%03h reads 0x%08h, the model gives 0x%08h (mask 0x%08h)", why,
+                       entry[87:76], data, entry[63:32], entry[31:0]));
+    endtask
+
+    // One case: preparation, then the case's accesses chained from edge
+    // s with the reset falling at the given time before edge s+n, and
+    // the first access after the reset posted at its release. Each
+    // access and every register after the release is checked against
+    // the model.
+    static task automatic crossing_case(string group, int index);
+      logic [95:0] header;
+      logic [95:0] entry;
+      logic [95:0] sets    [$];
+      logic [95:0] pres    [$];
+      logic [95:0] ops     [$];
+      logic [95:0] firsts  [$];
+      logic [95:0] posts   [$];
+      logic [95:0] probes  [$];
+      int          tickets [$];
+      int          drops_before;
+      int          inject;
+      int          during;
+      int          after;
+      int          edge_index;
+      int          wait_before;
+      int          errors_before;
+      bit          eq_reset;
+      real         lead;
+      real         length;
+      string       pin;
+      string       which;
+      realtime     s_time;
+      realtime     fall_time;
+      logic [31:0] data;
+      bit          slverr;
+      string       why;
+
+      header       = crossing_mem[crossing_line++];
+      eq_reset     = !header[64];
+      edge_index   = int'($signed(header[63:48]));
+      wait_before  = int'(header[87:76]);
+      lead         = real'(header[47:32]) / 1000.0;
+      inject       = int'(header[31:16]);
+      during       = int'(header[15:8]);
+      after        = int'(header[7:0]);
+      drops_before = 0;
+      pin = "presetn";
+      if (eq_reset)
+        pin = "eq_rst_n";
+      why = $sformatf("case %0d, %s falls %0.1f ns before edge s%0s%0d", index, pin, lead,
+                      edge_index < 0 ? "-" : "+", edge_index < 0 ? -edge_index : edge_index);
+      while (crossing_line < CROSSING_LINES && crossing_mem[crossing_line][95:88] != LINE_CASE &&
+             crossing_mem[crossing_line][95:88] != LINE_END) begin
+        entry = crossing_mem[crossing_line++];
+        case (entry[95:88])
+          LINE_SET:   sets.push_back(entry);
+          LINE_DROPS: drops_before = int'(entry[63:32]);
+          LINE_PRE:   pres.push_back(entry);
+          LINE_OP:    ops.push_back(entry);
+          LINE_FIRST: firsts.push_back(entry);
+          LINE_POST:  posts.push_back(entry);
+          LINE_PROBE: probes.push_back(entry);
+          default: begin
+            fail($sformatf("%s line %0d: unknown line 0x%024h", group, crossing_line - 1, entry));
+            check_errors();
+          end
+        endcase
+      end
+      arm(why, 40000);
+      errors_before = errors;
+
+      // preparation
+      foreach (sets[i])
+        apb_write(sets[i][87:76], sets[i][63:32], sets[i][75:72]);
+      if (sets.size() > 0)
+        settle_config();
+      if (drops_before > 0)
+        inject_drops(drops_before);
+      foreach (pres[i])
+        expect_line(pres[i], {why, ", before the case"});
+
+      // accesses, reset and drops
+      wait_pclk(wait_before);
+      @(posedge pclk);
+      s_time    = $realtime + (3 + (edge_index < 0 ? -edge_index : 0)) * PCLK_PERIOD;
+      fall_time = s_time + edge_index * PCLK_PERIOD - lead;
+      length    = eq_reset ? EQ_RESET_CYCLES * eq_period : APB_RESET_CYCLES * PCLK_PERIOD;
+      fork
+        begin
+          #(fall_time - $realtime);
+          if (eq_reset)
+            eq_rst_n = 1'b0;
+          else
+            presetn = 1'b0;
+          #(length);
+          if (eq_reset)
+            eq_rst_n = 1'b1;
+          else
+            presetn = 1'b1;
+          if (tickets.size() != ops.size())
+            fail({why, ": the reset ended before the case's accesses were posted"});
+          foreach (firsts[i])
+            tickets.push_back(apb_post(firsts[i][64], firsts[i][87:76], firsts[i][63:32],
+                                       firsts[i][75:72], i == 0));
+        end
+        begin
+          #(s_time - PCLK_PERIOD + 1.0 - $realtime);
+          foreach (ops[i])
+            tickets.push_back(apb_post(ops[i][64], ops[i][87:76], ops[i][63:32], ops[i][75:72], 1'b0));
+        end
+        if (inject != NO_INJECT) begin
+          #(s_time + inject - $realtime);
+          @(posedge eq_clk);
+          failing_left = during;
+        end
+      join
+      while (apb_completed < apb_issued)
+        @(apb_done);
+
+      foreach (tickets[i]) begin
+        entry  = i < ops.size() ? ops[i] : firsts[i - ops.size()];
+        data   = apb_data_log[tickets[i] % 16];
+        slverr = apb_error_log[tickets[i] % 16];
+        which = $sformatf("access %0d", i);
+        if (i >= ops.size())
+          which = $sformatf("access %0d after the release", i - ops.size());
+        if (!outcome_ok(entry, data, slverr))
+          fail($sformatf("%s: %s: PSLVERR %0d, data 0x%08h, the model gives a %s", why, which, slverr,
+                         data, outcome_text(entry)));
+        if (entry[65] && entry[63:32] != 0) begin
+          if (data == 0)
+            copy_reads_zero++;
+          else
+            copy_reads_old++;
+        end
+      end
+
+      // after the release
+      if (eq_reset)
+        wait_config(why);
+      else
+        wait_pclk(PCLK_SETTLE);
+      if (after > 0)
+        inject_drops(after);
+      else
+        wait_cycles(STATUS_SETTLE);
+      foreach (posts[i])
+        expect_line(posts[i], {why, ", after the release"});
+      foreach (probes[i]) begin
+        send_probe();
+        read_register(ADDR_DROPS, data);
+        if (data != probes[i][63:32])
+          fail($sformatf("%s: DROPS %0d after a probe, the model gives %0d", why, data, probes[i][63:32]));
+      end
+      crossing_cases++;
+      if (errors == errors_before)
+        $display("%s: %s: %0d accesses as the model gives", group, why, tickets.size());
+      else
+        $display("%s: %s: %0d differences from the model", group, why, errors - errors_before);
+    endtask
+
+    static task automatic crossing_group(string group);
+      string path;
+      int    earlier;
+      path      = {"tests/cases/reset_crossing/", group, "/cases.hex"};
+      case_name = {"reset_crossing/", group};
+      for (int i = 0; i < CROSSING_LINES; i++)
+        crossing_mem[i] = '1;
+      if (!file_exists(path)) begin
+        fail({"missing ", path});
+        check_errors();
+      end
+      $readmemh(path, crossing_mem);
+      crossing_line = 0;
+      earlier       = crossing_cases;
+      while (crossing_line < CROSSING_LINES && crossing_mem[crossing_line][95:88] == LINE_CASE)
+        crossing_case(group, crossing_cases - earlier + 1);
+      if (crossing_line >= CROSSING_LINES || crossing_mem[crossing_line][95:88] != LINE_END)
+        fail($sformatf("%s line %0d: 0x%024h where a case or the end was expected", path,
+                       crossing_line, crossing_mem[crossing_line]));
+      $display("%s: %0d cases", group, crossing_cases - earlier);
+    endtask
+
+    // The counters carry the traffic case's counts into the first
+    // groups. The groups run in the order that the model gives them,
+    // each from the state that the group before it leaves.
+    static task automatic test_reset_crossing();
+      int worst;
+      run_case(CROSSING_TRAFFIC, worst);
+      crossing_group("reset_c1_launch");
+      crossing_group("reset_launch");
+      crossing_group("reset_access");
+      crossing_group("reset_snapshot");
+      crossing_group("reset_c4_access");
+      $display("reset_crossing: %0d cases, %0d reads of the status copy at edge R returned the old value and %0d returned 0",
+               crossing_cases, copy_reads_old, copy_reads_zero);
+      check_errors();
+    endtask
+
   endclass
 
   // ------------------------------------------------------------
@@ -2020,6 +2292,9 @@
     inject_cycle       = -1;
     failing_left       = 0;
     step_index         = 0;
+    crossing_cases     = 0;
+    copy_reads_old     = 0;
+    copy_reads_zero    = 0;
     ready_running      = 1'b0;
     ready_segments     = 0;
     ready_segment      = 0;
@@ -2102,6 +2377,8 @@
       Bench::test_clear_traffic();
     else if (test_name == "clear_crossing")
       Bench::test_clear_crossing();
+    else if (test_name == "reset_crossing")
+      Bench::test_reset_crossing();
     else
       Bench::fail({"unknown test ", test_name});
 
