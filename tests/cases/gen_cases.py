#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : vectors of the top-level testbench runs
# ============================================================================
import copy
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import capture    # noqa: E402
import corrector  # noqa: E402
from sjc_model import SjcModel  # noqa: E402

# ----------------------------------------------------------------------------
# Limits shared with the testbench
# ----------------------------------------------------------------------------
BEATS          = 512
SAMPLES        = 2048
MAX_TEMPLATES  = 80
MAX_SWEEPS     = 160
MAX_EXPECTED   = 96
HEADER_MAGIC   = 0x53434A31
CHANGE_MAGIC   = 0x53434A43
MAX_CHANGES    = 4

EVENT_NONE     = 0
EVENT_RST      = 1
EVENT_ARESET   = 2
EVENT_TRST     = 3
EVENT_ALL      = 4
EVENT_STALL    = 5

FORWARD        = 0
BACKWARD       = 1
MIRROR_BIN     = 300.4
MIRROR_WINDOW  = 285

# Capture reads this word in beat 140 of a forward sweep, from window macro 0.
CHANGED_WORD   = 140

# sweeps with one input gap each, and sweeps cut after 100 beats
LIMIT_GAPS     = 32
LIMIT_CUTS     = 32

# Two reflectors in the window, at window bins 5 to 7 and 19 to 21, with
# noise bins between them whose phases change from sweep to sweep. The
# window table is flat, so the spectrum reaches the tracker as made.
FLAT_WINDOW    = 2
NOISE_STARTS   = ((100, 11), (600, 11), (960, 6))
NOISE_PEAK     = 20000

# Ahead of them, at the first noise start, a clear sweep and a fitted sweep
# of one broad reflector at window bins 5 to 13. Its last weighted bin lies
# in the gap of the two reflectors, so the next weighted-bin links must be
# formed again for the first fit against them.
LEAD_FIRST     = 5
LEAD_LAST      = 13


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def distinct(values):
    """Nudges equal coefficients apart, so that every coefficient index shows."""
    seen = set()
    result = []
    for value in values:
        while value in seen or value < 1:
            value = value + 1 if value < 65535 else 1
        seen.add(value)
        result.append(value)
    return result


def window_a():
    # asymmetric, so a reversed backward window cannot pass
    values = []
    for c in range(SAMPLES):
        hann = 0.54 - 0.46 * math.cos(2 * math.pi * (c + 0.5) / SAMPLES)
        values.append(int(65535 * hann * (0.82 + 0.18 * c / (SAMPLES - 1))))
    return distinct(values)


def window_b():
    values = []
    for c in range(SAMPLES):
        x = 2 * math.pi * (c + 0.5) / SAMPLES
        blackman = 0.42 - 0.5 * math.cos(x) + 0.08 * math.cos(2 * x)
        values.append(int(65000 * blackman * (1.0 - 0.2 * c / (SAMPLES - 1))) + 300)
    return distinct(values)


def window_flat():
    return [65535] * SAMPLES


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------
class Peak:
    def __init__(self, center, width, amplitude, phase=0.0, slope=0.0):
        self.center = center
        self.width = width
        self.amplitude = amplitude
        self.phase = phase
        self.slope = slope


