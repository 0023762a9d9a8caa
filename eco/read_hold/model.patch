diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py	2026-12-23 07:05:37.744447209 +0000
+++ b/model/acq_model.py	2026-12-23 07:07:17.585822815 +0000
@@ -65,6 +65,17 @@
             REG_THRESHOLD, REG_CAND_COUNT}
 READ_ONLY = {REG_ID, REG_STATUS, REG_SAMPLE_COUNT}
 
+# Registers that ingress words other than writes, and the engine's own
+# events, can change. A held read of one of them must be issued clear of such
+# a word or event, because its value is taken at the issue.
+CHANGED_BY = {
+    "sample": {REG_SAMPLE_COUNT, REG_IDLE_DROPS, REG_TAIL_DROPS, REG_STATUS},
+    "marker": {REG_STRAY_MARKERS, REG_SHORT_DWELLS, REG_DWELLS_DONE, REG_BAD_ENTRIES,
+               REG_CTRL, REG_STATUS},
+    "config": {REG_BAD_WORDS},
+    "engine": {REG_CTRL, REG_STATUS, REG_CAND_COUNT, REG_RESULT_DROPS, REG_BAD_ENTRIES},
+}
+
 
 class ModelError(Exception):
     pass
@@ -289,6 +300,7 @@
         self.words = words
         self.arrival = arrival
         self.nodes = []
+        self.follower = None
 
     @property
     def scheduled(self):
@@ -426,6 +438,9 @@
         self.last_scan = None
         self.last_reply_node = None
         self.last_reply = None
+        self.held = None
+        self.written = None
+        self.engine_events = []
         self.chain_owner = None
         self.scan_open = False
         self.egress_current = None
@@ -466,8 +481,9 @@
 
     # event ordering
 
-    @staticmethod
-    def _interacts(category, event):
+    def _interacts(self, category, event):
+        if event.kind == "issue":
+            return self._meets_held(category, event.payload["address"])
         table = {
             "sample": {"arm"},
             "write": {"arm", "ro_end", "result"},
@@ -477,35 +493,75 @@
         }
         return event.kind in table.get(category, ())
 
+    @staticmethod
+    def _engine_changes(address):
+        return (address in CHANGED_BY["engine"]
+                or REG_HYP_ENERGY <= address < REG_HYP_BIN + HYPOTHESES
+                or REG_CANDIDATE <= address < REG_CANDIDATE + 256)
+
+    def _meets_held(self, category, address):
+        """Whether an ingress word of category changes the held read's value
+        or its own outcome depends on the issue."""
+        if category in ("read", "reset", "mode"):
+            return True
+        if category == "write":
+            written = self.written
+            return (written is None or written == address or address == REG_STATUS
+                    or written in (REG_CTRL, REG_SCHED_LEN, REG_CAND_COUNT))
+        return address in CHANGED_BY.get(category, ())
+
+    def _event_bounds(self, event, offset):
+        """Bounds of an event relative to the anchor. A held read has no time
+        of its own until the reply ahead of it has take times."""
+        if event.kind != "issue":
+            return self._relative(event.node)
+        ahead = event.payload["ahead"]
+        state = self._packet_state(ahead, offset)
+        if ahead.scheduled:
+            return self._relative(event.node)
+        if state == "waiting":
+            return offset + MARGIN, None
+        return None, None
+
+    def _processable(self, event):
+        return event.kind != "issue" or event.payload["ahead"].scheduled
+
     def _sync(self, category, offset):
         """Run internal events up to the ingress event at anchor + offset."""
         # Events run during a wait only need to lie before a reset, which
         # cannot reach back to them.
         settled = offset if category == "reset" else offset - MARGIN
         for event in list(self.recent):
-            lo, hi = self._relative(event.node)
+            lo, hi = self._event_bounds(event, offset)
             if hi is not None and hi <= settled:
                 self.recent.remove(event)
             elif self._interacts(category, event):
                 raise ModelError(f"{category} at {offset} is too close to an "
                                  f"earlier {event.kind}")
+        # Events that surely come first are run before a meeting is judged,
+        # because they may give a held read its time.
         while True:
             chosen = None
+            meeting = None
             for event in self.pending:
-                lo, hi = self._relative(event.node)
+                lo, hi = self._event_bounds(event, offset)
                 if self._interacts(category, event):
                     if hi is not None and hi <= offset - MARGIN:
                         ready = True
                     elif lo is not None and lo >= offset + MARGIN:
                         ready = False
                     else:
