diff --git a/rtl/tbu_pri.sv b/rtl/tbu_pri.sv
index 727e274..16e3725 100644
--- a/rtl/tbu_pri.sv
+++ b/rtl/tbu_pri.sv
@@ -24,9 +24,19 @@ module tbu_pri
   } queue_word_t;
 
   // ---- Enqueue ----------------------------------------------------------------
+  // A stream raises a request only when none of its own is outstanding, so a
+  // word of the stream still in the register file was resolved before it left.
+  // The new request overwrites that word in its place and is not appended.
   logic [4:0]                    write_ptr_q;
+  logic [STREAMS-1:0]            queued_q;
+  logic [STREAMS-1:0][4:0]       slot_q;
   logic [STREAMS-1:0][GEN_W-1:0] gen_q;
+  logic [STREAMS-1:0]            read_owner;
+  logic                          replace;
+  logic [4:0]                    write_addr;
   queue_word_t                   write_word;
+  logic [4:0]                    read_ptr_q;
+  logic                          read_issue;
 
   always_comb begin
     write_word        = '0;
@@ -36,37 +46,74 @@ module tbu_pri
     write_word.stream = page_req.stream;
   end
 
+  always_comb begin
+    for (int stream = 0; stream < STREAMS; stream++) begin
+      read_owner[stream] = queued_q[stream] && slot_q[stream] == read_ptr_q;
+    end
+  end
+
+  // A word that the read takes this cycle is not overwritten
+  assign replace    = queued_q[page_req.stream] && !(read_issue && read_owner[page_req.stream]);
+  assign write_addr = replace ? slot_q[page_req.stream] : write_ptr_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_ptr_q <= '0;
-    end else if (page_req_valid) begin
+    end else if (page_req_valid && !replace) begin
       write_ptr_q <= write_ptr_q + 5'd1;
     end
   end
 
-  // One request a stream is outstanding, so one generation a stream is enough
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      queued_q <= '0;
+    end else begin
+      if (read_issue) begin
+        queued_q <= queued_q & ~read_owner;
+      end
+      if (page_req_valid) begin
+        queued_q[page_req.stream] <= 1'b1;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (page_req_valid) begin
-      gen_q[page_req.stream] <= page_req.gen;
+      slot_q[page_req.stream] <= write_addr;
+      gen_q[page_req.stream]  <= page_req.gen;
     end
   end
 
   // ---- Dequeue ----------------------------------------------------------------
   // The register file answers one cycle after the read; its output holds until
   // the next read, so the read stage waits there for the port register.
-  logic [4:0]   read_ptr_q;
-  logic         read_valid_q;
-  logic         read_issue;
-  logic         out_free;
-  logic [45:0]  read_data;
+  logic             read_valid_q;
+  logic [GEN_W-1:0] read_gen_q;
+  logic [GEN_W-1:0] read_gen;
+  logic             out_free;
+  logic [45:0]      read_data;
   // verilator lint_off UNUSEDSIGNAL
-  queue_word_t  read_word;
+  queue_word_t      read_word;
   // verilator lint_on UNUSEDSIGNAL
 
   assign out_free   = !pri_valid || pri_ready;
   assign read_issue = write_ptr_q != read_ptr_q && (!read_valid_q || !pri_valid);
   assign read_word  = read_data;
 
+  // Generation of the word that the read takes, kept beside the read stage
+  always_comb begin
+    read_gen = '0;
+    for (int stream = 0; stream < STREAMS; stream++) begin
+      if (read_owner[stream]) read_gen = gen_q[stream];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (read_issue) begin
+      read_gen_q <= read_gen;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_ptr_q   <= '0;
@@ -87,7 +134,7 @@ module tbu_pri
     .rd_addr   (read_ptr_q),
     .rd_data   (read_data),
     .wr_enable (page_req_valid),
-    .wr_addr   (write_ptr_q),
+    .wr_addr   (write_addr),
     .wr_data   (write_word)
   );
 
@@ -98,7 +145,7 @@ module tbu_pri
       pri_data  <= '0;
     end else if (read_valid_q && out_free) begin
       pri_valid <= 1'b1;
-      pri_data  <= {15'd0, read_word.write, gen_q[read_word.stream], read_word.stream,
+      pri_data  <= {15'd0, read_word.write, read_gen_q, read_word.stream,
                     read_word.ctx, read_word.vpn};
     end else if (pri_ready) begin
       pri_valid <= 1'b0;
@@ -107,10 +154,14 @@ module tbu_pri
 
   // ---- Checks -----------------------------------------------------------------------
   always_ff @(posedge clk) begin
-    if (rst_n && page_req_valid) begin
+    if (rst_n && page_req_valid && !replace) begin
       assert (write_ptr_q + 5'd1 != read_ptr_q)
         else $error("pri: page-request queue overflow");
     end
+    if (rst_n && read_issue) begin
+      assert ($onehot(read_owner))
+        else $error("pri: queue word without exactly one stream");
+    end
   end
 
 endmodule
