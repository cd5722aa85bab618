--- a/tb/gcr_tb.sv
+++ b/tb/gcr_tb.sv
@@ -8,7 +8,7 @@
   // CASE FILES
   localparam int VIDEO_DEPTH = 1 << 19;
   localparam int HOST_DEPTH = 1 << 14;
-  localparam string HOST_CASES = "";            // default of +host_cases, empty for the +cases folder
+  localparam string HOST_CASES = "tests/cases_rev2";   // default of +host_cases: revision 2's ID in the host files
 
   // FRAME OF THE BENCH
   localparam int FRAME = 8;
@@ -41,10 +41,14 @@
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h004;
   localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h008;
+  localparam logic [11:0] ADDRESS_UPDATE_COUNT = 12'h00C;
+  localparam logic [11:0] ADDRESS_HOST_STATUS = 12'h018;
   localparam logic [11:0] ADDRESS_CTRL = 12'h100;
   localparam logic [11:0] ADDRESS_MU = 12'h104;
   localparam logic [11:0] ADDRESS_STATUS = 12'h114;
+  localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [11:0] ADDRESS_UPDATE_CYCLES = 12'h128;
+  localparam logic [11:0] ADDRESS_TABLE_SEL = 12'h180;
   localparam logic [11:0] ADDRESS_TABLE_ADDR = 12'h184;
   localparam logic [11:0] ADDRESS_TABLE_DATA = 12'h188;
   localparam logic [31:0] OWN_TABLE_ADDR = 32'h5A5;
@@ -82,6 +86,47 @@
   localparam int OWN_MU_READ = 10;
   localparam int RELEASE_STEPS = 7;
 
+  // REVISION 2 RUN
+  // Its video resets start 7 clk cycles after a strobe and last 8n + 2 cycles, which keeps both of their
+  // edges clear of output strobes and of the strobe that decides the first one taken.
+  localparam string RESET_IRQ_TEST = "reset_irq";
+  localparam int RESET_IRQ_SAMPLES = 25700;       // without the table loads
+  localparam int UNCHECKED_TAIL = 80;           // last samples without an expected output
+  localparam int RESET_OFFSET = 7;              // clk cycles after the strobe of the reset's sample
+  localparam int LONG_RESET = 2162;             // clk cycles, over 1,000 hclk cycles
+  localparam int SHORT_RESET = 2;               // clk cycles, shorter than one hclk period
+  localparam int LONG_RESET_SAMPLE = 150;
+  localparam int LAST_SET_SAMPLE = 520;
+  localparam int FIRST_CLEAR_SAMPLE = 620;
+  localparam int ENABLE_SAMPLE = 720;
+  localparam int PENDING_SAMPLE = 800;
+  localparam int AFTER_HOST_SAMPLE = 900;
+  localparam int HOST_INSIDE_SAMPLE = 1000;
+  localparam int HOST_INSIDE_RESET = 1042;      // clk cycles, about 480 hclk cycles
+  localparam int ADAPT_SAMPLE = 1450;           // ENABLE is written at this sample
+  localparam int LONG_FIELD_FROM = 1600;        // first sample of the eight capture fields
+  localparam int LONG_FIELD = 2100;             // samples, room for the reference line of 2,048
+  localparam int SWAP_FIELD = 8700;             // samples from the last capture field start to the swap
+  // The swap changes the update-done toggle in clk cycle 200572 at both lane counts. The reset that meets it
+  // falls 11 ns after the second hclk edge that follows the change.
+  localparam int UPDATE_FALL_CYCLE = 200575;
+  localparam int UPDATE_RESET = 402;            // clk cycles, about 190 hclk cycles
+  localparam int SECOND_RESET_SAMPLE = 25300;
+  localparam int HOST_OVER_SAMPLE = 25560;
+  // The table loads take 64,000 clk cycles, a whole number of hclk periods, so every later edge keeps its phase.
+  localparam int TABLE_SAMPLES = 8000;
+  localparam int HOST_OVER_RESET = 402;
+  localparam int HOST_OVER_EDGES = INDICATOR_EDGES + 7;   // hclk edge with rst_n high at which hresetn rises
+  localparam int TWIDDLE_ENTRIES = 512;
+  localparam int SPECTRUM_ENTRIES = 2048;
+  localparam int IN_FLIGHT_LEAD = 12;           // clk cycles from a crossing's address phase to the reset
+  localparam int RISE_EDGE = INDICATOR_EDGES + 2;   // hclk edge with rst_n high at which irq_update rises
+  localparam int SETTLED_EDGES = INDICATOR_EDGES + 20;
+
+  // The directed run drives the bus 1 ns after a falling hclk edge. Its assignments come from an initial
+  // block, where a simulator may run them as blocking ones, and the monitor reads the bus at that edge.
+  localparam real DRIVE_DELAY = 1.0;
+
   // PORTS
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -234,7 +279,7 @@
   int first_writes = 0;
   int first_actions = 0;
   int first_skipped = 0;
-  bit enable_expected = 1'b0;                   // IRQ_ENABLE[0] as the case left it since the last hresetn
+  logic [1:0] enable_expected = '0;             // IRQ_ENABLE as the case left it since the last hresetn
 
   // HOST ACTIONS
   bit request_valid = 1'b0;                     // an action handed over and not yet started
@@ -255,6 +300,45 @@
   int enable_known_from = NEVER_CYCLE;
   bit status_known_clear = 1'b1;
 
