# Bandama-ARB port model

import sys
from collections import deque
from dataclasses import dataclass, field

from crc64 import crc64

LOOKAHEAD = 5
LOOKAHEAD_MIN = 2
LOOKAHEAD_MAX = 6

CHANNEL_NAMES = (".io", ".cache", ".mem")
CLASS_INDICES = (0, 1, 2, 4, 5, 6, 8, 9, 10)
NO_CLASS = 15

KIND_IO = 1
KIND_CACHE_MEM = 2
KIND_CLASSES = {KIND_IO: (0, 1, 2), KIND_CACHE_MEM: (4, 5, 6, 8, 9, 10)}

IMAGE_BYTES = 16
FLIT_BYTES = 256
COMPARED_BYTES = 250
BEATS = 8
SLOTS = 15
MAX_IMAGES = 5

HEADER_CREDITS = 32
IMAGE_CREDITS = 128
RESERVE_HEADERS = 1
RESERVE_IMAGES = 6
DESCRIPTORS = 32
CELLS_PER_HALF = 64

LP_CREDIT_MAX = 255
RX_CREDIT_MAX = 4095
IO_COUNT_MAX = 15
AGE_MAX = 255

# Edges from a slot decision to later events of its beat
SRAM_READ_DELAY = 1
CAPTURE_DELAY = 5

# Directed procedure
SETTLE_CYCLES = 48
QUIET_CYCLES = 64
CYCLE_LIMIT = 200000

# Timed procedure
IDLE_CYCLES = 16
LINK_GAP = 64
LINK_QUIET = 8
LINK_UP_LEAD = 4
GRANT_BEFORE_DOWN = 2
RETURN_LEAD = 8

# The macro drops every beat that it captures from 3 edges before the
# partition samples lp_link_up low
DROP_LEAD = 3


class ModelError(Exception):
    pass


def class_index(channel, cls):
    return 4 * channel + cls


def header_byte(short, cls, images):
    return (short << 5) | (cls << 3) | images


def image_credits(images):
    return images + (images & 1)


def class_limit(lookahead):
    return max(1, lookahead - 2)


# Test-data convention
def test_image(port, number, index, cls, images, short):
    image = bytearray(
        (port * 64 + number * 5 + index * 17 + byte * 3 + 1
         + (number >> 8) * (2 * byte + 1 if byte >= 2 else 0)) % 256
        for byte in range(IMAGE_BYTES)
    )
    if index == 0:
        image[0] = header_byte(short, cls, images)
        if short:
            image[14] = 0
            image[15] = 0
    return bytes(image)


def test_message_images(port, number, cls, images, short):
    return [test_image(port, number, index, cls, images, short) for index in range(images)]


# Crossbar credit check
def crossbar_may_send(headers, images, cls, count):
    """Return True when the crossbar may send a message of class cls with
    count images, given the header and image credits outstanding for the
    three classes of the channel."""
    headers_after = list(headers)
    images_after = list(images)
    headers_after[cls] += 1
    images_after[cls] += image_credits(count)
    header_sum = sum(max(value, RESERVE_HEADERS) for value in headers_after)
    image_sum = sum(max(value, RESERVE_IMAGES) for value in images_after)
    return header_sum <= HEADER_CREDITS and image_sum <= IMAGE_CREDITS


class CrossbarCredits:
    def __init__(self):
        self.headers = [[0, 0, 0] for _ in CHANNEL_NAMES]
        self.images = [[0, 0, 0] for _ in CHANNEL_NAMES]

    def may_send(self, channel, cls, count):
        return crossbar_may_send(self.headers[channel], self.images[channel], cls, count)

    def send(self, channel, cls, count):
        if not self.may_send(channel, cls, count):
            raise ModelError(
                f"crossbar credits exhausted for {CHANNEL_NAMES[channel]} class {cls}"
            )
        self.headers[channel][cls] += 1
        self.images[channel][cls] += image_credits(count)

    def give_back(self, channel, cls, count):
        self.headers[channel][cls] -= 1
        self.images[channel][cls] -= count
        if self.headers[channel][cls] < 0 or self.images[channel][cls] < 0:
            raise ModelError(
                f"more crossbar credits returned than sent for "
                f"{CHANNEL_NAMES[channel]} class {cls}"
            )


