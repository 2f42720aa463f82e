Deep-list derivative (hbu_deep): the model's list of 2,048 triplets with parity, and the cases of the deep-list run

Reason: the derivative holds up to 2,048 triplets in eight 256 by 34 banks
with two parity bits a word, and its testbench checks the new run flit for
flit against the model. The model now decodes LIST_DEEP (0x0406) and, while
it is set, the topology range 0x1000 to 0x17FF and PARITY_INJECT (0x0405).
TRIPLET_COUNT keeps 12 bits, and a step clamps them at 2,048 with LIST_DEEP
set, or bits [9:0] at 512 with it clear. Every stored topology word carries
its parity bits, XORed with a pending PARITY_INJECT, which clears at the next
topology write. A word that fails its parity acts as a skipped triplet and
sets the parity flag of the step (status bit 117), and bits [11:10] of the
five counts go to status bits 107 to 116. reset() gives the registers and
sums after a reset. With LIST_DEEP never written, the model writes the
expected files of release 1.1 byte for byte. model/gen_deep_case.py writes
the load and expect files of the deep-list run into the folder given by
--output, from a fixed seed. Applied for the level hbu_deep alone.

--- a/model/hbu_model.py
+++ b/model/hbu_model.py
@@ -14,13 +14,18 @@
 # -----------------------------------------------------------------------------
 BEADS          = 256
 TRIPLETS       = 512
+DEEP_TRIPLETS  = 2048
 TABLE_WORDS    = 256
 INTERVALS      = 32
 FLIT_BITS      = 128
 COORD_BITS     = 21
 ACC_BITS       = 40
 COUNT_BITS     = 10
+DEEP_BITS      = 12
 LATE_WRITE_BIT = 106
+HIGH_COUNT_BIT = 107
+PARITY_BIT     = 117
+TOPOLOGY_BITS  = 32
 
 # -----------------------------------------------------------------------------
 # Flit kinds
@@ -40,6 +45,9 @@
 ADDRESS_BEAD_COUNT    = 0x0402
 ADDRESS_TABLE_SMIN    = 0x0403
 ADDRESS_TABLE_SHIFT   = 0x0404
+ADDRESS_PARITY_INJECT = 0x0405
+ADDRESS_LIST_DEEP     = 0x0406
+ADDRESS_DEEP_TOPOLOGY = 0x1000
 
 FLAG_SKIP = 1
 
@@ -101,11 +109,15 @@
     return header(KIND_FORCE, unit) | put(x, 0, 40) | put(y, 40, 40) | put(z, 80, 40)
 
 
-def status_flit(unit, energy, counts, overrun, step, late=0):
+# Bits [11:10] of each count sit above the fields of release 1.1, two bits
+# a count, in the order of OUTCOME_NAMES.
+def status_flit(unit, energy, counts, overrun, step, late=0, parity=0):
     flit = header(KIND_STATUS, unit) | put(energy, 0, 40)
     for index, count in enumerate(counts):
         flit |= put(count, 40 + COUNT_BITS * index, COUNT_BITS)
-    return flit | put(overrun, 90, 8) | put(step, 98, 8) | put(late, LATE_WRITE_BIT, 1)
+        flit |= put(count >> COUNT_BITS, HIGH_COUNT_BIT + 2 * index, DEEP_BITS - COUNT_BITS)
+    return (flit | put(overrun, 90, 8) | put(step, 98, 8) | put(late, LATE_WRITE_BIT, 1)
+            | put(parity, PARITY_BIT, 1))
 
 
 def unpack_position(flit):
@@ -121,14 +133,26 @@
     return tuple(signed_field(flit, 40 * index, 40) for index in range(3))
 
 
