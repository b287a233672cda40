diff --git a/rtl/top/rwe_apb_slave.sv b/rtl/top/rwe_apb_slave.sv
index 5d4a3ec..d6696a4 100644
--- a/rtl/top/rwe_apb_slave.sv
+++ b/rtl/top/rwe_apb_slave.sv
@@ -154,11 +154,12 @@ module rwe_apb_slave
   // The APB reset does not clear these registers: an access launched at the edge that registers the reset stays
   // waiting while the master holds its access phase, and its response stays in port_ready until the master leaves
   // the access phase, so that a master that goes on after the reset completes the access with its own response
-  // and never launches it again. A master that withdraws clears them at the next edge, and its response is dropped.
-  // Their next state takes only registers and ports sampled at pclk edges.
+  // and never launches it again. A response is taken only into the access phase that it answers: one that arrives
+  // at an edge where the master has left that access (apb_psel or apb_penable low) is dropped, so it can never
+  // complete the next transfer. Their next state takes only registers and ports sampled at pclk edges.
   always_ff @(posedge pclk) begin
     waiting <= launch || (waiting && held && !respond);
-    if (respond) begin
+    if (respond && held) begin
       port_ready <= 1'b1;
       port_error <= respond_error;
     end else if (!held) begin
@@ -187,17 +188,22 @@ module rwe_apb_slave
   end
 
   // Command open flag
-  logic command_open;
+  // A command opens when the answer to its CMD write is taken into the access phase that the master holds, and an
+  // APB reset closes it. While the master holds that access phase with the write's OKAY response, through an APB
+  // reset too, the reset does not close the command, because the write completes to the master once apb_pready is
+  // no longer masked. A CMD write that the master withdraws opens none, and a STATUS read closes the command only
+  // when its answer is taken into its own access phase.
+  logic command_open, command_held;
+
+  assign command_held = held && port_ready && !port_error && command_write;
 
   always_ff @(posedge pclk) begin
-    if (!apb_sync_rst_n) begin
+    if (answered && held && !response_error && command_write) begin
+      command_open <= 1'b1;
+    end else if (!apb_sync_rst_n && !command_held) begin
+      command_open <= 1'b0;
+    end else if (answered && held && !response_error && status_read && !response_data[0]) begin
       command_open <= 1'b0;
-    end else if (answered && !response_error) begin
-      if (command_write) begin
-        command_open <= 1'b1;
-      end else if (status_read && !response_data[0]) begin
-        command_open <= 1'b0;
-      end
     end
   end
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d3dbb0b..514e3d0 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -44,6 +44,19 @@ NOT_COMPLETED = 3
 # Longest pclk period at which the access after a completed CMD write still meets the command
 BACK_TO_BACK_PCLK_PS = 5000
 
+# Wait states of the first access after an APB reset, and of one whose setup edge is the first pclk
+# edge after an APB reset that no edge saw, with no access in flight
+FIRST_ACCESS_WAITS = 5
+UNSEEN_RESET_WAITS = 3
+
+# The interface gives no latest pclk edge for a write held through an APB reset, and no wait states
+# for an access whose setup edge comes in a core reset, so these limits only bound the wait
+HELD_EDGE_LIMIT = 16
+CORE_RESET_WAIT_LIMIT = 16
+
+# STAGE8 word written by the access begun as an APB reset ends
+PULSE_WRITE_DATA = 0x41945E5A
+
 FILE_LIMIT = 1 << 20
 TOTAL_LIMIT = 6 << 20
 
@@ -589,6 +602,74 @@ class Case:
         self._count()
         return err
 