@dataclass
class Beat:
    channel: int
    sop: bool
    low: bytes
    high: bytes = None
    images: int = 0
    cls: int = 0
    short: int = 0
    tag: int = 0


def message_beats(channel, cls, short, data, tag=0):
    beats = []
    for first in range(0, len(data), 2):
        high = data[first + 1] if first + 1 < len(data) else None
        beat = Beat(channel, first == 0, data[first], high)
        if first == 0:
            beat.images = len(data)
            beat.cls = cls
            beat.short = short
            beat.tag = tag
        beats.append(beat)
    return beats


@dataclass
class Message:
    number: int
    channel: int
    cls: int
    images: int
    short: int
    tag: int
    halves: list
    data: list = field(default_factory=list)
    accepted: int = None
    read: int = None
    reads: list = field(default_factory=list)
    header: int = None
    last: int = None
    returned: int = None

    @property
    def index(self):
        return class_index(self.channel, self.cls)

    @property
    def latency(self):
        if self.read is None or self.header is None:
            return None
        return self.header + CAPTURE_DELAY - self.read


@dataclass
class Entry:
    message: Message
    visible: int


@dataclass
class Event:
    edge: int
    kind: str
    channel: int = None
    cls: int = None
    number: int = None
    how: str = None
    removed_cls: int = None
    removed_number: int = None
    empty: bool = None
    slot: int = None
    flit: int = None
    count: int = None

    @property
    def index(self):
        return None if self.channel is None else class_index(self.channel, self.cls)


@dataclass
class Flit:
    port: int
    number: int
    kind: int
    start: int
    continued: int = 0
    slots: list = field(default_factory=lambda: [None] * SLOTS)
    credit_field: int = NO_CLASS
    data: bytes = None

    def assemble(self):
        data = bytearray(FLIT_BYTES)
        data[0] = self.kind | (self.continued << 2)
        for slot, placed in enumerate(self.slots):
            if placed is None:
                continue
            message, index = placed
            image = message.data[index]
            if slot == 0:
                data[2:16] = image[0:14]
            else:
                data[IMAGE_BYTES * slot:IMAGE_BYTES * (slot + 1)] = image
        data[240:242] = self.credit_field.to_bytes(2, "little")
        data[242:250] = crc64(data[0:242]).to_bytes(8, "little")
        self.data = bytes(data)

    def hex(self):
        return self.data[0:COMPARED_BYTES].hex()

    def beat_slots(self, beat):
        return [slot for slot in (2 * beat, 2 * beat + 1) if slot < SLOTS]


