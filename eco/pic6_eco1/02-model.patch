--- a/model/README.rst
+++ b/model/README.rst
@@ -7,3 +7,32 @@
 A folder that holds no other folder is a case, and ``--check`` compares every one of them, nested ones included, and also reports files and folders that the generator does not make.
 The generator also fails when a case stops reaching what it was made for, for example the saturation of the weighted sum at both ends in ``l6/saturation``, or a record for every lane in each workload set.
 ``python3 -m pytest model/test_model.py`` runs the model's self-checks, and ``python3 model/pic_model.py tests/cases/NAME --out DIR`` runs the model on the inputs of one case folder.
+
+In pic6 ECO 1 the model also gives STATUS.SATURATED, which is set when the saturation to 10 bits changes the weighted replica sum of a sample in either channel (``cancel_clamped``). Over a run the bit is the OR over every block and sample, since the model has no register clears. The generator writes it into ``params.hex`` after the ten words that the release's cases already hold:
+
+====== ==========================================================================
+Word   Contents
+====== ==========================================================================
+10     SATURATED at the end of the case (0 or 1)
+11     first block with a clamped sample
+12     first clamped sample of that block
+13     last clamped sample of that block
+14     blocks with a clamped sample, bit b for block b
+====== ==========================================================================
+
+Words 11 to 13 are 0xFFFFFFFF in a case that never clamps. Five cases clamp, all at six lanes and weight 255:
+
+========================= ====== ==================================== ===================================
+Case                      Blocks Clamped samples                      Channel and end
+========================= ====== ==================================== ===================================
+``l6/saturation``         2      every sample of both blocks          both channels, both ends
+``l6/saturation_i_high``  1      448, the first at sample 29          I at +511 only
+``l6/saturation_q_low``   1      464, the first at sample 0           Q at -512 only
+``l6/saturation_i_low``   1      494, the first at sample 34          I at -512 only
+``l6/saturation_q_high``  1      560, the first at sample 0           Q at +511 only, by the rounding
+========================= ====== ==================================== ===================================
+
+In ``l6/saturation`` the six coherent lanes at amplitude 255 clamp wherever the table value of either channel reaches 86, and at every carrier index one of the two is at least 91. The other two cases exist to catch a flag that misses one channel or one end. They are made for six lanes only, by ``one_clamp_case``. The carrier holds one index (0, where cosine is 127 and sine 2, or 192, where they are 2 and -127), so one channel carries up to 6 x 255 x 127 and the other 6 x 255 x 2. Lanes 0 to 4 read a code of zero chips and lane 5 a random code, so the weighted sum is 756 where lane 5's chip is 0 and 504 where it is 1, and only those samples clamp. The generator fails if such a case clamps in any other channel or at any other end (``clamp_i_high``, ``clamp_i_low``, ``clamp_q_high`` and ``clamp_q_low``), and it fails if a four-lane case clamps, because four lanes reach at most 504. ``l6/saturation_i_low`` is made the same way at index 128.
+
+Two more cases test the flag against the rounding half at the clamp edges. They are made by ``edge_case``, which puts the six lanes in two groups of fixed carrier index. The steady group reads the code of zero chips, and the lanes of the flipping group all read one random code at one code phase, so they change sign together. In ``l6/saturation_q_high`` all six lanes sit at index 64 (sine 127), five at amplitude 200 and one flipping at 36. Q is then 1036 x 127 x 255 / 65536 = 511.95 or 476.4, so every clamp comes from the half LSB that the rounding adds (counted as ``round_clamp_high``, and the generator fails if any clamp lies beyond it). In ``l6/saturation_kept`` three steady lanes at index 93 (amplitude 241) and three flipping lanes at index 157 (amplitude 249) give I = -512.43 and Q = 23.1 on one chip value, and I = 40.1 and Q = 511.40 on the other. Both round to within range, so the case must not clamp (``round_kept_low`` and ``round_kept_high``). A flag taken before the rounding misses every clamp of the first case and sets in the second.
+
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,6 +18,7 @@
               "estimates.hex", "results.hex", "residuals.hex")
 
 END_OF_SET = 0
+NONE = 0xFFFFFFFF
 GPS_LENGTH = 1023
 BEIDOU_LENGTH = 2046
 GPS_RATE = 1 << 17          # 1.023 Mchip/s at 16.368 Msps, 0.0625 chip per sample
@@ -177,6 +178,8 @@
     estimates: list = field(default_factory=list)
     lanes: int = model.DEFAULT_LANES
     expect: tuple = ()
