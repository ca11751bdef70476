import math
import sys

import numpy as np

import channel as ch
import flatfish_model as model

FORMAT = dict(header_len=720, periods=4, data_len=400, ref_seed=0x1ACE5, payload_seed=0x2D00B)


# scenarios
def simulate(link, superframes=4, seed=1, corrupt=None, **changes):
    values = dict(FORMAT)
    values.update(changes)
    settings = model.Settings(**values)
    rng = np.random.default_rng(seed)
    transmission = ch.transmit([settings] * superframes, rng, link, corrupt=corrupt)
    re, im = ch.propagate(transmission, link, rng)
    return model.run(re, im, settings), transmission


def report_sums(core, number=-1):
    words = core.reports[number][2][1:-1]
    sums = np.empty((model.BEAMS, model.DELAY_TAPS), dtype=complex)
    for index, word in enumerate(words):
        sums[index // model.DELAY_TAPS, index % model.DELAY_TAPS] = complex(
            model.wrap(word & 0xFFFFFFFF, 32), model.wrap(word >> 32, 32))
    return sums


def field_values(core, superframe, beam=0, tap=0):
    return [complex(int(r.values[0][beam, tap]), int(r.values[1][beam, tap]))
            for r in core.fields if r.superframe == superframe]


def coherence(values):
    return abs(sum(values)) / sum(abs(v) for v in values)


def decision_errors(core, transmission):
    errors = {}
    for symbol in core.demod.data:
        superframe = int(np.searchsorted(transmission.starts, symbol.index, side="right")) - 1
        entry = errors.setdefault(superframe, [0, 0])
        entry[0] += int(model.hard_decision(symbol) != transmission.labels[symbol.index])
        entry[1] += 1
    return errors


# checks
def check_single_tap(sums):
    main = abs(sums[0, 0])
    others = np.abs(sums).ravel()[1:]
    assert main > 0
    assert others.max() < 0.3 * main, f"largest other word {others.max() / main:.3f} of beam 0 tap 0"
    assert math.sqrt(np.mean(others ** 2)) < 0.1 * main


def check_taps(sums, taps):
    reference = sums[0, 0] / taps[0][0]
    for beam in range(model.BEAMS):
        for d in range(model.DELAY_TAPS):
            expected = taps.get(beam, ())
            expected = expected[d] if d < len(expected) else 0
            measured = sums[beam, d] / reference
            assert abs(measured - expected) < 0.12, \
                f"beam {beam} tap {d}: {measured:.3f} against {expected:.3f}"


def check_ramp(with_ramp, without_ramp, superframes):
    for superframe in superframes:
        added = coherence(field_values(with_ramp, superframe))
        cancelled = coherence(field_values(without_ramp, superframe))
        assert added > 0.95, f"superframe {superframe}: coherence {added:.3f} with the ramp"
        assert cancelled < 0.2, f"superframe {superframe}: coherence {cancelled:.3f} without the ramp"


def sampled_frequency_core(settings):
    # F as a single sample of the loop integrator at the marked symbol
    class SampledDemodulator(model.Demodulator):
        def push(self, re, im, kind, rotation, marked, settings, index):
            integrator = self.integrator
            super().push(re, im, kind, rotation, marked, settings, index)
            if marked:
                self.stat_freq = integrator

    core = model.Flatfish(settings)
    core.demod = SampledDemodulator()
    return core


def check_decisions(errors, first=1):
    for superframe, (wrong, total) in errors.items():
        if superframe >= first:
            assert wrong == 0, f"superframe {superframe}: {wrong} of {total} decisions wrong"


# tests
def test_tables():
    assert model.COS_TABLE[0] == 2047 and model.SIN_TABLE[0] == 0
    assert model.COS_TABLE[128] == 0 and model.SIN_TABLE[128] == 2047
    assert model.COS_TABLE[256] == -2047 and model.SIN_TABLE[384] == -2047
    assert model.COS_TABLE[64] == 1447 and model.SIN_TABLE[64] == 1447
    for a in range(512):
        assert model.COS_TABLE[a] == model.SIN_TABLE[(a + 128) % 512]


