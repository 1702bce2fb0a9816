--- a/tb/reedmace_tb_directed.svh
+++ b/tb/reedmace_tb_directed.svh
@@ -1,8 +1,8 @@
 // Directed runs where requests meet
 
-  string directed_runs [7] = '{"two_links_one_vault", "credit_with_match", "write_in_traffic",
+  string directed_runs [8] = '{"two_links_one_vault", "credit_with_match", "write_in_traffic",
                                "link_reset_in_traffic", "core_reset_in_traffic", "ctl_reset_in_traffic",
-                               "link_reset_after_tail"};
+                               "link_reset_after_tail", "init_credits_min"};
 
   // Background traffic
   bit      background_on;
@@ -752,3 +752,138 @@
     end
     drain_and_check();
   endtask
+
+  // INIT_CREDITS below five
+
+  // Write a value that must be refused, then read back the value kept
+  task automatic refuse_credits(logic [31:0] value, logic [3:0] strobe, int address_delay, int data_delay, logic [31:0] kept);
+    reg_write_full(INIT_CREDITS, value, strobe, SLVERR, address_delay, data_delay, 0);
+    reg_check(INIT_CREDITS, kept);
+  endtask
+
+  function automatic longint delivered_total();
+    longint total;
+    total = 0;
+    for (int vault = 0; vault < vault_total; vault++) total += delivered_count[vault];
+    return total;
+  endfunction
+
+  task automatic run_init_credits_min();
+    localparam int PROBE = 4;
+    localparam int TARGET = 11;
+    int ids [$];
+    longint moved;
+    longint release_cycle;
+    int waited;
+    write_result_t written;
+    logic [31:0] data;
+    logic [1:0] response;
+    set_all_vault_delays(1, 6);
+
+    // Refuse 0, 4 and 3 with the block idle
+    reg_check(INIT_CREDITS, INIT_CREDITS_RESET);
+    refuse_credits(32'h0000_0000, 4'hF, 0, 0, INIT_CREDITS_RESET);
+    refuse_credits(32'h0000_0004, 4'b0001, 2, 0, INIT_CREDITS_RESET);
+    refuse_credits(32'hFFFF_FFC3, 4'hF, 0, 3, INIT_CREDITS_RESET);
+    count_with_credits_held(PROBE, 1, 17, 16, "INIT_CREDITS 0, 4 and 3 refused");
+    vault_keep[PROBE] = 0;
+    wait_credits_returned(3000);
+
+    // Take 5, the smallest value allowed
+    reg_write(INIT_CREDITS, 32'd5);
+    reg_check(INIT_CREDITS, 32'd5);
+    pool_size = 5;
+    count_with_credits_held(PROBE, 1, 6, 5, "INIT_CREDITS 5 taken");
+    vault_keep[PROBE] = 0;
+    wait_credits_returned(3000);
+
+    // Take 63 with traffic stopped, because the vault controllers follow the pool size
+    reg_write(INIT_CREDITS, 32'd63);
+    reg_check(INIT_CREDITS, 32'd63);
+    pool_size = 63;
+    count_with_credits_held(PROBE, 1, 64, 63, "INIT_CREDITS 63 taken");
+    vault_keep[PROBE] = 0;
+    wait_credits_returned(3000);
+
+    // Mask byte 0 of a small value
+    reg_write_full(INIT_CREDITS, 32'h0000_0002, 4'b1110, OKAY, 0, 0, 0);
+    reg_check(INIT_CREDITS, 32'd63);
+    reg_write_full(INIT_CREDITS, 32'hFFFF_FF01, 4'b0000, OKAY, 1, 0, 0);
+    reg_check(INIT_CREDITS, 32'd63);
+    reg_write(INIT_CREDITS, INIT_CREDITS_RESET);
+    reg_check(INIT_CREDITS, INIT_CREDITS_RESET);
+    pool_size = int'(INIT_CREDITS_RESET);
+    note("idle: 0, 4 and 3 refused, 5 and 63 taken, a masked byte 0 answered OKAY and changed nothing");
+
+    // Hold six slots at TARGET while links 1 to 3 send
+    background_avoid[TARGET] = 1;
+    start_background(0, -1, 1);
+    vault_keep[TARGET] = 99;
+    for (int count = 0; count < 6; count++) ids.push_back(queue_packet(0, TARGET, 1));
+    wait_packets(ids, 600, "six packets to the target vault");
+    core_cycles(20);
+
+    // Refuse small values in traffic
+    refuse_credits(32'h0000_0000, 4'hF, 0, 0, INIT_CREDITS_RESET);
+    refuse_credits(32'h0000_0004, 4'b0011, 0, 2, INIT_CREDITS_RESET);
+    reg_write_full(INIT_CREDITS, 32'h0000_0001, 4'b1110, OKAY, 2, 0, 0);
+    reg_check(INIT_CREDITS, INIT_CREDITS_RESET);
+    check_count_bounds(random_range(0, VAULTS - 1));
+    note("INIT_CREDITS 0 and 4 refused and a masked 1 ignored while links 1 to 3 send");
+
+    // Check that the other vaults go on taking packets
+    moved = delivered_total();
+    core_cycles(200);
+    if (delivered_total() - moved < 20) begin
+      fail($sformatf("only %0d packets delivered in 200 core cycles after the refused INIT_CREDITS writes", delivered_total() - moved));
+    end else begin
+      note($sformatf("%0d packets delivered in the 200 core cycles after the refused writes", delivered_total() - moved));
+    end
+
+    // TARGET still has 16 less its six slots
+    count_with_credits_held(TARGET, 0, 12, 10, "refused writes with 6 slots held");
+    stop_background();
+    vault_keep[TARGET] = 0;
+    wait_delivered(4000);
+    wait_credits_returned(3000);
+    note("every packet sent during the refused writes delivered");
+
+    // Refuse a small value while the core is in reset
+    reg_write(INIT_CREDITS, 32'd24);
+    reg_check(INIT_CREDITS, 32'd24);
+    pool_size = 24;
+    assert_core_reset();
+    note("rst_core_n asserted with INIT_CREDITS at 24");
+    refuse_credits(32'h0000_0002, 4'hF, 0, 0, INIT_CREDITS_RESET);
+    core_cycles(16);
+
+    // Offer a small value as the first access after the release
+    release_core_reset();
+    release_cycle = core_cycle;
+    write_requests.push_back('{INIT_CREDITS, 32'h0000_0003, 4'hF, 0, 0, 0});
+    waited = 0;
+    while (write_results.size() == 0 && waited < 400) begin
+      core_cycles(1);
+      waited++;
+    end
+    if (write_results.size() == 0) begin
+      fail("INIT_CREDITS write after the core reset release got no response");
+    end else begin
+      written = write_results.pop_front();
+      reg_read(INIT_CREDITS, data, response);
+      if (written.response !== SLVERR || response !== OKAY || data !== INIT_CREDITS_RESET) begin
+        fail($sformatf("INIT_CREDITS 3 written %0d core cycles after the core reset release answered %b and reads %h %b, expected SLVERR and 00000010",
+                       written.accept_core_cycle - release_cycle, written.response, data, response));
+      end else begin
+        note($sformatf("INIT_CREDITS 3 written %0d core cycles after the core reset release answered SLVERR, register at 16", written.accept_core_cycle - release_cycle));
+      end
+    end
+
+    // Pools start from the reset value
+    wait_full_windows(400);
+    count_with_credits_held(PROBE, 1, 17, 16, "after the core reset");
+    vault_keep[PROBE] = 0;
+    for (int link = 0; link < link_total; link++) queue_mixed(link, 20, 1);
+    wait_hosts_idle(4000);
+    drain_and_check();
+  endtask
--- a/tb/reedmace_xbar_tb.sv
+++ b/tb/reedmace_xbar_tb.sv
@@ -1832,9 +1832,19 @@
     reg_check(INIT_CREDITS, 32'h0000_0005);
     reg_write(INIT_CREDITS, 32'h0000_003F);
     reg_check(INIT_CREDITS, 32'h0000_003F);
+
+    // Refuse a value below five, then take five
+    reg_write(INIT_CREDITS, 32'h0000_0004, SLVERR);
+    reg_check(INIT_CREDITS, 32'h0000_003F);
+    reg_write_full(INIT_CREDITS, 32'hFFFF_FF00, 4'b0011, SLVERR, 0, 2, 0);
+    reg_check(INIT_CREDITS, 32'h0000_003F);
+    reg_write_full(INIT_CREDITS, 32'h0000_0002, 4'b1110, OKAY, 1, 0, 0);
+    reg_check(INIT_CREDITS, 32'h0000_003F);
+    reg_write(INIT_CREDITS, 32'h0000_0005);
+    reg_check(INIT_CREDITS, 32'h0000_0005);
     reg_write(INIT_CREDITS, INIT_CREDITS_RESET);
     pool_size = int'(INIT_CREDITS_RESET);
-    note("strobes, unused bits and channel orders checked");
+    note("strobes, unused bits, channel orders and the INIT_CREDITS minimum checked");
 
     // Read-only and unmapped offsets
     reg_write(LINK_ERROR, 32'hFFFF_FFFF, SLVERR);
@@ -2489,6 +2499,7 @@
       "core_reset_in_traffic": run_core_reset_in_traffic();
       "ctl_reset_in_traffic": run_ctl_reset_in_traffic();
       "link_reset_after_tail": run_link_reset_after_tail();
+      "init_credits_min": run_init_credits_min();
       default: ;
     endcase
     if (test_name inside {directed_runs}) run_finished = 1;
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -19,7 +19,7 @@
 
 # List the directed runs where requests meet
 # The sign-off bench accepts at most twelve runs, so these run here only.
-directed=(two_links_one_vault credit_with_match write_in_traffic link_reset_in_traffic core_reset_in_traffic ctl_reset_in_traffic link_reset_after_tail)
+directed=(two_links_one_vault credit_with_match write_in_traffic link_reset_in_traffic core_reset_in_traffic ctl_reset_in_traffic link_reset_after_tail init_credits_min)
 if [ "${1:-}" = directed ]; then
   runs=("${directed[@]}")
 elif [ "${1:-}" = all ]; then
