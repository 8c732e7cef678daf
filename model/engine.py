from model import interp
from model import memory
from model import vectors as mv

KIND_FRAME = 1
KIND_MACROBLOCK = 2
KIND_DELTA = 3

PLANE_Y = 0
PLANE_U = 1
PLANE_V = 2


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed15(value):
    return value - 0x8000 if value & 0x4000 else value


def frame_beat(width, height, version=0, clamping=0, golden_bias=0, altref_bias=0,
               slot_last=0, slot_golden=1, slot_altref=2):
    return ((KIND_FRAME << 62) | width | height << 8 | version << 16 | clamping << 18
            | golden_bias << 19 | altref_bias << 20
            | slot_last << 21 | slot_golden << 23 | slot_altref << 25)


def macroblock_beat(inter, reference=mv.LAST, mode=mv.ZERO, split_type=0, partition_modes=()):
    word = (KIND_MACROBLOCK << 62) | inter | reference << 1 | mode << 3 | split_type << 6
    for part, part_mode in enumerate(partition_modes):
        word |= part_mode << (8 + 2 * part)
    return word


def delta_beat(first, second=(0, 0)):
    word = KIND_DELTA << 62
    for low, value in ((45, first[0]), (30, first[1]), (15, second[0]), (0, second[1])):
        assert -0x4000 <= value < 0x4000
        word |= (value & 0x7FFF) << low
    return word


def deltas_due(mode, split_type, partition_modes):
    if mode == mv.NEW:
        return 1
    if mode == mv.SPLIT:
        count = sum(1 for part in range(mv.partition_count(split_type))
                    if partition_modes[part] == mv.NEW4X4)
        return (count + 1) // 2
    return 0


def window(version, x, y, size, vector):
    """Left, top, columns and rows of the reference pixels fetched for a block of size pixels at (x, y)."""
    lead, extra = (2, 5) if version == 0 else (0, 1)
    return x + (vector[1] >> 3) - lead, y + (vector[0] >> 3) - lead, size + extra, size + extra


class Frame:
    def __init__(self, word, bases, epochs, planes):
        self.width = field(word, 0, 8)
        self.height = field(word, 8, 8)
        self.version = field(word, 16, 2)
        self.sign_bias = (0, 0, field(word, 19, 1), field(word, 20, 1))
        self.slots = (None, field(word, 21, 2), field(word, 23, 2), field(word, 25, 2))
        self.bases = list(bases)
        self.epochs = list(epochs)
        self.planes = planes
        self.info = [[None] * self.width for _ in range(self.height)]
        self.position = 0

    def complete(self):
        return self.position >= self.width * self.height

    def neighbour(self, column, row):
        if column < 0 or row < 0:
            return mv.OUTSIDE
        return self.info[row][column]

    def plane(self, reference, plane):
        slot = self.slots[reference]
        base = self.bases[3 * slot + plane]
        scale = 16 if plane == PLANE_Y else 8
        epoch = self.epochs[memory.slot_of(base)]
        return self.planes.get(base, self.width * scale, self.height * scale, epoch)

    def predictors(self, reference):
        """Best, nearest and near after clamping, for the next macroblock."""
        column = self.position % self.width
        row = self.position // self.width
        best, nearest, near = mv.find_near(self.neighbour(column, row - 1),
                                           self.neighbour(column - 1, row),
                                           self.neighbour(column - 1, row - 1),
                                           reference, self.sign_bias)
        bounds = mv.clamp_bounds(column, row, self.width, self.height)
        return (mv.clamp_vector(best, bounds), mv.clamp_vector(nearest, bounds),
                mv.clamp_vector(near, bounds))

    def add_macroblock(self, word, deltas):
        """Resolve the vectors of the next macroblock and return its 24 blocks, or none if intra."""
        column = self.position % self.width
        row = self.position // self.width
        if not field(word, 0, 1):
            self.info[row][column] = mv.MacroblockVectors()
            self.position += 1
            return []

        reference = field(word, 1, 2)
        mode = field(word, 3, 3)
        split_type = field(word, 6, 2)
        partition_modes = [field(word, 8 + 2 * part, 2) for part in range(16)]
        best, nearest, near = self.predictors(reference)
        self.position += 1

        if mode == mv.SPLIT:
            blocks = mv.split_vectors(split_type, partition_modes,
                                      self.neighbour(column - 1, row),
                                      self.neighbour(column, row - 1), best, deltas)
            info = mv.MacroblockVectors(reference, True, blocks[15], blocks)
        else:
            # a NEW vector is not clamped again, as in the reference decoder
            vector = {mv.NEAREST: nearest, mv.NEAR: near, mv.ZERO: mv.ZERO_VECTOR}.get(mode)
            if mode == mv.NEW:
                vector = mv.add_delta(best, deltas[0])
            info = mv.MacroblockVectors(reference, False, vector)
        self.info[row][column] = info
        return self.predict(info, column, row)

    def predict(self, info, column, row):
        taps = interp.SIXTAP_TAPS if self.version == 0 else interp.BILINEAR_TAPS
        result = []

        luma = self.plane(info.reference, PLANE_Y)
        for block in range(16):
            x = column * 16 + (block & 3) * 4
            y = row * 16 + (block >> 2) * 4
            result.append(interp.predict_block(luma, x, y, info.blocks[block], taps))

        chroma = mv.chroma_vectors(info.blocks, info.split, self.version == 3)
        for plane_index in (PLANE_U, PLANE_V):
            plane = self.plane(info.reference, plane_index)
            for block in range(4):
                x = column * 8 + (block & 1) * 4
                y = row * 8 + (block >> 1) * 4
                result.append(interp.predict_block(plane, x, y, chroma[block], taps))
        return result


