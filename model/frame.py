import numpy as np

from model.flood import flood

TILE = 64
STEP = 48
MARGIN = 8


def pad_frame(frame):
    # Pixels outside the frame are sent as 0. Repeating the border instead would stretch a bright
    # border pixel out to the tile edge and keep it.
    height, width = frame.shape
    rows = -(-height // STEP)
    columns = -(-width // STEP)
    return np.pad(frame, ((MARGIN, rows * STEP + MARGIN - height), (MARGIN, columns * STEP + MARGIN - width)),
                  mode="constant", constant_values=0)


def frame_tiles(padded):
    rows = (padded.shape[0] - 2 * MARGIN) // STEP
    columns = (padded.shape[1] - 2 * MARGIN) // STEP
    for row in range(rows):
        for column in range(columns):
            top = row * STEP
            left = column * STEP
            yield row, column, padded[top:top + TILE, left:left + TILE]


def filter_frame(padded, threshold):
    result = np.zeros((padded.shape[0] - 2 * MARGIN, padded.shape[1] - 2 * MARGIN), dtype=np.uint8)
    for row, column, tile in frame_tiles(padded):
        output = flood(tile, threshold).output
        result[row * STEP:(row + 1) * STEP, column * STEP:(column + 1) * STEP] = \
            output[MARGIN:MARGIN + STEP, MARGIN:MARGIN + STEP]
    return result