class Queue:
    def __init__(self, channel, lookahead):
        self.channel = channel
        self.lookahead = lookahead
        self.next_half = 0
        self.lists = [deque() for _ in range(3)]
        self.window = [deque() for _ in range(3)]
        self.read_pointer = 0
        self.descriptors = 0
        self.cells = [0, 0]

    def window_size(self):
        return sum(len(entries) for entries in self.window)

    def read_order(self):
        return [(self.read_pointer + step) % 3 for step in range(3)]

    def unread(self, cls):
        return len(self.lists[cls]) - len(self.window[cls])

    # Choose the descriptor read from the state after the previous edge
    def choose_read(self, credits):
        if self.lookahead == 2:
            return self.choose_rotating_read(credits)
        order = self.read_order()
        unread = [len(self.lists[cls]) > len(self.window[cls]) for cls in range(3)]
        for cls in order:
            if unread[cls] and not self.window[cls]:
                return (cls, "first", None)

        # A further entry of a class keeps one place free for every class
        # that holds none, so that a class whose messages arrive later
        # always finds a place even when the other two cannot send.
        size = self.window_size()
        idle = sum(1 for cls in range(3) if not self.window[cls])
        if size + 1 + idle > self.lookahead:
            return None
        for cls in order:
            if unread[cls] and len(self.window[cls]) < class_limit(self.lookahead):
                return (cls, "further", None)
        return None

    # At 2 a class holds one entry, so a full window holds two classes and
    # the third can come in only by removing one of them.
    def choose_rotating_read(self, credits):
        order = self.read_order()
        waiting = [cls for cls in order if self.lists[cls] and not self.window[cls]]
        if self.window_size() < self.lookahead:
            return (waiting[0], "first", None) if waiting else None
        holders = [cls for cls in order if self.window[cls]]
        if any(credits[cls] for cls in holders):
            return None
        for cls in waiting:
            if credits[cls]:
                return (cls, "rotation", holders[0])
        return None

    # The removed message stays at the front of its class list, so the next
    # read of the class fetches it again.
    def read(self, choice, edge):
        cls, how, removed = choice
        removed_message = None
        if removed is not None:
            removed_message = self.window[removed].pop().message
        message = self.lists[cls][len(self.window[cls])]
        message.read = edge
        message.reads.append(edge)
        self.window[cls].append(Entry(message, edge + 2))
        self.read_pointer = (cls + 1) % 3
        return message, removed_message

    def oldest(self, cls, edge):
        if self.window[cls] and self.window[cls][0].visible <= edge:
            return self.window[cls][0].message
        return None

    def take(self, cls):
        entry = self.window[cls].popleft()
        if self.lists[cls].popleft() is not entry.message:
            raise ModelError("window entry is not the oldest message of its class")
        return entry.message

    def allocate(self, message):
        if self.descriptors + 1 > DESCRIPTORS:
            raise ModelError(f"{CHANNEL_NAMES[self.channel]} descriptor storage overflow")
        self.descriptors += 1
        for half in message.halves:
            self.cells[half] += 1
            if self.cells[half] > CELLS_PER_HALF:
                raise ModelError(f"{CHANNEL_NAMES[self.channel]} cell storage overflow")

    def free(self, message):
        self.descriptors -= 1
        for half in message.halves:
            self.cells[half] -= 1

    def holds_message(self):
        return any(self.lists)


