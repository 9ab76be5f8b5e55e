--- rtl/ctrl_regs.v
+++ rtl/ctrl_regs.v
@@ -150,10 +150,6 @@
             req_wdata        <= 32'd0;
             req_strobe_ok    <= 1'b0;
             staging          <= 32'd0;
-            mreq_toggle      <= 1'b0;
-            mreq_write       <= 1'b0;
-            mreq_addr        <= 16'd0;
-            mreq_wdata       <= 64'd0;
             ctrl_run         <= 1'b0;
             ctrl_const_valid <= 1'b0;
         end else begin
@@ -200,10 +196,6 @@
                             axi_rdata  <= 32'd0;
                         end
                     end else if (is_memory) begin
-                        mreq_toggle <= ~mreq_toggle;
-                        mreq_write  <= req_write;
-                        mreq_addr   <= req_addr;
-                        mreq_wdata  <= is_geometry ? {48'd0, req_wdata[15:0]} : {req_wdata, staging};
                         state       <= WAIT;
                     end else if (req_write) begin
                         state      <= IDLE;
@@ -247,9 +239,31 @@
             if (core_in_reset) begin
                 ctrl_run         <= 1'b0;
                 ctrl_const_valid <= 1'b0;
-                mreq_toggle      <= 1'b0;
             end
         end
     end
 
+    // REQUEST TO THE CORE
+    // The core decodes these in its own clock domain. A control reset
+    // clears the toggle on the clock edge, not from the end of the reset
+    // tree, and leaves the request data alone, so that it never changes
+    // the core's request decode late in a clk cycle.
+    wire request_go = (state == DECODE) & is_memory & ~refused & ~core_in_reset;
+
+    always @(posedge port_clk) begin
+        if (!rst_n | core_in_reset) begin
+            mreq_toggle <= 1'b0;
+        end else if (request_go) begin
+            mreq_toggle <= ~mreq_toggle;
+        end
+    end
+
+    always @(posedge port_clk) begin
+        if (request_go) begin
+            mreq_write <= req_write;
+            mreq_addr  <= req_addr;
+            mreq_wdata <= is_geometry ? {48'd0, req_wdata[15:0]} : {req_wdata, staging};
+        end
+    end
+
 endmodule
--- rtl/in_buffer.v
+++ rtl/in_buffer.v
@@ -79,12 +79,10 @@
     // WRITE REGISTER
     always @(posedge buffer_clk or negedge rst_n) begin
         if (!rst_n) begin
-            wr_en_q       <= 1'b0;
             wr_addr_q     <= 8'd0;
             wr_data_q     <= 128'd0;
             write_pointer <= 8'd0;
         end else begin
-            wr_en_q <= to_memory;
             if (to_memory) begin
                 wr_addr_q     <= write_pointer;
                 wr_data_q     <= rx_data;
@@ -93,6 +91,13 @@
         end
     end
 
+    // The write enable reaches A_MEN of every slice, so it is cleared on the
+    // clock edge. Cleared from the end of the reset tree, it moved A_MEN
+    // inside the macro's setup window.
+    always @(posedge buffer_clk) begin
+        wr_en_q <= to_memory & rst_n;
+    end
+
     // READ ISSUE
     always @(posedge buffer_clk or negedge rst_n) begin
         if (!rst_n) begin
--- rtl/mbist.v
+++ rtl/mbist.v
@@ -179,7 +179,6 @@
             bist_ob_wr_en  <= 1'b0;
             bist_ob_rd_en  <= 1'b0;
             bus_addr       <= 9'd0;
-            bus_data       <= 1'b0;
             check_ib       <= 3'd0;
             check_all      <= 3'd0;
             expect_ones    <= 3'd0;
@@ -232,7 +231,6 @@
                     bist_ob_wr_en  <= ~is_read;
                     bist_ob_rd_en  <= is_read;
                     bus_addr       <= address;
-                    bus_data       <= write_ones;
                     check_ib[0]    <= is_read & in_buffer_op;
                     check_all[0]   <= is_read;
 
@@ -270,6 +268,16 @@
         end
     end
 
+    // The write data reaches the BIST data pins of every macro, so it is
+    // cleared on the clock edge, not from the end of the reset tree.
+    always @(posedge bist_clk) begin
+        if (!rst_n) begin
+            bus_data <= 1'b0;
+        end else if (state == MARCH) begin
+            bus_data <= write_ones;
+        end
+    end
+
     // SHARED BUSES
     assign bist_ib_wr_addr = bus_addr[7:0];
     assign bist_ib_rd_addr = bus_addr[7:0];
