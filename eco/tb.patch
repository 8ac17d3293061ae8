diff --git a/tb/rae_tb.sv b/tb/rae_tb.sv
index 15a04c9..5cf05df 100644
--- a/tb/rae_tb.sv
+++ b/tb/rae_tb.sv
@@ -190,11 +190,11 @@ module rae_tb;
     .evt_data     (evt_data)
   );
 
-  // lane count and the table depths that follow it
+  // lane count and table depths
   localparam int LANES = `RAE_LANES;
   localparam int LANE_RATE = 1000 * LANES / 4;
-  localparam int WINDOW_ENTRIES = (LANES == 4) ? 32 : 16;
-  localparam int MESSAGE_ENTRIES = (LANES == 4) ? 64 : 32;
+  localparam int WINDOW_ENTRIES = rae_pkg::WIN_ENTRIES;
+  localparam int MESSAGE_ENTRIES = rae_pkg::MSG_ENTRIES;
 
   // WIN_LO read from the address phase to hreadyout high, in hclk cycles. The acknowledge toggle flips
   // 12 clk edges after the address edge (13.75 to 15 ns), so the third hclk edge captures it and the
@@ -322,9 +322,10 @@ module rae_tb;
     check(value == expected, $sformatf("%s: window %0d reads 0x%016h, expected 0x%016h", what, w, value, expected));
   endtask
 
-  // At four lanes the active-window count needs a sixth bit, which STATUS carries in bit 15.
+  // A 32-entry active-window table needs a sixth bit of the count, which STATUS carries in bit 15.
+  // With 16 entries that bit is reserved.
   function automatic int status_active(logic [31:0] status);
-    return (LANES == 4) ? int'({status[15], status[9:5]}) : int'(status[9:5]);
+    return (WINDOW_ENTRIES > 16) ? int'({status[15], status[9:5]}) : int'(status[9:5]);
   endfunction
 
   task automatic expect_status(input int firmware, input int active, input int waiting, input string what);
@@ -340,8 +341,8 @@ module rae_tb;
     if (waiting >= 0)
       check(int'(status[14:10]) == waiting, $sformatf("%s: STATUS wait-list entries %0d, expected %0d", what,
                                                       status[14:10], waiting));
-    check(status[31:16] == 0 && (LANES == 4 || !status[15]), $sformatf("%s: STATUS reserved bits read 0x%08h",
-                                                                       what, status));
+    check(status[31:16] == 0 && (WINDOW_ENTRIES > 16 || !status[15]),
+          $sformatf("%s: STATUS reserved bits read 0x%08h", what, status));
   endtask
 
   task automatic expect_fence(input string what);
@@ -803,11 +804,11 @@ module rae_tb;
     check_rate(rate, "one- and two-beat messages in turn");
     measure_stream(1200, 3, 20, "one_to_three_20_windows", rate);
     check_rate(rate, "one- to three-beat messages over 20 windows");
+    // Each of the 20 windows keeps its entry for the whole round trip, so a 16-entry table falls far
+    // short of the lane rate here. The 32-entry table must reach it.
     measure_stream(1000, 1, 20, "onebeat_20_windows", rate);
-    $display("one-beat over 20 windows: %0d beats per 1000 cycles", rate);
-    // The released block's 16 active-window entries hold this rate far under two lanes' rate, so it is only printed.
-    if (LANES == 4)
-      check_rate(rate, "one-beat messages over 20 windows");
+    $display("FIGURE onebeat20_beats_per_kcycle %0d", rate);
+    check_rate(rate, "one-beat messages over 20 windows");
 
     window_reads_under_stream();
   endtask
@@ -1110,7 +1111,13 @@ module rae_tb;
     longint      reads_before;
     longint      beats_before;
     longint      started;
+    longint      writes_before;
+    longint      waits_before;
     logic [3:0]  op;
+    int          closers[$];
+    int          held[$];
+    int          closed_window;
+    int          waited;
     deadline_cycles = 120000;
     u_mem.latency = 40;
     post_open_windows(0, WINDOW_ENTRIES + 1);
@@ -1187,6 +1194,98 @@ module rae_tb;
     expect_status(0, 0, 0, "after the window limit");
     post_window(WINDOW_ENTRIES, epoch_of[WINDOW_ENTRIES], 16, 0, WIN_OPEN);
 
+    // When the active-window table is as deep as the message table, the case above also runs out of
+    // message credits. Here closed windows whose WAIT_DONE cannot be taken fill the table instead, and
+    // they hold no message-table entry.
+    closed_window = WINDOW_ENTRIES + 1;
+    held.delete();
+    closers.delete();
+    for (int i = 0; i < 4; i++) begin
+      epoch_of[closed_window + i] = 1 + $urandom_range(16'h7FFE);
+      post_window(closed_window + i, epoch_of[closed_window + i], 1, 1, WIN_OPEN);
+      held.push_back(send(OP_MUL, 1, closed_window + i, 57, epoch_of[closed_window + i], new_tag(),
+                          43'(next_line * 2 + 4 * i)));
+    end
+    next_line += 16;
+    foreach (held[i])
+      expect_event(held[i], EVT_FIRMWARE, $sformatf("firmware operation on closing window %0d", closed_window + i));
+    for (int i = 0; i < 4; i++)
+      closers.push_back(send(OP_COMPLETE, 1, closed_window + i, 57, epoch_of[closed_window + i], new_tag(), 43'd0));
+    foreach (closers[i])
+      expect_event(closers[i], EVT_COMPLETE_ACK, $sformatf("COMPLETE of window %0d", closed_window + i));
+    expect_status(15, 4, 0, "four closed windows behind their firmware operations");
+
+    // The event queue holds eight events. The port is held before ten operations on window 0, so the
+    // last two stay in flight and keep that window in the table too.
+    u_events.blocked = 1;
+    serials.delete();
+    writes_before = score.write_requests;
+    for (int i = 0; i < 10; i++)
+      serials.push_back(send(OP_ADD, 1, 0, 58, epoch_of[0], new_tag(), 43'(next_line * 2 + 4 * i)));
+    next_line += 48;
+    waited = 0;
+    while (score.write_requests < writes_before + 10 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check(score.write_requests == writes_before + 10, "operations on window 0 did not write back with events held");
+    clocks(20);
+
+    // FW_DONE leaves each closed window with nothing in flight and its WAIT_DONE owed
+    waits_before = score.kind_count[EVT_WAIT_DONE];
+    foreach (held[i])
+      release_message(message(held[i]));
+    clocks(20);
+    expect_status(0, 5, 0, "closed windows waiting for WAIT_DONE");
+
+    u_mem.hold_responses = 1;
+    for (int w = 1; w < WINDOW_ENTRIES - 4; w++)
+      serials.push_back(send(OP_ADD, 1, w, 58, epoch_of[w], new_tag(), 43'(next_line * 2 + 4 * w)));
+    next_line += 2 * WINDOW_ENTRIES + 8;
+    wait_reads_owed(WINDOW_ENTRIES - 5, "one message to each open window beside the closed ones");
+    clocks(50);
+    expect_status(0, WINDOW_ENTRIES, 0, "open windows and closed windows waiting for WAIT_DONE");
+
+    // one window more stalls unaccepted although message-table entries are free
+    reads_before = score.read_requests;
+    stalled.delete();
+    for (int i = 0; i < 13; i++)
+      stalled.push_back(send(OP_ADD, 1, WINDOW_ENTRIES, 59, epoch_of[WINDOW_ENTRIES], new_tag(),
+                             43'(next_line * 2 + 4 * i)));
+    next_line += 64;
+    clocks(150);
+    beats_before = score.beats;
+    clocks(200);
+    check(score.read_requests == reads_before,
+          $sformatf("window %0d read memory while closed windows filled the active-window table", WINDOW_ENTRIES));
+    check(score.beats == beats_before && u_ingress.queued() > 0,
+          $sformatf("in_ready did not stall behind window %0d with the table full of closed windows", WINDOW_ENTRIES));
+    expect_status(0, WINDOW_ENTRIES, 0, "window beyond a table holding closed windows");
+
+    // taking the WAIT_DONE events frees their entries, and the stalled window goes ahead with memory still held
+    u_events.blocked = 0;
+    waited = 0;
+    while (score.read_requests == reads_before && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check(score.read_requests > reads_before,
+          $sformatf("window %0d read nothing within 1000 cycles of the event port's release", WINDOW_ENTRIES));
+    $display("closed-window stall: %0d windows active, window %0d read memory %0d cycles after the event port's release",
+             WINDOW_ENTRIES, WINDOW_ENTRIES, waited);
+    u_mem.hold_responses = 0;
+    foreach (serials[i])
+      expect_event(serials[i], EVT_DONE, $sformatf("operation %0d beside the closed windows", i));
+    foreach (stalled[i])
+      expect_event(stalled[i], EVT_DONE, $sformatf("message %0d to the window beyond the closed windows", i));
+    wait_settled(4000);
+    check(score.kind_count[EVT_WAIT_DONE] == waits_before + 4,
+          $sformatf("%0d WAIT_DONE events for four closed windows", score.kind_count[EVT_WAIT_DONE] - waits_before));
+    for (int i = 0; i < 4; i++)
+      expect_window(closed_window + i, window_entry(epoch_of[closed_window + i], 1, 0, WIN_CLOSED, 0),
+                    "closed by its COMPLETE");
+    expect_status(0, 0, 0, "after the closed-window stall");
+
     // a full message table stalls the next message unaccepted, which then sees a post made meanwhile
     u_mem.hold_responses = 1;
     serials.delete();
diff --git a/tb/runs.txt b/tb/runs.txt
index 4d0892d..32ccffb 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,8 +1,8 @@
 +test=workload         sustained 1 to 8 beat messages over 8 windows, every hardware operation, no line conflicts, memory always ready at 40 cycles; checks the rate against 99% of the lane rate (495 at two lanes, 990 at four) and the lane rate as a ceiling, prints it, LANES (from RAE_LANES, 2 by default) and the traffic and idle windows
-+test=onebeat          header-to-read latency on an idle engine (at most 7 cycles); back-to-back one-beat messages at 16 cycles of read latency and line-crossing two-beat messages at 40, each at one beat per 4/LANES cycles; then at 40 cycles and against the same rate: 1000 one-beat messages, one- and two-beat messages in turn, one- to three-beat messages over 20 windows, and one-beat messages over 20 windows (checked at four lanes; printed at two, where the 16 active-window entries limit it); a WIN_LO read timed on an idle engine and under a full-rate one-beat stream, at most WIN_ACCESS_MAX_HCLK (10 hclk cycles), with the stream's rate checked around it
++test=onebeat          header-to-read latency on an idle engine (at most 7 cycles); back-to-back one-beat messages at 16 cycles of read latency and line-crossing two-beat messages at 40, each at one beat per 4/LANES cycles; then at 40 cycles and against the same rate: 1000 one-beat messages, one- and two-beat messages in turn, one- to three-beat messages over 20 windows, and one-beat messages over 20 windows (printed as FIGURE onebeat20_beats_per_kcycle; it needs the 32 active-window entries, and 16 entries give about 262 at two lanes); a WIN_LO read timed on an idle engine and under a full-rate one-beat stream, at most WIN_ACCESS_MAX_HCLK (10 hclk cycles), with the stream's rate checked around it
 +test=random +seed=1   random operations, sizes, windows, stale and closed epochs, an unposted window, reserved opcodes and firmware operations with tags shared across origins, on a small set of colliding lines, with random backpressure on every port; memory, events and fence end to end
 +test=random +seed=2   as above with another seed, read latency and backpressure mix
-+test=conflict         same-line order, colliding keys, a message whose two lines collide, address wrap, the active-window stall (one window more than the table's 16 entries at two lanes, 32 at four) and the full message-table stall (32 entries at two lanes, 64 at four), a post meanwhile taken and seen in both, each active-window entry in turn holding one window with every message-table entry in flight (a firmware operation keeps the window in its entry while the lower ones drain), a full wait list (the seventeenth stalls unaccepted and sees a post made meanwhile, a later line waiting for room keeps its window busy, release order, recovery); after a reset of both domains, refusals beside a full wait list (sixteen waiters on one line behind a held read response; an ADD to an unposted window, an ADD of an earlier epoch, an ADD and a COMPLETE to a closed window, a reserved opcode and a COMPLETE each get their event within 50 cycles while the list stays full); after another such reset, ADDs on two lines 4096 apart (same low line bits, different keys), the earlier retiring while the later one's read response is held, with every count of messages in flight ahead of the later one from a full message table down and back up (the later one gets DONE within 100 cycles of the release)
++test=conflict         same-line order, colliding keys, a message whose two lines collide, address wrap, the active-window stall (one window more than the table's 32 entries, which at two lanes also fills the message table), the same stall with message-table entries free (four windows closed by COMPLETE keep their entries while the event port is held and their WAIT_DONE events cannot be taken, beside open windows with reads owed; the next window is neither accepted nor read while STATUS shows a full table, and goes ahead once the events are taken), the full message-table stall (32 entries at two lanes, 64 at four), a post meanwhile taken and seen in both, each active-window entry in turn holding one window with every message-table entry in flight (a firmware operation keeps the window in its entry while the lower ones drain), a full wait list (the seventeenth stalls unaccepted and sees a post made meanwhile, a later line waiting for room keeps its window busy, release order, recovery); after a reset of both domains, refusals beside a full wait list (sixteen waiters on one line behind a held read response; an ADD to an unposted window, an ADD of an earlier epoch, an ADD and a COMPLETE to a closed window, a reserved opcode and a COMPLETE each get their event within 50 cycles while the list stays full); after another such reset, ADDs on two lines 4096 apart (same low line bits, different keys), the earlier retiring while the later one's read response is held, with every count of messages in flight ahead of the later one from a full message table down and back up (the later one gets DONE within 100 cycles of the release)
 +test=epochs           early retries, unposted windows retrying every epoch, posts racing two origins' streams with resends, stale and closed epochs, COMPLETE and WAIT_DONE, epoch wrap, post to a busy window, fence full and overflow with the clean bit (only epoch retries take entries), FENCE_CLEAR
 +test=firmware         firmware payload registers, FW_DONE by entry and tag (refused for another tag, an empty entry or one waiting for its lines), a later operation and WAIT_DONE held until FW_DONE, the fifth firmware operation (a post meanwhile is taken and seen), shared tags across origins, a full wait list behind firmware (a post meanwhile is taken and seen); after a reset of both domains, operations retiring around a held line (an ADD to another window beside an ADD waiting for a held FADD32 gets DONE within 100 cycles of its write, and a post to that window 200 cycles later gets OKAY; twice the message table of one- to three-beat ADDs on other lines all get DONE while a FADD32 is held; a one-line ADD on the first line of a two-line ADD whose second line waits for a held FMUL gets DONE after it); after another such reset, stalls that end once their own resource is back (twice the message table of one-beat ADDs beside four held firmware operations all finish; 60 RETRY, COMPLETE_ACK or BAD_OP messages behind a full message table, then a full active-window table, with the event port held for 200 cycles, all answered within 600 cycles of its release; with both tables full, where the message table is at least twice the active-window table, a stalled ADD reads memory once the oldest ADD of every window retires); after another such reset, an FMUL waiting behind a held FADD32 on its line while a later ADD (where the message table has room) and four reserved opcodes are decided, with 63 down to 0 messages ahead (31 at two lanes), whose FIRMWARE event names entry 1, the lowest free when it was accepted
 +test=ahb              reset values, refusal before READY, reserved bits, window read-back and staging, errors for non-word, unmapped and deselected transfers, ERRORS write-one-to-clear, framing errors and dropped beats