+  // INTERRUPT MODEL
+  // The registers behind irq_update, edge by edge. The update term is known only where IRQ_ENABLE[0] is clear
+  // or no update can end, so irq_update is judged exactly only there.
+  bit indicator = 1'b1;                         // video reset indicator after the last hclk edge
+  bit indicator_known = 1'b0;
+  bit reset_status = 1'b0;                      // IRQ_STATUS.VIDEO_RESET
+  bit reset_status_known = 1'b0;
+  logic [1:0] enable_register = '0;             // IRQ_ENABLE
+  bit enable_write_due = 1'b0;                  // set when a write's data phase ends, taken at the next edge
+  logic [1:0] enable_write_value = '0;
+  bit status_clear_due = 1'b0;
+  bit irq_due_known = 1'b0;
+  bit irq_due = 1'b0;                           // irq_update after the last edge, where known
+  bit reset_term_open = 1'b0;                   // the video reset term may be set
+  bit irq_mismatch = 1'b0;
+  int irq_rises = 0;
+  int irq_rise_cycle = -1;
+  int irq_rise_edges = -1;                      // hclk edges with rst_n high at the last rise
+  int irq_fall_cycle = -1;
+  int irq_fall_edges = -1;                      // hclk edges since rst_n fell at the last fall
+  bit update_status = 1'b0;                     // IRQ_STATUS.UPDATE_DONE, modelled in the directed run only
+  bit update_status_known = 1'b1;
+  bit update_open = 1'b0;                       // an update may end
+  bit update_clear_due = 1'b0;
+
+  // REVISION 2 RUN
+  bit directed = 1'b0;                          // the run plays its own video and host sequence
+  logic unknown_probe;                          // never driven, so unknown only in a four-state simulator
+  int table_samples = 0;                        // TABLE_SAMPLES where the run loads the tables
+  bit directed_busy = 1'b0;
+  string case_label = "power-up";
+  bit case_failed = 1'b0;
+  int case_count = 0;
+  int cases_failed = 0;
+  int case_misses = 0;                          // mismatches after the first one of a case
+  int access_edges = 0;                         // rst_high_edges at the last directed address phase
+  int access_cycle = 0;                         // hclk cycle in which the last directed data phase ended
+  logic [31:0] access_data = '0;
+
   // FIGURES
   int crossing_min = NEVER_CYCLE;               // hclk cycles of an OKAY transfer that crosses to clk
   int crossing_max = 0;
@@ -271,6 +355,11 @@
              windows_checked, windows_missed, window_accesses);
     $display("MU read back after a refused write %0d times, dropped %0d times because the case wrote MU",
              mu_checks, mu_checks_dropped);
+    $display("irq_update rose %0d times", irq_rises);
+    if (directed) begin
+      $display("cases %0d, failed %0d, with %0d further mismatches in failed cases", case_count, cases_failed,
+               case_misses);
+    end
     if (crossing_max > 0) begin
       $display("data phases of OKAY transfers to the video domain: %0d to %0d hclk cycles", crossing_min,
                crossing_max);
@@ -305,6 +394,27 @@
     end
   endfunction
 
+  // Each case of the directed run reports only its first mismatch, so that one run names every case that fails.
+  function automatic void start_case(input string label);
+    case_label = label;
+    case_failed = 1'b0;
+    case_count++;
+    $display("CASE %s at %0.3f ns", label, $realtime);
+  endfunction
+
+  function automatic void case_check(input bit ok, input string message);
+    if (ok) begin
+      return;
+    end
+    if (case_failed) begin
+      case_misses++;
+      return;
+    end
+    case_failed = 1'b1;
+    cases_failed++;
+    fail({case_label, ": ", message});
+  endfunction
+
   // CASE LOADING
   function automatic bit file_exists(input string path);
     int handle;
@@ -380,6 +490,10 @@
     foreach (video[i]) video[i] = {1'b1, 16'h0};
     foreach (expected[i]) expected[i] = {1'b1, 40'h0};
     foreach (actions[i]) actions[i] = {1'b1, 160'h0};
+    if (test_name == RESET_IRQ_TEST) begin
+      build_reset_irq();
+      return;
+    end
     if (!read_case_file("video.hex") || !read_case_file("expected.hex") || !read_case_file("host.hex")) begin
       return;
     end
@@ -460,6 +574,99 @@
              test_name, video_count, expected_count, action_count, 2.0 * clk_half);
   endfunction
 