class Port:
    def __init__(self, port=0, io_weight=2, lookahead=LOOKAHEAD, enable=True,
                 crd_timeout=32, crd_threshold=64):
        if not LOOKAHEAD_MIN <= lookahead <= LOOKAHEAD_MAX:
            raise ModelError(f"LOOKAHEAD {lookahead} is outside {LOOKAHEAD_MIN} to {LOOKAHEAD_MAX}")
        self.port = port
        self.lookahead = lookahead
        self.enable = enable
        self.io_weight = io_weight
        self.crd_timeout = crd_timeout
        self.crd_threshold = crd_threshold
        self.edge = 0

        self.queues = [Queue(channel, lookahead) for channel in range(3)]
        self.lp_credits = [0] * 16
        self.lp_credits_min = 0
        self.rx_credits = [0] * 16
        self.rx_age = [0] * 16
        self.rx_pointer = 0
        self.link_up = False

        self.flit = None
        self.beat = 0
        self.chain = False
        self.open = {KIND_IO: None, KIND_CACHE_MEM: None}
        self.slot_pointer = {KIND_IO: 0, KIND_CACHE_MEM: 0}
        self.io_count = 0

        self.receiving = None
        self.received = 0
        self.joins = []
        self.frees = []

        self.messages = []
        self.flits = []
        self.returns = []
        self.events = []
        self.stats = {"flits": 0, "filled": 0, "empty": 0, "stall": 0,
                      "half_passes": 0, "slot0_passes": 0, "rotations": 0}

    def record(self, edge, kind, **fields):
        self.events.append(Event(edge, kind, **fields))

    def channel_credits(self, channel):
        return [self.lp_credits[class_index(channel, cls)] for cls in range(3)]

    # One rising edge of core_clk with the inputs sampled at it
    def clock(self, beat=None, lp_grant=None, rx_credit=None, tx_ready=True, link_up=True):
        self.edge += 1
        edge = self.edge
        falling = self.link_up and not link_up
        if falling:
            self.check_link_down(edge)
        elif link_up and not self.link_up:
            self.record(edge, "link_up")
        self.link_up = link_up

        # Reads and the slot decision both see the state after the previous
        # edge, so the reads are chosen before the decision takes entries.
        reads = [queue.choose_read(self.channel_credits(queue.channel)) for queue in self.queues]
        was_empty = [[queue.unread(cls) == 0 for cls in range(3)] for queue in self.queues]

        # Start a flit or decide its next beat
        if self.flit is None:
            kind = self.choose_kind(edge) if self.enable and link_up and tx_ready else None
            if kind is None:
                # The chain lasts over a boundary without a start while a
                # class is waiting
                self.chain = self.chain and any(self.waiting(index) for index in CLASS_INDICES)
                if any(queue.holds_message() for queue in self.queues):
                    self.stats["stall"] += 1
            else:
                self.start_flit(kind, edge)
        if self.flit is not None:
            self.decide_beat(edge)

        # Load the window
        for queue, choice in zip(self.queues, reads):
            if choice is None:
                continue
            message, removed = queue.read(choice, edge)
            if removed is not None:
                self.stats["rotations"] += 1
                self.record(edge, "removal", channel=queue.channel, cls=removed.cls,
                            number=removed.number)
            self.record(edge, "read", channel=queue.channel, cls=message.cls,
                        number=message.number, how=choice[1],
                        removed_cls=None if removed is None else removed.cls,
                        removed_number=None if removed is None else removed.number)

        # Join class lists one edge after the last beat
        for message in [message for join, message in self.joins if join == edge]:
            self.queues[message.channel].lists[message.cls].append(message)
            self.record(edge, "join", channel=message.channel, cls=message.cls,
                        number=message.number, empty=was_empty[message.channel][message.cls])
        self.joins = [(join, message) for join, message in self.joins if join > edge]

        if beat is not None:
            self.accept(beat, edge)

        self.update_rx_credits(rx_credit, edge)

        # Clear the link-partner counters on the link-down edge
        if falling:
            self.lp_credits = [0] * 16
            self.record(edge, "link_down")

        # Count link-partner grants
        if lp_grant is not None:
            cls, count = lp_grant
            if cls not in CLASS_INDICES or not 1 <= count <= 15:
                raise ModelError(f"bad link-partner grant {lp_grant}")
            if not link_up:
                raise ModelError(f"link-partner grant {lp_grant} while the link is down")
            self.lp_credits[cls] += count
            if self.lp_credits[cls] > LP_CREDIT_MAX:
                raise ModelError(f"link-partner credits of class {cls} above {LP_CREDIT_MAX}")
            self.record(edge, "grant", channel=cls >> 2, cls=cls & 3, count=count)

        self.release(edge)
        return edge

    # A link-down is modelled only when no flit is open, in progress or still
    # on its way to the macro, which would drop it (Pack rule 10).
    def check_link_down(self, edge):
        if self.flit is not None or any(self.open.values()):
            raise ModelError(f"link-down at edge {edge} with a flit in progress is outside the model")
        if self.flits and self.flits[-1].start + BEATS - 1 + CAPTURE_DELAY >= edge - DROP_LEAD:
            raise ModelError(f"link-down at edge {edge} before the macro has taken flit "
                             f"{self.flits[-1].number} is outside the model")

    # Ingress
    def accept(self, beat, edge):
        if beat.sop:
            if self.receiving is not None:
                raise ModelError("new message before the last beat of the previous one")
            if not 1 <= beat.images <= MAX_IMAGES or not 0 <= beat.cls <= 2:
                raise ModelError(f"bad descriptor {beat}")
            queue = self.queues[beat.channel]
            halves = [(queue.next_half + index) % 2 for index in range(beat.images)]
            queue.next_half ^= beat.images & 1
            message = Message(len(self.messages), beat.channel, beat.cls, beat.images,
                              int(beat.short), beat.tag, halves)
            queue.allocate(message)
            self.messages.append(message)
            self.receiving = message
            self.received = 0
        message = self.receiving
        if message is None or beat.channel != message.channel:
            raise ModelError("beat outside a message")
        for image in (beat.low, beat.high):
            if self.received < message.images:
                if image is None or len(image) != IMAGE_BYTES:
                    raise ModelError("missing image in a beat")
                message.data.append(bytes(image))
                self.received += 1
        if self.received == message.images:
            message.accepted = edge
            self.joins.append((edge + 1, message))
            self.receiving = None

    # A class is waiting while it holds a credit and a message whose header
    # is not placed, whether its entry has landed, is in flight or is still
    # to be read.
    def waiting(self, index):
        return self.lp_credits[index] > 0 and bool(self.queues[index >> 2].lists[index & 3])

    # Flit kind at a boundary: an open message, a landed entry whose class
    # holds a credit, or on a chain of flits a waiting class
    def wants(self, kind, edge):
        if self.open[kind] is not None:
            return True
        for index in KIND_CLASSES[kind]:
            queue = self.queues[index >> 2]
            if self.lp_credits[index] > 0 and queue.oldest(index & 3, edge) is not None:
                return True
            if self.chain and self.waiting(index):
                return True
        return False

    def class_due(self, index):
        count = self.rx_credits[index]
        return bool(count) and (self.rx_age[index] >= self.crd_timeout or count >= self.crd_threshold)

    def return_due(self):
        return any(self.class_due(index) for index in CLASS_INDICES)

    def choose_kind(self, edge):
        io_wanted = self.wants(KIND_IO, edge)
        cache_mem_wanted = self.wants(KIND_CACHE_MEM, edge) or self.return_due()
        if io_wanted and cache_mem_wanted:
            return KIND_IO if self.io_count < self.io_weight else KIND_CACHE_MEM
        if io_wanted:
            return KIND_IO
        if cache_mem_wanted:
            return KIND_CACHE_MEM
        return None

    def start_flit(self, kind, edge):
        self.flit = Flit(self.port, len(self.flits), kind, edge)
        self.flits.append(self.flit)
        self.beat = 0
        self.stats["flits"] += 1
        if kind == KIND_IO:
            self.io_count = min(self.io_count + 1, IO_COUNT_MAX)
        else:
            self.io_count = 0
        opened = self.open[kind]
        if opened is not None:
            message, index = opened
            self.flit.continued = message.images - index

    # Both slots of one beat against the credits held at the cycle start
    def decide_beat(self, edge):
        flit = self.flit
        kind = flit.kind
        credits = {index: self.lp_credits[index] for index in KIND_CLASSES[kind]}
        used = set()
        finished = []

        for slot in flit.beat_slots(self.beat):
            opened = self.open[kind]
            if opened is not None:
                if slot == 0:
                    continue
                message, index = opened
                flit.slots[slot] = (message, index)
                used.add((message.channel, message.halves[index]))
                if index + 1 == message.images:
                    self.open[kind] = None
                    finished.append(message)
                else:
                    self.open[kind] = (message, index + 1)
                continue

            message = self.choose_new(kind, slot, credits, used, edge)
            if message is None:
                continue
            flit.slots[slot] = (message, 0)
            used.add((message.channel, message.halves[0]))
            message.header = edge
            if message.images > 1:
                self.open[kind] = (message, 1)
            else:
                finished.append(message)

        for message in finished:
            message.last = edge
            self.frees.append((edge + SRAM_READ_DELAY, message))

        beat_slots = flit.beat_slots(self.beat)
        filled = sum(1 for slot in beat_slots if flit.slots[slot] is not None)
        self.stats["filled"] += filled
        self.stats["empty"] += len(beat_slots) - filled

        # Take the credit-return field with the decision of beat 7, so that
        # the next boundary already sees the returned class as empty.
        self.beat += 1
        if self.beat == BEATS:
            flit.credit_field = self.take_credit_field()
            flit.assemble()
            self.flit = None
            self.chain = True

    def choose_new(self, kind, slot, credits, used, edge):
        classes = KIND_CLASSES[kind]
        start = self.slot_pointer[kind]
        for step in range(len(classes)):
            position = (start + step) % len(classes)
            index = classes[position]
            if credits[index] == 0:
                continue
            queue = self.queues[index >> 2]
            message = queue.oldest(index & 3, edge)
            if message is None:
                continue
            if slot == 0 and not message.short:
                self.stats["slot0_passes"] += 1
                continue
            if (message.channel, message.halves[0]) in used:
                self.stats["half_passes"] += 1
                continue
            queue.take(index & 3)
            self.record(edge, "header", channel=message.channel, cls=message.cls,
                        number=message.number, slot=slot, flit=self.flit.number)
            credits[index] -= 1
            self.lp_credits[index] -= 1
            self.lp_credits_min = min(self.lp_credits_min, self.lp_credits[index])
            self.slot_pointer[kind] = (position + 1) % len(classes)
            return message
        return None

    # Receive credits and the credit-return field
    def update_rx_credits(self, rx_credit, edge):
        for index in CLASS_INDICES:
            if self.rx_credits[index]:
                self.rx_age[index] = min(self.rx_age[index] + 1, AGE_MAX)

        if rx_credit is not None:
            index, count = rx_credit
            if index not in CLASS_INDICES or not 1 <= count <= 15:
                raise ModelError(f"bad receive credit {rx_credit}")
            if self.rx_credits[index] == 0:
                self.rx_age[index] = 0
            self.rx_credits[index] += count
            self.record(edge, "receive", channel=index >> 2, cls=index & 3, count=count)
            if self.rx_credits[index] > RX_CREDIT_MAX:
                raise ModelError(f"receive credits of class {index} above {RX_CREDIT_MAX}")

    # While a return is due, only the due classes take part in the round robin
    def take_credit_field(self):
        due = self.return_due()
        for step in range(16):
            index = (self.rx_pointer + step) % 16
            count = self.rx_credits[index]
            if count and (not due or self.class_due(index)):
                self.record(self.edge, "return", channel=index >> 2, cls=index & 3, count=count)
                self.rx_credits[index] = 0
                self.rx_age[index] = 0
                self.rx_pointer = (index + 1) % 16
                return index | (count << 4)
        return NO_CLASS

    # Storage and crossbar credits once the last image is read
    def release(self, edge):
        done = [message for when, message in self.frees if when == edge]
        self.frees = [(when, message) for when, message in self.frees if when > edge]
        for lane, message in enumerate(done):
            self.queues[message.channel].free(message)
            message.returned = edge
            self.returns.append((edge, lane, message.channel, message.cls,
                                 image_credits(message.images)))

    def busy(self):
        return self.flit is not None or bool(self.frees) or bool(self.joins) \
            or self.receiving is not None


