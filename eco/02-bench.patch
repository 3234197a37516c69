Testbench of the descending and signed columns: flags in the reference, runs flags and workload_ds, slice port check

--- a/tb/rse_engine_tb.sv
+++ b/tb/rse_engine_tb.sv
@@ -33,6 +33,10 @@
   // COMMAND bits that the engine ignores
   localparam logic [31:0] COMMAND_IGNORED = 32'hFFCC_C000;
 
+  // FLAGS bits, COMMAND[21:20] and ctl_flags
+  localparam int DESCENDING = 1;
+  localparam int SIGNED = 2;
+
   localparam int MAX_ROWS = 4096;
   localparam int QUEUE_DEPTH = 4;
   localparam int MAX_COMMAND_WAITS = 12;
@@ -63,6 +67,7 @@
     bit [31:0] keys[];
     int rows;
     int digits;
+    int flags;
     int first_cycle;
     int last_cycle;
     Permutation result;
@@ -72,6 +77,7 @@
       keys = new[4 * beat_count];
       rows = 0;
       digits = 0;
+      flags = 0;
       first_cycle = -1;
       last_cycle = -1;
       result = null;
@@ -487,6 +493,11 @@
     end
   endfunction
 
+  // Core resets so far, and {core resets, FLAGS, digits - 1} of every sorted
+  // column in order, which own runs compare with the slices' ports
+  int core_resets = 0;
+  int column_settings[$];
+
   // Reference model
   class Model;
     int state;
@@ -496,6 +507,7 @@
     logic [31:0] errors;
     Column last_sorted;
     bit cycles_known;
+    int settings_sorted[16];
 
     function new();
       state = IDLE;
@@ -503,10 +515,15 @@
       errors = '0;
       last_sorted = null;
       cycles_known = 1'b1;
+      foreach (settings_sorted[i]) settings_sorted[i] = 0;
     endfunction
 
-    function int digit_of(bit [31:0] key, int k);
-      return int'((key >> (8 * k)) & 32'hFF);
+    // DESCENDING inverts every digit, SIGNED the top bit of the top digit.
+    function int digit_of(bit [31:0] key, int k, int digits, int flags);
+      bit [7:0] digit = key[8 * k +: 8];
+      if ((flags & DESCENDING) != 0) digit = ~digit;
+      if ((flags & SIGNED) != 0 && k == digits - 1) digit[7] = ~digit[7];
+      return int'(digit);
     endfunction
 
     function void sort(Column column);
@@ -515,7 +532,7 @@
         int total = 0;
         for (int d = 0; d < 256; d++) start[d] = 0;
         for (int i = 0; i < rows; i++) begin
-          int digit = digit_of(column.keys[order[i]], k);
+          int digit = digit_of(column.keys[order[i]], k, column.digits, column.flags);
           start[digit] = start[digit] + 1;
         end
         for (int d = 0; d < 256; d++) begin
@@ -524,7 +541,7 @@
           total = total + count;
         end
         for (int i = 0; i < rows; i++) begin
-          int digit = digit_of(column.keys[order[i]], k);
+          int digit = digit_of(column.keys[order[i]], k, column.digits, column.flags);
           buffer[start[digit]] = order[i];
           start[digit] = start[digit] + 1;
         end
@@ -541,6 +558,7 @@
       int due_beats = (command_rows + 3) / 4;
       column.rows = command_rows;
       column.digits = int'(word[13:12]) + 1;
+      column.flags = int'(word[21:20]);
 
       if (start) begin
         if (state == OPEN) errors[RESTARTED] = 1'b1;
@@ -571,6 +589,8 @@
       sort(column);
       last_sorted = column;
       cycles_known = 1'b1;
+      column_settings.push_back((core_resets << 4) | (column.flags << 2) | (column.digits - 1));
+      settings_sorted[4 * column.flags + column.digits - 1]++;
       if (!ends) return null;
       state = IDLE;
       column.result = new(rows);
@@ -579,6 +599,7 @@
     endfunction
 
     function void core_reset();
+      core_resets = core_resets + 1;
       state = IDLE;
       last_sorted = null;
       cycles_known = 1'b1;
@@ -601,6 +622,7 @@
 
     case (test_name)
       "workload": bench.test_workload();
+      "workload_ds": bench.test_workload_ds();
       "far": bench.test_far();
       "identity": bench.test_identity();
       "sizes": bench.test_sizes();
@@ -610,6 +632,7 @@
       "short_reset": bench.test_short_reset();
       "stalls": bench.test_stalls();
       "queue": bench.test_queue();
+      "flags": bench.test_flags();
       default: fail({"unknown run ", test_name});
     endcase
 
--- a/tb/rse_engine_tb_tasks.svh
+++ b/tb/rse_engine_tb_tasks.svh
@@ -126,6 +126,14 @@
     return Words::command(rows, digits, start, ends, flags);
   endfunction
 
