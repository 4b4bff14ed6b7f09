--- a/rtl/cmd_port.sv
+++ b/rtl/cmd_port.sv
@@ -8,6 +8,7 @@
   input  logic [1:0]   cmd_opcode,
   input  logic [127:0] cmd_entry,
   output logic         cmd_ready,
+  output logic         ready_state,
   output logic         status_valid,
   output logic [2:0]   status_code,
 
@@ -21,6 +22,7 @@
 
   logic valid_pin;
   logic ready_last;
+  logic ready_reg;
 
   // Bits 127:120 are reserved and never captured
   logic [7:0] unused_entry;
@@ -38,7 +40,7 @@
     if (rst) begin
       ready_last <= 1'b0;
     end else begin
-      ready_last <= cmd_ready;
+      ready_last <= ready_reg;
     end
   end
 
@@ -49,12 +51,17 @@
   // gives the engine one edge to leave idle before a second command could pass the pins.
   always_ff @(posedge clk) begin
     if (rst) begin
-      cmd_ready <= 1'b0;
+      ready_reg <= 1'b0;
     end else begin
-      cmd_ready <= engine_ready & ~cmd_ready & ~command_valid;
+      ready_reg <= engine_ready & ~ready_reg & ~command_valid;
     end
   end
 
+  // The pin is low while the synchronized reset is asserted, from edge 3 after core_rst_n falls, so that no
+  // command passes the pins at an edge at which the engine is in reset; the engine reads the register
+  assign cmd_ready = ready_reg & ~rst;
+  assign ready_state = ready_reg;
+
   // Drive the status pins
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/nadir_emt.sv
+++ b/rtl/nadir_emt.sv
@@ -90,6 +90,7 @@
 
   // Command path
   logic                                    engine_ready;
+  logic                                    cmd_ready_state;
   logic                                    command_valid;
   logic [1:0]                              command_opcode;
   logic [ACTION_MSB:0]                     command_entry;
@@ -322,6 +323,7 @@
     .cmd_opcode       (cmd_opcode),
     .cmd_entry        (cmd_entry),
     .cmd_ready        (cmd_ready),
+    .ready_state      (cmd_ready_state),
     .status_valid     (status_valid),
     .status_code      (status_code),
     .engine_ready     (engine_ready),
@@ -340,7 +342,7 @@
     .command_valid     (command_valid),
     .command_opcode    (command_opcode),
     .command_entry     (command_entry),
-    .cmd_ready         (cmd_ready),
+    .cmd_ready         (cmd_ready_state),
     .engine_ready      (engine_ready),
     .status_send       (status_send),
     .status_send_code  (status_send_code),