def synthesize(rng, peaks, noise, direction):
    """Real sweep from peaks in wavenumber order, phases and slopes in turns."""
    k = np.arange(SAMPLES // 2 + 1)
    spectrum = np.zeros(k.size, dtype=complex)
    for peak in peaks:
        shape = peak.amplitude * np.exp(-0.5 * ((k - peak.center) / peak.width) ** 2)
        spectrum += shape * np.exp(2j * np.pi * (peak.phase + peak.slope * (k - peak.center)))
    spectrum += noise * (rng.standard_normal(k.size) + 1j * rng.standard_normal(k.size))
    spectrum[0] = spectrum[0].real
    spectrum[-1] = spectrum[-1].real
    samples = np.fft.irfft(spectrum, SAMPLES)
    if np.max(np.abs(samples)) > 30000:
        raise ValueError("sweep would clip")
    samples = [int(x) for x in np.round(samples)]
    return samples[::-1] if direction else samples


class Templates:
    def __init__(self):
        self.samples = []
        self.names = {}

    def add(self, name, samples):
        if len(self.samples) >= MAX_TEMPLATES:
            raise ValueError("too many templates")
        self.names[name] = len(self.samples)
        self.samples.append(samples)
        return self.names[name]

    def __getitem__(self, name):
        return self.names[name]


def tissue(rng, jitter_phase, jitter_slope):
    return [Peak(MIRROR_BIN, 1.6, 2.2e6, jitter_phase, jitter_slope),
            Peak(121.0, 4.0, 4.0e5, rng.random()),
            Peak(463.5, 6.0, 3.0e5, rng.random()),
            Peak(702.2, 3.0, 2.5e5, rng.random())]


def build_templates():
    rng = np.random.default_rng(2024)
    templates = Templates()

    # sweeps of a steady sample with sweep jitter
    for direction, prefix in ((FORWARD, 'f'), (BACKWARD, 'b')):
        for i in range(12):
            phase = rng.uniform(-0.45, 0.45)
            slope = rng.uniform(-0.004, 0.004)
            templates.add(f'{prefix}{i}', synthesize(rng, tissue(rng, phase, slope), 900.0, direction))

    # residual phase near half a turn and large slopes, mirror at both ends
    base = 0.11
    for name, center, phase, slope in (('low', 14.3, 0.0, 0.0),
                                       ('low+3.0', 14.3, 3.0, 0.0),
                                       ('low-3.0', 14.3, -3.0, 0.0),
                                       ('low+3.14', 14.3, 3.14, 0.0),
                                       ('low-3.14', 14.3, -3.14, 0.0),
                                       ('low+slope', 14.3, 0.4, 0.02),
                                       ('low-steep', 14.3, -1.0, -2.0),
                                       ('high', 1008.6, 0.0, 0.0),
                                       ('high+3.1', 1008.6, 3.1, 0.15)):
        peaks = [Peak(center, 1.8, 2.2e6, base + phase / (2 * math.pi), slope / (2 * math.pi)),
                 Peak(400.0, 5.0, 3.0e5, 0.3)]
        templates.add(name, synthesize(np.random.default_rng(11), peaks, 900.0, FORWARD))
    for name, phase in (('high-back', 0.0), ('high-back+2.5', 2.5)):
        peaks = [Peak(1008.6, 1.8, 2.2e6, base + phase / (2 * math.pi), 0.0),
                 Peak(400.0, 5.0, 3.0e5, 0.3)]
        templates.add(name, synthesize(np.random.default_rng(12), peaks, 900.0, BACKWARD))

    # a narrow mirror peak in strong noise
    for name, phase in (('narrow', 0.2), ('narrow+2', 0.2 + 2.0 / (2 * math.pi))):
        peaks = [Peak(500.2, 0.55, 1.1e6, phase, 0.0)]
        templates.add(name, synthesize(np.random.default_rng(13), peaks, 2.0e4, FORWARD))

    # A narrow mirror that moves by more than a bin meets window bins of the
    # reference with almost nothing in them, whose products are only a few
    # bits wide.
    for name, seed, width, level, noise, move, phases, slope in (
            ('moved-a', 10899, 0.8, 0.125, 30.0, 1.872, (0.399, 0.075, 0.198), -0.0139),
            ('moved-b', 10867, 0.6, 1.0, 0.0, -1.433, (0.037, 0.216, 0.860), 0.0045)):
        strong, mirror, turn = phases
        reference = [Peak(150.0, 3.0, 2.2e6, strong), Peak(620.4, width, 2.2e6 * level, mirror)]
        moved = [Peak(150.0, 3.0, 2.2e6, strong + 0.2), Peak(620.4 + move, width, 2.2e6 * level, mirror + turn, slope)]
        templates.add(f'{name}-ref', synthesize(np.random.default_rng(seed), reference, noise, FORWARD))
        templates.add(name, synthesize(np.random.default_rng(seed + 7), moved, noise, FORWARD))

    # a sample 256 times weaker than the others, so that its input normalization is large
    peaks = [Peak(p.center, p.width, p.amplitude / 256.0, p.phase, p.slope) for p in tissue(rng, 0.1, 0.001)]
    templates.add('quiet', synthesize(rng, peaks, 900.0 / 256.0, FORWARD))

    lead_start = NOISE_STARTS[0][0]
    templates.add('lead', lead_sweep(np.random.default_rng(lead_start + 1), lead_start))
    for start, count in NOISE_STARTS:
        for number, samples in enumerate(noise_sweeps(np.random.default_rng(start), start, count)):
            templates.add(f'noise{start}-{number}', samples)
    return templates


def lead_sweep(rng, start):
    """Forward sweep of one reflector at window bins 5 to 13, 30 dB above the other window bins."""
    spectrum = 0.02 / math.sqrt(2) * (rng.standard_normal(SAMPLES // 2 + 1)
                                      + 1j * rng.standard_normal(SAMPLES // 2 + 1))
    magnitudes = np.full(32, 0.03)
    magnitudes[LEAD_FIRST:LEAD_LAST + 1] = 1.0
    magnitudes[LEAD_FIRST] = magnitudes[LEAD_LAST] = 0.7
    spectrum[start:start + 32] = magnitudes * np.exp(2j * np.pi * rng.random(32))
    spectrum[0] = spectrum[0].real
    spectrum[-1] = spectrum[-1].real
    samples = np.fft.irfft(spectrum, SAMPLES)
    samples = np.round(samples * NOISE_PEAK / np.max(np.abs(samples)))
    return [int(x) for x in samples]


def noise_sweeps(rng, start, count):
    """Forward sweeps whose window bins 8 to 18 take new phases in every sweep after the first."""
    spectrum = 0.02 / math.sqrt(2) * (rng.standard_normal(SAMPLES // 2 + 1)
                                      + 1j * rng.standard_normal(SAMPLES // 2 + 1))
    magnitudes = np.full(32, 0.03)
    magnitudes[5:8] = magnitudes[19:22] = (0.7, 1.0, 0.7)
    spectrum[start:start + 32] = magnitudes * np.exp(2j * np.pi * rng.random(32))
    spectrum[0] = spectrum[0].real
    spectrum[-1] = spectrum[-1].real
    spectra = [spectrum]
    for _ in range(count - 1):
        moved = spectrum.copy()
        moved[start + 8:start + 19] = magnitudes[8:19] * np.exp(2j * np.pi * rng.random(11))
        spectra.append(moved)
    scale = NOISE_PEAK / np.max(np.abs(np.fft.irfft(spectrum, SAMPLES)))
    sweeps = []
    for item in spectra:
        samples = np.round(np.fft.irfft(item, SAMPLES) * scale)
        if np.max(np.abs(samples)) > 30000:
            raise ValueError("noise sweep would clip")
        sweeps.append([int(x) for x in samples])
    return sweeps


# ----------------------------------------------------------------------------
# Schedule entries
# ----------------------------------------------------------------------------
ENTRY_DEFAULTS = dict(template=0, dir=FORWARD, config=False, window=MIRROR_WINDOW, shift=3, threshold=4,
                      update_en=1, correct_en=1, clear=0, idle=0, gaps=False, dir_noise=False, abort=0,
                      outside=0, event=EVENT_NONE, after_reset=False, drain=False, disabled=False,
                      gap_lead=False, parameter=0, gap_beat=0, settings_beat=0, optional=False, undefined=False,
                      change=0)

FIELDS = (('template', 0, 8), ('dir', 8, 1), ('config', 9, 1), ('window', 10, 10), ('shift', 20, 4),
          ('threshold', 24, 4), ('update_en', 28, 1), ('correct_en', 29, 1), ('clear', 30, 2),
          ('idle', 32, 16), ('gaps', 48, 1), ('dir_noise', 49, 1), ('abort', 50, 10), ('outside', 60, 8),
          ('event', 68, 4), ('after_reset', 72, 1), ('drain', 73, 1), ('disabled', 74, 1),
          ('gap_lead', 75, 1), ('parameter', 80, 16), ('gap_beat', 96, 10), ('settings_beat', 106, 9))


def entry(**fields):
    unknown = set(fields) - set(ENTRY_DEFAULTS)
    if unknown:
        raise KeyError(unknown)
    result = dict(ENTRY_DEFAULTS)
    result.update(fields)
    return result


def pack_entry(fields):
    word = 0
    for name, low, width in FIELDS:
        value = int(fields[name])
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


class Run:
    def __init__(self, name, window_source=0):
        self.name = name
        self.window_source = window_source
        self.entries = []
        self.phase_first = 0
        self.phase_last = 0
        self.bist_entry = 0
        self.flat_entry = 0
        self.changes = []

    def add(self, **fields):
        self.entries.append(entry(**fields))
        return len(self.entries)

    def change(self, kind, address=None):
        """A table word written during traffic; its sweeps are marked with the number returned."""
        self.changes.append(dict(kind=kind, address=address, value=None))
        return len(self.changes)


# ----------------------------------------------------------------------------
# Table changes
# ----------------------------------------------------------------------------
def changed_value(change, model):
    """Window: each coefficient mirrored about full scale. Sine: the entry turned by a quarter wave."""
    if change['kind'] == 'window':
        first = 4 * change['address']
        return capture.pack_word([65535 - c for c in model.window[first:first + 4]])
    word = model.sine_table[change['address']]
    cosine = word & 0xFFFF
    sine = capture.to_signed(word >> 16, 16)
    return (cosine << 16) | (-sine & 0xFFFF)


def tables_after(change, window, sine_table):
    window = list(window)
    sine_table = list(sine_table)
    if change['kind'] == 'window':
        first = 4 * change['address']
        window[first:first + 4] = capture.unpack_word(change['value'], signed=False)
    else:
        sine_table[change['address']] = change['value']
    return window, sine_table


def complete_with(model, samples, desc, window, sine_table):
    """A sweep's result under other tables, leaving the model as it was."""
    saved = (model.window, model.sine_table, model.tracker)
    model.window, model.sine_table, model.tracker = window, sine_table, copy.deepcopy(model.tracker)
    try:
        return model.complete(samples, desc)
    finally:
        model.window, model.sine_table, model.tracker = saved


def sine_entry_uses(result):
    """Sine table entry read for each bin, by lane."""
    angles = corrector.rotation_angles(result['desc'], result['fit'])
    entries = (angles >> 14) & 255
    return [entries[0::2], entries[1::2]]


def choose_sine_entry(run, templates, windows, number):
    """The entry that the fewest-hit sweep and lane of the change read most often."""
    run.changes[number - 1]['address'] = 0
    expected, _, _ = simulate(run, templates, windows)
    counts = []
    for item in expected:
        if item['change'] == number or item['index'] == run.changes[number - 1]['first_plain']:
            for lane in sine_entry_uses(item):
                counts.append(np.bincount(lane, minlength=256))
    counts = np.array(counts)
    score = counts.min(axis=0) * 4096 + counts.sum(axis=0)
    return int(np.argmax(score))


# ----------------------------------------------------------------------------
# Expected outputs
# ----------------------------------------------------------------------------
def simulate(run, templates, windows):
    """Follows the testbench's schedule through the block model."""
    model = SjcModel(windows[run.window_source])
    expected = []
    segment = 0
    accepted = 0
    framing = 0

    # a change applies from the first sweep after its own
    for number, change in enumerate(run.changes, start=1):
        marked = [i for i, item in enumerate(run.entries, start=1) if item['change'] == number]
        if not marked or marked != list(range(marked[0], marked[-1] + 1)) or marked[-1] >= len(run.entries):
            raise ValueError(f"{run.name}: change {number} needs consecutive sweeps and one after them")
        change['first'] = marked[0]
        change['first_plain'] = marked[-1] + 1
        change['value'] = None

    for index, item in enumerate(run.entries, start=1):
        for change in run.changes:
            if index == change['first']:
                change['value'] = changed_value(change, model)
                change['before'] = (model.window, model.sine_table)
            if index == change['first_plain']:
                model.window, model.sine_table = tables_after(change, model.window, model.sine_table)
        if index == run.flat_entry:
            model.load_window(windows[FLAT_WINDOW])
        if index == run.bist_entry:
            model.corrupt_references()
            model.load_window(windows[1 - run.window_source])
            continue
        if item['config']:
            model.write_settings(enable=int(not item['disabled']), window_start=item['window'],
                                 update_shift=item['shift'], fit_threshold=item['threshold'],
                                 update_en=item['update_en'], correct_en=item['correct_en'])
        if item['clear']:
            model.clear(item['clear'])
        if item['after_reset'] or not model.settings['enable']:
            continue

        samples = templates.samples[item['template']]
        killed = item['event'] in (EVENT_RST, EVENT_ALL)
        if killed:
            # the three sweeps before it may still be inside the block
            for earlier in expected[-3:]:
                if earlier['segment'] == segment:
                    earlier['optional'] = True
            model.reset_clk()
            if item['event'] == EVENT_ALL:
                model.reset_aclk()
            segment += 1
            accepted = 0
            continue

        desc = model.accept(item['dir'])
        accepted += 1
        if item['abort']:
            model.cut(desc)
            framing += 1
        else:
            result = model.complete(samples, desc)
            if item['undefined']:
                continue
            if item['optional'] and (desc['clear'] or desc['update_en']):
                raise ValueError(f"{run.name} sweep {index}: a sweep that may drop must leave the references alone")
            alternate = result
            if item['change']:
                if desc['clear'] or desc['update_en']:
                    raise ValueError(f"{run.name} sweep {index}: a sweep beside a table change must leave the "
                                     "references alone")
                change = run.changes[item['change'] - 1]
                alternate = complete_with(model, samples, desc,
                                          *tables_after(change, model.window, model.sine_table))
            expected.append(dict(index=index, dir=item['dir'], eout=result['eout'], beats=result['beats'],
                                 optional=item['optional'], segment=segment, fit=result['fit'],
                                 desc=result['desc'], change=item['change'], alt_eout=alternate['eout'],
                                 alt_beats=alternate['beats'], alt_fit=alternate['fit']))
            for change in run.changes:
                if index == change['first_plain']:
                    before = complete_with(model, samples, desc, *change['before'])
                    expected[-1]['before_beats'] = before['beats']
        if item['event'] == EVENT_ARESET:
            model.reset_aclk()
            if not run.entries[index]['config']:
                raise ValueError(f"{run.name} sweep {index + 1} must rewrite the settings after aresetn")

    if len(expected) > MAX_EXPECTED or len(run.entries) >= MAX_SWEEPS:
        raise ValueError(f"{run.name}: too many sweeps")
    return expected, accepted, framing


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def settings(window=MIRROR_WINDOW, shift=3, threshold=4, update_en=1, correct_en=1, **fields):
    return dict(config=True, window=window, shift=shift, threshold=threshold, update_en=update_en,
                correct_en=correct_en, **fields)


def direction_template(templates, direction, number):
    return templates[('b' if direction else 'f') + str(number % 12)]


def run_workload(templates):
    run = Run('workload')
    pattern = 'FBFBFFFBBBFBFFBBFBFBBBFF'
    for i, letter in enumerate(pattern):
        direction = BACKWARD if letter == 'B' else FORWARD
        fields = settings() if i == 0 else {}
        run.add(template=direction_template(templates, direction, i), dir=direction, **fields)
    return run


def run_stalls(templates):
    run = Run('stalls')
    for i, letter in enumerate('FBFB'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i), dir=direction, **settings(shift=2))

    # settings differ in every sweep and the references stay fixed
    run.phase_first = len(run.entries) + 1
    for i in range(20):
        direction = BACKWARD if i % 3 == 1 else FORWARD
        event = EVENT_STALL if i in (3, 12) else EVENT_NONE
        run.add(template=direction_template(templates, direction, i + 4), dir=direction,
                **settings(window=270 + (i * 7) % 31, shift=i % 8, threshold=i % 6, update_en=0,
                           correct_en=int(i % 5 != 2)),
                event=event, parameter=2600 if i == 3 else 3600, optional=True)
    run.phase_last = len(run.entries)

    for i, letter in enumerate('FBFF'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i + 7), dir=direction,
                **settings(window=288 + i, shift=1 + i), idle=5000 if i == 0 else 0)
    return run


def run_framing(templates):
    run = Run('framing')
    run.add(template=templates['f0'], dir=FORWARD, **settings(), gaps=True)
    run.add(template=templates['b0'], dir=BACKWARD, dir_noise=True, outside=20, idle=13)
    run.add(template=templates['f1'], dir=FORWARD, abort=100, idle=40)
    run.add(template=templates['f2'], dir=FORWARD)
    run.add(template=templates['b1'], dir=BACKWARD, gaps=True, idle=50)
    run.add(template=templates['f3'], dir=FORWARD, **settings(disabled=True), idle=30)
    run.add(template=templates['f4'], dir=FORWARD, **settings(), idle=30, outside=30, dir_noise=True)
    run.add(template=templates['b2'], dir=BACKWARD, abort=511)
    run.add(template=templates['b3'], dir=BACKWARD, gaps=True)
    run.add(template=templates['f5'], dir=FORWARD, abort=1)
    run.add(template=templates['f6'], dir=FORWARD)
    run.add(template=templates['f7'], dir=FORWARD, **settings(window=290, clear=1))
    run.add(template=templates['f8'], dir=FORWARD, abort=300)
    run.add(template=templates['f9'], dir=FORWARD, **settings(window=291))

    # a long output stall until sweeps drop
    run.phase_first = len(run.entries) + 1
    for i in range(6):
        direction = BACKWARD if i % 2 else FORWARD
        run.add(template=direction_template(templates, direction, i + 9), dir=direction,
                **settings(window=280 + 3 * i, update_en=0, threshold=2 + i % 3),
                event=EVENT_STALL if i == 0 else EVENT_NONE, parameter=4000, optional=True)
    run.phase_last = len(run.entries)
    run.add(template=templates['f10'], dir=FORWARD, **settings(window=289), idle=5000)
    run.add(template=templates['b10'], dir=BACKWARD, gaps=True)

    # gaps early in a weak sweep, right after a strong sweep cut short
    run.add(template=templates['f11'], dir=FORWARD, abort=500)
    run.add(template=templates['quiet'], dir=FORWARD, gap_lead=True)
    return run


def run_config(templates):
    run = Run('config')
    pattern = 'FBFFBBFBFFFBBFBFBBFB'
    windows = [285, 280, 290, 283, 600, 287, 0, 286, 284, 292, 281, 285, 289, 288, 280, 283, 287, 290, 282, 286]
    for i, letter in enumerate(pattern):
        direction = BACKWARD if letter == 'B' else FORWARD
        clear = {7: 1, 12: 3, 16: 2}.get(i, 0)
        run.add(template=direction_template(templates, direction, i), dir=direction,
                **settings(window=windows[i], shift=(i * 5) % 9, threshold=(i * 3) % 9,
                           correct_en=int(i != 10), update_en=int(i != 14), clear=clear))
    window_changes(run, templates, np.random.default_rng(497))
    return run


# Window starts changed between sweeps back to back: two sweeps at the first
# start, two or more at the second. The settings are written about 200 beats
# before the last beat of the sweep ahead of the change.
WINDOW_CHANGES = ((497, 495, 5), (505, 504, 2), (490, 487, 2), (483, 992, 2), (510, 0, 2), (1, 0, 2))
CHANGE_SETTINGS_BEAT = 312


def window_changes(run, templates, rng):
    for first, second, count in WINDOW_CHANGES:
        for number, window in enumerate([first, first] + [second] * count):
            direction = int(rng.integers(2))
            run.add(template=direction_template(templates, direction, int(rng.integers(12))), dir=direction,
                    settings_beat=CHANGE_SETTINGS_BEAT if number == 1 else 0, **settings(window=window))


def run_edges(templates):
    run = Run('edges')
    run.add(template=templates['low'], dir=FORWARD, **settings(window=0, shift=6))
    run.add(template=templates['b0'], dir=BACKWARD, **settings(window=MIRROR_WINDOW, shift=6))
    for name in ('low+3.0', 'low-3.0', 'low+3.14', 'low-3.14', 'low+slope', 'low-steep'):
        run.add(template=templates[name], dir=FORWARD, **settings(window=0, shift=6, update_en=0))
        if name == 'low+3.14':
            run.add(template=templates['b1'], dir=BACKWARD, **settings(window=MIRROR_WINDOW, shift=6))
    run.add(template=templates['high'], dir=FORWARD, **settings(window=992, shift=6, clear=1))
    run.add(template=templates['high+3.1'], dir=FORWARD, **settings(window=1000, shift=6))
    run.add(template=templates['high+3.1'], dir=FORWARD, **settings(window=1023, shift=0))
    run.add(template=templates['high-back'], dir=BACKWARD, **settings(window=992, shift=6, clear=2))
    run.add(template=templates['high-back+2.5'], dir=BACKWARD, **settings(window=992, shift=6))
    run.add(template=templates['narrow'], dir=FORWARD, **settings(window=484, shift=6, clear=1))
    for threshold, correct in ((2, 1), (7, 1), (0, 0), (4, 1)):
        run.add(template=templates['narrow+2'], dir=FORWARD,
                **settings(window=484, shift=6, threshold=threshold, correct_en=correct, update_en=0))

    # pairs of window bins 510, 511, 513 and 514 complete in the last cycles of a sweep
    run.add(template=templates['narrow'], dir=FORWARD, **settings(window=496, shift=6, clear=1))
    run.add(template=templates['narrow+2'], dir=FORWARD, **settings(window=496, shift=6, update_en=0))

    # a mirror that moved, with nearly every window bin weighted
    for name, threshold in (('moved-a', 14), ('moved-b', 15)):
        run.add(template=templates[f'{name}-ref'], dir=FORWARD, **settings(window=605, shift=6, clear=1))
        run.add(template=templates[name], dir=FORWARD,
                **settings(window=605, shift=6, threshold=threshold, update_en=0))
    run.add(template=templates['b2'], dir=BACKWARD, **settings(window=MIRROR_WINDOW, shift=6))

    # noise bins between two reflectors, after a pause for the flat window table
    noise_entries(run, templates)
    return run


def run_resets(templates):
    run = Run('resets')
    number = 0

    def sweep(direction, **fields):
        nonlocal number
        number += 1
        return run.add(template=direction_template(templates, direction, number), dir=direction, **fields)

    # rst_n alone
    sweep(FORWARD, **settings())
    for letter in 'BFBF':
        sweep(BACKWARD if letter == 'B' else FORWARD)
    sweep(BACKWARD, event=EVENT_RST)
    sweep(FORWARD, after_reset=True, abort=4)
    sweep(FORWARD)
    sweep(BACKWARD)
    sweep(FORWARD)

    # aresetn alone, then trst_n alone
    sweep(BACKWARD, event=EVENT_ARESET)
    sweep(FORWARD, **settings(window=287, shift=2))
    sweep(BACKWARD)
    sweep(FORWARD, event=EVENT_TRST)
    for letter in 'BFBF':
        sweep(BACKWARD if letter == 'B' else FORWARD)

    # all together
    sweep(BACKWARD, event=EVENT_ALL)
    sweep(FORWARD, after_reset=True, abort=4)
    sweep(BACKWARD, **settings(window=288), idle=200)
    sweep(FORWARD)
    sweep(FORWARD)
    sweep(BACKWARD)
    return run


def run_bist(templates):
    run = Run('bist')
    for i, letter in enumerate('FBFB'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i), dir=direction,
                **(settings() if i == 0 else {}))
    run.bist_entry = run.add(template=templates['f5'], dir=FORWARD)
    run.phase_first = run.bist_entry
    run.add(template=templates['f6'], dir=FORWARD, **settings(window=290, clear=3), idle=100)
    for i, letter in enumerate('BFB'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i + 7), dir=direction)
    run.phase_last = len(run.entries)
    run.add(template=templates['f10'], dir=FORWARD)
    run.add(template=templates['b10'], dir=BACKWARD)
    return run


def run_trst(templates):
    run = Run('trst')
    for i, letter in enumerate('FBFB'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i + 3), dir=direction,
                **(settings(window=287) if i == 0 else {}))
    run.bist_entry = run.add(template=templates['f9'], dir=FORWARD)
    run.phase_first = run.bist_entry
    run.add(template=templates['b9'], dir=BACKWARD, **settings(window=288, clear=3), idle=100)
    for i, letter in enumerate('FBFF'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i + 4), dir=direction)
    run.phase_last = len(run.entries)
    run.add(template=templates['b11'], dir=BACKWARD)
    run.add(template=templates['f11'], dir=FORWARD)
    return run


def run_tables(templates):
    run = Run('tables')
    run.add(template=templates['f2'], dir=FORWARD, **settings())
    run.add(template=templates['b2'], dir=BACKWARD)

    # full rate, so the corrector reads the sine tables in every cycle
    change = run.change('sine')
    for i, letter in enumerate('FBFFBFBBFB'):
        direction = BACKWARD if letter == 'B' else FORWARD
        fields = settings(update_en=0) if i == 0 else {}
        run.add(template=direction_template(templates, direction, i + 3), dir=direction, change=change, **fields)

    # after a pause for the table checks
    run.phase_first = len(run.entries) + 1
    run.add(template=templates['f9'], dir=FORWARD)
    run.add(template=templates['b9'], dir=BACKWARD)
    return run


def run_concurrent(templates):
    run = Run('concurrent')
    run.add(template=templates['f1'], dir=FORWARD, **settings())
    run.add(template=templates['b1'], dir=BACKWARD)

    # window word written while capture runs back to back
    change = run.change('window', CHANGED_WORD)
    for i, letter in enumerate('FFBFBF'):
        direction = BACKWARD if letter == 'B' else FORWARD
        fields = settings(update_en=0) if i == 0 else {}
        run.add(template=direction_template(templates, direction, i + 2), dir=direction, change=change, **fields)
    for i, letter in enumerate('BF'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i + 8), dir=direction)

    # sine entry written while sweeps are rotated, one sweep every 700 cycles
    change = run.change('sine')
    for i, letter in enumerate('FBFBFB'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i + 10), dir=direction, change=change, idle=188)
    for i, letter in enumerate('FB'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i + 4), dir=direction, idle=188)

    # after a pause for reads and writes in one cycle, which change the settings
    run.phase_first = len(run.entries) + 1
    run.add(template=templates['f7'], dir=FORWARD, **settings(update_en=0))
    run.add(template=templates['b7'], dir=BACKWARD)
    return run


