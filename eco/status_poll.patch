--- a/tb/cbt_tb.sv
+++ b/tb/cbt_tb.sv
@@ -32,6 +32,7 @@
   localparam logic [7:0] OP_WAIT_IDLE = 8'h08;
   localparam logic [7:0] OP_HOLD_DISP = 8'h09;
   localparam logic [7:0] OP_RELEASE_DISP = 8'h0A;
+  localparam logic [7:0] OP_POLL_SEND = 8'h0B;
 
   // Registers used by the bench itself
   localparam logic [7:0] CAPABILITY = 8'h00;
@@ -171,6 +172,15 @@
   logic [31:0] pending_centre = '0;
   int sweep_pings = 0;
 
+  // STATUS poll
+  bit poll_on = 1'b0;
+  longint last_ack_ps = 0;
+  longint window_end_ps[$];
+  longint last_word_ps[$];
+  longint poll_request_ps[$];
+  longint poll_ack_ps[$];
+  logic [31:0] poll_value[$];
+
   function automatic void fail(string reason);
     $display("cycle %0d, command %0d: %s", cycle, command_index, reason);
     $display("BENCH FAIL");
@@ -206,6 +216,8 @@
           close_cycles.push_back(cycle);
           pings_searched++;
         end
+        if (poll_on)
+          window_end_ps.push_back(now_ps() + clk_half_ps);
         have_previous = 1'b1;
       end
     end
@@ -232,6 +244,8 @@
     words_received++;
     last_progress = cycle;
     last_display_cycle = cycle;
+    if (poll_on && words_received % 4 == 0)
+      last_word_ps.push_back(now_ps() + clk_half_ps);
     if (words_received % 4 == 0 && close_cycles.size() > 0) begin
       close = close_cycles.pop_front();
       if (last_ready_low < close) begin
@@ -385,6 +399,7 @@
         if ($isunknown(reg_rdata))
           fail($sformatf("unknown reg_rdata %b with reg_ack", reg_rdata));
         last_progress = cycle;
+        last_ack_ps = now_ps();
       end
       ack_before = reg_ack;
     end
@@ -973,6 +988,157 @@
     both_resets_check();
   endtask
 
