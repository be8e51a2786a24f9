"""Bit-exact reference model of the Larch-HDRC datapath and coded stream."""

COEF_WIDTH = 10
WORD_MASK = (1 << 128) - 1

TYPE_HEADER = 1
TYPE_TRAILER = 2
TYPE_MARKER = 3

ESCAPE_PREFIX = 19

ADDR_CTRL = 0x0004
ADDR_IRQ_ENABLE = 0x0008
ADDR_BLACK = 0x000C
ADDR_BLEND = 0x0010
ADDR_OVERLAP = 0x0014
ADDR_RATIO_COUNT = 0x0018
ADDR_RATIO_RANGE = 0x001C
ADDR_RATIO_INIT = 0x0020
ADDR_BUDGET = 0x0024
ADDR_RATE = 0x0028
ADDR_STATUS = 0x0100
ADDR_LOST_LINES = 0x0104
ADDR_RATIO = 0x0108
ADDR_FRAME = 0x010C
ADDR_GAIN_HG = 0x8000
ADDR_GAIN_LG = 0xA000

CONFIG_RESET = {
    ADDR_CTRL: 0,
    ADDR_IRQ_ENABLE: 0,
    ADDR_BLACK: 4,
    ADDR_BLEND: 0x0006C000,
    ADDR_OVERLAP: 0xE0002000,
    ADDR_RATIO_COUNT: 0x400,
    ADDR_RATIO_RANGE: 0x80000800,
    ADDR_RATIO_INIT: 0x4000,
    ADDR_BUDGET: 0x6000,
    ADDR_RATE: 0x20000,
}

CONFIG_MASK = {
    ADDR_CTRL: 0x7,
    ADDR_IRQ_ENABLE: 0x3,
    ADDR_BLACK: 0x7,
    ADDR_BLEND: 0xFFFFF,
    ADDR_OVERLAP: 0xFFFFFFFF,
    ADDR_RATIO_COUNT: 0xFFFFFF,
    ADDR_RATIO_RANGE: 0xFFFFFFFF,
    ADDR_RATIO_INIT: 0xFFFF,
    ADDR_BUDGET: 0x3FFFF,
    ADDR_RATE: 0x7FFFFFF,
}

MAX_GROUPS = 1024
BAND_LINES = 4
STATS_LINES = 4096
BUCKET_MAX = (1 << 24) - 1
BUCKET_MIN = -(1 << 24)
BAND_BITS_MAX = (1 << 24) - 1
COUNT_MAX = (1 << 24) - 1
SUM_MAX = (1 << 40) - 1


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def new_core():
    return {
        'registers': dict(CONFIG_RESET),
        'gain_table': [[None] * 4096, [None] * 4096],
        'offsets': [[None] * 4096, [None] * 4096],
        'loaded': 0,
        'accepted_ratio': None,
        'ratio_init': 0,
        'frames': 0,
        'previous_bands': [],
        'last_step': 0,
        'overflow': 0,
        'ratio_rejected': 0,
        'lost_lines': 0,
    }


def axi_write(core, address, data):
    if address in CONFIG_MASK:
        core['registers'][address] = data & CONFIG_MASK[address]
        return
    for base, table in ((ADDR_GAIN_HG, 0), (ADDR_GAIN_LG, 1)):
        if base <= address < base + 0x2000:
            pair = (address - base) >> 2
            core['gain_table'][table][2 * pair] = data & 0xFFFF
            core['gain_table'][table][2 * pair + 1] = (data >> 16) & 0xFFFF
            return
    raise ValueError(f'no writable register at 0x{address:04x}')


def read_registers(core):
    ratio = core['accepted_ratio']
    if ratio is None:
        ratio = core['ratio_init']
    status = core['overflow'] | (core['ratio_rejected'] << 1)
    status |= (core['accepted_ratio'] is not None) << 2
    return {
        ADDR_STATUS: status,
        ADDR_LOST_LINES: min(core['lost_lines'], 0xFFFF),
        ADDR_RATIO: ratio,
        ADDR_FRAME: (core['frames'] & 0xFFF) | (core['last_step'] << 12),
    }


