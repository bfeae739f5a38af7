--- a/model/quetta_model.py
+++ b/model/quetta_model.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 import argparse
 import copy
+import itertools
 import json
 import sys
 import zlib
@@ -27,6 +28,7 @@
 LENGTH_UNIT = 16
 RESET_LENGTH = 121
 ID_VALUE = 0x5142
+BALANCE_EITHER = (3, 4)
 
 ERROR_NAMES = ["OVERFLOW", "ORPHAN", "SHORT", "LONG", "STRETCH", "CUT", "LOCKED"]
 ERROR_BIT = {name: bit for bit, name in enumerate(ERROR_NAMES)}
@@ -241,6 +243,9 @@
         self.shadow = [[[slot, RESET_LENGTH, 0] for slot in range(SLOTS)] for _ in range(COLORS)]
         self.tables = copy.deepcopy(self.shadow)
         self.receiver_reset = False
+        self.dc_balance = False
+        self.balance_writes = []
+        self.command_writes = []
         self.field_open = False
         self.field_started = False
         self.last_field_full = False
@@ -287,6 +292,8 @@
         value &= 0xFFFF
         if address == ADDRESS_CONTROL:
             self.set_receiver_reset(bool(value & 1))
+            self.dc_balance = bool(value & 2)
+            self.balance_writes.append((time, self.dc_balance))
         elif address == ADDRESS_NEXT_COLOR:
             if value & 3 != 3 and not self.receiver_reset:
                 self.next_color = value & 3
@@ -322,7 +329,7 @@
         if address == ADDRESS_ID:
             return ID_VALUE
         if address == ADDRESS_CONTROL:
-            return int(self.receiver_reset)
+            return int(self.receiver_reset) | int(self.dc_balance) << 1
         if address == ADDRESS_NEXT_COLOR:
             return self.next_color
         if address == ADDRESS_IRQ_ENABLE:
@@ -342,6 +349,11 @@
             return ontime if second else bank << 12 | length
         return 0
 
+    def write_near_command(self, field, slot, edge, value):
+        """A CONTROL write whose 24th spi_sclk rising edge comes edge cycles after the load command of a field's slot."""
+        check(not value & 1, "only DC_BALANCE may be written by a load command, since RX_RESET acts on the pixels")
+        self.command_writes.append((field, slot, edge, bool(value & 2)))
+
     def set_receiver_reset(self, active):
         if active and not self.receiver_reset:
             self.abandon()
@@ -482,6 +494,69 @@
                 if not load["aborted"]:
                     previous_strobe = load["strobe"]
         self.overlaps = overlaps
+        self.balance()
+
+    # DC balancing
+
+    def balance(self):
+        """Every order that the specification allows, as the DC_BALANCE bit and polarity of each load."""
+        loads = [(index, field["color"], load) for index, field in enumerate(self.completed) for load in field["loads"]]
+        commands = {(index, load["slot"]): load["command"] for index, _, load in loads}
+
+        # writes placed by a load command, with either order inside the window
+        fixed = list(self.balance_writes)
+        free = []
+        for field, slot, edge, value in self.command_writes:
+            check((field, slot) in commands, f"a write is placed by field {field} slot {slot}, which is never loaded")
+            at = commands[(field, slot)] + edge
+            near = [command for command in commands.values()
+                    if BALANCE_EITHER[0] <= command - at <= BALANCE_EITHER[1]]
+            late = at + BALANCE_EITHER[1] + 0.5
+            if near:
+                free.append(((at + BALANCE_EITHER[0] - 0.5, late), value))
+            else:
+                fixed.append((late, value))
+
+        self.balance_orders = []
+        for updates in itertools.product(*[times for times, _ in free]):
+            writes = sorted(fixed + [(time, value) for time, (_, value) in zip(updates, free)], key=lambda write: write[0])
+            order = []
+            bit, inverted = False, False
+            for index, color, load in loads:
+                while writes and writes[0][0] < load["command"]:
+                    bit = writes.pop(0)[1]
+                    inverted = inverted and bit
+                if bit and color == 0 and load["slot"] == 0:
+                    inverted = not inverted
+                order.append((index, load["slot"], bit, inverted))
+            if order not in self.balance_orders:
+                self.balance_orders.append(order)
+
+    def load_texts(self, order):
+        """{(field, slot): text of its LOAD line} for one allowed order."""
+        texts = {}
+        taken = {(index, slot): (bit, inverted) for index, slot, bit, inverted in order}
+        for index, field in enumerate(self.completed):
+            for load in field["loads"]:
+                bit, inverted = taken[(index, load["slot"])]
+                if load["aborted"]:
+                    text = f"bank={load['bank']} aborted"
+                else:
+                    text = f"bank={load['bank']} data={'inverted' if inverted else 'true'} strobe={2 if bit else 1}"
+                texts[(index, load["slot"])] = text
+        return texts
+
+    def marks(self, order):
+        """One letter per slot of each field: f bit clear, t true, i inverted, a aborted, - not loaded."""
+        taken = {(index, slot): (bit, inverted) for index, slot, bit, inverted in order}
+        result = []
+        for index, field in enumerate(self.completed):
+            letters = ["-"] * SLOTS
+            for load in field["loads"]:
+                bit, inverted = taken[(index, load["slot"])]
+                letters[load["slot"]] = "a" if load["aborted"] else "i" if inverted else "t" if bit else "f"
+            result.append("".join(letters))
+        return result
 
     def error_register(self):
         value = 0
