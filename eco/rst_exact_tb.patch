diff -ru a/tb/perlis_ct_model.sv b/tb/perlis_ct_model.sv
--- a/tb/perlis_ct_model.sv
+++ b/tb/perlis_ct_model.sv
@@ -434,6 +434,15 @@
       end
     end
 
+    // Take a reset only at the sender's next sequence, or from a responder in SYN_SENT only when it
+    // acknowledges the SYN exactly
+    if (is_rst && own_known && sequence_number != next_seq_of(record, direction)) begin
+      return DROP_WINDOW;
+    end
+    if (is_rst && !own_known && (!flags[4] || acknowledgment != next_seq_of(record, !direction))) begin
+      return DROP_WINDOW;
+    end
+
     // Update the record
     segment_end = sequence_number + 32'(descriptor[LENGTH +: 16]) + 32'(flags[1]) + 32'(flags[0]);
     if (!own_known || reopen || signed_above(segment_end, next_seq_of(record, direction))) begin
diff -ru a/tb/perlis_ct_rules.sv b/tb/perlis_ct_rules.sv
--- a/tb/perlis_ct_rules.sv
+++ b/tb/perlis_ct_rules.sv
@@ -22,6 +22,8 @@
 
   class rules_tests extends bench_runs;
     rule_case_t cases [$];
+    int         reset_set;
+    int         reset_drops;
 
     function new(input bench_env environment, input int seed);
       super.new(environment, seed);
@@ -191,6 +193,294 @@
       env.note($sformatf("%0d window edge cases", wanted.num()));
     endtask
 
