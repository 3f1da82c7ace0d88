--- a/rtl/ssc_classify.sv
+++ b/rtl/ssc_classify.sv
@@ -2,15 +2,13 @@
 // The maximum, minimum and sum of the own four cells are formed a cycle early (a+4),
 // while the neighbour cells cross from the adjacent partitions. In the next cycle every
 // pair of the five remaining candidates is compared once, which picks the window's
-// maximum and minimum in one comparator level, and the class is registered at a+5
-// together with the beat's gain set.
+// maximum and minimum in one comparator level, and the class is registered at a+5.
 module ssc_classify (
     input  logic        clk,
     input  logic [31:0] own_cells,
-    input  logic        gain_set,
     input  logic [15:0] lower_cells,
     input  logic [15:0] upper_cells,
-    output logic [2:0]  gain_select
+    output logic [1:0]  gain_select
 );
 
     logic [7:0]      pair_high [2];
@@ -18,7 +16,6 @@
     logic [7:0]      own_max_q;
     logic [7:0]      own_min_q;
     logic [9:0]      own_sum_q;
-    logic            gain_set_q;
     logic [4:0][7:0] high_set;
     logic [4:0][7:0] low_set;
     logic [4:0]      high_at_least [5];
@@ -30,7 +27,7 @@
     logic [7:0]      spread;
     logic [10:0]     window_sum;
     logic [1:0]      class_code;
-    logic [2:0]      gain_select_q;
+    logic [1:0]      gain_select_q;
 
     // Own cells
     always_comb begin
@@ -49,7 +46,6 @@
         own_max_q <= (pair_high[0] >= pair_high[1]) ? pair_high[0] : pair_high[1];
         own_min_q <= (pair_low[0] <= pair_low[1]) ? pair_low[0] : pair_low[1];
         own_sum_q <= 10'(own_cells[7:0]) + 10'(own_cells[15:8]) + 10'(own_cells[23:16]) + 10'(own_cells[31:24]);
-        gain_set_q <= gain_set;
     end
 
     // Window maximum and minimum
@@ -114,7 +110,7 @@
     end
 
     always_ff @(posedge clk) begin
-        gain_select_q <= {gain_set_q, class_code};
+        gain_select_q <= class_code;
     end
 
     assign gain_select = gain_select_q;
