import numpy as np

BOX_LIMIT = 8


def components(mask):
    height, width = mask.shape
    index = np.arange(height * width).reshape(height, width)
    across = mask[:, 1:] & mask[:, :-1]
    along = mask[1:, :] & mask[:-1, :]
    first = np.concatenate([index[:, :-1][across], index[:-1, :][along]])
    second = np.concatenate([index[:, 1:][across], index[1:, :][along]])

    # hook the larger root under the smaller one, then compress every path
    parent = index.ravel().copy()
    while first.size:
        root_first = parent[first]
        root_second = parent[second]
        differ = root_first != root_second
        first = first[differ]
        second = second[differ]
        root_first = root_first[differ]
        root_second = root_second[differ]
        np.minimum.at(parent, np.maximum(root_first, root_second), np.minimum(root_first, root_second))
        while True:
            jumped = parent[parent]
            if np.array_equal(jumped, parent):
                break
            parent = jumped

    _, compact = np.unique(parent.reshape(height, width)[mask], return_inverse=True)
    result = np.full((height, width), -1)
    result[mask] = compact
    return result


def level_sets(image, threshold, edge=True):
    height, width = image.shape
    y, x = np.mgrid[0:height, 0:width]
    for level in np.unique(image):
        mask = image >= level
        component = components(mask)
        inside = component[mask]
        count = inside.max() + 1

        area = np.bincount(inside, minlength=count)
        xmin = np.full(count, width)
        xmax = np.full(count, -1)
        ymin = np.full(count, height)
        ymax = np.full(count, -1)
        np.minimum.at(xmin, inside, x[mask])
        np.maximum.at(xmax, inside, x[mask])
        np.minimum.at(ymin, inside, y[mask])
        np.maximum.at(ymax, inside, y[mask])

        touches = (xmin == 0) | (xmax == width - 1) | (ymin == 0) | (ymax == height - 1)
        touches &= edge
        small_box = (xmax - xmin + 1 <= BOX_LIMIT) & (ymax - ymin + 1 <= BOX_LIMIT)
        kept = ~((area < threshold) & small_box & ~touches)
        yield int(level), mask, component, kept


def direct_filter(image, threshold, edge=True):
    # edge=False filters a whole frame, whose border keeps no node
    output = np.zeros_like(image)
    for level, mask, component, kept in level_sets(image, threshold, edge):
        output[mask & kept[np.maximum(component, 0)]] = level
    return output


def direct_tree(image, threshold):
    # per pixel: node id, parent level and kept bit of the node at the pixel's own level
    node = np.full(image.shape, -1)
    parent = np.zeros(image.shape, dtype=int)
    kept = np.zeros(image.shape, dtype=bool)
    enclosing = np.full(image.shape, -1)
    nodes = 0
    for level, mask, component, kept_at_level in level_sets(image, threshold):
        count = component.max() + 1
        minimum = np.full(count, 256)
        np.minimum.at(minimum, component[mask], image[mask])

        own = image == level
        node[own] = nodes + component[own]
        nodes += count
        parent[own] = np.where(enclosing[own] >= 0, enclosing[own], level)
        kept[own] = kept_at_level[component[own]]

        # a component without a pixel at this level is no node here
        is_node = minimum == level
        enclosing[mask & is_node[np.maximum(component, 0)]] = level
    return node, parent, kept
