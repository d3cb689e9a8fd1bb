--- a/tb/efate_corr_tb.sv
+++ b/tb/efate_corr_tb.sv
@@ -24,6 +24,8 @@
   localparam logic [11:0] DISCARDED_ADDR = 12'h01C;
   localparam logic [11:0] ERRORS_ADDR = 12'h020;
   localparam logic [11:0] PERIOD_CYCLES_ADDR = 12'h024;
+  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h028;
+  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h02C;
   localparam logic [11:0] CODE_ADDR = 12'h100;
   localparam logic [11:0] HYPOTHESIS_ADDR = 12'h200;
   localparam logic [11:0] COEF_ADDR = 12'h300;
@@ -42,6 +44,11 @@
   localparam logic [31:0] LONG = 32'h2;
   localparam logic [31:0] NO_BUFFER = 32'h4;
 
+  localparam logic [31:0] MAP_SENT = 32'h1;
+  localparam logic [31:0] ERROR = 32'h2;
+  localparam logic [31:0] FILL_DONE = 32'h4;
+  localparam logic [31:0] EVENTS = 32'h7;
+
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
@@ -52,6 +59,7 @@
   localparam int COUNTER = 3;
   localparam int CLEAR_ON_ONE = 4;
   localparam int COMMAND = 5;
+  localparam int UNLOCKED = 6;
 
   localparam int SETTINGS = 74;
 
@@ -91,6 +99,7 @@
   logic [31:0]  axi_rdata;
   logic [1:0]   axi_rresp;
   logic         axi_phase;
+  logic         irq;
   logic         cube_in_valid;
   logic [575:0] cube_in_data;
   logic         cube_out_valid;
@@ -130,6 +139,7 @@
     .axi_rdata      (axi_rdata),
     .axi_rresp      (axi_rresp),
     .axi_phase      (axi_phase),
+    .irq            (irq),
     .cube_in_valid  (cube_in_valid),
     .cube_in_data   (cube_in_data),
     .cube_out_valid (cube_out_valid),
@@ -277,6 +287,8 @@
                      when, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
     if (res_valid)
       fail($sformatf("res_valid high %s", when));
