import argparse
import os

import numpy as np

import channel as ch
import flatfish_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

WRITE_SPACING = 20
SETUP_START = 20
SETUP_WRITES = 12 + model.DELAY_TAPS
STIMULUS_START = SETUP_START + SETUP_WRITES * WRITE_SPACING + 400
RUN_ON = 2000

# a write reaches the core within this many cycles of its issue
COMMIT_LATENCY = 60
COMMIT_MARGIN = 400
RESET_EXIT = 3
DUMP_CYCLES = model.SLICE_WORDS + 16
REPORT_CYCLES = model.REPORT_WORDS + 2 + 16

# address bit 15 of a HIST_ADDR write in regs.hex: issue it while the previous history read is still open
RESTART_FLAG = 0x8000
# a HIST_ADDR write, the polls of HIST_DONE and the two data reads, with room for late AXI responses
HISTORY_READ_CYCLES = 64

LLR_SEPARATOR = "E" * 10
CYCLE_SEPARATOR = "E" * 8
EST_SEPARATOR = "E" * 17

CASE_FORMAT = dict(header_len=720, periods=4, data_len=400)


class Case:
    def __init__(self, name, settings, superframes, link, seed, idle=0.0, lead_in=200, tail=300,
                 pilot_radius=ch.HEADER_RADIUS, corrupt=None, run_on=RUN_ON):
        self.name = name
        self.settings = settings
        self.link = link
        self.rng = np.random.default_rng(seed)
        self.idle = idle
        self.lead_in = lead_in
        self.tail = tail
        self.pilot_radius = pilot_radius
        self.corrupt = corrupt or {}
        self.run_on = run_on
        self.tx_settings = [settings] * superframes
        self.pauses = {}
        self.writes = []
        self.events = []
        self.actions = {}
        self.hist_reads = []
        self.flags = 0
        self.notes = []
        self.hist = None
        self.write_config(SETUP_START, settings)

    def switch(self, superframe, settings):
        for k in range(superframe, len(self.tx_settings)):
            self.tx_settings[k] = settings

    def pause(self, index, cycles):
        self.pauses[index] = cycles

    def generate(self):
        # transmitted stream through the channel
        self.tx = ch.transmit(self.tx_settings, self.rng, self.link, self.lead_in, self.tail,
                              self.pilot_radius, self.corrupt)
        self.re, self.im = ch.propagate(self.tx, self.link, self.rng)
        self.starts = self.tx.starts

        # one line per cycle, idle lines between symbols
        count = len(self.re)
        lines = []
        cycle_of = np.empty(count, dtype=np.int64)
        for n in range(count):
            for _ in range(self.pauses.get(n, 0)):
                lines.append(self.idle_line())
            while self.idle and self.rng.random() < self.idle:
                lines.append(self.idle_line())
            cycle_of[n] = STIMULUS_START + len(lines)
            lines.append(1 << 24 | (int(self.re[n]) & 0xFFF) << 12 | (int(self.im[n]) & 0xFFF))
        self.lines = lines
        self.cycle_of = cycle_of
        self.end_cycle = STIMULUS_START + len(lines)

    def idle_line(self):
        return int(self.rng.integers(0, 1 << 24))

    def index_at(self, cycle):
        return int(np.searchsorted(self.cycle_of, cycle))

    def start_cycle(self, superframe):
        return int(self.cycle_of[self.starts[superframe]])

    def position_cycle(self, superframe, position):
        return int(self.cycle_of[self.starts[superframe] + position])

    def write_config(self, cycle, settings, first=None, commit=True):
        writes = settings.register_writes(commit)
        if first is not None:
            writes.sort(key=lambda write: write[0] != first)
            writes.append(writes.pop(next(i for i, w in enumerate(writes) if w[0] == model.REG_CONTROL)))
        for number, (address, data) in enumerate(writes):
            self.writes.append((cycle + number * WRITE_SPACING, address, data))
        return cycle + (len(writes) - 1) * WRITE_SPACING

    def commit_during(self, superframe, settings):
        length = self.starts[superframe + 1] - self.starts[superframe]
        begin = self.position_cycle(superframe, length // 2)
        commit = self.write_config(begin, settings)
        self.action_at(commit, ("commit", settings))
        return commit

    def action_at(self, cycle, action):
        self.check_clear_of_starts(cycle, COMMIT_LATENCY + COMMIT_MARGIN)
        index = self.index_at(cycle + COMMIT_LATENCY)
        self.actions.setdefault(index, []).append(action)

    def check_clear_of_starts(self, cycle, span):
        for start in self.starts:
            if start < len(self.cycle_of):
                start_cycle = self.cycle_of[start]
                assert not (cycle - COMMIT_MARGIN <= start_cycle <= cycle + span), \
                    f"{self.name}: cycle {cycle} too close to the superframe start at {start_cycle}"

    def event(self, cycle, code, argument):
        self.events.append((cycle, code, argument))

    def expect_sticky(self, cycle, bit):
        self.event(cycle, 5, bit)

    def run_model(self, start=0, stop=None):
        return model.run(self.re, self.im, self.settings, self.actions, start, stop)

    def set_sample(self, index, re, im):
        self.re[index] = re
        self.im[index] = im
        self.lines[self.cycle_of[index] - STIMULUS_START] = 1 << 24 | (re & 0xFFF) << 12 | (im & 0xFFF)

    def place_on_boundaries(self, superframes, differences):
        # Set the received samples of data symbols spread over the given superframes so that each reaches
        # the phase detector in a chosen grid cell. The model runs up to every such symbol, because the
        # sample that lands in a cell depends on the equalizer history and the loop phase there.
        settings = self.tx_settings[superframes[0]]
        assert all(self.tx_settings[k] == settings for k in superframes)
        cells = boundary_cells(settings.modulation, differences)
        layout = model.layout_of(settings)
        data = np.flatnonzero(layout.kind == model.KIND_DATA)
        positions = [(k, int(p)) for k in superframes for p in data]
        spread = np.linspace(0, len(positions) - 1, len(cells) + 2).astype(int)[1:-1]
        placed = {}
        for number, cell in zip(spread, cells):
            superframe, position = positions[number]
            placed[int(self.starts[superframe]) + position] = (position, cell)
        gains = np.asarray(self.link.taps[self.link.wanted_beam], dtype=complex)

        core = model.Flatfish(self.settings)
        for index in range(max(placed) + 1):
            for action in self.actions.get(index, ()):
                if action[0] == "commit":
                    core.commit(action[1])
                elif action[0] == "cancel":
                    core.cancel_pending()
            if index in placed:
                position, (near, far, difference, tr, ti) = placed[index]
                assert core.forwarding and core.position + 1 == position
                re, im = received_for(core.demod, int(layout.rotation[position]), tr, ti)
                change = complex(re - int(self.re[index]), im - int(self.im[index]))
                self.set_sample(index, re, im)
                self.tx.labels[index] = near

                # the transmitted symbol changes, so its echoes in the next samples change with it
                for k in range(1, min(len(gains), len(self.re) - index)):
                    echo = change * gains[k] / gains[0] * np.exp(2j * np.pi * self.link.frequency * k)
                    later = complex(int(self.re[index + k]), int(self.im[index + k])) + echo
                    later_re, later_im = ch.quantize(np.array([later]))
                    self.set_sample(index + k, int(later_re[0]), int(later_im[0]))
            core.receive(int(self.re[index]), int(self.im[index]))
        self.notes.append(f"{len(cells)} data symbols of superframes {list(superframes)} placed around the "
                          f"decision boundaries of {model.MODULATION_NAMES[settings.modulation]}")

    def superframe_counts(self, core):
        return [(event[0], event[2]) for event in core.events if event[1] == "start"]

    def llr_lines(self, core):
        lines = []
        starts = self.superframe_counts(core)
        for symbol in core.demod.data:
            if symbol.first:
                count = max(c for index, c in starts if index <= symbol.index)
                lines.append(f"// superframe {count}")
            word = model.llr_word(symbol)
            text = f"{word:010X}"
            assert text != LLR_SEPARATOR, f"{self.name}: an LLR word equals the separator"
            lines.append(text)
        return lines

    def llr_cycle_lines(self, core):
        # cycle at which the data symbol of each LLR word was driven, line for line with llr_lines
        return [f"{int(self.cycle_of[symbol.index]):08X}" for symbol in core.demod.data]

    def est_lines(self, core):
        lines = []
        for count, _, words in core.reports:
            lines.append(f"// report of superframe {count}")
            for number, word in enumerate(words):
                last = int(number == len(words) - 1)
                lines.append(f"{last << 64 | word:017X}")
        return lines

    def decision_errors(self, core):
        errors = {}
        for symbol in core.demod.data:
            superframe = int(np.searchsorted(self.starts, symbol.index, side="right")) - 1
            label = int(self.tx.labels[symbol.index])
            assert label >= 0, f"{self.name}: a demapped symbol is not a data symbol"
            entry = errors.setdefault(superframe, [0, 0])
            entry[0] += int(model.hard_decision(symbol) != label)
            entry[1] += 1
        return errors

    def report_windows(self, core):
        windows = []
        for index, event, *rest in core.events:
            if event == "report_due":
                superframe = int(np.searchsorted(self.starts, index, side="right")) - 1
                if superframe + 1 >= len(self.starts):
                    continue
                first_pilot = self.starts[superframe + 1] + self.tx.settings[superframe + 1].header_len
                if first_pilot >= len(self.cycle_of):
                    windows.append(None)
                    continue
                windows.append(int(self.cycle_of[first_pilot] - self.cycle_of[index]) - DUMP_CYCLES)
        return windows

    def write(self, output, cores):
        folder = os.path.join(output, self.name)
        os.makedirs(folder, exist_ok=True)

        # one segment per core reset
        llr = []
        llr_cycles = []
        est = []
        for number, core in enumerate(cores):
            if number:
                llr.append(LLR_SEPARATOR)
                llr_cycles.append(CYCLE_SEPARATOR)
                est.append(EST_SEPARATOR)
            llr += self.llr_lines(core)
            llr_cycles += self.llr_cycle_lines(core)
            est += self.est_lines(core)
        writes = sorted(self.writes, key=lambda write: write[0])
        files = {
            "regs.hex": [f"{c:08X}{a:04X}{d & 0xFFFFFFFF:08X}" for c, a, d in writes] + ["F" * 20],
            "symbols.hex": [f"{line:07X}" for line in self.lines] + ["F" * 7],
            "events.hex": [f"{c:08X}{code:02X}{arg:06X}" for c, code, arg in sorted(self.events)] + ["F" * 16],
            "llr.hex": llr + ["F" * 10],
            "est.hex": est + ["F" * 17],
            "llr_cycles.hex": llr_cycles + ["F" * 8],
            "meta.hex": [f"{STIMULUS_START:08X}", f"{self.run_on:08X}", f"{self.flags:08X}"]
                        + [f"{value:08X}" for value in end_status(cores[-1])] + ["F" * 8],
        }
        if self.hist is not None:
            files["hist.hex"] = self.hist + ["F" * 16]
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return folder, files


def boundary_cells(modulation, differences):
    # For every pair of neighbouring points and every difference, the grid cell nearest the pair's midpoint
    # whose two nearest points are that pair, with L1 distances that differ by the given amount (the
    # nearer point first). The differences that the parity of the pair's spacing rules out are skipped.
    points = np.array(model.constellation(modulation), dtype=np.int64)
    grid = np.arange(-128, 128)
    tr, ti = np.meshgrid(grid, grid, indexing="ij")
    distance = np.abs(tr[..., None] - points[:, 0]) + np.abs(ti[..., None] - points[:, 1])
    order = np.argsort(distance, axis=-1, kind="stable")
    ranked = np.take_along_axis(distance, order, axis=-1)
    apart = ranked[..., 2] > ranked[..., 1]
    cells = []
    for a in range(len(points)):
        for b in range(a + 1, len(points)):
            pair = apart & (((order[..., 0] == a) & (order[..., 1] == b))
                            | ((order[..., 0] == b) & (order[..., 1] == a)))
            if not (pair & (ranked[..., 1] - ranked[..., 0] <= 1)).any():
                continue
            middle = (points[a] + points[b]) / 2
            spread = (tr - middle[0]) ** 2 + (ti - middle[1]) ** 2
            for difference in differences:
                match = pair & (distance[..., b] - distance[..., a] == difference)
                if not match.any():
                    continue
                best = np.unravel_index(np.argmin(np.where(match, spread, np.inf)), spread.shape)
                near, far = (a, b) if difference >= 0 else (b, a)
                cells.append((near, far, abs(difference), int(tr[best]), int(ti[best])))
    return cells


def received_for(demod, rotation, tr, ti):
    # sample that puts the next symbol in grid cell (tr, ti) after the equalizer, the derotator and the
    # removal of its rotation, found near the inverse and checked with the model's own arithmetic
    taps = demod.settings.eq_taps
    past_re = sum(hr * xr - hi * xi for (hr, hi), (xr, xi) in zip(taps[1:], demod.history))
    past_im = sum(hr * xi + hi * xr for (hr, hi), (xr, xi) in zip(taps[1:], demod.history))
    main = complex(*taps[0])
    z = complex(*model.rotate(16 * tr + 8, 16 * ti + 8, rotation))
    angle = 2 * np.pi * ((demod.theta >> 15) & 0x1FF) / 512
    y = z * np.exp(1j * angle) * 2048 / 2047
    guess = (1024 * y - complex(past_re, past_im)) / main
    best = None
    for dr in range(-4, 5):
        for di in range(-4, 5):
            re = int(np.clip(round(guess.real) + dr, -2048, 2047))
            im = int(np.clip(round(guess.imag) + di, -2048, 2047))
            yr = model.sat((taps[0][0] * re - taps[0][1] * im + past_re + 512) >> 10, 12)
            yi = model.sat((taps[0][0] * im + taps[0][1] * re + past_im + 512) >> 10, 12)
            ur, ui = model.unrotate(*model.derotate(yr, yi, demod.theta), rotation)
            if (ur >> 4, ui >> 4) == (tr, ti):
                margin = abs((ur & 15) - 7.5) + abs((ui & 15) - 7.5)
                if best is None or margin < best[0]:
                    best = (margin, re, im)
    assert best is not None, f"no sample reaches grid cell ({tr}, {ti})"
    return best[1], best[2]


def end_status(core):
    # FREQ (24 bits), SUPERFRAMES and the LOCKED and NEWEST_SLOT bits of STATUS once the run has ended
    newest = (core.slot - 1) % model.HISTORY_SLOTS if core.fields_done else 0
    return [core.demod.stat_freq & model.MASK24, core.superframes, int(core.locked) | newest << 4]


def base_settings(**changes):
    values = dict(CASE_FORMAT)
    values.update(changes)
    return model.Settings(**values)


# tap values drawn across the range, so that the multipliers see most digit patterns of every tap,
# where the main tap may saturate the equalizer output
def random_taps(rng):
    taps = []
    for d in range(model.DELAY_TAPS):
        limit = 2047 if d == 0 else 1024 if d == 1 else 512
        taps.append(tuple(int(value) for value in rng.integers(-limit, limit + 1, size=2)))
    return tuple(taps)


def sync_metric(case, superframe):
    # metric at the check of one superframe's SOSF, from the received symbols
    sync = model.SuperframeSync()
    start = case.starts[superframe]
    for index in range(start, start + model.SOSF_LEN):
        sync.push(int(case.re[index]), int(case.im[index]))
    return sync.metric(case.tx.settings[superframe])


def quarter_turn_frequency(settings):
    return 1.0 / (4.0 * settings.period_len)


def case_workload():
    taps = (0.92 * np.exp(0.3j), 0.18 * np.exp(-1.1j), 0.06 * np.exp(2.0j))
    settings = base_settings(ref_seed=0x2A5C1, payload_seed=0x1D0F3, modulation=model.APSK64,
                             llr_shift=4, eq_taps=ch.equalizer_taps(taps))
    link = ch.Channel(taps={0: taps}, phase_deg=3.0, frequency=1e-6, noise=50.0)
    case = Case("workload", settings, 8, link, seed=101)
    case.generate()
    case.place_on_boundaries(range(2, 7), range(-2, 3))
    core = case.run_model()
    return case, [core]


def case_multitap():
    rng = np.random.default_rng(202)
    wanted = (1.0, 0.24 * np.exp(1.9j), 0.09 * np.exp(-0.7j))
    taps = {0: wanted}
    for beam in (5, 21, 38, 63):
        taps[beam] = ch.random_taps(rng, int(rng.integers(2, 5)), 0.35)
    settings = base_settings(ref_seed=0x0B3E7, payload_seed=0x3C1A5, modulation=model.QPSK,
                             llr_shift=10, eq_taps=ch.equalizer_taps(wanted))
    link = ch.Channel(taps=taps, phase_deg=35.0, frequency=quarter_turn_frequency(settings),
                      noise=14.0)
    case = Case("multitap", settings, 7, link, seed=203, idle=0.03)
    changed = settings.with_changes(modulation=model.APSK16, llr_shift=7)
    case.switch(4, changed)
    case.generate()
    case.commit_during(3, changed)
    core = case.run_model()
    case.notes.append("COMMIT to 16APSK applied at the start of superframe count 4")
    return case, [core]


def case_core_reset():
    settings = base_settings(ref_seed=0x12345, payload_seed=0x2F00D, modulation=model.PSK8,
                             llr_shift=8)
    link = ch.Channel(taps={0: (0.95,)}, phase_deg=-10.0, frequency=2e-5, noise=16.0)
    case = Case("core_reset", settings, 11, link, seed=303)
    layout = model.layout_of(settings)
    chip = 30
    stop = case.lead_in + 3 * layout.length + settings.header_len + 2 * layout.period_len + chip
    quiet = 40
    width = 8
    case.pause(stop, quiet + width)
    case.generate()
    fall = int(case.cycle_of[stop - 1]) + 1 + quiet
    rise = fall + width
    assert int(case.cycle_of[stop]) == rise
    case.event(fall, 1, width)

    # Pulse again among the data symbols of superframe 8, with symbols still arriving. The core then
    # forwards from superframe 10, where the carrier phase lies near a quarter turn, which an 8PSK loop
    # that starts again from zero needs for right decisions.
    position = settings.header_len + layout.period_len + model.FIELD_LEN + 200
    later_fall = case.position_cycle(8, position)
    later_rise = later_fall + width
    assert layout.kind[position - 8:position + 8].tolist() == [model.KIND_DATA] * 16
    case.event(later_fall, 1, width)

    # model before, between and after the resets
    first = case.run_model(stop=stop)
    resume = case.index_at(rise + RESET_EXIT)
    second = case.run_model(start=resume, stop=case.index_at(later_rise))
    later_resume = case.index_at(later_rise + RESET_EXIT)
    third = case.run_model(start=later_resume)
    # the first symbol taken after each reset is uncertain by a few cycles, and must not matter
    for start_cycle, stop_index, core in ((rise, case.index_at(later_rise), second),
                                          (later_rise, None, third)):
        reference = case.llr_lines(core) + case.est_lines(core)
        for shift in range(-RESET_EXIT, 6):
            other = case.run_model(start=case.index_at(start_cycle + RESET_EXIT + shift), stop=stop_index)
            assert case.llr_lines(other) + case.est_lines(other) == reference, \
                f"core_reset: the stream after the reset at {start_cycle} depends on its first symbol ({shift})"
    case.notes.append(f"core_rst_n low at cycle {fall} for {width} cycles, inside pilot chip {chip} "
                      f"after {quiet} idle cycles")
    case.notes.append(f"core_rst_n low again at cycle {later_fall} for {width} cycles, among data symbols")
    return case, [first, second, third]


def case_cfg_reset():
    rng = np.random.default_rng(405)
    settings = base_settings(ref_seed=0x33333, payload_seed=0x0ACE1, modulation=model.QPSK,
                             llr_shift=10, ramp_en=False, eq_taps=random_taps(rng))
    link = ch.Channel(taps={0: (1.0,)}, phase_deg=12.0, frequency=2e-6, noise=14.0)
    case = Case("cfg_reset", settings, 7, link, seed=404)
    cancelled = settings.with_changes(modulation=model.PSK8, llr_shift=8)
    changed = settings.with_changes(modulation=model.APSK16, llr_shift=7, eq_taps=random_taps(rng))
    case.switch(5, changed)
    case.generate()

    layout = model.layout_of(settings)
    begin = case.position_cycle(3, layout.length // 3)
    pending = case.write_config(begin, cancelled)
    case.action_at(pending, ("commit", cancelled))

    # cfg reset, then the first write in the cycle that cfg_rst_n rises
    fall = pending + 300
    width = 6
    case.event(fall, 2, width)
    case.action_at(fall, ("cancel",))
    rise = fall + 2 * width
    case.write_config(rise, changed, first=model.REG_DATA_LEN, commit=False)

    commit = case.position_cycle(4, layout.length // 2)
    case.writes.append((commit, model.REG_CONTROL, changed.control_word(commit=True)))
    case.action_at(commit, ("commit", changed))
    core = case.run_model()
    case.notes.append(f"COMMIT of 8PSK at cycle {pending} cancelled by cfg_rst_n low at cycle {fall} "
                      f"for {width} cfg_clk cycles, registers rewritten from cycle {rise} (DATA_LEN "
                      f"first), COMMIT of 16APSK at cycle {commit}")
    return case, [core]


def occupancy(case, core, withheld):
    arrivals = {}
    starts = set(index for index, _ in case.superframe_counts(core))
    for symbol in core.demod.data:
        arrivals[int(case.cycle_of[symbol.index])] = symbol
    start_cycles = set(int(case.cycle_of[index]) for index in starts)
    level = 0
    credits = model.LLR_CREDITS
    owed = 0
    discarding = False
    overflow = None
    peak = 0
    levels_at_start = {}
    begin, length = withheld
    for cycle in range(STIMULUS_START, case.end_cycle + case.run_on):
        withholding = begin <= cycle < begin + length
        if cycle in start_cycles:
            levels_at_start[cycle] = level
            if discarding and level < model.BUFFER_DEPTH:
                discarding = False
        symbol = arrivals.get(cycle)
        if symbol is not None:
            if discarding:
                pass
            elif level < model.BUFFER_DEPTH:
                level += 1
            else:
                discarding = True
                if overflow is None:
                    overflow = symbol
        if level and credits:
            level -= 1
            credits -= 1
            owed += 1
        if not withholding and owed:
            credits += 1
            owed -= 1
        peak = max(peak, level)
    return overflow, peak, levels_at_start


def case_credits():
    settings = base_settings(ref_seed=0x1F1F1, payload_seed=0x05A5A, modulation=model.APSK32,
                             llr_shift=5)
    link = ch.Channel(taps={0: (1.0, 0.1j)}, phase_deg=4.0, noise=12.0)
    settings = settings.with_changes(eq_taps=ch.equalizer_taps((1.0, 0.1j)))
    case = Case("credits", settings, 6, link, seed=505)
    case.generate()
    core = case.run_model()
    layout = model.layout_of(settings)

    # overflow in the third period of superframe 3, drained before superframe 4 starts
    target = case.starts[3] + settings.header_len + 2 * layout.period_len + 100
    data = [symbol.index for symbol in core.demod.data]
    position = int(np.searchsorted(data, target))
    begin_index = data[position - (model.BUFFER_DEPTH + model.LLR_CREDITS + 120)]
    begin = int(case.cycle_of[begin_index])
    end = case.start_cycle(4) - 800
    # withholding window
    withheld = (begin, end - begin)
    case.event(begin, 3, end - begin)
    overflow, peak, levels = occupancy(case, core, withheld)
    assert overflow is not None, "credits: the buffer never overflows"
    superframe = int(np.searchsorted(case.starts, overflow.index, side="right")) - 1
    assert superframe == 3, f"credits: overflow in superframe {superframe}"
    first_data = case.starts[3] + settings.header_len + model.FIELD_LEN
    assert overflow.index - first_data > 300
    assert levels[case.start_cycle(4)] < model.BUFFER_DEPTH - 500
    case.flags |= 1
    case.expect_sticky(end + 200, model.STICKY_BUFFER_OVERFLOW)
    case.notes.append(f"credits withheld for {end - begin} cycles from cycle {begin}, overflow at "
                      f"stream symbol {overflow.index}, storing resumes with superframe count 4")
    return case, [core]


def case_commit_buffer():
    taps = (0.9 * np.exp(-0.4j), 0.3 * np.exp(1.2j), 0.12 * np.exp(-2.2j))
    settings = base_settings(ref_seed=0x00F0F, payload_seed=0x3ABCD, modulation=model.QPSK,
                             llr_shift=9, eq_taps=ch.quantize_taps([1.0 / taps[0]]))
    link = ch.Channel(taps={0: taps}, phase_deg=-8.0, noise=12.0)
    case = Case("commit_buffer", settings, 7, link, seed=606)
    changed = settings.with_changes(modulation=model.PSK8, llr_shift=8, eq_taps=ch.equalizer_taps(taps))
    case.switch(4, changed)
    case.generate()
    case.commit_during(3, changed)
    case.place_on_boundaries([5], range(-4, 5))
    core = case.run_model()

    layout = model.layout_of(settings)
    begin = case.position_cycle(3, layout.length - 500)
    length = 1800
    case.event(begin, 3, length)
    overflow, peak, _ = occupancy(case, core, (begin, length))
    assert overflow is None and peak < model.BUFFER_DEPTH - 300, f"commit_buffer: peak {peak}"
    case.notes.append(f"credits withheld for {length} cycles from cycle {begin}, about {peak} symbols "
                      f"buffered across the start at which the COMMIT applies")
    return case, [core]


def case_est_stall():
    settings = base_settings(ref_seed=0x2B2B2, payload_seed=0x11111, modulation=model.QPSK,
                             llr_shift=10, eq_taps=random_taps(np.random.default_rng(708)))
    link = ch.Channel(taps={0: (0.9, -0.15j)}, phase_deg=25.0, noise=14.0)
    case = Case("est_stall", settings, 6, link, seed=707)
    case.generate()
    core = case.run_model()
    due = [index for index, event, *rest in core.events if event == "report_due"]
    begin = int(case.cycle_of[due[1]]) - 300
    end = int(case.cycle_of[due[2]]) + DUMP_CYCLES + 400
    case.event(begin, 4, end - begin)
    case.flags |= 2
    case.expect_sticky(end + 200, model.STICKY_REPORT_CUT)
    case.expect_sticky(end + 400, model.STICKY_REPORT_SKIPPED)
    counts = [count for count, _, _ in core.reports]
    case.notes.append(f"est_ready low for {end - begin} cycles from cycle {begin}: report {counts[1]} "
                      f"is cut and report {counts[2]} skipped")
    return case, [core]


def case_lock():
    # SOSF_INDEX 0x2B takes its padding from row 11 and leaves symbol 172 as in row 0, whose sign decides
    # the metric at the threshold below
    settings = base_settings(data_len=500, ref_seed=0x3F00D, payload_seed=0x0F0F0, sosf_index=0x2B,
                             modulation=model.PSK8, llr_shift=8, sync_miss_limit=2)
    link = ch.Channel(taps={0: (1.0,)}, phase_deg=-15.0, frequency=1e-6, noise=15.0)
    # each inverted SOSF symbol takes 4 from the metric of 540, so 35 leave exactly the threshold of 400,
    # which must pass, and 36 leave 396, which must miss
    corrupt = {2: 110, 3: 35, 4: 36, 5: 110}
    case = Case("lock", settings, 10, link, seed=808, idle=0.01, corrupt=corrupt, run_on=1500)

    # a COMMIT while locked changes the index, and the transmitter follows at the start where it applies
    changed = settings.with_changes(sosf_index=0xDB, sync_threshold=2 * model.SOSF_LEN)
    case.switch(9, changed)
    case.generate()
    commit = case.commit_during(8, changed)
    core = case.run_model()
    applied = [index for index, event, *rest in core.events if event == "commit_applied"]
    assert applied == [case.starts[9]], f"lock: COMMIT applied at {applied}"
    # misses, loss and relock
    events = [(index, event) for index, event, *rest in core.events
              if event in ("lock", "miss", "unlock")]
    unlock = [index for index, event in events if event == "unlock"]
    assert len(unlock) == 1 and unlock[0] == case.starts[5] + model.SOSF_LEN - 1, events
    relock = [index for index, event in events if event == "lock"]
    assert relock[-1] == case.starts[6] + model.SOSF_LEN - 1, events
    # every report must end before the next check, where lock can be lost
    for index, event, *rest in core.events:
        if event == "report_due":
            superframe = int(np.searchsorted(case.starts, index, side="right")) - 1
            check = case.cycle_of[case.starts[superframe + 1] + model.SOSF_LEN - 1]
            assert case.cycle_of[index] + DUMP_CYCLES + REPORT_CYCLES + 50 < check
    metrics = [sync_metric(case, superframe) for superframe in (3, 4)]
    assert metrics == [settings.sync_threshold, settings.sync_threshold - 4], metrics
    full = [sync_metric(case, superframe) for superframe in (9, 10)]
    assert full == [changed.sync_threshold] * 2 and core.locked, f"lock: header metrics {full} after the COMMIT"
    assert model.STICKY_LOCK_LOST in core.sticky
    case.expect_sticky(int(case.cycle_of[unlock[0]]) + 300, model.STICKY_LOCK_LOST)
    case.notes.append(f"header metrics {metrics[0]} and {metrics[1]} in superframes 3 and 4 against the "
                      f"threshold {settings.sync_threshold}")
    case.notes.append(f"SOSF corrupted in superframes {sorted(corrupt)} of the stream: misses at "
                      f"{[i for i, e in events if e == 'miss']}, lock lost at stream symbol {unlock[0]} "
                      f"and regained at {relock[-1]}")
    case.notes.append(f"COMMIT of SOSF_INDEX 0x{changed.sosf_index:02X} and SYNC_THRESHOLD "
                      f"{changed.sync_threshold} at cycle {commit}, header metrics {full} in superframes 9 and 10")
    return case, [core]


def case_wrap():
    settings = base_settings(data_len=model.MIN_DATA_LEN, periods=66, ref_seed=0x15555,
                             payload_seed=0x2AAAA, modulation=model.QPSK, llr_shift=10, sum_shift=0,
                             eq_taps=random_taps(np.random.default_rng(910)))
    link = ch.Channel(taps={0: (1.0,)}, phase_deg=-90.0, noise=5.0)
    case = Case("wrap", settings, 2, link, seed=909, pilot_radius=2040 * np.sqrt(2), run_on=1200)
    case.generate()
    core = case.run_model()
    fields = [record for record in core.fields if record.superframe == 1]
    exact_re = sum(int(record.values[0][0, 0]) for record in fields)
    exact_im = sum(int(record.values[1][0, 0]) for record in fields)
    word = core.reports[0][2][1]
    got_re = model.wrap(word & 0xFFFFFFFF, 32)
    got_im = model.wrap(word >> 32, 32)
    assert abs(exact_re) >= 1 << 23 and abs(exact_im) >= 1 << 23, (exact_re, exact_im)
    assert (got_re, got_im) == (model.wrap(exact_re, 24), model.wrap(exact_im, 24)), \
        f"wrap: reported {got_re} and {got_im} for sums {exact_re} and {exact_im}"
    case.notes.append(f"beam 0 tap 0 sums {exact_re} and {exact_im} are reported wrapped as "
                      f"{got_re} and {got_im}")
    return case, [core]


def case_ambiguity():
    # the SOSF alone as header, with the report window at its minimum
    settings = base_settings(header_len=model.SOSF_LEN, data_len=model.MIN_REPORT_WINDOW - model.SOSF_LEN,
                             ref_seed=0x0C0DE, payload_seed=0x1BEEF, modulation=model.APSK16,
                             llr_shift=7, ambig_en=True)
    link = ch.Channel(taps={0: (1.0,)}, phase_deg=100.0, noise=14.0)
    case = Case("ambiguity", settings, 10, link, seed=1010)

    # A longer header with a short D, which also leaves the least window. The way back is refused while
    # locked, because its header after the D in use leaves a window of 414 cycles, and is then made in two
    # steps, DATA_LEN first.
    short = settings.with_changes(header_len=model.MIN_REPORT_WINDOW - model.MIN_DATA_LEN,
                                  data_len=model.MIN_DATA_LEN)
    step = short.with_changes(data_len=settings.data_len)
    case.switch(6, short)
    case.switch(8, step)
    case.switch(9, settings)
    case.generate()

    def commit(superframe, target, addresses):
        cycle = case.position_cycle(superframe, 500)
        for number, address in enumerate(addresses):
            value = target.header_len if address == model.REG_HEADER_LEN else target.data_len
            case.writes.append((cycle + number * WRITE_SPACING, address, value))
        cycle += len(addresses) * WRITE_SPACING
        case.writes.append((cycle, model.REG_CONTROL, target.control_word(commit=True)))
        return cycle

    both = (model.REG_HEADER_LEN, model.REG_DATA_LEN)
    case.action_at(commit(5, short, both), ("commit", short))

    # refused wherever it falls in the superframe, so it needs no margin to the starts
    refused = commit(6, settings, both)
    case.actions.setdefault(case.index_at(refused + COMMIT_LATENCY), []).append(("commit", settings))
    case.expect_sticky(refused + 300, model.STICKY_FORMAT_ERROR)
    first = commit(7, step, (model.REG_HEADER_LEN,))
    case.action_at(first, ("commit", step))
    second = commit(8, settings, (model.REG_HEADER_LEN,))
    case.action_at(second, ("commit", settings))
    core = case.run_model()

    errors = [index for index, event, *rest in core.events if event == "format_error"]
    assert len(errors) == 1, f"ambiguity: format errors at {errors}"
    windows = case.report_windows(core)
    assert min(w for w in windows if w is not None) >= model.REPORT_WORDS, f"ambiguity: windows {windows}"
    errors = case.decision_errors(core)
    assert all(wrong == 0 for wrong, _ in errors.values()), f"ambiguity: decision errors {errors}"
    case.notes.append(f"COMMIT of H {settings.header_len} D {settings.data_len} at cycle {refused} refused after "
                      f"D {short.data_len}, then made through H {step.header_len} D {step.data_len} at cycles "
                      f"{first} and {second}")
    return case, [core]


def case_scrambler():
    # the standard's default seed on both scramblers, with a clean channel
    settings = base_settings(ref_seed=1, payload_seed=1)
    link = ch.Channel(taps={0: (1.0,)})
    case = Case("scrambler", settings, 4, link, seed=1212)
    case.generate()
    core = case.run_model()
    errors = case.decision_errors(core)
    assert all(wrong == 0 for wrong, _ in errors.values()), f"scrambler: decision errors {errors}"
    return case, [core]


def case_sosf():
    # index 0 with a start phase of 100 degrees, so that the quarter-turn sum over the SOSF must be right
    settings = base_settings(ref_seed=0x1ACE5, payload_seed=0x2D00B)
    link = ch.Channel(taps={0: (1.0,)}, phase_deg=100.0, noise=8.0)
    case = Case("sosf", settings, 4, link, seed=1313)
    case.generate()
    core = case.run_model()
    errors = case.decision_errors(core)
    assert all(wrong == 0 for wrong, _ in errors.values()), f"sosf: decision errors {errors}"
    return case, [core]


# a pause of each length among data, in a pilot field and in a header
PAUSE_LENGTHS = (1, 7, 8, 9, 50, 2000)

# History reads around core resets: one written while the core is in reset, one for every fall of core_rst_n
# from 0 to 24 cycles after the write is accepted and every reset width from 4 to 8, and two that have ended
# when the reset comes. Each is given about twice the time it takes.
HISTORY_RESET_PLAN = [(6, 16)] + [(7, offset << 8 | width) for offset in range(25) for width in range(4, 9)] \
    + [(8, 4), (8, 8)]
HISTORY_RESET_SPACING = 250


def case_history():
    settings = base_settings(periods=8, ref_seed=0x24680, payload_seed=0x13579,
                             modulation=model.APSK32, llr_shift=5)
    link_taps = {0: (1.0, 0.2 * np.exp(0.5j)), 9: (0.3j, 0.1), 30: (-0.25, 0.05j),
                 51: (0.2 * np.exp(2j),)}
    settings = settings.with_changes(eq_taps=random_taps(np.random.default_rng(1113)))
    link = ch.Channel(taps=link_taps, phase_deg=5.0, noise=12.0)

    # The run goes on through the reads of every macro after the last field and then through the reads
    # that meet a core reset. The stream ends after data symbol 80 of a period, and every LLR word must
    # have left long before the first of those resets.
    sweep = 2 * model.SLICES * (model.HISTORY_SLOTS // 2) * HISTORY_READ_CYCLES
    settle = sweep + 500
    layout = model.layout_of(settings)
    tail = settings.header_len + model.FIELD_LEN + 80
    case = Case("history", settings, 4, link, seed=1111, idle=0.02, tail=tail,
                run_on=settle + len(HISTORY_RESET_PLAN) * HISTORY_RESET_SPACING)

    # superframe 1 pauses among data, superframe 2 in pilot fields, superframes 2 and 3 in headers
    def begin(superframe):
        return case.lead_in + superframe * layout.length

    data = (100, 72, 36, 120, 6, settings.data_len - 1)
    chips = (30, 0, 3, 0, 5, 0)
    headers = ((2, 271), (3, 100), (3, 543), (2, 0), (3, 2), (2, 400))
    for number, length in enumerate(PAUSE_LENGTHS):
        case.pause(begin(1) + settings.header_len + number * layout.period_len + model.FIELD_LEN
                   + data[number], length)
        case.pause(begin(2) + settings.header_len + (number + 1) * layout.period_len + chips[number], length)
        superframe, position = headers[number]
        case.pause(begin(superframe) + position, length)
    case.generate()
    assert len(case.re) == begin(4) + tail
    core = case.run_model()
    fields = core.fields

    def field_end(superframe, period):
        record = next(r for r in fields if r.superframe == superframe and r.period == period)
        return int(case.cycle_of[record.end_index])

    due = {count: int(case.cycle_of[index]) for index, event, *rest in core.events
           if event == "report_due" for count in rest}
    reporting = [(cycle + DUMP_CYCLES, cycle + DUMP_CYCLES + REPORT_CYCLES) for cycle in due.values()]
    # slot 1 and slot 3 are read while the other slot of their macro is written, slot 6 while its
    # own field is written, and slot 9 while a report is in progress
    rng = np.random.default_rng(1112)
    plan = [
        (1, field_end(3, 0) + 40),
        (0, field_end(3, 0) + DUMP_CYCLES + 300),
        (12, field_end(3, 3) - 30),
        (9, due[2] + DUMP_CYCLES + 100),
        (3, field_end(3, 2) + 40),
        (15, field_end(3, 5) + 200),
        (6, field_end(3, 6) + 40),
    ]
    reads = []
    for slot, cycle in sorted(plan, key=lambda item: item[1]):
        slice_index = int(rng.integers(0, model.SLICES))
        word = int(rng.integers(0, model.SLICE_WORDS))
        reads.append((cycle, slice_index, slot, word, False))

    # a read that waits behind the dump of its own field is restarted at a slot of an idle macro,
    # and only the second address is answered
    restarted = next(r for r in fields if r.superframe == 3 and r.period == 4)
    first = field_end(3, 4) + 40
    reads.append((first, int(rng.integers(0, model.SLICES)), restarted.slot, 0, False))
    reads.append((first + 40, int(rng.integers(0, model.SLICES)), (restarted.slot + 8) % model.HISTORY_SLOTS,
                  int(rng.integers(0, model.SLICE_WORDS)), True))

    # after the last field, word 0 of the even slot of every macro, whose address bits are all zero,
    # and a random word of the odd slot, which was written after the even one
    cycle = case.end_cycle + 100
    for slice_index in range(model.SLICES):
        for macro in range(model.HISTORY_SLOTS // 2):
            reads.append((cycle, slice_index, 2 * macro, 0, False))
            reads.append((cycle + HISTORY_READ_CYCLES, slice_index, 2 * macro + 1,
                          int(rng.integers(0, model.SLICE_WORDS)), False))
            cycle += 2 * HISTORY_READ_CYCLES

    lines = []
    for cycle, slice_index, slot, word, restart in sorted(reads, key=lambda item: item[0]):
        value = core.history_value(slice_index, slot, word, case.index_at(cycle))
        assert value is not None, f"history: slot {slot} not yet written at cycle {cycle}"
        re, im, record = value
        written = int(case.cycle_of[record.end_index])
        # a read of the slot whose field is being dumped waits for the dump, so it gets the new field
        assert cycle > written + 20, f"history: slot {slot} read too close to its write"
        wait = REPORT_CYCLES if any(low <= cycle < high for low, high in reporting) else 0
        later = [r for r in fields if r.slot == slot and r.end_index > record.end_index]
        if later:
            rewrite = int(case.cycle_of[later[0].end_index])
            assert rewrite > cycle + wait + 300, f"history: slot {slot} rewritten too soon"
        address = word | slot << 7 | slice_index << 12
        case.writes.append((cycle, model.REG_HIST_ADDR | (RESTART_FLAG if restart else 0), address))
        case.hist_reads.append((slice_index, slot, word, re, im, record.number))
        line = slice_index << 62 | slot << 58 | word << 51 | (im & 0x7FFFF) << 19 | (re & 0x7FFFF)
        lines.append(f"{line:016X}")
    case.notes.append(f"{len(reads)} history reads, {len(plan) + 2} while fields are written, "
                      f"the read of slot {restarted.slot} at cycle {first} restarted 40 cycles later, "
                      f"and two of every macro after the last field")
    case.notes.append(f"pauses of {list(PAUSE_LENGTHS)} cycles among data, in pilot fields and in headers, "
                      f"and the stream ends after data symbol 80 of a period")

    # each read across a reset expects another value than the one before, so that a stale word shows
    assert core.fields_done >= model.HISTORY_SLOTS and core.locked
    rng = np.random.default_rng(1213)
    previous = (re, im)
    for number, (code, argument) in enumerate(HISTORY_RESET_PLAN):
        while True:
            slice_index = int(rng.integers(0, model.SLICES))
            slot = int(rng.integers(0, model.HISTORY_SLOTS))
            word = int(rng.integers(0, model.SLICE_WORDS))
            re, im, _ = core.history_value(slice_index, slot, word, len(case.re))
            if (re, im) != previous:
                break
        previous = (re, im)
        case.event(case.end_cycle + settle + number * HISTORY_RESET_SPACING, code, argument)
        line = slice_index << 62 | slot << 58 | word << 51 | (im & 0x7FFFF) << 19 | (re & 0x7FFFF)
        lines.append(f"{line:016X}")
    assert max(cycle for cycle, *rest in reads) + 4 * HISTORY_READ_CYCLES < case.end_cycle + settle
    case.hist = lines

    # the core leaves every reset unlocked and with no stream, so each later segment is empty
    idle = case.run_model(start=len(case.re))
    case.notes.append(f"{len(HISTORY_RESET_PLAN)} history reads, each with a core reset, from cycle "
                      f"{case.end_cycle + settle}")
    return case, [core] + [idle] * len(HISTORY_RESET_PLAN)


def case_ramp():
    # a small carrier offset on one beam's pilots, over long superframes
    settings = base_settings(header_len=600, periods=64, data_len=1916, sum_shift=7, ref_seed=0x1ACE5,
                             payload_seed=0x2D00B, modulation=model.QPSK, llr_shift=10)
    link = ch.Channel(taps={0: (1.0,)}, frequency=3e-5 / (2 * np.pi), noise=20.0)
    case = Case("ramp", settings, 3, link, seed=1212, pilot_radius=600.0)
    case.generate()
    core = case.run_model()
    values = [complex(int(r.values[0][0, 0]), int(r.values[1][0, 0])) for r in core.fields if r.superframe == 2]
    kept = abs(sum(values)) / sum(abs(value) for value in values)
    assert len(values) == settings.periods and kept >= 0.95, f"ramp: beam 0 keeps {kept:.3f} in count 2"
    ramps = [model.wrap(event[3], 24) for event in core.events if event[1] == "ramp"]
    case.notes.append(f"F of counts 1 and 2 is {ramps[0]} and {ramps[1]}, and the 64 fields of beam 0 tap 0 "
                      f"keep {kept:.3f} of their coherent sum in count 2")
    return case, [core]


CASES = {
    "workload": case_workload,
    "multitap": case_multitap,
    "core_reset": case_core_reset,
    "cfg_reset": case_cfg_reset,
    "credits": case_credits,
    "commit_buffer": case_commit_buffer,
    "est_stall": case_est_stall,
    "lock": case_lock,
    "wrap": case_wrap,
    "ambiguity": case_ambiguity,
    "history": case_history,
    "ramp": case_ramp,
    "scrambler": case_scrambler,
    "sosf": case_sosf,
}


def summary(case, cores):
    cycles = case.end_cycle + case.run_on
    words = sum(len(core.demod.data) for core in cores)
    reports = sum(len(core.reports) for core in cores)
    windows = [w for core in cores for w in case.report_windows(core) if w is not None]
    errors = {}
    for core in cores:
        for superframe, (wrong, total) in case.decision_errors(core).items():
            errors[superframe] = (wrong, total)
    names = [model.MODULATION_NAMES[s.modulation] for s in case.tx_settings]
    text = [f"{case.name}: {cycles} cycles, {len(case.re)} symbols, {words} LLR words, "
            f"{reports} reports, shortest report window {min(windows) if windows else '-'} cycles"]
    text.append("  modulation by stream superframe: " + ", ".join(names))
    text.append("  decision errors by stream superframe: " + ", ".join(
        f"{k}: {wrong}/{total}" for k, (wrong, total) in sorted(errors.items())))
    text += ["  " + note for note in case.notes]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    total = 0
    for name in arguments.cases:
        case, cores = CASES[name]()
        folder, files = case.write(arguments.output, cores)
        total += case.end_cycle + case.run_on
        counts = {n: sum(not line.startswith("//") for line in lines[:-1]) for n, lines in files.items()}
        print(f"wrote {folder}: " + ", ".join(f"{n} ({count} lines)" for n, count in counts.items()))
        print(summary(case, cores))
    print(f"{len(arguments.cases)} cases, {total} cycles in all")


if __name__ == "__main__":
    main()