class Engine:
    """Header stream in, prediction beats out, with the parser's discard rules."""

    def __init__(self, bases=None, epochs=None):
        self.bases = list(bases) if bases else [0] * 12
        self.epochs = list(epochs) if epochs else [0] * 4
        self.planes = memory.PlaneCache()
        self.frame = None
        self.pending = None
        self.discarded = 0

    def in_frame(self):
        return self.frame is not None and not self.frame.complete()

    def predictors(self, reference):
        return self.frame.predictors(reference)

    def push(self, word):
        """Take one header beat and return the prediction beats it completes, as (pixels, last)."""
        kind = field(word, 62, 2)

        if kind == KIND_FRAME:
            self.frame = Frame(word, self.bases, self.epochs, self.planes)
            self.pending = None
            return []

        if kind == KIND_MACROBLOCK and self.in_frame() and self.pending is None:
            inter = field(word, 0, 1)
            if inter and (field(word, 1, 2) == mv.INTRA or field(word, 3, 3) > mv.SPLIT):
                self.discarded += 1
                return []
            due = 0
            if inter:
                partition_modes = [field(word, 8 + 2 * part, 2) for part in range(16)]
                due = deltas_due(field(word, 3, 3), field(word, 6, 2), partition_modes)
            self.pending = [word, due, []]
            return self.finish()

        if kind == KIND_DELTA and self.pending is not None and self.pending[1] > 0:
            self.pending[2].append((signed15(field(word, 45, 15)), signed15(field(word, 30, 15))))
            self.pending[2].append((signed15(field(word, 15, 15)), signed15(field(word, 0, 15))))
            self.pending[1] -= 1
            return self.finish()

        self.discarded += 1
        return []

    def finish(self):
        word, due, deltas = self.pending
        if due:
            return []
        self.pending = None
        blocks = self.frame.add_macroblock(word, deltas)
        return [(pixels, index == len(blocks) - 1) for index, pixels in enumerate(blocks)]


def prediction_hex(pixels, last):
    return "%d%s" % (last, "".join("%02x" % value for value in reversed(pixels)))