+    only_clamps: tuple = ()
+    no_clamp: bool = False
 
 
 def workload_case(lanes=model.DEFAULT_LANES):
@@ -389,6 +392,78 @@
     return case
 
 
+def one_clamp_case(name, seed, carrier_index, clamp):
+    """Six lanes on a fixed carrier angle at weight 255, so that one channel clamps at one end only.
+
+    At carrier index 0 the lanes add 127 x 255 on I and 2 x 255 on Q, and at index 192 the same
+    on Q with the opposite sign. Lanes 0 to 4 read a code of zero chips and lane 5 a random code,
+    so the sum is six lane products (756 after the weight) where lane 5's chip is 0, and four
+    (504, no clamp) where it is 1."""
+    lanes = 6
+    rng = random.Random(seed)
+    code_memory = full_code_memory(rng, (0,))
+    for word in range(model.SLOT_WORDS):
+        code_memory[CONSTANT_SLOT * model.SLOT_WORDS + word] = 0
+    case = Case(case_name(name, lanes), 0xFF, code_memory, lanes=lanes, expect=(clamp,),
+                only_clamps=(clamp,))
+    carrier_phase = carrier_index << 24 | rng.getrandbits(24)
+    strong = [Satellite(model.KIND_STRONG, lane, CONSTANT_SLOT, GPS_LENGTH, carrier_phase, 0,
+                        chip_phase(rng.randrange(GPS_LENGTH)), GPS_RATE, 255) for lane in range(lanes - 1)]
+    strong.append(Satellite(model.KIND_STRONG, lanes - 1, 0, GPS_LENGTH, carrier_phase, 0,
+                            chip_phase(rng.randrange(GPS_LENGTH), rng.getrandbits(21)), GPS_RATE, 255))
+    weak = [Satellite(model.KIND_WEAK, channel, 0, GPS_LENGTH, rng.getrandbits(32),
+                      IF_FREQ + rng.randint(-1_000_000, 1_000_000),
+                      chip_phase(rng.randrange(GPS_LENGTH), rng.getrandbits(21)), GPS_RATE)
+            for channel in range(3)]
+    case.samples += random_raw(rng)
+    case.estimates += set_beats(strong + weak)
+    return case
+
+
+def one_clamp_cases():
+    return [one_clamp_case("saturation_i_high", 1012, 0, "clamp_i_high"),
+            one_clamp_case("saturation_q_low", 1013, 192, "clamp_q_low")]
+
+
+def edge_case(name, seed, steady, flipping, **checks):
+    """Six lanes at weight 255 in two groups of fixed carrier angle, each given as (index, amplitudes).
+
+    The steady group reads a code of zero chips. The flipping group reads one random code at one
+    code phase, so all of its lanes change sign together and every sample takes one of two sums."""
+    lanes = 6
+    rng = random.Random(seed)
+    code_memory = full_code_memory(rng, (0,))
+    for word in range(model.SLOT_WORDS):
+        code_memory[CONSTANT_SLOT * model.SLOT_WORDS + word] = 0
+    case = Case(case_name(name, lanes), 0xFF, code_memory, lanes=lanes, **checks)
+    flipping_phase = chip_phase(rng.randrange(GPS_LENGTH), rng.getrandbits(21))
+    strong = []
+    for (index, amplitudes), slot in ((steady, CONSTANT_SLOT), (flipping, 0)):
+        for amplitude in amplitudes:
+            code_phase = chip_phase(rng.randrange(GPS_LENGTH)) if slot == CONSTANT_SLOT else flipping_phase
+            strong.append(Satellite(model.KIND_STRONG, len(strong), slot, GPS_LENGTH,
+                                    index << 24 | rng.getrandbits(24), 0, code_phase, GPS_RATE, amplitude))
+    weak = [Satellite(model.KIND_WEAK, channel, 0, GPS_LENGTH, rng.getrandbits(32),
+                      IF_FREQ + rng.randint(-1_000_000, 1_000_000),
+                      chip_phase(rng.randrange(GPS_LENGTH), rng.getrandbits(21)), GPS_RATE)
+            for channel in range(3)]
+    case.samples += random_raw(rng)
+    case.estimates += set_beats(strong + weak)
+    return case
+
+
+def edge_cases():
+    # Q sums of 1036 x 127 (511.95 after the weight) clamp only through the rounding half
+    q_high = edge_case("saturation_q_high", 1014, (64, [200] * 5), (64, [36]),
+                       expect=("clamp_q_high", "round_clamp_high"), only_clamps=("clamp_q_high",))
+    i_low = one_clamp_case("saturation_i_low", 1015, 128, "clamp_i_low")
+
+    # I at -512.43 and Q at +511.40 on alternate chips, both kept by the rounding
+    kept = edge_case("saturation_kept", 1016, (93, [241] * 3), (157, [249] * 3),
+                     expect=("round_kept_high", "round_kept_low"), no_clamp=True)
+    return [q_high, i_low, kept]
+
+
 def empty_case(lanes=model.DEFAULT_LANES):
     rng = random.Random(1006)
     code_memory = full_code_memory(rng, range(2))
