# Reference model tests

import random
import shutil
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent.parent / "model"
CASE_DIR = Path(__file__).resolve().parent / "cases"
sys.path.insert(0, str(MODEL_DIR))

import arb_model  # noqa: E402
import cases  # noqa: E402
from crc64 import crc64  # noqa: E402

GENERATOR = (1 << 64) | 0x42F0E1EBA9EA3693
ONES = (1 << 64) - 1


# Independent CRC by polynomial division over GF(2)
def crc_by_division(data, init=ONES):
    stream = 0
    length = 0
    for byte in data:
        for bit in range(8):
            stream = (stream << 1) | ((byte >> bit) & 1)
            length += 1
    remainder = (init << length) ^ (stream << 64)
    while remainder.bit_length() > 64:
        remainder ^= GENERATOR << (remainder.bit_length() - 65)
    return remainder


def reverse_byte(byte):
    return int(f"{byte:08b}"[::-1], 2)


def test_crc_catalogue_values():
    message = bytes(reverse_byte(byte) for byte in b"123456789")
    assert crc64(message, init=0) == 0x6C40DF5F0B497347
    assert crc64(message) ^ ONES == 0x62EC59E3F1A4F00A


def test_crc_matches_division():
    rng = random.Random(1)
    for length in (0, 1, 2, 8, 31, 242):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert crc64(data) == crc_by_division(data), f"length {length}"


def test_crc_detects_one_bit():
    data = bytearray(242)
    reference = crc64(data)
    data[100] ^= 0x10
    assert crc64(data) != reference


# Crossbar credits
def test_crossbar_credit_rounding_and_reserve():
    may_send = arb_model.crossbar_may_send
    assert arb_model.image_credits(5) == 6
    assert arb_model.image_credits(4) == 4
    assert may_send([0, 0, 0], [0, 0, 0], 0, 5)

    # Headers keep one credit for each other class
    assert may_send([29, 0, 0], [58, 0, 0], 0, 1)
    assert not may_send([30, 0, 0], [60, 0, 0], 0, 1)
    assert may_send([30, 0, 0], [60, 0, 0], 1, 1)
    assert may_send([30, 1, 0], [60, 2, 0], 2, 1)
    assert not may_send([30, 1, 1], [60, 2, 2], 2, 1)

    # Images keep six credits for each other class
    assert may_send([10, 0, 0], [110, 0, 0], 0, 5)
    assert not may_send([10, 0, 0], [112, 0, 0], 0, 5)
    assert may_send([10, 0, 0], [112, 0, 0], 1, 5)
    assert may_send([10, 1, 0], [112, 8, 0], 1, 1)
    assert not may_send([10, 1, 0], [112, 10, 0], 1, 1)


# Window sizes
@pytest.mark.parametrize("lookahead", range(2, 7))
def test_lookahead_accepted(lookahead):
    model = arb_model.Port(0, lookahead=lookahead)
    assert all(queue.lookahead == lookahead for queue in model.queues)


@pytest.mark.parametrize("lookahead", [1, 7])
def test_lookahead_refused(lookahead):
    with pytest.raises(arb_model.ModelError):
        arb_model.Port(0, lookahead=lookahead)


def test_class_limit():
    assert [arb_model.class_limit(lookahead) for lookahead in range(2, 7)] == [1, 1, 2, 3, 4]


# Latency
@pytest.mark.parametrize("lookahead", [5, 2])
@pytest.mark.parametrize("channel", [0, 1, 2])
def test_idle_latency(channel, lookahead):
    latency = arb_model.idle_latency(channel, lookahead=lookahead)
    print(f"idle latency {arb_model.CHANNEL_NAMES[channel]} at LOOKAHEAD {lookahead}: {latency} edges")
    assert latency == 7


@pytest.mark.parametrize("lookahead", [5, 2])
@pytest.mark.parametrize("weight, expected", [(0, 12), (1, 15), (2, 23), (4, 39)])
def test_busy_latency(weight, expected, lookahead):
    latency = arb_model.busy_latency(weight, lookahead=lookahead)
    print(f"busy latency at .io weight {weight}, LOOKAHEAD {lookahead}: {latency} edges")
    assert latency == expected


# Credit return on an idle port
def test_credit_return_starts_flit_on_idle_port():
    model = arb_model.Port(0, crd_timeout=10, crd_threshold=64)
    model.clock(rx_credit=(5, 3))
    for _ in range(30):
        model.clock()
    assert len(model.flits) == 1
    flit = model.flits[0]
    print(f"credit return: flit started at edge {flit.start}")
    assert flit.kind == arb_model.KIND_CACHE_MEM and flit.start == 12
    assert flit.slots == [None] * arb_model.SLOTS
    assert int.from_bytes(flit.data[240:242], "little") == 5 | (3 << 4)
    assert not any(model.rx_credits)


def test_credit_threshold_makes_return_due_at_once():
    model = arb_model.Port(0, crd_timeout=200, crd_threshold=8)
    model.clock(rx_credit=(9, 8))
    for _ in range(20):
        model.clock()
    assert [flit.start for flit in model.flits] == [2]