+    def access_after_overlap(self, hold, cycle, offset_ps, length_ps, read_addr, addr, data=None, strb=0xF,
+                             core_lead_ps=0, core_length_ps=0, max_wait=FIRST_ACCESS_WAITS):
+        """Access y begun as an APB reset ends, where the reset falls offset_ps into cycle `cycle` of the
+        access phase of a staging read x and lasts length_ps. In drop mode the master drops x as presetn
+        falls and no pclk edge sees the reset; in hold mode pclk edges see it and the master holds x through
+        it. With core_lead_ps nonzero, rst_n falls that long before y's setup edge and stays low for
+        core_length_ps. data None makes y a read. Returns y's expected response code."""
+        self._check_settled(addr)
+        for period in self.pclk_ps.values():
+            end = offset_ps + length_ps
+            if not 0.15 * period < offset_ps < 0.95 * period:
+                raise AssertionError(f"{self.name}: APB reset not inside the cycle")
+            if hold and not (end > period and 0.15 * period < end % period < 0.95 * period):
+                raise AssertionError(f"{self.name}: held access needs an APB reset that a pclk edge sees")
+            if not hold and end >= 0.95 * period:
+                raise AssertionError(f"{self.name}: dropped access needs an APB reset that no pclk edge sees")
+            if core_lead_ps and not (core_lead_ps < period - end % period and core_length_ps > core_lead_ps):
+                raise AssertionError(f"{self.name}: core reset must fall after presetn rises and span the setup edge")
+        if read_addr & 0xFFC >= m.REG_CMD:
+            raise AssertionError(f"{self.name}: the withdrawn access must be a staging read, which changes nothing")
+
+        # x had reached the crossing, so the core runs it once and its answer is dropped
+        self.engine.apb_read(read_addr)
+        self.engine.apb_reset()
+        self.accesses_apb = 0
+        if self.accesses_core is not None:
+            self.accesses_core += 1
+
+        # y's setup edge inside a core reset makes it fail without running
+        if core_lead_ps:
+            self.engine.core_reset()
+            self.accesses_core = 0
+            err = 1
+            value = 0 if data is None else data
+        elif data is None:
+            value, err = self.engine.apb_read(addr)
+            if self.engine.read_mask() != 0xFFFFFFFF:
+                raise AssertionError(f"{self.name}: read of {addr:03x} is not fully defined")
+        else:
+            value = data
+            err = self.engine.apb_write(addr, data, strb)
+        self._count()
+
+        mode = "hold" if hold else "drop"
+        access = f"W {addr:03x} {data:08x} {strb:x}" if data is not None else f"R {addr:03x} {value:08x} 0"
+        self.emit(f"K {mode} {cycle} {offset_ps} {length_ps} {core_lead_ps} {core_length_ps} {read_addr:03x} "
+                  f"{access} {err} {max_wait}")
+        self.clock += (cycle * max(self.pclk_ps.values()) + length_ps + core_length_ps) / 1000 + self.access_clk
+        return err
+
+    def write_held_through_apb_reset(self, offset_ps, length_ps, addr, data, strb=0xF, max_edges=HELD_EDGE_LIMIT):
+        """Write whose master, which presetn does not reset, holds its access phase through an APB reset
+        that falls offset_ps after the setup edge and lasts length_ps. The write completes after the reset
+        with its own response, so a CMD write opens its command then. Returns the expected response code."""
+        self._check_settled(addr)
+        for period in self.pclk_ps.values():
+            if not (0.15 * period < offset_ps < 0.95 * period
+                    and 0.15 * period < (offset_ps + length_ps) % period < 0.95 * period):
+                raise AssertionError(f"{self.name}: APB reset edges too close to a pclk edge")
+        self.engine.apb_reset()
+        err = self.engine.apb_write(addr, data, strb)
+        self.accesses_apb = 0
+        if self.accesses_core is not None:
+            self.accesses_core += 1
+        self.emit(f"H {offset_ps} {length_ps} {addr:03x} {data:08x} {strb:x} {err} {max_edges}")
+        self.clock += self.access_clk + length_ps / 1000
+        return err
+
     def outcome_read(self, addr, mask=0xFFFFFFFF):
         """Read whose value follows the outcome of the last timed access."""
         if self.other_outcome is None:
@@ -1121,6 +1202,9 @@ def case_apb_reset_edge():
         case.read(m.REG_CMD_COUNT)
         case.read(m.REG_STATUS)
 
+    overlapped_accesses(case)
+    held_commands(case)
+
     case.comment("a command after the APB resets")
     case.probe_bucket(0, 0, 0)
     case.read(m.REG_CMD_COUNT)
@@ -1128,6 +1212,130 @@ def case_apb_reset_edge():
     return case
 
 