# Directed procedure of a case
def run_directed(port, io_weight, credits, messages, lookahead=LOOKAHEAD, gaps=None,
                 settle=SETTLE_CYCLES):
    model = Port(port, io_weight=io_weight, lookahead=lookahead, enable=False)
    crossbar = CrossbarCredits()

    # Grant link-partner credits
    for index, count in sorted(credits.items()):
        while count > 0:
            grant = min(15, count)
            model.clock(lp_grant=(index, grant))
            count -= grant

    # Send every message
    for number, (channel, cls, images, short) in enumerate(messages):
        crossbar.send(channel, cls, images)
        data = test_message_images(port, number, cls, images, short)
        for beat in message_beats(channel, cls, short, data):
            model.clock(beat=beat)
        if gaps is not None:
            for _ in range(gaps(number)):
                model.clock()

    # Settle, then enable
    for _ in range(settle):
        model.clock()
    model.enable = True

    run_out(model)
    for edge, lane, channel, cls, count in model.returns:
        crossbar.give_back(channel, cls, count)
    return model


# Run until no flit starts for a while
def run_out(model, link_up=True):
    last_start = model.edge
    started = len(model.flits)
    while model.busy() or model.edge - last_start < QUIET_CYCLES:
        model.clock(link_up=link_up)
        if len(model.flits) != started:
            started = len(model.flits)
            last_start = model.edge
        if model.edge > CYCLE_LIMIT:
            raise ModelError(f"port {model.port} still sending after {CYCLE_LIMIT} cycles")