@@ -571,7 +646,7 @@
     ] + rounding_cases() + [
         empty_case(),
         random_case(),
-    ] + lane_count_cases(6)
+    ] + lane_count_cases(6) + one_clamp_cases() + edge_cases()
 
 
 # Coverage of each case's purpose
@@ -693,6 +768,36 @@
     return {"cancel_saturated": high + low, "cancel_saturated_high": high, "cancel_saturated_low": low}
 
 
+def clamp_ends(result, weight):
+    """Clamped samples by channel and end (clamp_i_high, clamp_i_low, clamp_q_high, clamp_q_low)."""
+    counts = {f"clamp_{path}_{end}": 0 for path in "iq" for end in ("high", "low")}
+    for block in result.blocks:
+        for path, sums in (("i", block.sum_i), ("q", block.sum_q)):
+            for total in sums:
+                cancel = model.round_shift(total * weight, 16)
+                if cancel > 511:
+                    counts[f"clamp_{path}_high"] += 1
+                elif cancel < -512:
+                    counts[f"clamp_{path}_low"] += 1
+    return counts
+
+
+def rounding_edges(result, weight):
+    """Weighted sums within half an LSB of either clamp, on the side that the rounding decides."""
+    counts = dict.fromkeys(("round_clamp_high", "round_kept_high", "round_kept_low"), 0)
+    half = 1 << 15
+    for block in result.blocks:
+        for total in block.sum_i + block.sum_q:
+            scaled = total * weight
+            if 1023 * half <= scaled < 1024 * half:
+                counts["round_clamp_high"] += 1
+            elif 1022 * half <= scaled < 1023 * half:
+                counts["round_kept_high"] += 1
+            elif -1025 * half <= scaled < -1024 * half:
+                counts["round_kept_low"] += 1
+    return counts
+
+
 # Writing and checking
 
 def write_case(case, folder):
@@ -702,9 +807,28 @@
     counts = coverage(result, case.lanes)
     counts.update(cancel_saturations(result, case.weight))
     counts.update(rounding_counts(result, case.weight))
+    ends = clamp_ends(result, case.weight)
+    counts.update(ends)
+    counts.update(rounding_edges(result, case.weight))
     missing = [item for item in case.expect if not counts[item]]
     if missing:
         raise RuntimeError(f"case {case.name} does not exercise {', '.join(missing)}")
+    if case.only_clamps:
+        other = [item for item, count in ends.items() if count and item not in case.only_clamps]
+        if other:
+            raise RuntimeError(f"case {case.name} also clamps as {', '.join(other)}")
+    if "round_clamp_high" in case.expect and sum(ends.values()) != counts["round_clamp_high"]:
+        raise RuntimeError(f"case {case.name} clamps beyond the rounding half")
+    if case.no_clamp and result.saturated:
+        raise RuntimeError(f"case {case.name} clamps the weighted sum")
+
+    # Four lanes stay within 504, so a clamp there is a fault of the model or the case
+    if case.lanes == model.DEFAULT_LANES and result.saturated:
+        raise RuntimeError(f"case {case.name} clamps the weighted sum at four lanes")
+    clamped_blocks = result.clamped_blocks()
+    if clamped_blocks and max(clamped_blocks) >= 32:
+        raise RuntimeError(f"case {case.name}: block {max(clamped_blocks)} clamps, beyond the 32-bit block mask")
+    first_clamp = result.first_clamp() or (NONE, NONE, NONE)
 
     addresses = sorted(code_memory)
     params = [
@@ -718,6 +842,9 @@
         result.status.bits(),
         len(addresses),
         len(result.blocks),
+        int(result.saturated),
+        *first_clamp,
+        sum(1 << block for block in clamped_blocks),
     ]
     folder.mkdir(parents=True, exist_ok=True)
     model.write_hex(folder / "params.hex", params, 8, HEADER)
@@ -735,8 +862,9 @@
         params, counts = write_case(case, root / case.name)
         if verbose:
             covered = ", ".join(f"{item} {counts[item]}" for item in case.expect)