def noise_entries(run, templates):
    """The flat window table is loaded in a pause before the first, and each start begins with a clear sweep."""
    rng = np.random.default_rng(21)
    lead_rng = np.random.default_rng(22)
    run.phase_first = run.flat_entry = len(run.entries) + 1

    # the broad reflector, cleared and then fitted, ahead of the first start
    noise_settings = dict(window=NOISE_STARTS[0][0], shift=4, threshold=4)
    run.add(template=templates['lead'], dir=FORWARD, **settings(clear=1, **noise_settings))
    run.add(template=templates['lead'], dir=FORWARD, idle=int(lead_rng.integers(238, 589)))
    lead_idle = int(lead_rng.integers(238, 589))

    for start, count in NOISE_STARTS:
        for number in range(count):
            # start beats 750 to 1,100 cycles apart
            fields = settings(window=start, shift=4, threshold=4, clear=1) if number == 0 else {}
            first = start == NOISE_STARTS[0][0] and number == 0
            run.add(template=templates[f'noise{start}-{number}'], dir=FORWARD,
                    idle=lead_idle if first else int(rng.integers(238, 589)), **fields)


def run_limits(templates):
    run = Run('limits')
    run.add(template=templates['f0'], dir=FORWARD, **settings())

    # One input gap a sweep, before beats 12 to 43. The idle cycle ahead of
    # each start beat puts every other gap on an aclk edge.
    for i in range(LIMIT_GAPS):
        run.add(template=direction_template(templates, FORWARD, i + 1), dir=FORWARD, idle=1, gap_beat=12 + i)

    # start beats every 100 beats, so window macro 0 is never free
    run.phase_first = len(run.entries) + 1
    for i in range(LIMIT_CUTS):
        run.add(template=direction_template(templates, FORWARD, i), dir=FORWARD, abort=100)
    run.phase_last = len(run.entries)

    # The first sweep ends the last cut one. The second is still at the
    # output when the BIST starts, so its data are undefined, and the third
    # starts during the BIST and is dropped.
    run.add(template=templates['b4'], dir=BACKWARD)
    run.add(template=templates['f5'], dir=FORWARD, undefined=True)
    run.bist_entry = run.add(template=templates['f6'], dir=FORWARD)

    # tables of the second window, references cleared
    run.add(template=templates['f7'], dir=FORWARD, **settings(window=290, clear=3), idle=100)
    for i, letter in enumerate('BFB'):
        direction = BACKWARD if letter == 'B' else FORWARD
        run.add(template=direction_template(templates, direction, i + 8), dir=direction)
    return run


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def banner(name, description):
    rule = '// ' + '=' * 76
    return f"{rule}\n// {name} : {description}\n{rule}\n"