@dataclass
class Step:
    kind: str
    values: tuple = ()
    line: int = 0


@dataclass
class Schedule:
    beats: dict
    grants: dict
    links: list
    starts: dict
    end: int
    receives: dict = field(default_factory=dict)


# Edges of a timed case, counted from the case's edge 0
def timed_schedule(port, steps):
    cursor = 0
    beats = {}
    grants = {}
    receives = {}
    links = []
    starts = {}
    number = 0
    link = True
    earliest = 0
    for step in steps:
        where = f"line {step.line}"
        if not link and step.kind != "linkup":
            raise ModelError(f"{where}: only 'linkup' may follow 'linkdown'")
        if step.kind in ("msg", "grant") and cursor < earliest:
            raise ModelError(f"{where}: edge {cursor} is less than {LINK_UP_LEAD} edges after the link-up")
        if step.kind == "msg":
            channel, cls, images, short = step.values
            starts[cursor] = (channel, cls, images, where)
            data = test_message_images(port, number, cls, images, short)
            for beat in message_beats(channel, cls, short, data):
                beats[cursor] = beat
                cursor += 1
            number += 1
        elif step.kind == "wait":
            cursor += step.values[0]
        elif step.kind == "grant":
            if cursor in grants:
                raise ModelError(f"{where}: second grant at edge {cursor}")
            grants[cursor] = step.values
        elif step.kind == "credit":
            if cursor in receives:
                raise ModelError(f"{where}: second receive credit at edge {cursor}")
            receives[cursor] = step.values
        elif step.kind == "linkdown":
            late = [edge for edge in grants if cursor - GRANT_BEFORE_DOWN < edge <= cursor]
            if late:
                raise ModelError(f"{where}: grant at edge {late[0]}, less than "
                                 f"{GRANT_BEFORE_DOWN} edges before the link-down")
            links.append((cursor, False))
            link = False
        elif step.kind == "linkup":
            if link:
                raise ModelError(f"{where}: 'linkup' without 'linkdown'")
            cursor += LINK_GAP
            links.append((cursor, True))
            link = True
            earliest = cursor + LINK_UP_LEAD
        else:
            raise ModelError(f"{where}: unknown step '{step.kind}'")
    if not link:
        raise ModelError("the case ends with the link down")
    return Schedule(beats, grants, links, starts, cursor, receives)


