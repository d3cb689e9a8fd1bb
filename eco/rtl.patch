--- a/rtl/top/efate_corr.sv
+++ b/rtl/top/efate_corr.sv
@@ -25,6 +25,7 @@
   input  logic         axi_rready,
   output logic [31:0]  axi_rdata,
   output logic [1:0]   axi_rresp,
+  output logic         irq,
   output logic         axi_phase,
 
   input  logic         cube_in_valid,
@@ -179,6 +180,7 @@
   register_file register_file (
     .clock               (reg_clk),
     .reset_n             (register_reset_n),
+    .sync_reset_n        (register_sync_reset_n),
     .write_valid         (write_valid),
     .write_address       (write_address),
     .write_data          (write_data),
@@ -197,6 +199,7 @@
     .dwell_finished      (dwell_finished),
     .period_cycles_event (period_cycles_event),
     .period_cycles_value (period_cycles_value),
+    .irq                 (irq),
     .start_request       (start_request),
     .dwell               (dwell),
     .code                (code),
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -1,6 +1,7 @@
 module register_file (
   input  logic                 clock,
   input  logic                 reset_n,
+  input  logic                 sync_reset_n,
 
   input  logic                 write_valid,
   input  logic [9:0]           write_address,
@@ -28,7 +29,8 @@
   output logic [7:0][25:0]     delay_start,
   output logic [7:0][25:0]     delay_rate,
   output logic [7:0][31:0]     phase,
-  output logic [15:0][31:0]    coefficient
+  output logic [15:0][31:0]    coefficient,
+  output logic                 irq
 );
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -89,6 +91,17 @@
   logic [31:0]      status;
   logic [2:0]       read_hypothesis;
 
+  logic             write_irq_status;
+  logic             write_irq_enable;
+  logic [2:0]       irq_status;
+  logic [2:0]       irq_enable;
+  logic [2:0]       irq_event;
+  logic [2:0]       irq_clear;
+  logic [2:0]       errors_cleared;
+  logic             readout_previous;
+  logic             filling_previous;
+  logic             irq_register;
+
   // write decode
   assign write_control = write_address == 10'd1;
   assign write_dwell = write_address == 10'd3;
@@ -101,9 +114,11 @@
   assign write_code = write_address[9:5] == 5'b00010;
   assign write_hypothesis = write_address[9:5] == 5'b00100 && write_address[1:0] != 2'd3;
   assign write_coefficient = write_address[9:4] == 6'b001100;
+  assign write_irq_status = write_address == 10'd10;
+  assign write_irq_enable = write_address == 10'd11;
 
   assign write_setting = write_dwell | write_lfsr | write_code | write_hypothesis | write_coefficient;
-  assign write_hit = (write_address <= 10'd9) | write_code | write_hypothesis | write_coefficient;
+  assign write_hit = (write_address <= 10'd11) | write_code | write_hypothesis | write_coefficient;
 
   assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
 
@@ -252,6 +267,37 @@
     end
   end
 
+  // interrupt: MAP_SENT at the fall of READOUT, ERROR at an error event that
+  // sets or keeps its ERRORS bit, FILL_DONE at the fall of FILLING. An event
+  // in the cycle of a write of 1 to its bit leaves the bit set
+  assign errors_cleared = (write_performed & write_errors & write_strobe[0]) ? write_data[2:0] : 3'd0;
+  assign irq_event[0] = readout_previous & ~core_status[2];
+  assign irq_event[1] = |({no_buffer_event, long_event, short_event} & ~errors_cleared);
+  assign irq_event[2] = filling_previous & ~filling;
+  assign irq_clear = (write_performed & write_irq_status & write_strobe[0]) ? write_data[2:0] : 3'd0;
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      readout_previous <= 1'b0;
+      filling_previous <= 1'b0;
+      irq_status <= '0;
+      irq_enable <= '0;
+      irq_register <= 1'b0;
+    end else begin
+      readout_previous <= core_status[2];
+      filling_previous <= filling;
+      irq_status <= (irq_status & ~irq_clear) | irq_event;
+      if (write_performed & write_irq_enable & write_strobe[0]) begin
+        irq_enable <= write_data[2:0];
+      end
+      irq_register <= |(irq_status & irq_enable);
+    end
+  end
+
+  // the register domain's reset, asserted at once, holds irq low while
+  // reg_clk is stopped, as it holds the handshake outputs
+  assign irq = irq_register & sync_reset_n;
+
   function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [1:0] increment);
     logic [16:0] sum;
     sum = {1'b0, value} + {15'd0, increment};
@@ -288,6 +334,8 @@
         10'd7: read_word = {16'd0, discarded};
         10'd8: read_word = {29'd0, errors};
         10'd9: read_word = {16'd0, period_cycles};
+        10'd10: read_word = {29'd0, irq_status};
+        10'd11: read_word = {29'd0, irq_enable};
         default: read_hit = 1'b0;
       endcase
     end
