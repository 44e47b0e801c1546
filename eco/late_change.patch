diff -ru a/clu.v b/clu.v
--- a/clu.v
+++ b/clu.v
@@ -300,6 +300,7 @@
 
     // SEQUENCER
     wire         converged;
+    wire [4:0]   iteration;
     wire         emit_start;
 
     clu_sequencer #(
@@ -314,6 +315,7 @@
         .window_en    (window_en),
         .snapshot     (snapshot),
         .converged    (converged),
+        .iteration    (iteration),
         .event_noconv (event_noconv),
         .emit_start   (emit_start)
     );
@@ -329,6 +331,7 @@
         .snap_region     (region),
         .snap_energy_sel ({energy_page, energy_select}),
         .snap_converged  (converged),
+        .snap_iteration  (iteration),
         .snap_label      (snap_label),
         .energy_rd_en    (energy_rd_en),
         .energy_rd_addr  (energy_rd_addr),
diff -ru a/clu_label_array.v b/clu_label_array.v
--- a/clu_label_array.v
+++ b/clu_label_array.v
@@ -55,6 +55,25 @@
         end
     endgenerate
 
+    // ALL-CLEAR REDUCTION
+    // Resets to 1 because the changed flags reset to 0.
+    reg  all_clear_q;
+    wire window_open;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            all_clear_q <= 1'b1;
+        end else begin
+            all_clear_q <= ~|changed;
+        end
+    end
+
+    assign all_clear = all_clear_q;
+
+    // Once an iteration has changed nothing, the labels stay as they are, so the
+    // gates close until the next class write or rank load.
+    assign window_open = window_en & ~all_clear_q;
+
     // TILE CLOCK GATES
     // Tile g_tile_row[e].g_tile[t] clocks the cells g_eta[e].g_phi[p], p in 4t..4t+3 and 28-4t..31-4t (folded columns 8t..8t+7).
     wire [TILES-1:0] tile_clk;
@@ -68,7 +87,7 @@
                 wire tile_enable;
 
                 // The gate also opens during core reset, so that the synchronous reset reaches the changed flags.
-                assign tile_enable = beat_write[8*tr+tc] | beat_write[8*tr+7-tc] | rank_we | window_en | ~rst_n;
+                assign tile_enable = beat_write[8*tr+tc] | beat_write[8*tr+7-tc] | rank_we | window_open | ~rst_n;
 
                 clu_clock_gate u_gate (
                     .clk         (clk),
@@ -165,18 +184,4 @@
         end
     endgenerate
 
-    // ALL-CLEAR REDUCTION
-    // Resets to 1 because the changed flags reset to 0.
-    reg all_clear_q;
-
-    always @(posedge clk) begin
-        if (!rst_n) begin
-            all_clear_q <= 1'b1;
-        end else begin
-            all_clear_q <= ~|changed;
-        end
-    end
-
-    assign all_clear = all_clear_q;
-
 endmodule
diff -ru a/clu_regs.v b/clu_regs.v
--- a/clu_regs.v
+++ b/clu_regs.v
@@ -52,7 +52,7 @@
 
     localparam [31:0] MAPPED_WORDS = 32'hFF03_01FF;
     localparam [31:0] ROWS = ETA_ROWS;
-    localparam [31:0] ID_VALUE = {16'h434C, 8'h01, ROWS[7:0]};
+    localparam [31:0] ID_VALUE = {16'h434C, 8'h02, ROWS[7:0]};
 
     localparam [2:0] STATE_IDLE   = 3'd0;
     localparam [2:0] STATE_DECODE = 3'd1;
diff -ru a/clu_sequencer.v b/clu_sequencer.v
--- a/clu_sequencer.v
+++ b/clu_sequencer.v
@@ -12,6 +12,7 @@
     output reg    window_en,        // label array
     output reg    snapshot,         // label array and summer
     output wire   converged,        // summer, sampled with snapshot
+    output wire [4:0] iteration,    // summer, sampled with snapshot
     output reg    event_noconv,     // registers
     output reg    emit_start        // summer
 );
@@ -26,6 +27,8 @@
     localparam [6:0] WINDOW_LAST = BEATS + 31;
     localparam [6:0] SNAPSHOT_CYCLE = BEATS + 33;
     localparam [6:0] EMIT_DELAY = 7'd102 - 7'd33;     // emit_start in cycle B+102
+    localparam [6:0] QUIET_OFFSET = WINDOW_FIRST + 7'd1;
+    localparam [4:0] ITERATION_OFFSET = QUIET_OFFSET[4:0];
 
     // FRONT: INGEST TO SNAPSHOT
     reg        front_q;
@@ -60,6 +63,28 @@
 
     assign converged = all_clear;
 
+    // CONVERGING ITERATION
+    // All-clear in cycle c holds the flags of the iteration run in cycle c - 2,
+    // which is iteration c - (B + 13). From the window's first cycle on it holds
+    // only this window's flags, because the rank load sets all of them. The
+    // snapshot takes the value that the capture register takes at its edge.
+    wire [4:0] quiet_number;
+    wire       quiet_first;
+    reg  [4:0] quiet_iteration;
+
+    assign quiet_number = front_cycle_q[4:0] - ITERATION_OFFSET;
+    assign quiet_first = front_q & (front_cycle_q >= WINDOW_FIRST) & all_clear & (quiet_iteration == 5'd0);
+
+    always @(posedge clk) begin
+        if (region_start) begin
+            quiet_iteration <= 5'd0;
+        end else if (quiet_first) begin
+            quiet_iteration <= quiet_number;
+        end
+    end
+
+    assign iteration = quiet_first ? quiet_number : quiet_iteration;
+
     always @(posedge clk) begin
         if (!rst_n) begin
             event_noconv <= 1'b0;
diff -ru a/clu_summer.v b/clu_summer.v
--- a/clu_summer.v
+++ b/clu_summer.v
@@ -9,6 +9,7 @@
     input  wire [2:0]               snap_region,
     input  wire [1:0]               snap_energy_sel,
     input  wire                     snap_converged,
+    input  wire [4:0]               snap_iteration,
     input  wire [32*ETA_ROWS*5-1:0] snap_label,
     output reg                      energy_rd_en,
     output wire [7:0]               energy_rd_addr,
@@ -33,6 +34,7 @@
     reg [2:0]   ctx_region;
     reg [1:0]   ctx_memory;
     reg         ctx_converged;
+    reg  [4:0]  ctx_iteration;
 
     always @(posedge clk) begin
         if (snapshot) begin
@@ -40,6 +42,7 @@
             ctx_region <= snap_region;
             ctx_memory <= snap_energy_sel;
             ctx_converged <= snap_converged;
+            ctx_iteration <= snap_iteration;
         end
     end
 
@@ -333,6 +336,7 @@
 
     // OUTPUT REGISTERS
     reg [99:0] rec_fields;
+    reg [4:0]  rec_iteration;
     wire [2:0] send_region;
     wire       send_converged;
 
@@ -344,13 +348,15 @@
             rec_valid <= 1'b0;
             rec_last <= 1'b0;
             rec_fields <= 100'd0;
+            rec_iteration <= 5'd0;
         end else begin
             rec_valid <= send_valid;
             rec_last <= send_valid & send_last;
             rec_fields <= {send_region, field_label, field_seed, field_count, field_energy, field_eta, field_phi, send_converged};
+            rec_iteration <= send_valid ? ctx_iteration : 5'd0;
         end
     end
 
-    assign rec_data = {23'd0, rec_fields, 5'd0};
+    assign rec_data = {23'd0, rec_fields, rec_iteration};
 
 endmodule
