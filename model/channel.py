from dataclasses import dataclass, field

import numpy as np

import flatfish_model as model

# one constellation unit is 16 LSB, so that t = u >>> 4 lands on the table points
DATA_SCALE = 16.0
HEADER_RADIUS = 1600.0
QUARTER_TURNS = np.array([1, 1j, -1, -1j])


@dataclass
class Channel:
    taps: dict = field(default_factory=lambda: {0: (1.0,)})
    wanted_beam: int = 0
    phase_deg: float = 0.0
    frequency: float = 0.0
    noise: float = 0.0


@dataclass
class Transmission:
    wanted: np.ndarray
    pilots: dict
    labels: np.ndarray
    starts: list
    settings: list


def constellation_points(modulation):
    points = np.array(model.constellation(modulation), dtype=float)
    return points[:, 0] + 1j * points[:, 1]


def superframe(settings, rng, beams, pilot_radius, corrupt_sosf=0):
    layout = model.layout_of(settings)
    length = layout.length
    kind = layout.kind
    rotation = QUARTER_TURNS[layout.rotation]
    wanted = np.zeros(length, dtype=complex)
    labels = np.full(length, -1, dtype=np.int64)

    # sosf and the rest of the header
    sosf = kind == model.KIND_SOSF
    wanted[sosf] = HEADER_RADIUS * np.exp(1j * np.pi / 4) * rotation[sosf]
    if corrupt_sosf:
        flipped = rng.choice(model.SOSF_LEN, size=corrupt_sosf, replace=False)
        wanted[flipped] = -wanted[flipped]

    header = kind == model.KIND_HEADER
    quadrants = rng.integers(0, 4, size=int(header.sum()))
    wanted[header] = HEADER_RADIUS * np.exp(1j * np.pi / 4) * QUARTER_TURNS[quadrants] * rotation[header]

    # payload
    data = kind == model.KIND_DATA
    symbols = rng.integers(0, 1 << model.BITS_PER_SYMBOL[settings.modulation], size=int(data.sum()))
    points = constellation_points(settings.modulation)
    wanted[data] = DATA_SCALE * points[symbols] * rotation[data]
    labels[data] = symbols

    # pilot fields of every beam
    pilot = kind == model.KIND_PILOT
    chips = layout.chip[pilot]
    base = pilot_radius * np.exp(1j * np.pi / 4) * rotation[pilot]
    signs = model.code_signs()
    pilots = {}
    for beam in beams:
        sequence = np.zeros(length, dtype=complex)
        sequence[pilot] = base * signs[beam, chips]
        pilots[beam] = sequence
    return wanted, pilots, labels


def transmit(settings_list, rng, channel, lead_in=200, tail=300, pilot_radius=HEADER_RADIUS,
             corrupt=None):
    corrupt = corrupt or {}
    beams = sorted(set(channel.taps) | {channel.wanted_beam})
    first = settings_list[0]
    points = constellation_points(first.modulation)
    lead = DATA_SCALE * points[rng.integers(0, len(points), size=lead_in)]
    lead = lead * QUARTER_TURNS[rng.integers(0, 4, size=lead_in)]

    wanted_parts = [lead]
    pilot_parts = {beam: [np.zeros(lead_in, dtype=complex)] for beam in beams}
    label_parts = [np.full(lead_in, -1, dtype=np.int64)]
    starts = []
    position = lead_in
    frames = list(settings_list) + [settings_list[-1]]
    for number, settings in enumerate(frames):
        wanted, pilots, labels = superframe(settings, rng, beams, pilot_radius, corrupt.get(number, 0))
        wanted = wanted + pilots[channel.wanted_beam]
        keep = len(wanted) if number < len(settings_list) else tail
        starts.append(position)
        wanted_parts.append(wanted[:keep])
        for beam in beams:
            pilot_parts[beam].append(pilots[beam][:keep])
        label_parts.append(labels[:keep])
        position += keep
    return Transmission(
        wanted=np.concatenate(wanted_parts),
        pilots={beam: np.concatenate(parts) for beam, parts in pilot_parts.items()},
        labels=np.concatenate(label_parts),
        starts=starts,
        settings=frames,
    )


def propagate(transmission, channel, rng):
    length = len(transmission.wanted)
    received = np.zeros(length, dtype=complex)
    for beam, taps in channel.taps.items():
        if beam == channel.wanted_beam:
            source = transmission.wanted
        else:
            source = transmission.pilots[beam]
        received += np.convolve(source, np.asarray(taps, dtype=complex))[:length]
    # carrier, noise and quantization
    time = np.arange(length)
    received *= np.exp(1j * (np.deg2rad(channel.phase_deg) + 2 * np.pi * channel.frequency * time))
    if channel.noise:
        received += channel.noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return quantize(received)


def quantize(samples):
    re = np.clip(np.round(samples.real), -2048, 2047).astype(np.int64)
    im = np.clip(np.round(samples.imag), -2048, 2047).astype(np.int64)
    return re, im


def equalizer_taps(taps, length=model.DELAY_TAPS):
    response = np.asarray(taps, dtype=complex)
    rows = length + len(response) - 1
    matrix = np.zeros((rows, length), dtype=complex)
    for d in range(length):
        matrix[d:d + len(response), d] = response
    target = np.zeros(rows, dtype=complex)
    target[0] = 1.0
    solution = np.linalg.lstsq(matrix, target, rcond=None)[0]
    return quantize_taps(solution)


def quantize_taps(values):
    out = []
    for value in values:
        re = int(np.clip(np.round(value.real * 1024), -2048, 2047))
        im = int(np.clip(np.round(value.imag * 1024), -2048, 2047))
        out.append((re, im))
    out += [(0, 0)] * (model.DELAY_TAPS - len(out))
    return tuple(out)


def random_taps(rng, count, gain, decay=0.5):
    taps = np.zeros(count, dtype=complex)
    for d in range(count):
        magnitude = gain * decay ** d * (0.5 + 0.5 * rng.random())
        taps[d] = magnitude * np.exp(2j * np.pi * rng.random())
    return tuple(taps)