# Rules at LOOKAHEAD 2, restated from the state after the previous edge
class RotationRules:
    def __init__(self):
        self.rotations = 0
        self.first_reads = 0
        self.removed_ages = []

    def before(self, model):
        self.seen = len(model.events)
        self.state = []
        for queue in model.queues:
            held = {cls: queue.window[cls][0].message for cls in range(3) if queue.window[cls]}
            waiting = {cls: queue.lists[cls][0].number for cls in range(3)
                       if queue.lists[cls] and not queue.window[cls]}
            self.state.append((held, waiting, model.channel_credits(queue.channel), queue.read_pointer))

    def after(self, model):
        edge = model.edge
        events = model.events[self.seen:]
        for channel, (held, waiting, credits, pointer) in enumerate(self.state):
            order = [(pointer + step) % 3 for step in range(3)]
            read = None
            removal = None
            if len(held) < 2:
                read = next(((cls, waiting[cls]) for cls in order if cls in waiting), None)
            elif not any(credits[cls] for cls in held):
                incoming = [cls for cls in order if cls in waiting and credits[cls]]
                if incoming:
                    read = (incoming[0], waiting[incoming[0]])
                    removed = next(cls for cls in order if cls in held)
                    removal = (removed, held[removed].number)
            reads = [(event.cls, event.number) for event in events
                     if event.kind == "read" and event.channel == channel]
            removals = [(event.cls, event.number) for event in events
                        if event.kind == "removal" and event.channel == channel]
            assert reads == ([read] if read else []), f"edge {edge} {arb_model.CHANNEL_NAMES[channel]} read"
            assert removals == ([removal] if removal else []), f"edge {edge} removal"
            if removal:
                self.rotations += 1
                self.removed_ages.append(edge - held[removal[0]].read)
                queue = model.queues[channel]
                assert not queue.window[removal[0]]
                assert queue.lists[removal[0]][0].number == removal[1], "removed message not at the front"
            elif read:
                self.first_reads += 1
            moved = (read[0] + 1) % 3 if read else pointer
            assert model.queues[channel].read_pointer == moved, f"edge {edge} read pointer"


# Rule 9, restated from the state after the previous edge: while any class is
# due the field's class is chosen round robin over the due classes, otherwise
# over the classes that hold any
class CreditRules:
    def __init__(self):
        self.fields = 0
        self.due_first = 0
        self.turns = 0

    def before(self, model):
        self.taking = model.flit is not None and model.beat == arb_model.BEATS - 1
        self.counts = list(model.rx_credits)
        self.pointer = model.rx_pointer
        self.holders = [index for index in arb_model.CLASS_INDICES if model.rx_credits[index]]
        self.due = [index for index in self.holders
                    if model.rx_age[index] >= model.crd_timeout or model.rx_credits[index] >= model.crd_threshold]
        self.flit = model.flit

    def first_from_pointer(self, request):
        later = [index for index in request if index >= self.pointer]
        return (later or request or [arb_model.NO_CLASS])[0]

    def after(self, model):
        if not self.taking:
            return
        index = self.first_from_pointer(self.due or self.holders)
        count = self.counts[index] if index != arb_model.NO_CLASS else 0
        assert self.flit.credit_field == index | (count << 4), f"edge {model.edge} credit field"
        self.fields += 1
        if self.due and index != self.first_from_pointer(self.holders):
            self.due_first += 1
        if self.holders and not self.due:
            self.turns += 1


# Random traffic
class RandomRun:
    def __init__(self, seed, cycles, lookahead=arb_model.LOOKAHEAD, grant_rate=0.15):
        self.rng = random.Random(seed)
        rng = self.rng
        self.port_number = rng.randrange(4)
        self.model = arb_model.Port(
            self.port_number, io_weight=rng.choice([0, 1, 2, 4]), lookahead=lookahead,
            crd_timeout=rng.choice([4, 16, 32]), crd_threshold=rng.choice([8, 64]))
        self.grant_rate = grant_rate
        self.rule_check = RotationRules() if lookahead == 2 else None
        self.credit_check = CreditRules()
        self.crossbar = arb_model.CrossbarCredits()
        self.classes = rng.sample(arb_model.CLASS_INDICES, rng.randint(2, 9))
        self.load = rng.choice([0.3, 0.6, 1.0])
        self.beats = []
        self.returned = 0
        self.rx_given = [0] * 16
        self.cycles = cycles
        self.tx_ready_low = 0

    def clock(self, sending):
        rng = self.rng
        model = self.model
        if not self.beats and sending and rng.random() < self.load:
            index = rng.choice(self.classes)
            channel, cls = index >> 2, index & 3
            images = rng.randint(1, 5)
            short = rng.randint(0, 1)
            if self.crossbar.may_send(channel, cls, images):
                self.crossbar.send(channel, cls, images)
                number = len(model.messages) + (1 if model.receiving else 0)
                data = arb_model.test_message_images(self.port_number, number, cls, images, short)
                self.beats = arb_model.message_beats(channel, cls, short, data)
        beat = self.beats.pop(0) if self.beats else None

        grant = None
        if sending and rng.random() < self.grant_rate:
            index = rng.choice(self.classes)
            count = rng.randint(1, 15)
            if model.lp_credits[index] + count <= arb_model.LP_CREDIT_MAX:
                grant = (index, count)

        rx_credit = None
        if sending and rng.random() < 0.05:
            rx_credit = (rng.choice(arb_model.CLASS_INDICES), rng.randint(1, 15))
            self.rx_given[rx_credit[0]] += rx_credit[1]

        tx_ready = rng.random() > 0.1
        if not tx_ready:
            self.tx_ready_low += 1
        self.step(beat=beat, lp_grant=grant, rx_credit=rx_credit, tx_ready=tx_ready)

        for edge, lane, channel, cls, count in model.returns[self.returned:]:
            self.crossbar.give_back(channel, cls, count)
        self.returned = len(model.returns)

        for queue in model.queues:
            assert 0 <= queue.descriptors <= arb_model.DESCRIPTORS
            assert all(0 <= cells <= arb_model.CELLS_PER_HALF for cells in queue.cells)
            assert queue.window_size() <= queue.lookahead
            limit = max(1, queue.lookahead - 2)
            assert all(len(entries) <= limit for entries in queue.window)
        assert min(model.lp_credits) >= 0

    def step(self, **inputs):
        if self.rule_check is not None:
            self.rule_check.before(self.model)
        self.credit_check.before(self.model)
        self.model.clock(**inputs)
        self.credit_check.after(self.model)
        if self.rule_check is not None:
            self.rule_check.after(self.model)

    def run(self):
        for _ in range(self.cycles):
            self.clock(sending=True)
        while self.beats:
            self.clock(sending=False)

        # Grant what every class still needs, then drain
        model = self.model
        for limit in range(20000):
            waiting = {}
            for message in model.messages:
                if message.header is None:
                    waiting[message.index] = waiting.get(message.index, 0) + 1
            if not waiting and not model.busy() and not any(model.rx_credits):
                break
            grant = None
            for index, count in waiting.items():
                if model.lp_credits[index] < count and model.lp_credits[index] + 15 <= 255:
                    grant = (index, min(15, count))
                    break
            self.step(lp_grant=grant)
        else:
            pytest.fail("random run did not drain")
        for _ in range(8):
            self.step()
        return model


