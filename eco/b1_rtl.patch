--- a/rtl/dtf_ring_node.sv
+++ b/rtl/dtf_ring_node.sv
@@ -32,6 +32,7 @@
   logic       take;
   logic       own_request;
   logic       refused;
+  logic       revision_read;
   logic [7:0] out_byte;
 
   // Port flops
@@ -44,6 +45,16 @@
   assign own_request = in_data_q == 8'h00;
   assign refused = reg_error | reg_unavailable;
 
+  // REVISION register of revision B1
+  // It is answered here rather than in the register map because B1 is made
+  // from spare gates beside the read path. The decode takes the address of
+  // byte 2 straight from the port flops. A write to 0x03 is still refused by
+  // the map, and refused_q matters only for writes.
+  localparam logic [7:0] REVISION = 8'hB1;
+
+  assign revision_read = take & own_frame_q & (byte_count_q == 2'd2) & ~command_write_q
+                       & (in_data_q == 8'h03);
+
   // Register access
   assign reg_command_write = command_write_q;
   assign reg_address = (byte_count_q == 2'd2) ? in_data_q : address_q;
@@ -63,7 +74,7 @@
       end
       2'd2: begin
         if (own_frame_q) begin
-          out_byte = {6'd0, reg_unavailable, reg_error};
+          out_byte = {6'd0, reg_unavailable, reg_error & ~revision_read};
         end
       end
       2'd3: begin
@@ -113,7 +124,7 @@
     if (take && byte_count_q == 2'd2) begin
       address_q <= in_data_q;
       refused_q <= refused;
-      read_value_q <= refused ? 8'h00 : reg_read_data;
+      read_value_q <= (refused ? 8'h00 : reg_read_data) | (revision_read ? REVISION : 8'h00);
     end
   end
 