@@ -499,10 +574,17 @@
         field = self.completed[index]
         origin = field["time"]
         lines = [f"field {index} color {COLOR_NAMES[field['color']]} half {field['half']}"]
+        taken = [{(shown, slot): (bit, inverted) for shown, slot, bit, inverted in order}
+                 for order in self.balance_orders]
         for load in field["loads"]:
+            bit, inverted = taken[0][(index, load["slot"])]
             words = panel_words(field["words"], load["bank"])
+            if inverted:
+                words = [word ^ MASK32 for word in words]
             start = load["start"] - origin
-            lines.append(f"load slot {load['slot']} bank {load['bank']} command {load['command'] - origin}")
+            free = " (order free)" if any(other[(index, load["slot"])] != (bit, inverted) for other in taken) else ""
+            lines.append(f"load slot {load['slot']} bank {load['bank']} command {load['command'] - origin} "
+                         f"data {'inverted' if inverted else 'true'} strobe {2 if bit else 1}{free}")
             last = len(words)
             if load["aborted"]:
                 cut_at = self.completed[index + 1]["time"] - origin
@@ -514,6 +596,8 @@
                 lines.append("aborted, up to four more words may follow, no transfer")
             else:
                 lines.append(f"{load['strobe'] - origin} 00000000 xfer")
+                if bit:
+                    lines.append(f"{load['strobe'] + 1 - origin} 00000000 xfer")
         for on, off, slot in field["leds"]:
             lines.append(f"led_en[{field['color']}] slot {slot} on {on - origin} off {off - origin}")
         return lines
@@ -535,6 +619,8 @@
 def expand_writes(case):
     writes = []
     for entry in case.get("writes", []):
+        if "edge" in entry:
+            continue
         before = entry["before"]
         if "table" in entry:
             color = entry["color"]
@@ -590,6 +676,10 @@
     while pending:
         _, address, value = pending.pop(0)
         model.write(address, value, last_time + 0.5)
+    for entry in case.get("writes", []):
+        if "edge" in entry:
+            check(number(entry["address"]) == ADDRESS_CONTROL, f"case {case['name']}: only CONTROL is written by a load")
+            model.write_near_command(entry["field"], entry["slot"], entry["edge"], number(entry["value"]))
 
     model.display()
     model.pixel_count = index
@@ -618,6 +708,9 @@
     lit = sum(off - on for field in fields for on, off, _ in field["leds"])
     lines.append(f"summary {name}: {strobes} strobes, {aborted} loads aborted, {len(model.overlaps)} first words "
                  f"meeting a strobe held for two cycles, {lit} LED cycles")
+    for position, order in enumerate(model.balance_orders):
+        lead = "loads of each field (f bit clear, t true, i inverted, a aborted)" if position == 0 else "or"
+        lines.append(f"summary {name}: {lead} {' '.join(model.marks(order)) or 'none'}")
     return lines
 
 
@@ -632,6 +725,7 @@
         "orderings_used": [ordering for ordering, count in enumerate(model.histogram) if count],
         "cut": sum(1 for field in model.completed if field["cut"]),
         "error_register": model.error_register(),
+        "marks": sorted(model.marks(order) for order in model.balance_orders),
     }
     for key, wanted in expect.items():
         if key == "covers":
