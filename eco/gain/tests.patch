--- a/tb/sram_2048x64_model.v
+++ b/tb/sram_2048x64_model.v
@@ -28,9 +28,17 @@
     localparam integer STUCK_BIT = 37;
     localparam integer NAME_BYTES = 256;
 
+    // With +sram_alias, the same instance has an address decoder fault instead, where a
+    // write to ALIAS_ADDRESS (bin 300) also lands in ALIAS_TARGET (bin 316). A bank that
+    // wrote on the BIST read commands rather than the write commands would still find the
+    // stuck cell, since a write with read enable returns the new word, but not this fault.
+    localparam [10:0] ALIAS_ADDRESS = 11'h4B3;
+    localparam [10:0] ALIAS_TARGET = 11'h4F3;
+
     reg [63:0] memory [0:2047];
     reg [63:0] read_data;
     reg        stuck_plusarg;
+    reg        alias_plusarg;
     reg [8*NAME_BYTES-1:0] instance_path;
     integer    partition;
     integer    bank;
@@ -51,6 +59,7 @@
 
     initial begin
         stuck_plusarg = $test$plusargs("sram_stuck");
+        alias_plusarg = $test$plusargs("sram_alias");
         $sformat(instance_path, "%m");
         partition = digit_after("u_part");
         bank = digit_after("u_bank");
@@ -60,6 +69,7 @@
         session = session + 1;
 
     wire stuck_enable = stuck_plusarg && session >= 0 && partition == session && bank == session;
+    wire alias_enable = alias_plusarg && session >= 0 && partition == session && bank == session;
 
     // Port select
     wire        port_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
@@ -78,6 +88,8 @@
     always @(posedge port_clock) begin
         if (port_enable && port_write) begin
             memory[port_address] <= merged;
+            if (alias_enable && port_address == ALIAS_ADDRESS)
+                memory[ALIAS_TARGET] <= (memory[ALIAS_TARGET] & ~port_mask) | (port_data & port_mask);
             if (port_read)
                 read_data <= merged;
         end