-def unpack_status(flit):
+def unpack_status(flit, deep=False):
+    if not deep:
+        return {
+            "energy":  signed_field(flit, 0, 40),
+            "counts":  [field(flit, 40 + COUNT_BITS * index, COUNT_BITS) for index in range(5)],
+            "overrun": field(flit, 90, 8),
+            "step":    field(flit, 98, 8),
+            "late":    field(flit, LATE_WRITE_BIT, 1),
+            "zero":    field(flit, LATE_WRITE_BIT + 1, 13),
+        }
     return {
         "energy":  signed_field(flit, 0, 40),
-        "counts":  [field(flit, 40 + COUNT_BITS * index, COUNT_BITS) for index in range(5)],
+        "counts":  [field(flit, 40 + COUNT_BITS * index, COUNT_BITS)
+                    | field(flit, HIGH_COUNT_BIT + 2 * index, DEEP_BITS - COUNT_BITS) << COUNT_BITS
+                    for index in range(5)],
         "overrun": field(flit, 90, 8),
         "step":    field(flit, 98, 8),
         "late":    field(flit, LATE_WRITE_BIT, 1),
-        "zero":    field(flit, LATE_WRITE_BIT + 1, 13),
+        "parity":  field(flit, PARITY_BIT, 1),
+        "zero":    field(flit, PARITY_BIT + 1, 2),
     }
 
 
@@ -153,6 +177,24 @@
             field(word, 24, 3), field(word, 27, 5))
 
 
+# Bit 0 of the parity is the even parity of word bits 0, 2, ..., 30 and bit 1
+# that of bits 1, 3, ..., 31, so two flipped neighbours are caught as well.
+def topology_parity(word):
+    parity = 0
+    for bit in range(TOPOLOGY_BITS):
+        parity ^= field(word, bit, 1) << (bit & 1)
+    return parity
+
+
+def stored_topology(data, inject=0):
+    word = data & mask(TOPOLOGY_BITS)
+    return word | (topology_parity(word) ^ inject) << TOPOLOGY_BITS
+
+
+def parity_failed(stored):
+    return field(stored, TOPOLOGY_BITS, 2) != topology_parity(stored & mask(TOPOLOGY_BITS))
+
+
 def table_word(e0, e1, d0, d1):
     return put(e0, 0, 16) | put(e1, 16, 16) | put(d0, 32, 16) | put(d1, 48, 16)
 
@@ -190,8 +232,9 @@
     Every start command runs its whole step at once, so the flits that follow
     it belong to the next step. Cycle timing, the order in which pass-through
     flits and the unit's own flits share the east link, the overrun counter,
-    the merging of start commands that meet a pending start, memory writes
-    during COMPUTE and the effects of a reset are outside this model.
+    the merging of start commands that meet a pending start and memory writes
+    during COMPUTE are outside this model, and so is a reset, beyond what
+    reset() gives.
 
     Whether a memory write fell into the COMPUTE phase of a step is a matter
     of cycle timing, so the caller gives the late-write flag of each step with
@@ -200,13 +243,32 @@
 
     def __init__(self, unit_id=13):
         self.unit_id = unit_id
-        self.topology = [None] * TRIPLETS
+        self.topology = [None] * DEEP_TRIPLETS
         self.positions = [None] * BEADS
         self.table = [None] * TABLE_WORDS
         self.triplet_count = 0
         self.bead_count = 0
         self.table_smin = 0
         self.table_shift = 0
+        self.list_deep = 0
+        self.parity_inject = 0
+        self.accumulators = [[[0, 0, 0] for _ in range(BEADS)] for _ in range(3)]
+        self.steps = 0
+        self.overrun = 0
+        self.trace = []
+
+    def reset(self):
+        """Registers, sums and step number after a reset and its CLEAR.
+
+        A reset writes no memory word, so positions, topology and table keep
+        what was stored before it.
+        """
+        self.triplet_count = 0
+        self.bead_count = 0
+        self.table_smin = 0
+        self.table_shift = 0
+        self.list_deep = 0
+        self.parity_inject = 0
         self.accumulators = [[[0, 0, 0] for _ in range(BEADS)] for _ in range(3)]
         self.steps = 0
         self.overrun = 0
