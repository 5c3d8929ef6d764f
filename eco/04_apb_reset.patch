# ==========================================================================
# 04_apb_reset.patch : APB access that meets a reset of clk takes effect after it
# ==========================================================================

--- a/rtl/fcvt_apb.v
+++ b/rtl/fcvt_apb.v
@@ -57,8 +57,12 @@
 
     reg  [1:0]  p_state;
     reg         request;
+    reg         access_again;
+    reg         redo;
     reg         ready;
+    reg  [2:0]  finished;
     wire        ack_pclk;
+    wire        rst_seen;
 
     // Held without reset, so that an access already seen by the clk side
     // keeps its address and data through a reset of pclk alone
@@ -75,14 +79,23 @@
         .q   (ack_pclk)
     );
 
-    // rst_pclk asserts without a clock, so a ready already in its register
-    // is withdrawn as soon as rst_n falls
-    assign apb_pready = ready && !rst_pclk;
+    // rst_pclk asserts without a clock, so the decisions below read it
+    // only through a synchronizer, two edges late. An access whose transfer
+    // ended after rst_n fell, on an acknowledgement from before the reset,
+    // is carried out again without a transfer once the reset shows.
+    fcvt_sync u_rst_seen_sync (
+        .clk (pclk),
+        .d   (rst_pclk),
+        .q   (rst_seen)
+    );
+
+    assign apb_pready = ready;
 
     wire access_phase = apb_psel && apb_penable && !apb_pready;
+    wire redo_start   = rst_seen && finished != 3'd0;
 
     always @(posedge pclk) begin
-        if (p_state == P_IDLE && access_phase && !ack_pclk) begin
+        if (p_state == P_IDLE && !redo_start && access_phase && !ack_pclk) begin
             access_word  <= apb_paddr[11:2];
             access_write <= apb_pwrite;
             access_wdata <= apb_pwdata[19:0];
@@ -91,46 +104,65 @@
 
     always @(posedge pclk) begin
         if (prst) begin
-            p_state     <= P_IDLE;
-            request     <= 1'b0;
-            ready       <= 1'b0;
-            apb_pslverr <= 1'b0;
-            apb_prdata  <= 32'd0;
+            p_state      <= P_IDLE;
+            request      <= 1'b0;
+            access_again <= 1'b0;
+            redo         <= 1'b0;
+            ready        <= 1'b0;
+            finished     <= 3'd0;
+            apb_pslverr  <= 1'b0;
+            apb_prdata   <= 32'd0;
         end else begin
-            ready <= 1'b0;
+            ready    <= 1'b0;
+            finished <= {finished[1:0], 1'b0};
             case (p_state)
                 P_IDLE: begin
-                    if (access_phase && !ack_pclk) begin
-                        request <= 1'b1;
-                        p_state <= P_REQ;
+                    if (redo_start) begin
+                        redo    <= 1'b1;
+                        p_state <= P_AGAIN;
+                    end else if (access_phase && !ack_pclk) begin
+                        request      <= 1'b1;
+                        access_again <= 1'b0;
+                        redo         <= 1'b0;
+                        p_state      <= P_REQ;
                     end
                 end
-                // rst_pclk is the clk reset with asynchronous assertion on
-                // pclk. It blocks an acknowledgement that was already in the
-                // synchronizer when the clk side went into reset.
+                // A request that meets a reset of clk is withdrawn and made
+                // again, since the clk side takes a request only once it has
+                // seen it low after its reset
                 P_REQ: begin
-                    if (ack_pclk && !rst_pclk) begin
-                        request     <= 1'b0;
-                        ready       <= 1'b1;
-                        apb_prdata  <= read_data;
-                        apb_pslverr <= read_error;
-                        p_state     <= P_DROP;
+                    if (rst_seen) begin
+                        request <= 1'b0;
+                        p_state <= P_AGAIN;
+                    end else if (ack_pclk) begin
+                        request <= 1'b0;
+                        redo    <= 1'b0;
+                        p_state <= P_DROP;
+                        // A transfer ends at the edge after ready rises, a
+                        // repeat at this edge, so its window is one shorter
+                        if (redo) begin
+                            finished[1] <= 1'b1;
+                        end else begin
+                            finished[0] <= 1'b1;
+                            ready       <= 1'b1;
+                            apb_prdata  <= read_data;
+                            apb_pslverr <= read_error;
+                        end
                     end
                 end
-                // A ready withdrawn by a clk reset did not end the transfer,
-                // and the reset may have undone the access. It is carried
-                // out again once the handshake is back at rest.
                 P_DROP: begin
-                    if (ready && rst_pclk) begin
+                    if (redo_start) begin
+                        redo    <= 1'b1;
                         p_state <= P_AGAIN;
                     end else if (!ack_pclk) begin
                         p_state <= P_IDLE;
                     end
                 end
                 default: begin
-                    if (!ack_pclk) begin
-                        request <= 1'b1;
-                        p_state <= P_REQ;
+                    if (!ack_pclk && !rst_seen) begin
+                        request      <= 1'b1;
+                        access_again <= 1'b1;
+                        p_state      <= P_REQ;
                     end
                 end
             endcase
@@ -150,13 +182,35 @@
         .q   (request_clk)
     );
 
-    wire perform   = request_clk && !ack;
+    reg  armed;
+    reg  answered;
+
+    // A request still high when the clk side leaves reset may already have
+    // been completed on pclk, so it is answered only once it has been low.
+    // A request made again after a reset is answered without being carried
+    // out when this side has answered it since that reset.
+    wire answer    = request_clk && !ack && armed;
+    wire perform   = answer && !(access_again && answered);
     wire do_write  = perform && access_write;
 
     always @(posedge clk) begin
         if (rst) begin
+            armed    <= 1'b0;
+            answered <= 1'b0;
+        end else begin
+            if (!request_clk) begin
+                armed <= 1'b1;
+            end
+            if (answer) begin
+                answered <= 1'b1;
+            end
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
             ack <= 1'b0;
-        end else if (perform) begin
+        end else if (answer) begin
             ack <= 1'b1;
         end else if (!request_clk) begin
             ack <= 1'b0;
--- a/rtl/fcvt.v
+++ b/rtl/fcvt.v
@@ -83,8 +83,7 @@
         .rst       (prst)
     );
 
-    // The clk reset seen on pclk, so that the APB side holds pready low
-    // from the moment rst_n falls
+    // The clk reset seen on pclk, for the APB side
     fcvt_reset_sync u_rst_pclk_sync (
         .clk       (pclk),
         .rst_n     (rst_n),