def shadow_config(registers):
    ctrl = registers[ADDR_CTRL]
    blend = registers[ADDR_BLEND]
    overlap = registers[ADDR_OVERLAP]
    ratio_range = registers[ADDR_RATIO_RANGE]
    rate = registers[ADDR_RATE]
    return {
        'enable': ctrl & 1,
        'gain_enable': (ctrl >> 1) & 1,
        'iir_shift': registers[ADDR_BLACK] & 7,
        'blend_start': blend & 0xFFFF,
        'blend_shift': (blend >> 16) & 0xF,
        'overlap_low': overlap & 0xFFFF,
        'overlap_high': overlap >> 16,
        'ratio_count': registers[ADDR_RATIO_COUNT],
        'ratio_min': ratio_range & 0xFFFF,
        'ratio_max': ratio_range >> 16,
        'ratio_init': registers[ADDR_RATIO_INIT],
        'line_budget': registers[ADDR_BUDGET],
        'threshold': rate & 0xFFFFFF,
        'default_step': (rate >> 24) & 7,
    }


# black level

def black_level(core, high, low, ob, groups, iir_shift):
    loaded = core['loaded']
    corrected = []
    for gain, samples in enumerate((high, low)):
        offsets = core['offsets'][gain]
        values = []
        for column, sample in enumerate(samples):
            scaled = sample << 4
            if column >> 2 < loaded:
                offset = offsets[column]
                values.append(clamp(scaled - offset, 0, 65535))
                if ob:
                    offsets[column] = iir_update(offset, sample, iir_shift)
            else:
                values.append(scaled)
                if ob:
                    offsets[column] = scaled
        corrected.append(values)
    if ob:
        core['loaded'] = max(loaded, groups)
    return corrected


def iir_update(offset, sample, iir_shift):
    scaled = sample << 4
    return offset + ((scaled - offset) >> iir_shift)


# column gain

def coefficient(field, gain_enable, coef_width=COEF_WIDTH):
    if not gain_enable:
        return 1 << (coef_width - 2)
    if field is None:
        raise ValueError('column gain used before it was loaded')
    return field & ((1 << coef_width) - 1)


def apply_gain(value, coef, coef_width=COEF_WIDTH):
    return min(65535, (value * coef + (1 << (coef_width - 3))) >> (coef_width - 2))


# fusion

def fuse(vh, vl, ratio, blend_start, blend_shift):
    scaled = min((1 << 20) - 1, (vl * ratio + 1024) >> 11)
    weight = clamp((vh - blend_start) >> blend_shift, 0, 256)
    return (vh * (256 - weight) + scaled * weight + 128) >> 8


def log_encode(value):
    if value < 256:
        return value
    exponent = value.bit_length() - 1
    return ((exponent - 7) << 8) + ((value >> (exponent - 8)) & 255)


# gain ratio