def expected_halves(messages):
    next_half = [0, 0, 0]
    halves = {}
    for message in sorted(messages, key=lambda message: message.number):
        halves[message.number] = [(next_half[message.channel] + index) % 2
                                  for index in range(message.images)]
        next_half[message.channel] ^= message.images & 1
    return halves


def check_invariants(model, rx_given):
    halves = expected_halves(model.messages)
    placed = {}
    open_message = {arb_model.KIND_IO: None, arb_model.KIND_CACHE_MEM: None}
    header_order = {}
    returned = [0] * 16

    for flit in model.flits:
        data = flit.data
        assert data is not None, f"flit {flit.number} never assembled"
        assert len(data) == arb_model.FLIT_BYTES
        assert data[0] & 3 == flit.kind and data[0] >> 2 == flit.continued and data[1] == 0
        assert data[250:256] == bytes(6)
        assert int.from_bytes(data[242:250], "little") == crc_by_division(data[0:242])

        field = int.from_bytes(data[240:242], "little")
        index, count = field & 15, field >> 4
        if index == arb_model.NO_CLASS:
            assert count == 0
        else:
            assert index in arb_model.CLASS_INDICES and count > 0
            returned[index] += count
        assert index != arb_model.NO_CLASS or any(flit.slots), f"flit {flit.number} carries nothing"

        # Data follow their header, also into the next flit of the kind
        pending, expected_image = open_message[flit.kind] or (None, 0)
        carried = pending
        leading = 0
        for slot in range(arb_model.SLOTS):
            entry = flit.slots[slot]
            image_bytes = data[16 * slot:16 * slot + 16] if slot else data[2:16]
            if entry is None:
                assert image_bytes == bytes(len(image_bytes)), f"slot {slot} not zero"
                assert pending is None or slot == 0, "gap inside a message"
                continue
            message, image = entry
            expected = message.data[image] if slot else message.data[image][0:14]
            assert image_bytes == expected
            assert (message.channel == 0) == (flit.kind == arb_model.KIND_IO)
            key = (message.number, image)
            assert key not in placed, f"image {key} sent twice"
            placed[key] = (flit.number, slot)
            if pending is not None:
                assert slot != 0
                assert (message.number, image) == (pending.number, expected_image)
                if leading == slot - 1 and pending is carried:
                    leading = slot
            else:
                assert image == 0, "data image without its header"
                if slot == 0:
                    assert message.short, "full header in slot 0"
                header_order.setdefault(message.index, []).append(message.number)
            pending = message if image + 1 < message.images else None
            expected_image = image + 1
        assert flit.continued == leading
        open_message[flit.kind] = (pending, expected_image) if pending is not None else None

        # Half rule
        for beat in range(arb_model.BEATS):
            used = []
            for slot in flit.beat_slots(beat):
                if flit.slots[slot] is not None:
                    message, image = flit.slots[slot]
                    used.append((message.channel, halves[message.number][image]))
            assert len(used) == len(set(used)), \
                f"flit {flit.number} beat {beat} takes two images of one half"

    # Every image once, classes in order, credits returned once
    for message in model.messages:
        for image in range(message.images):
            assert (message.number, image) in placed, f"message {message.number} lost"
        assert message.read >= message.accepted + 2
        assert message.header >= message.read + 2
        assert message.returned == message.last + 1
    for index, numbers in header_order.items():
        assert numbers == sorted(numbers), f"class {index} out of order"
    assert returned == rx_given
    lanes = {}
    for edge, lane, channel, cls, count in model.returns:
        lanes.setdefault(edge, []).append(lane)
    assert all(sorted(used) == list(range(len(used))) and len(used) <= 2 for used in lanes.values())
    assert len(model.returns) == len(model.messages)