def write_hex(directory, name, description, width, values):
    digits = width // 4
    with open(os.path.join(directory, name), 'w') as handle:
        handle.write(banner(name, description))
        for value in values:
            handle.write(f"{value & ((1 << width) - 1):0{digits}x}\n")


def write_run(directory, run, templates, windows):
    for number, change in enumerate(run.changes, start=1):
        if change['address'] is None:
            change['address'] = choose_sine_entry(run, templates, windows, number)
    expected, accepted, framing = simulate(run, templates, windows)
    header = (len(run.entries) | (len(expected) << 16) | (run.phase_first << 32) | (run.phase_last << 48)
              | (accepted << 64) | (framing << 80) | (run.window_source << 88) | (HEADER_MAGIC << 96))
    words = [header] + [pack_entry(item) for item in run.entries]
    write_hex(directory, f'{run.name}_sweeps.hex', f'{run.name} schedule, generated by gen_cases.py', 128, words)

    table = []
    for item in expected:
        table.append((item['eout'] & 0x3F) | (item['dir'] << 6) | (int(item['optional']) << 7)
                     | (item['segment'] << 8) | (item['index'] << 16))
    write_hex(directory, f'{run.name}_expect.hex', f'{run.name} expected sweeps, generated by gen_cases.py', 32, table)

    fits = []
    for item in expected:
        fit = item['fit']
        fits.append((fit['phase0'] & 0xFFFFFF) | ((fit['slope'] & 0xFFFFFF) << 32)
                    | ((fit['peak_bin'] | (item['dir'] << 16)) << 64) | ((fit['peak_power'] & 0xFFFFFFFF) << 96))
    write_hex(directory, f'{run.name}_fit.hex', f'{run.name} expected fit results, generated by gen_cases.py', 128, fits)

    beats = [word for item in expected for word in item['beats']]
    write_hex(directory, f'{run.name}_out.hex', f'{run.name} expected beats, generated by gen_cases.py', 64, beats)
    optional = sum(item['optional'] for item in expected)
    print(f"{run.name:9s} {len(run.entries):3d} sweeps  {len(expected):3d} expected  {optional:2d} optional  "
          f"{accepted:3d} accepted  {framing} framing")
    if run.changes:
        write_changes(directory, run, expected)


