--- a/model/hbu_model.py
+++ b/model/hbu_model.py
@@ -20,6 +20,7 @@
 COORD_BITS     = 21
 ACC_BITS       = 40
 COUNT_BITS     = 10
+LATE_WRITE_BIT = 106
 
 # -----------------------------------------------------------------------------
 # Flit kinds
@@ -100,11 +101,11 @@
     return header(KIND_FORCE, unit) | put(x, 0, 40) | put(y, 40, 40) | put(z, 80, 40)
 
 
-def status_flit(unit, energy, counts, overrun, step):
+def status_flit(unit, energy, counts, overrun, step, late=0):
     flit = header(KIND_STATUS, unit) | put(energy, 0, 40)
     for index, count in enumerate(counts):
         flit |= put(count, 40 + COUNT_BITS * index, COUNT_BITS)
-    return flit | put(overrun, 90, 8) | put(step, 98, 8)
+    return flit | put(overrun, 90, 8) | put(step, 98, 8) | put(late, LATE_WRITE_BIT, 1)
 
 
 def unpack_position(flit):
@@ -126,7 +127,8 @@
         "counts":  [field(flit, 40 + COUNT_BITS * index, COUNT_BITS) for index in range(5)],
         "overrun": field(flit, 90, 8),
         "step":    field(flit, 98, 8),
-        "zero":    field(flit, 106, 14),
+        "late":    field(flit, LATE_WRITE_BIT, 1),
+        "zero":    field(flit, LATE_WRITE_BIT + 1, 13),
     }
 
 
@@ -134,6 +136,10 @@
     return (flit & ~put(mask(8), 98, 8)) | put(step, 98, 8)
 
 
+def with_late(flit, late):
+    return (flit & ~put(1, LATE_WRITE_BIT, 1)) | put(late, LATE_WRITE_BIT, 1)
+
+
 # -----------------------------------------------------------------------------
 # Memory words
 # -----------------------------------------------------------------------------
@@ -186,6 +192,10 @@
     flits and the unit's own flits share the east link, the overrun counter,
     the merging of start commands that meet a pending start, memory writes
     during COMPUTE and the effects of a reset are outside this model.