@pytest.mark.parametrize("seed", range(8))
def test_random_traffic(seed):
    run = RandomRun(seed, cycles=2000)
    model = run.run()
    check_invariants(model, run.rx_given)
    fill = model.stats["filled"] / max(1, model.stats["filled"] + model.stats["empty"])
    print(f"seed {seed}: port {run.port_number} weight {model.io_weight} "
          f"{len(model.messages)} messages {len(model.flits)} flits fill {fill:.0%} "
          f"half passes {model.stats['half_passes']}")
    assert model.lp_credits_min >= 0
    assert len(model.messages) > 100


@pytest.mark.parametrize("seed", range(8))
def test_random_traffic_at_2(seed):
    run = RandomRun(100 + seed, cycles=2000, lookahead=2, grant_rate=0.05)
    model = run.run()
    check_invariants(model, run.rx_given)
    rules = run.rule_check
    fill = model.stats["filled"] / max(1, model.stats["filled"] + model.stats["empty"])
    print(f"seed {seed}: {len(model.messages)} messages, fill {fill:.0%}, {rules.first_reads} first reads, "
          f"{rules.rotations} rotations, removed entries read {sorted(set(rules.removed_ages))} edges before")
    assert rules.rotations == model.stats["rotations"]
    assert len(model.messages) > 100


# Both arms of rule 9 are met in random traffic, and a due class often goes
# ahead of a holding class that the pointer reaches first
def test_credit_field_rule_in_random_traffic():
    fields = due_first = turns = 0
    for seed in range(8):
        run = RandomRun(300 + seed, cycles=2000)
        run.run()
        fields += run.credit_check.fields
        due_first += run.credit_check.due_first
        turns += run.credit_check.turns
    print(f"{fields} credit fields, {due_first} with a due class ahead of the pointer's holder, "
          f"{turns} with none due")
    assert due_first >= 10 and turns > 100


# A rotation at r never removes the entry read at r-1, because that read moved
# the read pointer past its class, so the other entry comes first
def test_rotation_never_removes_newest_read():
    ages = set()
    rotations = 0
    for seed in range(8):
        run = RandomRun(200 + seed, cycles=1000, lookahead=2, grant_rate=0.04)
        run.run()
        ages |= set(run.rule_check.removed_ages)
        rotations += run.rule_check.rotations
    print(f"{rotations} rotations, removed entries read {sorted(ages)} edges before")
    assert rotations > 100
    assert min(ages) >= 2


# Directed cases
def case_models(name, lookahead=arb_model.LOOKAHEAD):
    return cases.run_case(CASE_DIR / f"{name}.case", lookahead)


def is_timed(path):
    return any(port["timed"] for port in cases.parse_case(path).values())


DIRECTED = sorted(path for path in CASE_DIR.glob("*.case") if not is_timed(path))
TIMED = sorted(path for path in CASE_DIR.glob("*.case") if is_timed(path))


def test_directed_files_current():
    assert cases.main(["--check"]) == 0


@pytest.mark.parametrize("suffix", [".flits", ".la2.flits"])
def test_check_fails_on_damaged_file(tmp_path, suffix):
    for name in ("io_alone.case", "io_alone.flits", "io_alone.la2.flits"):
        shutil.copy(CASE_DIR / name, tmp_path)
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 0
    target = tmp_path / f"io_alone{suffix}"
    lines = target.read_text().splitlines()
    lines[1] = lines[1][:-1] + ("0" if lines[1][-1] != "0" else "1")
    target.write_text("\n".join(lines) + "\n")
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 1


def test_check_fails_on_damaged_start_edge(tmp_path):
    for name in ("removal_join.case", "removal_join.flits", "removal_join.la2.flits"):
        shutil.copy(CASE_DIR / name, tmp_path)
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 0
    target = tmp_path / "removal_join.la2.flits"
    text = target.read_text().replace("start 0 0 10\n", "start 0 0 11\n")
    assert text != target.read_text()
    target.write_text(text)
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 1


def test_check_fails_on_missing_or_orphan_file(tmp_path):
    shutil.copy(CASE_DIR / "io_alone.case", tmp_path)
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 1
    shutil.copy(CASE_DIR / "io_alone.flits", tmp_path / "io_alone.flits")
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 1
    shutil.copy(CASE_DIR / "io_alone.la2.flits", tmp_path / "io_alone.la2.flits")
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 0
    shutil.copy(CASE_DIR / "mem_alone.la2.flits", tmp_path / "mem_alone.la2.flits")
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 1


@pytest.mark.parametrize("line", [
    "msg 0 0 6 1", "msg 3 0 1 1", "credits 3 4", "weight 16", "port 4", "send 0 0 1 1", "msg 0 0 1",
    "wait 3", "grant 0 1", "credit 0 1", "linkdown",
])
def test_case_parser_rejects(tmp_path, line):
    (tmp_path / "bad.case").write_text(f"credits 0 4\n{line}\n")
    assert cases.main(["--dir", str(tmp_path)]) == 1


