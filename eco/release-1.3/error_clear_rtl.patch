diff --git a/rtl/context_loader.sv b/rtl/context_loader.sv
index 8559818..b87d6e3 100644
--- a/rtl/context_loader.sv
+++ b/rtl/context_loader.sv
@@ -20,6 +20,7 @@ module context_loader
   input  logic                  taken_bank,
 
   output logic [1:0]            bank_hold_next,
+  input  logic                  error_clear,
   output logic                  context_error,
 
   // BROADCAST
@@ -96,11 +97,12 @@ module context_loader
     end
   end
 
+  // A flag that is set and cleared in the same cycle stays set.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       context_error <= 1'b0;
-    end else if (take && ctx_info[4:1] != expected) begin
-      context_error <= 1'b1;
+    end else begin
+      context_error <= (context_error & !error_clear) | (take && ctx_info[4:1] != expected);
     end
   end
 
diff --git a/rtl/cre_top.sv b/rtl/cre_top.sv
index 98171fc..caf9420 100644
--- a/rtl/cre_top.sv
+++ b/rtl/cre_top.sv
@@ -128,6 +128,7 @@ module cre_top
   tu_header_t           beat_header [2];
   logic [1:0]           range_error;
   logic [1:0]           header_error;
+  logic [4:0]           error_clear;
 
   // WRITE BUSES AND SLICES
   logic [3:0]           bus_beat_tile [2];
@@ -191,6 +192,7 @@ module cre_top
       .beat_addr        (beat_addr[r]),
       .beat_data        (beat_data[r]),
       .beat_header      (beat_header[r]),
+      .error_clear      ({error_clear[2 + r], error_clear[r]}),
       .range_error      (range_error[r]),
       .header_error     (header_error[r])
     );
@@ -254,6 +256,7 @@ module cre_top
     .taken_valid     (taken_valid),
     .taken_bank      (taken_bank),
     .bank_hold_next  (bank_hold_next),
+    .error_clear     (error_clear[4]),
     .context_error   (context_error),
     .bc_valid        (bc_valid),
     .bc_bank         (bc_bank),
@@ -465,6 +468,8 @@ module cre_top
   logic        core_ready_sync;
   logic [4:0]  error_sync;
   logic [15:0] mask_held;
+  logic        clear_request;
+  logic [4:0]  clear_mask;
 
   reg_bridge u_reg_bridge (
     .core_clk           (clk),
@@ -474,6 +479,9 @@ module cre_top
     .reg_ready_core     (reg_ready_core),
     .start_request      (start_request),
     .start_request_core (start_request_core),
+    .clear_request      (clear_request),
+    .clear_mask         (clear_mask),
+    .error_clear        (error_clear),
     .busy               (bist_grant),
     .done               (bist_done),
     .core_ready         (core_ready),
@@ -503,7 +511,9 @@ module cre_top
     .core_ready    (core_ready_sync),
     .errors        (error_sync),
     .fail_mask     (mask_held),
-    .start_request (start_request)
+    .start_request (start_request),
+    .clear_request (clear_request),
+    .clear_mask    (clear_mask)
   );
 
 endmodule
diff --git a/rtl/level_input.sv b/rtl/level_input.sv
index f601ec0..857711b 100644
--- a/rtl/level_input.sv
+++ b/rtl/level_input.sv
@@ -30,6 +30,7 @@ module level_input
   output tu_header_t          beat_header,
 
   // STICKY ERRORS
+  input  logic [1:0]          error_clear,       // header, range
   output logic                range_error,
   output logic                header_error
 );
@@ -114,13 +115,14 @@ module level_input
   end
 
   // ERRORS
+  // A flag that is set and cleared in the same cycle stays set.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       range_error <= 1'b0;
       header_error <= 1'b0;
-    end else if (taken) begin
-      range_error <= range_error | out_of_range;
-      header_error <= header_error | header_differs;
+    end else begin
+      range_error <= (range_error & !error_clear[0]) | (taken & out_of_range);
+      header_error <= (header_error & !error_clear[1]) | (taken & header_differs);
     end
   end
 
diff --git a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
index 9f4205a..fef9ce4 100644
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -9,6 +9,9 @@ module reg_bridge (
   input  logic        reg_ready_core,
   input  logic        start_request,
   output logic        start_request_core,
+  input  logic        clear_request,
+  input  logic [4:0]  clear_mask,
+  output logic [4:0]  error_clear,
 
   // CORE TO REGISTER
   input  logic        busy,
@@ -38,6 +41,28 @@ module reg_bridge (
 
   assign start_request_core = start_request_sync & reg_ready_core;
 
+  // ERROR CLEAR
+  // The request is high for a whole register cycle, several core cycles, and
+  // its rising edge clears the masked flags for one core cycle. The chain has
+  // no reset: it follows the request through a core reset, so no clear is
+  // taken again after one. While the register domain is in reset no clear is
+  // taken.
+  logic clear_sync;
+  logic clear_seen;
+
+  synchronizer u_clear_sync (
+    .clk      (core_clk),
+    .rst_n    (1'b1),
+    .async_in (clear_request),
+    .sync_out (clear_sync)
+  );
+
+  always_ff @(posedge core_clk) begin
+    clear_seen <= clear_sync;
+  end
+
+  assign error_clear = (clear_sync & !clear_seen & reg_ready_core) ? clear_mask : 5'd0;
+
   // STATUS LEVELS
   synchronizer #(.WIDTH(3)) u_status_sync (
     .clk      (reg_clk),
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index c7838ad..94cf780 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -11,7 +11,7 @@ module reg_port
   input  logic                  reg_write,
   input  logic [REG_ADDR_W-1:0] reg_addr,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [31:0]           reg_wdata,   // only bit 0 is writable
+  input  logic [31:0]           reg_wdata,   // bits 4:0 are written
   /* verilator lint_on UNUSEDSIGNAL */
   output logic                  reg_ack,
   output logic [31:0]           reg_rdata,
@@ -23,7 +23,9 @@ module reg_port
   input  logic                  core_ready,
   input  logic [4:0]            errors,
   input  logic [15:0]           fail_mask,
-  output logic                  start_request
+  output logic                  start_request,
+  output logic                  clear_request,
+  output logic [4:0]            clear_mask
 );
 
   localparam logic [REG_ADDR_W-1:0] ADDR_ID = 8'h00;
@@ -31,7 +33,7 @@ module reg_port
   localparam logic [REG_ADDR_W-1:0] ADDR_BIST_STATUS = 8'h02;
   localparam logic [REG_ADDR_W-1:0] ADDR_ERROR = 8'h03;
   localparam logic [15:0] ID_CODE = 16'hC4E0;
-  localparam logic [7:0] VERSION = 8'd1;
+  localparam logic [7:0] VERSION = 8'd2;
 
   // HANDSHAKE
   logic ack;
@@ -86,6 +88,16 @@ module reg_port
     end
   end
 
+  // ERROR CLEAR
+  // The request is one cycle wide, and the mask is the write data of every
+  // cycle. The core takes both within that cycle, while the requester still
+  // holds the data of the acknowledged write, so neither needs an enable or
+  // a reset.
+  always_ff @(posedge clk) begin
+    clear_request <= access & reg_write & (reg_addr == ADDR_ERROR);
+    clear_mask <= reg_wdata[4:0];
+  end
+
   // READ DATA
   // The held done lags its synchronized copy by a cycle, so at the start of
   // a run it can still read 1 beside busy. done and the mask show only
