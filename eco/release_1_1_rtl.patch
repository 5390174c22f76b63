--- a/rtl/brx_register_file.sv
+++ b/rtl/brx_register_file.sv
@@ -127,12 +127,14 @@
 
   assign tap_init = {tap_field[3], tap_field[2], tap_field[1], tap_field[0]};
 
-  // Count on the ungated clock, since events come in any cycle. A clear and an
-  // event in one cycle leave the count at the event's size.
+  // Count on the ungated clock, since events come in any cycle. A clear and
+  // events in one cycle leave the count at the number of events.
   logic [15:0] burst_count;
   logic [15:0] overflow_count;
   logic [15:0] error_count;
   logic [31:0] block_count;
+  logic [16:0] overflow_sum;
+  logic [16:0] error_sum;
   logic        clear_bursts;
   logic        clear_overflows;
   logic        clear_errors;
@@ -143,6 +145,11 @@
   assign clear_errors = write_pending & (access_address == ERRORS_ADDRESS);
   assign clear_blocks = write_pending & (access_address == BLOCKS_ADDRESS);
 
+  // Add OVERFLOWS and ERRORS one bit wider and hold them at 0xFFFF on a
+  // carry, which also stops ERRORS at 0xFFFE plus two errors in one cycle.
+  assign overflow_sum = 17'(clear_overflows ? 16'd0 : overflow_count) + 17'(overflow_event);
+  assign error_sum = 17'(clear_errors ? 16'd0 : error_count) + 17'(error_events);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       burst_count <= '0;
@@ -151,8 +158,8 @@
       block_count <= '0;
     end else begin
       burst_count <= (clear_bursts ? 16'd0 : burst_count) + {15'd0, soft_valid & soft_last};
-      overflow_count <= (clear_overflows ? 16'd0 : overflow_count) + {15'd0, overflow_event};
-      error_count <= (clear_errors ? 16'd0 : error_count) + {14'd0, error_events};
+      overflow_count <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
+      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
       block_count <= (clear_blocks ? 32'd0 : block_count) + {31'd0, soft_valid};
     end
   end