@pytest.mark.parametrize("lines", [
    "msg 0 0 1 1\ntimed",
    "timed\ntimed",
    "timed\nwait 0",
    "timed\ngrant 3 1",
    "timed\ngrant 0 16",
    "timed\ngrant 0 1\ngrant 1 1",
    "timed\ncredit 3 1",
    "timed\ncredit 0 16",
    "timed\ncredit 0 0",
    "timed\ncredit 0 1\ncredit 1 1",
    "timed\nlinkup",
    "timed\nlinkdown",
    "timed\nlinkdown\nmsg 0 0 1 1\nlinkup",
    "timed\ngrant 0 1\nwait 1\nlinkdown\nlinkup",
    "timed\nlinkdown\nlinkup\nwait 3\ngrant 0 1",
    "timed\nlinkdown\nlinkup\nmsg 0 0 1 1",
    "timed\nmsg 0 0 1 1\nport 1\nlinkdown\nlinkup",
])
def test_timed_case_parser_rejects(tmp_path, lines):
    (tmp_path / "bad.case").write_text(f"credits 0 4\n{lines}\n")
    assert cases.main(["--dir", str(tmp_path)]) == 1


def test_timed_case_accepts_edges_at_their_limits(tmp_path):
    text = "timed\ncredits 0 4\ngrant 1 1\nwait 2\nlinkdown\nlinkup\nwait 4\ngrant 0 1\nmsg 0 0 1 1\n"
    (tmp_path / "edge.case").write_text(text)
    assert cases.main(["--dir", str(tmp_path)]) == 0


def test_link_down_with_a_flit_in_flight_is_outside_the_model(tmp_path):
    for wait in (5, 18):
        text = f"timed\ncredits 0 4\nmsg 0 0 1 1\nwait {wait}\nlinkdown\nlinkup\n"
        (tmp_path / "late.case").write_text(text)
        with pytest.raises(cases.CaseError, match="outside the model"):
            cases.run_case(tmp_path / "late.case")
    (tmp_path / "late.case").write_text("timed\ncredits 0 4\nmsg 0 0 1 1\nwait 19\nlinkdown\nlinkup\n")
    assert len(cases.run_case(tmp_path / "late.case")[0].flits) == 1


def test_timed_case_counts_returned_crossbar_credits(tmp_path):
    base = "timed\n" + "msg 0 0 1 1\n" * 30 + "msg 0 1 1 1\nmsg 0 2 1 1\ngrant 0 1\n"
    (tmp_path / "soon.case").write_text(base + "wait 8\nmsg 0 0 1 1\n")
    with pytest.raises(cases.CaseError, match="crossbar credits"):
        cases.run_case(tmp_path / "soon.case")
    (tmp_path / "later.case").write_text(base + "wait 40\nmsg 0 0 1 1\n")
    assert len(cases.run_case(tmp_path / "later.case")[0].messages) == 33


def test_case_over_crossbar_credits_rejected(tmp_path):
    lines = ["credits 0 40"] + ["msg 0 0 1 1"] * 31
    (tmp_path / "full.case").write_text("\n".join(lines) + "\n")
    assert cases.main(["--dir", str(tmp_path)]) == 1


@pytest.mark.parametrize("lookahead", [5, 2])
@pytest.mark.parametrize("path", DIRECTED + TIMED, ids=lambda path: path.stem)
def test_directed_case_invariants(path, lookahead):
    for port, model in cases.run_case(path, lookahead).items():
        sent = [message for message in model.messages if message.header is not None]
        for message in sent:
            assert message.last is not None
        check_partial(model)
        check_sent_once_in_order(model)


def check_partial(model):
    returns = [event.index | (event.count << 4) for event in model.events if event.kind == "return"]
    fields = [int.from_bytes(flit.data[240:242], "little") for flit in model.flits]
    assert [field for field in fields if field != arb_model.NO_CLASS] == returns
    if not any(event.kind == "receive" for event in model.events):
        assert not returns
    for flit in model.flits:
        assert flit.data is not None
        for slot, entry in enumerate(flit.slots):
            if slot == 0 and entry is not None:
                assert entry[0].short and entry[1] == 0


# Read the flits back: every header once, each class in message order, and
# the class's unsent messages only after its last sent one
def check_sent_once_in_order(model):
    seen = []
    for flit in model.flits:
        for entry in flit.slots:
            if entry is not None and entry[1] == 0:
                seen.append(entry[0])
    numbers = [message.number for message in seen]
    assert len(numbers) == len(set(numbers)), "a message sent twice"
    for index in arb_model.CLASS_INDICES:
        sent = [message.number for message in seen if message.index == index]
        assert sent == sorted(sent), f"class {index} out of order"
        unsent = [message.number for message in model.messages
                  if message.index == index and message.header is None]
        assert not sent or not unsent or max(sent) < min(unsent)
    headers = [event.number for event in model.events if event.kind == "header"]
    assert sorted(headers) == sorted(numbers)


@pytest.mark.parametrize("lookahead", [5, 2])
@pytest.mark.parametrize("path", DIRECTED, ids=lambda path: path.stem)
def test_directed_case_ignores_driver_timing(path, lookahead):
    rng = random.Random(path.stem)
    for port, settings in cases.parse_case(path).items():
        arguments = (port, settings["weight"], settings["credits"], settings["messages"], lookahead)
        plain = arb_model.run_directed(*arguments)
        spaced = arb_model.run_directed(*arguments, gaps=lambda number: rng.randint(0, 3),
                                        settle=40 + rng.randrange(60))
        assert [flit.hex() for flit in plain.flits] == [flit.hex() for flit in spaced.flits]