# Timed procedure of a case
def run_timed(port, io_weight, credits, steps, lookahead=LOOKAHEAD):
    model = Port(port, io_weight=io_weight, lookahead=lookahead, enable=True)
    crossbar = CrossbarCredits()
    schedule = timed_schedule(port, steps)
    returned = 0

    # Bring the link up with the case credits, then idle
    for index, count in sorted(credits.items()):
        while count > 0:
            grant = min(15, count)
            model.clock(lp_grant=(index, grant))
            count -= grant
    for _ in range(IDLE_CYCLES):
        model.clock()
    model.origin = model.edge + 1

    # Drive the case edge by edge. A message may use the crossbar credits of
    # messages freed RETURN_LEAD edges before its first beat, which leaves
    # the partition's return and the driver time to see it.
    link = True
    changes = dict(schedule.links)
    for offset in range(schedule.end + 1):
        link = changes.get(offset, link)
        if offset in schedule.starts:
            channel, cls, images, where = schedule.starts[offset]
            while returned < len(model.returns) and \
                    model.returns[returned][0] <= model.edge + 1 - RETURN_LEAD:
                edge, lane, returned_channel, returned_cls, count = model.returns[returned]
                crossbar.give_back(returned_channel, returned_cls, count)
                returned += 1
            try:
                crossbar.send(channel, cls, images)
            except ModelError as error:
                raise ModelError(f"{where}: {error} at case edge {offset}")
        model.clock(beat=schedule.beats.get(offset), lp_grant=schedule.grants.get(offset),
                    rx_credit=schedule.receives.get(offset), link_up=link)

    # The link-up edge cannot be timed from the case, so the window must be
    # still by then
    for down, up in zip(schedule.links[0::2], schedule.links[1::2]):
        moving = [event for event in model.events
                  if down[0] + LINK_QUIET <= event.edge - model.origin < up[0]
                  and event.kind in ("read", "removal", "join", "header")]
        if moving:
            raise ModelError(f"{moving[0].kind} at case edge {moving[0].edge - model.origin}, "
                             f"{LINK_QUIET} or more edges after the link-down")

    run_out(model)
    for edge, lane, channel, cls, count in model.returns[returned:]:
        crossbar.give_back(channel, cls, count)
    return model


