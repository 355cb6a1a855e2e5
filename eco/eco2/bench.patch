diff --git a/tb/tbu_model.sv b/tb/tbu_model.sv
index 7bf9373..8c3b270 100644
--- a/tb/tbu_model.sv
+++ b/tb/tbu_model.sv
@@ -110,6 +110,7 @@ module tbu_model (
   logic [3:0]    context_gen[16];
   logic          gen_moved[16];
   page_request_t outstanding[16];
+  logic [35:0]   resolved_early[16][$];  // gen and vpn of resolutions ahead of their request
   int unsigned   failed_at[logic [43:0]];
   int            last_lane[16];
   int unsigned   number_next[16];
@@ -408,6 +409,8 @@ module tbu_model (
         && outstanding[stream].gen == gen) begin
       if (!success) failed_at[{stream, outstanding[stream].ctx, vpn}] = cycle;
       outstanding[stream].valid = 1'b0;
+    end else if (!outstanding[stream].valid) begin
+      resolved_early[stream].push_back({gen, vpn});
     end
   endfunction
 
@@ -566,6 +569,7 @@ module tbu_model (
     logic [3:0]  gen = data[47:44];
     logic        write = data[48];
     logic        found = 1'b0;
+    int          late = -1;
     string       seen;
 
     page_requests++;
@@ -593,6 +597,18 @@ module tbu_model (
       fail($sformatf("pri: page request for a page that allows the access (%s), seen %s",
                      allowed_text(ctx, vpn), seen));
     end
+
+    // A request read for the port before its resolution still leaves, and
+    // leaves ahead of every later request of its stream
+    for (int i = 0; i < resolved_early[stream].size() && late < 0; i++) begin
+      if (resolved_early[stream][i] == {gen, vpn}) late = i;
+    end
+    if (late >= 0) begin
+      repeat (late + 1) void'(resolved_early[stream].pop_front());
+      if (trace > 0) $display("trace %0d: page request resolved before it left", cycle);
+      return;
+    end
+    resolved_early[stream].delete();
     outstanding[stream] = '{valid: 1'b1, vpn: vpn, ctx: ctx, gen: gen, write: write};
   endfunction
 
@@ -695,6 +711,7 @@ module tbu_model (
       context_gen[s] = '0;
       gen_moved[s] = 1'b0;
       outstanding[s].valid = 1'b0;
+      resolved_early[s].delete();
       last_lane[s] = -1;
       id_busy[s] = 1'b0;
     end
diff --git a/tb/tbu_tb.sv b/tb/tbu_tb.sv
index d7d6a7e..882a134 100644
--- a/tb/tbu_tb.sv
+++ b/tb/tbu_tb.sv
@@ -789,6 +789,8 @@ module tbu_tb;
 
   software_request_t software[$];
   logic [63:0]       held_requests[$];
+  logic [63:0]       request_words[$];
+  int unsigned       request_cycles[$];
   int                policy[logic [39:0]];
   int unsigned       answer_delay[logic [39:0]];
   logic              stale_first[logic [39:0]];
@@ -804,6 +806,8 @@ module tbu_tb;
     int unsigned delay = between(answer_delay_min, answer_delay_max);
     if (answer_delay.exists(key)) delay = answer_delay[key];
     software.push_back('{request, cycle + delay, 1'b0});
+    request_words.push_back(request);
+    request_cycles.push_back(cycle);
     if (!requests_of_page.exists(key)) begin
       requests_of_page[key] = 0;
       first_request_at[key] = cycle;
@@ -3482,6 +3486,201 @@ module tbu_tb;
     settle();
   endtask
 
+  // ==========================================================================
+  // Faults: page request resolved while it waits
+  // ==========================================================================
+
+  function automatic logic [63:0] request_word(int stream, logic [7:0] ctx, logic [31:0] vpn, logic [3:0] gen,
+                                               logic write);
+    return {15'd0, write, gen, 4'(stream), ctx, vpn};
+  endfunction
+
+  function automatic string request_text(logic [63:0] request);
+    return $sformatf("stream %0d ctx 0x%02h vpn 0x%08h gen %0d%s", request[43:40], request[39:32], request[31:0],
+                     request[47:44], (request[63:48] != '0) ? $sformatf(" upper 0x%04h", request[63:48]) : string'(""));
+  endfunction
+
+  // Stream 1's request waits in the port register with pri_ready low. Stream
+  // 0's request R1 is raised behind it and resolved there, so its reissued
+  // element raises R2 with the next generation. R1 is not sent unless it was
+  // read for the port before the resolution, and then only with its own
+  // generation, ahead of R2.
+  task automatic test_pri_resolved();
+    logic [7:0]  held_ctx = 8'h36;
+    logic [31:0] held_page = 32'h0003_4560;
+    logic [7:0]  ctx = 8'h35;
+    logic [31:0] page = 32'h0002_3450;
+    logic [63:0] held_request;
+    logic [63:0] first_request;
+    logic [63:0] second_request;
+    int          first;
+    int          seconds = 0;
+    int          firsts = 0;
+    string       order = "";
+    pri_block = 1'b1;
+    walk_delay_min = 10;
+    walk_delay_max = 10;
+    start_block();
+    while (reset_high < QUIET_CYCLES) @(negedge clk);
+    unmapped_page(held_ctx, held_page, POLICY_MAP);
+    unmapped_page(ctx, page, POLICY_MAP);
+    load_context(1, held_ctx, 1'b0);
+    load_context(0, ctx, 1'b0);
+    held_request = request_word(1, held_ctx, held_page, stream_gen[1], 1'b0);
+    first_request = request_word(0, ctx, page, stream_gen[0], 1'b0);
+    first = request_words.size();
+
+    // Stream 1 fills the port register
+    send_descriptor(1, {held_page, 12'h000}, 32'd8, 1, 3, 8'h51);
+    for (int t = 0; t < 2000 && !pri_valid; t++) @(negedge clk);
+    check(pri_valid && pri_data == held_request,
+          $sformatf("pri resolved: port register holds %s, expected %s", pri_valid ? request_text(pri_data) : string'("nothing"),
+                    request_text(held_request)));
+
+    // R1 queues behind it
+    send_descriptor(0, {page, 12'h000}, 32'd8, 1, 3, 8'h50);
+    cycles(180);
+    check(model.walks_of(ctx, page) == 1 && walk_answered_at.exists({ctx, page}),
+          $sformatf("pri resolved: %0d walks of vpn 0x%08h answered before the resolution, expected 1", model.walks_of(ctx, page), page));
+
+    // New generation, then R1 resolved with the page still unmapped
+    load_context(0, ctx, 1'b0);
+    second_request = request_word(0, ctx, page, stream_gen[0], 1'b0);
+    send(resolution(0, page, 1'b1, first_request[47:44]));
+    while (packets.size() != 0 || desc_valid) @(negedge clk);
+    for (int t = 0; t < 1000 && model.walks_of(ctx, page) < 2; t++) @(negedge clk);
+    cycles(100);
+    check(model.walks_of(ctx, page) == 2,
+          $sformatf("pri resolved: %0d walks of vpn 0x%08h after the resolution, expected 2 in all", model.walks_of(ctx, page), page));
+    check(request_words.size() == first, "pri resolved: page request taken while pri_ready was low");
+
+    // Everything queued leaves once pri_ready rises
+    pri_block = 1'b0;
+    cycles(200);
+    for (int i = first; i < request_words.size(); i++) begin
+      logic [63:0] request = request_words[i];
+      order = {order, (i == first) ? string'("") : string'(", "), request_text(request)};
+      if (i == first) begin
+        check(request == held_request,
+              $sformatf("pri resolved: first request out is %s at cycle %0d, expected %s", request_text(request), request_cycles[i],
+                        request_text(held_request)));
+      end else if (request == second_request) begin
+        seconds++;
+        check(seconds == 1, $sformatf("pri resolved: R2 (%s) sent again at cycle %0d", request_text(request), request_cycles[i]));
+      end else if (request == first_request && seconds == 0 && firsts == 0) begin
+        firsts++;
+      end else begin
+        model.fail($sformatf("pri resolved: unexpected request %s at cycle %0d, expected only R2 (%s) behind stream 1, or R1 (%s) once ahead of R2 if it was read for the port before its resolution",
+                             request_text(request), request_cycles[i], request_text(second_request), request_text(first_request)));
+      end
+    end
+    check(seconds != 0, $sformatf("pri resolved: R2 (%s) not sent within 200 cycles of pri_ready", request_text(second_request)));
+    $display("tbu_tb: directed pri resolved: requests out after pri_ready rose: %s", order);
+
+    drain("pri resolved", 4000);
+    check(outcomes(1, 8'h51, 2'd0) == 1 && outcomes(0, 8'h50, 2'd0) == 1,
+          $sformatf("pri resolved: %0d and %0d ok translations of streams 1 and 0, expected 1 each",
+                    outcomes(1, 8'h51, 2'd0), outcomes(0, 8'h50, 2'd0)));
+    settle();
+  endtask
+
+  // ==========================================================================
+  // Faults: page-request queue refilled
+  // ==========================================================================
+
+  // Stream 0 faults with pri_ready low and is resolved every ROUND_CYCLES
+  // with a new generation while its page stays unmapped, so each round
+  // raises a new request. Only rounds 0 and 1, read for the port before
+  // their resolutions, may leave besides the last round, whose request must
+  // follow them within LATEST_BOUND cycles of pri_ready. Generations wrap
+  // every 15 rounds, so requests are matched to rounds in order.
+  task automatic test_pri_refill();
+    localparam int ROUNDS = 40;
+    localparam int ROUND_CYCLES = 300;
+    localparam int LATEST_BOUND = 10;
+    logic [7:0]  ctx = 8'h37;
+    logic [31:0] page = 32'h0004_5670;
+    logic [7:0]  tag = 8'h60;
+    logic [63:0] raised[ROUNDS];
+    int          first;
+    int          checked;
+    int          next_round = 0;
+    int unsigned rise;
+    int unsigned latest_at = 0;
+    string       order = "";
+    pri_block = 1'b1;
+    walk_delay_min = 10;
+    walk_delay_max = 10;
+    start_block();
+    while (reset_high < QUIET_CYCLES) @(negedge clk);
+    unmapped_page(ctx, page, POLICY_HOLD);
+    load_context(0, ctx, 1'b0);
+    raised[0] = request_word(0, ctx, page, stream_gen[0], 1'b0);
+    first = request_words.size();
+
+    // Round 0 fills the port register
+    send_descriptor(0, {page, 12'h000}, 32'd8, 1, 3, tag);
+    for (int t = 0; t < 2000 && !pri_valid; t++) @(negedge clk);
+    check(pri_valid && pri_data == raised[0],
+          $sformatf("pri refill: port register holds %s, expected %s", pri_valid ? request_text(pri_data) : string'("nothing"),
+                    request_text(raised[0])));
+
+    // Each resolution matches the request of the round before
+    for (int round = 1; round < ROUNDS; round++) begin
+      cycles(ROUND_CYCLES);
+      check(model.walks_of(ctx, page) == round,
+            $sformatf("pri refill: %0d walks of vpn 0x%08h before round %0d, expected %0d", model.walks_of(ctx, page), page, round, round));
+      load_context(0, ctx, 1'b0);
+      raised[round] = request_word(0, ctx, page, stream_gen[0], 1'b0);
+      send(resolution(0, page, 1'b1, raised[round - 1][47:44]));
+    end
+    cycles(ROUND_CYCLES);
+    check(model.walks_of(ctx, page) == ROUNDS,
+          $sformatf("pri refill: %0d walks of vpn 0x%08h after %0d rounds, expected %0d", model.walks_of(ctx, page), page, ROUNDS, ROUNDS));
+    check(request_words.size() == first, "pri refill: page request taken while pri_ready was low");
+
+    // Check each request as it leaves
+    pri_block = 1'b0;
+    rise = cycle;
+    checked = first;
+    for (int t = 0; t < 300; t++) begin
+      @(negedge clk);
+      for (; checked < request_words.size(); checked++) begin
+        logic [63:0] request = request_words[checked];
+        int          round = -1;
+        order = {order, (checked == first) ? string'("") : string'(", "), request_text(request)};
+        for (int r = next_round; r < ROUNDS && round < 0; r++) begin
+          if ((r < 2 || r == ROUNDS - 1) && request == raised[r]) round = r;
+        end
+        if (round < 0) begin
+          model.fail($sformatf("pri refill: request %s at cycle %0d matches no round after round %0d; only rounds 0 and 1 (gens %0d and %0d) and round %0d (gen %0d) may leave, once each and in order",
+                               request_text(request), request_cycles[checked], next_round - 1, raised[0][47:44], raised[1][47:44],
+                               ROUNDS - 1, raised[ROUNDS - 1][47:44]));
+          continue;
+        end
+        order = {order, $sformatf(" (round %0d)", round)};
+        next_round = round + 1;
+        if (round == ROUNDS - 1) latest_at = request_cycles[checked];
+      end
+    end
+    check(latest_at != 0, $sformatf("pri refill: request of round %0d (%s) not sent within 300 cycles of pri_ready",
+                                    ROUNDS - 1, request_text(raised[ROUNDS - 1])));
+    check(latest_at == 0 || latest_at - rise <= LATEST_BOUND,
+          $sformatf("pri refill: request of round %0d left %0d cycles after pri_ready rose, bound %0d", ROUNDS - 1,
+                    latest_at - rise, LATEST_BOUND));
+    $display("tbu_tb: directed pri refill: %0d rounds with pri_ready low, requests out after it rose: %s; last round out %0d cycles after the rise",
+             ROUNDS, order, latest_at - rise);
+
+    // Map the page and resolve the last round
+    held_requests.delete();
+    grant_page(ctx, page);
+    send(resolution(0, page, 1'b1, raised[ROUNDS - 1][47:44]));
+    drain("pri refill", 4000);
+    check(outcomes(0, tag, 2'd0) == 1 && all_outcomes(0, tag) == 1,
+          $sformatf("pri refill: %0d translations of stream 0, %0d ok, expected 1 ok", all_outcomes(0, tag), outcomes(0, tag, 2'd0)));
+    settle();
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -3509,7 +3708,11 @@ module tbu_tb;
       "workload":     test_workload();
       "latency":      test_latency();
       "walk":         test_walk();
-      "faults":       test_faults();
+      "faults": begin
+        test_pri_resolved();
+        test_pri_refill();
+        test_faults();
+      end
       "perm":         test_perm();
       "invalidate":   test_invalidate();
       "missfull":     test_missfull();