# The timed cases depend on the exact edges, which the bench keeps to
def test_timed_case_depends_on_its_edges(tmp_path):
    text = (CASE_DIR / "removal_join.case").read_text()
    moved = text.replace("msg 0 2 1 1\nmsg 0 0 2 1\n", "msg 0 2 1 1\nwait 1\nmsg 0 0 2 1\n", 1)
    assert moved != text
    (tmp_path / "moved.case").write_text(moved)
    plain = case_models("removal_join", 2)[0]
    shifted = cases.run_case(tmp_path / "moved.case", 2)[0]
    starts = [flit.start - plain.origin for flit in plain.flits]
    assert starts != [flit.start - shifted.origin for flit in shifted.flits]


def kinds(model):
    return "".join("I" if flit.kind == arb_model.KIND_IO else "C" for flit in model.flits)


def test_weights_order_flit_kinds():
    assert kinds(case_models("weight_0")[0]).startswith("CCCCI")
    assert kinds(case_models("weight_1")[0]).startswith("ICICICIC")
    assert kinds(case_models("weight_2")[0]).startswith("IICIICI")
    assert kinds(case_models("weight_4")[0]).startswith("IIIICII")


def test_continuation_over_io_flit():
    model = case_models("continue_across_io")[0]
    pattern = kinds(model)
    continued = [flit.number for flit in model.flits
                 if flit.kind == arb_model.KIND_CACHE_MEM and flit.continued]
    assert continued, "no cache/mem flit continues a message"
    assert pattern[continued[0] - 1] == "I"


def test_blocked_class_does_not_stop_its_channel():
    model = case_models("blocked_class")[0]
    for message in model.messages:
        assert (message.header is None) == (message.index == 4)
    model = case_models("two_classes_blocked")[0]
    for message in model.messages:
        assert (message.header is None) == (message.index in (8, 9))


def test_directed_features_exercised():
    assert case_models("half_rule")[0].stats["half_passes"] > 0
    assert case_models("slot0_short")[0].stats["slot0_passes"] > 0
    model = case_models("two_channel_headers")[0]
    assert model.stats["filled"] >= 40
    models = case_models("four_ports")
    assert sorted(models) == [0, 1, 2, 3]
    assert all(model.flits for model in models.values())


# Timed cases: each hits its scenario at LOOKAHEAD 2, with the edges from
# case edge 0
def case_events(model, kind, channel=None):
    return [event for event in model.events
            if event.kind == kind and (channel is None or event.channel == channel)
            and event.edge >= model.origin]


def edge(model, event):
    return event.edge - model.origin


# The interface specification's example of a later read at 2: classes 0, 2
# (no credit), 1 and 0 again join at consecutive edges
@pytest.mark.parametrize("credits, latency", [(1, 9), (4, 11)])
def test_later_read_example_at_2(tmp_path, credits, latency):
    (tmp_path / "late.case").write_text(
        f"timed\ncredits 0 {credits}\ncredits 1 4\nmsg 0 0 1 1\nmsg 0 2 1 1\nmsg 0 1 1 1\nmsg 0 0 1 1\n")
    model = cases.run_case(tmp_path / "late.case", 2)[0]
    message = model.messages[2]
    measured = message.header + arb_model.CAPTURE_DELAY - (message.accepted + 2)
    print(f"class 0 with {credits} credits: the class 1 message takes {measured} edges, "
          f"read {[read - model.origin for read in message.reads]}")
    assert measured == latency
    assert [event.how for event in model.events if event.kind == "read" and event.number == 2] == \
        ["rotation" if credits == 1 else "first"]


@pytest.mark.parametrize("path", TIMED, ids=lambda path: path.stem)
def test_timed_case_has_no_rotation_at_5(path):
    for model in cases.run_case(path, 5).values():
        assert model.stats["rotations"] == 0
        assert all(len(message.reads) == 1 for message in model.messages if message.header is not None)


def test_third_class_flows_by_rotation():
    model = case_models("rotation_third_flows", 2)[0]
    removals = case_events(model, "removal", 2)
    flowing = [message for message in model.messages if message.index == 10]
    print("removals at", [(edge(model, event), event.index) for event in removals])
    assert [event.index for event in removals] == [8, 9, 8, 9]
    assert all(message.header is not None for message in flowing)
    rotation_reads = [event for event in case_events(model, "read", 2) if event.how == "rotation"]
    assert [event.number for event in rotation_reads] == [message.number for message in flowing][:4]
    assert [edge(model, event) for event in rotation_reads] == [edge(model, event) for event in removals]

    # The fourth rotation removed class 1, which is read again after its credit and then sent
    grant = [event for event in case_events(model, "grant") if event.index == 9][0]
    removed = [message for message in model.messages if message.index == 9][0]
    assert edge(model, grant) == edge(model, removals[3]) + 1
    assert len(removed.reads) == 3 and removed.reads[-1] > grant.edge
    assert removed.header == removed.reads[-1] + 2
    assert all(message.header is None or message.header > model.origin + 80
               for message in model.messages if message.index == 8)


