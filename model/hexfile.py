import numpy as np

TILE = 64
INTERIOR = slice(8, 56)
BEATS_IN = 512
BEATS_OUT = 288


def pack(rows):
    # eight pixels a beat, leftmost pixel in the low byte
    pixels = np.asarray(rows, dtype=np.uint64).reshape(-1, 8)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    return [int(beat) for beat in (pixels << shifts).sum(axis=1, dtype=np.uint64)]


def unpack(beats, width):
    beats = np.asarray(beats, dtype=np.uint64).reshape(-1, 1)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    pixels = (beats >> shifts) & np.uint64(0xFF)
    return pixels.astype(np.uint8).reshape(-1, width)


def tile_beats(tile):
    return pack(tile)


def interior_beats(output):
    return pack(output[INTERIOR, INTERIOR])


def read_words(path):
    words = []
    with open(path) as file:
        for line in file:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_tiles(path):
    beats = read_words(path)
    if len(beats) % BEATS_IN:
        raise ValueError(f"{path}: {len(beats)} beats is not a whole number of tiles")
    return [unpack(beats[start:start + BEATS_IN], TILE) for start in range(0, len(beats), BEATS_IN)]


def read_interiors(path):
    beats = read_words(path)
    if len(beats) % BEATS_OUT:
        raise ValueError(f"{path}: {len(beats)} beats is not a whole number of tiles")
    return [unpack(beats[start:start + BEATS_OUT], 48) for start in range(0, len(beats), BEATS_OUT)]


def write_words(path, header, blocks, digits):
    with open(path, "w") as file:
        file.write(header + "\n")
        for comment, words in blocks:
            file.write(f"// {comment}\n")
            for word in words:
                file.write(f"{word:0{digits}x}\n")