def ratio_estimate(count, high_sum, low_sum, cfg):
    if low_sum == 0:
        return None
    quotient = min(65535, (high_sum << 11) // low_sum)
    if count >= cfg['ratio_count'] and cfg['ratio_min'] <= quotient <= cfg['ratio_max']:
        return quotient
    return None


# prediction, quantization and codes

def median_edge(left, up, up_left):
    if up_left >= max(left, up):
        return min(left, up)
    if up_left <= min(left, up):
        return max(left, up)
    return left + up - up_left


def predict(group, left, up, up_left, usable):
    if group == 0:
        return up if usable else 2048
    if not usable:
        return left
    return median_edge(left, up, up_left)


def quantize(y, prediction, step):
    half = (1 << step) >> 1
    residual = (y + half - prediction) >> step
    recon = clamp(prediction + (residual << step), 0, 4095)
    return residual, recon


def map_residual(residual):
    return 2 * residual if residual >= 0 else -2 * residual - 1


def unmap_residual(mapped):
    return mapped >> 1 if mapped & 1 == 0 else -((mapped + 1) >> 1)


def rice_parameter(class_left, class_up):
    return (class_left + class_up + 1) >> 1


def rice_code(mapped, k):
    prefix = mapped >> k
    if prefix >= ESCAPE_PREFIX:
        return ((1 << ESCAPE_PREFIX) - 1) | (mapped << ESCAPE_PREFIX), 32
    code = ((1 << prefix) - 1) | ((mapped & ((1 << k) - 1)) << (prefix + 1))
    return code, prefix + 1 + k


def code_line(ys, groups, step, above):
    """Code one line; above is (recon, classes, groups) of line n - 2, or None in a restart line."""
    up_recon, up_classes, up_groups = above if above else (None, None, 0)
    recon = [0] * (4 * groups)
    classes = [0] * (4 * groups)
    codes = []
    for group in range(groups):
        usable = group < up_groups
        for lane in range(4):
            column = 4 * group + lane
            if group == 0:
                left = up_left = 0
                class_left = 2
            else:
                left = recon[column - 4]
                class_left = classes[column - 4]
                up_left = up_recon[column - 4] if usable else 0
            up = up_recon[column] if usable else 0
            prediction = predict(group, left, up, up_left, usable)
            residual, recon[column] = quantize(ys[column], prediction, step)
            mapped = map_residual(residual)
            classes[column] = mapped.bit_length()
            class_up = up_classes[column] if usable else class_left
            codes.append(rice_code(mapped, rice_parameter(class_left, class_up)))
    return recon, classes, codes


# rate control

def threshold_sign(value, threshold):
    if value > threshold:
        return 1
    if value < -threshold:
        return -1
    return 0


def first_step(previous_bands, cfg):
    if previous_bands:
        return previous_bands[0][0]
    return cfg['default_step']


def following_step(line, step, bucket, previous_bands, cfg):
    """Step of line `line` (> 0) from the step of the line before and the bucket after it."""
    threshold = cfg['threshold']
    band = line // BAND_LINES
    if line % BAND_LINES == 0 and line < STATS_LINES and band < len(previous_bands):
        band_step, band_bits = previous_bands[band]
        change = threshold_sign(band_bits - BAND_LINES * cfg['line_budget'], threshold)
        return clamp(band_step + change + threshold_sign(bucket, threshold), 0, 7)
    return clamp(step + threshold_sign(bucket, threshold), 0, 7)


# packing

def pack_codes(codes):
    words = []
    buffer = 0
    fill = 0
    for code, length in codes:
        buffer |= code << fill
        fill += length
        if fill >= 128:
            words.append(buffer & WORD_MASK)
            buffer >>= 128
            fill -= 128
    if fill:
        words.append(buffer)
    return words


def header_word(line, step, restart, frame):
    return (line & 0xFFF) | (step << 12) | (restart << 15) | ((frame & 0xFFF) << 16) | (TYPE_HEADER << 28)


def trailer_word(pixels, truncated, end_of_frame, line, bits):
    word = pixels | (truncated << 13) | (end_of_frame << 14) | ((line & 0xFFF) << 16)
    return word | (TYPE_TRAILER << 28) | (bits << 32)


def marker_word(line, dropped):
    return (1 << 14) | (1 << 15) | ((line & 0xFFF) << 16) | (TYPE_MARKER << 28) | (min(dropped, 0xFFFF) << 32)


# frame

def run_frame(core, lines, lost=None, coef_width=COEF_WIDTH):
    """Process one frame of input lines.

    Each line is a dict with 'ob' and the per-column samples 'high' and 'low' (4 per group).
    lost maps a line index to the number of data words kept (a truncated line) or to None
    (a line dropped whole). Returns the output words as (eof, eol, data) and a record per line.
    """
    lost = lost or {}
    cfg = shadow_config(core['registers'])
    if not cfg['enable']:
        return [], []
    core['ratio_init'] = cfg['ratio_init']

    frame = core['frames']
    core['frames'] += 1
    ratio = core['accepted_ratio'] if core['accepted_ratio'] is not None else cfg['ratio_init']
    count = high_sum = low_sum = 0
    bucket = 0
    band_bits = 0
    bands = []
    store = {}
    words = []
    records = []
    dropped_run = 0
    step = first_step(core['previous_bands'], cfg)

    for index, line in enumerate(lines):
        groups = min(len(line['high']) // 4, MAX_GROUPS)
        high = line['high'][:4 * groups]
        low = line['low'][:4 * groups]
        ob = bool(line['ob'])
        last = index == len(lines) - 1
        if index > 0:
            step = following_step(index, step, bucket, core['previous_bands'], cfg)
        restart = index < 2 or index - 1 in lost or index - 2 in lost

        # black level and column gain
        corrected_high, corrected_low = black_level(core, high, low, ob, groups, cfg['iir_shift'])
        table_high, table_low = core['gain_table']
        gained_high = [apply_gain(value, coefficient(table_high[column], cfg['gain_enable'], coef_width),
                                  coef_width) for column, value in enumerate(corrected_high)]
        gained_low = [apply_gain(value, coefficient(table_low[column], cfg['gain_enable'], coef_width),
                                 coef_width) for column, value in enumerate(corrected_low)]

        # overlap sums
        if not ob:
            for vh, vl in zip(gained_high, gained_low):
                if cfg['overlap_low'] <= vh <= cfg['overlap_high']:
                    count = min(COUNT_MAX, count + 1)
                    high_sum = min(SUM_MAX, high_sum + vh)
                    low_sum = min(SUM_MAX, low_sum + vl)

        # fusion and log encode
        ys = [log_encode(fuse(vh, vl, ratio, cfg['blend_start'], cfg['blend_shift']))
              for vh, vl in zip(gained_high, gained_low)]

        # prediction and coding
        above = None if restart else store.get(index - 2)
        recon, classes, codes = code_line(ys, groups, step, above)
        store[index] = (recon, classes, groups)
        store.pop(index - 3, None)
        bits = sum(length for _, length in codes)
        data = pack_codes(codes)

        # output words
        if index in lost and lost[index] is None:
            dropped_run += 1
            core['lost_lines'] += 1
            core['overflow'] = 1
            if last:
                words.append((1, 1, marker_word(index, dropped_run)))
                dropped_run = 0
        else:
            truncated = 0
            if index in lost:
                if not 0 <= lost[index] < len(data):
                    raise ValueError(f'line {index} keeps {lost[index]} of {len(data)} data words')
                data = data[:lost[index]]
                truncated = 1
                core['lost_lines'] += 1
                core['overflow'] = 1
            words.append((0, 0, header_word(index, step, restart, frame)))
            words.extend((0, 0, word) for word in data)
            words.append((int(last), 1, trailer_word(4 * groups, truncated, int(last), index, bits)))
            dropped_run = 0

        # rate control
        bucket = clamp(bucket + bits - cfg['line_budget'], BUCKET_MIN, BUCKET_MAX)
        band_bits = min(BAND_BITS_MAX, band_bits + bits)
        if index < STATS_LINES and (index % BAND_LINES == BAND_LINES - 1 or last):
            bands.append((step, band_bits))
            band_bits = 0
        core['last_step'] = step

        records.append({
            'frame': frame, 'line': index, 'ob': ob, 'groups': groups, 'step': step,
            'restart': restart, 'bits': bits, 'ratio': ratio, 'y': ys, 'recon': recon,
            'classes': classes, 'codes': codes, 'lost': index in lost,
        })

    # end of frame
    core['previous_bands'] = bands
    estimate = ratio_estimate(count, high_sum, low_sum, cfg)
    if estimate is None:
        core['ratio_rejected'] = 1
    else:
        core['accepted_ratio'] = estimate
    for record in records:
        record['overlap'] = (count, high_sum, low_sum, estimate)
    return words, records


def run(writes, frames, lost=None, coef_width=COEF_WIDTH, frame_writes=None):
    """Run a core from reset: the AXI writes, then the frames (each a list of lines).

    lost maps (frame number in the input, line index) to the kept data words or None.
    frame_writes maps a frame number to AXI writes done before that frame starts.
    """
    core = new_core()
    for address, data in writes:
        axi_write(core, address, data)
    lost = lost or {}
    frame_writes = frame_writes or {}
    words = []
    records = []
    for number, lines in enumerate(frames):
        for address, data in frame_writes.get(number, ()):
            axi_write(core, address, data)
        frame_lost = {line: kept for (frame, line), kept in lost.items() if frame == number}
        frame_words, frame_records = run_frame(core, lines, frame_lost, coef_width)
        words.extend(frame_words)
        records.extend(frame_records)
    return {'words': words, 'records': records, 'registers': read_registers(core), 'core': core}