@@ -642,6 +736,8 @@
         check(key in found, f"case {case['name']}: unknown expectation {key}")
         if isinstance(wanted, str) and key == "error_register":
             wanted = int(wanted, 0)
+        if key == "marks":
+            wanted = sorted(wanted)
         if found[key] != wanted:
             problems.append(f"{key} is {found[key]}, expected {wanted}")
     return problems
@@ -652,8 +748,18 @@
             for index, field in enumerate(model.completed) for bank, crc in enumerate(field["digests"])]
 
 
+def load_outcomes(model):
+    """The LOAD texts of every allowed order, each as {(field, slot): text}."""
+    return [model.load_texts(order) for order in model.balance_orders]
+
+
+def load_lines(model, order=0):
+    texts = load_outcomes(model)[order]
+    return [f"LOAD field={field} slot={slot} {texts[(field, slot)]}" for field, slot in sorted(texts)]
+
+
 def main(argv=None):
-    parser = argparse.ArgumentParser(description="Run Quetta-BPS model cases and print their digests.")
+    parser = argparse.ArgumentParser(description="Run Quetta-BPS model cases and print their digests and loads.")
     parser.add_argument("cases", nargs="+", help="case files (JSON)")
     parser.add_argument("--log", help="folder for a bench-style log of each case (run.<bench run>.log)")
     parser.add_argument("--trace", help="folder for the panel bus and LED trace of each case")
@@ -668,9 +774,9 @@
             print(f"MODEL FAIL {case['name']}: {problem}")
             failed = True
             continue
-        digests = digest_lines(model)
+        printed = digest_lines(model) + load_lines(model)
         print(f"case {case['name']} (bench run {case['bench_run']})")
-        for line in digests + summary(case, model):
+        for line in printed + summary(case, model):
             print(line)
         problems = verify(case, model)
         for problem in problems:
@@ -680,7 +786,7 @@
         if arguments.log:
             folder = Path(arguments.log)
             folder.mkdir(parents=True, exist_ok=True)
-            (folder / f"run.{case['bench_run']}.log").write_text("\n".join(digests + ["BENCH PASS"]) + "\n")
+            (folder / f"run.{case['bench_run']}.log").write_text("\n".join(printed + ["BENCH PASS"]) + "\n")
         if arguments.trace:
             folder = Path(arguments.trace)
             folder.mkdir(parents=True, exist_ok=True)
--- a/model/test_quetta_model.py
+++ b/model/test_quetta_model.py
@@ -1,3 +1,4 @@
+import copy
 import unittest
 import zlib
 
@@ -310,5 +311,96 @@
         self.assertEqual(q.crc_of_words([0x0807060504030201]), zlib.crc32(bytes(range(1, 9))))
 
 
