--- a/tb/perlis_ct_model.sv
+++ b/tb/perlis_ct_model.sv
@@ -32,6 +32,7 @@
   localparam logic [3:0] MISS        = 4'd2;
   localparam logic [3:0] DROP_WINDOW = 4'd3;
   localparam logic [3:0] DROP_STATE  = 4'd4;
+  localparam logic [3:0] CHALLENGE   = 4'd5;
 
   // Connection states
   localparam logic [3:0] NONE        = 4'd0;
@@ -414,7 +415,12 @@
       reopen = 0;
       next_state = CLOSED;
     end
+
+    // Challenge a SYN or SYN-ACK in a synchronized state
     if (!accepted) begin
+      if ((is_syn || is_syn_ack) && record.state >= ESTABLISHED && record.state <= LAST_ACK) begin
+        return CHALLENGE;
+      end
       return DROP_STATE;
     end
 
@@ -1264,7 +1270,7 @@
       if (seen[3:0] == DROP_WINDOW) begin
         window_drops++;
       end
-      if (seen[3:0] == DROP_STATE) begin
+      if (seen[3:0] == DROP_STATE || seen[3:0] == CHALLENGE) begin
         state_drops++;
       end
       return "";
--- a/tb/perlis_ct_rules.sv
+++ b/tb/perlis_ct_rules.sv
@@ -24,6 +24,8 @@
     rule_case_t cases [$];
     int         reset_set;
     int         reset_drops;
+    int         challenge_set;
+    int         challenge_drops;
 
     function new(input bench_env environment, input int seed);
       super.new(environment, seed);
@@ -481,6 +483,394 @@
       end
     endtask
 