+def overlapped_accesses(case):
+    """Accesses begun as an APB reset ends while a staging read waits for its answer."""
+    rng = case.rng
+    stage3 = m.REG_STAGE + 12
+    stage8 = m.REG_STAGE + 32
+    stage9 = m.REG_STAGE + 36
+
+    def fresh_word():
+        word = rng.getrandbits(32)
+        while word == PULSE_WRITE_DATA:
+            word = rng.getrandbits(32)
+        return word
+
+    def stage_write_after(hold, cycle, offset_ps, length_ps, **options):
+        case.write(stage8, fresh_word(), expect=0)
+        case.access_after_overlap(hold, cycle, offset_ps, length_ps, stage3, stage8, PULSE_WRITE_DATA, **options)
+
+    def stage_read_after(hold, cycle, offset_ps, length_ps):
+        case.read(stage3)
+        case.access_after_overlap(hold, cycle, offset_ps, length_ps, stage3, stage9)
+
+    def command_after(hold, cycle, offset_ps, length_ps):
+        case.read(m.REG_CMD_COUNT)
+        word = cmd_probe_reference(rng.randrange(512))
+        assert case.access_after_overlap(hold, cycle, offset_ps, length_ps, stage3, m.REG_CMD, word) == 0
+        case.poll(m.REG_STATUS, BUSY, 0)
+        for addr in (m.REG_CMD_COUNT, m.REG_CMD, m.REG_STATUS, m.REG_PROBE_DATA):
+            case.read(addr)
+
+    case.comment("staging words 3, 8 and 9 for the overlapped accesses")
+    for addr in (stage3, stage8, stage9):
+        case.write(addr, fresh_word(), expect=0)
+    assert case.engine.staging[12:16] != case.engine.staging[36:40]
+
+    # x's three wait states end at the fourth edge after its setup edge, so cycle 4 holds its answer
+    case.comment("STAGE3 read dropped at an APB reset that no pclk edge sees, in each cycle of its access "
+                 "phase, then a STAGE8 write")
+    for cycle in range(1, 5):
+        for offset_ps, length_ps in ((3400, 3400), (2000, 1), (5000, 4200)):
+            stage_write_after(False, cycle, offset_ps, length_ps)
+            case.read(stage8)
+
+    case.comment("STAGE3 read dropped at an unseen APB reset, then a STAGE9 read")
+    for cycle in range(1, 5):
+        stage_read_after(False, cycle, 3400, 3400)
+
+    case.comment("STAGE3 read dropped at an unseen APB reset, then a CMD write of a reference probe")
+    for cycle, offset_ps, length_ps in ((1, 3400, 3400), (2, 3400, 3400), (3, 3400, 3400), (4, 3400, 3400),
+                                        (2, 2000, 1)):
+        command_after(False, cycle, offset_ps, length_ps)
+
+    # A reset of 12 ns from 3.4 ns into cycle n puts y's setup edge n + 1 edges after x's, and each
+    # further 10 ns one edge later, so x's answer can be due at y's setup edge
+    case.comment("STAGE3 read held through an APB reset that pclk edges see, then a STAGE8 write as presetn rises")
+    for cycle, length_ps in ((1, 12000), (1, 22000), (1, 32000), (1, 42000), (2, 12000), (2, 22000), (3, 12000),
+                             (4, 12000)):
+        stage_write_after(True, cycle, 3400, length_ps)
+        case.read(stage8)
+
+    case.comment("STAGE3 read held through a seen APB reset, then a STAGE9 read")
+    for cycle, length_ps in ((1, 22000), (3, 12000)):
+        stage_read_after(True, cycle, 3400, length_ps)
+
+    case.comment("STAGE3 read held through a seen APB reset, then a CMD write of a reference probe")
+    for cycle, length_ps in ((1, 22000), (1, 32000), (2, 12000)):
+        command_after(True, cycle, 3400, length_ps)
+
+    case.comment("STAGE8 write begun as an APB reset ends, with rst_n low from 1.3 ns before its setup edge")
+    for hold, cycle, length_ps, core_length_ps in ((True, 1, 22000, 60000), (True, 1, 32000, 15000),
+                                                   (True, 2, 12000, 60000), (False, 2, 3400, 60000)):
+        stage_write_after(hold, cycle, 3400, length_ps, core_lead_ps=1300, core_length_ps=core_length_ps,
+                          max_wait=CORE_RESET_WAIT_LIMIT)
+        case.poll_ready()
+        case.read(m.REG_STATUS)
+        case.write(m.REG_STATUS, m.STATUS_CORE_RESET, expect=0)
+        case.read(m.REG_STATUS)
+        case.read(stage8)
+
+    case.comment("accesses whose setup edge is the first pclk edge after an unseen APB reset, none in flight")
+    case.write(stage8, fresh_word(), expect=0)
+    case.access_after_apb_pulse(3400, 3400, stage8, PULSE_WRITE_DATA, max_wait=UNSEEN_RESET_WAITS)
+    case.read(stage8)
+    case.access_after_apb_pulse(2000, 1, stage9, max_wait=UNSEEN_RESET_WAITS)
+    case.read(m.REG_CMD_COUNT)
+    case.access_after_apb_pulse(3400, 3400, m.REG_CMD, cmd_probe_reference(rng.randrange(512)),
+                                max_wait=UNSEEN_RESET_WAITS)
+    case.poll(m.REG_STATUS, BUSY, 0)
+    case.read(m.REG_CMD_COUNT)
+
+
+def held_commands(case):
+    """CMD writes held through or withdrawn at an APB reset, each followed by a core reset."""
+    rng = case.rng
+
+    def after_core_reset(cycles):
+        case.wait(100)
+        case.core_reset(cycles)
+        case.poll_ready()
+        case.read(m.REG_STATUS)
+        case.write(m.REG_STATUS, m.STATUS_CORE_RESET, expect=0)
+        case.read(m.REG_STATUS)
+
+    case.comment("CMD write held through a 30 ns APB reset runs once")
+    case.read(m.REG_CMD_COUNT)
+    assert case.write_held_through_apb_reset(3400, 30000, m.REG_CMD, cmd_probe_reference(rng.randrange(512))) == 0
+    case.read(m.REG_CMD_COUNT)
+    case.poll(m.REG_STATUS, BUSY, 0)
+    case.read(m.REG_STATUS)
+
+    # The held write completes after the reset, so its command is open when the core reset comes
+    for offset_ps, length_ps, cycles in ((3400, 20000, 3), (6000, 40000, 13), (2000, 60000, 23), (3400, 3400, 8),
+                                         (2000, 1, 3)):
+        case.comment(f"CMD write held through presetn low for {length_ps / 1000:g} ns, no STATUS read, then "
+                     f"rst_n low for {cycles} ns")
+        word = cmd_probe_reference(rng.randrange(512))
+        assert case.write_held_through_apb_reset(offset_ps, length_ps, m.REG_CMD, word) == 0
+        after_core_reset(cycles)
+
+    for edges in (2, 5):
+        case.comment(f"CMD write withdrawn at an APB reset over {edges} pclk edges, then a core reset")
+        case.write_cut_by_apb_reset(1, edges, m.REG_CMD, cmd_probe_reference(rng.randrange(512)))
+        after_core_reset(13)
+
+
 def case_core_reset_status():
     case = Case("core_reset_status", seed=0xA0A)
     rng = case.rng
diff --git a/tb/rwe_top_tb.sv b/tb/rwe_top_tb.sv
index 5684d36..a4fd423 100644
--- a/tb/rwe_top_tb.sv
+++ b/tb/rwe_top_tb.sv
@@ -593,6 +593,8 @@ module rwe_top_tb;
       "X", "Y": return 5;
       "T": return 9;
       "B": return 8;
+      "K": return 13;
+      "H": return 7;
       "V": return 4;
       "M": return given == 2 ? 2 : 10;
       "F": return 0;
@@ -632,8 +634,8 @@ module rwe_top_tb;
   task automatic run_line(string text);
     byte operation;
     string tokens [$];
-    logic [511:0] value [10];
-    longint number [10];
+    logic [511:0] value [13];
+    longint number [13];
     logic [31:0] read_data;
     logic slave_error;
     request_t request;
@@ -650,12 +652,15 @@ module rwe_top_tb;
       value[i] = '0;
       number[i] = 0;
     end
-    for (int i = 0; i < tokens.size() && i < 10; i++) begin
+    for (int i = 0; i < tokens.size() && i < 13; i++) begin
       if (operation == "M" && i == 1) continue;
       if (operation == "T" && i inside {0, 1, 2, 4}) continue;
       if (operation == "B" && i == 2) continue;