+SLOT_CYCLES = 16 * 160
+
+
+def show(model, colors, period=40000, table=None):
+    """Completed fields of the given colors, one every period cycles, then the display."""
+    table = table or [[slot, 160, 900] for slot in range(q.SLOTS)]
+    for index, color in enumerate(colors):
+        model.completed.append({"tag": index, "color": color, "half": 1 - index % 2, "time": period * (index + 1),
+                                "table": copy.deepcopy(table)})
+    model.display()
+    return [model.marks(order) for order in model.balance_orders]
+
+
+def command(field, slot, period=40000):
+    return period * (field + 1) + q.COMMAND_DELAY + slot * SLOT_CYCLES
+
+
+class DcBalance(unittest.TestCase):
+    def test_frames_begin_at_red(self):
+        model = q.Quetta()
+        model.write(q.ADDRESS_CONTROL, 2, 0)
+        self.assertEqual(show(model, [0, 1, 2, 0, 1, 2]), [["i" * 12] * 3 + ["t" * 12] * 3])
+        texts = q.load_outcomes(model)[0]
+        self.assertEqual(texts[(0, 1)], "bank=1 data=inverted strobe=2")
+        self.assertEqual(texts[(3, 1)], "bank=1 data=true strobe=2")
+
+    def test_bit_clear(self):
+        model = q.Quetta()
+        self.assertEqual(show(model, [0, 1, 2]), [["f" * 12] * 3])
+        self.assertEqual(q.load_outcomes(model)[0][(0, 0)], "bank=0 data=true strobe=1")
+
+    def test_set_in_mid_frame(self):
+        model = q.Quetta()
+        model.write(q.ADDRESS_CONTROL, 2, command(0, 3) + 100)
+        self.assertEqual(show(model, [1, 2, 0]), [["ffff" + "t" * 8, "t" * 12, "i" * 12]])
+
+    def test_clear_returns_true_at_once(self):
+        model = q.Quetta()
+        model.write(q.ADDRESS_CONTROL, 2, 0)
+        model.write(q.ADDRESS_CONTROL, 0, command(0, 5) + 100)
+        model.write(q.ADDRESS_CONTROL, 2, command(0, 7) + 100)
+        self.assertEqual(show(model, [0, 0]), [["iiiiiifftttt", "i" * 12]])
+
+    def test_receiver_reset_keeps_the_bit(self):
+        model = q.Quetta()
+        model.write(q.ADDRESS_CONTROL, 3, 0)
+        self.assertEqual(model.read(q.ADDRESS_CONTROL), 3)
+        model.write(q.ADDRESS_CONTROL, 2, 1)
+        self.assertEqual(model.read(q.ADDRESS_CONTROL), 2)
+        model.write(q.ADDRESS_CONTROL, 1, 2)
+        self.assertEqual(model.read(q.ADDRESS_CONTROL), 1)
+
+    def test_write_window(self):
+        taken, kept = "fttttt------", "fftttt------"
+        for lead, outcomes in ((6, [taken]), (5, [taken]), (4, [taken, kept]), (3, [taken, kept]), (2, [kept]),
+                               (-5, [kept])):
+            model = q.Quetta()
+            model.write_near_command(0, 1, -lead, 2)
+            marks = show(model, [1], table=[[slot, 160, 0] for slot in range(6)])
+            self.assertEqual(marks, [[outcome] for outcome in outcomes], lead)
+
+    def test_set_near_red_slot_0(self):
+        model = q.Quetta()
+        model.write_near_command(1, 0, -4, 2)
+        marks = show(model, [1, 0, 1, 2, 0])
+        self.assertEqual(sorted(marks), [["f" * 12, "f" + "t" * 11, "t" * 12, "t" * 12, "i" * 12],
+                                         ["f" * 12, "i" * 12, "i" * 12, "i" * 12, "t" * 12]])
+
+    def test_clear_near_red_slot_0(self):
+        model = q.Quetta()
+        model.write(q.ADDRESS_CONTROL, 2, 0)
+        model.write_near_command(1, 0, -3, 0)
+        marks = show(model, [1, 0, 1])
+        self.assertEqual(sorted(marks), [["t" * 12, "f" * 12, "f" * 12], ["t" * 12, "i" + "f" * 11, "f" * 12]])
+
+    def test_aborted_red_slot_0_begins_a_frame(self):
+        model = q.Quetta()
+        model.write(q.ADDRESS_CONTROL, 2, 0)
+        model.completed.append({"tag": 0, "color": 0, "half": 1, "time": 40000,
+                                "table": [[slot, 160, 900] for slot in range(q.SLOTS)]})
+        model.completed.append({"tag": 1, "color": 1, "half": 0, "time": 41000,
+                                "table": [[slot, 160, 900] for slot in range(q.SLOTS)]})
+        model.display()
+        self.assertEqual([model.marks(order) for order in model.balance_orders], [["a-----------", "i" * 12]])
+        self.assertEqual(q.load_outcomes(model)[0][(0, 0)], "bank=0 aborted")
+
+    def test_only_the_bit_is_written_by_a_command(self):
+        with self.assertRaises(q.ModelError):
+            q.Quetta().write_near_command(0, 0, 10, 3)
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/model/test_check_agreement.py
+++ b/model/test_check_agreement.py
@@ -13,6 +13,15 @@
 WORK = Path(os.environ.get("MODEL_OUT", ROOT / "build" / "model")) / "agreement"
 CASE = ROOT / "tests" / "cases" / "still.json"
 RUN = "test=still"
+BALANCE_CASE = ROOT / "tests" / "cases" / "dc_balance.json"
+BALANCE_RUN = "test=dc_balance"
+
+
+def write_log(name, lines):
+    path = WORK / name
+    path.parent.mkdir(parents=True, exist_ok=True)
+    path.write_text("\n".join(["bench start"] + lines + ["BENCH PASS"]) + "\n")
+    return path
 
 
 def checker(*arguments):
@@ -25,16 +34,16 @@
     def setUpClass(cls):
         shutil.rmtree(WORK, ignore_errors=True)
         WORK.mkdir(parents=True)