@@ -236,23 +298,36 @@
 
     # configuration
     def configure(self, address, data, late=False):
+        deep_range = ADDRESS_DEEP_TOPOLOGY <= address < ADDRESS_DEEP_TOPOLOGY + DEEP_TRIPLETS
         if address < 0x0200:
-            self.topology[address] = data & mask(32)
+            self.write_topology(address, data)
+        elif deep_range and self.list_deep:
+            self.write_topology(address - ADDRESS_DEEP_TOPOLOGY, data)
         elif address < 0x0300:
             self.table[address - ADDRESS_TABLE] = data
         elif address == ADDRESS_CONTROL:
             if data & 1:
                 return self.step(late)
         elif address == ADDRESS_TRIPLET_COUNT:
-            self.triplet_count = data & mask(10)
+            self.triplet_count = data & mask(DEEP_BITS)
         elif address == ADDRESS_BEAD_COUNT:
             self.bead_count = data & mask(9)
         elif address == ADDRESS_TABLE_SMIN:
             self.table_smin = data & mask(32)
         elif address == ADDRESS_TABLE_SHIFT:
             self.table_shift = data & mask(5)
+        elif address == ADDRESS_PARITY_INJECT and self.list_deep:
+            self.parity_inject = data & mask(2)
+        elif address == ADDRESS_LIST_DEEP:
+            self.list_deep = data & 1
         return []
 
+    # A pending PARITY_INJECT spoils the parity of the next topology word
+    # alone, through either range.
+    def write_topology(self, number, data):
+        self.topology[number] = stored_topology(data, self.parity_inject)
+        self.parity_inject = 0
+
     # memory reads
     def read(self, memory, name, address, context):
         word = memory[address]
@@ -262,15 +337,22 @@
 
     # one step
     def step(self, late=False):
-        triplet_count = min(self.triplet_count, TRIPLETS)
+        if self.list_deep:
+            triplet_count = min(self.triplet_count, DEEP_TRIPLETS)
+        else:
+            triplet_count = min(self.triplet_count & mask(COUNT_BITS), TRIPLETS)
         bead_count = min(self.bead_count, BEADS)
         counts = [0] * 5
         energy = 0
+        parity = 0
         self.trace = []
 
         for number in range(triplet_count):
             context = "triplet %d" % number
-            word = self.read(self.topology, "topology", number, context)
+            stored = self.read(self.topology, "topology", number, context)
+            failed = parity_failed(stored)
+            parity |= failed
+            word = stored & mask(TOPOLOGY_BITS)
             donor, hydrogen, acceptor, klass, flags = unpack_topology(word)
             donor_at = self.read(self.positions, "position", donor, context)
             hydrogen_at = self.read(self.positions, "position", hydrogen, context)
@@ -283,7 +365,7 @@
                 return unpack_table(self.read(self.table, "table", address, context))
 
             force_d, force_h, force_a, triplet_energy, outcome = triplet(
-                d1, d2, lookup, self.table_smin, self.table_shift, skip=bool(flags & FLAG_SKIP))
+                d1, d2, lookup, self.table_smin, self.table_shift, skip=bool(flags & FLAG_SKIP) or failed)
 
             for bank, bead, force in ((0, donor, force_d), (1, hydrogen, force_h), (2, acceptor, force_a)):
                 word = self.accumulators[bank][bead]
@@ -295,13 +377,13 @@
                 "number": number, "donor": donor, "hydrogen": hydrogen, "acceptor": acceptor,
                 "class": klass, "flags": flags, "d1": d1, "d2": d2, "outcome": outcome,
                 "force_d": force_d, "force_h": force_h, "force_a": force_a,
-                "energy": triplet_energy,
+                "energy": triplet_energy, "parity": failed,
             })
 
