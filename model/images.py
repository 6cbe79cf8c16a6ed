import numpy as np

from model.frame import MARGIN, STEP


def smooth_field(rng, height, width, cell):
    coarse = rng.standard_normal((height // cell + 2, width // cell + 2))
    y = np.arange(height) / cell
    x = np.arange(width) / cell
    row = y.astype(int)
    column = x.astype(int)
    fy = (y - row)[:, None]
    fx = (x - column)[None, :]
    top = coarse[row][:, column] * (1 - fx) + coarse[row][:, column + 1] * fx
    bottom = coarse[row + 1][:, column] * (1 - fx) + coarse[row + 1][:, column + 1] * fx
    return top * (1 - fy) + bottom * fy


def blob(rng, size):
    pixels = {(0, 0)}
    steps = ((-1, 0), (1, 0), (0, -1), (0, 1))
    while len(pixels) < size:
        x, y = list(pixels)[rng.integers(len(pixels))]
        dx, dy = steps[rng.integers(4)]
        pixels.add((x + dx, y + dy))
    return sorted(pixels)


def add_defect(image, rng, cx, cy, size, contrast):
    height, width = image.shape
    for dx, dy in blob(rng, size):
        x = cx + dx
        y = cy + dy
        if 0 <= x < width and 0 <= y < height:
            image[y, x] += contrast


def inspection_frame(width, height, seed, noise=(1, 2)):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width].astype(float)

    # illumination and surface texture
    image = 70 + 40 * x / width + 25 * y / height
    image += 8 * smooth_field(rng, height, width, 32) + 3 * smooth_field(rng, height, width, 6)

    # machined parts with sharp edges
    for _ in range(width * height // 40000):
        offset = rng.uniform(-35, 50)
        left, top = rng.integers(0, width - 40), rng.integers(0, height - 40)
        right, bottom = left + rng.integers(30, 160), top + rng.integers(30, 120)
        if rng.random() < 0.5:
            inside = (x >= left) & (x < right) & (y >= top) & (y < bottom)
        else:
            radius = (right - left) / 2
            inside = (x - left - radius) ** 2 + (y - top - radius) ** 2 < radius ** 2
        image += np.where(inside, offset, 0)

    # grating across one band
    band = (y > height * 0.6) & (y < height * 0.75)
    image += np.where(band & ((x // 3) % 2 == 1), 6, 0)

    # scratches, long and kept
    for _ in range(3):
        x0, y0 = rng.integers(0, width), rng.integers(0, height)
        angle = rng.uniform(0, np.pi)
        for step in range(rng.integers(20, 60)):
            px = int(x0 + step * np.cos(angle))
            py = int(y0 + step * np.sin(angle))
            if 0 <= px < width and 0 <= py < height:
                image[py, px] += 25

    # small defects anywhere
    for _ in range(width * height // 1500):
        add_defect(image, rng, rng.integers(0, width), rng.integers(0, height),
                   int(rng.integers(1, 41)), rng.uniform(12, 70))

    # small defects on tile edges and corners, tile origins at 48 k - 8
    edges = [position for start in range(0, max(width, height), STEP)
             for position in (start - MARGIN, start + STEP + MARGIN - 1)]
    for _ in range(width * height // 3000):
        cx = rng.choice([value for value in edges if 0 <= value < width])
        cy = rng.choice([value for value in edges if 0 <= value < height])
        if rng.random() < 0.5:
            cx = rng.integers(0, width)
        elif rng.random() < 0.5:
            cy = rng.integers(0, height)
        add_defect(image, rng, int(cx), int(cy), int(rng.integers(1, 41)), rng.uniform(12, 70))

    # sensor noise, the lower amplitude on the left half
    amplitude = np.where(x < width / 2, noise[0], noise[1]).astype(int)
    image += rng.integers(-amplitude, amplitude + 1)
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)
