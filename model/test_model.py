"""Known-answer checks of the reference model and the decoder; exits non-zero on any failure."""

import random
import sys

import gen_cases
import hdrc_decoder
import hdrc_model as model

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(f'{name}: got {got!r}, expected {wanted!r}')


def expect_failure(name, action):
    try:
        action()
    except (AssertionError, hdrc_decoder.StreamError) as error:
        print(f'rejected as expected ({name}): {error}')
        return
    failures.append(f'{name}: bad input was accepted')


def test_log_encode():
    for value, wanted in ((0, 0), (255, 255), (256, 256), (511, 511), (512, 512), (1000, 756),
                          (65535, 2303), ((1 << 20) - 1, 3327)):
        expect(f'log_encode({value})', model.log_encode(value), wanted)


def test_black_and_gain():
    expect('iir negative difference', model.iir_update(1000, 60, 4), 997)
    expect('iir positive difference', model.iir_update(1000, 70, 4), 1007)
    expect('iir shift 0', model.iir_update(1000, 60, 0), 960)

    core = model.new_core()
    model.black_level(core, [70, 70, 70, 70], [10, 10, 10, 10], True, 1, 4)
    expect('offsets loaded directly', core['offsets'][0][:4], [1120] * 4)
    expect('loaded after ob line', core['loaded'], 1)
    high, low = model.black_level(core, [60] * 8, [12] * 8, False, 2, 4)
    expect('subtract below loaded only', high, [0] * 4 + [960] * 4)
    expect('low gain offsets', low, [32] * 4 + [192] * 4)
    high, _ = model.black_level(core, [60] * 8, [12] * 8, True, 2, 4)
    expect('ob line uses offset before update', high[:4], [0] * 4)
    expect('iir in second ob line', core['offsets'][0][:5], [1110] * 4 + [960])
    expect('loaded grows', core['loaded'], 2)

    expect('unity gain', model.apply_gain(1000, model.coefficient(None, False)), 1000)
    expect('gain 1.5 rounds down', model.apply_gain(1000, 6144, 14), 1500)
    expect('gain 1.5 at ten bits', model.apply_gain(1000, 384, 10), 1500)
    expect('gain saturates', model.apply_gain(65520, 8191, 14), 65535)
    expect('upper field bits ignored', model.coefficient(0xD000, True, 14), 0x1000)
    expect('upper field bits ignored at ten bits', model.coefficient(0xFD00, True, 10), 0x100)


def test_fusion():
    expect('fuse below blend start', model.fuse(0x3000, 0x600, 0x4000, 0xC000, 6), 12288)
    expect('log of 12288', model.log_encode(12288), 1664)
    expect('fuse blend', model.fuse(0xD000, 0x1C00, 0x4000, 0xC000, 6), 54272)
    expect('log of 54272', model.log_encode(54272), 2216)
    expect('fuse full weight', model.fuse(0xE000, 0x1000, 0x4000, 0xC000, 5), 0x8000)

    cfg = model.shadow_config(model.CONFIG_RESET)
    cfg['ratio_count'] = 1
    expect('ratio quotient', model.ratio_estimate(1, 13, 2, cfg), 13312)
    expect('ratio with Lo = 0', model.ratio_estimate(1, 13, 0, cfg), None)
    expect('ratio above maximum', model.ratio_estimate(1, 17, 1, cfg), None)
    expect('ratio at minimum', model.ratio_estimate(1, 5, 5, cfg), 0x800)
    cfg['ratio_count'] = 2
    expect('ratio with too few pixels', model.ratio_estimate(1, 13, 2, cfg), None)


def test_prediction():
    expect('med above both', model.median_edge(10, 20, 25), 10)
    expect('med below both', model.median_edge(10, 20, 5), 20)
    expect('med between', model.median_edge(20, 10, 12), 18)
    expect('first group restart', model.predict(0, 0, 77, 0, False), 2048)
    expect('first group usable', model.predict(0, 0, 77, 0, True), 77)
    expect('beyond len2', model.predict(3, 50, 77, 60, False), 50)

    expect('quantize negative residual', model.quantize(100, 110, 2), (-2, 102))
    expect('quantize rounds toward minus infinity', model.quantize(100, 111, 2), (-3, 99))
    expect('quantize clips at zero', model.quantize(0, 5, 3), (-1, 0))
    expect('quantize step 7', model.quantize(4, 2048, 7), (-16, 0))
    expect('quantize step 0', model.quantize(3327, 0, 0), (3327, 3327))
    expect('map -2', model.map_residual(-2), 3)
    expect('map -3', model.map_residual(-3), 5)
    expect('map 3327', model.map_residual(3327), 6654)
    expect('unmap 5', model.unmap_residual(5), -3)


def test_codes():
    escape = (1 << 19) - 1
    for mapped, k, wanted in ((0, 0, (0b0, 1)), (5, 1, (0b1011, 4)), (6, 2, (0b1001, 4)),
                              (18, 0, ((1 << 18) - 1, 19)), (19, 0, (escape | (19 << 19), 32)),
                              (4863, 8, ((1 << 18) - 1 | (255 << 19), 27)),
                              (4864, 8, (escape | (4864 << 19), 32)), (8191, 13, ((1 << 14) - 2, 14))):
        expect(f'rice_code({mapped}, {k})', model.rice_code(mapped, k), wanted)
    expect('rice parameter', model.rice_parameter(13, 0), 7)

    mismatches = 0
    for k in range(14):
        for mapped in range(8192):
            code, length = model.rice_code(mapped, k)
            buffer = code.to_bytes(8, 'little')
            if hdrc_decoder.read_code(buffer, 0, k) != (mapped, length) or length > 32:
                mismatches += 1
    expect('code round trip mismatches', mismatches, 0)
    expect_failure('escape for a short code',
                   lambda: hdrc_decoder.read_code((escape | (5 << 19)).to_bytes(8, 'little'), 0, 0))