def test_credit_to_removed_class():
    model = case_models("credit_to_removed", 2)[0]
    removals = {event.channel: edge(model, event) for event in case_events(model, "removal")}
    grants = {event.channel: edge(model, event) for event in case_events(model, "grant") if event.cls == 0}
    headers = {event.channel: edge(model, event) for event in case_events(model, "header") if event.cls == 0}
    print(f"removals {removals}, grants to class 0 {grants}, class 0 headers {headers}")

    # .io: the credit at the removal edge, .mem: one edge later
    assert removals[0] == grants[0] and removals[2] + 1 == grants[2]

    # .cache: the credit one edge before stops the rotation, and the entry is sent at that edge
    assert 1 not in removals
    assert headers[1] == grants[1] + 1
    joined = [edge(model, event) for event in case_events(model, "join", 1) if event.cls == 2]
    assert joined == [grants[1]]

    # The removed entry is read again and sent once, after the incoming class
    for channel in (0, 2):
        removed = [message for message in model.messages if message.channel == channel and message.cls == 0]
        assert len(removed) == 1 and len(removed[0].reads) == 2
        assert removed[0].header > removed[0].reads[1]


def test_removal_joins():
    model = case_models("removal_join", 2)[0]
    removals = {event.channel: event for event in case_events(model, "removal")}
    assert sorted(removals) == [0, 1, 2]
    joins = {}
    for event in case_events(model, "join"):
        if event.cls == 0 and event.number not in [removal.number for removal in removals.values()]:
            joins[event.channel] = event
    print({channel: (edge(model, removals[channel]), edge(model, joins[channel]), joins[channel].empty)
           for channel in joins})

    # .io: the next message joins an empty list at the removal edge
    assert edge(model, joins[0]) == edge(model, removals[0]) and joins[0].empty

    # .cache: it joins one edge later, behind the removed message
    assert edge(model, joins[1]) == edge(model, removals[1]) + 1 and not joins[1].empty

    # .mem: it joined two edges before, so the list was not empty at the removal
    assert edge(model, joins[2]) == edge(model, removals[2]) - 2

    # The removed message still goes first in its class
    for channel in (0, 1, 2):
        first, second = [message for message in model.messages if message.channel == channel and message.cls == 0]
        assert first.number == removals[channel].number
        assert first.header < second.header


def test_removal_beside_a_read_in_flight():
    model = case_models("removal_read_in_flight", 2)[0]
    removals = case_events(model, "removal")
    assert [event.cls for event in removals] == [0, 1, 2]
    for removal in removals:
        reads = {event.cls: edge(model, event) for event in case_events(model, "read", removal.channel)
                 if event.edge < removal.edge}
        removed = edge(model, removal)
        others = [cls for cls in reads if cls != removal.cls]
        print(f"{arb_model.CHANNEL_NAMES[removal.channel]}: removal at {removed}, reads {reads}")
        assert reads[removal.cls] == removed - 2
        assert [reads[cls] for cls in others] == [removed - 1]


def test_rotation_on_port_2():
    model = case_models("rotation_port2", 2)[2]
    removals = case_events(model, "removal")
    reads = case_events(model, "read")
    print("removals", [(event.channel, event.cls, edge(model, event)) for event in removals])
    assert [(event.channel, event.cls) for event in removals] == [(0, 2), (1, 1)]
    for removal in removals:
        rotation = [event for event in reads if event.edge == removal.edge and event.channel == removal.channel]
        assert [event.how for event in rotation] == ["rotation"]

        # In .io the class coming in comes first from the pointer, ahead of the removed class
        assert rotation[0].cls == {0: 1, 1: 2}[removal.channel]

        # Nothing of the removed class joins at the removal edge, and its message goes once
        assert not [event for event in case_events(model, "join", removal.channel)
                    if event.edge == removal.edge and event.cls == removal.cls]
        headers = [event for event in case_events(model, "header", removal.channel) if event.number == removal.number]
        assert len(headers) == 1 and headers[0].edge > removal.edge
    assert all(message.last is not None for message in model.messages)


def test_link_down_at_removal():
    model = case_models("linkdown_removal", 2)[0]
    downs = [edge(model, event) for event in case_events(model, "link_down")]
    removals = {event.channel: edge(model, event) for event in case_events(model, "removal")
                if edge(model, event) < downs[-1] + 2}
    joins = {event.channel: edge(model, event) for event in case_events(model, "join") if event.cls == 2}
    print(f"link-downs {downs}, removals {removals}, joins of class 2 {joins}")

    # .io: the link falls at the removal edge, and the rotation still takes place
    assert removals[0] == downs[0]

    # .cache: it falls at the edge before, which clears the incoming class's counter
    assert 1 not in removals and joins[1] == downs[1]

    # .mem: it falls one edge after the removal, with the new read in flight
    assert removals[2] + 1 == downs[2]

    # Every message is sent once after the link comes back
    ups = [edge(model, event) for event in case_events(model, "link_up")]
    assert len(ups) == 3
    assert all(message.header - model.origin > ups[-1] for message in model.messages)


def test_rotations_with_every_record_in_use():
    model = case_models("full_records_rotation", 2)[0]
    removals = case_events(model, "removal", 1)
    assert [event.cls for event in removals] == [0, 1]
    held = {}
    for event in removals:
        accepted = [message for message in model.messages
                    if message.accepted < event.edge and (message.returned is None or message.returned > event.edge)]
        held[edge(model, event)] = len(accepted)
    print(f"messages held in the .cache queue at each removal: {held}")
    assert held[edge(model, removals[0])] == arb_model.DESCRIPTORS
    for event in removals:
        message = model.messages[event.number]
        assert len(message.reads) == 2 and message.header > message.reads[1]