-        cls.lines = q.digest_lines(q.run_case(q.load_case(CASE)))
+        model = q.run_case(q.load_case(CASE))
+        cls.digests = q.digest_lines(model)
+        cls.loads = q.load_lines(model)
+        cls.lines = cls.digests + cls.loads
         design = {"bench": {"plusargs": [f"+{RUN}", "+test=rx_reset +seed=4"]}}
         cls.design = WORK / "design.json"
         cls.design.write_text(json.dumps(design))
 
     def log(self, name, lines):
-        path = WORK / name
-        path.parent.mkdir(parents=True, exist_ok=True)
-        path.write_text("\n".join(["bench start"] + lines + ["BENCH PASS"]) + "\n")
-        return path
+        return write_log(name, lines)
 
     def test_equal_log_agrees(self):
         code, output = checker(self.log(f"run.{RUN}.log", self.lines))
@@ -50,7 +59,7 @@
         self.assertIn("different field=0 bank=5", output)
 
     def test_missing_line(self):
-        code, output = checker(self.log(f"run.{RUN}.log", self.lines[:-1]))
+        code, output = checker(self.log(f"run.{RUN}.log", self.digests[:-1] + self.loads))
         self.assertEqual(code, 1, output)
         self.assertIn("missing field=1 bank=11", output)
 
@@ -80,6 +89,16 @@
         self.assertEqual(code, 1, output)
         self.assertIn("no case names this run", output)
 
+    def test_bit_clear_loads(self):
+        self.assertEqual(len(self.loads), 24)
+        self.assertTrue(all(line.endswith("data=true strobe=1") for line in self.loads))
+
+    def test_no_load_line(self):
+        code, output = checker(self.log(f"run.{RUN}.log", self.digests))
+        self.assertEqual(code, 1, output)
+        self.assertIn("missing load field=0 slot=0 (model bank=0 data=true strobe=1)", output)
+        self.assertIn("no LOAD line found", output)
+
     def test_bench_folder(self):
         folder = WORK / "signoff"
         self.log(f"signoff/bench/run.{RUN}.log", self.lines)
@@ -97,5 +116,63 @@
         self.assertIn("holds no log of it", output)
 
 
+class BalanceAgreement(unittest.TestCase):
+    """LOAD lines of the dc_balance run, whose write next to field 3's slot 1 command allows two orders."""
+
+    @classmethod
+    def setUpClass(cls):
+        WORK.mkdir(parents=True, exist_ok=True)
+        model = q.run_case(q.load_case(BALANCE_CASE))
+        cls.digests = q.digest_lines(model)
+        cls.orders = [q.load_lines(model, order) for order in range(len(model.balance_orders))]
+
+    def check_loads(self, loads):
+        return checker(write_log(f"balance/run.{BALANCE_RUN}.log", self.digests + loads))
+
+    def replaced(self, old, new, order=0):
+        loads = list(self.orders[order])
+        self.assertIn(old, loads)
+        loads[loads.index(old)] = new
+        return loads
+
+    def test_two_orders(self):
+        self.assertEqual(len(self.orders), 2)
+        differ = [(first, second) for first, second in zip(*self.orders) if first != second]
+        self.assertEqual(differ, [("LOAD field=3 slot=1 bank=15 data=true strobe=1",
+                                   "LOAD field=3 slot=1 bank=15 data=inverted strobe=2")])
+
+    def test_either_order_agrees(self):
+        for loads in self.orders:
+            code, output = self.check_loads(loads)
+            self.assertEqual(code, 0, output)
+            self.assertIn("AGREE test=dc_balance: 48 of 48 digests and 48 of 48 loads", output)
+
+    def test_flipped_polarity(self):
+        code, output = self.check_loads(self.replaced("LOAD field=1 slot=0 bank=0 data=inverted strobe=2",
+                                                      "LOAD field=1 slot=0 bank=0 data=true strobe=2"))
+        self.assertEqual(code, 1, output)
+        self.assertIn("different load field=1 slot=0: bench bank=0 data=true strobe=2, "
+                      "model bank=0 data=inverted strobe=2", output)
+
+    def test_missing_load(self):
+        loads = [line for line in self.orders[0] if not line.startswith("LOAD field=2 slot=9 ")]
+        code, output = self.check_loads(loads)
+        self.assertEqual(code, 1, output)
+        self.assertIn("missing load field=2 slot=9 (model bank=9 data=true strobe=1)", output)
+
+    def test_orders_not_mixed(self):
+        code, output = self.check_loads(self.replaced("LOAD field=3 slot=1 bank=15 data=true strobe=1",
+                                                      "LOAD field=3 slot=1 bank=15 data=true strobe=2"))
+        self.assertEqual(code, 1, output)
+        self.assertIn("different load field=3 slot=1", output)
+        self.assertIn("the model allows 2 orders", output)
+
+    def test_unparsed_load(self):
+        code, output = self.check_loads(self.replaced("LOAD field=1 slot=3 bank=3 data=true strobe=1",
+                                                      "LOAD field=1 slot=3 bank=3 data=flipped strobe=1"))
+        self.assertEqual(code, 1, output)
+        self.assertIn("unparsed line", output)
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/scripts/check_model_agreement.py
+++ b/scripts/check_model_agreement.py
@@ -12,6 +12,7 @@
 import quetta_model  # noqa: E402
 
 DIGEST = re.compile(r"DIGEST field=(\d+) bank=(\d+) crc=([0-9a-f]{8})")