def bins_changed(beats, other):
    """Bins that differ between two outputs of one sweep, by lane."""
    lanes = [0, 0]
    for word, old in zip(beats, other):
        for lane in range(2):
            lanes[lane] += int((word >> (32 * lane)) & 0xFFFFFFFF != (old >> (32 * lane)) & 0xFFFFFFFF)
    return lanes


def write_changes(directory, run, expected):
    """Table changes during traffic, with the output of each sweep beside one under the new word."""
    if len(run.changes) > MAX_CHANGES:
        raise ValueError(f"{run.name}: too many table changes")
    for number, change in enumerate(run.changes, start=1):
        marked = [item for item in expected if item['change'] == number]
        plain = [item for item in expected if item['index'] == change['first_plain']]
        counts = [bins_changed(item['alt_beats'], item['beats']) for item in marked]
        counts += [bins_changed(item['beats'], item['before_beats']) for item in plain]
        if change['kind'] == 'sine':
            if any(item['alt_eout'] != item['eout'] or item['alt_fit'] != item['fit'] for item in marked):
                raise ValueError(f"{run.name}: a sine entry changed an exponent or a fit")
        if len(plain) != 1 or min(min(lanes) for lanes in counts) == 0:
            raise ValueError(f"{run.name}: change {number} leaves a sweep or a lane unchanged, {counts}")
        print(f"{'':9s} change {number}: {change['kind']} {change['address']} = 0x{change['value']:x}, "
              f"bins changed per sweep and lane {counts}")

    header = len(run.changes) | (CHANGE_MAGIC << 96)
    words = [header]
    for change in run.changes:
        words.append(change['value'] | (change['address'] << 64) | (int(change['kind'] == 'sine') << 80)
                     | (change['first'] << 88) | (change['first_plain'] << 96))
    write_hex(directory, f'{run.name}_changes.hex', f'{run.name} table changes, generated by gen_cases.py',
              128, words)

    table = [(item['alt_eout'] & 0x3F) | (item['change'] << 8) for item in expected]
    write_hex(directory, f'{run.name}_alt_expect.hex',
              f'{run.name} exponents under the changed tables, generated by gen_cases.py', 32, table)
    beats = [word for item in expected for word in item['alt_beats']]
    write_hex(directory, f'{run.name}_alt_out.hex',
              f'{run.name} beats under the changed tables, generated by gen_cases.py', 64, beats)


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else HERE
    templates = build_templates()
    windows = [window_a(), window_b(), window_flat()]

    words = [word for samples in templates.samples for word in capture.sweep_words(samples)]
    write_hex(directory, 'templates.hex', 'input sweeps, generated by gen_cases.py', 64, words)
    write_hex(directory, 'window_a.hex', 'first window table, generated by gen_cases.py', 64,
              capture.window_words(windows[0]))
    write_hex(directory, 'window_b.hex', 'second window table, generated by gen_cases.py', 64,
              capture.window_words(windows[1]))
    write_hex(directory, 'sine.hex', 'sine table, generated by gen_cases.py', 32, corrector.standard_sine_table())

    for build in (run_workload, run_stalls, run_framing, run_config, run_edges, run_resets, run_bist,
                  run_trst, run_tables, run_concurrent, run_limits):
        write_run(directory, build(templates), templates, windows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