+    // Lane of the challenge rule cases, whose state-drop counter they count alone
+    localparam int CHALLENGE_LANE = 2;
+
+    function string state_name(input logic [3:0] state);
+      case (state)
+        NONE: return "NONE";
+        SYN_SENT: return "SYN_SENT";
+        SYN_RECV: return "SYN_RECV";
+        ESTABLISHED: return "ESTABLISHED";
+        FIN_WAIT_O: return "FIN_WAIT_O";
+        FIN_WAIT_R: return "FIN_WAIT_R";
+        LAST_ACK: return "LAST_ACK";
+        TIME_WAIT: return "TIME_WAIT";
+        CLOSED: return "CLOSED";
+        default: return $sformatf("state %0d", state);
+      endcase
+    endfunction
+
+    // A set of its own for each challenge case, away from the sets of the sweeps before
+    function int challenge_next_set();
+      challenge_set++;
+      if (challenge_set == 32 || challenge_set == 64) begin
+        challenge_set++;
+      end
+      return challenge_set;
+    endfunction
+
+    function tcp_session challenge_session(input logic [3:0] state);
+      tcp_session session;
+      session = new_session(CHALLENGE_LANE, challenge_next_set());
+      install(session, state);
+      return session;
+    endfunction
+
+    // Hold a verdict code to the one given, and count the state drops
+    function void check_challenge(input string name, input int handle, input logic [7:0] code);
+      if (code[3:0] == DROP_STATE || code[3:0] == CHALLENGE) begin
+        challenge_drops++;
+      end
+      if (!env.codes.exists(handle) || env.codes[handle] !== code) begin
+        env.report($sformatf("challenge rule case %s: handle %h got code %h, expected %h", name, handle,
+                             env.codes.exists(handle) ? env.codes[handle] : 8'hxx, code));
+      end else begin
+        env.note($sformatf("challenge rule case %s: code %h", name, code));
+      end
+    endfunction
+
+    // Send one packet of a session alone and check its verdict code
+    task expect_challenge(input string name, input tcp_session session, input bit direction, input logic [7:0] flags,
+                          input logic [31:0] sequence_number, input logic [31:0] acknowledgment,
+                          input logic [7:0] code, input logic [15:0] length = 16'd0);
+      int handle;
+      handle = env.send(session.lane % 2, session.packet(direction, flags, sequence_number, acknowledgment, length,
+                                                         16'd0));
+      wait_quiet(400, name);
+      check_challenge(name, handle, code);
+    endtask
+
+    // A packet that changes the state and a SYN or SYN-ACK of its session the given cycles after it on one stream
+    // Until the first packet's write-back can be read, only the forwarded record holds the new state, while the SRAM
+    // still holds the old one, which would give the second packet another verdict. Kind 0 is a FIN that ends
+    // ESTABLISHED, kind 1 the ACK that ends LAST_ACK, whose SYN reopens the session, and kind 2 the ACK that ends
+    // the handshake.
+    task syn_behind_change(input int kind, input int spacing);
+      tcp_session session;
+      descriptor_item items [2];
+      int handles [2];
+      logic [3:0] starting [3];
+      logic [7:0] first_flags [3];
+      logic [7:0] first_codes [3];
+      logic [7:0] second_codes [3];
+      logic [31:0] sequence_number;
+      string name;
+      longint start;
+      longint gap;
+      bit first_side;
+      bit second_side;
+      starting = '{ESTABLISHED, LAST_ACK, SYN_RECV};
+      first_flags = '{FLAG_FIN | FLAG_ACK, FLAG_ACK, FLAG_ACK};
+      first_codes = '{{FIN_WAIT_R, ACCEPT}, {TIME_WAIT, ACCEPT}, {ESTABLISHED, ACCEPT}};
+      second_codes = '{{FIN_WAIT_R, CHALLENGE}, {SYN_SENT, ACCEPT}, {ESTABLISHED, CHALLENGE}};
+      if (kind == 0) begin
+        name = "syn_behind_fin";
+      end else if (kind == 1) begin
+        name = "syn_behind_last_ack";
+      end else begin
+        name = "syn_ack_behind_handshake";
+      end
+      name = $sformatf("%s, spacing %0d", name, spacing);
+      session = challenge_session(starting[kind]);
+      settle_installs();
+
+      // Send the change from the responder in kind 0 and from the originator otherwise
+      first_side = kind == 0 ? !session.orig : session.orig;
+      second_side = kind == 2 ? !session.orig : session.orig;
+      start = env.cycle + 4;
+      handles[0] = env.send(0, session.packet(first_side, first_flags[kind], session.next_seq[first_side],
+                                              session.next_seq[!first_side], 16'd0, 16'd0), start, 1);
+      items[0] = env.stream0[env.stream0.size() - 1];
+      if (kind == 0) begin
+        session.next_seq[first_side] = session.next_seq[first_side] + 32'd1;
+      end
+      sequence_number = kind == 1 ? random.next() : session.next_seq[second_side];
+      handles[1] = env.send(0, session.packet(second_side, kind == 2 ? FLAG_SYN | FLAG_ACK : FLAG_SYN,
+                                              sequence_number, session.next_seq[!second_side], 16'd0, 16'd0),
+                            start + spacing, 1);
+      items[1] = env.stream0[env.stream0.size() - 1];
+      wait_quiet(400, name);
+      check_challenge({name, ", change"}, handles[0], first_codes[kind]);
+      check_challenge({name, ", SYN"}, handles[1], second_codes[kind]);
+
+      // Confirm the distance between the two lookups from the cycles of their verdicts
+      if (env.latencies.exists(handles[0]) && env.latencies.exists(handles[1])) begin
+        gap = items[1].accepted + env.latencies[handles[1]] - items[0].accepted - env.latencies[handles[0]];
+        env.note($sformatf("challenge rule case %s: SYN sent %0d and looked up %0d cycles after the change", name,
+                           items[1].accepted - items[0].accepted, gap));
+        if (spacing == 1 && gap != 2) begin
+          env.report($sformatf("challenge rule case %s: the SYN was looked up %0d cycles after the change, not 2",
+                               name, gap));
+        end
+      end
+
+      // Show the state that the record kept
+      if (kind == 1) begin
+        session.next_seq[second_side] = sequence_number + 32'd1;
+        expect_challenge({name, ", SYN-ACK after"}, session, !second_side, FLAG_SYN | FLAG_ACK, random.next(),
+                         session.next_seq[second_side], {SYN_RECV, ACCEPT});
+      end else begin
+        expect_challenge({name, ", ACK after"}, session, session.orig, FLAG_ACK, session.next_seq[session.orig],
+                         session.next_seq[!session.orig], {second_codes[kind][7:4], ACCEPT});
+      end
+    endtask
+
+    // The challenge rule and the SYN verdicts of every other state, on one lane
+    task challenge_rule();
+      logic [3:0] synchronized [4];
+      tcp_session session;
+      tcp_session unknown;
+      tcp_session kept;
+      tcp_session other;
+      tcp_session third;
+      int set;
+      logic [31:0] next [2];
+      logic [31:0] value;
+      int window;
+      bit d;
+      env.note($sformatf("challenge rule cases in lane %0d", CHALLENGE_LANE));
+      challenge_set = 19;
+      challenge_drops = 0;
+      clear_counter(CHALLENGE_LANE + 1, REG_STATE_DROPS);
+
+      // Cases of a SYN or SYN-ACK in each synchronized state from each side, in and far outside the window
+      // The record keeps its state, which the ACK after shows, and its sequence, at which the RST after is exact.
+      synchronized = '{ESTABLISHED, FIN_WAIT_O, FIN_WAIT_R, LAST_ACK};
+      foreach (synchronized[index]) begin
+        for (int side = 0; side < 2; side++) begin
+          logic [3:0] state;
+          string name;
+          state = synchronized[index];
+          session = challenge_session(state);
+          settle_installs();
+          d = side == 0 ? session.orig : !session.orig;
+          next[0] = session.next_seq[0];
+          next[1] = session.next_seq[1];
+          window = 65535 << (session.wscale[d] > 14 ? 14 : session.wscale[d]);
+          if (side == 0) begin
+            name = {state_name(state), " from the originator"};
+          end else begin
+            name = {state_name(state), " from the responder"};
+          end
+          expect_challenge({"syn_in_window, ", name}, session, d, FLAG_SYN, next[d] + 32'd100, 32'd0,
+                           {state, CHALLENGE}, 16'd200);
+          expect_challenge({"syn_far, ", name}, session, d, FLAG_SYN, next[d] + 32'h8000_0000, random.next(),
+                           {state, CHALLENGE});
+          expect_challenge({"syn_ack_in_window, ", name}, session, d, FLAG_SYN | FLAG_ACK, next[d], next[!d],
+                           {state, CHALLENGE}, 16'd40);
+          expect_challenge({"syn_ack_far, ", name}, session, d, FLAG_SYN | FLAG_ACK,
+                           next[d] - 32'(window) - 32'h0100_0000, next[!d] + 32'h0123_4567, {state, CHALLENGE});
+          expect_challenge({"challenged, ", name, ", ACK after"}, session, !d, FLAG_ACK, next[!d], next[d],
+                           {state == LAST_ACK ? TIME_WAIT : state, ACCEPT});
+          expect_challenge({"challenged, ", name, ", exact RST after"}, session, d, FLAG_RST, next[d], 32'd0,
+                           {CLOSED, ACCEPT});
+        end
+      end
+
+      // Cases of TIME_WAIT, which reopens on a SYN from either side and drops a SYN-ACK
+      session = challenge_session(TIME_WAIT);
+      settle_installs();
+      d = session.orig;
+      expect_challenge("time_wait_syn_ack, originator", session, d, FLAG_SYN | FLAG_ACK, session.next_seq[d],
+                       session.next_seq[!d], {TIME_WAIT, DROP_STATE});
+      expect_challenge("time_wait_syn_ack, responder", session, !d, FLAG_SYN | FLAG_ACK, session.next_seq[!d],
+                       session.next_seq[d], {TIME_WAIT, DROP_STATE});
+      value = random.next();
+      expect_challenge("time_wait_syn, responder, any sequence", session, !d, FLAG_SYN, value, 32'd0,
+                       {SYN_SENT, ACCEPT});
+      expect_challenge("time_wait_syn, SYN again from the new originator", session, !d, FLAG_SYN, value, 32'd0,
+                       {SYN_SENT, ACCEPT});
+      expect_challenge("time_wait_syn, SYN from the old originator", session, d, FLAG_SYN, session.next_seq[d], 32'd0,
+                       {SYN_SENT, DROP_STATE});
+      session = challenge_session(TIME_WAIT);
+      settle_installs();
+      d = session.orig;
+      expect_challenge("time_wait_syn, originator", session, d, FLAG_SYN, session.next_seq[d] + 32'd10, 32'd0,
+                       {SYN_SENT, ACCEPT});
+
+      // Cases of SYN_RECV, which drops a repeated SYN and takes the responder's SYN-ACK in the window
+      session = challenge_session(SYN_RECV);
+      settle_installs();
+      d = session.orig;
+      expect_challenge("syn_recv_syn, originator", session, d, FLAG_SYN, session.next_seq[d], 32'd0,
+                       {SYN_RECV, DROP_STATE});
+      expect_challenge("syn_recv_syn, responder", session, !d, FLAG_SYN, session.next_seq[!d], 32'd0,
+                       {SYN_RECV, DROP_STATE});
+      expect_challenge("syn_recv_syn_ack, originator", session, d, FLAG_SYN | FLAG_ACK, session.next_seq[d],
+                       session.next_seq[!d], {SYN_RECV, DROP_STATE});
+      expect_challenge("syn_recv_syn_ack, responder, far", session, !d, FLAG_SYN | FLAG_ACK,
+                       session.next_seq[!d] + 32'h8000_0000, session.next_seq[d], {SYN_RECV, DROP_WINDOW});
+      expect_challenge("syn_recv_syn_ack, responder", session, !d, FLAG_SYN | FLAG_ACK, session.next_seq[!d],
+                       session.next_seq[d], {SYN_RECV, ACCEPT});
+      session.next_seq[!d] = session.next_seq[!d] + 32'd1;
+      expect_challenge("syn_recv, ACK after", session, d, FLAG_ACK, session.next_seq[d], session.next_seq[!d],
+                       {ESTABLISHED, ACCEPT});
+
+      // Cases of SYN_SENT, which takes the originator's SYN and the responder's SYN-ACK
+      session = challenge_session(SYN_SENT);
+      settle_installs();
+      d = session.orig;
+      expect_challenge("syn_sent_syn, responder", session, !d, FLAG_SYN, random.next(), 32'd0, {SYN_SENT, DROP_STATE});
+      expect_challenge("syn_sent_syn_ack, originator", session, d, FLAG_SYN | FLAG_ACK, session.next_seq[d],
+                       session.next_seq[!d], {SYN_SENT, DROP_STATE});
+      expect_challenge("syn_sent_syn, originator", session, d, FLAG_SYN, session.next_seq[d], 32'd0,
+                       {SYN_SENT, ACCEPT});
+      session.next_seq[d] = session.next_seq[d] + 32'd1;
+      expect_challenge("syn_sent_syn_ack, responder", session, !d, FLAG_SYN | FLAG_ACK, random.next(),
+                       session.next_seq[d], {SYN_RECV, ACCEPT});
+
+      // Cases of CLOSED, which reopens on a SYN and drops a SYN-ACK
+      session = challenge_session(CLOSED);
+      settle_installs();
+      d = session.orig;
+      expect_challenge("closed_syn_ack, originator", session, d, FLAG_SYN | FLAG_ACK, session.next_seq[d],
+                       session.next_seq[!d], {CLOSED, DROP_STATE});
+      expect_challenge("closed_syn_ack, responder", session, !d, FLAG_SYN | FLAG_ACK, session.next_seq[!d],
+                       session.next_seq[d], {CLOSED, DROP_STATE});
+      expect_challenge("closed_syn, responder, any sequence", session, !d, FLAG_SYN, random.next(), 32'd0,
+                       {SYN_SENT, ACCEPT});
+
+      // Cases of a SYN with RST, which is class RST and follows the reset rule
+      for (int variant = 0; variant < 2; variant++) begin
+        logic [3:0] state;
+        string name;
+        state = variant == 0 ? ESTABLISHED : LAST_ACK;
+        name = state_name(state);
+        session = challenge_session(state);
+        settle_installs();
+        d = variant == 0 ? session.orig : !session.orig;
+        next[d] = session.next_seq[d];
+        expect_challenge({"syn_with_rst, ", name, ", inexact"}, session, d, FLAG_RST | FLAG_SYN, next[d] + 32'd5,
+                         32'd0, {state, DROP_WINDOW});
+        expect_challenge({"syn_with_rst, ", name, ", far, with ACK"}, session, d, FLAG_RST | FLAG_SYN | FLAG_ACK,
+                         next[d] + 32'h8000_0000, session.next_seq[!d], {state, DROP_WINDOW});
+        expect_challenge({"syn_with_rst, ", name, ", exact"}, session, d, FLAG_RST | FLAG_SYN, next[d], 32'd0,
+                         {CLOSED, ACCEPT});
+      end
+
+      // Cases of a SYN with FIN, which is class SYN, or SYN-ACK with ACK set
+      session = challenge_session(ESTABLISHED);
+      settle_installs();
+      d = session.orig;
+      expect_challenge("syn_with_fin, ESTABLISHED, originator", session, d, FLAG_SYN | FLAG_FIN, session.next_seq[d],
+                       32'd0, {ESTABLISHED, CHALLENGE}, 16'd100);
+      expect_challenge("syn_with_fin, ESTABLISHED, responder, with ACK", session, !d,
+                       FLAG_SYN | FLAG_FIN | FLAG_ACK, session.next_seq[!d], session.next_seq[d],
+                       {ESTABLISHED, CHALLENGE});
+      expect_challenge("syn_with_fin, ESTABLISHED, FIN after", session, d, FLAG_FIN | FLAG_ACK, session.next_seq[d],
+                       session.next_seq[!d], {FIN_WAIT_O, ACCEPT});
+      session = challenge_session(FIN_WAIT_R);
+      settle_installs();
+      d = !session.orig;
+      expect_challenge("syn_with_fin, FIN_WAIT_R, responder, far", session, d, FLAG_SYN | FLAG_FIN,
+                       session.next_seq[d] + 32'h8000_0000, 32'd0, {FIN_WAIT_R, CHALLENGE});
+      session = challenge_session(CLOSED);
+      settle_installs();
+      d = session.orig;
+      expect_challenge("syn_with_fin, CLOSED", session, d, FLAG_SYN | FLAG_FIN, random.next(), 32'd0,
+                       {SYN_SENT, ACCEPT});
+
+      // Cases of a SYN or SYN-ACK right behind a change of state, decided by the forwarded or the written record
+      for (int kind = 0; kind < 3; kind++) begin
+        for (int spacing = 1; spacing <= 7; spacing++) begin
+          syn_behind_change(kind, spacing);
+        end
+      end
+
+      // Case challenge_refreshes_age
+      // Both sessions are installed together, kept in way 0, and age for two epochs. A challenge of kept then renews
+      // its age, so an install two epochs later evicts other from way 1 rather than kept from way 0.
+      env.note("challenge rule case challenge_refreshes_age: a challenge renews the age of its record");
+      set = challenge_next_set();
+      kept = new_session(CHALLENGE_LANE, set);
+      other = new_session(CHALLENGE_LANE, set);
+      third = new_session(CHALLENGE_LANE, set);
+      install(kept, ESTABLISHED);
+      install(other, ESTABLISHED);
+      settle_installs();
+      cycles(2600);
+      expect_challenge("challenge_refreshes_age, SYN", kept, kept.orig, FLAG_SYN, kept.next_seq[kept.orig] + 32'd1,
+                       32'd0, {ESTABLISHED, CHALLENGE});
+      cycles(2600);
+      install(third, ESTABLISHED);
+      settle_installs();
+      expect_challenge("challenge_refreshes_age, kept", kept, kept.orig, FLAG_ACK, kept.next_seq[kept.orig],
+                       kept.next_seq[!kept.orig], {ESTABLISHED, ACCEPT});
+      expect_challenge("challenge_refreshes_age, other", other, other.orig, FLAG_ACK, other.next_seq[other.orig],
+                       other.next_seq[!other.orig], {NONE, MISS});
+      expect_challenge("challenge_refreshes_age, third", third, third.orig, FLAG_ACK, third.next_seq[third.orig],
+                       third.next_seq[!third.orig], {ESTABLISHED, ACCEPT});
+
+      // Cases of a miss, with an ESTABLISHED session of another signature in the set
+      session = challenge_session(ESTABLISHED);
+      settle_installs();
+      unknown = new_session(CHALLENGE_LANE, session.set);
+      expect_challenge("miss, SYN", unknown, unknown.orig, FLAG_SYN, unknown.next_seq[unknown.orig], 32'd0,
+                       {NONE, MISS});
+      expect_challenge("miss, SYN-ACK", unknown, !unknown.orig, FLAG_SYN | FLAG_ACK, unknown.next_seq[!unknown.orig],
+                       unknown.next_seq[unknown.orig], {NONE, MISS});
+      expect_challenge("miss, SYN of the cached session after", session, session.orig, FLAG_SYN,
+                       session.next_seq[session.orig], 32'd0, {ESTABLISHED, CHALLENGE});
+
+      // Case state_drop_count
+      ring_read(CHALLENGE_LANE + 1, REG_STATE_DROPS, value);
+      if (value !== 32'(challenge_drops)) begin
+        env.report($sformatf("challenge rule case state_drop_count: lane %0d STATE_DROPS reads %0d, expected %0d",
+                             CHALLENGE_LANE, value, challenge_drops));
+      end else begin
+        env.note($sformatf("challenge rule case state_drop_count: STATE_DROPS reads %0d", value));
+      end
+    endtask
+
+    // Drive the counters of one lane past 2^16 with one session, and read them exactly
+    // A hit takes the SRAM port twice, for its lookup and its write-back, so the session gets a lookup every two
+    // cycles. Half its packets are SYNs, challenged, and half carry PSH alone, class NONE, and are dropped with
+    // DROP_STATE, so LOOKUPS, HITS and STATE_DROPS count each of them. Way 1 of the set holds a double-bit error that
+    // is never written, so ECC_UNCORRECTABLE counts each lookup too.
+    task counter_carry();
+      localparam int EVENTS = 65552;
+      localparam int SET = 70;
+      tcp_session session;
+      tcp_session broken;
+      string names [4];
+      int nodes [$];
+      int addresses [$];
+      logic [31:0] values [$];
+      longint start;
+      env.note($sformatf("%0d state drops of one session in lane %0d", EVENTS, CHALLENGE_LANE));
+      session = new_session(CHALLENGE_LANE, SET);
+      broken = new_session(CHALLENGE_LANE, SET);
+      raw_write(CHALLENGE_LANE, SET, 0, encode(session.record(ESTABLISHED, 8'h00)));
+      raw_write(CHALLENGE_LANE, SET, 1, encode(broken.record(ESTABLISHED, 8'h00)) ^ (128'd1 << 20) ^ (128'd1 << 121));
+      settle_installs();
+      addresses = '{REG_LOOKUPS, REG_HITS, REG_STATE_DROPS, REG_ECC_UNCORRECTABLE};
+      names = '{"LOOKUPS", "HITS", "STATE_DROPS", "ECC_UNCORRECTABLE"};
+      foreach (addresses[index]) begin
+        clear_counter(CHALLENGE_LANE + 1, addresses[index]);
+        nodes.push_back(CHALLENGE_LANE + 1);
+      end
+
+      // Send every packet at once on one stream
+      start = env.cycle;
+      for (int index = 0; index < EVENTS; index++) begin
+        void'(env.send(0, session.packet(index[1], index[0] ? FLAG_PSH : FLAG_SYN, session.next_seq[index[1]],
+                                         32'd0, 16'd0, 16'd0)));
+      end
+      wait_quiet(2 * EVENTS + 2000, "state drops of one session");
+      env.note($sformatf("%0d state drops took %0d cycles", EVENTS, env.cycle - start));
+
+      read_rounds(nodes, addresses, values);
+      foreach (addresses[index]) begin
+        if (values[index] !== 32'(EVENTS)) begin
+          env.report($sformatf("counter carry: lane %0d %s reads %h after %0d state drops, expected %h", CHALLENGE_LANE,
+                               names[index], values[index], EVENTS, 32'(EVENTS)));
+        end else begin
+          env.note($sformatf("counter carry: lane %0d %s reads %h", CHALLENGE_LANE, names[index], values[index]));
+        end
+      end
+    endtask
+
     // Prepare a record by raw write, send the case, then probe the new record from the other side
     task run_rules();
       tcp_session sessions [LANE_COUNT];
@@ -490,6 +880,7 @@
       near_endpoints();
       window_edges();
       reset_rule();
+      challenge_rule();
       list_cases();
       env.note($sformatf("%0d rule cases, eight at a time", cases.size()));
       env.pause_percent[0] = 0;
@@ -549,6 +940,7 @@
         end
         wait_quiet(500, "rule probes");
       end
+      counter_carry();
       finish_run("rules");
     endtask
 
