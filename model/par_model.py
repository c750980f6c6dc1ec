from collections import deque, namedtuple

SOURCES = 4
RASTERS = 4
SLOTS = 256
READ_LATENCY = 5
DESCRIPTOR_QUEUE = 2

PRIM = 1
STATE = 2
EMPTY = 3

Output = namedtuple("Output", "descriptor record")
Read = namedtuple("Read", "data held")


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def check_width(value, width, name):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} {value:#x} does not fit in {width} bits")


# FLIT ENCODING

def side_byte(kind, dest=0, eob=0):
    return dest & 0xF | (kind & 7) << 4 | (eob & 1) << 7


def header_flit(prim_id, rate_x=0, rate_y=0, viewport=0, flags=0, user=0):
    return (prim_id & 0xFFFFFFFF
            | (rate_x & 3) << 32
            | (rate_y & 3) << 34
            | (viewport & 0xF) << 36
            | (flags & 0x3FFF) << 40
            | (user & 0x1FF) << 54)


def state_flit(rate_x=0, rate_y=0, op=0, viewport_count=16, attribute_count=8):
    return ((rate_x & 3)
            | (rate_y & 3) << 2
            | (op & 7) << 4
            | (viewport_count & 0x1F) << 8
            | (attribute_count & 0xF) << 16)


def prim_packet(dest, header, attributes, eob=0):
    return [(header, side_byte(PRIM, dest)), (attributes, side_byte(0, 0, eob))]


# LINK STATE

class LinkState:
    def __init__(self, flit=None):
        if flit is None:
            flit = state_flit()
        self.rate_x = field(flit, 0, 2)
        self.rate_y = field(flit, 2, 2)
        self.op = field(flit, 4, 3)
        self.viewport_count = min(field(flit, 8, 5), 16)
        self.attribute_count = min(field(flit, 16, 4), 8)


# RECORD BUILD

def combine(op, pipeline, coarse):
    pipeline = min(pipeline, 2)
    coarse = min(coarse, 2)
    if op == 1:
        return coarse
    if op == 2:
        return min(pipeline, coarse)
    if op == 3:
        return max(pipeline, coarse)
    if op == 4:
        return min(pipeline + coarse, 2)
    return pipeline


def build_record(header, attributes, state):
    rate_x = combine(state.op, state.rate_x, field(header, 32, 2))
    rate_y = combine(state.op, state.rate_y, field(header, 34, 2))

    viewport = field(header, 36, 4)
    viewport_error = int(viewport >= state.viewport_count)
    if viewport_error:
        viewport = max(state.viewport_count - 1, 0)

    lanes = 0
    for lane in range(state.attribute_count):
        lanes |= attributes & 0xFF << 8 * lane

    return (field(header, 0, 32)
            | rate_x << 32
            | rate_y << 34
            | viewport << 36
            | field(header, 40, 14) << 40
            | field(header, 54, 9) << 54
            | viewport_error << 63
            | lanes << 64)


# INPUT UNIT

def split_link(flits):
    """Cut one link into batches of (dest, record).

    Returns the batches that have ended, in link order, and the records of
    the batch still open after the last flit.
    """
    state = LinkState()
    ended = []
    current = []
    index = 0
    while index < len(flits):
        flit, side = flits[index]
        check_width(flit, 64, "flit")
        check_width(side, 8, "sideband")
        kind = field(side, 4, 3)
        dest = field(side, 0, 4)
        eob = field(side, 7, 1)

        if kind == PRIM:
            if index + 1 == len(flits):
                break
            attributes, attribute_side = flits[index + 1]
            check_width(attributes, 64, "flit")
            check_width(attribute_side, 8, "sideband")
            eob = field(attribute_side, 7, 1)
            if dest:
                current.append((dest, build_record(flit, attributes, state)))
            index += 2
        elif kind == STATE:
            state = LinkState(flit)
            index += 1
        elif kind == EMPTY:
            eob = 1
            index += 1
        else:
            index += 1

        if eob:
            ended.append(current)
            current = []

    return ended, current


# BATCH ORDER

def raster_records(links):
    """Records that each raster receives, in its order.

    Batch n comes from source n mod 4. A raster takes the open batch whose
    turn it is as far as its source has sent it, and nothing after it.
    """
    if len(links) != SOURCES:
        raise ValueError("one flit list per source")
    split = [split_link(flits) for flits in links]

    order = [[] for _ in range(RASTERS)]
    batch = 0
    while True:
        source = batch % SOURCES
        ended, current = split[source]
        turn = batch // SOURCES
        records = ended[turn] if turn < len(ended) else current
        for dest, record in records:
            for raster in range(RASTERS):
                if dest >> raster & 1:
                    order[raster].append(record)
        if turn >= len(ended):
            return order
        batch += 1


# JOIN AND RASTER DESCRIPTOR

def raster_descriptor(vertex_descriptor, slot, record):
    check_width(vertex_descriptor, 128, "vertex descriptor")
    mismatch = int(field(record, 0, 32) != field(vertex_descriptor, 0, 32))
    return (vertex_descriptor
            | slot << 128
            | field(record, 32, 4) << 136
            | field(record, 36, 4) << 140
            | field(record, 63, 1) << 144
            | mismatch << 145
            | field(record, 40, 14) << 146)


def run(links, vertex_descriptors):
    """Descriptors and stored records per raster, frees assumed in order.

    The n-th record of a raster is paired with its n-th vertex descriptor
    and written to slot n mod 256. A record or descriptor without a partner
    waits and is not listed.
    """
    if len(vertex_descriptors) != RASTERS:
        raise ValueError("one descriptor list per raster")
    outputs = []
    for raster, records in enumerate(raster_records(links)):
        pairs = zip(records, vertex_descriptors[raster])
        outputs.append([
            Output(raster_descriptor(vertex, count % SLOTS, record), record)
            for count, (record, vertex) in enumerate(pairs)])
    return outputs


# ATTRIBUTE BANK

class Bank:
    """One raster's bank writer, stepped once a cycle.

    Pairs wait in order for a free slot and for room in the descriptor
    queue. A read takes the bank port in its cycle and the write waits.
    """

    def __init__(self):
        self.memory = [None] * SLOTS
        self.reset()

    def reset(self):
        self.write_pointer = 0
        self.free_count = SLOTS
        self.held = deque()
        self.queue = deque()
        self.pending = deque()
        self.reads = deque([None] * READ_LATENCY)

    def push(self, vertex_descriptor, record):
        check_width(record, 128, "record")
        self.pending.append((vertex_descriptor, record))

    def offered(self):
        return self.queue[0][0] if self.queue else None

    def step(self, read=None, free=False, ras_ready=False):
        """Returns the read response of this cycle and the descriptor taken."""
        response = self.reads.popleft()
        all_free = self.free_count == SLOTS

        # bank port
        if read is not None:
            check_width(read, 8, "slot")
            self.reads.append(Read(self.memory[read], read in self.held))
        else:
            self.reads.append(None)
            if self.pending and self.free_count and len(self.queue) < DESCRIPTOR_QUEUE:
                vertex, record = self.pending.popleft()
                slot = self.write_pointer
                self.memory[slot] = record
                self.queue.append((raster_descriptor(vertex, slot, record), slot))
                self.write_pointer = (slot + 1) % SLOTS
                self.free_count -= 1

        # port transfer
        taken = None
        if ras_ready and self.queue:
            taken, slot = self.queue.popleft()
            self.held.append(slot)

        # free pulse
        if free and not all_free:
            self.free_count += 1
            if self.held:
                self.held.popleft()

        return response, taken
