diff -ruN a/rtl/iqc_framer.sv b/rtl/iqc_framer.sv
--- a/rtl/iqc_framer.sv
+++ b/rtl/iqc_framer.sv
@@ -5,10 +5,13 @@
 // sent, the arbiter already holds the next branch in a second slot, so the next message's
 // header beat follows the last beat with no gap. The staging FIFOs reach the framer over two
 // active-low read buses, one from each half of the strip, which carry only the selected
-// FIFO's words. Selection, pops and beat formation all come from registers.
+// FIFO's words. Selection, pops and beat formation all come from registers. The unit ID in
+// the header comes from a copy of RU_ID that loads only while the core reset is asserted, so a
+// ring write or a ring reset alone never reaches a message until the next core reset.
 module iqc_framer (
   input  logic             clk,
   input  logic             rst,
+  input  logic [4:0]       ru_id,
 
   input  logic [7:0]       block_ready,
   output logic [7:0]       claim,
@@ -67,6 +70,17 @@
     end
   end
 
+  // Unit ID for the headers
+  // ru_id comes from the ring clock. It is static while the core reset is asserted, since
+  // software writes RU_ID only then.
+  logic [4:0] unit_id;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      unit_id <= ru_id;
+    end
+  end
+
   // Message slots
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -109,7 +123,7 @@
 
   always_comb begin
     if (current_beat[0]) begin
-      beat_data = {first_bus, SEQUENCE_TAIL, sequence_bus, 4'd0, carrier_bus, 5'd0, current_index, COMMON_HEADER};
+      beat_data = {first_bus, SEQUENCE_TAIL, sequence_bus, 4'd0, carrier_bus, unit_id, current_index, COMMON_HEADER};
     end else if (current_beat[1]) begin
       beat_data = {second_bus, first_bus};
     end else begin
diff -ruN a/rtl/iqc_top.sv b/rtl/iqc_top.sv
--- a/rtl/iqc_top.sv
+++ b/rtl/iqc_top.sv
@@ -99,13 +99,16 @@
   logic [8:0][31:0] ring_data;
   logic [8:0][8:0]  scan_chain;
 
+  logic [4:0]       ru_id;
+
   iqc_top_ring_node u_ring_node (
     .clk            (ring_clk),
     .rst            (ring_rst),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
     .ring_out_valid (ring_valid[0]),
-    .ring_out_data  (ring_data[0])
+    .ring_out_data  (ring_data[0]),
+    .ru_id          (ru_id)
   );
 
   assign ring_out_valid = ring_valid[8];
@@ -544,6 +547,7 @@
   iqc_framer u_framer (
     .clk              (core_clk),
     .rst              (core_rst),
+    .ru_id            (ru_id),
     .block_ready      (block_ready),
     .claim            (claim),
     .next_select      (next_select),
diff -ruN a/rtl/iqc_top_ring_node.sv b/rtl/iqc_top_ring_node.sv
--- a/rtl/iqc_top_ring_node.sv
+++ b/rtl/iqc_top_ring_node.sv
@@ -1,19 +1,21 @@
 // Top node of the register ring (hop 0)
 //
 // The node registers every flit once. It performs an access with hop count zero and done
-// clear, and it does so whatever the state of the core reset, because its two registers
-// live on the ring clock alone.
+// clear, and it does so whatever the state of the core reset, because its registers live on
+// the ring clock alone. RU_ID is cleared by the ring reset only.
 module iqc_top_ring_node (
   input  logic        clk,
   input  logic        rst,
   input  logic        ring_in_valid,
   input  logic [31:0] ring_in_data,
   output logic        ring_out_valid,
-  output logic [31:0] ring_out_data
+  output logic [31:0] ring_out_data,
+  output logic [4:0]  ru_id
 );
 
   localparam logic [15:0] NODE_ID      = 16'h4951;
   localparam logic [9:0]  REG_NODE_ID  = 10'h000;
+  localparam logic [9:0]  REG_RU_ID    = 10'h001;
   localparam logic [9:0]  REG_SCRATCH  = 10'h00F;
 
   // Flit fields
@@ -39,6 +41,7 @@
   always_comb begin
     case (flit_register)
       REG_NODE_ID: read_value = NODE_ID;
+      REG_RU_ID:   read_value = {11'd0, ru_id};
       REG_SCRATCH: read_value = scratch;
       default:     read_value = 16'd0;
     endcase
@@ -61,6 +64,7 @@
       ring_out_valid <= 1'b0;
       ring_out_data  <= 32'd0;
       scratch        <= 16'd0;
+      ru_id          <= 5'd0;
     end else begin
       ring_out_valid <= ring_in_valid;
       if (ring_in_valid) begin
@@ -69,6 +73,9 @@
       if (perform && flit_write && flit_register == REG_SCRATCH) begin
         scratch <= flit_data;
       end
+      if (perform && flit_write && flit_register == REG_RU_ID) begin
+        ru_id <= flit_data[4:0];
+      end
     end
   end
 
