"""Decoder of the Larch-HDRC coded stream, working from the output words alone."""

import sys

from hdrc_model import (ESCAPE_PREFIX, TYPE_HEADER, TYPE_MARKER, TYPE_TRAILER, clamp, predict,
                        rice_parameter, unmap_residual)


class StreamError(ValueError):
    pass


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def read_code(buffer, position, k):
    window = int.from_bytes(buffer[position >> 3:(position >> 3) + 6], 'little') >> (position & 7)
    window &= 0xFFFFFFFF
    prefix = (window ^ (window + 1)).bit_length() - 1
    if prefix >= ESCAPE_PREFIX:
        mapped = (window >> ESCAPE_PREFIX) & 0x1FFF
        if mapped >> k < ESCAPE_PREFIX:
            raise StreamError(f'escape code for m = {mapped} with k = {k}')
        return mapped, 32
    mapped = (prefix << k) | ((window >> (prefix + 1)) & ((1 << k) - 1))
    return mapped, prefix + 1 + k


def decode_line(data, groups, step, above, complete):
    """Reconstruct one line from its data words; above is (recon, classes, groups) or None."""
    available = 128 * len(data)
    buffer = b''.join(word.to_bytes(16, 'little') for word in data) + bytes(8)
    up_recon, up_classes, up_groups = above if above else (None, None, 0)
    recon = [None] * (4 * groups)
    classes = [0] * (4 * groups)
    position = 0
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
            class_up = up_classes[column] if usable else class_left
            mapped, length = read_code(buffer, position, rice_parameter(class_left, class_up))
            if position + length > available:
                if complete:
                    raise StreamError('line ends inside a code')
                return recon, classes, position
            if mapped > 0x1FFF:
                raise StreamError(f'mapped residual {mapped} out of range')
            position += length
            prediction = predict(group, left, up, up_left, usable)
            recon[column] = clamp(prediction + (unmap_residual(mapped) << step), 0, 4095)
            classes[column] = mapped.bit_length()
    if complete and (available - position >= 128 or int.from_bytes(buffer, 'little') >> position):
        raise StreamError('padding is not zero or a whole data word is left over')
    return recon, classes, position


def decode(words):
    """Decode a list of (eof, eol, data) words into frames of reconstructed lines."""
    frames = []
    frame = None
    position = 0
    while position < len(words):
        eof, eol, word = words[position]
        kind = field(word, 28, 4)

        # marker
        if eol:
            if kind != TYPE_MARKER or not eof:
                raise StreamError(f'word {position}: line end without a header')
            if word & 0x3FFF or field(word, 14, 2) != 3 or word >> 64:
                raise StreamError(f'word {position}: malformed marker')
            if frame is None:
                frame = {'count': None, 'lines': {}, 'received': set(), 'lost': set(), 'markers': []}
                frames.append(frame)
            last_dropped = field(word, 16, 12)
            frame['markers'].append((last_dropped, field(word, 32, 32)))
            frame['lost'].add(last_dropped)
            frame = None
            position += 1
            continue

        # header
        if kind != TYPE_HEADER or word >> 32:
            raise StreamError(f'word {position}: expected a header')
        index = field(word, 0, 12)
        step = field(word, 12, 3)
        restart = field(word, 15, 1)
        count = field(word, 16, 12)
        if frame is None:
            frame = {'count': count, 'lines': {}, 'received': set(), 'lost': set(), 'markers': []}
            frames.append(frame)
        elif count != frame['count']:
            raise StreamError(f'word {position}: frame count {count} inside frame {frame["count"]}')
        previous = max(frame['lines'], default=-1)
        if index <= previous:
            raise StreamError(f'word {position}: line {index} after line {previous}')
        frame['lost'].update(range(previous + 1, index))

        # restart and usability
        needed = index < 2 or index - 1 in frame['lost'] or index - 2 in frame['lost']
        if restart != needed:
            raise StreamError(f'word {position}: line {index} restart flag {restart}, expected {int(needed)}')
        above = None
        if not restart:
            above = frame['lines'][index - 2]
            above = (above['recon'], above['classes'], above['groups'])

        # data words up to the trailer
        end = position + 1
        while end < len(words) and not words[end][1]:
            end += 1
        if end == len(words):
            raise StreamError(f'word {position}: line {index} has no trailer')
        data = [entry[2] for entry in words[position + 1:end]]
        trailer_eof, _, trailer = words[end]
        if field(trailer, 28, 4) != TYPE_TRAILER or trailer >> 64 or trailer & (1 << 15):
            raise StreamError(f'word {end}: expected a trailer')
        if field(trailer, 16, 12) != index:
            raise StreamError(f'word {end}: trailer of line {field(trailer, 16, 12)} closes line {index}')
        if field(trailer, 14, 1) != trailer_eof:
            raise StreamError(f'word {end}: end of frame bit and cod_eof differ')
        pixels = field(trailer, 0, 13)
        truncated = field(trailer, 13, 1)
        bits = field(trailer, 32, 32)
        if pixels % 4 or not 4 <= pixels <= 4096:
            raise StreamError(f'word {end}: pixel count {pixels}')
        if truncated and len(data) >= -(-bits // 128):
            raise StreamError(f'word {end}: truncated line holds every data word')
        if not truncated and len(data) != -(-bits // 128):
            raise StreamError(f'word {end}: {len(data)} data words for {bits} code bits')

        # pixels
        groups = pixels // 4
        recon, classes, used = decode_line(data, groups, step, above, not truncated)
        if not truncated and used != bits:
            raise StreamError(f'word {end}: {used} code bits decoded, trailer gives {bits}')
        frame['lines'][index] = {'groups': groups, 'step': step, 'restart': restart, 'bits': bits,
                                 'truncated': truncated, 'recon': recon, 'classes': classes}
        if truncated:
            frame['lost'].add(index)
        else:
            frame['received'].add(index)
        if trailer_eof:
            frame = None
        position = end + 1

    if frame is not None:
        raise StreamError('stream ends inside a frame')
    return frames


def read_words(path):
    words = []
    with open(path) as stream:
        for text in stream:
            value = int(text, 16)
            words.append((value >> 129, (value >> 128) & 1, value & ((1 << 128) - 1)))
    return words


if __name__ == '__main__':
    for path in sys.argv[1:]:
        decoded = decode(read_words(path))
        lines = sum(len(frame['lines']) for frame in decoded)
        print(f'{path}: {len(decoded)} frames, {lines} lines decoded')