+LOAD = re.compile(r"LOAD field=(\d+) slot=(\d+) (bank=\d+ (?:data=(?:true|inverted|mixed) strobe=\d+|aborted|lost))")
 
 
 def run_name(entry):
@@ -40,10 +41,42 @@
     return found, unparsed
 
 
+def read_loads(log):
+    """{(field, slot): [text, ...]} and the LOAD lines that do not parse."""
+    found, unparsed = {}, []
+    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
+        if "LOAD" not in line:
+            continue
+        match = LOAD.fullmatch(line.strip())
+        if not match:
+            unparsed.append(f"{log}:{number}: {line.strip()}")
+            continue
+        found.setdefault((int(match[1]), int(match[2])), []).append(match[3])
+    return found, unparsed
+
+
+def compare_loads(found, expected):
+    problems = []
+    for key in sorted(set(expected) | set(found)):
+        field, slot = key
+        bench = found.get(key, [])
+        if not bench:
+            problems.append(f"missing load field={field} slot={slot} (model {expected[key]})")
+        elif key not in expected:
+            problems.append(f"extra load field={field} slot={slot}: {bench[0]}")
+        elif len(bench) > 1:
+            problems.append(f"load field={field} slot={slot} printed {len(bench)} times")
+        elif bench[0] != expected[key]:
+            problems.append(f"different load field={field} slot={slot}: bench {bench[0]}, model {expected[key]}")
+    return problems
+
+
 def compare(name, case, log):
     problems = []
     found, unparsed = read_digests(log)
     problems += [f"unparsed line {line}" for line in unparsed]
+    loads, unparsed = read_loads(log)
+    problems += [f"unparsed line {line}" for line in unparsed]
     model = quetta_model.run_case(case)
     expected = {(index, bank): f"{crc:08x}" for index, field in enumerate(model.completed)
                 for bank, crc in enumerate(field["digests"])}
@@ -58,8 +91,16 @@
             problems.append(f"field={field} bank={bank} printed {len(bench)} times")
         elif bench[0] != expected[key]:
             problems.append(f"different field={field} bank={bank}: bench crc={bench[0]}, model crc={expected[key]}")
+
+    # loads against every order that the model allows
+    orders = quetta_model.load_outcomes(model)
+    nearest = min((compare_loads(loads, texts) for texts in orders), key=len)
+    if nearest and len(orders) > 1:
+        nearest.append(f"the model allows {len(orders)} orders of DC_BALANCE writes here, and the nearest is shown")
+    problems += nearest
     count = sum(len(crcs) for crcs in found.values())
-    return count, len(expected), problems
+    load_count = sum(len(texts) for texts in loads.values())
+    return count, len(expected), load_count, len(orders[0]), problems
 
 
 def logs_in(path):
@@ -68,7 +109,7 @@
 
 
 def main(argv=None):
-    parser = argparse.ArgumentParser(description="Compare the DIGEST lines of testbench runs with the model's digests.")
+    parser = argparse.ArgumentParser(description="Compare the DIGEST and LOAD lines of testbench runs with the model.")
     parser.add_argument("path", help="a bench log, or the folder of a signoff bench run")
     parser.add_argument("--run", help="run name of a single log (default: from run.<name>.log)")
     parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of case files")
@@ -102,27 +143,34 @@
         return 1
 
     total = 0
+    total_loads = 0
     for name, log in logs.items():
         if name not in cases:
             found, unparsed = read_digests(log)