--- a/rtl/ssc_deal_in.sv
+++ b/rtl/ssc_deal_in.sv
@@ -1,4 +1,4 @@
-// Deal input register, sweep gain-set toggle and neighbour exchange
+// Deal input register and neighbour exchange
 module ssc_deal_in (
     input  logic        clk,
     input  logic        rst_n,
@@ -15,9 +15,7 @@
     output logic [7:0]  beat_weight,
     output logic [8:0]  beat_bin,
     output logic [4:0]  beat_index,
-    output logic        beat_gain_set,
     output logic        header_valid,
-    output logic        header_gain_set,
     output logic [63:0] header_gains,
     output logic [15:0] lower_cells,
     output logic [15:0] upper_cells
@@ -26,7 +24,6 @@
     logic        beat_valid_q;
     logic        header_valid_q;
     logic [63:0] deal_data_q;
-    logic        gain_set_q;
     logic [15:0] lower_cells_q;
     logic [15:0] upper_cells_q;
 
@@ -51,20 +48,8 @@
     assign beat_bin = deal_data_q[48:40];
     assign beat_index = deal_data_q[53:49];
 
-    // Gain set of the current sweep
-    // Every header moves to the other set, so the beats of the previous sweep
-    // still in the pipeline keep their own gains.
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            gain_set_q <= 1'b0;
-        end else if (header_valid_q) begin
-            gain_set_q <= ~gain_set_q;
-        end
-    end
-
-    assign beat_gain_set = gain_set_q;
+    // Header gains
     assign header_valid = header_valid_q;
-    assign header_gain_set = ~gain_set_q;
     assign header_gains = deal_data_q;
 
     // Own cells to the neighbours
--- a/rtl/ssc_filter.sv
+++ b/rtl/ssc_filter.sv
@@ -2,16 +2,17 @@
 // Stage 1 registers the merged history at a+6, together with the step from history to
 // the interpolated cell and the gain that the class and the sign of the step pick.
 // Stage 2 multiplies, rounds and saturates, and its result is written straight into an
-// in-flight table entry at a+7, which serves as the stage-2 register. The header of
-// every sweep loads one of two gain sets.
+// in-flight table entry at a+7, which serves as the stage-2 register. Every sweep header
+// loads the one gain set at h+4. The gains it loads differ from the old ones only after a
+// configuration packet between the sweeps, and then the load comes no earlier than the
+// edge at which stage 1 samples the previous sweep's last beat, which keeps its gains.
 module ssc_filter (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        header_valid,
-    input  logic        header_gain_set,
     input  logic [63:0] header_gains,
-    input  logic [2:0]  gain_select,
+    input  logic [1:0]  gain_select,
     input  logic [31:0] cells,
     input  logic [31:0] history,
     output logic [31:0] result
@@ -19,9 +20,8 @@
 
     localparam logic [63:0] RESET_GAINS = 64'h4030_6010_2080_4020;
 
-    logic [1:0]         set_enable;
-    logic [1:0]         set_clk;
-    logic [63:0]        gains [2];
+    logic               gain_clk;
+    logic [63:0]        gains_q;
     logic [15:0]        gain_pair;
     logic [7:0]         attack;
     logic [7:0]         decay;
@@ -35,32 +35,24 @@
     logic signed [17:0] product [4];
     logic signed [17:0] total [4];
 
-    // Gain sets
-    for (genvar s = 0; s < 2; s++) begin : g_gain_set
-        assign set_enable[s] = header_valid & (header_gain_set == 1'(s));
-
-        ssc_clock_gate u_clock_gate (
-            .clk        (clk),
-            .enable     (set_enable[s]),
-            .test_enable(scan_en),
-            .gclk       (set_clk[s])
-        );
-
-        logic [63:0] gains_q;
-
-        always_ff @(posedge set_clk[s] or negedge rst_n) begin
-            if (!rst_n) begin
-                gains_q <= RESET_GAINS;
-            end else begin
-                gains_q <= header_gains;
-            end
+    // Gain set
+    ssc_clock_gate u_clock_gate (
+        .clk        (clk),
+        .enable     (header_valid),
+        .test_enable(scan_en),
+        .gclk       (gain_clk)
+    );
+
+    always_ff @(posedge gain_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            gains_q <= RESET_GAINS;
+        end else begin
+            gains_q <= header_gains;
         end
-
-        assign gains[s] = gains_q;
     end
 
     // Stage 1: gain and step
-    assign gain_pair = gains[gain_select[2]][16*gain_select[1:0] +: 16];
+    assign gain_pair = gains_q[16*gain_select +: 16];
     assign attack = gain_pair[7:0];
     assign decay = gain_pair[15:8];
 
--- a/rtl/ssc_part.sv
+++ b/rtl/ssc_part.sv
@@ -35,15 +35,13 @@
     logic [7:0]       beat_weight;
     logic [8:0]       beat_bin;
     logic [4:0]       beat_index;
-    logic             beat_gain_set;
     logic             header_valid;
-    logic             header_gain_set;
     logic [63:0]      header_gains;
     logic [15:0]      lower_cells;
     logic [15:0]      upper_cells;
     logic [31:0]      previous_cells;
     logic [31:0]      interpolated_cells;
-    logic [2:0]       gain_select;
+    logic [1:0]       gain_select;
     logic [31:0]      history;
     logic [31:0]      filter_result;
     logic [3:0]       write_valid;
@@ -71,27 +69,25 @@
 
     // Deal input and exchange
     ssc_deal_in u_deal_in (
-        .clk            (clk),
-        .rst_n          (rst_n),
-        .dl_valid       (dl_valid),
-        .dl_type        (dl_type),
-        .dl_data        (dl_data),
-        .lower_on_xv    (lower_on_xv),
-        .xv_in          (xv_in),
-        .xa_in          (xa_in),
-        .xv_out         (xv_out),
-        .xa_out         (xa_out),
-        .beat_valid     (beat_valid),
-        .beat_cells     (beat_cells),
-        .beat_weight    (beat_weight),
-        .beat_bin       (beat_bin),
-        .beat_index     (beat_index),
-        .beat_gain_set  (beat_gain_set),
-        .header_valid   (header_valid),
-        .header_gain_set(header_gain_set),
-        .header_gains   (header_gains),
-        .lower_cells    (lower_cells),
-        .upper_cells    (upper_cells)
+        .clk         (clk),
+        .rst_n       (rst_n),
+        .dl_valid    (dl_valid),
+        .dl_type     (dl_type),
+        .dl_data     (dl_data),
+        .lower_on_xv (lower_on_xv),
+        .xv_in       (xv_in),
+        .xa_in       (xa_in),
+        .xv_out      (xv_out),
+        .xa_out      (xa_out),
+        .beat_valid  (beat_valid),
+        .beat_cells  (beat_cells),
+        .beat_weight (beat_weight),
+        .beat_bin    (beat_bin),
+        .beat_index  (beat_index),
+        .header_valid(header_valid),
+        .header_gains(header_gains),
+        .lower_cells (lower_cells),
+        .upper_cells (upper_cells)
     );
 
     // Previous sweep and interpolation
@@ -116,7 +112,6 @@
     ssc_classify u_classify (
         .clk        (clk),
         .own_cells  (beat_cells),
-        .gain_set   (beat_gain_set),
         .lower_cells(lower_cells),
         .upper_cells(upper_cells),
         .gain_select(gain_select)
@@ -222,16 +217,15 @@
 
     // Filter and in-flight table
     ssc_filter u_filter (
-        .clk            (clk),
-        .rst_n          (rst_n),
-        .scan_en        (scan_en),
-        .header_valid   (header_valid),
-        .header_gain_set(header_gain_set),
-        .header_gains   (header_gains),
-        .gain_select    (gain_select),
-        .cells          (interpolated_cells),
-        .history        (history),
-        .result         (filter_result)
+        .clk         (clk),
+        .rst_n       (rst_n),
+        .scan_en     (scan_en),
+        .header_valid(header_valid),
+        .header_gains(header_gains),
+        .gain_select (gain_select),
+        .cells       (interpolated_cells),
+        .history     (history),
+        .result      (filter_result)
     );
 
     ssc_inflight #(