def test_constellations_turn_onto_themselves():
    for modulation in range(5):
        points = model.constellation(modulation)
        assert len(points) == 1 << model.BITS_PER_SYMBOL[modulation]
        assert set((-q, p) for p, q in points) == set(points)
        assert max(math.hypot(p, q) for p, q in points) <= 100.5
    assert model.constellation(model.PSK8)[0] == (100, 0)
    assert model.constellation(model.QPSK)[0] == (71, 71)


def test_rotation_saturates():
    assert model.rotate(-2048, 5, 2) == (2047, -5)
    assert model.rotate(3, -2048, 1) == (2047, 3)
    assert model.unrotate(*model.rotate(100, -7, 3), 3) == (100, -7)


def test_gold_rotations_follow_standard():
    # R(i) = 2 z(i + 131072) + z(i), from the sequence recursions of EN 302 307-1, clause 5.5.4
    count = 2000
    for seed in (1, 0x2A5C1):
        x = [(seed >> k) & 1 for k in range(18)]
        y = [1] * 18
        for i in range(count + 131072):
            x.append(x[i + 7] ^ x[i])
            y.append(y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i])
        z = [a ^ b for a, b in zip(x, y)]
        expected = [2 * z[i + 131072] + z[i] for i in range(count)]
        assert model.gold_rotations(seed, count).tolist() == expected, f"seed {seed:#x}"


def test_sosf_follows_walsh_hadamard():
    # Sylvester's construction, row i of the 256-point matrix and columns 1 to 14 of row i mod 16 of the
    # 16-point one (EN 302 307-2, Annex E)
    matrix = np.array([[1]])
    matrices = {}
    while len(matrix) < 256:
        matrix = np.block([[matrix, matrix], [matrix, -matrix]])
        matrices[len(matrix)] = matrix
    for index in (0, 1, 0x5B, 0xFF):
        entries = np.concatenate([matrices[256][index], matrices[16][index % 16][1:15]])
        assert (model.sosf_quadrants(index) == np.where(entries < 0, 2, 0)).all(), f"index {index:#x}"


def test_sync_and_report_framing():
    core, transmission = simulate(ch.Channel(noise=10.0), superframes=3)
    locks = [index for index, event, *rest in core.events if event == "lock"]
    assert locks == [transmission.starts[0] + model.SOSF_LEN - 1]
    assert [count for count, _, _ in core.reports] == [1, 2]
    words = core.reports[0][2]
    assert len(words) == model.REPORT_WORDS + 2
    assert words[0] == 0xF1A7 << 48 | 1 << 32 | 512 << 16
    assert words[-1] == 0xF1A8 << 48 | 1 << 32 | 512 << 16
    first = [symbol for symbol in core.demod.data if symbol.first]
    assert [symbol.index for symbol in first] == [
        start + FORMAT["header_len"] + model.FIELD_LEN for start in transmission.starts[1:3]]


def test_commit_keeps_report_window():
    running = model.Settings(header_len=544, periods=2, data_len=model.MIN_DATA_LEN)
    target = running.with_changes(header_len=model.SOSF_LEN, data_len=418)
    step = running.with_changes(data_len=418)
    assert running.format_legal() and target.format_legal() and step.format_legal()
    core = model.Flatfish(running)
    core.locked = True
    core.commit(target)
    assert model.STICKY_FORMAT_ERROR in core.sticky and core.pending is None
    core.sticky.clear()
    core.commit(step)
    assert core.pending == step

    # the pending D counts too, until that COMMIT has been applied
    core.commit(target)
    assert model.STICKY_FORMAT_ERROR in core.sticky and core.pending == step
    core.sticky.clear()
    core.active, core.pending = step, None
    core.commit(target)
    assert not core.sticky and core.pending == target

    # while unlocked the new format is loaded at once
    core = model.Flatfish(running)
    core.commit(target)
    assert not core.sticky and core.active == target


