from collections import deque
from dataclasses import dataclass

import numpy as np

UNVISITED = 0
QUEUED = 1
LABELLED = 2

BOX_LIMIT = 8
LEVELS = 256


@dataclass
class Counts:
    pops: int = 0
    processings: int = 0
    climbs: int = 0
    closes: int = 0
    nodes: int = 0


@dataclass
class Result:
    labels: np.ndarray
    records: list
    out_levels: list
    output: np.ndarray
    counts: Counts


class PendingNode:
    def __init__(self, label):
        self.label = label
        self.area = 0
        self.xmin = self.ymin = 1 << 16
        self.xmax = self.ymax = -1

    def add_pixel(self, x, y):
        self.area += 1
        self.xmin = min(self.xmin, x)
        self.xmax = max(self.xmax, x)
        self.ymin = min(self.ymin, y)
        self.ymax = max(self.ymax, y)

    def merge(self, child):
        self.area += child.area
        self.xmin = min(self.xmin, child.xmin)
        self.xmax = max(self.xmax, child.xmax)
        self.ymin = min(self.ymin, child.ymin)
        self.ymax = max(self.ymax, child.ymax)


def removed(node, threshold, width, height):
    touches_edge = (node.xmin == 0 or node.xmax == width - 1
                    or node.ymin == 0 or node.ymax == height - 1)
    small_box = (node.xmax - node.xmin + 1 <= BOX_LIMIT
                 and node.ymax - node.ymin + 1 <= BOX_LIMIT)
    return node.area < threshold and small_box and not touches_edge


def flood(tile, threshold, trace=None):
    height, width = tile.shape
    levels = [int(value) for value in tile.ravel()]
    state = [UNVISITED] * (width * height)
    labels = [0] * (width * height)
    queues = [deque() for _ in range(LEVELS)]
    pending = {}
    records = []
    counts = Counts()

    def neighbours(index):
        y, x = divmod(index, width)
        # left, right, up, down
        if x > 0:
            yield index - 1
        if x < width - 1:
            yield index + 1
        if y > 0:
            yield index - width
        if y < height - 1:
            yield index + width

    def create_node(level):
        pending[level] = PendingNode(counts.nodes)
        counts.nodes += 1

    # seed
    seed = int(np.argmin(tile))
    level = levels[seed]
    state[seed] = QUEUED
    queues[level].append(seed)
    create_node(level)

    while True:
        queue = queues[level]

        # process the head of the current level
        if queue:
            pixel = queue[0]
            counts.processings += 1
            if trace is not None:
                trace.append(("process", pixel, level))

            higher = None
            for neighbour in neighbours(pixel):
                if state[neighbour] != UNVISITED:
                    continue
                if levels[neighbour] <= level:
                    state[neighbour] = QUEUED
                    queues[levels[neighbour]].append(neighbour)
                elif higher is None:
                    higher = neighbour

            # climb, the pixel stays at the head
            if higher is not None:
                level = levels[higher]
                state[higher] = QUEUED
                queues[level].append(higher)
                if level not in pending:
                    create_node(level)
                counts.climbs += 1
                if trace is not None:
                    trace.append(("climb", higher, level))
                continue

            # pop and label
            queue.popleft()
            node = pending[level]
            state[pixel] = LABELLED
            labels[pixel] = node.label
            node.add_pixel(pixel % width, pixel // width)
            counts.pops += 1
            continue

        # close the node of the current level
        node = pending.pop(level)
        counts.closes += 1
        below_pending = max((other for other in pending if other < level), default=-1)
        below_occupied = next((other for other in range(level - 1, -1, -1) if queues[other]), -1)
        parent = max(below_pending, below_occupied)
        if trace is not None:
            trace.append(("close", node.label, level, parent))

        if parent < 0:
            records.append((node.label, level, level, True))
            break

        if parent not in pending:
            create_node(parent)
        pending[parent].merge(node)
        records.append((node.label, level, parent, not removed(node, threshold, width, height)))
        level = parent

    out_levels = walk(records)
    output = np.array([out_levels[label] for label in labels], dtype=np.uint8).reshape(height, width)
    return Result(np.array(labels).reshape(height, width), records, out_levels, output, counts)


def walk(records):
    out_levels = [0] * len(records)
    register = 0
    previous_kept = True
    for label, level, parent, kept in reversed(records):
        if kept:
            out_levels[label] = level
        else:
            register = parent if previous_kept else min(register, parent)
            out_levels[label] = register
        previous_kept = kept
    return out_levels
