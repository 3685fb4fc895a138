--- a/rtl/tr_die_queue.sv
+++ b/rtl/tr_die_queue.sv
@@ -1,4 +1,4 @@
-// Queue of one die port: two macros, the read side and the output buffer.
+// Queue of one die port: two banks of two macros, the read side and the output buffer.
 module tr_die_queue
   import tr_pkg::*;
 (
@@ -18,9 +18,10 @@
 );
 
   // QUEUE POINTERS
-  logic [7:0] write_pointer;
-  logic [7:0] read_pointer;
-  logic       read_pending;   // read data arrive in this cycle
+  logic [POINTER_BITS-1:0] write_pointer;
+  logic [POINTER_BITS-1:0] read_pointer;
+  logic                    read_pending;   // read data arrive in this cycle
+  logic                    read_bank;      // bank of the read in flight
 
   // OUTPUT BUFFER
   logic                   head_valid;
@@ -45,26 +46,84 @@
 
   assign write_word = {write_record[STORED_BITS-1 -: 2], {(126 - BODY_BITS){1'b0}}, write_record[BODY_BITS-1:0]};
 
-  tr_sram_2p_128x64 low_half (
-    .clk           (clk),
-    .write_enable  (write_enable),
+  // BANKS
+  // Address bit 7 selects the bank. Each bank's clocks pass a gate that opens
+  // only for that bank's write or read, so an idle bank's clock pins stay still.
+  // The macros of one half of both banks stand together, and the read data of a
+  // half is selected beside them.
+  logic [1:0]        bank_write;
+  logic [1:0]        bank_read;
+  logic [1:0]        write_clk;
+  logic [1:0]        read_clk;
+  logic [1:0][127:0] bank_word;
+
+  for (genvar bank = 0; bank < 2; bank++) begin : bank_gates
+    assign bank_write[bank] = write_enable & (write_pointer[7] == 1'(bank));
+    assign bank_read[bank] = read_issue & (read_pointer[7] == 1'(bank));
+
+    tr_clock_gate write_gate (
+      .clk         (clk),
+      .enable      (bank_write[bank]),
+      .reset       (reset),
+      .test_enable (scan_en),
+      .gated_clk   (write_clk[bank])
+    );
+
+    tr_clock_gate read_gate (
+      .clk         (clk),
+      .enable      (bank_read[bank]),
+      .reset       (reset),
+      .test_enable (scan_en),
+      .gated_clk   (read_clk[bank])
+    );
+  end
+
+  tr_sram_2p_128x64 bank0_low (
+    .write_clk     (write_clk[0]),
+    .read_clk      (read_clk[0]),
+    .write_enable  (bank_write[0]),
+    .write_address (write_pointer[6:0]),
+    .write_data    (write_word[63:0]),
+    .read_enable   (bank_read[0]),
+    .read_address  (read_pointer[6:0]),
+    .read_data     (bank_word[0][63:0])
+  );
+
+  tr_sram_2p_128x64 bank1_low (
+    .write_clk     (write_clk[1]),
+    .read_clk      (read_clk[1]),
+    .write_enable  (bank_write[1]),
     .write_address (write_pointer[6:0]),
     .write_data    (write_word[63:0]),
-    .read_enable   (read_issue),
+    .read_enable   (bank_read[1]),
     .read_address  (read_pointer[6:0]),
-    .read_data     (read_word[63:0])
+    .read_data     (bank_word[1][63:0])
   );
 
-  tr_sram_2p_128x64 high_half (
-    .clk           (clk),
-    .write_enable  (write_enable),
+  tr_sram_2p_128x64 bank0_high (
+    .write_clk     (write_clk[0]),
+    .read_clk      (read_clk[0]),
+    .write_enable  (bank_write[0]),
     .write_address (write_pointer[6:0]),
     .write_data    (write_word[127:64]),
-    .read_enable   (read_issue),
+    .read_enable   (bank_read[0]),
     .read_address  (read_pointer[6:0]),
-    .read_data     (read_word[127:64])
+    .read_data     (bank_word[0][127:64])
   );
 
+  tr_sram_2p_128x64 bank1_high (
+    .write_clk     (write_clk[1]),
+    .read_clk      (read_clk[1]),
+    .write_enable  (bank_write[1]),
+    .write_address (write_pointer[6:0]),
+    .write_data    (write_word[127:64]),
+    .read_enable   (bank_read[1]),
+    .read_address  (read_pointer[6:0]),
+    .read_data     (bank_word[1][127:64])
+  );
+
+  assign read_word = bank_word[read_bank];
+
   assign read_record = {read_word[127:126], read_word[BODY_BITS-1:0]};
 
   // READ ISSUE
@@ -79,12 +138,15 @@
       read_pending <= 1'b0;
     end
     else begin
-      write_pointer <= write_pointer + 8'(write_enable);
-      read_pointer <= read_pointer + 8'(read_issue);
+      write_pointer <= write_pointer + POINTER_BITS'(write_enable);
+      read_pointer <= read_pointer + POINTER_BITS'(read_issue);
       read_pending <= read_issue;
     end
   end
 
+  always_ff @(posedge clk)
+    read_bank <= read_pointer[7];
+
   assign read_in_flight = read_pending;
 
   // BUFFER CONTROL
--- a/rtl/tr_pkg.sv
+++ b/rtl/tr_pkg.sv
@@ -8,7 +8,8 @@
   // never change the sign that the tile test reads.
   localparam int VALUE_BITS = 24;
   localparam int MULTIPLE_BITS = 15;
-  localparam int QUEUE_DEPTH = 128;
+  localparam int QUEUE_DEPTH = 256;
+  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH) + 1;
 
   // PACKET KINDS
   localparam logic [1:0] KIND_PRIMITIVE = 2'd0;
--- a/rtl/tr_queue_writer.sv
+++ b/rtl/tr_queue_writer.sv
@@ -153,21 +153,21 @@
   // Records held for the die are those staged or in the macro. With the
   // records in the die split register they give the count that the flags
   // compare, which reads lower the count and arrivals raise.
-  logic [7:0] held;
-  logic [7:0] counted;
+  logic [POINTER_BITS-1:0] held;
+  logic [POINTER_BITS-1:0] counted;
 
-  assign counted = held + ((send_mask & send_descriptor) ? 8'd3 : 8'(send_mask));
+  assign counted = held + ((send_mask & send_descriptor) ? POINTER_BITS'(3) : POINTER_BITS'(send_mask));
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      held <= 8'd0;
+      held <= '0;
       walk_flag <= 1'b1;
       admit_flag <= 1'b1;
     end
     else begin
-      held <= counted - 8'(read_issue);
-      walk_flag <= counted <= 8'(WALK_LIMIT);
-      admit_flag <= counted <= 8'(ADMIT_LIMIT);
+      held <= counted - POINTER_BITS'(read_issue);
+      walk_flag <= counted <= POINTER_BITS'(WALK_LIMIT);
+      admit_flag <= counted <= POINTER_BITS'(ADMIT_LIMIT);
     end
   end
 
--- a/rtl/tr_sram_2p_128x64.sv
+++ b/rtl/tr_sram_2p_128x64.sv
@@ -1,6 +1,7 @@
-// One 128 x 64 queue macro with its write and read ports on one clock.
+// One 128 x 64 queue macro with a clock for each port.
 module tr_sram_2p_128x64 (
-  input  logic        clk,
+  input  logic        write_clk,
+  input  logic        read_clk,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -10,12 +11,12 @@
 );
 
   fakeregfile_128x64 macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
