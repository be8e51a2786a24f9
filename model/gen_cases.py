"""Generates the test cases in tests/cases/NAME/*.hex from the reference model.

Every file under tests/cases is written by this script from fixed seeds. Each case is also
decoded from its own output words, and the script fails when the decoded pixels differ from
the model's reconstructions or leave the quantization bound.
"""

import math
import os
import random
import sys

import hdrc_decoder
import hdrc_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
STATUS_READS = (model.ADDR_STATUS, model.ADDR_LOST_LINES, model.ADDR_RATIO, model.ADDR_FRAME)


# sensor scenes

def column_black(rng, columns, level=64, spread=6):
    return [level + rng.randint(-spread, spread) for _ in range(columns)]


def sensor_line(rng, signal, black_high, black_low, ratio, noise=2.0, ob=False):
    high = []
    low = []
    for column, value in enumerate(signal):
        if ob:
            value = 0.0
        high.append(model.clamp(round(black_high[column] + value + rng.gauss(0, noise)), 0, 4095))
        low.append(model.clamp(round(black_low[column] + value / ratio + rng.gauss(0, noise)), 0, 4095))
    return {'ob': ob, 'high': high, 'low': low}


def scene_signal(rng, columns, line, peak, texture):
    phase = rng.uniform(0, 2 * math.pi)
    signal = []
    for column in range(columns):
        ramp = peak * (0.5 + 0.45 * math.sin(2 * math.pi * column / 700 + line / 9 + phase))
        signal.append(max(0.0, ramp + rng.gauss(0, texture)))
    return signal


def natural_frame(rng, widths, ob_lines, black_high, black_low, ratio, peak=3400, texture=40):
    lines = []
    for index, groups in enumerate(widths):
        columns = 4 * groups
        signal = scene_signal(rng, columns, index, peak, texture)
        lines.append(sensor_line(rng, signal, black_high, black_low, ratio, ob=index < ob_lines))
    return lines