-        return self.drain(bead_count, energy, counts, late)
+        return self.drain(bead_count, energy, counts, late, parity)
 
     # drain and status
-    def drain(self, bead_count, energy, counts, late=False):
+    def drain(self, bead_count, energy, counts, late=False, parity=0):
         flits = []
         for bead in range(BEADS):
             total = [0, 0, 0]
@@ -313,7 +395,8 @@
             if bead < bead_count:
                 flits.append(force_flit(self.unit_id, *total))
 
-        flits.append(status_flit(self.unit_id, energy, counts, self.overrun, self.steps & mask(8), int(late)))
+        flits.append(status_flit(self.unit_id, energy, counts, self.overrun, self.steps & mask(8), int(late),
+                                 int(parity)))
         self.steps += 1
         return flits
 
--- /dev/null
+++ b/model/gen_deep_case.py
@@ -0,0 +1,352 @@
+#!/usr/bin/env python3
+# =============================================================================
+# gen_deep_case.py : writes the load and expect files of the deep-list run
+# =============================================================================
+
+import argparse
+import math
+import os
+import random
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+from gen_cases import (BOX, TABLE_SHIFT, TABLE_SMIN, UNIT_ID, place, random_direction,
+                       realistic_table, scaled, tilted, units)
+from hbu_model import (ADDRESS_BEAD_COUNT, ADDRESS_DEEP_TOPOLOGY, ADDRESS_LIST_DEEP,
+                       ADDRESS_PARITY_INJECT, ADDRESS_TABLE, ADDRESS_TABLE_SHIFT,
+                       ADDRESS_TABLE_SMIN, ADDRESS_TOPOLOGY, ADDRESS_TRIPLET_COUNT, BEADS,
+                       DEEP_TRIPLETS, FLAG_SKIP, OUTCOME_NAMES, HbuUnit, config_flit,
+                       outcome_counts, position_flit, start_flit, topology_word,
+                       unpack_status, with_step, write_hex)
+
+ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
+SOURCE = "model/gen_deep_case.py"
+
+# -----------------------------------------------------------------------------
+# Beads
+# -----------------------------------------------------------------------------
+# Sixteen donors far apart in the box, each with four hydrogens. Acceptors
+# 80 to 254 lie near a hydrogen each, and bead 255 lies 2.5 nm from donor 0.
+DONORS          = 16
+HYDROGENS       = 4
+FIRST_HYDROGEN  = 16
+FIRST_ACCEPTOR  = 80
+FAR_BEAD        = 255
+BANK_WORDS      = 256
+BANKS           = DEEP_TRIPLETS // BANK_WORDS
+
+PARTIAL_COUNT   = 1500
+SHALLOW_COUNT   = 0x800 | 300
+CLAMP_COUNT     = 0xFFF
+RESET_COUNT     = 512
+LOW_WRITES      = 128
+RUNS            = 24
+
+# Triplet, PARITY_INJECT value and address range of each planted error, on
+# the first or the last triplet of a bank
+PLANTED = [
+    (0,    0b10, "low"),
+    (255,  0b11, "deep"),
+    (511,  0b01, "low"),
+    (1024, 0b01, "deep"),
+    (1535, 0b01, "deep"),
+    (1792, 0b11, "deep"),
+    (2047, 0b10, "deep"),
+]
+SHALLOW_PLANTED = 300
+
+
+# -----------------------------------------------------------------------------
+# Geometry
+# -----------------------------------------------------------------------------
+def deep_positions(rng):
+    positions = {0: (BOX - units(0.12), units(0.05), BOX // 2)}
+    for donor in range(1, DONORS):
+        positions[donor] = tuple(rng.randrange(BOX) for _ in range(3))
+
+    directions = {}
+    for donor in range(DONORS):
+        for index in range(HYDROGENS):
+            hydrogen = FIRST_HYDROGEN + HYDROGENS * donor + index
+            directions[hydrogen] = random_direction(rng)
+            positions[hydrogen] = place(positions[donor], scaled(directions[hydrogen], rng.uniform(0.097, 0.103)))
+
+    homes = {}
+    for acceptor in range(FIRST_ACCEPTOR, FAR_BEAD):
+        hydrogen = FIRST_HYDROGEN + (acceptor - FIRST_ACCEPTOR) % (DONORS * HYDROGENS)
+        direction = tilted(directions[hydrogen], math.radians(rng.uniform(0.0, 35.0)), rng)
+        positions[acceptor] = place(positions[hydrogen], scaled(direction, rng.uniform(0.17, 0.27)))
+        homes[acceptor] = hydrogen
+    positions[FAR_BEAD] = place(positions[0], (units(2.5), 0, 0))
+    return positions, homes
+
+
+def donor_of(hydrogen):
+    return (hydrogen - FIRST_HYDROGEN) // HYDROGENS
+
+
+def hydrogens_of(donor):
+    return list(range(FIRST_HYDROGEN + HYDROGENS * donor, FIRST_HYDROGEN + HYDROGENS * (donor + 1)))
+
+
+# A point for every bead, 4 nm apart on a grid, so every pair of distinct
+# beads is out of range
+def grid_positions():
+    step = units(4.0)
+    return {bead: (step * (bead % 8) + 1000, step * (bead // 8 % 8) + 2000, step * (bead // 64) + 3000)
+            for bead in range(BEADS)}
+
+
+def same_positions():
+    return {bead: (BOX // 3, BOX // 5, BOX // 7) for bead in range(BEADS)}
+
+
+# -----------------------------------------------------------------------------
+# List
+# -----------------------------------------------------------------------------
+# Runs of one donor, of random length, whose ends stay at least five
+# triplets from a bank boundary, so the donor repeats across every boundary.
+# Hydrogens and acceptors repeat too, and a few triplets are out of range,
+# zero distance or skipped.
+def deep_list(rng, homes):
+    acceptor_class = {acceptor: rng.randrange(8) for acceptor in homes}
+    allowed = [t for t in range(1, DEEP_TRIPLETS) if min(t % BANK_WORDS, BANK_WORDS - t % BANK_WORDS) > 4]
+    cuts = sorted(rng.sample(allowed, RUNS - 1))
+    starts = [0] + cuts
+    ends = cuts + [DEEP_TRIPLETS]
+
+    entries = []
+    donor = None
+    for start, end in zip(starts, ends):
+        donor = rng.choice([other for other in range(DONORS) if other != donor])
+        hydrogens = hydrogens_of(donor)
+        acceptors = [acceptor for acceptor, home in homes.items() if home in hydrogens]
+        hydrogen = None
+        acceptor = None
+        for _ in range(end - start):
+            if hydrogen is None or rng.random() >= 0.25:
+                hydrogen = rng.choice(hydrogens)
+            if acceptor is None or homes.get(acceptor) not in hydrogens or rng.random() >= 0.1:
+                near = [a for a in acceptors if homes[a] == hydrogen]
+                acceptor = rng.choice(near if rng.random() < 0.8 else acceptors)
+            klass = acceptor_class[acceptor]
+            flags = rng.randrange(1, 16) << 1 if rng.random() < 0.125 else 0
+            chance = rng.random()
+            if chance < 0.01:
+                entry = (donor, hydrogen, FAR_BEAD, rng.randrange(8), flags)
+            elif chance < 0.02:
+                entry = (donor, hydrogen, hydrogen, rng.randrange(8), flags)
+            elif chance < 0.03:
+                entry = (donor, hydrogen, rng.randrange(FIRST_ACCEPTOR, FAR_BEAD), klass, flags)
+            elif chance < 0.04:
+                entry = (donor, hydrogen, acceptor, klass, flags | FLAG_SKIP)
+            else:
+                entry = (donor, hydrogen, acceptor, klass, flags)
+            entries.append(entry)
+
+    # every role repeats across the odd bank boundaries, and the donor and
+    # hydrogen across the even ones
+    for bank in range(1, BANKS):
+        first = bank * BANK_WORDS
+        if bank % 2:
+            entries[first] = entries[first - 1]
+        else:
+            entries[first] = entries[first][:1] + entries[first - 1][1:2] + entries[first][2:]
+        if entries[first][0] != entries[first - 1][0]:
+            raise ValueError("donor changes at the start of bank %d" % bank)
+    return entries
+
+
+# -----------------------------------------------------------------------------
+# Flits
+# -----------------------------------------------------------------------------
+def topology_flit(number, entry, route="deep"):
+    base = ADDRESS_DEEP_TOPOLOGY if route == "deep" else ADDRESS_TOPOLOGY
+    if route == "low" and number >= 512:
+        raise ValueError("triplet %d has no address below 0x0200" % number)
+    return config_flit(UNIT_ID, base + number, topology_word(*entry))
+
+
+def register(address, value):
+    return config_flit(UNIT_ID, address, value)
+
+
+def position_flits(positions):
+    return [position_flit(UNIT_ID, bead, *positions[bead]) for bead in sorted(positions)]
+
+
+def garbage_word(rng):
+    return rng.getrandbits(32)
+
+
+# -----------------------------------------------------------------------------
+# Run
+# -----------------------------------------------------------------------------
+# Each entry is (name, load flits, step): the bench sends the loads in this
+# order, starts a step after each entry whose step is true, and resets the
+# unit before the entry named deep_reset.
+def build_run():
+    rng = random.Random(5005)
+    positions, homes = deep_positions(rng)
+    entries = deep_list(rng, homes)
+    low = set(rng.sample(range(512), LOW_WRITES))
+    order = list(range(DEEP_TRIPLETS))
+    rng.shuffle(order)
+    table = realistic_table()
+
+    run = []
+
+    # Positions, table and registers while LIST_DEEP is clear, so the writes
+    # to PARITY_INJECT and to the deep range that come before LIST_DEEP are
+    # ignored.
+    base = position_flits(positions)
+    base += [config_flit(UNIT_ID, ADDRESS_TABLE + address, word) for address, word in enumerate(table)]
+    base += [register(ADDRESS_BEAD_COUNT, BEADS), register(ADDRESS_TABLE_SMIN, TABLE_SMIN),
+             register(ADDRESS_TABLE_SHIFT, TABLE_SHIFT), register(ADDRESS_TRIPLET_COUNT, DEEP_TRIPLETS)]
+    base.append(register(ADDRESS_PARITY_INJECT, 0b11))
+    for bank in range(BANKS):
+        base.append(config_flit(UNIT_ID, ADDRESS_DEEP_TOPOLOGY + bank * BANK_WORDS + rng.randrange(BANK_WORDS),
+                                garbage_word(rng)))
+    base.append(register(ADDRESS_LIST_DEEP, 1))
+    run.append(("deep_base", base, False))
+
+    listing = [topology_flit(t, entries[t], "low" if t in low else "deep") for t in order]
+    run.append(("deep_list", listing, False))
+    run.append(("deep_full", [], True))
+    run.append(("deep_short", [register(ADDRESS_TRIPLET_COUNT, 256)], True))
+    run.append(("deep_clamp", [register(ADDRESS_TRIPLET_COUNT, CLAMP_COUNT)], True))
+    run.append(("deep_partial", [register(ADDRESS_TRIPLET_COUNT, PARTIAL_COUNT)], True))
+
+    # With LIST_DEEP clear, the count keeps bits [9:0] alone, and neither the
+    # deep range nor PARITY_INJECT is decoded.
+    shallow = [register(ADDRESS_LIST_DEEP, 0), register(ADDRESS_PARITY_INJECT, 0b11),
+               config_flit(UNIT_ID, ADDRESS_DEEP_TOPOLOGY + 5, garbage_word(rng)),
+               topology_flit(7, entries[7], "low"), register(ADDRESS_TRIPLET_COUNT, SHALLOW_COUNT)]
+    run.append(("deep_shallow", shallow, True))
+
+    # Planted errors. PARITY_INJECT outlives writes of other memories, and a
+    # second value written before the topology write replaces the first.
+    parity = [register(ADDRESS_LIST_DEEP, 1), register(ADDRESS_TRIPLET_COUNT, DEEP_TRIPLETS)]
+    for number, inject, route in PLANTED:
+        parity.append(register(ADDRESS_PARITY_INJECT, inject))
+        if number == 1024:
+            parity.append(config_flit(UNIT_ID, ADDRESS_TABLE + 77, table[77]))
+            parity.append(position_flit(UNIT_ID, 200, *positions[200]))
+        parity.append(topology_flit(number, entries[number], route))
+        if number in (0, 2047):
+            neighbour = number + 1 if number == 0 else number - 1
+            parity.append(topology_flit(neighbour, entries[neighbour], "deep"))
+    parity += [register(ADDRESS_PARITY_INJECT, 0b11), register(ADDRESS_PARITY_INJECT, 0),
+               topology_flit(256, entries[256], "deep")]
+    run.append(("deep_parity", parity, True))
+
+    # each planted word written again, through the other range where it has one
+    repaired = [topology_flit(number, entries[number], "low" if route == "deep" and number < 512 else "deep")
+                for number, _, route in PLANTED]
+    run.append(("deep_repaired", repaired, True))
+
+    # an error planted in deep mode and written with LIST_DEEP clear
+    shallow_parity = [register(ADDRESS_PARITY_INJECT, 0b01), register(ADDRESS_LIST_DEEP, 0),
+                      topology_flit(SHALLOW_PLANTED, entries[SHALLOW_PLANTED], "low"),
+                      register(ADDRESS_TRIPLET_COUNT, CLAMP_COUNT)]
+    run.append(("deep_shallow_parity", shallow_parity, True))
+
+    # A reset clears a pending PARITY_INJECT and LIST_DEEP.
+    run.append(("deep_inject", [register(ADDRESS_LIST_DEEP, 1), register(ADDRESS_PARITY_INJECT, 0b11)], False))
+    after_reset = [config_flit(UNIT_ID, ADDRESS_DEEP_TOPOLOGY + 400, garbage_word(rng)),
+                   register(ADDRESS_BEAD_COUNT, BEADS), register(ADDRESS_TABLE_SMIN, TABLE_SMIN),
+                   register(ADDRESS_TABLE_SHIFT, TABLE_SHIFT), register(ADDRESS_LIST_DEEP, 1),
+                   topology_flit(SHALLOW_PLANTED, entries[SHALLOW_PLANTED], "deep"),
+                   register(ADDRESS_TRIPLET_COUNT, RESET_COUNT)]
+    run.append(("deep_reset", after_reset, True))
+
+    # outcome counts of 1,024 and more
+    run.append(("deep_cutoff", [register(ADDRESS_TRIPLET_COUNT, DEEP_TRIPLETS), register(ADDRESS_TABLE_SHIFT, 0)],
+                True))
+    run.append(("deep_zero", [register(ADDRESS_TABLE_SHIFT, TABLE_SHIFT)] + position_flits(same_positions()), True))
+    run.append(("deep_range", position_flits(grid_positions()), True))
+    skipped = position_flits(positions)
+    skipped += [topology_flit(t, entries[t][:4] + (entries[t][4] | FLAG_SKIP,), "deep")
+                for t in range(DEEP_TRIPLETS // 2, DEEP_TRIPLETS)]
+    run.append(("deep_skip", skipped, True))
+    return run, entries
+
+
+def simulate(run):
+    unit = HbuUnit(UNIT_ID)
+    results = []
+    for name, load, step in run:
+        if name == "deep_reset":
+            unit.reset()
+        passed, own = unit.run(load)
+        assert not passed and not own
+        expect = []
+        counts = None
+        if step:
+            _, expect = unit.run([start_flit(UNIT_ID)])
+            expect[-1] = with_step(expect[-1], 0)
+            counts = outcome_counts(unit.trace)
+        results.append((name, load, expect, counts))
+    return results
+
+
+# -----------------------------------------------------------------------------
+# Checks of the case itself
+# -----------------------------------------------------------------------------
+def check_case(results, entries):
+    steps = {name: (expect, counts) for name, _, expect, counts in results if counts is not None}
+    status = {name: unpack_status(expect[-1], deep=True) for name, (expect, _) in steps.items()}
+    issued = {"deep_full": DEEP_TRIPLETS, "deep_short": 256, "deep_clamp": DEEP_TRIPLETS,
+              "deep_partial": PARTIAL_COUNT, "deep_shallow": SHALLOW_COUNT & 0x3FF,
+              "deep_parity": DEEP_TRIPLETS, "deep_repaired": DEEP_TRIPLETS, "deep_shallow_parity": 512,
+              "deep_reset": RESET_COUNT, "deep_cutoff": DEEP_TRIPLETS, "deep_zero": DEEP_TRIPLETS,
+              "deep_range": DEEP_TRIPLETS, "deep_skip": DEEP_TRIPLETS}
+    problems = []
+    for name, fields in status.items():
+        if sum(fields["counts"]) != issued[name] or fields["counts"] != steps[name][1]:
+            problems.append("%s: counts %s for %d triplets" % (name, fields["counts"], issued[name]))
+        flagged = name in ("deep_parity", "deep_shallow_parity")
+        if fields["parity"] != flagged:
+            problems.append("%s: parity flag %d" % (name, fields["parity"]))
+    for outcome, label in enumerate(OUTCOME_NAMES):
+        if not any(fields["counts"][outcome] >= 1024 for fields in status.values()):
+            problems.append("no step counts 1,024 or more %s triplets" % label)
+    for name in ("deep_clamp", "deep_repaired"):
+        if steps[name][0] != steps["deep_full"][0]:
+            problems.append("%s differs from deep_full" % name)
+    if steps["deep_parity"][1][1] != steps["deep_full"][1][1] + len(PLANTED):
+        problems.append("deep_parity skips %d triplets" % steps["deep_parity"][1][1])
+    if steps["deep_full"][0][:16] == steps["deep_parity"][0][:16]:
+        problems.append("the planted errors change no force")
+    for bank in range(1, BANKS):
+        if entries[bank * BANK_WORDS][0] != entries[bank * BANK_WORDS - 1][0]:
+            problems.append("donor changes at bank %d" % bank)
+    if problems:
+        raise ValueError("; ".join(problems))
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Write the cases of the deep-list run.")
+    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"), help="folder of the case files")
+    arguments = parser.parse_args()
+
+    run, entries = build_run()
+    results = simulate(run)
+    check_case(results, entries)
+
+    os.makedirs(arguments.output, exist_ok=True)
+    print("%-20s %6s %6s  %s  parity" % ("case", "load", "expect", "  ".join(OUTCOME_NAMES)))
+    for name, load, expect, counts in results:
+        if load:
+            write_hex(os.path.join(arguments.output, name + ".load.hex"), load, SOURCE)
+        if expect:
+            write_hex(os.path.join(arguments.output, name + ".expect.hex"), expect, SOURCE)
+        shown = counts if counts is not None else [0] * 5
+        flag = unpack_status(expect[-1], deep=True)["parity"] if expect else 0
+        print("%-20s %6d %6d  %s  %6d" % (name, len(load), len(expect), "  ".join(
+            "%*d" % (len(label), count) for label, count in zip(OUTCOME_NAMES, shown)), flag))
+
+
+if __name__ == "__main__":
+    main()