@pytest.mark.parametrize("lookahead", [5, 2])
def test_refill_of_a_full_queue(lookahead):
    model = case_models("cell_refill", lookahead)[0]
    sent, refill = model.messages[4], model.messages[32]
    held = [message for message in model.messages[:32] if message.header is None or message.header > refill.accepted]
    print(f"message 4 sent at case edge {sent.header - model.origin}, refill accepted at "
          f"{refill.accepted - model.origin} with {len(held)} messages held")
    assert sent.returned < refill.accepted - arb_model.RETURN_LEAD
    assert len(held) == 31 and sum(message.images for message in held) == 124
    assert all(message.header is not None for message in model.messages)


# One channel kept full of one- and two-image messages of random classes, or
# of one-image messages of one class with a full header on every third: the
# last beats of a flit can take every landed entry of the channel, and the
# next flit of the chain still starts at the boundary while a class waits
def flit_gaps(lookahead, seed, one_class=False, cycles=3000):
    rng = random.Random(seed)
    model = arb_model.Port(0, io_weight=2, lookahead=lookahead)
    crossbar = arb_model.CrossbarCredits()
    for index in (0, 1, 2):
        for _ in range(8):
            model.clock(lp_grant=(index, 15))
    beats = []
    returned = 0
    sent = 0
    for _ in range(cycles):
        if not beats:
            if one_class:
                cls, images, short = 2, 1, 0 if sent % 3 == 2 else 1
            else:
                cls, images, short = rng.randrange(3), rng.choice([1, 1, 2]), 1
            if crossbar.may_send(0, cls, images):
                crossbar.send(0, cls, images)
                number = len(model.messages) + (1 if model.receiving else 0)
                data = arb_model.test_message_images(0, number, cls, images, short)
                beats = arb_model.message_beats(0, cls, short, data)
                sent += 1
        low = min((0, 1, 2), key=lambda index: model.lp_credits[index])
        model.clock(beat=beats.pop(0) if beats else None,
                    lp_grant=(low, 15) if model.lp_credits[low] < 200 else None)
        for edge, lane, channel, cls, count in model.returns[returned:]:
            crossbar.give_back(channel, cls, count)
        returned = len(model.returns)
    starts = [flit.start for flit in model.flits if flit.start > 300]
    waiting = sum(len(messages) for queue in model.queues for messages in queue.lists)
    return [later - earlier for earlier, later in zip(starts, starts[1:]) if later - earlier > 8], waiting, len(starts)


@pytest.mark.parametrize("lookahead", [2, 3, 4, 5, 6])
@pytest.mark.parametrize("one_class", [False, True])
def test_one_channel_of_small_messages_keeps_a_flit_in_8_edges(lookahead, one_class):
    gaps, waiting, flits = flit_gaps(lookahead, 1, one_class)
    print(f"LOOKAHEAD {lookahead}, {'one class' if one_class else 'random classes'}: "
          f"{flits} flits, {len(gaps)} late starts, {waiting} messages left")
    assert gaps == [] and waiting >= 3 and flits > 300


# The class that reaches the threshold goes out in the flit that its due
# return starts, ahead of eight holding classes from the pointer at class 0
def test_due_class_first():
    model = case_models("due_class_first")[0]
    receives = case_events(model, "receive")
    returns = case_events(model, "return")
    reached = max(edge(model, event) for event in receives if event.index == 10)
    held = {event.index for event in receives if event.index != 10}
    print(f"class 10 at the threshold at case edge {reached}, returns",
          [(edge(model, event), event.index, event.count) for event in returns])
    assert sorted(held) == [0, 1, 2, 4, 5, 6, 8, 9]
    assert sum(event.count for event in receives if event.index == 10) == model.crd_threshold
    assert max(edge(model, event) for event in receives if event.index != 10) - reached < model.crd_timeout
    first = model.flits[0]
    assert first.start - model.origin == reached + 1 and not any(first.slots)
    assert (returns[0].index, returns[0].count) == (10, 64)
    assert edge(model, returns[0]) == first.start - model.origin + arb_model.BEATS - 1
    assert [event.index for event in returns[1:]] == [0, 1, 2, 4, 5, 6, 8, 9]

    # The others go once their timeout makes them due
    for event in returns[1:]:
        given = [receive for receive in receives if receive.index == event.index][0]
        assert edge(model, event) - edge(model, given) > model.crd_timeout


def test_rotation_on_port_3():
    model = case_models("rotation_port3", 2)[3]
    removals = case_events(model, "removal")
    reads = case_events(model, "read")
    print("removals", [(event.channel, event.cls, edge(model, event)) for event in removals])
    assert [(event.channel, event.cls) for event in removals] == [(0, 1), (0, 1)]

    # The first removal takes class 1 from the first place, read before class 2; the second
    # from the second place, read after class 2 and before class 0 refilled the first
    first, second = [edge(model, event) for event in removals]
    io_reads = [(event.cls, edge(model, event), event.how) for event in reads if event.channel == 0]
    before_first = [cls for cls, at, how in io_reads if at < first]
    assert before_first == [1, 2]
    before_second = [cls for cls, at, how in io_reads if first < at < second and how == "first"]
    assert before_second[-3:] == [2, 1, 0]
    for removal in removals:
        rotation = [event for event in reads if event.edge == removal.edge and event.channel == 0]
        assert [event.how for event in rotation] == ["rotation"]
        headers = [event for event in case_events(model, "header", 0) if event.number == removal.number]
        assert len(headers) == 1 and headers[0].edge > removal.edge
    assert all(message.last is not None for message in model.messages)