def gain_writes(rng, columns, spread, unused_bits_every=0):
    writes = []
    for base in (model.ADDR_GAIN_HG, model.ADDR_GAIN_LG):
        fields = []
        for column in range(columns):
            unity = 1 << (model.COEF_WIDTH - 2)
            value = unity + rng.randint(-spread, spread) * unity // 4096
            if unused_bits_every and column % unused_bits_every == 0:
                value |= 0xC000
            fields.append(value)
        for pair in range(columns // 2):
            writes.append((base + 4 * pair, fields[2 * pair] | (fields[2 * pair + 1] << 16)))
    return writes


# cases

def case_short():
    rng = random.Random(6)
    black_high = column_black(rng, 32)
    black_low = column_black(rng, 32)
    frames = [natural_frame(rng, [8] * 4, 1, black_high, black_low, 7.0, texture=120) for _ in range(2)]
    writes = [(model.ADDR_RATIO_COUNT, 16), (model.ADDR_BUDGET, 200), (model.ADDR_RATE, 64),
              (model.ADDR_CTRL, 1)]
    return writes, frames


def case_workload():
    rng = random.Random(1)
    columns = 4096
    black_high = column_black(rng, columns)
    black_low = column_black(rng, columns)
    lines = []
    for index in range(16):
        if index < 4:
            lines.append(sensor_line(rng, [0.0] * columns, black_high, black_low, 8.0, ob=True))
            continue
        high = []
        low = []
        for column in range(columns):
            sample = min(4095, rng.randint(0, 4300))
            high.append(sample)
            low.append(model.clamp(round(black_low[column] + (sample - black_high[column]) / 8
                                         + rng.gauss(0, 3)), 0, 4095))
        lines.append({'ob': False, 'high': high, 'low': low})
    writes = [(model.ADDR_BUDGET, 0x9000), (model.ADDR_RATE, 0x4000), (model.ADDR_CTRL, 1)]
    return writes, [lines]


def case_frames():
    rng = random.Random(2)
    columns = 4 * 256
    black_high = column_black(rng, columns)
    black_low = column_black(rng, columns)
    widths = [192, 192, 256, 192, 192, 208, 192, 256, 192, 192]
    frames = [natural_frame(rng, widths, 2, black_high, black_low, 6.5, texture=30) for _ in range(3)]
    writes = gain_writes(rng, columns, 160, unused_bits_every=7)
    writes += [(model.ADDR_BLEND, (5 << 16) | 0xC000), (model.ADDR_BUDGET, 3500),
               (model.ADDR_RATE, 800), (model.ADDR_CTRL, 3)]
    return writes, frames


def case_fullscale():
    rng = random.Random(3)
    groups = 256
    columns = 4 * groups
    # a low-gain black level above most samples, so the corrected low gain clamps at 0 where it is blended
    lines = [{'ob': True, 'high': [64] * columns, 'low': [3000] * columns} for _ in range(2)]
    for index in range(6):
        high = []
        low = []
        for column in range(columns):
            group = column >> 2
            if index in (0, 1, 3):
                sample = 2000
            elif index == 2:
                sample = 4095 if group % 2 else 0
            elif index == 4:
                sample = 0 if group % 2 else 4095
            else:
                sample = rng.randint(0, 4095)
            high.append(sample)
            low.append(sample)
        lines.append({'ob': False, 'high': high, 'low': low})
    lines.append({'ob': False, 'high': [4095] * columns, 'low': [rng.randint(0, 4095) for _ in range(columns)]})
    writes = [(model.ADDR_RATIO_INIT, 0x8000), (model.ADDR_BUDGET, 0x3FFFF), (model.ADDR_RATE, 0),
              (model.ADDR_CTRL, 1)]
    return writes, [lines]


def case_ratio_dark():
    rng = random.Random(4)
    columns = 4 * 160
    black_high = column_black(rng, columns)
    black_low = column_black(rng, columns)
    widths = [160] * 8
    frames = [
        natural_frame(rng, widths, 2, black_high, black_low, 5.0),
        natural_frame(rng, widths, 2, black_high, black_low, 5.0, peak=20, texture=3),
        natural_frame(rng, widths, 2, black_high, black_low, 12.0),
    ]
    writes = [(model.ADDR_CTRL, 1)]
    return writes, frames


def case_widths():
    rng = random.Random(5)
    columns = 4 * 256
    black_high = column_black(rng, columns)
    black_low = column_black(rng, columns)
    frames = [
        natural_frame(rng, [128] * 6, 2, black_high, black_low, 8.0),
        natural_frame(rng, [256] * 10, 2, black_high, black_low, 8.0),
    ]
    writes = [(model.ADDR_BLACK, 2), (model.ADDR_BUDGET, 3000), (model.ADDR_RATE, 300),
              (model.ADDR_CTRL, 1)]
    return writes, frames


def frame_boundary_plan():
    """Frame ends of case frame_boundary: (fall, rise, groups of the last line), one a frame.

    pix_fv is low from the cycle T+fall after the frame's last valid cycle T and high again from
    T+rise, 0 for the last frame. Every fall and rise up to T+5, each with last lines of 1 to 6
    groups and two long ones; then a rise up to ten cycles after a short last line's first
    valid cycle, and one cycle later.
    """
    plan = []
    for fall in range(1, 5):
        for rise in range(fall + 1, 6):
            plan += [(fall, rise, groups) for groups in (1, 2, 3, 4, 5, 6, 12, 40)]
    for groups in range(1, 6):
        plan += [(groups % 4 + 1, 11 - groups, groups), (4 - groups % 3, 12 - groups, groups)]
    plan.append((4, 0, 2))
    return plan


def case_frame_boundary():
    """Generates tests/cases/frame_boundary: frames of six lines whose last lines are short or long.

    The bench sets pix_fv around each frame end from frame_ends.hex. The budget alternates between
    0 and its maximum from frame to frame, so the step climbs a line at a time in one frame and
    falls in the next without saturating, and each frame's last line differs in step and restart
    from the next frame's line 0.
    """
    rng = random.Random(7)
    columns = 4 * 40
    black_high = column_black(rng, columns)
    black_low = column_black(rng, columns)
    plan = frame_boundary_plan()
    frames = []
    for _, _, last in plan:
        lines = []
        for index, groups in enumerate([8, 8, 8, 8, 8, last]):
            signal = [rng.uniform(0, 3900) for _ in range(4 * groups)]
            lines.append(sensor_line(rng, signal, black_high, black_low, 4.0, ob=index == 0))
        frames.append(lines)
    writes = [(model.ADDR_RATIO_COUNT, 16), (model.ADDR_BUDGET, 0), (model.ADDR_RATE, 1 << 24),
              (model.ADDR_CTRL, 1)]
    frame_writes = {number: [(model.ADDR_BUDGET, 0x3FFFF if number % 2 else 0)]
                    for number in range(1, len(frames))}
    return writes, frames, {'frame_writes': frame_writes,
                            'frame_ends': [(fall, rise) for fall, rise, _ in plan]}


CASES = {
    'short': case_short,
    'workload': case_workload,
    'frames': case_frames,
    'fullscale': case_fullscale,
    'ratio_dark': case_ratio_dark,
    'widths': case_widths,
    'frame_boundary': case_frame_boundary,
}


# checks

def check_case(result, words=None):
    """Decode the words and compare with the model; raises on any difference."""
    decoded = hdrc_decoder.decode(result['words'] if words is None else words)
    by_line = {}
    for frame in decoded:
        for index, line in frame['lines'].items():
            by_line[(frame['count'], index)] = line
    for record in result['records']:
        key = (record['frame'] & 0xFFF, record['line'])
        if record['lost'] and key not in by_line:
            continue
        line = by_line.pop(key, None)
        if line is None:
            raise AssertionError(f'frame {key[0]} line {key[1]} missing from the stream')
        if line['step'] != record['step'] or line['groups'] != record['groups']:
            raise AssertionError(f'frame {key[0]} line {key[1]} header differs from the model')
        half = (1 << record['step']) >> 1
        for column, value in enumerate(line['recon']):
            if value is None:
                if not line['truncated']:
                    raise AssertionError(f'frame {key[0]} line {key[1]} column {column} not decoded')
                break
            if value != record['recon'][column]:
                raise AssertionError(f'frame {key[0]} line {key[1]} column {column}: decoded {value}, '
                                     f'model {record["recon"][column]}')
            if abs(value - record['y'][column]) > half:
                raise AssertionError(f'frame {key[0]} line {key[1]} column {column}: reconstruction {value} '
                                     f'outside the bound of y = {record["y"][column]}')
    if by_line:
        raise AssertionError(f'lines {sorted(by_line)} decoded but not in the model')
    return decoded


# files

def hex_text(values, digits):
    return ''.join(f'{value:0{digits}x}\n' for value in values)


def case_files(writes, frames, result, frame_writes=None, frame_ends=None):
    regs = [(address << 32) | data for address, data in writes]
    lines = []
    pixels = []
    for frame in frames:
        for index, line in enumerate(frame):
            groups = len(line['high']) // 4
            flags = (index == 0) << 31 | bool(line['ob']) << 30 | (index == len(frame) - 1) << 29
            lines.append(flags | groups)
            for group in range(groups):
                value = 0
                for lane in range(4):
                    column = 4 * group + lane
                    value |= (line['high'][column] | (line['low'][column] << 12)) << (24 * lane)
                pixels.append(value)
    ys = []
    for record in result['records']:
        for group in range(record['groups']):
            value = 0
            for lane in range(4):
                value |= record['y'][4 * group + lane] << (12 * lane)
            ys.append(value)
    words = [(eof << 129) | (eol << 128) | data for eof, eol, data in result['words']]
    status = [(address << 32) | result['registers'][address] for address in STATUS_READS]
    files = {
        'sizes.hex': hex_text([len(regs), len(lines), len(pixels), len(words), len(status)], 8),
        'regs.hex': hex_text(regs, 12),
        'lines.hex': hex_text(lines, 8),
        'pixels.hex': hex_text(pixels, 24),
        'words.hex': hex_text(words, 33),
        'y.hex': hex_text(ys, 12),
        'status.hex': hex_text(status, 12),
    }
    # writes made during the frame before the one that they are for: frame, address, data
    if frame_writes:
        entries = [(number << 48) | (address << 32) | data
                   for number in sorted(frame_writes) for address, data in frame_writes[number]]
        files['frame_regs.hex'] = hex_text(entries, 16)
    # bench timing of each frame end: cycle of the fall, cycle of the rise (0: no next frame)
    if frame_ends:
        files['frame_ends.hex'] = hex_text([(fall << 8) | rise for fall, rise in frame_ends], 4)
    return files


def write_case(name, files):
    directory = os.path.join(CASES_DIR, name)
    os.makedirs(directory, exist_ok=True)
    for file_name, text in files.items():
        with open(os.path.join(directory, file_name), 'w') as stream:
            stream.write(text)


def compare_case(name, files):
    for file_name, text in files.items():
        path = os.path.join(CASES_DIR, name, file_name)
        if not os.path.exists(path):
            raise AssertionError(f'{path} is missing')
        with open(path) as stream:
            if stream.read() != text:
                raise AssertionError(f'{path} differs from the generator output')


def summary(name, result, size):
    records = result['records']
    steps = ''.join(str(record['step']) for record in records)
    codes = [length for record in records for _, length in record['codes']]
    escapes = sum(length == 32 for length in codes)
    registers = result['registers']
    ratios = sorted({record['ratio'] for record in records})
    return (f'{name:14s} {size / 1024:7.1f} KiB  {len(result["words"]):5d} words  steps {steps}  '
            f'escapes {escapes}  ratios {",".join(f"{r:04x}" for r in ratios)}  '
            f'STATUS {registers[model.ADDR_STATUS]:x} RATIO {registers[model.ADDR_RATIO]:04x} '
            f'FRAME {registers[model.ADDR_FRAME]:04x}')


def main(arguments):
    check_only = '--check' in arguments
    names = [argument for argument in arguments if argument != '--check']
    for name in names or CASES:
        writes, frames, *more = CASES[name]()
        extra = more[0] if more else {}
        result = model.run(writes, frames, frame_writes=extra.get('frame_writes'))
        check_case(result)
        files = case_files(writes, frames, result, extra.get('frame_writes'), extra.get('frame_ends'))
        if check_only:
            compare_case(name, files)
        else:
            write_case(name, files)
        print(summary(name, result, sum(len(text) for text in files.values())))


if __name__ == '__main__':
    try:
        main(sys.argv[1:])
    except (AssertionError, hdrc_decoder.StreamError) as error:
        print(f'FAIL {error}')
        sys.exit(1)