-                        raise ModelError(f"{category} at {offset} meets a "
-                                         f"{event.kind} at [{lo}, {hi}]")
+                        meeting = meeting or (event, lo, hi)
+                        continue
                 else:
                     ready = hi is not None and hi < offset
                 if ready and (chosen is None or lo < chosen[1]):
                     chosen = (event, lo)
             if chosen is None:
+                if meeting is not None:
+                    event, lo, hi = meeting
+                    raise ModelError(f"{category} at {offset} meets a "
+                                     f"{event.kind} at [{lo}, {hi}]")
                 return
             self._process(chosen[0])
 
@@ -513,9 +569,11 @@
         """Process internal events in order until the condition holds."""
         while self.pending and not (until and until()):
             order = []
-            for event in self.pending:
+            for event in filter(self._processable, self.pending):
                 lo, _ = self._relative(event.node)
                 order.append((lo if lo is not None else -10 ** 12, event))
+            if not order:
+                return
             order.sort(key=lambda item: item[0])
             event = order[0][1]
             self._process(event)
@@ -528,6 +586,8 @@
 
     def _process(self, event):
         self.pending.remove(event)
+        if event.kind in ("arm", "ro_end", "result"):
+            self.engine_events = self.engine_events[-7:] + [event]
         handler = getattr(self, "_on_" + event.kind)
         handler(event)
 
@@ -590,6 +650,7 @@
         """One accepted ingress word (directive 0)."""
         offset = self._accept_offset()
         category, action = self._decode(in_type, data & MASK16)
+        self.written = self.header["address"] if category == "write" else None
         self._sync(category, offset)
         self.last_accept = offset
         action(offset)
@@ -777,16 +838,49 @@
             memory[index] = value & MASK32
 
     def _read(self, address, offset):
+        # A held read still pending here is surely not issued yet, so the
+        # reply ahead of it still waits.
+        if self.held is not None:
+            self.read_log.append((address, "dropped"))
+            self._counter(REG_READ_DROPS)
+            return
         state = self._reply_state(offset)
         if state is None:
             raise ModelError(f"read at {offset} meets the end of a reply")
-        dropped = state == "waiting"
-        self.read_log.append((address, dropped))
-        if dropped:
-            self._counter(REG_READ_DROPS)
+        if state == "waiting":
+            self._hold(address, offset)
             return
+        self.read_log.append((address, "kept"))
         self._send_reply(address, self._node_at(offset))
 
