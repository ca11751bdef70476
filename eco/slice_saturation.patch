diff --git a/design.json b/design.json
index 0aef8a9..2e33f71 100644
--- a/design.json
+++ b/design.json
@@ -78,7 +78,7 @@
       "+test=commit_buffer",
       "+test=est_stall",
       "+test=lock",
-      "+test=wrap",
+      "+test=saturation",
       "+test=ambiguity",
       "+test=history",
       "+test=registers"
diff --git a/designs/corr_slice.json b/designs/corr_slice.json
index 65c3395..dbf2732 100644
--- a/designs/corr_slice.json
+++ b/designs/corr_slice.json
@@ -67,7 +67,7 @@
       "+test=commit_buffer",
       "+test=est_stall",
       "+test=lock",
-      "+test=wrap",
+      "+test=saturation",
       "+test=ambiguity",
       "+test=history",
       "+test=registers"
diff --git a/designs/demod.json b/designs/demod.json
index 18c2c51..24bd691 100644
--- a/designs/demod.json
+++ b/designs/demod.json
@@ -67,7 +67,7 @@
       "+test=commit_buffer",
       "+test=est_stall",
       "+test=lock",
-      "+test=wrap",
+      "+test=saturation",
       "+test=ambiguity",
       "+test=history",
       "+test=registers"
diff --git a/model/flatfish_model.py b/model/flatfish_model.py
index a91f4ec..5d4e4df 100644
--- a/model/flatfish_model.py
+++ b/model/flatfish_model.py
@@ -78,6 +78,16 @@ def wrap(value, bits):
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def round_half_even(values, shift):
+    # floor(x / 2^shift), plus one where the dropped bits exceed one half, or equal it and the floor is odd
+    if shift == 0:
+        return values
+    kept = values >> shift
+    dropped = values & ((1 << shift) - 1)
+    half = 1 << (shift - 1)
+    return kept + ((dropped > half) | ((dropped == half) & ((kept & 1) == 1)))
+
+
 def round_half_away(value):
     # no table entry may sit on a tie that floating point could split either way
     magnitude = abs(value)
@@ -510,6 +520,7 @@ class Flatfish:
         self.ramp_step = 0
         self.ramp_running = False
         self.sums = None
+        self.overflow = [False] * SLICES
 
         self.fields = []
         self.reports = []
@@ -641,15 +652,21 @@ class Flatfish:
     def _dump(self, period, index):
         acc_re, acc_im = field_accumulators(self.field_re, self.field_im, self.field_rot)
 
-        # superframe sums
+        # superframe sums and each slice's overflow flag
         shift = self.active.sum_shift
-        add_re = acc_re >> shift
-        add_im = acc_im >> shift
+        add_re = round_half_even(acc_re, shift)
+        add_im = round_half_even(acc_im, shift)
         if period == 0:
             sum_re, sum_im = add_re, add_im
+            self.overflow = [False] * SLICES
         else:
-            sum_re = wrap_array(self.sums[0] + add_re, 24)
-            sum_im = wrap_array(self.sums[1] + add_im, 24)
+            exact_re = self.sums[0] + add_re
+            exact_im = self.sums[1] + add_im
+            sum_re = sat_array(exact_re, 24)
+            sum_im = sat_array(exact_im, 24)
+            outside = (sum_re != exact_re) | (sum_im != exact_im)
+            for n in range(SLICES):
+                self.overflow[n] |= bool(outside[16 * n:16 * n + 16].any())
         self.sums = (sum_re, sum_im)
 
         # history and report
@@ -661,7 +678,8 @@ class Flatfish:
         if period == self.layout.periods - 1:
             self.events.append((index, "report_due", self.superframes))
             if self.active.report_en:
-                self.reports.append((self.superframes, index, report_words(self.superframes, self.sums)))
+                self.reports.append((self.superframes, index,
+                                     report_words(self.superframes, self.sums, self.overflow)))
 
     def history_value(self, slice_index, slot, word, at_index):
         value = None
@@ -675,15 +693,16 @@ class Flatfish:
         return int(value.values[0][beam, d]), int(value.values[1][beam, d]), value
 
 