+            clamp = f"  clamps from block {params[11]} sample {params[12]}" if params[10] else ""
             print(f"{case.name:14} blocks {params[9]}  beats {params[2]:4}  results {params[3]:4}  "
-                  f"code words {params[8]:3}  dropped {params[6]}  status {params[7]:#x}  ({covered})")
+                  f"code words {params[8]:3}  dropped {params[6]}  status {params[7]:#x}{clamp}  ({covered})")
 
 
 def case_folders(root):
--- a/model/pic_model.py
+++ b/model/pic_model.py
@@ -280,6 +280,11 @@
     return saturate(round_shift(total * weight, 16), -512, 511)
 
 
+def cancel_clamped(total, weight):
+    """True where the saturation to 10 bits changes the weighted sum (STATUS.SATURATED)."""
+    return not -512 <= round_shift(total * weight, 16) <= 511
+
+
 # Canceller
 
 def cancel_sample(raw, cancel):
@@ -375,6 +380,7 @@
     sum_q: list
     cancel_i: list
     cancel_q: list
+    clamped: list
     residual_i: list
     residual_q: list
     residual_words: list
@@ -392,19 +398,21 @@
     sum_q = []
     cancel_i = []
     cancel_q = []
+    clamped = []
     for n in range(BLOCK_SAMPLES):
         total_i, total_q = replica_sum(replicas, n)
         sum_i.append(total_i)
         sum_q.append(total_q)
         cancel_i.append(weighted_cancel(total_i, weight))
         cancel_q.append(weighted_cancel(total_q, weight))
+        clamped.append(cancel_clamped(total_i, weight) or cancel_clamped(total_q, weight))
 
     residual_i = [cancel_sample(raw, cancel) for raw, cancel in zip(raw_i, cancel_i)]
     residual_q = [cancel_sample(raw, cancel) for raw, cancel in zip(raw_q, cancel_q)]
     residual_words = pack_residuals(residual_i, residual_q)
 
     result_beats = block_results(estimate_set, residual_i, residual_q, code_memory)
-    return BlockResult(estimate_set, raw_i, raw_q, sum_i, sum_q, cancel_i, cancel_q,
+    return BlockResult(estimate_set, raw_i, raw_q, sum_i, sum_q, cancel_i, cancel_q, clamped,
                        residual_i, residual_q, residual_words, result_beats)
 
 
@@ -421,6 +429,22 @@
     def result_beats(self):
         return [beat for block in self.blocks for beat in block.result_beats]
 
+    @property
+    def saturated(self):
+        """STATUS.SATURATED at the end: a clamp of either channel in any cancelled sample."""
+        return any(any(block.clamped) for block in self.blocks)
+
+    def clamped_blocks(self):
+        return [number for number, block in enumerate(self.blocks) if any(block.clamped)]
+
+    def first_clamp(self):
+        """(block, first clamped sample, last clamped sample) of the first block that clamps, or None."""
+        for number, block in enumerate(self.blocks):
+            samples = [n for n, clamped in enumerate(block.clamped) if clamped]
+            if samples:
+                return number, samples[0], samples[-1]
+        return None
+
 
 def run_model(code_memory, weight, sample_words, estimate_beats, lanes=DEFAULT_LANES):
     """Run every block. code_memory maps a word address to its 64-bit word."""
@@ -471,7 +495,8 @@
                        read_hex(args.case / "estimates.hex"), lanes=params[5])
 
     print(f"blocks {len(result.blocks)}, result beats {len(result.result_beats)}, "
-          f"dropped {result.status.dropped}, status {result.status.bits():#x}")
+          f"dropped {result.status.dropped}, status {result.status.bits():#x}, "
+          f"saturated {int(result.saturated)}")
     if args.out:
         args.out.mkdir(parents=True, exist_ok=True)
         header = "// written by model/pic_model.py"
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -127,9 +127,83 @@
     assert (block.residual_i[:2], block.residual_q[:2]) == ([-128, 127], [-12, 12])
     assert result.residual_words[0] == 0x0C7FF480
     assert result.status.dropped == 2
+    assert result.saturated and result.first_clamp() == (0, 0, 1023)
 
     # At four lanes the same records stay within 504
     result = model.run_model(code_memory, 255, [0] * 256, beats + [0], lanes=4)
     block = result.blocks[0]
     assert (block.cancel_i[:2], block.cancel_q[:2]) == ([504, -504], [8, -8])
     assert result.status.dropped == 4