+
+    Whether a memory write fell into the COMPUTE phase of a step is a matter
+    of cycle timing, so the caller gives the late-write flag of each step with
+    the start flit that begins it.
     """
 
     def __init__(self, unit_id=13):
@@ -203,7 +213,7 @@
         self.trace = []
 
     # link input
-    def receive(self, flit):
+    def receive(self, flit, late=False):
         """Return (passed flits, own flits) caused by one flit from the west."""
         kind = flit_kind(flit)
         local = kind in (KIND_POSITION, KIND_CONFIGURATION) and flit_unit(flit) == self.unit_id
@@ -213,26 +223,26 @@
             bead, x, y, z = unpack_position(flit)
             self.positions[bead] = (x, y, z)
             return [], []
-        return [], self.configure(*unpack_config(flit))
+        return [], self.configure(*unpack_config(flit), late=late)
 
-    def run(self, flits):
+    def run(self, flits, late=False):
         passed = []
         own = []
         for flit in flits:
-            more_passed, more_own = self.receive(flit)
+            more_passed, more_own = self.receive(flit, late)
             passed += more_passed
             own += more_own
         return passed, own
 
     # configuration
-    def configure(self, address, data):
+    def configure(self, address, data, late=False):
         if address < 0x0200:
             self.topology[address] = data & mask(32)
         elif address < 0x0300:
             self.table[address - ADDRESS_TABLE] = data
         elif address == ADDRESS_CONTROL:
             if data & 1:
-                return self.step()
+                return self.step(late)
         elif address == ADDRESS_TRIPLET_COUNT:
             self.triplet_count = data & mask(10)
         elif address == ADDRESS_BEAD_COUNT:
@@ -251,7 +261,7 @@
         return word
 
     # one step
-    def step(self):
+    def step(self, late=False):
         triplet_count = min(self.triplet_count, TRIPLETS)
         bead_count = min(self.bead_count, BEADS)
         counts = [0] * 5
@@ -288,10 +298,10 @@
                 "energy": triplet_energy,
             })
 
-        return self.drain(bead_count, energy, counts)
+        return self.drain(bead_count, energy, counts, late)
 
     # drain and status
-    def drain(self, bead_count, energy, counts):
+    def drain(self, bead_count, energy, counts, late=False):
         flits = []
         for bead in range(BEADS):
             total = [0, 0, 0]
@@ -303,7 +313,7 @@
             if bead < bead_count:
                 flits.append(force_flit(self.unit_id, *total))
 
-        flits.append(status_flit(self.unit_id, energy, counts, self.overrun, self.steps & mask(8)))
+        flits.append(status_flit(self.unit_id, energy, counts, self.overrun, self.steps & mask(8), int(late)))
         self.steps += 1
         return flits
 
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -15,7 +15,7 @@
 import hbu_force
 import hbu_model
 from hbu_model import (HbuUnit, ModelError, read_hex, start_flit,
-                       unpack_force, unpack_status, unpack_table, with_step)
+                       unpack_force, unpack_status, unpack_table, with_late, with_step)
 
 UNIT_ID = gen_cases.UNIT_ID
 CASE_DIR = gen_cases.CASE_DIR
@@ -82,6 +82,8 @@
 def test_headers():
     missing = []
     for name in sorted(os.listdir(CASE_DIR)):
+        if not name.endswith(".hex"):
+            continue
         with open(os.path.join(CASE_DIR, name)) as handle:
             if handle.readline().strip() != "// generated by model/gen_cases.py":
                 missing.append(name)
@@ -274,9 +276,10 @@
         failures += unpack_force(hbu_model.force_flit(unit, *force)) != force
         energy = rng.randrange(-(1 << 39), 1 << 39)
         counts = [rng.randrange(1024) for _ in range(5)]
-        overrun, step = rng.randrange(256), rng.randrange(256)
-        status = unpack_status(hbu_model.status_flit(unit, energy, counts, overrun, step))
-        failures += status != {"energy": energy, "counts": counts, "overrun": overrun, "step": step, "zero": 0}
+        overrun, step, late = rng.randrange(256), rng.randrange(256), rng.randrange(2)
+        status = unpack_status(hbu_model.status_flit(unit, energy, counts, overrun, step, late))
+        failures += status != {"energy": energy, "counts": counts, "overrun": overrun, "step": step,
+                               "late": late, "zero": 0}
         entry = (rng.randrange(256), rng.randrange(256), rng.randrange(256), rng.randrange(8), rng.randrange(32))
         failures += hbu_model.unpack_topology(hbu_model.topology_word(*entry)) != entry
         values = tuple(rng.randrange(-32768, 32768) for _ in range(4))
@@ -318,6 +321,21 @@
     check("repeated steps give equal forces and count steps", steps == [0, 1, 2] and same)
 
 
+def test_late_write_flag(runs):
+    load = runs["small"]["load"]
+    unit = HbuUnit(UNIT_ID)
+    _, plain = unit.run(load + [start_flit(UNIT_ID)])
+    _, late = unit.run([start_flit(UNIT_ID)], late=True)
+    _, after = unit.run([start_flit(UNIT_ID)])
+    expect = runs["small"]["expect"]
+    flags = [unpack_status(own[-1])["late"] for own in (plain, late, after)]
+    check("late-write flag is bit 106 of its step's status flit alone",
+          flags == [0, 1, 0] and late[:-1] == expect[:-1]
+          and with_step(late[-1], 0) == with_late(expect[-1], 1)
+          and with_late(with_step(late[-1], 0), 0) == expect[-1],
+          "flags %s" % flags)
+
+
 # -----------------------------------------------------------------------------
 # Bad inputs
 # -----------------------------------------------------------------------------
@@ -360,6 +378,7 @@
     test_round_trip()
     test_pass_through(runs)
     test_step_counter(runs)
+    test_late_write_flag(runs)
     test_corrupted_expectation(runs)
     test_missing_word(runs)
     print("%d passed, %d failed" % (results["passed"], results["failed"]))