+  // REVISION 2 RUN: VIDEO
+  function automatic void add_video_reset(input int sample, input int length);
+    add_video_reset_at(sample_cycle(sample) + RESET_OFFSET, length);
+  endfunction
+
+  function automatic void add_video_reset_at(input int cycle, input int length);
+    video_reset_start[video_reset_count] = cycle;
+    video_reset_length[video_reset_count] = length;
+    video_reset_entry[video_reset_count] = -1;
+    video_reset_count++;
+  endfunction
+
+  // Adaptation is never enabled in this run, so every tap stays zero and each output equals its input sample.
+  // An output is lost where its due cycle or its input strobe falls within the reach of a video reset.
+  function automatic void build_reset_irq();
+    logic [31:0] seed;
+    logic [9:0] data;
+    int long_from;
+    int field_begin;
+    int field_end;
+    bit lost;
+
+    // A four-state simulator would carry the macros' unknown contents through placement into the window
+    // delays and so into every output. There the tables are loaded with zeros first, and the update and all
+    // that follows it come TABLE_SAMPLES later. With two states the placement's window delays depend on the
+    // macros' start values, but every tap stays zero, so no output does.
+    if ($isunknown(unknown_probe)) begin
+      table_samples = TABLE_SAMPLES;
+    end
+    directed = 1'b1;
+    directed_busy = 1'b1;
+    host_reset_left = 0;
+    action_count = 0;
+    video_reset_count = 0;
+    add_video_reset(LONG_RESET_SAMPLE, LONG_RESET);
+    add_video_reset(LAST_SET_SAMPLE, SHORT_RESET);
+    add_video_reset(FIRST_CLEAR_SAMPLE, SHORT_RESET);
+    add_video_reset(ENABLE_SAMPLE, SHORT_RESET);
+    add_video_reset(PENDING_SAMPLE, SHORT_RESET);
+    add_video_reset(AFTER_HOST_SAMPLE, SHORT_RESET);
+    add_video_reset(HOST_INSIDE_SAMPLE, HOST_INSIDE_RESET);
+    add_video_reset_at(UPDATE_FALL_CYCLE + FRAME * table_samples, UPDATE_RESET);
+    add_video_reset(SECOND_RESET_SAMPLE + table_samples, SHORT_RESET);
+    add_video_reset(HOST_OVER_SAMPLE + table_samples, HOST_OVER_RESET);
+
+    // Samples on lines of 100, with both extreme values, in fields of 500 but for the eight capture fields of
+    // 2,100. The last of these runs on to the swap, which it places after the longest placement (40 lanes).
+    // The reference line is the first of each field.
+    seed = 32'h2545_F491;
+    long_from = LONG_FIELD_FROM + table_samples;
+    field_begin = 0;
+    field_end = 500;
+    for (int k = 0; k < RESET_IRQ_SAMPLES + table_samples; k++) begin
+      seed = seed * 32'd1103515245 + 32'd12345;
+      data = seed[25:16];
+      if (k % 37 == 5) begin
+        data = 10'h200;
+      end else if (k % 41 == 7) begin
+        data = 10'h1FF;
+      end
+      if (k == field_end) begin
+        field_begin = k;
+        if (k >= long_from && k <= long_from + 7 * LONG_FIELD) begin
+          field_end = k + (k == long_from + 7 * LONG_FIELD ? SWAP_FIELD : LONG_FIELD);
+        end else begin
+          field_end = k + 1000 <= long_from || k >= long_from ? k + 500 : long_from;
+        end
+      end
+      video[k] = {4'b0000, k - field_begin < 100, k == field_begin, k % 100 == 0, data};
+    end
+    video_count = RESET_IRQ_SAMPLES + table_samples;
+
+    expected_count = 0;
+    for (int k = 0; k < video_count - UNCHECKED_TAIL; k++) begin
+      lost = 1'b0;
+      for (int r = 0; r < video_reset_count; r++) begin
+        if (sample_cycle(k) + OUTPUT_DELAY >= video_reset_start[r]
+            && sample_cycle(k) < video_reset_start[r] + video_reset_length[r] + 2) begin
+          lost = 1'b1;
+        end
+      end
+      if (!lost) begin
+        expected[expected_count] = {1'b0, 24'(k), 3'b000, video[k][12:0]};
+        expected_count++;
+      end
+    end
+
+    checked_until = sample_cycle(int'(expected[expected_count - 1][39:16])) + OUTPUT_DELAY + MATCH_WINDOW;
+    final_cycle = checked_until + 1;
+    $display("test %s: %0d samples, %0d expected outputs, a directed host sequence, clk period %0.3f ns",
+             test_name, video_count, expected_count, 2.0 * clk_half);
+  endfunction
+
   initial begin
     load_case();
     if (errors > 0) begin
@@ -508,6 +715,11 @@
   end
 
   always @(posedge hclk) begin
+    bit reset_known;
+    bit reset_term;
+    bit update_known;
+    bit update_term;
+
     if (!rst_n) begin
       rst_high_edges = 0;
       rst_fell = 1'b0;
@@ -523,7 +735,7 @@
     if (rst_high_edges == INDICATOR_EDGES + 1) begin
       if (window_access_seen) begin
         windows_checked++;
-      end else begin
+      end else if (!directed) begin
         windows_missed++;
         $display("NOTE at %0.3f ns: the case kept the bus busy through the indicator window of this video reset",
                  $realtime);
@@ -531,6 +743,57 @@
       window_access_seen = 1'b0;
     end
     quiet_edge = $realtime > quiet_from && $realtime < quiet_until;
+
+    // interrupt model: irq_update at this edge from the registers before it, then the registers
+    reset_known = !enable_register[1] || (reset_status_known && indicator_known);
+    reset_term = enable_register[1] && reset_status && !indicator;
+    update_known = !enable_register[0] || (directed && update_status_known);
+    update_term = directed && enable_register[0] && update_status;
+    reset_term_open = hresetn && enable_register[1] && !(reset_status_known && !reset_status)
+                      && !(indicator_known && indicator);
+    if (!hresetn) begin
+      irq_due_known = 1'b1;
+      irq_due = 1'b0;
+      reset_status = 1'b0;
+      reset_status_known = 1'b1;
+      enable_register = '0;
+      enable_write_due = 1'b0;
+      status_clear_due = 1'b0;
+      update_status = 1'b0;
+      update_status_known = 1'b1;
+      update_clear_due = 1'b0;
+    end else begin
+      irq_due_known = (reset_known && update_known) || (reset_known && reset_term) || (update_known && update_term);
+      irq_due = reset_term || update_term;
+      if (update_clear_due) begin
+        update_status = 1'b0;
+        update_status_known = !update_open;
+      end else if (update_open && !update_status) begin
+        update_status_known = 1'b0;
+      end
+      update_clear_due = 1'b0;
+      if (indicator_known && indicator) begin
+        reset_status = 1'b1;
+        reset_status_known = 1'b1;
+      end else if (status_clear_due) begin
+        reset_status = 1'b0;
+        reset_status_known = indicator_known;
+      end else if (!indicator_known && !reset_status) begin
+        reset_status_known = 1'b0;
+      end
+      if (enable_write_due) begin
+        enable_register = enable_write_value;
+      end
+      enable_write_due = 1'b0;
+      status_clear_due = 1'b0;
+    end
+
+    // The indicator is set from the second edge after rst_n falls and clears at the fifth edge with rst_n high.
+    // hresetn does not act on it.
+    if (fall_edges >= INDICATOR_SET_EDGES - 1) begin
+      indicator = rst_high_edges <= INDICATOR_EDGES;
+      indicator_known = 1'b1;
+    end
   end
 
   // VIDEO PORT: outputs are read and inputs driven at the falling edge of clk
@@ -630,7 +893,7 @@
     if (!run_over && (end_seen || actions_over) && clk_cycle > final_cycle && next_output == expected_count
         && !request_valid && !action_busy && bus_state == BUS_IDLE && host_reset_left == 0
         && release_index >= release_length
-        && !mu_check_due) begin
+        && !mu_check_due && !directed_busy) begin
       run_over = 1'b1;
       report_run();
     end
@@ -719,8 +982,8 @@
       OWN_ADDR_WRITE: drive_address(source, 1'b1, ADDRESS_TABLE_ADDR, OWN_TABLE_ADDR, 3'b010);
       OWN_ADDR_READ: drive_address(source, 1'b0, ADDRESS_TABLE_ADDR, '0, 3'b010);
       OWN_ADDR_CLEAR: drive_address(source, 1'b1, ADDRESS_TABLE_ADDR, '0, 3'b010);
-      OWN_BAD_SIZE: drive_address(source, 1'b1, ADDRESS_IRQ_ENABLE, 32'h1, 3'b000);
-      OWN_BAD_ALIGN: drive_address(source, 1'b1, ADDRESS_IRQ_ENABLE + 12'h2, 32'h1, 3'b010);
+      OWN_BAD_SIZE: drive_address(source, 1'b1, ADDRESS_IRQ_ENABLE, 32'h3, 3'b000);
+      OWN_BAD_ALIGN: drive_address(source, 1'b1, ADDRESS_IRQ_ENABLE + 12'h2, 32'h3, 3'b010);
       OWN_ENABLE_READ: drive_address(source, 1'b0, ADDRESS_IRQ_ENABLE, '0, 3'b010);
       OWN_WINDOW_READ: drive_address(source, 1'b0, ADDRESS_STATUS, '0, 3'b010);
       OWN_WINDOW_WRITE: drive_address(source, 1'b1, ADDRESS_MU, OWN_MU, 3'b010);
@@ -754,7 +1017,7 @@
     hsize <= 3'b010;
   endtask
 
-  // Writes of 1 to IRQ_ENABLE are offered in every cycle of a host reset, and the read after the
+  // Writes that set both enables are offered in every cycle of a host reset, and the read after the
   // release must still find the value that the case left.
   task automatic drive_reset_traffic();
     hsel <= 1'b1;
@@ -762,7 +1025,7 @@
     haddr <= ADDRESS_IRQ_ENABLE;
     hwrite <= 1'b1;
     hsize <= 3'b010;
-    hwdata <= 32'h1;
+    hwdata <= 32'h3;
   endtask
 
   function automatic bit own_allowed(input int cost);
@@ -863,8 +1126,7 @@
     name = $sformatf("own %s of %03h", transfer_write ? "write" : "read", transfer_address);
     case (transfer_source)
       OWN_ID_READ: begin
-        if (outcome != OUTCOME_OKAY || data[31:16] !== 16'h4743 || data[7:0] !== 8'h01
-            || data[15:8] < 16 || data[15:8] > 40 || data[9:8] != 2'b00) begin
+        if (outcome != OUTCOME_OKAY || data !== id_expected) begin
           fail($sformatf("%s: ID read as %08h", name, data));
         end
       end
@@ -884,7 +1146,7 @@
         end
       end
       OWN_ENABLE_READ: begin
-        if (outcome != OUTCOME_OKAY || data[0] !== enable_expected) begin
+        if (outcome != OUTCOME_OKAY || data[1:0] !== enable_expected) begin
           fail({name, ": IRQ_ENABLE changed by a write offered during hresetn or by a refused write"});
         end
       end
@@ -923,8 +1185,11 @@
       check_own(outcome, data);
       return;
     end
+    if (transfer_write && outcome == OUTCOME_OKAY) begin
+      note_host_write(transfer_address, transfer_data);
+    end
     if (transfer_write && transfer_address == ADDRESS_IRQ_ENABLE && outcome == OUTCOME_OKAY) begin
-      enable_expected = transfer_data[0];
+      enable_expected = transfer_data[1:0];
       if (transfer_data[0]) begin
         enable_known_from = hclk_cycle;
       end else begin
@@ -1016,7 +1281,10 @@
       enable_may_be_set = 1'b0;
       enable_clear_due = 1'b0;
       enable_known_from = NEVER_CYCLE;
-      enable_expected = 1'b0;
+      enable_expected = '0;
+      if (irq_seen) begin
+        irq_fall_cycle = hclk_cycle;
+      end
       irq_seen = 1'b0;
     end else begin
       if (accepted) begin
@@ -1042,7 +1310,7 @@
       end
 
       // interrupt
-      if (irq_update === 1'b1 && !irq_seen) begin
+      if (irq_update === 1'b1 && !irq_seen && !reset_term_open && !directed) begin
         if (!enable_may_be_set) begin
           fail("irq_update rose while IRQ_ENABLE[0] was clear");
         end else if (status_known_clear) begin
@@ -1054,6 +1322,26 @@
       end else if (hclk_cycle - 1 >= enable_known_from && irq_update === 1'b0) begin
         status_known_clear = 1'b1;
       end
+      if (irq_due_known && irq_update !== irq_due) begin
+        if (directed) begin
+          case_check(1'b0, $sformatf("irq_update %b in hclk cycle %0d, expected %b", irq_update, hclk_cycle,
+                                     irq_due));
+        end else if (!irq_mismatch) begin
+          fail($sformatf("irq_update %b in hclk cycle %0d, expected %b with IRQ_ENABLE[1] %s", irq_update,
+                         hclk_cycle, irq_due, enable_register[1] ? "set" : "clear"));
+        end
+        irq_mismatch = 1'b1;
+      end else begin
+        irq_mismatch = 1'b0;
+      end
+      if (irq_update === 1'b1 && !irq_seen) begin
+        irq_rises++;
+        irq_rise_cycle = hclk_cycle;
+        irq_rise_edges = rst_high_edges;
+      end else if (irq_update !== 1'b1 && irq_seen) begin
+        irq_fall_cycle = hclk_cycle;
+        irq_fall_edges = fall_edges;
+      end
       irq_seen = irq_update === 1'b1;
       if (enable_clear_due) begin
         enable_may_be_set = 1'b0;
@@ -1076,7 +1364,7 @@
       end else begin
         drive_reset_traffic();
       end
-    end else begin
+    end else if (!directed) begin
       case (bus_state)
         BUS_IDLE: start_next();
         BUS_ADDRESS: begin
@@ -1166,4 +1454,456 @@
     actions_over = 1'b1;
   end
 
+  // INTERRUPT MODEL INPUTS
+  // Called when a write's data phase ends OKAY. The register takes the write at the next rising edge.
+  function automatic void note_host_write(input logic [11:0] address, input logic [31:0] data);
+    if (address == ADDRESS_IRQ_ENABLE) begin
+      enable_write_due = 1'b1;
+      enable_write_value = data[1:0];
+    end
+    if (address == ADDRESS_IRQ_STATUS && data[1]) begin
+      status_clear_due = 1'b1;
+    end
+    if (address == ADDRESS_IRQ_STATUS && data[0]) begin
+      update_clear_due = 1'b1;
+    end
+  endfunction
+
+  // Called by the directed run once it has seen the update-done interrupt rise. No second update can end
+  // before the video reset that follows it.
+  function automatic void note_update_done();
+    update_status = 1'b1;
+    update_status_known = 1'b1;
+    update_open = 1'b0;
+  endfunction
+
+  // REVISION 2 RUN: HOST
+  function automatic real release_time(input int reset);
+    return (2.0 * (video_reset_start[reset] + video_reset_length[reset]) + 2.0) * clk_half;
+  endfunction
+
+  // An access is called at a falling hclk edge and drives its address phase in that cycle. It returns at the
+  // falling edge in which its data phase ends, or one cycle later where an idle cycle follows it.
+  task automatic directed_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                 input logic [7:0] response, input logic [31:0] want, input logic [31:0] mask,
+                                 input bit idle);
+    int cycles;
+    bit okay;
+    string name;
+
+    name = $sformatf("%s of %03h", write ? "write" : "read", address);
+    #(DRIVE_DELAY);
+    hsel <= 1'b1;
+    htrans <= 2'b10;
+    haddr <= address;
+    hwrite <= write;
+    hsize <= 3'b010;
+    @(negedge hclk);
+    access_edges = rst_high_edges;
+    #(DRIVE_DELAY);
+    drive_idle();
+    if (write) begin
+      hwdata <= data;
+    end
+    cycles = 1;
+    while (hreadyout !== 1'b1 && cycles < DATA_PHASE_LIMIT) begin
+      @(negedge hclk);
+      cycles++;
+    end
+    okay = hresp !== 1'b1;
+    access_cycle = hclk_cycle;
+    access_data = hrdata;
+    if (write && okay) begin
+      note_host_write(address, data);
+    end
+    case_check(hreadyout === 1'b1, {name, ": the data phase did not end"});
+    case_check(response == RESP_EITHER || okay == (response == RESP_OKAY),
+               {name, okay ? ": OKAY response, expected ERROR" : ": ERROR response, expected OKAY"});
+    if (!write && okay) begin
+      case_check((hrdata & mask) === (want & mask),
+                 $sformatf("%s: read %08h, expected %08h under mask %08h", name, hrdata, want, mask));
+    end
+    if (idle) begin
+      @(negedge hclk);
+    end
+  endtask
+
+  task automatic host_write(input logic [11:0] address, input logic [31:0] data, input logic [7:0] response);
+    directed_access(1'b1, address, data, response, '0, '0, 1'b1);
+  endtask
+
+  task automatic host_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask);
+    directed_access(1'b0, address, '0, RESP_OKAY, want, mask, 1'b1);
+  endtask
+
+  task automatic enable_round_trip(input logic [1:0] value);
+    host_write(ADDRESS_IRQ_ENABLE, {30'b0, value}, RESP_OKAY);
+    host_read(ADDRESS_IRQ_ENABLE, {30'b0, value}, 32'hFFFF_FFFF);
+  endtask
+
+  // The read's address phase meets the write's data phase.
+  task automatic enable_back_to_back(input logic [1:0] value);
+    directed_access(1'b1, ADDRESS_IRQ_ENABLE, {30'b0, value}, RESP_OKAY, '0, '0, 1'b0);
+    host_read(ADDRESS_IRQ_ENABLE, {30'b0, value}, 32'hFFFF_FFFF);
+  endtask
+
+  task automatic wait_clk_cycle(input int cycle);
+    while (clk_cycle < cycle) @(negedge hclk);
+  endtask
+
+  // Returns at the falling hclk edge after the given count of rising edges with rst_n high since video reset
+  // number `reset` ended.
+  task automatic wait_high_edges(input int reset, input int edges);
+    while (video_resets_released <= reset || rst_fell || rst_high_edges < edges) @(negedge hclk);
+  endtask
+
+  // Returns at the falling hclk edge before the first rising edge at which rst_n is high after video reset
+  // number `reset`, where an address phase is taken at that first edge.
+  task automatic wait_video_release(input int reset);
+    while ($realtime + HCLK_HALF < release_time(reset)) @(negedge hclk);
+  endtask
+
+  // Called at a falling hclk edge. An access called next is the transfer taken at the first edge after the release.
+  task automatic host_reset(input int cycles);
+    #(DRIVE_DELAY);
+    hresetn <= 1'b0;
+    drive_reset_traffic();
+    repeat (cycles) @(negedge hclk);
+    #(DRIVE_DELAY);
+    hresetn <= 1'b1;
+  endtask
+
+  function automatic void check_ahead_of(input int reset);
+    case_check(clk_cycle < video_reset_start[reset] - IN_FLIGHT_LEAD,
+               $sformatf("the sequence reached video reset %0d late, in clk cycle %0d", reset, clk_cycle));
+  endfunction
+
+  function automatic void check_single_rise(input int rises, input int cycle);
+    case_check(irq_rises == rises + 1 && irq_rise_edges == RISE_EDGE && irq_rise_cycle > cycle,
+               $sformatf("irq_update rose %0d times, last at hclk edge %0d with rst_n high, expected once at edge %0d",
+                         irq_rises - rises, irq_rise_edges, RISE_EDGE));
+  endfunction
+
+  // The status and enable writes act at the end of their data phase, and irq_update follows at the next edge.
+  function automatic void check_irq_edge(input bit level, input int rises, input string action);
+    if (level) begin
+      case_check(irq_update === 1'b1 && irq_rises == rises + 1 && irq_rise_cycle == access_cycle + 2,
+                 $sformatf("%s: irq_update %b, rose in hclk cycle %0d, expected in cycle %0d", action, irq_update,
+                           irq_rise_cycle, access_cycle + 2));
+    end else begin
+      case_check(irq_update === 1'b0 && irq_rises == rises && irq_fall_cycle == access_cycle + 2,
+                 $sformatf("%s: irq_update %b, fell in hclk cycle %0d, expected in cycle %0d", action, irq_update,
+                           irq_fall_cycle, access_cycle + 2));
+    end
+  endfunction
+
+  task automatic table_fill(input logic [1:0] table_select, input int entries);
+    host_write(ADDRESS_TABLE_SEL, {30'b0, table_select}, RESP_OKAY);
+    host_write(ADDRESS_TABLE_ADDR, 32'h0, RESP_OKAY);
+    repeat (entries) host_write(ADDRESS_TABLE_DATA, 32'h0, RESP_OKAY);
+  endtask
+
+  task automatic wait_indicator_set(input int reset);
+    while (rst_n || video_reset_next != reset || fall_edges < INDICATOR_SET_EDGES + 2) @(negedge hclk);
+  endtask
+
+  task automatic run_reset_irq();
+    int rises;
+    int start;
+    int update_cycle;
+
+    // power-up host reset, then the first video reset indicator clears
+    drive_reset_traffic();
+    repeat (HOST_RELEASE + 1) @(negedge hclk);
+    #(DRIVE_DELAY);
+    hresetn <= 1'b1;
+    drive_idle();
+    while (!rst_n || rst_high_edges < SETTLED_EDGES) @(negedge hclk);
+
+    start_case("enable_bit");
+    host_read(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_STATUS, 32'h3, RESP_OKAY);
+    host_read(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+    enable_round_trip(2'b10);
+    enable_round_trip(2'b11);
+    enable_round_trip(2'b01);
+    enable_round_trip(2'b00);
+    enable_back_to_back(2'b01);
+    enable_back_to_back(2'b10);
+    enable_round_trip(2'b10);
+    case_check(irq_rises == 0, "irq_update rose with IRQ_STATUS clear");
+
+    start_case("id");
+    host_read(ADDRESS_ID, id_expected, 32'hFFFF_FFFF);
+
+    // rst_n low for over 1,000 hclk cycles with a video write in flight and host traffic throughout
+    start_case("long_video_reset");
+    check_ahead_of(0);
+    wait_clk_cycle(video_reset_start[0] - IN_FLIGHT_LEAD);
+    rises = irq_rises;
+    start = hclk_cycle;
+    host_write(ADDRESS_MU, 32'h9, RESP_EITHER);
+    case_check(!rst_n, "the video write was not in flight when rst_n fell");
+    while (fall_edges < INDICATOR_SET_EDGES + 2) @(negedge hclk);
+    while ($realtime + 120.0 * HCLK_HALF < release_time(0)) begin
+      host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+      host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+      host_read(ADDRESS_HOST_STATUS, 32'h1, 32'h1);
+      host_write(ADDRESS_CTRL, 32'h0, RESP_ERROR);
+      repeat (40) @(negedge hclk);
+    end
+
+    // The first transfer after the release is a write of 1 that meets the set, because the indicator is still
+    // set. A video access in the indicator then answers ERROR.
+    wait_video_release(0);
+    case_check(fall_edges >= 1000, $sformatf("rst_n was low for %0d hclk edges, not 1,000", fall_edges));
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    case_check(access_edges == 1, $sformatf("the first write after the release was taken at edge %0d", access_edges));
+    host_write(ADDRESS_MU, 32'h5, RESP_ERROR);
+    wait_high_edges(0, SETTLED_EDGES);
+    check_single_rise(rises, start);
+    case_check(irq_update === 1'b1, "irq_update fell before the status was cleared");
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    check_irq_edge(1'b0, rises + 1, "one write of 1 to IRQ_STATUS[1]");
+    host_write(ADDRESS_MU, 32'h6, RESP_OKAY);
+    host_read(ADDRESS_MU, 32'h6, 32'hF);
+    host_read(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+    case_check(irq_rises == rises + 1 && irq_update === 1'b0, "irq_update rose again after the clear");
+
+    // A write of 1 whose data phase ends at the edge at which the indicator clears still meets the set.
+    start_case("clear_against_set");
+    check_ahead_of(1);
+    rises = irq_rises;
+    start = hclk_cycle;
+    wait_high_edges(1, INDICATOR_EDGES - 1);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    case_check(access_edges == INDICATOR_EDGES, $sformatf("the write was taken at edge %0d", access_edges));
+    wait_high_edges(1, SETTLED_EDGES);
+    check_single_rise(rises, start);
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    check_irq_edge(1'b0, rises + 1, "the write of 1 after the rise");
+
+    // One edge later the write wins: irq_update is high for the single cycle that the registers give.
+    start_case("clear_after_indicator");
+    check_ahead_of(2);
+    rises = irq_rises;
+    start = hclk_cycle;
+    wait_high_edges(2, INDICATOR_EDGES);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    case_check(access_edges == INDICATOR_EDGES + 1, $sformatf("the write was taken at edge %0d", access_edges));
+    wait_high_edges(2, SETTLED_EDGES);
+    check_single_rise(rises, start);
+    case_check(irq_fall_cycle == irq_rise_cycle + 1 && irq_update === 1'b0,
+               $sformatf("irq_update rose in hclk cycle %0d and fell in %0d, not one cycle later", irq_rise_cycle,
+                         irq_fall_cycle));
+    host_read(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+
+    // The status is set while only IRQ_ENABLE[0] is set, then IRQ_ENABLE[1] is written.
+    start_case("enable_with_status_set");
+    host_write(ADDRESS_IRQ_ENABLE, 32'h1, RESP_OKAY);
+    check_ahead_of(3);
+    rises = irq_rises;
+    wait_high_edges(3, SETTLED_EDGES);
+    case_check(irq_rises == rises, "irq_update rose with only IRQ_ENABLE[0] set");
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_ENABLE, 32'h3, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    check_irq_edge(1'b1, rises, "IRQ_ENABLE[1] set");
+    host_write(ADDRESS_IRQ_ENABLE, 32'h1, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    check_irq_edge(1'b0, rises + 1, "IRQ_ENABLE[1] cleared");
+    host_write(ADDRESS_IRQ_ENABLE, 32'h3, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    check_irq_edge(1'b1, rises + 1, "IRQ_ENABLE[1] set again");
+
+    // A video reset while the status is still set holds the term low from the edge after the indicator sets.
+    start_case("reset_while_pending");
+    check_ahead_of(4);
+    rises = irq_rises;
+    start = hclk_cycle;
+    case_check(irq_update === 1'b1, "irq_update low before the video reset");
+    wait_high_edges(4, SETTLED_EDGES);
+    case_check(irq_fall_cycle > start && irq_fall_edges == INDICATOR_SET_EDGES,
+               $sformatf("irq_update fell at hclk edge %0d after the fall of rst_n, not at edge %0d", irq_fall_edges,
+                         INDICATOR_SET_EDGES));
+    check_single_rise(rises, start);
+    case_check(irq_update === 1'b1, "irq_update low after the indicator cleared");
+
+    // hresetn with both enables set, the interrupt high and a video write in flight
+    start_case("host_reset_with_enable");
+    rises = irq_rises;
+    case_check(irq_update === 1'b1, "irq_update low before the host reset");
+    #(DRIVE_DELAY);
+    hsel <= 1'b1;
+    htrans <= 2'b10;
+    haddr <= ADDRESS_MU;
+    hwrite <= 1'b1;
+    hsize <= 3'b010;
+    @(negedge hclk);
+    #(DRIVE_DELAY);
+    drive_idle();
+    hwdata <= 32'h7;
+    repeat (3) @(negedge hclk);
+    case_check(hreadyout === 1'b0, "the video write was not in flight when hresetn fell");
+    host_reset(5);
+    host_read(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
+    case_check(irq_update === 1'b0 && irq_rises == rises, "irq_update high after the host reset");
+    host_read(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+    host_read(ADDRESS_MU, 32'h0, 32'h0);
+    host_reset(3);
+    host_write(ADDRESS_IRQ_ENABLE, 32'h2, RESP_OKAY);
+    host_read(ADDRESS_IRQ_ENABLE, 32'h2, 32'hFFFF_FFFF);
+    case_check(irq_rises == rises && irq_update === 1'b0, "irq_update rose after the host reset");
+
+    // the interrupt after a host reset, from a video reset alone
+    start_case("video_reset_after_host_reset");
+    check_ahead_of(5);
+    rises = irq_rises;
+    start = hclk_cycle;
+    wait_high_edges(5, SETTLED_EDGES);
+    check_single_rise(rises, start);
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    check_irq_edge(1'b0, rises + 1, "the write of 1 after the rise");
+    host_read(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+
+    // hresetn falls and rises twice while rst_n is low. The indicator stays set through both, and IRQ_ENABLE[1]
+    // is written as the first transfer after the second.
+    start_case("host_reset_in_video_reset");
+    check_ahead_of(6);
+    rises = irq_rises;
+    start = hclk_cycle;
+    wait_indicator_set(6);
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    case_check(irq_update === 1'b0, "irq_update high while the indicator is set");
+    host_reset(5);
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    host_read(ADDRESS_HOST_STATUS, 32'h1, 32'h1);
+    host_reset(3);
+    host_write(ADDRESS_IRQ_ENABLE, 32'h2, RESP_OKAY);
+    host_read(ADDRESS_IRQ_ENABLE, 32'h2, 32'hFFFF_FFFF);
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    host_write(ADDRESS_MU, 32'h7, RESP_ERROR);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    case_check(!rst_n, "rst_n rose before the host reset and its accesses ended");
+    wait_high_edges(6, SETTLED_EDGES);
+    check_single_rise(rises, start);
+    host_read(ADDRESS_MU, {28'b0, MU_RESET}, 32'hF);
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    check_irq_edge(1'b0, rises + 1, "the write of 1 after the rise");
+
+    // the run's one update
+    start_case("update_with_video_reset");
+    host_write(ADDRESS_IRQ_ENABLE, 32'h3, RESP_OKAY);
+    host_read(ADDRESS_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF);
+    host_read(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+    // The solver is still clearing the tap store after the last video reset, and table accesses wait for it.
+    start = hclk_cycle;
+    do begin
+      directed_access(1'b0, ADDRESS_STATUS, '0, RESP_OKAY, '0, '0, 1'b1);
+    end while ((access_data & STATUS_BUSY) != 0 && hclk_cycle < start + DATA_PHASE_LIMIT);
+    case_check((access_data & STATUS_BUSY) == 0, "STATUS.BUSY still set after the video reset");
+    if (table_samples > 0) begin
+      table_fill(2'd1, TWIDDLE_ENTRIES);
+      table_fill(2'd0, SPECTRUM_ENTRIES);
+      $display("table loads ended in clk cycle %0d", clk_cycle);
+    end
+    case_check(clk_cycle < sample_cycle(ADAPT_SAMPLE + table_samples),
+               $sformatf("the setup of the update ended in clk cycle %0d, after the planned ENABLE", clk_cycle));
+    wait_clk_cycle(sample_cycle(ADAPT_SAMPLE + table_samples));
+    update_open = 1'b1;
+    host_write(ADDRESS_CTRL, 32'h1, RESP_OKAY);
+    rises = irq_rises;
+    check_ahead_of(7);
+    while (rst_n || video_reset_next != 7) @(negedge hclk);
+    case_check(irq_rises == rises, "irq_update rose before rst_n fell on the update-done toggle");
+
+    // rst_n falls after the toggle change has passed two stages of its synchronizer, the last fall that lets the
+    // event through. UPDATE_DONE and UPDATE_COUNT take it at the edge at which the indicator sets, one edge
+    // ahead of VIDEO_RESET, and both status bits are then set before either is cleared.
+    start_case("update_meets_video_reset");
+    while (fall_edges < INDICATOR_SET_EDGES - 1) @(negedge hclk);
+    case_check(irq_update === 1'b0, "irq_update high before the event was counted");
+    note_update_done();
+    update_cycle = hclk_cycle;
+    wait_indicator_set(7);
+    case_check(irq_rises == rises + 1 && irq_rise_cycle == update_cycle + 1,
+               $sformatf("irq_update rose %0d times, last in hclk cycle %0d, expected once in %0d", irq_rises - rises,
+                         irq_rise_cycle, update_cycle + 1));
+    host_read(ADDRESS_IRQ_STATUS, 32'h3, 32'hFFFF_FFFF);
+    host_read(ADDRESS_UPDATE_COUNT, 32'h1, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    host_read(ADDRESS_IRQ_STATUS, 32'h3, 32'hFFFF_FFFF);
+    case_check(!rst_n, "rst_n rose before the accesses inside the video reset ended");
+    wait_high_edges(7, SETTLED_EDGES);
+    case_check(irq_update === 1'b1 && irq_rises == rises + 1 && irq_fall_cycle < update_cycle,
+               "irq_update fell or rose again in the video reset with UPDATE_DONE set");
+    host_read(ADDRESS_IRQ_STATUS, 32'h3, 32'hFFFF_FFFF);
+    host_read(ADDRESS_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    case_check(irq_update === 1'b1 && irq_fall_cycle < update_cycle,
+               "irq_update fell when IRQ_STATUS[1] was cleared with UPDATE_DONE set");
+    host_read(ADDRESS_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF);
+
+    // A second video reset sets the bit again, and this time UPDATE_DONE is cleared first.
+    check_ahead_of(8);
+    wait_high_edges(8, SETTLED_EDGES);
+    case_check(irq_update === 1'b1 && irq_rises == rises + 1 && irq_fall_cycle < update_cycle,
+               "irq_update fell or rose again in the second video reset");
+    host_read(ADDRESS_IRQ_STATUS, 32'h3, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_STATUS, 32'h1, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    case_check(irq_update === 1'b1 && irq_fall_cycle < update_cycle,
+               "irq_update fell when IRQ_STATUS[0] was cleared with VIDEO_RESET set");
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    host_write(ADDRESS_IRQ_STATUS, 32'h2, RESP_OKAY);
+    repeat (2) @(negedge hclk);
+    check_irq_edge(1'b0, rises + 1, "the last status bit cleared");
+    host_read(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+
+    // hresetn falls inside a video reset and rises six edges after the indicator has cleared, so the host port
+    // never sees the indicator set after its release.
+    start_case("host_reset_over_indicator");
+    check_ahead_of(9);
+    rises = irq_rises;
+    wait_indicator_set(9);
+    host_read(ADDRESS_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF);
+    host_read(ADDRESS_HOST_STATUS, 32'h1, 32'h1);
+    #(DRIVE_DELAY);
+    hresetn <= 1'b0;
+    drive_reset_traffic();
+    wait_high_edges(9, HOST_OVER_EDGES);
+    #(DRIVE_DELAY);
+    hresetn <= 1'b1;
+    host_read(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+    case_check(access_edges == HOST_OVER_EDGES + 1,
+               $sformatf("the first read after the release was taken at edge %0d", access_edges));
+    host_read(ADDRESS_HOST_STATUS, 32'h0, 32'h1);
+    host_write(ADDRESS_IRQ_ENABLE, 32'h3, RESP_OKAY);
+    host_read(ADDRESS_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF);
+    host_write(ADDRESS_MU, 32'h8, RESP_OKAY);
+    host_read(ADDRESS_MU, 32'h8, 32'hF);
+    host_read(ADDRESS_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF);
+    repeat (SETTLED_EDGES) @(negedge hclk);
+    case_check(irq_rises == rises && irq_update === 1'b0, "irq_update rose after the host release");
+    host_read(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+    directed_busy = 1'b0;
+  endtask
+
+  initial begin
+    wait (setup_done);
+    if (directed) begin
+      run_reset_irq();
+    end
+  end
+
 endmodule