+      if (operation == "K" && i inside {0, 7}) continue;
       good &= parse_number(tokens[i], (operation == "G" && i == 1) || (operation == "T" && i == 3)
-                                      || (operation == "B" && i inside {0, 1, 7}), value[i]);
+                                      || (operation == "B" && i inside {0, 1, 7})
+                                      || (operation == "K" && i inside {[1:5], 12})
+                                      || (operation == "H" && i inside {0, 1, 6}), value[i]);
       number[i] = value[i] > 512'(NUMBER_LIMIT) ? NUMBER_LIMIT : longint'(value[i]);
     end
 
@@ -776,6 +781,40 @@ module rwe_top_tb;
           end
         end
 
+        "K": begin
+          good = (tokens[0] == "drop" || tokens[0] == "hold") && (tokens[7] == "R" || tokens[7] == "W");
+          good &= number[1] >= 1 && number[1] <= 8 && number[3] > 0 && number[11] <= 1 && number[12] > 0;
+          good &= real'(number[2]) > 0.15 * pclk_ps && real'(number[2]) < 0.95 * pclk_ps;
+
+          // Keep every presetn and rst_n change clear of the pclk edges
+          if (tokens[0] == "drop") begin
+            good &= real'(number[2] + number[3]) < 0.95 * pclk_ps;
+          end else begin
+            good &= number[2] + number[3] > longint'(pclk_ps);
+            good &= real'((number[2] + number[3]) % pclk_ps) > 0.15 * pclk_ps
+                    && real'((number[2] + number[3]) % pclk_ps) < 0.95 * pclk_ps;
+          end
+          if (number[4] > 0) begin
+            good &= number[4] < longint'(pclk_ps) - (number[2] + number[3]) % pclk_ps && number[5] > number[4];
+          end
+          if (good) begin
+            overlapped_access(tokens[0] == "hold", int'(number[1]), number[2], number[3], number[4], number[5],
+                              value[6][11:0], tokens[7] == "W", value[8][11:0], value[9][31:0], value[10][3:0],
+                              int'(number[11]), int'(number[12]));
+          end
+        end
+
+        "H": begin
+          good = number[1] > 0 && number[5] <= 1 && number[6] >= UNMASK_EDGE;
+          good &= real'(number[0]) > 0.15 * pclk_ps && real'(number[0]) < 0.95 * pclk_ps;
+          good &= real'((number[0] + number[1]) % pclk_ps) > 0.15 * pclk_ps
+                  && real'((number[0] + number[1]) % pclk_ps) < 0.95 * pclk_ps;
+          if (good) begin
+            held_write(number[0], number[1], value[2][11:0], value[3][31:0], value[4][3:0], int'(number[5]),
+                       int'(number[6]));
+          end
+        end
+
         "V": begin
           if (!(timed_outcome inside {0, 1})) begin
             fail(line_number, $sformatf("V %03h: no timed access completed before it", value[0][11:0]));
@@ -1011,6 +1050,171 @@ module rwe_top_tb;
     end
   endtask
 
+  // Access begun as an APB reset ends, with a read in its access phase
+  //
+  // The read x has its setup edge S. presetn falls offset_ps after the edge that opens cycle `cycle` of
+  // x's access phase (S for the first) and rises length_ps later. In drop mode the master, which presetn
+  // resets, drops x as presetn falls; in hold mode it keeps x's access phase through the reset. Either way
+  // it begins y as presetn rises, so that x is withdrawn at y's setup edge, and holds y until apb_pready.
+  // With core_lead_ps nonzero, rst_n falls that long before y's setup edge and stays low for
+  // core_length_ps.
+  task automatic overlapped_access(bit hold, int cycle, longint offset_ps, longint length_ps, longint core_lead_ps,
+                                   longint core_length_ps, logic [11:0] read_address, bit write,
+                                   logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int expect_error,
+                                   int max_wait);
+    real period = pclk_ps * 1.0e-3;
+    real fall_time;
+    real setup_time;
+    int waits = 0;
+    bit early = 1'b0;
+    string label = $sformatf("K %s %03h", write ? "W" : "R", address);
+    string reset_text = core_lead_ps > 0 ? $sformatf(", rst_n low for %0d ps from %0d ps before its setup edge",
+                                                     core_length_ps, core_lead_ps) : "";
+
+    progress($sformatf({"%s begun as presetn rises, R %03h %s in cycle %0d of its access phase, presetn low for %0d ps",
+                        " from %0d ps into the cycle%s"}, label, read_address, hold ? "held" : "dropped", cycle,
+                       length_ps, offset_ps, reset_text));
+
+    // Launch x and run its access phase up to the cycle of the reset
+    apb_setup(1'b0, read_address, 32'h0, 4'h0);
+    pclk_edge();
+    apb_penable = 1'b1;
+    apb_in_access = 1'b1;
+    for (int index = 1; index < cycle && !early; index++) begin
+      pclk_edge();
+      early = apb_sampled_ready === 1'b1;
+    end
+    if (early) begin
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+      apb_in_access = 1'b0;
+      fail(line_number, $sformatf("%s: R %03h completed before cycle %0d of its access phase", label, read_address,
+                                  cycle));
+      return;
+    end
+
+    // Time both resets from the edge that opens the cycle
+    fall_time = pclk_edge_time + offset_ps * 1.0e-3;
+    setup_time = pclk_edge_time + period * real'((offset_ps + length_ps) / pclk_ps + 1);
+
+    fork
+      begin
+        if (core_lead_ps > 0) begin
+          #(setup_time - core_lead_ps * 1.0e-3 - $realtime);
+          rst_n = 1'b0;
+          #(core_length_ps * 1.0e-3);
+          rst_n = 1'b1;
+        end
+      end
+
+      begin
+        #(fall_time - $realtime);
+        presetn = 1'b0;
+        if (!hold) begin
+          apb_psel = 1'b0;
+          apb_penable = 1'b0;
+        end
+        #(length_ps * 1.0e-3);
+
+        // Begin y
+        presetn = 1'b1;
+        apb_in_access = 1'b0;
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = write;
+        apb_paddr = address;
+        apb_pwdata = write ? data : 32'h0;
+        apb_pstrb = write ? strobe : 4'h0;
+        pclk_edge();
+        if (pclk_edge_time - setup_time > 0.01 || setup_time - pclk_edge_time > 0.01) begin
+          fail(line_number, $sformatf("%s: setup edge at %0.3f ns, %0.3f ns expected", label, pclk_edge_time,
+                                      setup_time));
+        end
+        apb_penable = 1'b1;
+        apb_in_access = 1'b1;
+        pclk_edge();
+        while (apb_sampled_ready !== 1'b1 && waits <= max_wait + 8) begin
+          waits++;
+          pclk_edge();
+        end
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_in_access = 1'b0;
+      end
+    join
+    apb_aligned = 1'b0;
+
+    // Check y's own response
+    if (apb_sampled_ready !== 1'b1) begin
+      fail(line_number, $sformatf("%s: no apb_pready in %0d wait states", label, waits));
+    end else if (waits > max_wait) begin
+      fail(line_number, $sformatf("%s: %0d wait states, at most %0d expected", label, waits, max_wait));
+    end else if (apb_sampled_error !== expect_error[0]) begin
+      fail(line_number, $sformatf("%s: pslverr expected %0d got %0d, after %0d wait states", label, expect_error,
+                                  apb_sampled_error, waits));
+    end else if (!write && !apb_sampled_error && apb_sampled_data !== data) begin
+      fail(line_number, $sformatf("%s: data expected %08h got %08h", label, data, apb_sampled_data));
+    end else begin
+      progress($sformatf("%s completed %s after %0d wait states", label, response_name(apb_sampled_error), waits));
+    end
+  endtask
+
+  // Write held through an APB reset
+  //
+  // presetn falls offset_ps after the write's setup edge, before the next edge, and rises length_ps later.
+  // The master is not reset by presetn and holds the access phase until apb_pready. The write must
+  // complete with the expected response at the third pclk edge after presetn rises or later, and within
+  // max_edges edges of the rise.
+  localparam int UNMASK_EDGE = 3;
+
+  task automatic held_write(longint offset_ps, longint length_ps, logic [11:0] address, logic [31:0] data,
+                            logic [3:0] strobe, int expect_error, int max_edges);
+    real rise_time;
+    int edges = 0;
+    int waits = 0;
+    string label = $sformatf("H W %03h", address);
+
+    progress($sformatf("%s held through presetn low for %0d ps from %0d ps after its setup edge", label, length_ps,
+                       offset_ps));
+    apb_setup(1'b1, address, data, strobe);
+    pclk_edge();
+    apb_penable = 1'b1;
+    apb_in_access = 1'b1;
+
+    // Reset the slave alone; the edges within the reset are wait states
+    #(pclk_edge_time + offset_ps * 1.0e-3 - $realtime);
+    presetn = 1'b0;
+    #(length_ps * 1.0e-3);
+    presetn = 1'b1;
+    rise_time = $realtime;
+    waits = int'($floor((rise_time - pclk_edge_time) / (pclk_ps * 1.0e-3)));
+
+    // Count the edges from the rise to the one that completes the write
+    do begin
+      pclk_edge();
+      edges++;
+    end while (apb_sampled_ready !== 1'b1 && edges < max_edges + 8);
+    waits += edges - 1;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_in_access = 1'b0;
+
+    if (apb_sampled_ready !== 1'b1) begin
+      fail(line_number, $sformatf("%s: no apb_pready in %0d pclk edges after presetn rose", label, edges));
+    end else if (edges < UNMASK_EDGE) begin
+      fail(line_number, $sformatf("%s: completed at pclk edge %0d after presetn rose, not before edge %0d", label,
+                                  edges, UNMASK_EDGE));
+    end else if (edges > max_edges) begin
+      fail(line_number, $sformatf("%s: completed at pclk edge %0d after presetn rose, at most %0d expected", label,
+                                  edges, max_edges));
+    end else if (apb_sampled_error !== expect_error[0]) begin
+      fail(line_number, $sformatf("%s: pslverr expected %0d got %0d", label, expect_error, apb_sampled_error));
+    end else begin
+      progress($sformatf("%s completed %s at pclk edge %0d after presetn rose, %0d wait states", label,
+                         response_name(apb_sampled_error), edges, waits));
+    end
+  endtask
+
   // Read whose expected value follows the outcome of the last timed access
   task automatic outcome_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, logic [31:0] read_data,
                               logic slave_error);
diff --git a/tests/cases/base/apb_reset_edge.vec b/tests/cases/base/apb_reset_edge.vec
index 196896f..16c0ee2 100644
--- a/tests/cases/base/apb_reset_edge.vec
+++ b/tests/cases/base/apb_reset_edge.vec
@@ -26,11 +26,249 @@ B 1600 7800 W 040 00001f25 f 0 5
 P 044 00000001 00000000 200
 R 050 00000002 ffffffff 0
 R 044 00000052 ffffffff 0
+# staging words 3, 8 and 9 for the overlapped accesses
+W 00c 13e95540 f 0
+W 020 6d15a6ba f 0
+W 024 4e90025e f 0
+# STAGE3 read dropped at an APB reset that no pclk edge sees, in each cycle of its access phase, then a STAGE8 write
+W 020 184f7712 f 0
+K drop 1 3400 3400 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 3ec58ac0 f 0
+K drop 1 2000 1 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 e53b71cc f 0
+K drop 1 5000 4200 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 f444aeb5 f 0
+K drop 2 3400 3400 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 a5f9d009 f 0
+K drop 2 2000 1 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 c34563eb f 0
+K drop 2 5000 4200 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 a0d7d3f9 f 0
+K drop 3 3400 3400 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 c17a905b f 0
+K drop 3 2000 1 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 7c9deb1e f 0
+K drop 3 5000 4200 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 9bf54fbb f 0
+K drop 4 3400 3400 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 fdd38cdc f 0
+K drop 4 2000 1 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 1bcc6469 f 0
+K drop 4 5000 4200 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+# STAGE3 read dropped at an unseen APB reset, then a STAGE9 read
+R 00c 13e95540 ffffffff 0
+K drop 1 3400 3400 0 0 00c R 024 4e90025e 0 0 5
+R 00c 13e95540 ffffffff 0
+K drop 2 3400 3400 0 0 00c R 024 4e90025e 0 0 5
+R 00c 13e95540 ffffffff 0
+K drop 3 3400 3400 0 0 00c R 024 4e90025e 0 0 5
+R 00c 13e95540 ffffffff 0
+K drop 4 3400 3400 0 0 00c R 024 4e90025e 0 0 5
+# STAGE3 read dropped at an unseen APB reset, then a CMD write of a reference probe
+R 050 00000002 ffffffff 0
+K drop 1 3400 3400 0 0 00c W 040 00001ee5 f 0 5
+P 044 00000001 00000000 200
+R 050 00000003 ffffffff 0
+R 040 00001ee5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 02f00000 ffffffff 0
+R 050 00000003 ffffffff 0
+K drop 2 3400 3400 0 0 00c W 040 00001da5 f 0 5
+P 044 00000001 00000000 200
+R 050 00000004 ffffffff 0
+R 040 00001da5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 01b00000 ffffffff 0
+R 050 00000004 ffffffff 0
+K drop 3 3400 3400 0 0 00c W 040 00001ae5 f 0 5
+P 044 00000001 00000000 200
+R 050 00000005 ffffffff 0
+R 040 00001ae5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 02f00000 ffffffff 0
+R 050 00000005 ffffffff 0
+K drop 4 3400 3400 0 0 00c W 040 00001765 f 0 5
+P 044 00000001 00000000 200
+R 050 00000006 ffffffff 0
+R 040 00001765 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 03700000 ffffffff 0
+R 050 00000006 ffffffff 0
+K drop 2 2000 1 0 0 00c W 040 00000b05 f 0 5
+P 044 00000001 00000000 200
+R 050 00000007 ffffffff 0
+R 040 00000b05 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 03100000 ffffffff 0
+# STAGE3 read held through an APB reset that pclk edges see, then a STAGE8 write as presetn rises
+W 020 1c2a3de4 f 0
+K hold 1 3400 12000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 7838566c f 0
+K hold 1 3400 22000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 3df44152 f 0
+K hold 1 3400 32000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 80f734bb f 0
+K hold 1 3400 42000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 c5a236da f 0
+K hold 2 3400 12000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 f69461f3 f 0
+K hold 2 3400 22000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 e13cfa0b f 0
+K hold 3 3400 12000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 de5e3c83 f 0
+K hold 4 3400 12000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+# STAGE3 read held through a seen APB reset, then a STAGE9 read
+R 00c 13e95540 ffffffff 0
+K hold 1 3400 22000 0 0 00c R 024 4e90025e 0 0 5
+R 00c 13e95540 ffffffff 0
+K hold 3 3400 12000 0 0 00c R 024 4e90025e 0 0 5
+# STAGE3 read held through a seen APB reset, then a CMD write of a reference probe
+R 050 00000007 ffffffff 0
+K hold 1 3400 22000 0 0 00c W 040 000004f5 f 0 5
+P 044 00000001 00000000 200
+R 050 00000008 ffffffff 0
+R 040 000004f5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 01000000 ffffffff 0
+R 050 00000008 ffffffff 0
+K hold 1 3400 32000 0 0 00c W 040 00001405 f 0 5
+P 044 00000001 00000000 200
+R 050 00000009 ffffffff 0
+R 040 00001405 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 00100000 ffffffff 0
+R 050 00000009 ffffffff 0
+K hold 2 3400 12000 0 0 00c W 040 000000b5 f 0 5
+P 044 00000001 00000000 200
+R 050 0000000a ffffffff 0
+R 040 000000b5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 00c00000 ffffffff 0
+# STAGE8 write begun as an APB reset ends, with rst_n low from 1.3 ns before its setup edge
+W 020 b52e03fb f 0
+K hold 1 3400 22000 1300 60000 00c W 020 41945e5a f 1 16
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+R 020 b52e03fb ffffffff 0
+W 020 64057c46 f 0
+K hold 1 3400 32000 1300 15000 00c W 020 41945e5a f 1 16
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+R 020 64057c46 ffffffff 0
+W 020 40a9f08b f 0
+K hold 2 3400 12000 1300 60000 00c W 020 41945e5a f 1 16
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+R 020 40a9f08b ffffffff 0
+W 020 09e71c0d f 0
+K drop 2 3400 3400 1300 60000 00c W 020 41945e5a f 1 16
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+R 020 09e71c0d ffffffff 0
+# accesses whose setup edge is the first pclk edge after an unseen APB reset, none in flight
+W 020 cc870317 f 0
+B 3400 3400 W 020 41945e5a f 0 3
+R 020 41945e5a ffffffff 0
+B 2000 1 R 024 4e90025e 0 0 3
+R 050 00000000 ffffffff 0
+B 3400 3400 W 040 00000bd5 f 0 3
+P 044 00000001 00000000 200
+R 050 00000001 ffffffff 0
+# CMD write held through a 30 ns APB reset runs once
+R 050 00000001 ffffffff 0
+H 3400 30000 040 00001185 f 0 16
+R 050 00000002 ffffffff 0
+P 044 00000001 00000000 200
+R 044 00000052 ffffffff 0
+# CMD write held through presetn low for 20 ns, no STATUS read, then rst_n low for 3 ns
+H 3400 20000 040 00001f55 f 0 16
+I 64
+C 3
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write held through presetn low for 40 ns, no STATUS read, then rst_n low for 13 ns
+H 6000 40000 040 00001cd5 f 0 16
+I 64
+C d
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write held through presetn low for 60 ns, no STATUS read, then rst_n low for 23 ns
+H 2000 60000 040 00001c55 f 0 16
+I 64
+C 17
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write held through presetn low for 3.4 ns, no STATUS read, then rst_n low for 8 ns
+H 3400 3400 040 000010d5 f 0 16
+I 64
+C 8
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write held through presetn low for 0.001 ns, no STATUS read, then rst_n low for 3 ns
+H 2000 1 040 00000fe5 f 0 16
+I 64
+C 3
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write withdrawn at an APB reset over 2 pclk edges, then a core reset
+X 1 2 040 00001b75 f
+I 64
+C d
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write withdrawn at an APB reset over 5 pclk edges, then a core reset
+X 1 5 040 00000d15 f
+I 64
+C d
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
 # a command after the APB resets
 W 040 00000004 f 0
 P 044 00000001 00000000 200
 R 044 00000052 ffffffff 0
 R 048 00000000 ffffffff 0
 R 04c 00000000 ffffffff 0
-R 050 00000003 ffffffff 0
+R 050 00000001 ffffffff 0
 F
diff --git a/tests/cases/final/apb_reset_edge.vec b/tests/cases/final/apb_reset_edge.vec
index 5fc2816..322f117 100644
--- a/tests/cases/final/apb_reset_edge.vec
+++ b/tests/cases/final/apb_reset_edge.vec
@@ -26,11 +26,249 @@ B 1600 7800 W 040 00001f25 f 0 5
 P 044 00000001 00000000 200
 R 050 00000002 ffffffff 0
 R 044 00000052 ffffffff 0
+# staging words 3, 8 and 9 for the overlapped accesses
+W 00c 13e95540 f 0
+W 020 6d15a6ba f 0
+W 024 4e90025e f 0
+# STAGE3 read dropped at an APB reset that no pclk edge sees, in each cycle of its access phase, then a STAGE8 write
+W 020 184f7712 f 0
+K drop 1 3400 3400 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 3ec58ac0 f 0
+K drop 1 2000 1 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 e53b71cc f 0
+K drop 1 5000 4200 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 f444aeb5 f 0
+K drop 2 3400 3400 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 a5f9d009 f 0
+K drop 2 2000 1 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 c34563eb f 0
+K drop 2 5000 4200 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 a0d7d3f9 f 0
+K drop 3 3400 3400 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 c17a905b f 0
+K drop 3 2000 1 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 7c9deb1e f 0
+K drop 3 5000 4200 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 9bf54fbb f 0
+K drop 4 3400 3400 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 fdd38cdc f 0
+K drop 4 2000 1 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 1bcc6469 f 0
+K drop 4 5000 4200 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+# STAGE3 read dropped at an unseen APB reset, then a STAGE9 read
+R 00c 13e95540 ffffffff 0
+K drop 1 3400 3400 0 0 00c R 024 4e90025e 0 0 5
+R 00c 13e95540 ffffffff 0
+K drop 2 3400 3400 0 0 00c R 024 4e90025e 0 0 5
+R 00c 13e95540 ffffffff 0
+K drop 3 3400 3400 0 0 00c R 024 4e90025e 0 0 5
+R 00c 13e95540 ffffffff 0
+K drop 4 3400 3400 0 0 00c R 024 4e90025e 0 0 5
+# STAGE3 read dropped at an unseen APB reset, then a CMD write of a reference probe
+R 050 00000002 ffffffff 0
+K drop 1 3400 3400 0 0 00c W 040 00001ee5 f 0 5
+P 044 00000001 00000000 200
+R 050 00000003 ffffffff 0
+R 040 00001ee5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 02f00000 ffffffff 0
+R 050 00000003 ffffffff 0
+K drop 2 3400 3400 0 0 00c W 040 00001da5 f 0 5
+P 044 00000001 00000000 200
+R 050 00000004 ffffffff 0
+R 040 00001da5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 01b00000 ffffffff 0
+R 050 00000004 ffffffff 0
+K drop 3 3400 3400 0 0 00c W 040 00001ae5 f 0 5
+P 044 00000001 00000000 200
+R 050 00000005 ffffffff 0
+R 040 00001ae5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 02f00000 ffffffff 0
+R 050 00000005 ffffffff 0
+K drop 4 3400 3400 0 0 00c W 040 00001765 f 0 5
+P 044 00000001 00000000 200
+R 050 00000006 ffffffff 0
+R 040 00001765 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 03700000 ffffffff 0
+R 050 00000006 ffffffff 0
+K drop 2 2000 1 0 0 00c W 040 00000b05 f 0 5
+P 044 00000001 00000000 200
+R 050 00000007 ffffffff 0
+R 040 00000b05 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 03100000 ffffffff 0
+# STAGE3 read held through an APB reset that pclk edges see, then a STAGE8 write as presetn rises
+W 020 1c2a3de4 f 0
+K hold 1 3400 12000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 7838566c f 0
+K hold 1 3400 22000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 3df44152 f 0
+K hold 1 3400 32000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 80f734bb f 0
+K hold 1 3400 42000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 c5a236da f 0
+K hold 2 3400 12000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 f69461f3 f 0
+K hold 2 3400 22000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 e13cfa0b f 0
+K hold 3 3400 12000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+W 020 de5e3c83 f 0
+K hold 4 3400 12000 0 0 00c W 020 41945e5a f 0 5
+R 020 41945e5a ffffffff 0
+# STAGE3 read held through a seen APB reset, then a STAGE9 read
+R 00c 13e95540 ffffffff 0
+K hold 1 3400 22000 0 0 00c R 024 4e90025e 0 0 5
+R 00c 13e95540 ffffffff 0
+K hold 3 3400 12000 0 0 00c R 024 4e90025e 0 0 5
+# STAGE3 read held through a seen APB reset, then a CMD write of a reference probe
+R 050 00000007 ffffffff 0
+K hold 1 3400 22000 0 0 00c W 040 000004f5 f 0 5
+P 044 00000001 00000000 200
+R 050 00000008 ffffffff 0
+R 040 000004f5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 01000000 ffffffff 0
+R 050 00000008 ffffffff 0
+K hold 1 3400 32000 0 0 00c W 040 00001405 f 0 5
+P 044 00000001 00000000 200
+R 050 00000009 ffffffff 0
+R 040 00001405 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 00100000 ffffffff 0
+R 050 00000009 ffffffff 0
+K hold 2 3400 12000 0 0 00c W 040 000000b5 f 0 5
+P 044 00000001 00000000 200
+R 050 0000000a ffffffff 0
+R 040 000000b5 ffffffff 0
+R 044 00000052 ffffffff 0
+R 04c 00c00000 ffffffff 0
+# STAGE8 write begun as an APB reset ends, with rst_n low from 1.3 ns before its setup edge
+W 020 b52e03fb f 0
+K hold 1 3400 22000 1300 60000 00c W 020 41945e5a f 1 16
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+R 020 b52e03fb ffffffff 0
+W 020 64057c46 f 0
+K hold 1 3400 32000 1300 15000 00c W 020 41945e5a f 1 16
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+R 020 64057c46 ffffffff 0
+W 020 40a9f08b f 0
+K hold 2 3400 12000 1300 60000 00c W 020 41945e5a f 1 16
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+R 020 40a9f08b ffffffff 0
+W 020 09e71c0d f 0
+K drop 2 3400 3400 1300 60000 00c W 020 41945e5a f 1 16
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+R 020 09e71c0d ffffffff 0
+# accesses whose setup edge is the first pclk edge after an unseen APB reset, none in flight
+W 020 cc870317 f 0
+B 3400 3400 W 020 41945e5a f 0 3
+R 020 41945e5a ffffffff 0
+B 2000 1 R 024 4e90025e 0 0 3
+R 050 00000000 ffffffff 0
+B 3400 3400 W 040 00000bd5 f 0 3
+P 044 00000001 00000000 200
+R 050 00000001 ffffffff 0
+# CMD write held through a 30 ns APB reset runs once
+R 050 00000001 ffffffff 0
+H 3400 30000 040 00001185 f 0 16
+R 050 00000002 ffffffff 0
+P 044 00000001 00000000 200
+R 044 00000052 ffffffff 0
+# CMD write held through presetn low for 20 ns, no STATUS read, then rst_n low for 3 ns
+H 3400 20000 040 00001f55 f 0 16
+I 64
+C 3
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write held through presetn low for 40 ns, no STATUS read, then rst_n low for 13 ns
+H 6000 40000 040 00001cd5 f 0 16
+I 64
+C d
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write held through presetn low for 60 ns, no STATUS read, then rst_n low for 23 ns
+H 2000 60000 040 00001c55 f 0 16
+I 64
+C 17
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write held through presetn low for 3.4 ns, no STATUS read, then rst_n low for 8 ns
+H 3400 3400 040 000010d5 f 0 16
+I 64
+C 8
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write held through presetn low for 0.001 ns, no STATUS read, then rst_n low for 3 ns
+H 2000 1 040 00000fe5 f 0 16
+I 64
+C 3
+P 044 00000002 00000002 200
+R 044 000003d2 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write withdrawn at an APB reset over 2 pclk edges, then a core reset
+X 1 2 040 00001b75 f
+I 64
+C d
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
+# CMD write withdrawn at an APB reset over 5 pclk edges, then a core reset
+X 1 5 040 00000d15 f
+I 64
+C d
+P 044 00000002 00000002 200
+R 044 00000102 ffffffff 0
+W 044 00000100 f 0
+R 044 00000002 ffffffff 0
 # a command after the APB resets
 W 040 00000004 f 0
 P 044 00000001 00000000 200
 R 044 00000052 ffffffff 0
 R 048 00000000 ffffffff 0
 R 04c 00000000 ffffffff 0
-R 050 00000003 ffffffff 0
+R 050 00000001 ffffffff 0
 F
