TILE_WIDTH = 32
TILE_HEIGHT = 16
TILE_BYTES = 512

ADDRESS_MULTIPLIER = 0x9E3779B1
EPOCH_MULTIPLIER = 0x85EBCA6B


WORD_PIXELS = 8
TILE_WORDS = 4


def slot_of(address):
    return (address >> 28) - 1


def memory_byte(address, epoch):
    return ((address * ADDRESS_MULTIPLIER + epoch * EPOCH_MULTIPLIER) & 0xFFFFFFFF) >> 24


def tile_address(base, width, x, y):
    tiles_per_row = (width + TILE_WIDTH - 1) // TILE_WIDTH
    tile = (y // TILE_HEIGHT) * tiles_per_row + x // TILE_WIDTH
    return base + tile * TILE_BYTES + (y % TILE_HEIGHT) * TILE_WIDTH + x % TILE_WIDTH


def bank_of(x, y):
    """Cache bank of pixel (x, y) of a plane: word x / 8 of its tile row, in the upper four banks on odd rows."""
    return (x // WORD_PIXELS) % TILE_WORDS + TILE_WORDS * (y % 2)


def beat_banks(beat):
    """The two banks that beat b of a tile's burst writes: two words of tile row b / 2."""
    first = bank_of(2 * WORD_PIXELS * (beat % 2), beat // 2)
    return {first, first + 1}


def window_banks(width, height, left, top, columns, rows):
    """Banks read by each row of a window after edge replication, one set a row."""
    result = []
    for y in range(top, top + rows):
        row = min(max(y, 0), height - 1)
        first = min(max(left, 0), width - 1)
        last = min(max(left + columns - 1, 0), width - 1)
        result.append({bank_of(x, row) for x in range(first, last + 1)})
    return result


class Plane:
    """Reference plane as the engine sees it through the AXI port."""

    def __init__(self, base, width, height, epoch):
        self.width = width
        self.height = height
        self.rows = []
        for y in range(height):
            self.rows.append(bytes(memory_byte(tile_address(base, width, x, y), epoch)
                                   for x in range(width)))

    # a pixel outside the plane reads as the nearest edge pixel
    def pixel(self, x, y):
        x = min(max(x, 0), self.width - 1)
        y = min(max(y, 0), self.height - 1)
        return self.rows[y][x]


class PlaneCache:
    def __init__(self):
        self.planes = {}

    def get(self, base, width, height, epoch):
        key = (base, width, height, epoch)
        if key not in self.planes:
            self.planes[key] = Plane(base, width, height, epoch)
        return self.planes[key]