+    // Lane of the reset rule cases, whose window-drop counter they count alone
+    localparam int RESET_LANE = 6;
+
+    // A session of the reset rule cases in a set of its own, away from the sets of the sweeps before
+    function tcp_session reset_session(input logic [3:0] state, input int scale = -1);
+      tcp_session session;
+      reset_set++;
+      if (reset_set == 32 || reset_set == 64) begin
+        reset_set++;
+      end
+      session = new_session(RESET_LANE, reset_set);
+      if (scale >= 0) begin
+        session.wscale[0] = 4'(scale);
+        session.wscale[1] = 4'(scale);
+      end
+      install(session, state);
+      return session;
+    endfunction
+
+    // Hold a verdict code to the one given, and count the window drops
+    function void check_code(input string name, input int handle, input logic [7:0] code);
+      if (code[3:0] == DROP_WINDOW) begin
+        reset_drops++;
+      end
+      if (!env.codes.exists(handle) || env.codes[handle] !== code) begin
+        env.report($sformatf("reset rule case %s: handle %h got code %h, expected %h", name, handle,
+                             env.codes.exists(handle) ? env.codes[handle] : 8'hxx, code));
+      end else begin
+        env.note($sformatf("reset rule case %s: code %h", name, code));
+      end
+    endfunction
+
+    // Send one packet of a session alone and check its verdict code
+    task expect_code(input string name, input tcp_session session, input bit direction, input logic [7:0] flags,
+                     input logic [31:0] sequence_number, input logic [31:0] acknowledgment,
+                     input logic [7:0] code, input logic [15:0] length = 16'd0);
+      int handle;
+      handle = env.send(session.lane % 2, session.packet(direction, flags, sequence_number, acknowledgment, length,
+                                                         16'd0));
+      wait_quiet(400, name);
+      check_code(name, handle, code);
+    endtask
+
+    // A segment and an RST of one session, the RST sent the given cycles after the segment on the same stream
+    // The segment is accepted and moves the sender's next sequence on by its length. The RST's sequence is the
+    // segment's end or its start. Until the segment's write-back can be read, only the forwarded record holds the
+    // end, while the SRAM still holds the start.
+    task reset_behind_segment(input string name, input int spacing, input bit at_end, input logic [7:0] code);
+      tcp_session session;
+      descriptor_item items [2];
+      int handles [2];
+      logic [31:0] start_sequence;
+      logic [31:0] sequence_number;
+      longint start;
+      longint gap;
+      bit direction;
+      session = reset_session(ESTABLISHED);
+      settle_installs();
+      direction = spacing % 2 == 0;
+      start_sequence = session.next_seq[direction];
+      start = env.cycle + 4;
+      handles[0] = env.send(0, session.packet(direction, FLAG_ACK | FLAG_PSH, start_sequence,
+                                              session.next_seq[!direction], 16'd700, 16'd0), start, 1);
+      items[0] = env.stream0[env.stream0.size() - 1];
+      session.next_seq[direction] = start_sequence + 32'd700;
+      sequence_number = at_end ? session.next_seq[direction] : start_sequence;
+      handles[1] = env.send(0, session.packet(direction, FLAG_RST, sequence_number, 32'd0, 16'd0, 16'd0),
+                            start + spacing, 1);
+      items[1] = env.stream0[env.stream0.size() - 1];
+      wait_quiet(400, name);
+      check_code({name, ", segment"}, handles[0], {ESTABLISHED, ACCEPT});
+      check_code({name, ", RST"}, handles[1], code);
+
+      // Confirm the distance between the two lookups from the cycles of their verdicts
+      if (env.latencies.exists(handles[0]) && env.latencies.exists(handles[1])) begin
+        gap = items[1].accepted + env.latencies[handles[1]] - items[0].accepted - env.latencies[handles[0]];
+        env.note($sformatf("reset rule case %s: RST sent %0d and looked up %0d cycles after the segment", name,
+                           items[1].accepted - items[0].accepted, gap));
+        if (spacing == 1 && gap != 2) begin
+          env.report($sformatf("reset rule case %s: the RST was looked up %0d cycles after the segment, not 2", name,
+                               gap));
+        end
+      end
+
+      // Show the state and the next sequence that the record kept
+      if (code[3:0] == ACCEPT) begin
+        expect_code({name, ", ACK after"}, session, !direction, FLAG_ACK, session.next_seq[!direction],
+                    session.next_seq[direction], {CLOSED, DROP_STATE});
+      end else begin
+        expect_code({name, ", exact RST after"}, session, direction, FLAG_RST, session.next_seq[direction], 32'd0,
+                    {CLOSED, ACCEPT});
+      end
+    endtask
+
+    // The exact-sequence reset rule in every state that takes an RST, on one lane
+    task reset_rule();
+      tcp_session session;
+      tcp_session kept;
+      tcp_session other;
+      tcp_session third;
+      logic [31:0] next [2];
+      logic [31:0] value;
+      int window;
+      bit d;
+      env.note($sformatf("reset rule cases in lane %0d", RESET_LANE));
+      reset_set = 19;
+      reset_drops = 0;
+      clear_counter(RESET_LANE + 1, REG_WINDOW_DROPS);
+
+      // Case rst_exact
+      session = reset_session(ESTABLISHED);
+      settle_installs();
+      d = !session.orig;
+      expect_code("rst_exact", session, d, FLAG_RST | FLAG_ACK, session.next_seq[d], session.next_seq[!d],
+                  {CLOSED, ACCEPT});
+      expect_code("rst_exact, ACK after", session, !d, FLAG_ACK, session.next_seq[!d], session.next_seq[d],
+                  {CLOSED, DROP_STATE});
+
+      // Case rst_exact_ack_beyond
+      session = reset_session(ESTABLISHED);
+      settle_installs();
+      d = session.orig;
+      expect_code("rst_exact_ack_beyond", session, d, FLAG_RST | FLAG_ACK, session.next_seq[d],
+                  session.next_seq[!d] + 32'd1, {ESTABLISHED, DROP_WINDOW});
+      expect_code("rst_exact_ack_beyond, exact RST after", session, d, FLAG_RST, session.next_seq[d], 32'd0,
+                  {CLOSED, ACCEPT});
+
+      // Case rst_in_window_inexact, with the state and both next sequences kept
+      session = reset_session(ESTABLISHED);
+      settle_installs();
+      d = !session.orig;
+      next[0] = session.next_seq[0];
+      next[1] = session.next_seq[1];
+      window = 65535 << (session.wscale[d] > 14 ? 14 : session.wscale[d]);
+      expect_code("rst_in_window_inexact, ahead", session, d, FLAG_RST, next[d] + 32'd100, 32'd0,
+                  {ESTABLISHED, DROP_WINDOW}, 16'd200);
+      expect_code("rst_in_window_inexact, behind", session, d, FLAG_RST | FLAG_ACK, next[d] - 32'd1, next[!d],
+                  {ESTABLISHED, DROP_WINDOW});
+      expect_code("rst_in_window_inexact, window edge", session, d, FLAG_RST, next[d] + 32'(window), 32'd0,
+                  {ESTABLISHED, DROP_WINDOW});
+      expect_code("rst_in_window_inexact, ACK after", session, !d, FLAG_ACK, next[!d], next[d],
+                  {ESTABLISHED, ACCEPT});
+      expect_code("rst_in_window_inexact, exact RST after", session, d, FLAG_RST, next[d], 32'd0,
+                  {CLOSED, ACCEPT});
+
+      // Case rst_single_bit_offsets, each in-window difference of one bit at the widest window
+      session = reset_session(ESTABLISHED, 14);
+      settle_installs();
+      d = session.orig;
+      for (int position = 0; position < 30; position++) begin
+        expect_code($sformatf("rst_single_bit_offsets, bit %0d", position), session, d, FLAG_RST,
+                    session.next_seq[d] + (32'd1 << position), 32'd0, {ESTABLISHED, DROP_WINDOW});
+      end
+      expect_code("rst_single_bit_offsets, exact RST after", session, d, FLAG_RST, session.next_seq[d], 32'd0,
+                  {CLOSED, ACCEPT});
+
+      // Case rst_in_window_refreshes_age
+      // Both sessions are installed together, kept in way 0, and age for two epochs. A dropped RST of kept then
+      // renews its age, so an install two epochs later evicts other from way 1 rather than kept from way 0.
+      env.note("reset rule case rst_in_window_refreshes_age: a dropped RST renews the age of its record");
+      reset_set++;
+      kept = new_session(RESET_LANE, reset_set);
+      other = new_session(RESET_LANE, reset_set);
+      third = new_session(RESET_LANE, reset_set);
+      install(kept, ESTABLISHED);
+      install(other, ESTABLISHED);
+      settle_installs();
+      cycles(2600);
+      expect_code("rst_in_window_refreshes_age, inexact RST", kept, kept.orig, FLAG_RST,
+                  kept.next_seq[kept.orig] + 32'd1, 32'd0, {ESTABLISHED, DROP_WINDOW});
+      cycles(2600);
+      install(third, ESTABLISHED);
+      settle_installs();
+      expect_code("rst_in_window_refreshes_age, kept", kept, kept.orig, FLAG_ACK, kept.next_seq[kept.orig],
+                  kept.next_seq[!kept.orig], {ESTABLISHED, ACCEPT});
+      expect_code("rst_in_window_refreshes_age, other", other, other.orig, FLAG_ACK, other.next_seq[other.orig],
+                  other.next_seq[!other.orig], {NONE, MISS});
+      expect_code("rst_in_window_refreshes_age, third", third, third.orig, FLAG_ACK, third.next_seq[third.orig],
+                  third.next_seq[!third.orig], {ESTABLISHED, ACCEPT});
+
+      // Cases of a responder's RST in SYN_SENT, whose sequence is unknown
+      session = reset_session(SYN_SENT);
+      settle_installs();
+      d = !session.orig;
+      expect_code("syn_sent_rst_without_ack", session, d, FLAG_RST, random.next(), 32'd0, {SYN_SENT, DROP_WINDOW});
+      expect_code("syn_sent_rst_without_ack, acknowledgment field exact", session, d, FLAG_RST, random.next(),
+                  session.next_seq[!d], {SYN_SENT, DROP_WINDOW});
+      expect_code("syn_sent_rst_without_ack, SYN-ACK after", session, d, FLAG_SYN | FLAG_ACK, random.next(),
+                  session.next_seq[!d], {SYN_RECV, ACCEPT});
+      session = reset_session(SYN_SENT);
+      settle_installs();
+      d = !session.orig;
+      expect_code("syn_sent_rst_wrong_ack, behind", session, d, FLAG_RST | FLAG_ACK, random.next(),
+                  session.next_seq[!d] - 32'd1, {SYN_SENT, DROP_WINDOW});
+      expect_code("syn_sent_rst_wrong_ack, ahead", session, d, FLAG_RST | FLAG_ACK, random.next(),
+                  session.next_seq[!d] + 32'd1, {SYN_SENT, DROP_WINDOW});
+      expect_code("syn_sent_rst_wrong_ack, half the space away", session, d, FLAG_RST | FLAG_ACK, random.next(),
+                  session.next_seq[!d] + 32'h8000_0000, {SYN_SENT, DROP_WINDOW});
+      expect_code("syn_sent_rst_wrong_ack, SYN-ACK after", session, d, FLAG_SYN | FLAG_ACK, random.next(),
+                  session.next_seq[!d], {SYN_RECV, ACCEPT});
+      session = reset_session(SYN_SENT);
+      settle_installs();
+      d = !session.orig;
+      expect_code("syn_sent_rst_acknowledging_syn", session, d, FLAG_RST | FLAG_ACK, random.next(),
+                  session.next_seq[!d], {CLOSED, ACCEPT});
+      expect_code("syn_sent_rst_acknowledging_syn, SYN-ACK after", session, d, FLAG_SYN | FLAG_ACK, random.next(),
+                  session.next_seq[!d], {CLOSED, DROP_STATE});
+      session = reset_session(SYN_SENT);
+      settle_installs();
+      d = session.orig;
+      expect_code("syn_sent_rst_from_originator, inexact", session, d, FLAG_RST, session.next_seq[d] + 32'd1, 32'd0,
+                  {SYN_SENT, DROP_WINDOW});
+      expect_code("syn_sent_rst_from_originator, exact", session, d, FLAG_RST, session.next_seq[d], 32'd0,
+                  {CLOSED, ACCEPT});
+
+      // Case rst_after_lost_segment, the known limit
+      // The lane accepts a segment that is then lost, so the sender's RST at the peer's acknowledgment lies
+      // behind the next sequence that the lane holds, and every retry is dropped.
+      session = reset_session(ESTABLISHED);
+      settle_installs();
+      d = session.orig;
+      next[d] = session.next_seq[d];
+      expect_code("rst_after_lost_segment, segment", session, d, FLAG_ACK | FLAG_PSH, next[d], session.next_seq[!d],
+                  {ESTABLISHED, ACCEPT}, 16'd1000);
+      expect_code("rst_after_lost_segment, peer's acknowledgment", session, !d, FLAG_ACK, session.next_seq[!d],
+                  next[d], {ESTABLISHED, ACCEPT});
+      for (int retry = 0; retry < 3; retry++) begin
+        expect_code($sformatf("rst_after_lost_segment, RST try %0d", retry + 1), session, d, FLAG_RST, next[d], 32'd0,
+                    {ESTABLISHED, DROP_WINDOW});
+      end
+      expect_code("rst_after_lost_segment, ACK after", session, !d, FLAG_ACK, session.next_seq[!d], next[d],
+                  {ESTABLISHED, ACCEPT});
+
+      // Cases of an RST in CLOSED
+      session = reset_session(CLOSED);
+      settle_installs();
+      d = !session.orig;
+      expect_code("closed_rst_exact", session, d, FLAG_RST, session.next_seq[d], 32'd0, {CLOSED, ACCEPT});
+      expect_code("closed_rst_inexact, ahead", session, d, FLAG_RST, session.next_seq[d] + 32'd1, 32'd0,
+                  {CLOSED, DROP_WINDOW});
+      expect_code("closed_rst_inexact, behind", session, d, FLAG_RST | FLAG_ACK, session.next_seq[d] - 32'd1,
+                  session.next_seq[!d], {CLOSED, DROP_WINDOW});
+      expect_code("closed_rst_exact, again", session, d, FLAG_RST | FLAG_ACK, session.next_seq[d],
+                  session.next_seq[!d], {CLOSED, ACCEPT});
+
+      // Case closed_rst_with_fin, whose end moves the next sequence on in CLOSED too
+      expect_code("closed_rst_with_fin", session, d, FLAG_RST | FLAG_FIN, session.next_seq[d], 32'd0,
+                  {CLOSED, ACCEPT});
+      expect_code("closed_rst_with_fin, RST at the old next sequence", session, d, FLAG_RST, session.next_seq[d],
+                  32'd0, {CLOSED, DROP_WINDOW});
+      expect_code("closed_rst_with_fin, RST past the flag", session, d, FLAG_RST, session.next_seq[d] + 32'd1, 32'd0,
+                  {CLOSED, ACCEPT});
+
+      // Cases of an RST with SYN or FIN, which is class RST and whose end counts the flag
+      for (int variant = 0; variant < 2; variant++) begin
+        string name;
+        logic [7:0] flags;
+        name = variant == 0 ? "rst_with_syn" : "rst_with_fin";
+        flags = variant == 0 ? FLAG_RST | FLAG_SYN : FLAG_RST | FLAG_FIN | FLAG_ACK;
+        session = reset_session(ESTABLISHED);
+        settle_installs();
+        d = variant == 0 ? session.orig : !session.orig;
+        next[d] = session.next_seq[d];
+        expect_code({name, ", inexact"}, session, d, flags, next[d] + 32'd5, session.next_seq[!d],
+                    {ESTABLISHED, DROP_WINDOW});
+        expect_code({name, ", exact"}, session, d, flags, next[d], session.next_seq[!d], {CLOSED, ACCEPT});
+        expect_code({name, ", RST at the old next sequence"}, session, d, FLAG_RST, next[d], 32'd0,
+                    {CLOSED, DROP_WINDOW});
+        expect_code({name, ", RST past the flag"}, session, d, FLAG_RST, next[d] + 32'd1, 32'd0, {CLOSED, ACCEPT});
+      end
+
+      // Cases of an RST right behind a segment of its session, exact against the forwarded or the stale record
+      for (int spacing = 1; spacing <= 7; spacing++) begin
+        reset_behind_segment($sformatf("rst_exact_forwarded, spacing %0d", spacing), spacing, 1, {CLOSED, ACCEPT});
+        reset_behind_segment($sformatf("rst_exact_stale, spacing %0d", spacing), spacing, 0,
+                             {ESTABLISHED, DROP_WINDOW});
+      end
+
+      // Case window_drop_count
+      ring_read(RESET_LANE + 1, REG_WINDOW_DROPS, value);
+      if (value !== 32'(reset_drops)) begin
+        env.report($sformatf("reset rule case window_drop_count: lane %0d WINDOW_DROPS reads %0d, expected %0d",
+                             RESET_LANE, value, reset_drops));
+      end else begin
+        env.note($sformatf("reset rule case window_drop_count: WINDOW_DROPS reads %0d", value));
+      end
+    endtask
+
     // Prepare a record by raw write, send the case, then probe the new record from the other side
     task run_rules();
       tcp_session sessions [LANE_COUNT];
@@ -199,6 +489,7 @@
       boot();
       near_endpoints();
       window_edges();
+      reset_rule();
       list_cases();
       env.note($sformatf("%0d rule cases, eight at a time", cases.size()));
       env.pause_percent[0] = 0;
