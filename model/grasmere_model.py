# Grasmere-STS reference model

from dataclasses import dataclass, field

ACC_MIN = -(1 << 19)
ACC_MAX = (1 << 19) - 1
SAMPLES_PER_BLOCK = 4096
PULSE_SPACING = 8
TEMPLATE_TAPS = 256
MAX_PASSES = 16


@dataclass
class Segment:
    samples_i: list
    samples_q: list
    pols: list
    passes: int = 16
    threshold: int = 0
    gain: tuple = (0x4000, 0)
    seg: int = 0
    template: int = 0
    delivered: bool = True
    reset_before: bool = False

    @property
    def blocks(self):
        return len(self.samples_i) // SAMPLES_PER_BLOCK


@dataclass
class Result:
    residual_i: list
    residual_q: list
    table: list
    selected: list = field(default_factory=list)
    words: list = field(default_factory=list)


def saturate(value):
    return min(max(value, ACC_MIN), ACC_MAX)


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def accumulate(values, pols, window):
    sums = []
    for k in range(window):
        # Take pulses in increasing p, because that is the order in which the lanes reach one entry.
        # The column ends at the segment's last sample, which counts the missing samples as zero.
        column = values[k::PULSE_SPACING]

        # Skip the clamp when no partial sum can leave the range
        if sum(map(abs, column)) <= ACC_MAX:
            total = sum(-value if pol else value for value, pol in zip(column, pols))
        else:
            total = 0
            for value, pol in zip(column, pols):
                total = saturate(total - value if pol else total + value)
        sums.append(total)
    return sums


def autocorrelation(pols, lags):
    signs = [-1 if pol else 1 for pol in pols]
    table = []
    for lag in range(lags):
        value = sum(a * b for a, b in zip(signs, signs[lag:]))
        table.append(check_signed(value, 14, f"R[{lag}]"))
    return table


def search(residual_i, residual_q):
    best_tap, best_magnitude = 0, -1
    for tap, (i, q) in enumerate(zip(residual_i, residual_q)):
        magnitude = abs(i) + abs(q)
        if magnitude > best_magnitude:
            best_tap, best_magnitude = tap, magnitude
    return best_tap, best_magnitude


def scale(gain, tap):
    gain_i, gain_q = gain
    tap_i, tap_q = tap
    amplitude_i = (gain_i * tap_i - gain_q * tap_q + (1 << 13)) >> 14
    amplitude_q = (gain_i * tap_q + gain_q * tap_i + (1 << 13)) >> 14
    return check_signed(amplitude_i, 15, "a_i"), check_signed(amplitude_q, 15, "a_q")


def correct(residual_i, residual_q, d, amplitude, table):
    amplitude_i, amplitude_q = amplitude
    for k in range(d % PULSE_SPACING, len(residual_i), PULSE_SPACING):
        weight = table[abs(k - d) // PULSE_SPACING]
        residual_i[k] = saturate(residual_i[k] - amplitude_i * weight)
        residual_q[k] = saturate(residual_q[k] - amplitude_q * weight)


def cancel(residual_i, residual_q, table, template, gain, passes, threshold):
    selected = []
    for _ in range(min(passes, MAX_PASSES)):
        d, magnitude = search(residual_i, residual_q)
        if magnitude < threshold:
            break
        selected.append((d, magnitude))
        correct(residual_i, residual_q, d, scale(gain, template[d]), table)
    return selected


def residual_word(i, q):
    return ((i & 0xFFFFF) << 20) | (q & 0xFFFFF)


def report_words(selected, sequence, seg):
    first_tap, first_magnitude = min(selected, key=lambda path: path[0]) if selected else (0, 0)
    strongest_tap, strongest_magnitude = selected[0] if selected else (0, 0)
    report0 = first_magnitude | (first_tap << 21) | (len(selected) << 29)
    report1 = strongest_magnitude | (strongest_tap << 21) | ((sequence & 0xFF) << 29) | (seg << 37)
    return [report0, report1]


def check_segment(segment, tile_taps):
    if tile_taps not in (24, 32):
        raise ValueError(f"TILE_TAPS = {tile_taps} is not supported")
    if len(segment.samples_i) % SAMPLES_PER_BLOCK or not 1 <= segment.blocks <= 8:
        raise ValueError(f"segment has {len(segment.samples_i)} samples")
    if len(segment.samples_q) != len(segment.samples_i):
        raise ValueError("I and Q sample counts differ")
    if len(segment.pols) * PULSE_SPACING != len(segment.samples_i):
        raise ValueError(f"segment has {len(segment.pols)} polarities for {len(segment.samples_i)} samples")
    if not all(-128 <= value <= 127 for value in segment.samples_i + segment.samples_q):
        raise ValueError("sample outside 8 bits")
    if not 0 <= segment.passes < 32 or not 0 <= segment.threshold < (1 << 21) or not 0 <= segment.seg < 4:
        raise ValueError("PASSES, THRESHOLD or segment number out of range")
    for value in segment.gain:
        check_signed(value, 16, "gain")


def run_segment(segment, template, tile_taps, sequence):
    check_segment(segment, tile_taps)
    window = PULSE_SPACING * tile_taps
    residual_i = accumulate(segment.samples_i, segment.pols, window)
    residual_q = accumulate(segment.samples_q, segment.pols, window)
    table = autocorrelation(segment.pols, tile_taps)
    selected = cancel(residual_i, residual_q, table, template, segment.gain, segment.passes, segment.threshold)
    words = [residual_word(i, q) for i, q in zip(residual_i, residual_q)]
    words += report_words(selected, sequence, segment.seg)
    return Result(residual_i, residual_q, table, selected, words)


def sequence_numbers(segments):
    numbers = []
    count = 0
    for segment in segments:
        if segment.reset_before:
            count = 0
        numbers.append(count & 0xFF)
        count += 1
    return numbers


def run_case(segments, templates, tile_taps):
    for template in templates:
        if len(template) != TEMPLATE_TAPS:
            raise ValueError(f"template has {len(template)} taps")
        for tap in template:
            check_signed(tap[0], 12, "template I")
            check_signed(tap[1], 12, "template Q")

    # Give every delivered segment its words, in play order
    words = []
    for index, (segment, sequence) in enumerate(zip(segments, sequence_numbers(segments))):
        if not 0 <= segment.template < len(templates):
            raise ValueError(f"segment {index} names template {segment.template}")
        if segment.delivered:
            words += run_segment(segment, templates[segment.template], tile_taps, sequence).words
    return words