+    def _hold(self, address, offset):
+        """Hold a read until the last word of the waiting reply is taken. It
+        is then issued as if its header came at that edge, or at the next
+        one when a write's last data word came at the same edge."""
+        self.read_log.append((address, "held"))
+        ahead = self.last_reply
+        issue = self.timeline.node()
+        self.timeline.constrain(self._node_at(offset), issue, lo=1)
+        if ahead.scheduled:
+            self.timeline.constrain(ahead.nodes[-1], issue, lo=0, hi=1)
+        else:
+            ahead.follower = issue
+        self.held = self._schedule("issue", issue, address=address, ahead=ahead)
+
+    def _on_issue(self, event):
+        self.held = None
+        if self._engine_changes(event.payload["address"]):
+            for other in self.pending:
+                if other.kind in ("arm", "ro_end", "result"):
+                    lo, _ = self.timeline.bounds(event.node, other.node)
+                    if lo is None or lo < MARGIN:
+                        raise ModelError(f"held read is issued near a {other.kind}")
+            for other in self.engine_events:
+                _, hi = self.timeline.bounds(event.node, other.node)
+                if hi is None or hi > -MARGIN:
+                    raise ModelError(f"held read is issued near a {other.kind}")
+        self._send_reply(event.payload["address"], event.node)
+
     def _send_reply(self, address, node):
         value = self._register(address)
         arrival = self.timeline.after([(node, 1, READ_REPLY_CYCLES),
@@ -800,7 +894,9 @@
     def _reply_state(self, offset):
         """Whether the last reply has surely left ("gone") or surely still waits
         ("waiting") when a header accepted at offset is decoded, else None."""
-        packet = self.last_reply
+        return self._packet_state(self.last_reply, offset)
+
+    def _packet_state(self, packet, offset):
         if packet is None:
             return "gone"
         current = self.egress_current
@@ -842,7 +938,7 @@
                 self._sync(category, offset + 4 * ahead)
             except ModelError:
                 continue
-            if not reply_gone or self._reply_state(offset) == "gone":
+            if not reply_gone or (self.held is None and self._reply_state(offset) == "gone"):
                 return offset - start
         raise ModelError(f"no quiet time for a {category} word")
 
@@ -1035,6 +1131,8 @@
                 self.allowance -= 1
             if packet.scheduled and packet.kind == "result":
                 self.result_ends.append(node)
+            if packet.scheduled and packet.follower is not None:
+                self.timeline.constrain(node, packet.follower, lo=0, hi=1)
 
     def _egress_unsure(self, node):
         """Words given take times that might come after node."""
@@ -1133,13 +1231,15 @@
 
     def finish(self):
         """Directive 9: let everything that is pending happen."""
-        self._run_pending()
-        if self.egress_current is not None and not self.egress_current.scheduled:
-            raise ModelError("words are left in the egress at the end")
-        while self.egress_current is not None:
-            self._egress_pop()
-            if self.egress_current is not None and not self.egress_current.scheduled:
+        while True:
+            self._run_pending()
+            if self.egress_current is None:
+                break
+            if not self.egress_current.scheduled:
                 raise ModelError("words are left in the egress at the end")
+            self._egress_pop()
+        if self.pending:
+            raise ModelError("a held read is never issued")
 
     # queries for the case generator
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 07:05:37.744861917 +0000
+++ b/model/gen_cases.py	2026-12-23 07:11:11.105989480 +0000
@@ -34,7 +34,7 @@
         self.last_accept = offset
         self.cursor = offset + 1
         value = self._register(address)
-        self.read_log.append((address, False))
+        self.read_log.append((address, "kept"))
         for word in [(acq.OUT_READ, value & 0xFFFF), (acq.OUT_END, value >> 16)]:
             self.expected.append(word)
             self.words_taken.append(None)
@@ -108,16 +108,17 @@
         self.lines.append(f"0 {acq.IN_HEADER:x} {1 << 15 | address:x}")
         self.engine.spaced_read(address)
 
-    def read(self, address, dropped=False):
+    def read(self, address, dropped=False, held=False):
         """A read header, sent once the last reply has surely left unless it
-        is meant to be dropped."""
+        is meant to be held or dropped."""
         valid = acq.address_kind(address) is not None
-        if valid and not dropped:
+        outcome = "dropped" if dropped else "held" if held else "kept"
+        if valid and outcome == "kept":
             self.quiet("read", reply_gone=True)
         self.header(address, read=True)
-        if valid and self.engine.read_log[-1] != (address, dropped):
+        if valid and self.engine.read_log[-1] != (address, outcome):
             raise acq.ModelError(f"{self.name}: read of {address:#x} "
-                                 f"{'kept' if dropped else 'dropped'}")
+                                 f"{self.engine.read_log[-1][1]}, not {outcome}")
 
     # helpers
 
@@ -418,11 +419,11 @@
         case.write(address, 0xFFFF)
         case.read(address)
 
-    case.note("a second read while the first reply waits is dropped")
+    case.note("a second read while the first reply waits is held, a third is dropped")
     case.idle(64)
     case.ready(0)
     case.read(acq.REG_ID)
-    case.read(acq.REG_THRESHOLD, dropped=True)
+    case.read(acq.REG_THRESHOLD, held=True)
     case.read(acq.REG_READ_DROPS, dropped=True)
     case.ready(1)
     case.read(acq.REG_REFINE_TOL)
@@ -617,8 +618,8 @@
     case.quiet("write", ahead=2)
     case.write(acq.REG_CTRL, 0)
     case.idle(200)
-    case.note("second read while the first reply waits: dropped")
-    case.read(acq.REG_RESULT_DROPS, dropped=True)
+    case.note("second read while the first reply waits: held")
+    case.read(acq.REG_RESULT_DROPS, held=True)
     case.ready(1)
     case.sample(1, 1)
     case.idle(100)
@@ -650,12 +651,12 @@
         n += 1
     case.wait_words(taken + 3)
     hold = len(case.lines)
-    reads = {3: (acq.REG_SAMPLE_COUNT, False), 5: (acq.REG_CTRL, True),
-             7: (acq.REG_THRESHOLD, True)}
+    reads = {3: (acq.REG_SAMPLE_COUNT, "kept"), 5: (acq.REG_CTRL, "held"),
+             7: (acq.REG_THRESHOLD, "dropped")}
     for slot in range(11):
         if slot in reads:
-            address, dropped = reads[slot]
-            case.read(address, dropped=dropped)
+            address, outcome = reads[slot]
+            case.read(address, dropped=outcome == "dropped", held=outcome == "held")
         else:
             case.sample(*later(n))
             n += 1
@@ -680,9 +681,10 @@
     check_winner(kept[0], 11, signal.symbol_end(8), "egress_hold")
     check_winner(results[-2], 4, held_signals[0].symbol_end(8), "egress_hold dwell a")
     check_winner(results[-1], 9, held_signals[1].symbol_end(16), "egress_hold dwell b")
-    drops = [dropped for _, dropped in case.engine.read_log]
-    if drops.count(True) != 3:
-        raise acq.ModelError(f"egress_hold: {drops.count(True)} reads dropped")
+    outcomes = [outcome for _, outcome in case.engine.read_log]
+    if (outcomes.count("held"), outcomes.count("dropped")) != (2, 1):
+        raise acq.ModelError(f"egress_hold: {outcomes.count('held')} reads held, "
+                             f"{outcomes.count('dropped')} dropped")
     return case
 
 
@@ -1090,6 +1092,133 @@
     return case
 
 
+def case_read_hold():
+    case = Case("read_hold")
+    for index in range(16):
+        case.write(acq.REG_SCHEDULE + 0x40 + index, mix(0x401D, index))
+
+    # Headers that are not quieted go out in the next slot, so each group
+    # below is in consecutive slots.
+    case.note("three reads in consecutive slots with out_ready low: held, then dropped")
+    case.idle(64)
+    case.ready(0)
+    case.read(acq.REG_SCHEDULE + 0x40)
+    case.read(acq.REG_SCHEDULE + 0x41, held=True)
+    case.read(acq.REG_SCHEDULE + 0x42, dropped=True)
+    case.note("samples pass the held read")
+    for n in range(6):
+        case.sample(n, -n)
+    case.ready(1)
+    case.read(acq.REG_READ_DROPS)
+    case.read(acq.REG_STATUS)
+    case.read(acq.REG_IDLE_DROPS)
+
+    case.note("two reads in consecutive slots, both answered")
+    case.idle(48)
+    case.ready(0)
+    case.read(acq.REG_SCHEDULE + 0x43)
+    case.read(acq.REG_SCHEDULE + 0x44, held=True)
+    case.idle(200)
+    case.ready(1)
+    case.read(acq.REG_READ_DROPS)
+
+    case.note("samples and a write to a counter while a read of it is held")
+    case.idle(48)
+    case.ready(0)
+    case.read(acq.REG_ID)
+    case.read(acq.REG_IDLE_DROPS, held=True)
+    for n in range(3):
+        case.sample(-n, n)
+    case.write(acq.REG_IDLE_DROPS, 0)
+    for n in range(2):
+        case.sample(n, n)
+    case.read(acq.REG_THRESHOLD, dropped=True)
+    case.ready(1)
+    case.read(acq.REG_IDLE_DROPS)
+
+    case.note("READ_DROPS cleared while a read of it is held")
+    case.idle(48)
+    case.ready(0)
+    case.read(acq.REG_CTRL)
+    case.read(acq.REG_READ_DROPS, held=True)
+    case.read(acq.REG_SCHED_LEN, dropped=True)
+    case.write(acq.REG_READ_DROPS, 0)
+    case.ready(1)
+    case.read(acq.REG_STATUS)
+    case.read(acq.REG_READ_DROPS)
+
+    # The reply ahead is taken in the cycles after directive 4, so one of the
+    # four delays puts its last word at the edge of the write's last data
+    # word whatever the egress's word spacing is.
+    case.note("a write's last data word at the edge where the reply ahead is taken")
+    for delay in range(4):
+        case.idle(48)
+        case.ready(0)
+        case.read(acq.REG_SCHEDULE + 0x45 + 2 * delay)
+        case.read(acq.REG_SCHEDULE + 0x46 + 2 * delay, held=True)
+        case.idle(32)
+        case.header(acq.REG_THRESHOLD)
+        case.data(0x1000 + delay)
+        if delay:
+            case.idle(delay)
+        case.take(2)
+        case.data(0x00C0)
+        case.idle(32)
+        case.ready(1)
+        case.read(acq.REG_THRESHOLD)
+
+    case.note("reset with a read held: no reply and no count")
+    case.idle(48)
+    case.ready(0)
+    case.read(acq.REG_ID)
+    case.read(acq.REG_SAMPLE_COUNT, held=True)
+    case.idle(32)
+    case.reset(4)
+    case.ready(1)
+    case.read(acq.REG_READ_DROPS)
+    case.idle(48)
+    case.ready(0)
+    case.read(acq.REG_SCHEDULE + 0x4D)
+    case.read(acq.REG_SCHEDULE + 0x4E, held=True)
+    case.idle(32)
+    case.ready(1)
+    case.read(acq.REG_READ_DROPS)
+    case.read(acq.REG_STATUS)
+
+    # The result's first word is taken and the egress is held, so the read
+    # that follows surely finds the rest of the result ahead of its reply.
+    # out_ready rises right after the header, so H is 0.
+    case.note("result packet ahead of a read")
+    entry = (1, 8, 0x260000, 0, 3, 0x4000)
+    signal = Signal(111, acq.hypothesis_frequency(0x260000, 0x4000, 5), 8, amplitude=50,
+                    noise=3, timing=1, pattern=[1, -1])
+    case.schedule([entry])
+    case.write(acq.REG_SCHED_LEN, 1)
+    case.idle(48)
+    case.take(1)
+    taken = case.words_taken()
+    case.start(1)
+    case.dwell(signal, length_of(entry))
+    case.wait_words(taken + 1)
+    case.read(acq.REG_SCHEDULE + 0x4F)
+    case.ready(1)
+    case.settle(1)
+    case.read(acq.REG_DWELLS_DONE)
+    case.read_counters(read_drops=True)
+    case.finish()
+
+    outcomes = [outcome for _, outcome in case.engine.read_log]
+    if (outcomes.count("held"), outcomes.count("dropped")) != (10, 3):
+        raise acq.ModelError(f"read_hold: {outcomes.count('held')} reads held, "
+                             f"{outcomes.count('dropped')} dropped")
+    words = case.engine.expected
+    ahead = next(i for i, word in enumerate(words) if word[0] == acq.OUT_RESULT)
+    if words[ahead + 8] != (acq.OUT_READ, mix(0x401D, 15) & 0xFFFF):
+        raise acq.ModelError("read_hold: the reply does not follow the result")
+    check_winner(case.engine.results()[0], 5, signal.symbol_end(8), "read_hold")
+    return case
+
+
 def case_read_spacing(bursts=((16, 2), (24, 10), (40, 26)), reads=64, check=True):
     case = Case("read_spacing", engine=SpacedEngine)
     words = 32
@@ -1142,15 +1271,16 @@
     case.read(acq.REG_SAMPLE_COUNT)
     case.finish()
 
-    drops = [dropped for _, dropped in case.engine.read_log]
-    if any(drops) or case.engine.counters[acq.REG_READ_DROPS]:
-        raise acq.ModelError("read_spacing: a read was dropped")
+    if any(outcome != "kept" for _, outcome in case.engine.read_log) \
+            or case.engine.counters[acq.REG_READ_DROPS]:
+        raise acq.ModelError("read_spacing: a read was held or dropped")
     return case
 
 
 CASES = [case_workload, case_back_to_back, case_config, case_dwell_edges,
          case_readout_order, case_reset_mid, case_egress_hold, case_rounding,
-         case_refine, case_alias_scale, case_stray, case_sequence, case_read_spacing]
+         case_refine, case_alias_scale, case_stray, case_sequence, case_read_spacing,
+         case_read_hold]
 
 
 def main(names):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 07:05:37.744978636 +0000
+++ b/model/test_model.py	2026-12-23 07:08:12.792845130 +0000
@@ -235,23 +235,50 @@
         self.read(engine, address)
 
     def held_engine(self):
-        """A reply that waits behind out_ready low, and a second read."""
+        """A reply that waits behind out_ready low, a held read and a third read."""
         engine = acq.Engine()
         engine.ready(1)
         engine.idle(64)
         engine.ready(0)
         self.read(engine, acq.REG_ID)
         engine.idle(20)
+        self.read(engine, acq.REG_SCHED_LEN)
         self.read(engine, acq.REG_THRESHOLD)
         return engine
 
-    def test_second_read_is_dropped(self):
+    def test_second_read_is_held_and_third_dropped(self):
         engine = self.held_engine()
         engine.ready(1)
         engine.finish()
-        self.assertEqual(engine.read_log, [(acq.REG_ID, False), (acq.REG_THRESHOLD, True)])
+        self.assertEqual(engine.read_log, [(acq.REG_ID, "kept"), (acq.REG_SCHED_LEN, "held"),
+                                           (acq.REG_THRESHOLD, "dropped")])
         self.assertEqual(engine.expected, [(acq.OUT_STATUS, 0xAC01),
-                                           (acq.OUT_READ, 0x0001), (acq.OUT_END, 0x4143)])
+                                           (acq.OUT_READ, 0x0001), (acq.OUT_END, 0x4143),
+                                           (acq.OUT_READ, 0), (acq.OUT_END, 0)])
+
+    def test_held_read_sees_a_write_before_its_issue(self):
+        engine = self.held_engine()
+        engine.word(acq.IN_HEADER, acq.REG_SCHED_LEN)
+        engine.word(acq.IN_DATA, 0x0042)
+        engine.word(acq.IN_DATA, 0)
+        engine.ready(1)
+        engine.finish()
+        self.assertEqual(engine.expected[3:], [(acq.OUT_READ, 0x42), (acq.OUT_END, 0)])
+
+    def test_reset_abandons_a_held_read(self):
+        engine = self.held_engine()
+        engine.reset(4)
+        engine.ready(1)
+        engine.finish()
+        self.assertEqual(engine.expected, [(acq.OUT_STATUS, 0xAC01), (acq.OUT_STATUS, 0xAC01)])
+
+    def test_write_that_may_meet_the_issue_is_refused(self):
+        engine = self.held_engine()
+        engine.ready(1)
+        with self.assertRaises(acq.ModelError):
+            engine.word(acq.IN_HEADER, acq.REG_SCHED_LEN)
+            engine.word(acq.IN_DATA, 0x0042)
+            engine.word(acq.IN_DATA, 0)
 
     def test_counter_and_status_bit(self):
         engine = self.held_engine()
@@ -263,7 +290,7 @@
         engine.word(acq.IN_DATA, 0)
         self.quiet_read(engine, acq.REG_STATUS)
         engine.finish()
-        self.assertEqual(engine.expected[3:], [(acq.OUT_READ, 1), (acq.OUT_END, 0),
+        self.assertEqual(engine.expected[5:], [(acq.OUT_READ, 1), (acq.OUT_END, 0),
                                                (acq.OUT_READ, 0), (acq.OUT_END, 0x20),
                                                (acq.OUT_READ, 0), (acq.OUT_END, 0)])
 
@@ -273,7 +300,7 @@
         self.quiet_read(engine, acq.REG_ID)
         self.quiet_read(engine, acq.REG_CTRL)
         engine.finish()
-        self.assertEqual([dropped for _, dropped in engine.read_log], [False, False])
+        self.assertEqual([outcome for _, outcome in engine.read_log], ["kept", "kept"])
         self.assertEqual(len(engine.expected), 5)
 
     def test_read_that_may_meet_the_reply_is_refused(self):
diff -ruN a/tests/cases/config.exp b/tests/cases/config.exp
--- a/tests/cases/config.exp	2026-12-23 07:05:37.756918905 +0000
+++ b/tests/cases/config.exp	2026-12-23 07:07:19.624044892 +0000
@@ -182,9 +182,11 @@
 2 0
 0 1
 2 4143
+0 beef
+2 123
 0 5678
 2 34
-0 2
+0 1
 2 0
 0 0
 2 20
diff -ruN a/tests/cases/config.stim b/tests/cases/config.stim
--- a/tests/cases/config.stim	2026-12-23 07:05:37.756974399 +0000
+++ b/tests/cases/config.stim	2026-12-23 07:07:19.623066016 +0000
@@ -338,14 +338,14 @@
 0 2 0
 1 10 0
 0 1 8013
-# a second read while the first reply waits is dropped
+# a second read while the first reply waits is held, a third is dropped
 1 40 0
 3 0 0
 0 1 8000
 0 1 8006
 0 1 8018
 3 1 0
-1 1c 0
+1 34 0
 0 1 8005
 1 1c 0
 0 1 8018
diff -ruN a/tests/cases/egress_hold.exp b/tests/cases/egress_hold.exp
--- a/tests/cases/egress_hold.exp	2026-12-23 07:05:37.757254544 +0000
+++ b/tests/cases/egress_hold.exp	2026-12-23 07:07:22.146401502 +0000
@@ -10,6 +10,8 @@
 2 0
 0 f0
 2 0
+0 3c
+2 0
 0 1
 2 0
 0 0
@@ -26,7 +28,7 @@
 2 0
 0 0
 2 0
-0 1
+0 0
 2 0
 0 989
 2 0
@@ -40,6 +42,8 @@
 2 0
 0 9be
 2 0
+0 1
+2 0
 1 100
 1 900a
 1 0
@@ -48,7 +52,7 @@
 1 4b
 1 9b1
 2 0
-0 2
+0 1
 2 0
 0 100
 2 30
diff -ruN a/tests/cases/egress_hold.stim b/tests/cases/egress_hold.stim
--- a/tests/cases/egress_hold.stim	2026-12-23 07:05:37.757540571 +0000
+++ b/tests/cases/egress_hold.stim	2026-12-23 07:07:22.145980632 +0000
@@ -2528,12 +2528,12 @@
 0 2 0
 0 2 0
 1 c8 0
-# second read while the first reply waits: dropped
+# second read while the first reply waits: held
 0 1 8014
 3 1 0
 0 0 101
 1 64 0
-1 28 0
+1 3c 0
 0 1 8010
 1 1c 0
 0 1 8011
@@ -2631,7 +2631,7 @@
 0 0 fd2d
 0 0 fe2d
 0 0 32e
-6 22 0
+6 24 0
 0 0 d0
 0 0 2d0
 0 0 3d4
diff -ruN a/tests/cases/read_hold.exp b/tests/cases/read_hold.exp
--- a/tests/cases/read_hold.exp	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/read_hold.exp	2026-12-23 07:11:12.174801103 +0000
@@ -0,0 +1,97 @@
+# generated by model/gen_cases.py from the reference model, do not edit
+3 ac01
+0 e51d
+2 dba4
+0 95c7
+2 34e7
+0 1
+2 0
+0 0
+2 20
+0 6
+2 0
+0 dcb5
+2 9618
+0 95cd
+2 1ead
+0 1
+2 0
+0 1
+2 4143
+0 2
+2 0
+0 2
+2 0
+0 0
+2 0
+0 0
+2 0
+0 0
+2 0
+0 0
+2 0
+0 1bfc
+2 d865
+0 d083
+2 50d1
+0 1000
+2 c0
+0 fc05
+2 bc87
+0 de3c
+2 8667
+0 1001
+2 c0
+0 1b7f
+2 7db6
+0 a6f2
+2 8588
+0 1002
+2 c0
+0 3911
+2 b92e
+0 d19c
+2 fa0e
+0 1003
+2 c0
+3 ac01
+0 0
+2 0
+0 29aa
+2 44e5
+0 9163
+2 736
+0 0
+2 0
+0 0
+2 0
+1 0
+1 5006
+1 4000
+1 827
+1 687a
+1 1d
+1 0
+2 0
+0 583
+2 5c87
+0 1
+2 0
+0 0
+2 0
+0 0
+2 0
+0 0
+2 0
+0 0
+2 0
+0 0
+2 0
+0 0
+2 0
+0 1
+2 0
+0 0
+2 0
+0 0
+2 0
diff -ruN a/tests/cases/read_hold.stim b/tests/cases/read_hold.stim
--- a/tests/cases/read_hold.stim	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/read_hold.stim	2026-12-23 07:11:12.174204895 +0000
@@ -0,0 +1,270 @@
+# generated by model/gen_cases.py from the reference model, do not edit
+3 0 0
+5 a 0
+3 1 0
+0 1 140
+0 2 e51d
+0 2 dba4
+0 1 141
+0 2 95c7
+0 2 34e7
+0 1 142
+0 2 ce8d
+0 2 6429
+0 1 143
+0 2 dcb5
+0 2 9618
+0 1 144
+0 2 95cd
+0 2 1ead
+0 1 145
+0 2 1bfc
+0 2 d865
+0 1 146
+0 2 d083
+0 2 50d1
+0 1 147
+0 2 fc05
+0 2 bc87
+0 1 148
+0 2 de3c
+0 2 8667
+0 1 149
+0 2 1b7f
+0 2 7db6
+0 1 14a
+0 2 a6f2
+0 2 8588
+0 1 14b
+0 2 3911
+0 2 b92e
+0 1 14c
+0 2 d19c
+0 2 fa0e
+0 1 14d
+0 2 29aa
+0 2 44e5
+0 1 14e
+0 2 9163
+0 2 736
+0 1 14f
+0 2 583
+0 2 5c87
+# three reads in consecutive slots with out_ready low: held, then dropped
+1 40 0
+3 0 0
+0 1 8140
+0 1 8141
+0 1 8142
+# samples pass the held read
+0 0 0
+0 0 1ff
+0 0 2fe
+0 0 3fd
+0 0 4fc
+0 0 5fb
+3 1 0
+1 34 0
+0 1 8018
+1 1c 0
+0 1 8002
+1 1c 0
+0 1 8010
+# two reads in consecutive slots, both answered
+1 30 0
+3 0 0
+0 1 8143
+0 1 8144
+1 c8 0
+3 1 0
+1 34 0
+0 1 8018
+# samples and a write to a counter while a read of it is held
+1 30 0
+3 0 0
+0 1 8000
+0 1 8010
+0 0 0
+0 0 ff01
+0 0 fe02
+0 1 10
+0 2 0
+0 2 0
+0 0 0
+0 0 101
+0 1 8006
+3 1 0
+1 34 0
+0 1 8010
+# READ_DROPS cleared while a read of it is held
+1 30 0
+3 0 0
+0 1 8001
+0 1 8018
+0 1 8003
+0 1 18
+0 2 0
+0 2 0
+3 1 0
+1 34 0
+0 1 8002
+1 1c 0
+0 1 8018
+# a write's last data word at the edge where the reply ahead is taken
+1 30 0
+3 0 0
+0 1 8145
+0 1 8146
+1 20 0
+0 1 6
+0 2 1000
+4 2 0
+0 2 c0
+1 20 0
+3 1 0
+1 30 0
+0 1 8006
+1 30 0
+3 0 0
+0 1 8147
+0 1 8148
+1 20 0
+0 1 6
+0 2 1001
+1 1 0
+4 2 0
+0 2 c0
+1 20 0
+3 1 0
+1 30 0
+0 1 8006
+1 30 0
+3 0 0
+0 1 8149
+0 1 814a
+1 20 0
+0 1 6
+0 2 1002
+1 2 0
+4 2 0
+0 2 c0
+1 20 0
+3 1 0
+1 30 0
+0 1 8006
+1 30 0
+3 0 0
+0 1 814b
+0 1 814c
+1 20 0
+0 1 6
+0 2 1003
+1 3 0
+4 2 0
+0 2 c0
+1 20 0
+3 1 0
+1 30 0
+0 1 8006
+# reset with a read held: no reply and no count
+1 30 0
+3 0 0
+0 1 8000
+0 1 8008
+1 20 0
+5 4 0
+3 1 0
+0 1 8018
+1 30 0
+3 0 0
+0 1 814d
+0 1 814e
+1 20 0
+3 1 0
+1 34 0
+0 1 8018
+1 1c 0
+0 1 8002
+# result packet ahead of a read
+0 1 100
+0 2 0
+0 2 8826
+0 1 101
+0 2 4000
+0 2 3
+0 1 3
+0 2 1
+0 2 0
+1 30 0
+4 1 0
+0 1 1
+0 2 1
+0 2 0
+1 70 0
+0 0 134
+0 0 12f
+0 0 131
+0 0 12f
+0 0 3cb
+0 0 ffd0
+0 0 2cd
+0 0 fecb
+0 0 2ce
+0 0 fdcd
+0 0 232
+0 0 32f
+0 0 333
+0 0 132
+0 0 2cd
+0 0 33
+0 0 fd2f
+0 0 1cc
+0 0 fdce
+0 0 d0
+0 0 ff31
+0 0 234
+0 0 331
+0 0 335
+0 0 12f
+0 0 230
+0 0 fd35
+0 0 2cc
+0 0 2ce
+0 0 ffcd
+0 0 130
+0 0 2d1
+0 0 fecc
+0 0 ff34
+0 0 231
+0 0 ff33
+0 0 ce
+0 0 fed0
+0 0 d1
+0 0 134
+0 3 0
+6 43 0
+1 c 0
+0 1 814f
+3 1 0
+2 1 0
+1 70 0
+0 1 8016
+1 1c 0
+0 1 8010
+1 1c 0
+0 1 8011
+1 1c 0
+0 1 8012
+1 1c 0
+0 1 8013
+1 1c 0
+0 1 8014
+1 1c 0
+0 1 8015
+1 1c 0
+0 1 8016
+1 1c 0
+0 1 8017
+1 1c 0
+0 1 8018
+9 0 0