-def wrap_array(values, bits):
-    values = values & ((1 << bits) - 1)
-    return np.where(values >> (bits - 1), values - (1 << bits), values)
+def sat_array(values, bits):
+    high = (1 << (bits - 1)) - 1
+    return np.clip(values, -high - 1, high)
 
 
-def report_words(count, sums):
+def report_words(count, sums, overflow):
     count &= 0xFFFF
+    spare = sum(int(flag) << n for n, flag in enumerate(overflow))
     header = REPORT_HEADER << 48 | count << 32 | REPORT_WORDS << 16
-    trailer = REPORT_TRAILER << 48 | count << 32 | REPORT_WORDS << 16
+    trailer = REPORT_TRAILER << 48 | count << 32 | REPORT_WORDS << 16 | spare
     return [header] + slice_words(sums) + [trailer]
 
 
diff --git a/model/make_cases.py b/model/make_cases.py
index 2ae22b0..d413d6e 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -32,6 +32,8 @@ CYCLE_SEPARATOR = "E" * 8
 EST_SEPARATOR = "E" * 17
 
 CASE_FORMAT = dict(header_len=720, periods=4, data_len=400)
+# beams 0 and 48 each add 64 * 1020 to their sums in a field, so 129 fields pass the 24-bit bound
+SATURATION_PERIODS = 132
 
 
 class Case:
@@ -108,6 +110,17 @@ class Case:
             self.writes.append((cycle + number * WRITE_SPACING, address, data))
         return cycle + (len(writes) - 1) * WRITE_SPACING
 