def case_edge(model, edge):
    return edge - getattr(model, "origin", 0)


# Idle and busy latency
def idle_latency(channel=1, cls=0, images=1, short=1, lookahead=LOOKAHEAD):
    model = Port(0, enable=True, lookahead=lookahead)
    model.clock(lp_grant=(class_index(channel, cls), 1))
    for _ in range(8):
        model.clock()
    data = test_message_images(0, 0, cls, images, short)
    for beat in message_beats(channel, cls, short, data):
        model.clock(beat=beat)
    while model.busy() or model.messages[0].header is None:
        model.clock()
        if model.edge > CYCLE_LIMIT:
            raise ModelError("message never sent")
    return model.messages[0].latency


def busy_latency(io_weight=1, positions=range(12), lookahead=LOOKAHEAD):
    """Worst latency of one .cache message among .io traffic that follows
    a cache/mem flit, over the arrival times of the .cache message."""
    worst = 0
    for position in positions:
        for gap in (0, 1):
            model = Port(0, io_weight=io_weight, enable=True, lookahead=lookahead)
            for index, count in ((0, 15), (1, 15), (4, 1), (8, 1)):
                model.clock(lp_grant=(index, count))

            # Send a .mem message, then .io messages with the .cache one among them
            sends = [(2, 0, 1)] + [(0, number % 2, 3) for number in range(24)]
            sends.insert(1 + position, (1, 0, 1))
            for number, (channel, cls, images) in enumerate(sends):
                if channel == 1:
                    for _ in range(gap):
                        model.clock()
                data = test_message_images(0, number, cls, images, 1)
                for beat in message_beats(channel, cls, 1, data):
                    model.clock(beat=beat)

            while model.busy() or any(message.header is None for message in model.messages):
                model.clock()
                if model.edge > CYCLE_LIMIT:
                    raise ModelError("message never sent")
            cache = [message for message in model.messages if message.channel == 1][0]
            worst = max(worst, cache.latency)
    return worst


if __name__ == "__main__":
    for lookahead in (LOOKAHEAD, 2):
        print(f"arb_model: LOOKAHEAD {lookahead}")
        for channel in range(3):
            latency = idle_latency(channel, lookahead=lookahead)
            print(f"arb_model: idle latency {CHANNEL_NAMES[channel]} {latency} edges")
        for weight in (0, 1, 2, 4):
            latency = busy_latency(weight, lookahead=lookahead)
            print(f"arb_model: busy latency at .io weight {weight} {latency} edges")
    sys.exit(0)