+  // FLAGS of runs that set them on every command, 1 to 3 in turn
+  int flags_turn = 0;
+
+  function logic [31:0] flagged_command(int rows, int digits, bit start, bit ends);
+    flags_turn = flags_turn % 3 + 1;
+    return Words::command(rows, digits, start, ends, flags_turn);
+  endfunction
+
   function Column new_column(int rows, int beats = -1);
     return rng.column(rows, beats);
   endfunction
--- a/tb/rse_engine_tb_tests.svh
+++ b/tb/rse_engine_tb_tests.svh
@@ -52,21 +52,40 @@
     $display("%s: %0d commands and %0d permutations from %s", test_name, commands.size(), results, path);
   endtask
 
+  // The change's own cases expect the flags acted on, so a missing file fails the run.
+  task play_case_file(input string path);
+    if (!case_file_exists(path)) fail($sformatf("case file %s is missing", path));
+    else issue_case_file(path);
+  endtask
+
   task test_workload();
+    play_workload("tests/cases/workload.hex", 0);
+  endtask
+
+  task test_workload_ds();
+    play_workload("tests/cases_eco/workload_descending_signed.hex", DESCENDING | SIGNED);
+    foreach (workload_columns[c]) begin
+      if (workload_columns[c].flags != (DESCENDING | SIGNED) || workload_columns[c].digits != 4)
+        fail($sformatf("workload column %0d has %0d digits and FLAGS %0d", c, workload_columns[c].digits,
+                       workload_columns[c].flags));
+    end
+  endtask
+
+  task play_workload(input string path, input int flags);
     int figure;
     figure = 0;
     watchdog_ns = 60000.0;
-    if (case_file_exists("tests/cases/workload.hex")) begin
-      issue_case_file("tests/cases/workload.hex");
+    if (case_file_exists(path)) begin
+      issue_case_file(path);
     end else begin
       for (int c = 0; c < 4; c++) begin
         Column column;
         column = new_column(MAX_ROWS);
-        issue(command_word(MAX_ROWS, 4, c == 0, c == 3), column);
+        issue(command_word(MAX_ROWS, 4, c == 0, c == 3, flags), column);
         workload_columns.push_back(column);
       end
     end
-    wait_done("workload", 60000);
+    wait_done(test_name, 60000);
 
     // Column 1 is loaded into an idle engine, so its interval is left out.
     for (int c = 2; c < workload_columns.size(); c++) begin
@@ -75,7 +94,7 @@
       if (interval > figure) figure = interval;
     end
     $display("FIGURE column_cycles %0d", figure);
-    check_idle("workload");
+    check_idle(test_name);
   endtask
 
   // Every lane gathers from the slice farthest from it: lanes of slices 0 and 1
@@ -199,12 +218,68 @@
     register_read(CYCLES_ADDRESS, value);
     $display("FIGURE identifier_column_cycles %0d", value[19:0]);
     check_idle("identifier batch");
+
+    // A descending identifier column first in its batch sorts as the
+    // ascending column of 0xFFFF minus the row, so the rows come out reversed.
+    first = new_column(MAX_ROWS);
+    for (int r = 0; r < MAX_ROWS; r++) first.keys[r] = {first.keys[r][31:16], 16'(r)};
+    issue(command_word(MAX_ROWS, 2, 1'b1, 1'b1, DESCENDING), first);
+    mismatches = 0;
+    for (int p = 0; p < MAX_ROWS; p++) mismatches += (issued[issued.size() - 1].order[p] != MAX_ROWS - 1 - p);
+    if (mismatches != 0) fail("bench reference does not reverse a descending identifier column");
+    wait_done("descending identifier column", 20000);
+    wait_status(idle_status(), STATUS_DEFINED, "descending identifier column sorted", 2000);
+    check_cycles("descending identifier column");
+    register_read(CYCLES_ADDRESS, value);
+    $display("FIGURE descending_identifier_column_cycles %0d", value[19:0]);
+    check_idle("identity");
   endtask
 
   function logic [31:0] sized_command(int rows, int digits, bit start, bit ends);
     return command_word(rows, digits, start, ends, random_range(0, 3)) | (random32() & COMMAND_IGNORED);
   endfunction
 
+  // Second reference for small batches: an insertion sort by the whole field
+  // as the Caribou-RSE interface orders it, rather than digit by digit.
+  int small_order[$];
+
+  function bit [31:0] field_order(bit [31:0] key, int digits, int flags);
+    bit [31:0] mask;
+    bit [31:0] value;
+    mask = (digits == 4) ? 32'hFFFF_FFFF : (32'h1 << (8 * digits)) - 1;
+    value = key & mask;
+    if ((flags & DESCENDING) != 0) value = value ^ mask;
+    if ((flags & SIGNED) != 0) value[8 * digits - 1] = ~value[8 * digits - 1];
+    return value;
+  endfunction
+
+  function void small_sort(Column column);
+    for (int i = 1; i < small_order.size(); i++) begin
+      int row;
+      int j;
+      row = small_order[i];
+      j = i;
+      while (j > 0 && field_order(column.keys[small_order[j - 1]], column.digits, column.flags) >
+                      field_order(column.keys[row], column.digits, column.flags)) begin
+        small_order[j] = small_order[j - 1];
+        j = j - 1;
+      end
+      small_order[j] = row;
+    end
+  endfunction
+
+  function void small_start(int rows);
+    small_order.delete();
+    for (int r = 0; r < rows; r++) small_order.push_back(r);
+  endfunction
+
+  function int small_differences(Permutation result);
+    int differences;
+    differences = (result.rows == small_order.size()) ? 0 : 1;
+    for (int p = 0; p < result.rows && differences == 0; p++) differences += (result.order[p] != small_order[p]);
+    return differences;
+  endfunction
+
   task issue_r10(input bit split);
     bit [15:0] keys[6];
     int expected[6];
