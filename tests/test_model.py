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


# Latency
@pytest.mark.parametrize("channel", [0, 1, 2])
def test_idle_latency(channel):
    latency = arb_model.idle_latency(channel)
    print(f"idle latency {arb_model.CHANNEL_NAMES[channel]}: {latency} edges")
    assert latency == 7


@pytest.mark.parametrize("weight, expected", [(0, 14), (1, 15), (2, 23), (4, 39)])
def test_busy_latency(weight, expected):
    latency = arb_model.busy_latency(weight)
    print(f"busy latency at .io weight {weight}: {latency} edges")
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


# Random traffic
class RandomRun:
    def __init__(self, seed, cycles):
        self.rng = random.Random(seed)
        rng = self.rng
        self.port_number = rng.randrange(4)
        self.model = arb_model.Port(
            self.port_number, io_weight=rng.choice([0, 1, 2, 4]),
            crd_timeout=rng.choice([4, 16, 32]), crd_threshold=rng.choice([8, 64]))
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
        if sending and rng.random() < 0.15:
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
        model.clock(beat=beat, lp_grant=grant, rx_credit=rx_credit, tx_ready=tx_ready)

        for edge, lane, channel, cls, count in model.returns[self.returned:]:
            self.crossbar.give_back(channel, cls, count)
        self.returned = len(model.returns)

        for queue in model.queues:
            assert 0 <= queue.descriptors <= arb_model.DESCRIPTORS
            assert all(0 <= cells <= arb_model.CELLS_PER_HALF for cells in queue.cells)
            assert queue.window_size() <= queue.lookahead
            assert all(len(entries) <= queue.lookahead - 2 for entries in queue.window)
        assert min(model.lp_credits) >= 0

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
            model.clock(lp_grant=grant)
        else:
            pytest.fail("random run did not drain")
        for _ in range(8):
            model.clock()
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


# Directed cases
def case_models(name):
    return cases.run_case(CASE_DIR / f"{name}.case")


def test_directed_files_current():
    assert cases.main(["--check"]) == 0


def test_check_fails_on_damaged_file(tmp_path):
    shutil.copy(CASE_DIR / "io_alone.case", tmp_path)
    shutil.copy(CASE_DIR / "io_alone.flits", tmp_path)
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 0
    target = tmp_path / "io_alone.flits"
    lines = target.read_text().splitlines()
    lines[1] = lines[1][:-1] + ("0" if lines[1][-1] != "0" else "1")
    target.write_text("\n".join(lines) + "\n")
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 1


def test_check_fails_on_missing_or_orphan_file(tmp_path):
    shutil.copy(CASE_DIR / "io_alone.case", tmp_path)
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 1
    shutil.copy(CASE_DIR / "io_alone.flits", tmp_path / "io_alone.flits")
    shutil.copy(CASE_DIR / "mem_alone.flits", tmp_path / "mem_alone.flits")
    assert cases.main(["--check", "--dir", str(tmp_path)]) == 1


@pytest.mark.parametrize("line", [
    "msg 0 0 6 1", "msg 3 0 1 1", "credits 3 4", "weight 16", "port 4", "send 0 0 1 1", "msg 0 0 1",
])
def test_case_parser_rejects(tmp_path, line):
    (tmp_path / "bad.case").write_text(f"credits 0 4\n{line}\n")
    assert cases.main(["--dir", str(tmp_path)]) == 1


def test_case_over_crossbar_credits_rejected(tmp_path):
    lines = ["credits 0 40"] + ["msg 0 0 1 1"] * 31
    (tmp_path / "full.case").write_text("\n".join(lines) + "\n")
    assert cases.main(["--dir", str(tmp_path)]) == 1


@pytest.mark.parametrize("path", sorted(CASE_DIR.glob("*.case")), ids=lambda path: path.stem)
def test_directed_case_invariants(path):
    for port, model in cases.run_case(path).items():
        sent = [message for message in model.messages if message.header is not None]
        for message in sent:
            assert message.last is not None
        check_partial(model)


def check_partial(model):
    for flit in model.flits:
        assert flit.data is not None
        assert int.from_bytes(flit.data[240:242], "little") == arb_model.NO_CLASS
        for slot, entry in enumerate(flit.slots):
            if slot == 0 and entry is not None:
                assert entry[0].short and entry[1] == 0


@pytest.mark.parametrize("path", sorted(CASE_DIR.glob("*.case")), ids=lambda path: path.stem)
def test_directed_case_ignores_driver_timing(path):
    rng = random.Random(path.stem)
    for port, settings in cases.parse_case(path).items():
        arguments = (port, settings["weight"], settings["credits"], settings["messages"])
        plain = arb_model.run_directed(*arguments)
        spaced = arb_model.run_directed(*arguments, gaps=lambda number: rng.randint(0, 3),
                                        settle=40 + rng.randrange(60))
        assert [flit.hex() for flit in plain.flits] == [flit.hex() for flit in spaced.flits]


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