-            if found or unparsed:
-                print(f"DISAGREE {name}: {log} prints DIGEST lines but no case names this run")
+            loads, unparsed_loads = read_loads(log)
+            if found or unparsed or loads or unparsed_loads:
+                print(f"DISAGREE {name}: {log} prints DIGEST or LOAD lines but no case names this run")
                 failed = True
             else:
-                print(f"note: run {name} has no case and prints no DIGEST line")
+                print(f"note: run {name} has no case and prints no DIGEST or LOAD line")
             continue
-        count, expected, problems = compare(name, cases[name], log)
+        count, expected, load_count, loads_expected, problems = compare(name, cases[name], log)
         total += count
+        total_loads += load_count
         for problem in problems:
             print(f"DISAGREE {name}: {problem}")
         if problems:
             failed = True
         else:
-            print(f"AGREE {name}: {count} of {expected} digests equal the model's")
+            print(f"AGREE {name}: {count} of {expected} digests and {load_count} of {loads_expected} loads equal the model's")
 
     if total == 0:
         print("AGREEMENT FAIL: no DIGEST line found")
         return 1
+    if total_loads == 0:
+        print("AGREEMENT FAIL: no LOAD line found")
+        return 1
+    print(f"{total} digests and {total_loads} loads compared")
     print("AGREEMENT FAIL" if failed else "AGREEMENT PASS")
     return 1 if failed else 0
 