+    if (irq !== 1'b0)
+      fail($sformatf("irq %b %s", irq, when));
   endfunction
 
   // reset and phase monitor
@@ -315,6 +327,73 @@
       fail("cube_out_valid rose while bus_rst_n is low");
   end
 
+  // interrupt output
+  localparam int IRQ_LOG = 256;
+
+  logic        irq_watched = 1'b0;
+  logic        irq_enable_pushed = 1'b0;
+  logic        irq_sample = 1'b0;
+  logic        irq_moved = 1'b0;
+  realtime     core_edge_time = 0.0;
+  realtime     irq_change_time = -1.0;
+  realtime     reset_fall_time = -1.0;
+  int unsigned reg_edge_cycle = 0;
+  int          irq_changes = 0;
+  int          irq_checked = 0;
+  int unsigned irq_change_cycle [IRQ_LOG];
+  logic        irq_change_value [IRQ_LOG];
+
+  always @(posedge core_clk)
+    core_edge_time = $realtime;
+
+  always @(negedge rst_n) begin
+    reset_fall_time = $realtime;
+    irq_enable_pushed = 1'b0;
+  end
+
+  // irq moves once in a time step, at a reg_clk edge or as rst_n falls
+  always @(irq) begin
+    if (irq_watched) begin
+      if ($realtime == irq_change_time)
+        fail($sformatf("irq glitched at %0.3f ns", $realtime));
+      irq_change_time = $realtime;
+      if ($isunknown(irq))
+        fail($sformatf("irq unknown at %0.3f ns", $realtime));
+      else if (!rst_n) begin
+        if (irq || $realtime != reset_fall_time)
+          fail($sformatf("irq went to %0b at %0.3f ns with rst_n low since %0.3f ns", irq, $realtime, reset_fall_time));
+      end else if ($realtime != core_edge_time)
+        fail($sformatf("irq changed at %0.3f ns, between core_clk edges", $realtime));
+      else
+        irq_moved = 1'b1;
+    end
+  end
+
+  // sampled at every drive point; each change is logged with the cycle of
+  // the edge just passed
+  initial begin
+    wait (bench_on);
+    irq_sample = irq;
+    forever begin
+      tick();
+      if (axi_phase === 1'b1)
+        reg_edge_cycle = cycle;
+      if (irq_moved && axi_phase !== 1'b1)
+        fail("irq changed at a core_clk edge that is no reg_clk edge");
+      irq_moved = 1'b0;
+      if (register_domain_in_reset() && irq !== 1'b0)
+        fail($sformatf("irq %b in register-domain reset, %0d edges after release", irq, core_since_reset));
+      if (irq === 1'b1 && !irq_enable_pushed)
+        fail("irq high with no IRQ_ENABLE bit written since the reset");
+      if (irq !== irq_sample) begin
+        irq_change_cycle[irq_changes % IRQ_LOG] = cycle;
+        irq_change_value[irq_changes % IRQ_LOG] = irq;
+        irq_changes++;
+        irq_sample = irq;
+      end
+    end
+  end
+
   // register map
   function automatic int reg_kind(input logic [11:0] address);
     logic [11:0] word;
@@ -327,8 +406,10 @@
       return SETTING;
     if (word == DROPPED_ADDR || word == SKIPPED_ADDR || word == DISCARDED_ADDR || word == PERIOD_CYCLES_ADDR)
       return COUNTER;
-    if (word == ERRORS_ADDR)
+    if (word == ERRORS_ADDR || word == IRQ_STATUS_ADDR)
       return CLEAR_ON_ONE;
+    if (word == IRQ_ENABLE_ADDR)
+      return UNLOCKED;
     if (word >= 12'h100 && word < 12'h180)
       return SETTING;
     if (word >= 12'h200 && word < 12'h280 && word[3:2] != 2'b11)
@@ -346,6 +427,7 @@
       COMMAND: return 32'h0;
       COUNTER: return 32'h0000_FFFF;
       CLEAR_ON_ONE: return 32'h0000_0007;
+      UNLOCKED: return 32'h0000_0007;
       default: begin
         if (word == STATUS_ADDR)
           return 32'h0000_001F;
@@ -385,7 +467,7 @@
 
   function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
     logic [31:0] bytes;
-    if (reg_kind(address) != SETTING)
+    if (reg_kind(address) != SETTING && reg_kind(address) != UNLOCKED)
       return;
     bytes = strobe_mask(strobe) & reg_mask(address);
     shadow[address[11:2]] = (shadow[address[11:2]] & ~bytes) | (data & bytes);
@@ -415,6 +497,7 @@
   logic [1:0]  rd_resp [AXI_SLOTS];
   logic        rd_lost [AXI_SLOTS];
   int unsigned rd_ar_cycle [AXI_SLOTS];
+  int unsigned rd_r_cycle [AXI_SLOTS];
   int          rd_issued;
   int          ar_next;
   int          r_next;
@@ -475,6 +558,7 @@
         slot = r_next % AXI_SLOTS;
         rd_data[slot] = axi_rdata;
         rd_resp[slot] = axi_rresp;
+        rd_r_cycle[slot] = cycle;
         r_next++;
       end
     end
@@ -591,6 +675,8 @@
     wr_w_delay[slot] = w_delay;
     wr_lost[slot] = 1'b0;
     wr_issued++;
+    if ({address[11:2], 2'b00} == IRQ_ENABLE_ADDR && strobe[0] && data[2:0] != 3'b000)
+      irq_enable_pushed = 1'b1;
   endtask
 
   task automatic axi_push_read(input logic [11:0] address, input int delay, output int id);
@@ -1211,6 +1297,10 @@
     #0.1;
     rst_n = 1'b0;
     bus_rst_n = 1'b0;
+    #(CHECK_DELAY);
+    if (irq !== 1'b0)
+      fail($sformatf("irq %b just after the power-up reset asserted", irq));
+    irq_watched = 1'b1;
     ticks(2);
     bench_on = 1'b1;
     ticks(4);
@@ -1334,7 +1424,7 @@
       pick = $urandom_range(5, 0);
       case (pick)
         0: batch_write(CONTROL_ADDR, 32'h0, 4'hF, $urandom_range(2, 0), $urandom_range(2, 0), OKAY);
-        1: batch_write(12'h028 + 12'(4 * $urandom_range(50, 0)), $urandom, 4'hF, $urandom_range(2, 0),
+        1: batch_write(12'h030 + 12'(4 * $urandom_range(48, 0)), $urandom, 4'hF, $urandom_range(2, 0),
                        $urandom_range(2, 0), DECERR);
         2: batch_write(ERRORS_ADDR, 32'h0, 4'hF, 0, $urandom_range(3, 0), OKAY);
         3: batch_read(12'h20C + 12'(16 * $urandom_range(7, 0)), $urandom_range(2, 0), 32'h0, DECERR);
@@ -1565,7 +1655,7 @@
       do address = {10'($urandom), 2'b00}; while (reg_kind(address) != HOLE);
       batch_write(address, $urandom, 4'($urandom), 0, 0, DECERR);
     end
-    batch_write(12'h028, $urandom, 4'hF, 0, 0, DECERR);
+    batch_write(12'h030, $urandom, 4'hF, 0, 0, DECERR);
     batch_write(12'h0FC, $urandom, 4'hF, 0, 0, DECERR);
     batch_write(12'h180, $urandom, 4'hF, 0, 0, DECERR);
     batch_write(12'h280, $urandom, 4'hF, 0, 0, DECERR);
@@ -2061,6 +2151,693 @@
     expect_read(PERIOD_CYCLES_ADDR, 32'h0, OKAY, {"PERIOD_CYCLES ", what});
   endtask
 
+  // interrupt: every change of irq in this run is matched against the
+  // expected ones, given in reg_clk edges from a reference edge; a change
+  // after edge R + n is logged at cycle R + 2n
+  logic irq_level = 1'b0;
+
+  function automatic string edge_after(input int unsigned seen, input int unsigned reference);
+    int offset;
+    offset = (int'(seen) - int'(reference)) / 2;
+    return offset == 0 ? "R" : $sformatf("R%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  task automatic expect_irq(input string what, input int unsigned reference, input int count,
+                            input int first_edge = 1, input logic first_value = 1'b1,
+                            input int second_edge = 0, input logic second_value = 1'b0);
+    int          edge_number;
+    logic        value;
+    int unsigned seen;
+    if (irq_changes - irq_checked > IRQ_LOG) begin
+      fail($sformatf("%s: %0d irq changes, more than the log holds", what, irq_changes - irq_checked));
+    end else if (irq_changes - irq_checked != count) begin
+      fail($sformatf("%s: irq changed %0d times, expected %0d", what, irq_changes - irq_checked, count));
+      for (int i = irq_checked; i < irq_changes; i++) begin
+        seen = irq_change_cycle[i % IRQ_LOG];
+        $display("  irq %s after edge %s", irq_change_value[i % IRQ_LOG] ? "rose" : "fell", edge_after(seen, reference));
+      end
+    end else begin
+      for (int i = 0; i < count; i++) begin
+        edge_number = i == 0 ? first_edge : second_edge;
+        value = i == 0 ? first_value : second_value;
+        seen = irq_change_cycle[(irq_checked + i) % IRQ_LOG];
+        if (irq_change_value[(irq_checked + i) % IRQ_LOG] !== value)
+          fail($sformatf("%s: irq went to %0b, expected %0b", what, !value, value));
+        else if (seen != reference + 2 * edge_number)
+          fail($sformatf("%s: irq %s after edge %s, expected after edge %s", what, value ? "rose" : "fell",
+                         edge_after(seen, reference), edge_after(reference + 2 * edge_number, reference)));
+      end
+    end
+    if (count > 0)
+      irq_level = count == 1 ? first_value : second_value;
+    if (irq !== irq_level)
+      fail($sformatf("%s: irq %b, expected %b", what, irq, irq_level));
+    irq_checked = irq_changes;
+  endtask
+
+  // a fall at the assertion of rst_n shows at the next drive point
+  task automatic expect_irq_reset_fall(input string what);
+    if (irq_changes - irq_checked != 1 || irq_change_value[irq_checked % IRQ_LOG] !== 1'b0)
+      fail($sformatf("%s: %0d irq changes, expected one fall", what, irq_changes - irq_checked));
+    irq_level = 1'b0;
+    irq_checked = irq_changes;
+  endtask
+
+  // one read in every register cycle until the masked bits read as
+  // new_value, once they have read as old_value. The read before the change
+  // must have been captured one register cycle earlier, so that found is the
+  // first edge at which a read sees the new value
+  task automatic poll_change(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] old_value,
+                             input logic [31:0] new_value, input int max_cycles, input string what,
+                             output int unsigned found, output logic [31:0] found_data);
+    int          id;
+    int          next_read;
+    int          slot;
+    int unsigned start;
+    int unsigned previous;
+    logic        armed;
+    logic        matched;
+    start = cycle;
+    next_read = rd_issued;
+    armed = 1'b0;
+    matched = 1'b0;
+    previous = 0;
+    found = 0;
+    found_data = 32'h0;
+    while (!matched && cycle - start < max_cycles) begin
+      while (rd_issued - r_next < 3)
+        axi_push_read(address, 0, id);
+      tick();
+      while (!matched && next_read < r_next) begin
+        slot = next_read % AXI_SLOTS;
+        if (rd_lost[slot] || rd_resp[slot] !== OKAY)
+          fail($sformatf("%s: read of 0x%03h got %s", what, address, resp_name(rd_resp[slot])));
+        if (armed && (rd_data[slot] & mask) == new_value) begin
+          matched = 1'b1;
+          found = rd_r_cycle[slot];
+          found_data = rd_data[slot];
+          if (found != previous + 2)
+            fail($sformatf("%s: reads of 0x%03h captured %0d core cycles apart at the change", what, address,
+                           found - previous));
+        end
+        if ((rd_data[slot] & mask) == old_value)
+          armed = 1'b1;
+        previous = rd_r_cycle[slot];
+        next_read++;
+      end
+    end
+    if (!matched)
+      fail($sformatf("%s: 0x%03h did not change within %0d cycles", what, address, max_cycles));
+    while (r_next < rd_issued)
+      tick();
+  endtask
+
+  // a write of zero delays is performed write_latency cycles after the
+  // drive point at which its address and data are presented
+  int write_latency;
+
+  task automatic write_edge(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                            input string what, output int unsigned performed);
+    int         id;
+    logic [1:0] resp;
+    logic       lost;
+    axi_push_write(address, data, strobe, 0, 0, id);
+    axi_wait_write(id, resp, lost);
+    if (lost || resp !== OKAY)
+      fail($sformatf("%s: write 0x%08h to 0x%03h got %s", what, data, address, resp_name(resp)));
+    performed = wr_b_cycle[id % AXI_SLOTS];
+  endtask
+
+  // pushed between drive points, so that the next register cycle presents it
+  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                          input int unsigned target, input string what);
+    int unsigned performed;
+    if (aw_next != wr_issued || w_next != wr_issued || b_next != wr_issued)
+      fail($sformatf("%s: writes outstanding before an aimed write", what));
+    while (axi_phase !== 1'b1 || cycle + 2 + write_latency < target)
+      tick();
+    if (cycle + 2 + write_latency != target)
+      fail($sformatf("%s: cycle %0d cannot be aimed at from cycle %0d", what, target, cycle));
+    #0.2;
+    write_edge(address, data, strobe, what, performed);
+    if (performed != target)
+      fail($sformatf("%s: write performed %0d core cycles from the aimed edge", what, int'(performed - target)));
+  endtask
+
+  task automatic measure_write_latency();
+    int          id;
+    logic [1:0]  resp;
+    logic        lost;
+    int unsigned presented;
+    for (int i = 0; i < 2; i++) begin
+      reg_tick();
+      presented = cycle + 2;
+      #0.2;
+      axi_push_write(IRQ_STATUS_ADDR, 32'h0, 4'hF, 0, 0, id);
+      axi_wait_write(id, resp, lost);
+      if (lost || resp !== OKAY || wr_aw_cycle[id % AXI_SLOTS] != presented)
+        fail($sformatf("write pushed after a register edge not taken in the next register cycle (%s)", resp_name(resp)));
+      if (i == 0)
+        write_latency = wr_b_cycle[id % AXI_SLOTS] - presented;
+      else if (wr_b_cycle[id % AXI_SLOTS] - presented != write_latency)
+        fail("write latency changed between two idle writes");
+    end
+    $display("interrupt: a write is performed %0d core cycles after it is presented", write_latency);
+  endtask
+
+  // drive points whose cycle has the parity of the reg_clk edges have phase 0
+  function automatic int cycle_phase(input int unsigned at);
+    return int'((at - reg_edge_cycle) % 2);
+  endfunction
+
+  function automatic int unsigned phase_cycle(input int unsigned from, input int phase);
+    return cycle_phase(from) == phase ? from : from + 1;
+  endfunction
+
+  task automatic chip_at(input int unsigned at, input logic first);
+    while (cycle < at)
+      tick();
+    if (cycle != at)
+      fail($sformatf("chip for cycle %0d sent at %0d", at, cycle));
+    chip_valid = 1'b1;
+    chip_first = first;
+    chip_data = 16'($urandom);
+    tick();
+    idle_chip();
+  endtask
+
+  // an extra chip of an accepted period and the next marker in the cycle after
+  task automatic long_then_marker(input int unsigned at);
+    chip_at(at, 1'b0);
+    chip_at(at + 1, 1'b1);
+  endtask
+
+  // error events: a marker (SHORT, NO_BUFFER) or an extra chip (LONG)
+  localparam int SHORT_EVENT = 0;
+  localparam int LONG_EVENT = 1;
+  localparam int NO_BUFFER_EVENT = 2;
+
+  int unsigned event_latency [3][2];
+  logic        event_measured [3][2];
+
+  function automatic logic [31:0] event_flag(input int kind);
+    return kind == SHORT_EVENT ? SHORT : kind == LONG_EVENT ? LONG : NO_BUFFER;
+  endfunction
+
+  function automatic string event_name(input int kind);
+    return kind == SHORT_EVENT ? "SHORT" : kind == LONG_EVENT ? "LONG" : "NO_BUFFER";
+  endfunction
+
+  // the edge E at which an event from a chip at a given drive point sets
+  // its ERRORS bit, from the latency measured at that phase
+  function automatic int unsigned event_edge(input int kind, input int unsigned at);
+    if (!event_measured[kind][cycle_phase(at)])
+      fail($sformatf("no %s latency measured at phase %0d", event_name(kind), cycle_phase(at)));
+    return at + event_latency[kind][cycle_phase(at)];
+  endfunction
+
+  function automatic string edge_text(input int step);
+    return step == 0 ? "E" : $sformatf("E%s%0d", step < 0 ? "-" : "+", step < 0 ? -step : step);
+  endfunction
+
+  task automatic expect_irq_regs(input logic [31:0] status, input logic [31:0] enable, input string what);
+    expect_read(IRQ_STATUS_ADDR, status, OKAY, {what, ", IRQ_STATUS"});
+    expect_read(IRQ_ENABLE_ADDR, enable, OKAY, {what, ", IRQ_ENABLE"});
+  endtask
+
+  // a write to IRQ_STATUS or IRQ_ENABLE and the irq change it must make
+  task automatic irq_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                           input int change, input string what);
+    int unsigned performed;
+    write_edge(address, data, strobe, what, performed);
+    if (address == IRQ_ENABLE_ADDR)
+      shadow_write(address, data, strobe);
+    ticks(8);
+    if (change == 0)
+      expect_irq(what, performed, 0);
+    else
+      expect_irq(what, performed, 1, 1, change > 0);
+  endtask
+
+  // an error event measured by polling ERRORS: the first read that sees the
+  // bit is captured at E + 1, where irq rises if the bit is enabled
+  task automatic measure_error(input int kind, input int phase, input logic [31:0] enable, input string what);
+    int unsigned at;
+    int unsigned seen;
+    logic [31:0] data;
+    irq_write(IRQ_ENABLE_ADDR, enable, 4'hF, 0, {what, ", enable"});
+    at = phase_cycle(cycle + 30, phase);
+    fork
+      poll_change(ERRORS_ADDR, EVENTS, 32'h0, event_flag(kind), 600, what, seen, data);
+      if (kind == LONG_EVENT)
+        chip_at(at, 1'b0);
+      else
+        chip_at(at, 1'b1);
+    join
+    event_latency[kind][phase] = seen - 2 - at;
+    event_measured[kind][phase] = 1'b1;
+    ticks(8);
+    expect_irq_regs(ERROR, enable, what);
+    if ((enable & ERROR) != 0)
+      expect_irq(what, seen - 2, 1, 1, 1'b1);
+    else
+      expect_irq(what, seen - 2, 0);
+    $display("interrupt: %s at phase %0d sets ERRORS %0d core cycles after its chip", what, phase,
+             event_latency[kind][phase]);
+  endtask
+
+  task automatic clear_errors(input string what);
+    expect_write(ERRORS_ADDR, EVENTS, 4'hF, OKAY, what);
+    expect_read(ERRORS_ADDR, 32'h0, OKAY, what);
+  endtask
+
+  // an LFSR fill: FILL_DONE is set at E, the first edge at which a read of
+  // STATUS sees FILLING clear
+  int unsigned fill_latency;
+
+  task automatic fill_event(input logic [31:0] status, input logic [31:0] enable, input string what);
+    int unsigned seen;
+    logic [31:0] data;
+    int unsigned started;
+    irq_write(IRQ_ENABLE_ADDR, enable, 4'hF, 0, {what, ", enable"});
+    expect_write(LFSR_ADDR, {16'hB400, 16'($urandom_range(16'hFFFF, 1))}, 4'hF, OKAY, what);
+    fork
+      poll_change(STATUS_ADDR, FILLING, FILLING, 32'h0, 2600, what, seen, data);
+      begin
+        ticks(8);
+        write_edge(CONTROL_ADDR, FILL, 4'hF, {what, ", FILL"}, started);
+        expect_write(IRQ_ENABLE_ADDR, enable, 4'hF, OKAY, {what, ", IRQ_ENABLE during the fill"});
+        expect_write(IRQ_STATUS_ADDR, 32'h0, 4'hF, OKAY, {what, ", IRQ_STATUS during the fill"});
+      end
+    join
+    fill_latency = seen - started;
+    $display("interrupt: %s, FILL_DONE set %0d core cycles after the FILL write", what, fill_latency);
+    ticks(8);
+    expect_irq_regs(status, enable, what);
+    if ((enable & FILL_DONE) != 0)
+      expect_irq(what, seen, 1, 1, 1'b1);
+    else
+      expect_irq(what, seen, 0);
+  endtask
+
+  // MAP_SENT is set at E, the first edge at which a read of STATUS sees
+  // READOUT clear
+  task automatic map_event(input logic [31:0] status, input logic [31:0] enable, input string what);
+    int unsigned seen;
+    logic [31:0] data;
+    wait_results(MAP_WORDS / 2, 20000, what);
+    expect_read(IRQ_STATUS_ADDR, status & ~MAP_SENT, OKAY, {what, ", IRQ_STATUS during the readout"});
+    wait_results(MAP_WORDS - 40, 12000, what);
+    poll_change(STATUS_ADDR, READOUT, READOUT, 32'h0, 4000, what, seen, data);
+    if (res_count != MAP_WORDS || seen <= res_map_end_cycle[0])
+      fail($sformatf("%s: READOUT clear before the last word was taken", what));
+    ticks(8);
+    expect_irq_regs(status, enable, what);
+    if ((enable & MAP_SENT) != 0)
+      expect_irq(what, seen, 1, 1, 1'b1);
+    else
+      expect_irq(what, seen, 0);
+  endtask
+
+  // the first register cycle after the release takes a write and a read
+  task automatic check_first_irq_access(input logic [11:0] write_address, input logic [31:0] value,
+                                        input logic [11:0] read_address, input string what);
+    int          write_id;
+    int          read_id;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    logic        lost;
+    int unsigned first;
+    axi_push_write(write_address, value, 4'hF, 0, 0, write_id);
+    axi_push_read(read_address, 0, read_id);
+    do tick(); while (core_since_reset < 5);
+    if (core_since_reset != 5 || !rst_n)
+      fail($sformatf("%s: lost track of the reset release", what));
+    if (irq !== 1'b0)
+      fail($sformatf("%s: irq %b in the first register cycle", what, irq));
+    first = cycle;
+    axi_wait_write(write_id, resp, lost);
+    if (lost || resp !== OKAY || wr_aw_cycle[write_id % AXI_SLOTS] != first || wr_w_cycle[write_id % AXI_SLOTS] != first)
+      fail($sformatf("%s: write to 0x%03h got %s, taken %0d cycles after the first register cycle", what,
+                     write_address, resp_name(resp), wr_aw_cycle[write_id % AXI_SLOTS] - first));
+    shadow_write(write_address, value, 4'hF);
+    axi_wait_read(read_id, data, resp, lost);
+    if (lost || resp !== OKAY || data !== 32'h0 || rd_ar_cycle[read_id % AXI_SLOTS] != first)
+      fail($sformatf("%s: read of 0x%03h got 0x%08h %s, taken %0d cycles after the first register cycle", what,
+                     read_address, data, resp_name(resp), rd_ar_cycle[read_id % AXI_SLOTS] - first));
+  endtask
+
+  // rst_n with core_clk, and so reg_clk, held: irq falls with rst_n
+  task automatic irq_reset_clock_held(input string what);
+    if (irq !== 1'b1)
+      fail($sformatf("%s: irq not high before the reset", what));
+    core_clock_held = 1'b1;
+    @(negedge core_clk);
+    #(core_period);
+    rst_n = 1'b0;
+    res_limit = res_count;
+    axi_flush();
+    shadow_reset();
+    #(CHECK_DELAY);
+    if (irq_change_time != reset_fall_time)
+      fail($sformatf("%s: irq last changed at %0.3f ns, rst_n fell at %0.3f ns", what, irq_change_time, reset_fall_time));
+    check_core_outputs_quiet({"just after rst_n fell, ", what});
+    #(2 * core_period);
+    check_core_outputs_quiet({"in a reset, ", what});
+    core_clock_held = 1'b0;
+    ticks(2);
+    #(CHECK_DELAY);
+    rst_n = 1'b1;
+  endtask
+
+  // register access, byte strobes and read timing, with no event yet
+  task automatic interrupt_registers();
+    int unsigned performed;
+    int unsigned seen;
+    logic [31:0] data;
+    expect_irq_regs(32'h0, 32'h0, "after power-up");
+    irq_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, 4'hF, 0, "IRQ_ENABLE all ones");
+    expect_read(IRQ_ENABLE_ADDR, EVENTS, OKAY, "IRQ_ENABLE unused bits");
+    irq_write(IRQ_ENABLE_ADDR, 32'h0, 4'hE, 0, "IRQ_ENABLE without byte 0");
+    expect_read(IRQ_ENABLE_ADDR, EVENTS, OKAY, "IRQ_ENABLE without byte 0");
+    irq_write(IRQ_ENABLE_ADDR, 32'hFFFF_FF02, 4'h1, 0, "IRQ_ENABLE byte 0");
+    expect_read(IRQ_ENABLE_ADDR, ERROR, OKAY, "IRQ_ENABLE byte 0");
+    irq_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, 0, "IRQ_STATUS ones with no bit set");
+    expect_irq_regs(32'h0, ERROR, "IRQ_STATUS ones with no bit set");
+    measure_write_latency();
+
+    // a read in the cycle of a write returns the value from before it
+    fork
+      poll_change(IRQ_ENABLE_ADDR, EVENTS, ERROR, MAP_SENT | FILL_DONE, 400, "IRQ_ENABLE read against a write",
+                  seen, data);
+      begin
+        ticks(12);
+        write_edge(IRQ_ENABLE_ADDR, MAP_SENT | FILL_DONE, 4'hF, "IRQ_ENABLE read against a write", performed);
+      end
+    join
+    if (seen != performed + 2)
+      fail($sformatf("first read of the new IRQ_ENABLE captured %0d core cycles after the write", int'(seen - performed)));
+    irq_write(IRQ_ENABLE_ADDR, 32'h0, 4'hF, 0, "IRQ_ENABLE cleared");
+    expect_irq("no event after power-up", cycle, 0);
+  endtask
+
+  task automatic test_interrupt();
+    int unsigned at;
+    int unsigned edge_e;
+    int unsigned performed;
+    int unsigned seen;
+    logic [31:0] data;
+    int          meet;
+
+    interrupt_registers();
+
+    // FILL_DONE, enabled; W1C writes that leave it set, then the clear
+    fill_event(FILL_DONE, FILL_DONE, "FILL_DONE enabled");
+    irq_write(IRQ_STATUS_ADDR, 32'h0, 4'hF, 0, "IRQ_STATUS write of 0");
+    irq_write(IRQ_STATUS_ADDR, FILL_DONE, 4'hE, 0, "IRQ_STATUS write without byte 0");
+    irq_write(IRQ_STATUS_ADDR, 32'hFFFF_FF00 | MAP_SENT | ERROR, 4'hF, 0, "IRQ_STATUS write of other bits");
+    expect_read(IRQ_STATUS_ADDR, FILL_DONE, OKAY, "IRQ_STATUS after writes that clear nothing");
+    irq_write(IRQ_STATUS_ADDR, 32'hFFFF_FF00 | FILL_DONE, 4'h1, -1, "FILL_DONE clear");
+    ticks(200);
+    expect_irq_regs(32'h0, FILL_DONE, "after the FILL_DONE clear");
+
+    // SHORT from a marker in a dwell of 64 periods
+    reset_core(2);
+    expect_write(DWELL_ADDR, 32'd63, 4'hF, OKAY, "DWELL");
+    expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START");
+    send_period(1, 0);
+    ticks(8);
+    measure_error(SHORT_EVENT, 0, ERROR, "SHORT enabled");
+    irq_write(IRQ_STATUS_ADDR, ERROR, 4'hF, -1, "ERROR clear with SHORT kept in ERRORS");
+    ticks(60);
+    expect_irq_regs(32'h0, ERROR, "after the ERROR clear");
+    expect_read(ERRORS_ADDR, SHORT, OKAY, "ERRORS after the ERROR clear");
+    clear_errors("ERRORS clear");
+    measure_error(SHORT_EVENT, 1, MAP_SENT | FILL_DONE, "SHORT masked");
+    irq_write(IRQ_ENABLE_ADDR, EVENTS, 4'hF, 1, "IRQ_ENABLE with ERROR set");
+    irq_write(IRQ_ENABLE_ADDR, MAP_SENT | FILL_DONE, 4'hF, -1, "IRQ_ENABLE of ERROR cleared");
+    irq_write(IRQ_STATUS_ADDR, ERROR, 4'h1, 0, "ERROR clear while masked");
+
+    // an event that keeps its ERRORS bit set
+    irq_write(IRQ_ENABLE_ADDR, ERROR, 4'hF, 0, "IRQ_ENABLE");
+    at = phase_cycle(cycle + 30, 0);
+    edge_e = event_edge(SHORT_EVENT, at);
+    chip_at(at, 1'b1);
+    ticks(12);
+    expect_irq("SHORT kept set", edge_e, 1, 1, 1'b1);
+    expect_irq_regs(ERROR, ERROR, "SHORT kept set");
+    expect_read(ERRORS_ADDR, SHORT, OKAY, "SHORT kept set");
+
+    // IRQ_STATUS clear at E - 1, E and E + 1, irq high before each
+    for (int offset = 0; offset < 3; offset++) begin
+      int step;
+      step = offset == 0 ? 0 : offset == 1 ? -1 : 1;
+      at = phase_cycle(cycle + 40, $urandom_range(1, 0));
+      edge_e = event_edge(SHORT_EVENT, at);
+      fork
+        chip_at(at, 1'b1);
+        write_at(IRQ_STATUS_ADDR, ERROR, 4'hF, edge_e + 2 * step, {"ERROR clear at ", edge_text(step)});
+      join
+      ticks(12);
+      if (step == 0) begin
+        expect_irq("ERROR clear at E", edge_e, 0);
+        expect_irq_regs(ERROR, ERROR, "ERROR clear at E");
+      end else if (step < 0) begin
+        expect_irq("ERROR clear at E-1", edge_e, 2, 0, 1'b0, 1, 1'b1);
+        expect_irq_regs(ERROR, ERROR, "ERROR clear at E-1");
+      end else begin
+        expect_irq("ERROR clear at E+1", edge_e, 1, 2, 1'b0);
+        expect_irq_regs(32'h0, ERROR, "ERROR clear at E+1");
+      end
+    end
+
+    // ERRORS clear at E, with the bit set and with it clear before, then
+    // at E - 1 and E + 1
+    for (int trial = 0; trial < 4; trial++) begin
+      int    step;
+      string what;
+      step = trial < 2 ? 0 : trial == 2 ? -1 : 1;
+      what = {"SHORT clear at ", edge_text(step), trial == 0 ? " with SHORT set" : ""};
+      at = phase_cycle(cycle + 40, $urandom_range(1, 0));
+      edge_e = event_edge(SHORT_EVENT, at);
+      fork
+        chip_at(at, 1'b1);
+        write_at(ERRORS_ADDR, SHORT, 4'hF, edge_e + 2 * step, what);
+      join
+      ticks(12);
+      if (step == 0) begin
+        expect_irq(what, edge_e, 0);
+        expect_irq_regs(32'h0, ERROR, what);
+        expect_read(ERRORS_ADDR, 32'h0, OKAY, what);
+      end else begin
+        expect_irq(what, edge_e, 1, 1, 1'b1);
+        expect_irq_regs(ERROR, ERROR, what);
+        expect_read(ERRORS_ADDR, step < 0 ? SHORT : 32'h0, OKAY, what);
+        irq_write(IRQ_STATUS_ADDR, ERROR, 4'hF, -1, {what, ", ERROR clear"});
+      end
+    end
+
+    // IRQ_ENABLE written at E and at E + 1, to 1 and to 0
+    for (int trial = 0; trial < 4; trial++) begin
+      logic [31:0] old_enable;
+      logic [31:0] new_enable;
+      int          step;
+      string       what;
+      step = trial < 2 ? 0 : 1;
+      old_enable = trial % 2 == 0 ? MAP_SENT | FILL_DONE : EVENTS;
+      new_enable = trial % 2 == 0 ? EVENTS : MAP_SENT | FILL_DONE;
+      what = {"IRQ_ENABLE ", (new_enable & ERROR) != 0 ? "setting" : "clearing", " ERROR at ", edge_text(step)};
+      irq_write(IRQ_ENABLE_ADDR, old_enable, 4'hF, 0, {what, ", enable before"});
+      at = phase_cycle(cycle + 40, $urandom_range(1, 0));
+      edge_e = event_edge(SHORT_EVENT, at);
+      fork
+        chip_at(at, 1'b1);
+        write_at(IRQ_ENABLE_ADDR, new_enable, 4'hF, edge_e + 2 * step, what);
+      join
+      shadow_write(IRQ_ENABLE_ADDR, new_enable, 4'hF);
+      ticks(12);
+      if (trial == 0)
+        expect_irq(what, edge_e, 1, 1, 1'b1);
+      else if (trial == 1)
+        expect_irq(what, edge_e, 0);
+      else if (trial == 2)
+        expect_irq(what, edge_e, 1, 2, 1'b1);
+      else
+        expect_irq(what, edge_e, 2, 1, 1'b1, 2, 1'b0);
+      expect_irq_regs(ERROR, new_enable, what);
+      if (trial < 3)
+        irq_write(IRQ_STATUS_ADDR, ERROR, 4'hF, (new_enable & ERROR) != 0 ? -1 : 0, {what, ", ERROR clear"});
+    end
+
+    // rst_n with irq high and reg_clk stopped; the first register cycle
+    irq_write(IRQ_ENABLE_ADDR, ERROR, 4'hF, 1, "ERROR enabled before a reset");
+    irq_reset_clock_held("rst_n with irq high and core_clk held");
+    check_first_irq_access(IRQ_ENABLE_ADDR, EVENTS, IRQ_STATUS_ADDR, "first register cycle after a reset with irq high");
+    do tick(); while (core_since_reset < 6);
+    ticks(100);
+    expect_irq_reset_fall("rst_n with irq high and core_clk held");
+    expect_irq("after a reset with irq high", cycle, 0);
+    expect_irq_regs(32'h0, EVENTS, "after a reset with irq high");
+
+    // LONG and NO_BUFFER in a dwell whose two buffers fill up
+    expect_write(DWELL_ADDR, 32'd63, 4'hF, OKAY, "DWELL");
+    expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START");
+    send_period(1024, 0);
+    measure_error(LONG_EVENT, 0, ERROR, "LONG enabled");
+    irq_write(IRQ_STATUS_ADDR, ERROR, 4'hF, -1, "ERROR clear after LONG");
+    clear_errors("ERRORS clear after LONG");
+    send_period(1024, 0);
+    measure_error(LONG_EVENT, 1, MAP_SENT | FILL_DONE, "LONG masked");
+    irq_write(IRQ_STATUS_ADDR, ERROR, 4'hF, 0, "ERROR clear after LONG masked");
+    clear_errors("ERRORS clear after LONG masked");
+    measure_error(NO_BUFFER_EVENT, 0, ERROR, "NO_BUFFER enabled");
+    irq_write(IRQ_STATUS_ADDR, ERROR, 4'hF, -1, "ERROR clear after NO_BUFFER");
+    clear_errors("ERRORS clear after NO_BUFFER");
+    measure_error(NO_BUFFER_EVENT, 1, MAP_SENT | FILL_DONE, "NO_BUFFER masked");
+    irq_write(IRQ_STATUS_ADDR, ERROR, 4'hF, 0, "ERROR clear after NO_BUFFER masked");
+    expect_read(DROPPED_ADDR, 32'h2, OKAY, "DROPPED after two periods with no buffer");
+
+    // LONG and NO_BUFFER at one edge, with the ERRORS clear of one or both
+    meet = -1;
+    for (int phase = 1; phase >= 0; phase--)
+      if (event_latency[LONG_EVENT][phase] == 1 + event_latency[NO_BUFFER_EVENT][1 - phase])
+        meet = phase;
+    if (meet < 0)
+      fail("an extra chip and the next marker never set ERRORS at one edge");
+    for (int trial = 0; trial < 3 && meet >= 0; trial++) begin
+      logic [31:0] cleared;
+      logic        was_high;
+      string       what;
+      cleared = trial == 0 ? LONG | NO_BUFFER : trial == 1 ? NO_BUFFER : LONG;
+      what = $sformatf("LONG and NO_BUFFER at E, ERRORS clear 0x%0h", cleared);
+      was_high = irq;
+      reset_core(2);
+      if (was_high)
+        expect_irq_reset_fall({what, ", reset"});
+      irq_write(IRQ_ENABLE_ADDR, ERROR, 4'hF, 0, {what, ", enable"});
+      expect_write(DWELL_ADDR, 32'd63, 4'hF, OKAY, "DWELL");
+      expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START");
+      send_period(1024, 0);
+      send_period(1024, 0);
+      at = phase_cycle(cycle + 40, meet);
+      edge_e = event_edge(LONG_EVENT, at);
+      fork
+        long_then_marker(at);
+        write_at(ERRORS_ADDR, cleared, 4'hF, edge_e, what);
+      join
+      ticks(12);
+      expect_read(ERRORS_ADDR, (LONG | NO_BUFFER) & ~cleared, OKAY, what);
+      if (cleared == (LONG | NO_BUFFER)) begin
+        expect_irq(what, edge_e, 0);
+        expect_irq_regs(32'h0, ERROR, what);
+      end else begin
+        expect_irq(what, edge_e, 1, 1, 1'b1);
+        expect_irq_regs(ERROR, ERROR, what);
+      end
+    end
+
+    // rst_n with irq high between clock edges
+    if (irq !== 1'b1)
+      fail("irq not high before a reset between clock edges");
+    tick();
+    pulse_core_reset(2, 0.1 + 0.001 * $urandom_range(600, 0));
+    do tick(); while (core_since_reset < 6);
+    expect_irq_reset_fall("rst_n with irq high");
+    expect_irq_regs(32'h0, 32'h0, "after a reset with irq high");
+
+    // MAP_SENT from the map of an accepted period, enabled
+    make_zero_map();
+    arm_sink(MAP_WORDS, READY_RANDOM);
+    irq_write(IRQ_ENABLE_ADDR, MAP_SENT, 4'hF, 0, "MAP_SENT enabled");
+    expect_write(DWELL_ADDR, 32'h0, 4'hF, OKAY, "DWELL");
+    expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START");
+    send_period(1024, 0);
+    map_event(MAP_SENT, MAP_SENT, "MAP_SENT enabled");
+
+    // bus_rst_n alone with irq high
+    pulse_bus_reset(2);
+    wait_bus_released();
+    ticks(20);
+    expect_irq("bus_rst_n with irq high", cycle, 0);
+    expect_irq_regs(MAP_SENT, MAP_SENT, "after bus_rst_n");
+    irq_write(IRQ_STATUS_ADDR, MAP_SENT, 4'h1, -1, "MAP_SENT clear");
+    ticks(200);
+    expect_irq_regs(32'h0, MAP_SENT, "after the MAP_SENT clear");
+
+    // MAP_SENT masked, from a dwell whose only period is cut short
+    make_zero_map();
+    arm_sink(MAP_WORDS, READY_HIGH);
+    irq_write(IRQ_ENABLE_ADDR, FILL_DONE, 4'hF, 0, "MAP_SENT masked");
+    expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START");
+    send_period(3, 0);
+    send_period(1, 0);
+    map_event(MAP_SENT | ERROR, FILL_DONE, "MAP_SENT masked");
+
+    // FILL_DONE masked
+    fill_event(EVENTS, 32'h0, "FILL_DONE masked");
+    expect_irq_regs(EVENTS, 32'h0, "all bits set");
+    pulse_bus_reset(2);
+    wait_bus_released();
+    expect_irq_regs(EVENTS, 32'h0, "all bits set after bus_rst_n");
+
+    // FILL_DONE clear at E of a fill, with FILL_DONE set and enabled
+    irq_write(IRQ_ENABLE_ADDR, FILL_DONE, 4'hF, 1, "FILL_DONE enabled with FILL_DONE set");
+    expect_write(LFSR_ADDR, 32'hB400_ACE1, 4'hF, OKAY, "LFSR");
+    write_edge(CONTROL_ADDR, FILL, 4'hF, "FILL_DONE clear at E, FILL", performed);
+    edge_e = performed + fill_latency;
+    fork
+      poll_change(STATUS_ADDR, FILLING, FILLING, 32'h0, 2600, "FILL_DONE clear at E", seen, data);
+      write_at(IRQ_STATUS_ADDR, FILL_DONE, 4'hF, edge_e, "FILL_DONE clear at E");
+    join
+    if (seen != edge_e)
+      fail($sformatf("FILL_DONE clear at E: the fill ended %0d core cycles from the aimed edge", int'(seen - edge_e)));
+    ticks(12);
+    expect_irq("FILL_DONE clear at E", edge_e, 0);
+    expect_irq_regs(EVENTS, FILL_DONE, "FILL_DONE clear at E");
+
+    // W1C and enables with all three bits set
+    irq_write(IRQ_STATUS_ADDR, 32'h0, 4'hF, 0, "IRQ_STATUS write of 0");
+    irq_write(IRQ_STATUS_ADDR, EVENTS, 4'hE, 0, "IRQ_STATUS write without byte 0");
+    irq_write(IRQ_STATUS_ADDR, 32'hFFFF_FF00, 4'hF, 0, "IRQ_STATUS write of upper ones");
+    expect_read(IRQ_STATUS_ADDR, EVENTS, OKAY, "IRQ_STATUS after writes that clear nothing");
+    irq_write(IRQ_ENABLE_ADDR, 32'h0, 4'hF, -1, "all enables cleared");
+    irq_write(IRQ_STATUS_ADDR, ERROR, 4'h1, 0, "ERROR clear");
+    expect_read(IRQ_STATUS_ADDR, MAP_SENT | FILL_DONE, OKAY, "after the ERROR clear");
+    irq_write(IRQ_ENABLE_ADDR, ERROR, 4'hF, 0, "ERROR enabled, clear");
+    irq_write(IRQ_ENABLE_ADDR, ERROR | FILL_DONE, 4'hF, 1, "FILL_DONE enabled, set");
+    irq_write(IRQ_ENABLE_ADDR, EVENTS, 4'hF, 0, "all enabled");
+    irq_write(IRQ_STATUS_ADDR, MAP_SENT, 4'hF, 0, "MAP_SENT clear with FILL_DONE set");
+    irq_write(IRQ_ENABLE_ADDR, MAP_SENT | ERROR, 4'hF, -1, "FILL_DONE enable cleared");
+    irq_write(IRQ_ENABLE_ADDR, EVENTS, 4'hF, 1, "all enabled again");
+    irq_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF, 4'hF, -1, "IRQ_STATUS write of ones");
+    expect_irq_regs(32'h0, EVENTS, "after the last clear");
+
+    // rst_n during a readout and during a fill records no event
+    make_zero_map();
+    arm_sink(MAP_WORDS, READY_HIGH);
+    irq_write(IRQ_ENABLE_ADDR, MAP_SENT | FILL_DONE, 4'hF, 0, "ERROR masked");
+    expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START");
+    send_period(3, 0);
+    send_period(1, 0);
+    wait_results(500, 8000, "readout before a reset");
+    expect_read(STATUS_ADDR, READOUT, OKAY, "STATUS before a reset in a readout");
+    pulse_core_reset(2, 0.1 + 0.001 * $urandom_range(600, 0));
+    check_first_irq_access(IRQ_ENABLE_ADDR, EVENTS, IRQ_STATUS_ADDR, "first register cycle after a reset in a readout");
+    ticks(100);
+    expect_irq("after a reset in a readout", cycle, 0);
+    expect_irq_regs(32'h0, EVENTS, "after a reset in a readout");
+    expect_write(LFSR_ADDR, 32'hB400_ACE1, 4'hF, OKAY, "LFSR");
+    expect_write(CONTROL_ADDR, FILL, 4'hF, OKAY, "FILL before a reset");
+    ticks(200);
+    expect_read(STATUS_ADDR, FILLING | LOCKED, OKAY, "STATUS before a reset in a fill");
+    pulse_core_reset(2, 0.1 + 0.001 * $urandom_range(600, 0));
+    check_first_irq_access(IRQ_STATUS_ADDR, EVENTS, IRQ_ENABLE_ADDR, "first register cycle after a reset in a fill");
+    irq_write(IRQ_ENABLE_ADDR, EVENTS, 4'hF, 0, "all enabled after a reset in a fill");
+    ticks(100);
+    expect_irq("after a reset in a fill", cycle, 0);
+    expect_irq_regs(32'h0, EVENTS, "after a reset in a fill");
+  endtask
+
   // main
   initial begin
     int limit;
@@ -2112,6 +2889,7 @@
       "resets": test_resets();
       "registers": test_registers();
       "bus": test_bus();
+      "interrupt": test_interrupt();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     ticks(8);