+    assert not result.saturated
+
+
+def test_clamp_at_the_rounding_bounds():
+    # At weight 128, S x w + 2^15 reaches 512 x 2^16 at S = 261,888, and falls below -512 x 2^16
+    # at S = -262,401.
+    assert not model.cancel_clamped(261887, 128)
+    assert model.cancel_clamped(261888, 128)
+    assert not model.cancel_clamped(-262400, 128)
+    assert model.cancel_clamped(-262401, 128)
+    assert model.weighted_cancel(-262400, 128) == -512
+    assert not model.cancel_clamped(4 * 255 * 127, 255)
+    assert not model.cancel_clamped(-4 * 255 * 127, 255)
+
+
+def test_saturated_flag():
+    # Six coherent lanes at amplitude 180 and weight 255 clamp where the table value reaches 122.
+    # The carrier starts at index 32 and steps one index a sample, so Q (SIN[32 + n] = Q[32 + n])
+    # rises to 122 at sample 20 while I (Q[31 - n]) falls, and only Q clamps.
+    code_memory = {0: 0}
+    beats = []
+    for lane in range(6):
+        beats += estimate_record(model.KIND_STRONG, lane, 0, 64, 32 << 24, 1 << 24, 0, 0, amplitude=180)
+    quiet = []
+    for lane in range(6):
+        quiet += estimate_record(model.KIND_STRONG, lane, 0, 64, 32 << 24, 1 << 24, 0, 0, amplitude=100)
+    result = model.run_model(code_memory, 255, [0] * 768, quiet + [0] + beats + [0] + [0], lanes=6)
+    first, clamping, idle = result.blocks
+    assert not any(first.clamped) and not any(idle.clamped)
+    assert clamping.clamped.index(True) == 20
+    assert (clamping.sum_i[20], clamping.sum_q[20]) == (1080 * 35, 1080 * 122)
+    assert (clamping.cancel_i[20], clamping.cancel_q[20]) == (147, 511)
+    assert clamping.cancel_q[19] == 508 and not clamping.clamped[19]
+    assert result.saturated
+    assert result.clamped_blocks() == [1]
+    assert result.first_clamp()[:2] == (1, 20)
+
+    # The same records at four lanes stay below the clamp
+    result = model.run_model(code_memory, 255, [0] * 768, quiet + [0] + beats + [0] + [0], lanes=4)
+    assert not result.saturated and result.first_clamp() is None
+
+
+def test_one_channel_clamps():
+    # Six lanes at amplitude 255 on a fixed carrier index: at 0 only I clamps, high, and at 192
+    # only Q, low. Either alone sets the flag.
+    code_memory = {0: 0}
+    for index, cancel_i, cancel_q in ((0, 511, 12), (192, 12, -512)):
+        beats = []
+        for lane in range(6):
+            beats += estimate_record(model.KIND_STRONG, lane, 0, 64, index << 24, 0, 0, 0, amplitude=255)
+        result = model.run_model(code_memory, 255, [0] * 256, beats + [0], lanes=6)
+        block = result.blocks[0]
+        assert set(block.cancel_i) == {cancel_i} and set(block.cancel_q) == {cancel_q}
+        assert result.saturated and result.first_clamp() == (0, 0, 1023)
+
+
+def test_clamp_flag_at_rounding_edges():
+    # One product LSB either side of every point where the rounding or the clamp changes the result.
+    # The flag must be set exactly where saturation changes the rounded value.
+    half = 1 << 15
+    for edge in (1023 * half, 1022 * half, 1024 * half, -1025 * half, -1024 * half, -1026 * half):
+        for scaled in (edge - 1, edge, edge + 1):
+            rounded = model.round_shift(scaled, 16)
+            assert model.cancel_clamped(scaled, 1) == (model.weighted_cancel(scaled, 1) != rounded)
+    assert not model.cancel_clamped(1023 * half - 1, 1) and model.cancel_clamped(1023 * half, 1)
+    assert model.weighted_cancel(1023 * half, 1) == 511
+    assert not model.cancel_clamped(-1025 * half, 1) and model.cancel_clamped(-1025 * half - 1, 1)
+    assert model.weighted_cancel(-1025 * half - 1, 1) == -512
+
+    # The same edges one LSB of the lane sum apart at weight 128 (511.5 is 261888 x 128 and -512.5 is -262400 x 128)
+    assert not model.cancel_clamped(261887, 128) and model.cancel_clamped(261888, 128)
+    assert not model.cancel_clamped(-262400, 128) and model.cancel_clamped(-262401, 128)
+    assert model.weighted_cancel(261887, 128) == 511 and model.weighted_cancel(-262400, 128) == -512