+    def commit_registers(self, superframe, settings, addresses, position=400):
+        # only the named registers, then CONTROL, so that a COMMIT fits into a short superframe
+        cycle = self.position_cycle(superframe - 1, position)
+        writes = [write for write in settings.register_writes() if write[0] in addresses]
+        writes.append((model.REG_CONTROL, settings.control_word(commit=True)))
+        for number, (address, data) in enumerate(writes):
+            self.writes.append((cycle + number * WRITE_SPACING, address, data))
+        commit = cycle + (len(writes) - 1) * WRITE_SPACING
+        self.action_at(commit, ("commit", settings))
+        return commit
+
     def commit_during(self, superframe, settings):
         length = self.starts[superframe + 1] - self.starts[superframe]
         begin = self.position_cycle(superframe, length // 2)
@@ -643,28 +656,128 @@ def case_lock():
     return case, [core]
 
 
-def case_wrap():
-    settings = base_settings(data_len=model.MIN_DATA_LEN, periods=66, ref_seed=0x15555,
-                             payload_seed=0x2AAAA, modulation=model.QPSK, llr_shift=10, sum_shift=0,
-                             eq_taps=random_taps(np.random.default_rng(910)))
-    link = ch.Channel(taps={0: (1.0,)}, phase_deg=-90.0, noise=5.0)
-    case = Case("wrap", settings, 2, link, seed=909, pilot_radius=2040 * np.sqrt(2), run_on=1200)
+def case_saturation():
+    # Stream superframe 0 locks in the short format, and the COMMIT made after lock gives superframe 1
+    # the long format at SUM_SHIFT 0, where beams 0 and 48 saturate their slices' word 0 both ways.
+    # Each later superframe is short and has its own SUM_SHIFT, from 1 to 15.
+    short = base_settings(data_len=model.MIN_DATA_LEN, periods=2, ref_seed=0x15555, payload_seed=0x2AAAA,
+                          modulation=model.QPSK, llr_shift=10, sum_shift=1, ramp_en=False,
+                          eq_taps=random_taps(np.random.default_rng(910)))
+    long = short.with_changes(periods=SATURATION_PERIODS, sum_shift=0)
+    shifts = list(range(1, 16))
+    link = ch.Channel(taps={0: (0.5,), 48: (-0.5,)}, phase_deg=-90.0, noise=5.0)
+    case = Case("saturation", short, 2 + len(shifts), link, seed=909, pilot_radius=2040 * np.sqrt(2),
+                run_on=1200)
+    case.switch(1, long)
+    for number, shift in enumerate(shifts):
+        case.switch(2 + number, short.with_changes(sum_shift=shift))
     case.generate()
+
+    # the last field of superframe 1 carries negated pilots, so that the saturated sums leave their bounds
+    long_layout = model.layout_of(long)
+    negated = case.starts[1] + long.header_len + (long.periods - 1) * long_layout.period_len
+    for index in range(negated, negated + model.FIELD_LEN):
+        case.set_sample(index, min(-int(case.re[index]), 2047), min(-int(case.im[index]), 2047))
+
+    # exact halves in word 0 of slice 0, with both parities of the kept LSB in each component
+    halves = []
+    for number, shift in enumerate(shifts):
+        superframe = 2 + number
+        for period in range(short.periods):
+            parities = (period & 1, 1 - (period & 1))
+            halves.append(place_halves(case, superframe, period, shift, parities))
+
+    # COMMITs after lock and in each superframe, clear of every superframe start. The testbench allows a
+    # pending COMMIT the longer of the two formats that its register writes give, so the COMMIT that ends
+    # the long format is made near the end of superframe 1.
+    case.commit_registers(1, long, (model.REG_PERIODS, model.REG_SUM_SHIFT))
+    case.commit_registers(2, case.tx_settings[2], (model.REG_PERIODS, model.REG_SUM_SHIFT),
+                          position=long_layout.length - 1000)
+    for number in range(1, len(shifts)):
+        case.commit_registers(2 + number, case.tx_settings[2 + number], (model.REG_SUM_SHIFT,))
     core = case.run_model()
+
+    # superframe 1 saturates both ways in slices 0 and 3 and ends inside the bounds
+    reports = {count: words for count, _, words in core.reports}
+    assert sorted(reports) == list(range(1, 2 + len(shifts))), sorted(reports)
     fields = [record for record in core.fields if record.superframe == 1]
-    exact_re = sum(int(record.values[0][0, 0]) for record in fields)
-    exact_im = sum(int(record.values[1][0, 0]) for record in fields)
-    word = core.reports[0][2][1]
-    got_re = model.wrap(word & 0xFFFFFFFF, 32)
-    got_im = model.wrap(word >> 32, 32)
-    assert abs(exact_re) >= 1 << 23 and abs(exact_im) >= 1 << 23, (exact_re, exact_im)
-    assert (got_re, got_im) == (model.wrap(exact_re, 24), model.wrap(exact_im, 24)), \
-        f"wrap: reported {got_re} and {got_im} for sums {exact_re} and {exact_im}"
-    case.notes.append(f"beam 0 tap 0 sums {exact_re} and {exact_im} are reported wrapped as "
-                      f"{got_re} and {got_im}")
+    bound = (1 << 23) - 1
+    for beam, signs in ((0, (1, -1)), (48, (-1, 1))):
+        partial = [sum(int(record.values[part][beam, 0]) for record in fields[:-1]) for part in (0, 1)]
+        word = reports[1][1 + beam * model.DELAY_TAPS]
+        reported = [model.wrap(word & 0xFFFFFFFF, 32), model.wrap(word >> 32, 32)]
+        last = [int(fields[-1].values[part][beam, 0]) for part in (0, 1)]
+        for part, sign in enumerate(signs):
+            assert sign * partial[part] > bound, f"saturation: beam {beam} part {part} sum {partial[part]}"
+            saturated = bound if sign > 0 else -bound - 1
+            assert reported[part] == saturated + last[part], (beam, part, reported, saturated, last)
+            assert abs(reported[part]) < bound
+        case.notes.append(f"beam {beam} tap 0 sums {partial} saturate before the last field of superframe 1 "
+                          f"and are reported as {reported}")
+    flags = [reports[count][-1] & 0xF for count in sorted(reports)]
+    assert flags == [0b1001] + [0] * len(shifts), flags
+
+    # every half rounds to the even neighbour, which truncation and both other rounding rules miss
+    for superframe, shift, period, values in halves:
+        record = next(r for r in core.fields if r.superframe == superframe and r.period == period)
+        for part, (value, parity) in enumerate(values):
+            assert int(record.values[part][0, 0]) == value
+            assert value % (1 << shift) == 1 << (shift - 1) and (value >> shift) & 1 == parity
+    for number, shift in enumerate(shifts):
+        superframe = 2 + number
+        values = [[int(r.values[part][0, 0]) for r in core.fields if r.superframe == superframe]
+                  for part in (0, 1)]
+        word = reports[superframe][1]
+        reported = [model.wrap(word & 0xFFFFFFFF, 32), model.wrap(word >> 32, 32)]
+        half = 1 << (shift - 1)
+        for part in (0, 1):
+            even = sum(int(model.round_half_even(value, shift)) for value in values[part])
+            others = (sum(value >> shift for value in values[part]),
+                      sum((value + half) >> shift for value in values[part]),
+                      sum(int(np.sign(value)) * ((abs(value) + half) >> shift) for value in values[part]))
+            assert reported[part] == even and even not in others, (superframe, part, even, others)
+    case.notes.append(f"{len(halves)} fields with exact halves in word 0 of slice 0 at SUM_SHIFT 1 to 15, "
+                      f"flags {[hex(flag) for flag in flags]}")
     return case, [core]
 
 
+def place_halves(case, superframe, period, shift, parities):
+    # Move the pilot chips of one field so that beam 0 tap 0 is an exact half at this shift in both
+    # components, with the given parity of the kept LSB. Only the slices' field value is set here, so
+    # RAMP_EN must be clear and the chips are changed in the unrotated frame of their reference rotation.
+    settings = case.tx_settings[superframe]
+    layout = model.layout_of(settings)
+    first = case.starts[superframe] + settings.header_len + period * layout.period_len
+    rotations = [int(layout.rotation[settings.header_len + period * layout.period_len + j])
+                 for j in range(model.FIELD_LEN)]
+    chips = [list(model.unrotate(int(case.re[first + j]), int(case.im[first + j]), rotations[j]))
+             for j in range(model.FIELD_LEN)]
+    values = []
+    for part, parity in enumerate(parities):
+        value = sum(chip[part] for chip in chips)
+        modulus = 1 << (shift + 1)
+        residue = (1 << (shift - 1)) + (parity << shift)
+        below = value - ((value - residue) % modulus)
+        candidates = sorted((below, below + modulus), key=lambda target: abs(target - value))
+        for target in candidates:
+            change = target - value
+            room = sum(2047 - chip[part] if change > 0 else chip[part] + 2047 for chip in chips)
+            if room > abs(change):
+                break
+        step = 1 if change > 0 else -1
+        for chip in chips:
+            if change == 0:
+                break
+            limit = 2047 - chip[part] if step > 0 else chip[part] + 2047
+            move = step * min(abs(change), limit)
+            chip[part] += move
+            change -= move
+        values.append((target, parity))
+    for j, chip in enumerate(chips):
+        case.set_sample(first + j, *model.rotate(chip[0], chip[1], rotations[j]))
+    return superframe, shift, period, values
+
+
 def case_ambiguity():
     # the SOSF alone as header, with the report window at its minimum
     settings = base_settings(header_len=model.SOSF_LEN, data_len=model.MIN_REPORT_WINDOW - model.SOSF_LEN,
@@ -908,7 +1021,7 @@ CASES = {
     "commit_buffer": case_commit_buffer,
     "est_stall": case_est_stall,
     "lock": case_lock,
-    "wrap": case_wrap,
+    "saturation": case_saturation,
     "ambiguity": case_ambiguity,
     "history": case_history,
     "ramp": case_ramp,
diff --git a/model/test_model.py b/model/test_model.py
index 607ff0d..144a254 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -242,18 +242,28 @@ def test_ambiguity_needs_ambig_en():
     assert all(wrong > 0.9 * total for wrong, total in errors.values()), errors
 
 
-def test_base_revision_wraps():
+def test_rounding_is_half_even():
+    values = np.arange(-40, 41)
+    for shift in range(1, 5):
+        expected = [round(int(value) / (1 << shift)) for value in values]
+        assert model.round_half_even(values, shift).tolist() == expected
+    assert model.round_half_even(np.array([6, -6, 7]), 0).tolist() == [6, -6, 7]
+    assert model.round_half_even(np.array([2, 6, -2, -6]), 2).tolist() == [0, 2, 0, -2]
+
+
+def test_sums_saturate_and_flag():
     link = ch.Channel(phase_deg=-90.0, noise=5.0)
     values = dict(periods=66, data_len=model.MIN_DATA_LEN, sum_shift=0)
     settings = model.Settings(**{**FORMAT, **values})
     rng = np.random.default_rng(5)
-    transmission = ch.transmit([settings] * 2, rng, link, pilot_radius=2040 * math.sqrt(2))
+    transmission = ch.transmit([settings] * 3, rng, link, pilot_radius=2040 * math.sqrt(2))
     re, im = ch.propagate(transmission, link, rng)
     core = model.run(re, im, settings)
     exact = sum(field_values(core, 1))
     reported = report_sums(core, 0)[0, 0]
-    assert abs(exact.real) >= 1 << 23 and abs(exact.imag) >= 1 << 23
-    assert reported == complex(model.wrap(int(exact.real), 24), model.wrap(int(exact.imag), 24))
+    assert exact.real > (1 << 23) and exact.imag < -(1 << 23)
+    assert reported == complex((1 << 23) - 1, -(1 << 23))
+    assert [words[-1] & 0xF for _, _, words in core.reports] == [1, 1]
 
 
 def main():
diff --git a/rtl/corr_slice.sv b/rtl/corr_slice.sv
index 607862c..9a054a5 100644
--- a/rtl/corr_slice.sv
+++ b/rtl/corr_slice.sv
@@ -169,6 +169,8 @@ module corr_slice
   logic [6:0]  sum_addr;
   logic        sum_return;
   logic [47:0] sum_word;
+  logic        sum_overflow;
+  logic        sum_restart;
 
   slice_sum_update u_sum_update (
     .clk(core_clk),
@@ -187,7 +189,9 @@ module corr_slice
     .dump_first(dump_first),
     .read_return(sum_return),
     .read_word(sum_word),
-    .dump_done(stat_dump_done)
+    .dump_done(stat_dump_done),
+    .overflow(sum_overflow),
+    .restart(sum_restart)
   );
 
   // field history
@@ -237,13 +241,12 @@ module corr_slice
     .rd_data(est_rd_data)
   );
 
-  // spare flag
-  // the register must stay through synthesis although it holds 0, because the top times its path
-  // from est_spare in both revisions. the ECO drives spare_flag from the sticky overflow flag.
+  // sticky overflow flag
+  // the spare register holds the flag, so the top reads it on est_spare as in the base revision
   logic spare_flag;
   (* keep *) logic spare;
 
-  assign spare_flag = 1'b0;
+  assign spare_flag = sum_overflow | (spare & ~sum_restart);
 
   always_ff @(posedge core_clk) begin
     if (reset) begin
diff --git a/rtl/slice_sum_update.sv b/rtl/slice_sum_update.sv
index f1d01da..1b1c5e9 100644
--- a/rtl/slice_sum_update.sv
+++ b/rtl/slice_sum_update.sv
@@ -17,7 +17,9 @@ module slice_sum_update
   input  logic                dump_first,
   output logic                read_return,
   output logic [47:0]         read_word,
-  output logic                dump_done
+  output logic                dump_done,
+  output logic                overflow,
+  output logic                restart
 );
 
   // read port, dump first
@@ -70,13 +72,28 @@ module slice_sum_update
     read_word <= {rdata[55:32], rdata[23:0]};
   end
 
-  // aligned field value
+  // aligned field value and its rounding carry
+  // the shift keeps one bit below the value, the half bit. rounding is half to even, so the carry is
+  // set with the half bit where any lower bit or the value's LSB is 1.
   logic                       value_valid;
   logic signed [ACC_BITS-1:0] value_i;
   logic signed [ACC_BITS-1:0] value_q;
   logic [6:0]                 value_addr;
   logic                       value_last;
+  logic                       round_carry_i;
+  logic                       round_carry_q;
   logic                       value_clk;
+  logic signed [ACC_BITS:0]   scaled_i;
+  logic signed [ACC_BITS:0]   scaled_q;
+  logic [ACC_BITS-1:0]        below_mask;
+  logic                       round_up_i;
+  logic                       round_up_q;
+
+  assign scaled_i = $signed({word_i, 1'b0}) >>> sum_shift;
+  assign scaled_q = $signed({word_q, 1'b0}) >>> sum_shift;
+  assign below_mask = ~({ACC_BITS{1'b1}} << sum_shift) >> 1;
+  assign round_up_i = scaled_i[0] & (scaled_i[1] | (|(word_i & below_mask)));
+  assign round_up_q = scaled_q[0] & (scaled_q[1] | (|(word_q & below_mask)));
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -94,18 +111,23 @@ module slice_sum_update
   );
 
   always_ff @(posedge value_clk) begin
-    value_i <= $signed(word_i) >>> sum_shift;
-    value_q <= $signed(word_q) >>> sum_shift;
+    value_i <= scaled_i[ACC_BITS:1];
+    value_q <= scaled_q[ACC_BITS:1];
+    round_carry_i <= round_up_i;
+    round_carry_q <= round_up_q;
     value_addr <= word_addr;
     value_last <= word_last;
   end
 
-  // sum update
-  // the carry-in is 0 in the base revision. it is kept apart so that rounding can drive it.
-  logic                round_carry_i;
-  logic                round_carry_q;
+  // sum update, saturated to 24 bits
   logic [SUM_BITS-1:0] old_i;
   logic [SUM_BITS-1:0] old_q;
+  logic [SUM_BITS:0]   exact_i;
+  logic [SUM_BITS:0]   exact_q;
+  logic                overflow_i;
+  logic                overflow_q;
+  logic [SUM_BITS-1:0] bound_i;
+  logic [SUM_BITS-1:0] bound_q;
   logic [SUM_BITS-1:0] total_i;
   logic [SUM_BITS-1:0] total_q;
   logic                write;
@@ -113,10 +135,19 @@ module slice_sum_update
   logic                write_last;
   logic                total_clk;
 
-  assign round_carry_i = 1'b0;
-  assign round_carry_q = 1'b0;
   assign old_i = dump_first ? '0 : read_word[23:0];
   assign old_q = dump_first ? '0 : read_word[47:24];
+  assign exact_i = {old_i[SUM_BITS-1], old_i} + (SUM_BITS + 1)'(value_i) + (SUM_BITS + 1)'(round_carry_i);
+  assign exact_q = {old_q[SUM_BITS-1], old_q} + (SUM_BITS + 1)'(value_q) + (SUM_BITS + 1)'(round_carry_q);
+  assign overflow_i = exact_i[SUM_BITS] ^ exact_i[SUM_BITS-1];
+  assign overflow_q = exact_q[SUM_BITS] ^ exact_q[SUM_BITS-1];
+  assign bound_i = {exact_i[SUM_BITS], {(SUM_BITS - 1){~exact_i[SUM_BITS]}}};
+  assign bound_q = {exact_q[SUM_BITS], {(SUM_BITS - 1){~exact_q[SUM_BITS]}}};
+
+  // overflow flag set and clear
+  // the first field of a superframe cannot overflow, because it starts the sums from zero
+  assign overflow = value_valid & (overflow_i | overflow_q);
+  assign restart = value_valid & dump_first;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -136,8 +167,8 @@ module slice_sum_update
   );
 
   always_ff @(posedge total_clk) begin
-    total_i <= old_i + SUM_BITS'(value_i) + SUM_BITS'(round_carry_i);
-    total_q <= old_q + SUM_BITS'(value_q) + SUM_BITS'(round_carry_q);
+    total_i <= overflow_i ? bound_i : exact_i[SUM_BITS-1:0];
+    total_q <= overflow_q ? bound_q : exact_q[SUM_BITS-1:0];
     waddr <= value_addr;
     write_last <= value_last;
   end
diff --git a/tb/README.rst b/tb/README.rst
index b0847c3..28dbbc3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,6 +28,7 @@ The four-state simulator (``tools/README.rst``) takes the same files and plusarg
 Plusarg        Effect
 =============  ===========================================================================
 +test=NAME     case folder ``tests/cases/NAME``, or ``registers`` for the directed run
++cases=DIR     folder that holds the case folders in place of ``tests/cases``
 +seed=N        with N above 0, est_ready drops in about one cycle in eight (never two in a row), credits return 2 to 6 cycles after each word and AXI responses are taken 0 to 3 cycles late
 +period_ns=P   core_clk period, 0.6779 by default
 =============  ===========================================================================
@@ -146,6 +147,8 @@ Correlator slice
 
 The twelve runs catch 30 of 30 and 19 of 20 inside the slice. The survivor of the twelve, 103, drops the reset of the read flag of history macro 0 (``macro_read`` in ``slice_history.sv``). A read of slot 0 or 1 that has reached the macro when the reset comes then still returns its word, but only if ctl_reset lasts a single cycle, because a second reset cycle also clears the return register. ``corr_slice_tb`` catches it with the one-cycle reset at edge X + 1 of a history read, where the interface description (Correlator slice) declares the read lost and the mutant returns the word. With both benches sign-off counts 30 of 30 and 20 of 20, and 30 of 30 and 19 of 20 for the twelve runs alone, which is what a release counts.
 
+In the ECO revision (this copy), ``corr_slice_tb`` expects each sum word with the revision's arithmetic: the aligned value rounded half to even and the sum saturated at 24 bits. Its stimulus saturates no sum, which the bench checks, so est_spare must stay clear throughout. signoff/corr_slice_eco.toml runs it on the patched RTL, and it kills the same one-cycle reset survivor there (30 of 30 and 20 of 20 with both benches).
+
 Demodulator partition
 ^^^^^^^^^^^^^^^^^^^^^
 
diff --git a/tb/corr_slice_tb.sv b/tb/corr_slice_tb.sv
index 82bc845..beb05b4 100644
--- a/tb/corr_slice_tb.sv
+++ b/tb/corr_slice_tb.sv
@@ -114,8 +114,22 @@ module corr_slice_tb;
     endcase
   endfunction
 
-  function automatic int wrap_24(int value);
-    return int'(signed'(24'(value)));
+  // ECO revision: the aligned value is rounded half to even, and the sum saturates at 24 bits
+  function automatic int round_shift(int value, int shift);
+    int kept;
+    int rest;
+    if (shift == 0) return value;
+    kept = value >>> shift;
+    rest = value - (kept <<< shift);
+    if (rest > (1 << (shift - 1)) || (rest == (1 << (shift - 1)) && kept % 2 != 0)) kept += 1;
+    return kept;
+  endfunction
+
+  bit saturated;
+
+  function automatic int saturate_24(int value);
+    if (value > 8388607 || value < -8388608) saturated = 1'b1;
+    return (value > 8388607) ? 8388607 : (value < -8388608) ? -8388608 : value;
   endfunction
 
   // field stimulus, and its accumulators and sums
@@ -169,8 +183,8 @@ module corr_slice_tb;
         end
         field_i[slot][word] = acc_i;
         field_q[slot][word] = acc_q;
-        sum_i[word] = first ? (acc_i >>> ctl_sum_shift) : wrap_24(sum_i[word] + (acc_i >>> ctl_sum_shift));
-        sum_q[word] = first ? (acc_q >>> ctl_sum_shift) : wrap_24(sum_q[word] + (acc_q >>> ctl_sum_shift));
+        sum_i[word] = first ? round_shift(acc_i, ctl_sum_shift) : saturate_24(sum_i[word] + round_shift(acc_i, ctl_sum_shift));
+        sum_q[word] = first ? round_shift(acc_q, ctl_sum_shift) : saturate_24(sum_q[word] + round_shift(acc_q, ctl_sum_shift));
       end
     end
     slot_written[slot] = 1'b1;
@@ -229,6 +243,8 @@ module corr_slice_tb;
       end else if (est_rd_valid !== 1'b0) begin
         fail($sformatf("est_rd_valid is %b with no read due", est_rd_valid));
       end
+      // the stimulus never saturates a sum, so the overflow flag stays clear
+      if (saturated) fail("the stimulus saturates a sum, which this bench does not model for est_spare");
       if (est_spare !== 1'b0) fail("est_spare is set");
       if (scan_out !== '0) fail("scan_out is not 0 with scan_en low");
     end
diff --git a/tb/flatfish_tb.sv b/tb/flatfish_tb.sv
index 593f5c0..950000f 100644
--- a/tb/flatfish_tb.sv
+++ b/tb/flatfish_tb.sv
@@ -110,6 +110,7 @@ module flatfish_tb;
 
   // run state
   string test_name = "";
+  string case_root = "tests/cases";
   int unsigned seed = 0;
   bit directed = 1'b0;
   bit case_loaded = 1'b0;
@@ -247,7 +248,7 @@ module flatfish_tb;
   endfunction
 
   task automatic load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {case_root, "/", name, "/"};
     string files [6] = '{"meta.hex", "regs.hex", "symbols.hex", "events.hex", "llr.hex", "est.hex"};
 
     foreach (files[n]) begin
@@ -1727,6 +1728,7 @@ module flatfish_tb;
   // main sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("seed=%d", seed));
     est_random = 32'h9E37_79B9 ^ seed;
     credit_random = 32'h85EB_CA6B ^ (seed << 1);