def test_packing():
    codes = [((1 << 30) - 1, 30)] * 5 + [(0, 1)]
    whole = 0
    for position in range(5):
        whole |= ((1 << 30) - 1) << (30 * position)
    expect('pack across a word', model.pack_codes(codes), [whole & model.WORD_MASK, whole >> 128])
    expect('pack exact word', len(model.pack_codes([(1, 32)] * 4)), 1)
    expect('header word', model.header_word(5, 3, 1, 2), 0x1002B005)
    expect('trailer word', model.trailer_word(4096, 0, 1, 9, 1234), 0x000004D2_20095000)
    expect('marker word', model.marker_word(5, 2), 0x2_3005C000)


def test_rate():
    cfg = model.shadow_config(model.CONFIG_RESET)
    cfg['threshold'] = 1000
    cfg['line_budget'] = 3000
    expect('step up', model.following_step(1, 3, 5000, [], cfg), 4)
    expect('step down', model.following_step(1, 3, -5000, [], cfg), 2)
    expect('step within threshold', model.following_step(1, 3, 1000, [], cfg), 3)
    expect('step floor', model.following_step(1, 0, -5000, [], cfg), 0)
    bands = [(2, 100), (5, 20000)]
    expect('band rule', model.following_step(4, 1, 0, bands, cfg), 6)
    expect('band rule with bucket', model.following_step(4, 1, -1001, bands, cfg), 5)
    expect('band not written', model.following_step(8, 1, 0, bands, cfg), 1)
    expect('mid band', model.following_step(5, 1, 0, bands, cfg), 1)
    expect('first step default', model.first_step([], cfg), 0)
    expect('first step from band 0', model.first_step(bands, cfg), 2)


def random_frames(seed, count, lines, groups):
    rng = random.Random(seed)
    frames = []
    for _ in range(count):
        frame = []
        for index in range(lines):
            high = [rng.randint(0, 4095) for _ in range(4 * groups)]
            low = [value // 8 for value in high]
            frame.append({'ob': index == 0, 'high': high, 'low': low})
        frames.append(frame)
    return frames


def test_lost_lines():
    frames = random_frames(7, 2, 6, 64)
    writes = [(model.ADDR_CTRL, 1)]
    lost = {(0, 2): 1, (0, 4): None, (0, 5): None, (1, 1): None, (1, 3): 0}
    result = model.run(writes, frames, lost)
    restarts = [int(record['restart']) for record in result['records']]
    expect('restart after lost lines', restarts, [1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1])
    markers = [data for eof, eol, data in result['words'] if eol and (data >> 28) & 15 == model.TYPE_MARKER]
    expect('marker', markers, [model.marker_word(5, 2)])
    expect('lost line count', result['registers'][model.ADDR_LOST_LINES], 5)
    expect('overflow status', result['registers'][model.ADDR_STATUS] & 1, 1)
    decoded = gen_cases.check_case(result)
    expect('decoded lines', [sorted(frame['lines']) for frame in decoded], [[0, 1, 2, 3], [0, 2, 3, 4, 5]])
    partial = decoded[0]['lines'][2]['recon']
    expect('truncated line decodes its first word', 0 < sum(value is not None for value in partial) < 256, True)


def test_frame_config():
    frames = random_frames(8, 3, 3, 16)
    writes = [(model.ADDR_CTRL, 1), (model.ADDR_RATE, 5 << 24)]
    result = model.run(writes, frames, frame_writes={1: [(model.ADDR_CTRL, 0)], 2: [(model.ADDR_CTRL, 1)]})
    expect('ignored frame', [record['frame'] for record in result['records']], [0, 0, 0, 1, 1, 1])
    expect('default step', result['records'][0]['step'], 5)
    expect('frame register', result['registers'][model.ADDR_FRAME] & 0xFFF, 2)
    headers = [data for _, _, data in result['words'] if data >> 28 == model.TYPE_HEADER]
    expect('frame count in headers', [(data >> 16) & 0xFFF for data in headers], [0, 0, 0, 1, 1, 1])
    gen_cases.check_case(result)


def test_broken_streams():
    writes, frames = gen_cases.case_short()
    result = model.run(writes, frames)
    gen_cases.check_case(result)
    words = result['words']

    missing = [entry for position, entry in enumerate(words) if position != 1]
    expect_failure('data word removed', lambda: gen_cases.check_case(result, missing))

    cleared = list(words)
    headers = [position for position, (_, _, data) in enumerate(words)
               if (data >> 28) & 15 == model.TYPE_HEADER and data >> 32 == 0]
    eof, eol, data = cleared[headers[1]]
    cleared[headers[1]] = (eof, eol, data & ~(1 << 15))
    expect_failure('restart cleared on line 1', lambda: gen_cases.check_case(result, cleared))

    flipped = list(words)
    eof, eol, data = flipped[headers[2] + 1]
    flipped[headers[2] + 1] = (eof, eol, data ^ (1 << 40))
    expect_failure('code bit flipped', lambda: gen_cases.check_case(result, flipped))

    record = result['records'][3]
    record['y'][0] += (1 << record['step']) + 1
    expect_failure('reconstruction outside the bound of y', lambda: gen_cases.check_case(result))


def main():
    for test in (test_log_encode, test_black_and_gain, test_fusion, test_prediction, test_codes,
                 test_packing, test_rate, test_lost_lines, test_frame_config, test_broken_streams):
        before = len(failures)
        test()
        print(f'{"ok  " if len(failures) == before else "FAIL"} {test.__name__}')
    for failure in failures:
        print(f'FAIL {failure}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
