--- a/rtl/ctl_regs.sv
+++ b/rtl/ctl_regs.sv
@@ -47,6 +47,8 @@
   localparam logic [11:0] ADDR_LINK_ERROR = 12'h008;
   localparam logic [11:0] ADDR_POOL_ERROR = 12'h00c;
 
+  localparam logic [5:0] MIN_CREDITS = 6'd5;
+
   logic        rst_n;
   logic        running;
 
@@ -70,6 +72,7 @@
   logic        write_hash;
   logic        write_credits;
   logic        write_read_only;
+  logic        credits_below_min;
   logic [1:0]  write_resp;
 
   // read channel
@@ -119,8 +122,13 @@
                         || write_addr == ADDR_POOL_ERROR
                         || (write_addr[11:6] == 6'd1 && write_addr[1:0] == 2'd0);
 
+  // Refuse an INIT_CREDITS byte below the longest packet
+  assign credits_below_min = write_credits && write_strb[0] && write_data[5:0] < MIN_CREDITS;
+
   always_comb begin
-    if (write_hash || write_credits) begin
+    if (credits_below_min) begin
+      write_resp = RESP_SLVERR;
+    end else if (write_hash || write_credits) begin
       write_resp = RESP_OKAY;
     end else if (write_read_only) begin
       write_resp = RESP_SLVERR;
@@ -177,7 +185,7 @@
         field_a <= hash_next[4:0];
         field_b <= hash_next[9:5];
       end
-      if (write_credits && write_strb[0]) begin
+      if (write_credits && write_strb[0] && !credits_below_min) begin
         credits <= write_data[5:0];
       end
     end