def test_single_tap_beam_zero():
    core, _ = simulate(ch.Channel(taps={0: (0.9,)}, phase_deg=30.0, noise=10.0), superframes=3)
    check_single_tap(report_sums(core))


def test_multitap_sums_follow_taps():
    taps = {
        0: (1.0, 0.3 * np.exp(1j), 0.1j),
        7: (0.0, 0.35 * np.exp(-2j)),
        40: (0.25 * np.exp(0.5j),),
        63: (0.1, -0.2j, 0.15, 0.05 * np.exp(3j)),
    }
    core, _ = simulate(ch.Channel(taps=taps, phase_deg=-40.0, noise=8.0), superframes=3, periods=16)
    check_taps(report_sums(core), taps)


def test_ramp_makes_fields_coherent():
    link = ch.Channel(phase_deg=20.0, noise=10.0)
    link.frequency = 1.0 / (4 * (model.FIELD_LEN + FORMAT["data_len"]))
    with_ramp, _ = simulate(link, superframes=5, seed=3, ramp_en=True)
    without_ramp, _ = simulate(link, superframes=5, seed=3, ramp_en=False)
    # F of count 2 comes from count 1, whose span holds no loop step before its first
    # data symbol and then the removal of the phase error left there, so the ramp is
    # judged from count 3 on
    check_ramp(with_ramp, without_ramp, superframes=(3, 4))


def test_ramp_needs_measured_frequency():
    link = ch.Channel(noise=20.0, frequency=3e-5 / (2 * math.pi))
    settings = model.Settings(header_len=600, periods=64, data_len=1916, sum_shift=7,
                              ref_seed=FORMAT["ref_seed"], payload_seed=FORMAT["payload_seed"])
    rng = np.random.default_rng(6)
    transmission = ch.transmit([settings] * 5, rng, link, pilot_radius=600.0)
    re, im = ch.propagate(transmission, link, rng)
    measured = model.run(re, im, settings)
    sampled = sampled_frequency_core(settings)
    for n in range(len(re)):
        sampled.receive(int(re[n]), int(im[n]))
    superframes = (2, 3, 4)
    kept = [coherence(field_values(measured, k)) for k in superframes]
    lost = [coherence(field_values(sampled, k)) for k in superframes]
    assert min(kept) >= 0.95, f"coherence {kept} with F measured over a superframe"
    assert min(lost) < 0.95, f"coherence {lost} with F sampled from the integrator"


def test_ambiguity_needs_ambig_en():
    link = ch.Channel(phase_deg=100.0, noise=12.0)
    core, transmission = simulate(link, superframes=4, seed=4, ambig_en=True)
    check_decisions(decision_errors(core, transmission))
    core, transmission = simulate(link, superframes=4, seed=4, ambig_en=False)
    errors = decision_errors(core, transmission)
    assert all(wrong > 0.9 * total for wrong, total in errors.values()), errors


def test_base_revision_wraps():
    link = ch.Channel(phase_deg=-90.0, noise=5.0)
    values = dict(periods=66, data_len=model.MIN_DATA_LEN, sum_shift=0)
    settings = model.Settings(**{**FORMAT, **values})
    rng = np.random.default_rng(5)
    transmission = ch.transmit([settings] * 2, rng, link, pilot_radius=2040 * math.sqrt(2))
    re, im = ch.propagate(transmission, link, rng)
    core = model.run(re, im, settings)
    exact = sum(field_values(core, 1))
    reported = report_sums(core, 0)[0, 0]
    assert abs(exact.real) >= 1 << 23 and abs(exact.imag) >= 1 << 23
    assert reported == complex(model.wrap(int(exact.real), 24), model.wrap(int(exact.imag), 24))


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