+  // STATUS poll
+  // POLL_SEND sends whole windows, each of which closes a ping, while a second process reads STATUS back to
+  // back as a driver polling for idle would. Each window's last word is held to a planned clk edge, and the
+  // planned edges are a fixed number of cycles apart, chosen so that each ping moves by one clk period
+  // against the poll. A read takes STATUS at one clk edge and the poll repeats every P ps, so over
+  // ceil(P / clk period) pings every clk cycle after a window's end is read in some ping, and with it both
+  // handoffs inside the post-processing. Every read that is requested after the edge that takes a window's
+  // last word and acknowledged before the edge that takes that ping's fourth word must show the ping in
+  // progress: STATUS bits 2:0 must not all be 0.
+  task automatic status_poller();
+    logic [31:0] value;
+    bit aborted;
+    longint request;
+    while (poll_on) begin
+      @(negedge reg_clk);
+      request = now_ps();
+      register_access(1'b0, STATUS, '0, value, aborted);
+      if (aborted)
+        fail("STATUS poll cut by reg_rst_n");
+      poll_request_ps.push_back(request);
+      poll_ack_ps.push_back(last_ack_ps);
+      poll_value.push_back(value);
+    end
+  endtask
+
+  task automatic poll_send(input int words, input int total);
+    int first = send_limit;
+    int windows = words / WINDOW;
+    int ping_base = words_received / 4 + 1;
+    int ping_min = 512 * passes + 4096;
+    longint period_ps = 2 * clk_half_ps;
+    longint poll_period = 0;
+    longint offset;
+    longint lead;
+    int needed;
+    int step;
+    int plan;
+    int ping_reads[];
+    int checked = 0;
+    int fewest = 0;
+    int idle = 0;
+    string first_idle = "";
+
+    if (words <= 0 || words % WINDOW != 0 || first + words > sample_total)
+      fail($sformatf("POLL_SEND of %0d words, expected whole windows within the %0d samples", words, sample_total));
+    if (sent != send_limit || close_cycles.size() != 0 || words_received % 4 != 0)
+      fail("POLL_SEND with samples still to send or a ping in flight");
+    if (!have_previous || window_open)
+      fail("POLL_SEND needs a stored window before it, so that each of its windows closes a ping");
+    if (total != words_received + 4 * windows)
+      fail($sformatf("POLL_SEND of %0d windows waits for word %0d, expected %0d", windows, total,
+                     words_received + 4 * windows));
+    for (int w = 0; w < windows; w++)
+      if (!sample_memory[first + w * WINDOW][64])
+        fail($sformatf("POLL_SEND window %0d does not start with smp_first", w));
+
+    window_end_ps.delete();
+    last_word_ps.delete();
+    poll_request_ps.delete();
+    poll_ack_ps.delete();
+    poll_value.delete();
+    ping_reads = new[windows];
+    foreach (ping_reads[k])
+      ping_reads[k] = 0;
+    hold_index = first + WINDOW - 1;
+    hold_until = RUN_LIMIT;
+    held_accept_cycle = -1;
+    send_limit += words;
+    poll_on = 1'b1;
+    fork
+      status_poller();
+      begin
+        // The poll period is taken from the first two reads. A ping spacing of step cycles with
+        // (step - 1) clk periods a whole number of poll periods moves each ping by one clk period against
+        // the poll. The spacing is at least the ping bound, so each window's last word can be taken on time.
+        while (poll_request_ps.size() < 2)
+          @(negedge clk);
+        poll_period = poll_request_ps[1] - poll_request_ps[0];
+        needed = int'((poll_period + period_ps - 1) / period_ps);
+        if (windows < needed)
+          fail($sformatf("POLL_SEND has %0d pings, a poll period of %0d ps needs %0d", windows, poll_period,
+                         needed));
+        step = ping_min;
+        while ((longint'(step) - 1) * period_ps % poll_period != 0)
+          step++;
+        plan = cycle + WINDOW + 64;
+        for (int w = 0; w < windows; w++) begin
+          hold_index = first + w * WINDOW + WINDOW - 1;
+          hold_until = plan;
+          held_accept_cycle = -1;
+          while (held_accept_cycle < 0)
+            @(negedge clk);
+          if (held_accept_cycle != plan)
+            fail($sformatf("last word of POLL_SEND window %0d taken at edge %0d, planned for %0d", w,
+                           held_accept_cycle, plan));
+          plan += step;
+        end
+        hold_index = -1;
+        while (words_received < total)
+          @(negedge clk);
+        poll_on = 1'b0;
+      end
+    join
+
+    for (int j = 1; j < poll_request_ps.size(); j++)
+      if (poll_request_ps[j] - poll_request_ps[j - 1] != poll_period)
+        fail($sformatf("STATUS read %0d requested %0d ps after the one before, the sweep needs %0d every time", j,
+                       poll_request_ps[j] - poll_request_ps[j - 1], poll_period));
+    if (window_end_ps.size() != windows || last_word_ps.size() != windows)
+      fail($sformatf("POLL_SEND saw %0d window ends and %0d fourth words for %0d pings", window_end_ps.size(),
+                     last_word_ps.size(), windows));
+
+    // Checks
+    foreach (poll_request_ps[j])
+      for (int k = 0; k < windows; k++)
+        if (window_end_ps[k] < poll_request_ps[j] && poll_ack_ps[j] < last_word_ps[k]) begin
+          ping_reads[k]++;
+          checked++;
+          if (poll_value[j][2:0] == 3'b000) begin
+            offset = (poll_request_ps[j] - window_end_ps[k]) / period_ps;
+            lead = (last_word_ps[k] - poll_ack_ps[j]) / period_ps;
+            idle++;
+            $display("STATUS read %0d returned %08h in ping %0d: requested at %0.3f ns, %0d cycles after the %s",
+                     j, poll_value[j], ping_base + k, real'(poll_request_ps[j]) / 1000.0, offset,
+                     $sformatf("window end, acknowledged at %0.3f ns, %0d cycles before the fourth word",
+                               real'(poll_ack_ps[j]) / 1000.0, lead));
+            if (idle == 1)
+              first_idle = $sformatf("STATUS read %0d, requested at %0.3f ns and acknowledged at %0.3f ns, %s %0d",
+                                     j, real'(poll_request_ps[j]) / 1000.0, real'(poll_ack_ps[j]) / 1000.0,
+                                     "shows bits 2:0 idle during ping", ping_base + k);
+          end
+        end
+    foreach (ping_reads[k]) begin
+      if (ping_reads[k] == 0)
+        fail($sformatf("no STATUS read fell inside ping %0d", ping_base + k));
+      fewest = k == 0 || ping_reads[k] < fewest ? ping_reads[k] : fewest;
+    end
+    $display("STATUS poll: %0d reads, %0d inside the %0d pings (at least %0d a ping), %0d of those idle",
+             poll_request_ps.size(), checked, windows, fewest, idle);
+    $display("STATUS poll period %0d ps, pings %0d clk cycles apart", poll_period, step);
+
+    // The verdict line comes before $error, at which a Verilator build stops.
+    if (idle > 0) begin
+      $display("cycle %0d, command %0d: %0d STATUS reads inside a ping show bits 2:0 idle", cycle, command_index,
+               idle);
+      $display("BENCH FAIL");
+      $error("%s (%0d such reads in all)", first_idle, idle);
+      $finish;
+    end
+  endtask
+
   // Case commands
   task automatic run_commands();
     logic [95:0] command;
@@ -1048,6 +1214,9 @@
         OP_RELEASE_DISP:
           release_display(int'(a), b[1:0], c[0]);
 
+        OP_POLL_SEND:
+          poll_send(int'(a), int'(b));
+
         default:
           fail($sformatf("unknown command %024h", command));
       endcase
@@ -1057,9 +1226,13 @@
 
   task automatic load_case();
     string folder;
+    string cases;
     string names[3] = '{"samples.hex", "commands.hex", "expect.hex"};
     int file;
-    folder = {"tests/cases/", test_name, "/"};
+    // A case whose data is written at build time is found under +cases.
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    folder = {cases, "/", test_name, "/"};
     foreach (sample_memory[i])
       sample_memory[i] = {1'b1, 67'h0};
     foreach (expect_memory[i])
--- a/tests/make_status_poll.py
+++ b/tests/make_status_poll.py
@@ -0,0 +1,94 @@
+#!/usr/bin/env python3
+"""Writes tests/cases/status_poll from the reference model, with the case builder of model/make_cases.py.
+
+The case is one first window and 28 pings of the workload's echo. Its commands differ from the other cases in
+one place: the 28 windows and the wait for their 112 words are a single POLL_SEND command, under which the
+bench holds each window's last word to a planned clk edge and polls STATUS back to back. To the model the
+command is those SENDs and that WAIT_DISP, so samples.hex and expect.hex are the model's own.
+
+    python3 tests/make_status_poll.py          # writes tests/cases/status_poll
+"""
+
+import argparse
+import sys
+from pathlib import Path
+
+REPOSITORY = Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(REPOSITORY / "model"))
+
+import make_cases as cases  # noqa: E402
+from cbt_model import DROP_COUNT, LOST_COUNT, PING_COUNT, STATUS  # noqa: E402
+
+# Bench opcode (tb/cbt_tb.sv, OP_POLL_SEND): a = words to send, b = displacement words to wait for
+POLL_SEND = 0x0B
+# One ping per clk cycle of the 240 ns poll period at 8.70 ns (240 / 8.7 = 27.6)
+PINGS = 28
+HEADER = "// generated by model/make_cases.py's case builder, run from tests/make_status_poll.py"
+
+
+class PollCase(cases.Case):
+    def poll_send(self, windows):
+        mark = len(self.commands)
+        for window in windows:
+            self.send(window)
+        self.wait_disp()
+        words = sum(c >> 48 & cases.FULL for c in self.commands[mark:] if c >> 88 == cases.SEND)
+        total = self.commands[-1] >> 48 & cases.FULL
+        del self.commands[mark:]
+        self._command(POLL_SEND, a=words, b=total)
+
+    def finish(self, directory):
+        # As Case.finish, with the words of POLL_SEND counted among the SENDs
+        self._command(cases.END)
+        if not self.session.finished():
+            raise cases.model.OrderError(f"{self.name}: case ends with words not waited for")
+        sent = sum(c >> 48 & cases.FULL for c in self.commands if c >> 88 in (cases.SEND, POLL_SEND))
+        if sent != len(self.samples):
+            raise AssertionError("SEND and POLL_SEND counts do not match the samples")
+        folder = directory / self.name
+        folder.mkdir(parents=True, exist_ok=True)
+        lines = [f"{int(first) << 64 | word:017x}" for first, word in self.samples]
+        write_lines(folder / "samples.hex", lines)
+        write_lines(folder / "commands.hex", [f"{c:024x}" for c in self.commands])
+        write_lines(folder / "expect.hex", [f"{w:09x}" for w in self.session.output])
+
+
+def write_lines(path, lines):
+    path.write_text("\n".join([HEADER] + lines) + "\n")
+
+
+def case_status_poll():
+    case = PollCase("status_poll", 112)
+    lag = (3.4, 2.6, -1.7, -2.3)
+    displacement = (1.37, -2.61, 0.84, -1.12)
+    echoes = cases.standard_echo(case.rng, lag, displacement)
+    windows = [cases.echo_window(case.rng, echoes, k, 4.0) for k in range(PINGS + 1)]
+    case.configure(True, 700, 0, cases.gain_for(256), 100000, 256)
+    case.send(windows[0])
+    case.poll_send(windows[1:])
+    case.wait_idle()
+    case.read(STATUS)
+    case.read(PING_COUNT)
+    case.read(LOST_COUNT)
+    case.read(DROP_COUNT)
+    if len(case.searches) != PINGS:
+        raise AssertionError(f"status_poll: {len(case.searches)} searches, expected {PINGS}")
+    for result in case.searches:
+        cases.expect_close(result, displacement, 0.05, "status_poll")
+        if any(p.fault for p in result.peaks):
+            raise AssertionError("status_poll: a beam is faulted")
+    return case
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
+    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
+    arguments = parser.parse_args()
+    case = case_status_poll()
+    case.finish(arguments.out)
+    print(case.summary())
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