--- a/tests/cases/dc_balance.json
+++ b/tests/cases/dc_balance.json
@@ -0,0 +1,33 @@
+{
+  "name": "dc_balance",
+  "bench_run": "test=dc_balance",
+  "description": "DC_BALANCE set and cleared in mid-plane, in mid-frame and next to a load command. Generator seed 11, four full fields, core clock 30 ns against the 27 MHz host, field starts 75,852 cycles apart. Before pixel 0 CONTROL is written 0x0002, 0xFFFE, 0x0003, 0x0001, 0xFFFC and 0x0000, every color gets slot s on bank s with 160 units and 900 cycles of on-time, except slot 1 on bank 15 (no bank, so an inverted plane of ones) and slot 8 of length 0 (stretched to 1,922), and all three commit bits are set. NEXT_COLOR is written 0 before pixels 40,000, 101,440 and 162,880, so that every field is red and begins a frame. The other CONTROL writes are placed by load commands: the testbench starts the frame 300 or 1,965 cycles after the load command of a shown field's slot, and its 24th spi_sclk rising edge comes 209 cycles later (edge 509 or 2,174). DC_BALANCE is set in slot 2 of field 0, cleared in slot 1 and set in slot 4 of field 1, cleared in slot 8 and set in slot 9 of field 2, cleared with the 24th edge three cycles before the slot 1 load command of field 3, where either value may be taken, set in slot 4 and cleared in slot 8.",
+  "image": {"kind": "generator", "seed": 11},
+  "fields": 4,
+  "field_cycles": 75852,
+  "pixel_cycles": "37037/30000",
+  "writes": [
+    {"before": 0, "address": "0x01", "value": "0x0002"},
+    {"before": 0, "address": "0x01", "value": "0xfffe"},
+    {"before": 0, "address": "0x01", "value": "0x0003"},
+    {"before": 0, "address": "0x01", "value": "0x0001"},
+    {"before": 0, "address": "0x01", "value": "0xfffc"},
+    {"before": 0, "address": "0x01", "value": "0x0000"},
+    {"before": 0, "color": 0, "table": [[0, 160, 900], [15, 160, 900], [2, 160, 900], [3, 160, 900], [4, 160, 900], [5, 160, 900], [6, 160, 900], [7, 160, 900], [8, 0, 900], [9, 160, 900], [10, 160, 900], [11, 160, 900]]},
+    {"before": 0, "color": 1, "table": [[0, 160, 900], [15, 160, 900], [2, 160, 900], [3, 160, 900], [4, 160, 900], [5, 160, 900], [6, 160, 900], [7, 160, 900], [8, 0, 900], [9, 160, 900], [10, 160, 900], [11, 160, 900]]},
+    {"before": 0, "color": 2, "table": [[0, 160, 900], [15, 160, 900], [2, 160, 900], [3, 160, 900], [4, 160, 900], [5, 160, 900], [6, 160, 900], [7, 160, 900], [8, 0, 900], [9, 160, 900], [10, 160, 900], [11, 160, 900]]},
+    {"before": 0, "address": "0x06", "value": "0x0007"},
+    {"before": 40000, "address": "0x02", "value": "0x0000"},
+    {"before": 101440, "address": "0x02", "value": "0x0000"},
+    {"before": 162880, "address": "0x02", "value": "0x0000"},
+    {"field": 0, "slot": 2, "edge": 509, "address": "0x01", "value": "0x0002"},
+    {"field": 1, "slot": 1, "edge": 2174, "address": "0x01", "value": "0x0000"},
+    {"field": 1, "slot": 4, "edge": 2174, "address": "0x01", "value": "0x0002"},
+    {"field": 2, "slot": 8, "edge": 509, "address": "0x01", "value": "0x0000"},
+    {"field": 2, "slot": 9, "edge": 2174, "address": "0x01", "value": "0x0002"},
+    {"field": 3, "slot": 1, "edge": -3, "address": "0x01", "value": "0x0000"},
+    {"field": 3, "slot": 4, "edge": 2174, "address": "0x01", "value": "0x0002"},
+    {"field": 3, "slot": 8, "edge": 509, "address": "0x01", "value": "0x0000"}
+  ],
+  "expect": {"completed": [0, 1, 2, 3], "colors": "RRRR", "errors": ["STRETCH"], "cut": 0, "error_register": "0x0010", "marks": [["fffttttttttt", "iifffttttttt", "iiiiiiiiiftt", "iifffttttfff"], ["fffttttttttt", "iifffttttttt", "iiiiiiiiiftt", "iffffttttfff"]]}
+}
--- a/tests/cases/dc_workload.json
+++ b/tests/cases/dc_workload.json
@@ -0,0 +1,20 @@
+{
+  "name": "dc_workload",
+  "bench_run": "test=dc_workload",
+  "description": "Sustained workload with DC_BALANCE set. The stimulus of the workload case, with CONTROL written 0x0002 before pixel 0, ahead of every other write. The red field 0 begins the first frame, so fields 0 to 2 (red, green, blue) go out inverted and the red field 3 begins the next frame and goes out true, every plane with the two-cycle strobe.",
+  "image": {"kind": "generator", "seed": 1},
+  "fields": 4,
+  "field_cycles": 204802,
+  "pixel_cycles": "37037/11111",
+  "writes": [
+    {"before": 0, "address": "0x01", "value": "0x0002"},
+    {"before": 0, "address": "0x05", "value": "0x007f"},
+    {"before": 0, "color": 0, "table": [[0, 121, 750], [1, 121, 1500], [2, 188, 3000], [3, 375, 6000], [4, 750, 12000], [5, 1500, 24000], [6, 1500, 24000], [7, 1500, 24000], [8, 1500, 24000], [9, 1500, 24000], [10, 1500, 24000], [11, 1500, 24000]]},
+    {"before": 0, "color": 1, "table": [[0, 121, 750], [1, 121, 1500], [2, 188, 3000], [3, 375, 6000], [4, 750, 12000], [5, 1500, 24000], [6, 1500, 24000], [7, 1500, 24000], [8, 1500, 24000], [9, 1500, 24000], [10, 1500, 24000], [11, 1500, 24000]]},
+    {"before": 0, "color": 2, "table": [[0, 121, 750], [1, 121, 1500], [2, 188, 3000], [3, 375, 6000], [4, 750, 12000], [5, 1500, 24000], [6, 1500, 24000], [7, 1500, 24000], [8, 1500, 24000], [9, 1500, 24000], [10, 1500, 24000], [11, 1500, 24000]]},
+    {"before": 0, "address": "0x06", "value": "0x0007"},
+    {"before": 63440, "color": 0, "table": [[0, 121, 60], [1, 121, 120], [2, 121, 240], [3, 121, 480], [4, 121, 960], [5, 121, 1920], [6, 121, 1920], [7, 121, 1920], [8, 121, 1920], [9, 121, 1920], [10, 121, 1920], [11, 121, 1920]]},
+    {"before": 63440, "address": "0x06", "value": "0x0001"}
+  ],
+  "expect": {"completed": [0, 1, 2, 3], "colors": "RGBR", "errors": [], "cut": 0, "orderings_used": [0, 1, 2, 3, 4, 5], "marks": [["iiiiiiiiiiii", "iiiiiiiiiiii", "iiiiiiiiiiii", "tttttttttttt"]]}
+}