@@ -218,14 +293,20 @@
       low.keys[r] = split ? {low.keys[r][31:8], keys[r][7:0]} : {low.keys[r][31:16], keys[r]};
       high.keys[r] = {high.keys[r][31:8], keys[r][15:8]};
     end
+    small_start(6);
     if (split) begin
       issue(sized_command(6, 1, 1'b1, 1'b0), low);
       issue(sized_command(6, 1, 1'b0, 1'b1), high);
+      small_sort(low);
+      small_sort(high);
     end else begin
       issue(sized_command(6, 2, 1'b1, 1'b1), low);
+      small_sort(low);
     end
-    for (int p = 0; p < 6; p++) begin
-      if (issued[issued.size() - 1].order[p] != expected[p]) fail("bench reference fails the six-row case");
+    if (small_differences(issued[issued.size() - 1]) != 0) fail("bench reference fails the six-row case");
+    if (low.flags == 0 && (!split || high.flags == 0)) begin
+      for (int p = 0; p < 6; p++)
+        if (small_order[p] != expected[p]) fail("second reference fails the six-row case");
     end
   endtask
 
@@ -293,59 +374,59 @@
     valid_percent = 80;
 
     // Continuation without a start, then a batch that must sort its own column
-    issue(command_word(37, 1, 1'b0, 1'b0), new_column(37));
-    issue(command_word(21, 2, 1'b1, 1'b1), new_column(21));
+    issue(flagged_command(37, 1, 1'b0, 1'b0), new_column(37));
+    issue(flagged_command(21, 2, 1'b1, 1'b1), new_column(21));
     wait_done("not open");
     check_idle("not open");
     clear_errors('0);
     clear_errors(32'h1 << NOT_OPEN);
 
     // Row count changed inside a batch, then a discarded end
-    issue(command_word(40, 1, 1'b1, 1'b0), new_column(40));
-    issue(command_word(41, 1, 1'b0, 1'b0), new_column(41));
+    issue(flagged_command(40, 1, 1'b1, 1'b0), new_column(40));
+    issue(flagged_command(41, 1, 1'b0, 1'b0), new_column(41));
     wait_done("rows changed");
     check_idle("rows changed, discarding");
-    issue(command_word(40, 2, 1'b0, 1'b1), new_column(40));
+    issue(flagged_command(40, 2, 1'b0, 1'b1), new_column(40));
     wait_done("discarded end");
     check_idle("discarded end");
 
     // A refused command with the end flag closes the batch
-    issue(command_word(30, 1, 1'b1, 1'b0), new_column(30));
-    issue(command_word(31, 1, 1'b0, 1'b1), new_column(31));
-    issue(command_word(30, 1, 1'b0, 1'b1), new_column(30));
+    issue(flagged_command(30, 1, 1'b1, 1'b0), new_column(30));
+    issue(flagged_command(31, 1, 1'b0, 1'b1), new_column(31));
+    issue(flagged_command(30, 1, 1'b0, 1'b1), new_column(30));
     wait_done("refused end");
     check_idle("refused end");
     clear_errors(32'h1 << ROWS_CHANGED);
     clear_errors(32'h1 << NOT_OPEN);
 
     // col_last early, a silent discard, then a start that must run
-    issue(command_word(50, 1, 1'b1, 1'b0), new_column(50, 8));
-    issue(command_word(50, 2, 1'b0, 1'b0), new_column(50));
+    issue(flagged_command(50, 1, 1'b1, 1'b0), new_column(50, 8));
+    issue(flagged_command(50, 2, 1'b0, 1'b0), new_column(50));
     wait_done("last early");
     check_idle("last early, discarding");
-    issue(command_word(33, 3, 1'b1, 1'b1), new_column(33));
-    issue(command_word(64, 2, 1'b1, 1'b0), new_column(64));
-    issue(command_word(64, 1, 1'b0, 1'b0), new_column(64, 15));
-    issue(command_word(64, 1, 1'b0, 1'b1), new_column(64));
+    issue(flagged_command(33, 3, 1'b1, 1'b1), new_column(33));
+    issue(flagged_command(64, 2, 1'b1, 1'b0), new_column(64));
+    issue(flagged_command(64, 1, 1'b0, 1'b0), new_column(64, 15));
+    issue(flagged_command(64, 1, 1'b0, 1'b1), new_column(64));
     wait_done("last early in a batch");
     check_idle("last early in a batch");
     clear_errors(32'h1 << LAST_EARLY);
 
     // col_last late, at the start and in the middle of a batch
-    issue(command_word(50, 1, 1'b1, 1'b0), new_column(50, 16));
-    issue(command_word(50, 1, 1'b0, 1'b1), new_column(50));
-    issue(command_word(19, 1, 1'b1, 1'b1), new_column(19));
-    issue(command_word(64, 2, 1'b1, 1'b0), new_column(64));
-    issue(command_word(64, 1, 1'b0, 1'b0), new_column(64, 17));
-    issue(command_word(1, 1, 1'b1, 1'b0), new_column(1, 2));
-    issue(command_word(1, 1, 1'b0, 1'b1), new_column(1));
+    issue(flagged_command(50, 1, 1'b1, 1'b0), new_column(50, 16));
+    issue(flagged_command(50, 1, 1'b0, 1'b1), new_column(50));
+    issue(flagged_command(19, 1, 1'b1, 1'b1), new_column(19));
+    issue(flagged_command(64, 2, 1'b1, 1'b0), new_column(64));
+    issue(flagged_command(64, 1, 1'b0, 1'b0), new_column(64, 17));
+    issue(flagged_command(1, 1, 1'b1, 1'b0), new_column(1, 2));
+    issue(flagged_command(1, 1, 1'b0, 1'b1), new_column(1));
     wait_done("last late");
     check_idle("last late");
 
     // A start inside a healthy batch
-    issue(command_word(60, 1, 1'b1, 1'b0), new_column(60));
-    issue(command_word(60, 2, 1'b0, 1'b0), new_column(60));
-    issue(command_word(70, 2, 1'b1, 1'b1), new_column(70));
+    issue(flagged_command(60, 1, 1'b1, 1'b0), new_column(60));
+    issue(flagged_command(60, 2, 1'b0, 1'b0), new_column(60));
+    issue(flagged_command(70, 2, 1'b1, 1'b1), new_column(70));
     wait_done("restarted");
     check_idle("restarted");
 
@@ -358,33 +439,33 @@
 
     // Early and late columns with the end flag close their batch, so the
     // next command without a start finds none open
-    issue(command_word(64, 1, 1'b1, 1'b0), new_column(64));
-    issue(command_word(64, 2, 1'b0, 1'b1), new_column(64, 5));
-    issue(command_word(23, 1, 1'b0, 1'b1), new_column(23));
-    issue(command_word(26, 1, 1'b1, 1'b1), new_column(26, 9));
-    issue(command_word(26, 1, 1'b0, 1'b0), new_column(26));
-    issue(command_word(18, 2, 1'b1, 1'b1), new_column(18));
+    issue(flagged_command(64, 1, 1'b1, 1'b0), new_column(64));
+    issue(flagged_command(64, 2, 1'b0, 1'b1), new_column(64, 5));
+    issue(flagged_command(23, 1, 1'b0, 1'b1), new_column(23));
+    issue(flagged_command(26, 1, 1'b1, 1'b1), new_column(26, 9));
+    issue(flagged_command(26, 1, 1'b0, 1'b0), new_column(26));
+    issue(flagged_command(18, 2, 1'b1, 1'b1), new_column(18));
     wait_done("closing columns");
     check_idle("closing columns");
     check_and_clear_errors("closing columns");
 
     // Refused and discarded columns of the wrong length set no length error
-    issue(command_word(40, 1, 1'b0, 1'b1), new_column(40, 3));
-    issue(command_word(8, 1, 1'b0, 1'b0), new_column(8, 6));
-    issue(command_word(30, 1, 1'b1, 1'b0), new_column(30));
-    issue(command_word(31, 1, 1'b0, 1'b0), new_column(31, 2));
-    issue(command_word(30, 1, 1'b0, 1'b0), new_column(30, 12));
-    issue(command_word(30, 1, 1'b0, 1'b1), new_column(30, 1));
-    issue(command_word(12, 1, 1'b0, 1'b1), new_column(12, 5));
-    issue(command_word(45, 3, 1'b1, 1'b1), new_column(45));
+    issue(flagged_command(40, 1, 1'b0, 1'b1), new_column(40, 3));
+    issue(flagged_command(8, 1, 1'b0, 1'b0), new_column(8, 6));
+    issue(flagged_command(30, 1, 1'b1, 1'b0), new_column(30));
+    issue(flagged_command(31, 1, 1'b0, 1'b0), new_column(31, 2));
+    issue(flagged_command(30, 1, 1'b0, 1'b0), new_column(30, 12));
+    issue(flagged_command(30, 1, 1'b0, 1'b1), new_column(30, 1));
+    issue(flagged_command(12, 1, 1'b0, 1'b1), new_column(12, 5));
+    issue(flagged_command(45, 3, 1'b1, 1'b1), new_column(45));
     wait_done("refused lengths");
     check_idle("refused lengths");
     check_and_clear_errors("refused lengths");
 
     clear_during_events();
 
-    if (case_file_exists("tests/cases/errors.hex")) begin
-      issue_case_file("tests/cases/errors.hex");
+    if (case_file_exists("tests/cases_eco/errors.hex")) begin
+      issue_case_file("tests/cases_eco/errors.hex");
       wait_done("errors case file");
       check_idle("errors case file");
     end
@@ -472,30 +553,30 @@
 
     // In the first count sweep, then a full batch that needs cleared counters
     column = new_column(MAX_ROWS);
-    issue(command_word(MAX_ROWS, 1, 1'b1, 1'b1), column);
+    issue(flagged_command(MAX_ROWS, 1, 1'b1, 1'b1), column);
     wait_cycles_after_column(column, 450);
     next = new_column(MAX_ROWS);
     core_reset(150, 1'b1, next);
     refused_write(command_word(MAX_ROWS, 1, 1'b1, 1'b1), BLOCKED, "first pclk cycle after core reset");
     after_core_reset("core reset in a count sweep");
-    issue(command_word(MAX_ROWS, 1, 1'b1, 1'b1), next, 1'b0);
+    issue(flagged_command(MAX_ROWS, 1, 1'b1, 1'b1), next, 1'b0);
     wait_done("batch after core reset", 20000);
     check_idle("batch after core reset");
 
     // In a column stream
     column = new_column(2000);
-    issue(command_word(2000, 2, 1'b1, 1'b1), column);
+    issue(flagged_command(2000, 2, 1'b1, 1'b1), column);
     wait_for_beat(column, 150);
     core_reset(6, 1'b0);
     after_core_reset("core reset in a column");
-    issue(command_word(300, 1, 1'b1, 1'b1), new_column(300));
+    issue(flagged_command(300, 1, 1'b1, 1'b1), new_column(300));
     wait_done("batch after column reset");
     check_idle("batch after column reset");
 
     // In the permutation stream, with the next batch waiting
     ready_percent = 50;
-    issue(command_word(1500, 1, 1'b1, 1'b1), new_column(1500));
-    issue(command_word(900, 2, 1'b1, 1'b1), new_column(900));
+    issue(flagged_command(1500, 1, 1'b1, 1'b1), new_column(1500));
+    issue(flagged_command(900, 2, 1'b1, 1'b1), new_column(900));
     wait_beats(60);
     core_reset(40, 1'b0);
     after_core_reset("core reset in a permutation");
@@ -503,21 +584,21 @@
 
     // A batch left open across a reset
     ready_percent = 100;
-    issue(command_word(100, 1, 1'b1, 1'b0), new_column(100));
+    issue(flagged_command(100, 1, 1'b1, 1'b0), new_column(100));
     wait_done("open batch");
     check_idle("open batch");
     core_reset_clearing(150, 0);
     after_core_reset("core reset in an open batch");
     check_idle("open batch closed by reset");
-    issue(command_word(100, 1, 1'b0, 1'b1), new_column(100));
-    issue(command_word(100, 2, 1'b1, 1'b1), new_column(100));
+    issue(flagged_command(100, 1, 1'b0, 1'b1), new_column(100));
+    issue(flagged_command(100, 2, 1'b1, 1'b1), new_column(100));
     wait_done("after open batch");
     check_idle("after open batch");
 
     // Idle, with the W1C series one pclk cycle later
     core_reset_clearing(150, 1);
     after_core_reset("core reset of an idle engine");
-    issue(command_word(77, 4, 1'b1, 1'b1), new_column(77));
+    issue(flagged_command(77, 4, 1'b1, 1'b1), new_column(77));
     wait_done("after idle reset");
     check_idle("after idle reset");
 
@@ -525,11 +606,11 @@
     // load again. The reset is as short as allowed, so that state which only
     // the reset clears is still there when the queues fill up again.
     column = crowded_column();
-    issue(command_word(MAX_ROWS, 1, 1'b1, 1'b1), column);
+    issue(flagged_command(MAX_ROWS, 1, 1'b1, 1'b1), column);
     wait_cycles_after_column(column, random_range(1300, 2600));
     core_reset(5, 1'b0);
     after_core_reset("core reset in a backed-up scatter sweep");
-    issue(command_word(MAX_ROWS, 2, 1'b1, 1'b1), crowded_column());
+    issue(flagged_command(MAX_ROWS, 2, 1'b1, 1'b1), crowded_column());
     wait_done("batch after a backed-up scatter sweep", 20000);
     check_idle("batch after a backed-up scatter sweep");
 
@@ -559,8 +640,8 @@
     int start;
     rows = random_range(1100, MAX_ROWS);
     register_read(CYCLES_ADDRESS, cycles_before_batch);
-    issue(command_word(rows, 1, 1'b1, 1'b0), new_column(rows));
-    issue(command_word(rows, 4, 1'b0, 1'b1), new_column(rows));
+    issue(flagged_command(rows, 1, 1'b1, 1'b0), new_column(rows));
+    issue(flagged_command(rows, 4, 1'b0, 1'b1), new_column(rows));
 
     start = cycle;
     register_read(CYCLES_ADDRESS, first_column_cycles);
@@ -577,8 +658,8 @@
     // The last column has two digits or more, so its CYCLES stays well
     // above that of the next trial's one-digit first column.
     rows = random_range(513, MAX_ROWS);
-    issue(command_word(rows, random_range(1, 2), 1'b1, 1'b0), tied_column(rows, 4));
-    issue(command_word(rows, random_range(2, 3), 1'b0, 1'b1), new_column(rows));
+    issue(flagged_command(rows, random_range(1, 2), 1'b1, 1'b0), tied_column(rows, 4));
+    issue(flagged_command(rows, random_range(2, 3), 1'b0, 1'b1), new_column(rows));
     wait_done("batch after a reset in a buffered sweep", 20000);
     check_idle("batch after a reset in a buffered sweep");
   endtask
@@ -632,8 +713,8 @@
     watchdog_ns = 50000.0;
 
     // A sorted column gives CYCLES a value, and an error gives ERRORS one
-    issue(command_word(50, 1, 1'b1, 1'b1), new_column(50));
-    issue(command_word(12, 1, 1'b0, 1'b1), new_column(12));
+    issue(flagged_command(50, 1, 1'b1, 1'b1), new_column(50));
+    issue(flagged_command(12, 1, 1'b0, 1'b1), new_column(12));
     wait_done("before presetn");
     check_idle("before presetn");
     register_read(CYCLES_ADDRESS, cycles_before);
@@ -657,11 +738,11 @@
     // While a column is sorted, and while its permutation streams
     ready_percent = 60;
     column = new_column(MAX_ROWS);
-    issue(command_word(MAX_ROWS, 1, 1'b1, 1'b1), column);
+    issue(flagged_command(MAX_ROWS, 1, 1'b1, 1'b1), column);
     wait_cycles_after_column(column, 200);
     apb_reset(5);
     wait_ready("presetn while sorting", 1'b0, value);
-    issue(command_word(700, 2, 1'b1, 1'b1), new_column(700));
+    issue(flagged_command(700, 2, 1'b1, 1'b1), new_column(700));
     wait_beats(100);
     apb_reset(4);
     wait_ready("presetn while streaming", 1'b0, value);
@@ -894,3 +975,162 @@
     wait_done("queue");
     check_idle("queue");
   endtask
+
+  // Keys of the change's runs. Each digit is one of the edge values three
+  // times in four, the bits above the field are random, and about a third of
+  // the rows repeat the row before, so that a lane sees runs of one bucket.
+  bit [7:0] edge_digits[$] = '{8'h00, 8'h7F, 8'h80, 8'hFF, 8'h01, 8'hFE};
+
+  function Column edge_column(int rows, int digits, int values);
+    Column column = new_column(rows);
+    for (int r = 0; r < rows; r++) begin
+      if (r > 0 && chance(30)) begin
+        column.keys[r] = column.keys[r - 1];
+      end else begin
+        for (int k = 0; k < digits; k++)
+          if (chance(75)) column.keys[r][8 * k +: 8] = edge_digits[random_range(0, values - 1)];
+      end
+    end
+    return column;
+  endfunction
+
+  // Interface examples (Column order) as one-column batches
+  bit [31:0] example_keys[$];
+  int example_order[$];
+  Column example_column;
+  int example_rows;
+
+  task issue_example(input int digits, input int flags, input string what);
+    example_column = new_column(example_keys.size());
+    foreach (example_keys[r]) example_column.keys[r] = example_keys[r];
+    issue(command_word(example_keys.size(), digits, 1'b1, 1'b1, flags), example_column);
+    check_example(what);
+  endtask
+
+  function void check_example(string what);
+    Permutation result;
+    result = issued[issued.size() - 1];
+    for (int p = 0; p < example_order.size(); p++) begin
+      if (result.order[p] != example_order[p]) begin
+        fail($sformatf("bench reference gives row %0d at position %0d of %s, the interface row %0d", result.order[p],
+                       p, what, example_order[p]));
+        return;
+      end
+    end
+  endfunction
+
+  task test_flags();
+    watchdog_ns = 120000.0;
+    ready_percent = 90;
+
+    // 32-bit column under the four settings
+    example_keys = '{32'h8000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'h7FFF_FFFF,
+                     32'hFFFF_FFFF, 32'h0000_0000, 32'h8000_0000, 32'h7FFF_FFFF};
+    example_order = '{2, 5, 3, 7, 0, 6, 1, 4};
+    issue_example(4, 0, "the 32-bit example");
+    example_order = '{1, 4, 0, 6, 3, 7, 2, 5};
+    issue_example(4, DESCENDING, "the 32-bit example, descending");
+    example_order = '{0, 6, 1, 4, 2, 5, 3, 7};
+    issue_example(4, SIGNED, "the 32-bit example, signed");
+    example_order = '{3, 7, 2, 5, 1, 4, 0, 6};
+    issue_example(4, DESCENDING | SIGNED, "the 32-bit example, descending signed");
+
+    // Narrow signed columns, whose sign is the top bit of the field
+    example_keys = '{32'h0000_0005, 32'h0000_0080, 32'h0000_00FF, 32'h0000_007F, 32'hABCD_0080, 32'h0000_0000};
+    example_order = '{1, 4, 2, 5, 0, 3};
+    issue_example(1, SIGNED, "the 8-bit example, signed");
+    example_order = '{3, 0, 5, 2, 1, 4};
+    issue_example(1, DESCENDING | SIGNED, "the 8-bit example, descending signed");
+    example_keys = '{32'h0000_8000, 32'h0000_0080, 32'h0000_FFFF, 32'h0000_7FFF, 32'h0000_007F, 32'hFFFF_0080};
+    example_order = '{0, 2, 4, 1, 5, 3};
+    issue_example(2, SIGNED, "the 16-bit example, signed");
+    example_order = '{3, 1, 5, 4, 2, 0};
+    issue_example(2, DESCENDING | SIGNED, "the 16-bit example, descending signed");
+    example_keys = '{32'h0080_0000, 32'h007F_FFFF, 32'hFF00_0000, 32'h00FF_FFFF, 32'h0000_0080};
+    example_order = '{0, 3, 2, 4, 1};
+    issue_example(3, SIGNED, "the 24-bit example, signed");
+
+    // A descending 8-bit score under a signed 16-bit group
+    example_keys = '{32'h10, 32'h30, 32'h50, 32'h30, 32'h20, 32'h50};
+    example_column = new_column(6);
+    foreach (example_keys[r]) example_column.keys[r] = {example_column.keys[r][31:8], example_keys[r][7:0]};
+    issue(32'h0011_0005, example_column);
+    example_keys = '{32'h0002, 32'hFFFF, 32'h0002, 32'hFFFF, 32'h0000, 32'h0002};
+    example_column = new_column(6);
+    foreach (example_keys[r]) example_column.keys[r] = {example_column.keys[r][31:16], example_keys[r][15:0]};
+    issue(32'h0022_1005, example_column);
+    example_order = '{1, 3, 4, 2, 5, 0};
+    check_example("the two-column example");
+    wait_done("examples");
+    check_idle("examples");
+
+    // Every setting at every digit count, each also checked by the second reference
+    for (int digits = 1; digits <= 4; digits++) begin
+      for (int flags = 0; flags < 4; flags++) begin
+        example_rows = random_range(12, 48);
+        example_column = edge_column(example_rows, digits, 6);
+        issue(command_word(example_rows, digits, 1'b1, 1'b1, flags), example_column);
+        small_start(example_rows);
+        small_sort(example_column);
+        if (small_differences(issued[issued.size() - 1]) != 0)
+          fail($sformatf("the two references differ on %0d rows of %0d digits with FLAGS %0d", example_rows,
+                         digits, flags));
+      end
+    end
+    wait_done("every setting");
+    check_idle("every setting");
+
+    mixed_columns();
+    for (int setting = 0; setting < 16; setting++) begin
+      if (model.settings_sorted[setting] == 0)
+        fail($sformatf("no column of %0d digits with FLAGS %0d was sorted", setting % 4 + 1, setting / 4));
+    end
+  endtask
+
+  // Columns whose FLAGS and digit count both differ from the column before
+  int mixed_flags;
+  int mixed_digits;
+
+  task issue_mixed_batch(input int rows, input int columns);
+    for (int c = 0; c < columns; c++) begin
+      issue(command_word(rows, mixed_digits, c == 0, c == columns - 1, mixed_flags), edge_column(rows, mixed_digits, 4));
+      mixed_flags = (mixed_flags + random_range(1, 3)) % 4;
+      mixed_digits = (mixed_digits + random_range(0, 2)) % 4 + 1;
+    end
+  endtask
+
+  // Mixed batches, each column staged while the one before sorts. The
+  // staged column always carries other bits than the sorting one.
+  task mixed_columns();
+    int start;
+    ready_percent = 100;
+    mixed_flags = random_range(0, 3);
+    mixed_digits = random_range(1, 4);
+
+    play_case_file("tests/cases_eco/mixed.hex");
+    wait_done("mixed case file", 60000);
+    check_idle("mixed case file");
+
+    // A refused command between two batches, with other bits, whose column is discarded
+    issue_mixed_batch(random_range(150, 300), 3);
+    issue(command_word(200, 4, 1'b0, 1'b1, mixed_flags), edge_column(200, 4, 4));
+    issue_mixed_batch(random_range(150, 300), 2);
+    wait_done("refused command between batches", 30000);
+    check_idle("refused command between batches");
+    clear_errors(32'h1 << NOT_OPEN);
+
+    // Core reset in the second column while the third waits in staging
+    register_read(CYCLES_ADDRESS, cycles_before_batch);
+    issue_mixed_batch(400, 3);
+    start = cycle;
+    register_read(CYCLES_ADDRESS, first_column_cycles);
+    while (first_column_cycles == cycles_before_batch && cycle - start < 8000)
+      register_read(CYCLES_ADDRESS, first_column_cycles);
+    if (first_column_cycles == cycles_before_batch) fail("first column of the mixed batch never finished");
+    clk_wait(random_range(50, 700));
+    core_reset(random_range(5, 16), 1'b0);
+    after_core_reset("core reset in a mixed batch");
+    issue_mixed_batch(random_range(150, 300), 2);
+    wait_done("mixed batch after a core reset", 20000);
+    check_idle("mixed batch after a core reset");
+  endtask
--- /dev/null
+++ b/tb/rse_slice_ctl_check.sv
@@ -0,0 +1,98 @@
+// Column settings at the ports of every rse_slice, for own runs of rse_engine_tb
+// Sign-off keeps its bench outside the design, so this file is compiled together with the
+// bench only in the project's own runs. It binds to the slice module, so it works on the RTL
+// and on any netlist that keeps the slice's ports, as the engine's does.
+`timescale 1ns/1ps
+
+module rse_slice_ctl_check (
+  input logic clk,
+  input logic rst_n,
+  input logic [2:0] ctl_phase,
+  input logic ctl_start,
+  input logic [1:0] ctl_digit,
+  input logic [1:0] ctl_digits,
+  input logic [1:0] ctl_flags,
+  input logic [1:0] ctl_slice,
+  input logic [1:0] ctl_done
+);
+
+  localparam logic [2:0] CLEAR = 3'd1;
+  localparam logic [2:0] SCATTER = 3'd4;
+
+  bit reset_seen = 1'b0;
+  bit open = 1'b0;
+  bit last_scatter = 1'b0;
+  logic [1:0] held_flags = '0;
+  logic [1:0] held_digits = '0;
+  int since_start = 0;
+  int next_column = 0;
+  int first_reset = 0;
+  int columns = 0;
+  int changes = 0;
+
+  // The first clear after a finished column opens the next one, which must be
+  // the next column that the bench's reference sorted since the last core reset.
+  function void open_column();
+    int setting;
+    open = 1'b1;
+    held_flags = ctl_flags;
+    held_digits = ctl_digits;
+    while (next_column < rse_engine_tb.column_settings.size() &&
+           (rse_engine_tb.column_settings[next_column] >> 4) < first_reset)
+      next_column = next_column + 1;
+    if (next_column >= rse_engine_tb.column_settings.size()) begin
+      $error("slice %0d: a clear opens a column at %0t, but no sorted column is due", ctl_slice, $realtime);
+      return;
+    end
+    setting = rse_engine_tb.column_settings[next_column];
+    next_column = next_column + 1;
+    columns = columns + 1;
+    if (ctl_flags != 2'(setting >> 2) || ctl_digits != 2'(setting))
+      $error("slice %0d: column %0d opens with ctl_flags %b and ctl_digits %0d, its command has FLAGS %b and %0d digits",
+             ctl_slice, next_column - 1, ctl_flags, ctl_digits, 2'(setting >> 2), (setting & 3) + 1);
+  endfunction
+
+  // Nothing is judged before the slice's reset has acted, because a netlist
+  // may start from random register values.
+  always @(posedge clk) begin
+    if (rst_n === 1'b0) reset_seen = 1'b1;
+    if (rst_n !== 1'b1 || !reset_seen) begin
+      open = 1'b0;
+      last_scatter = 1'b0;
+      first_reset = rse_engine_tb.core_resets;
+    end else begin
+      if (ctl_start === 1'b1) begin
+        since_start = 0;
+        if (!open && ctl_phase == CLEAR) open_column();
+        last_scatter = open && ctl_phase == SCATTER && ctl_digit == held_digits;
+      end else begin
+        since_start = since_start + 1;
+      end
+
+      if (open) begin
+        if (ctl_flags !== held_flags || ctl_digits !== held_digits) begin
+          changes = changes + 1;
+          $error("slice %0d: ctl_flags %b and ctl_digits %0d changed from %b and %0d inside a column, phase %0d, digit %0d",
+                 ctl_slice, ctl_flags, ctl_digits, held_flags, held_digits, ctl_phase, ctl_digit);
+          held_flags = ctl_flags;
+          held_digits = ctl_digits;
+        end
+
+        // ctl_done is meaningful from the third cycle after ctl_start.
+        if (last_scatter && since_start >= 3 && ctl_done === 2'b11) begin
+          open = 1'b0;
+          last_scatter = 1'b0;
+        end
+      end
+    end
+  end
+
+  final begin
+    $display("slice %0d ports: %0d columns checked, %0d changes inside a column", ctl_slice, columns, changes);
+    if (columns == 0 && rse_engine_tb.column_settings.size() != 0)
+      $error("slice %0d: the bench sorted columns, but no clear opened one at the ports", ctl_slice);
+  end
+
+endmodule
+
+bind rse_slice rse_slice_ctl_check ctl_check (.*);
