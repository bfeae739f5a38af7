#!/usr/bin/env python3
import argparse
import copy
import json
import sys
import zlib
from collections import Counter
from fractions import Fraction
from pathlib import Path

FIELD_PIXELS = 61440
LINE_PIXELS = 320
WORD_PIXELS = 64
WORDS = 960
BANKS = 12
HALF_WORDS = 1024
ORDERINGS = 6
EQUAL_BANKS = 7
SLOTS = 12
COLORS = 3
COLOR_NAMES = "RGB"
LOAD_CYCLES = 1925
PLANE_CYCLES = 1920
SLOT_FLOOR = 1922
FIRST_WORD_CYCLES = 5
COMMAND_DELAY = 2
LENGTH_UNIT = 16
RESET_LENGTH = 121
ID_VALUE = 0x5142

ERROR_NAMES = ["OVERFLOW", "ORPHAN", "SHORT", "LONG", "STRETCH", "CUT", "LOCKED"]
ERROR_BIT = {name: bit for bit, name in enumerate(ERROR_NAMES)}

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_NEXT_COLOR = 0x02
ADDRESS_STATUS = 0x03
ADDRESS_ERROR = 0x04
ADDRESS_IRQ_ENABLE = 0x05
ADDRESS_COMMIT = 0x06
ADDRESS_ORDER = 0x08
ADDRESS_SLOT = 0x20

LCG_MULTIPLIER = 1664525
LCG_INCREMENT = 1013904223
MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# orderings

def reset_ranks(ordering):
    return [(j + ordering) % EQUAL_BANKS for j in range(EQUAL_BANKS)]


def positions(ranks):
    order = sorted(range(EQUAL_BANKS), key=lambda j: (ranks[j], j))
    position = [0] * EQUAL_BANKS
    for place, j in enumerate(order):
        position[j] = place
    return position


def lit_mask(ranks, value):
    position = positions(ranks)
    mask = 0
    for j in range(EQUAL_BANKS):
        if position[j] < value:
            mask |= 1 << (5 + j)
    return mask


def offset_sum(ranks, value):
    position = positions(ranks)
    return sum(j for j in range(EQUAL_BANKS) if position[j] < value)


def emission(ranks, top):
    return 4 * offset_sum(ranks, top >> 2) + (top & 3)


def slot_vector(ranks, code):
    return (code & 0x1F) | lit_mask(ranks, code >> 5)


def costs(rank_table, top, motion, left, upper):
    """Cost of each ordering for one pixel; left and upper are (top, motion) or None when missing."""
    result = []
    for ordering, ranks in enumerate(rank_table):
        own = emission(ranks, top)
        total = 0
        for neighbor in (left, upper):
            if neighbor is None:
                continue
            other = ranks if neighbor[1] else rank_table[0]
            total += abs(own - emission(other, neighbor[0]))
        result.append(total)
    return result


def choose(cost_list):
    return min(range(len(cost_list)), key=lambda ordering: (cost_list[ordering], ordering))


# pixel images

def lcg_jump(steps):
    multiplier, increment = 1, 0
    step_multiplier, step_increment = LCG_MULTIPLIER, LCG_INCREMENT
    while steps:
        if steps & 1:
            multiplier = (multiplier * step_multiplier) & MASK32
            increment = (increment * step_multiplier + step_increment) & MASK32
        step_increment = (step_increment * (step_multiplier + 1)) & MASK32
        step_multiplier = (step_multiplier * step_multiplier) & MASK32
        steps >>= 1
    return multiplier, increment


class Image:
    def __init__(self, settings):
        self.settings = settings
        self.kind = settings["kind"]
        self.cache = {}
        check(self.kind in ("generator", "gradient", "flat"), f"unknown image kind {self.kind}")

    def field(self, number):
        if number not in self.cache:
            self.cache.clear()
            self.cache[number] = self.build(number)
        return self.cache[number]

    def build(self, number):
        settings = self.settings
        if self.kind == "generator":
            multiplier, increment = lcg_jump(number * FIELD_PIXELS)
            state = (multiplier * (settings["seed"] & MASK32) + increment) & MASK32
            still = settings.get("motion", "generator") == "still"
            pixels = []
            for _ in range(FIELD_PIXELS):
                state = (LCG_MULTIPLIER * state + LCG_INCREMENT) & MASK32
                motion = 0 if still else (state >> 22) & (state >> 21) & 1
                pixels.append((state >> 24, motion))
            return pixels
        if self.kind == "gradient":
            block = settings.get("motion_block", 0)
            pixels = []
            for p in range(FIELD_PIXELS):
                y, x = divmod(p, LINE_PIXELS)
                code = (settings["x_step"] * x + settings["y_step"] * y + settings["field_step"] * number) & 0xFF
                motion = ((x // block + y // block + number) & 1) if block else 0
                pixels.append((code, motion))
            return pixels
        return [(settings["code"] & 0xFF, settings["motion"] & 1)] * FIELD_PIXELS


# display schedule

def effective_length(length):
    return max(LENGTH_UNIT * length, SLOT_FLOOR)


def first_strobe(completion):
    return completion + COMMAND_DELAY + LOAD_CYCLES


def schedule(table, completion, next_completion):
    """Loads, LED on-times and errors of one field's table, in absolute core cycles."""
    loads = []
    errors = []
    command = completion + COMMAND_DELAY
    for slot, (bank, length, ontime) in enumerate(table):
        if next_completion is not None and command > next_completion:
            break
        strobe = command + LOAD_CYCLES
        loads.append({"slot": slot, "bank": bank, "ontime": ontime, "command": command,
                      "start": command + FIRST_WORD_CYCLES, "strobe": strobe, "aborted": False})
        if slot == len(table) - 1:
            break
        span = effective_length(length)
        next_command = strobe + span - LOAD_CYCLES
        if LENGTH_UNIT * length < SLOT_FLOOR and (next_completion is None or next_command <= next_completion):
            errors.append((next_command, "STRETCH", slot))
        command = next_command

    # a slot 11 strobe due in the cycle after the next completion still goes out, and the field is not cut
    last = loads[-1] if loads else None
    cut = next_completion is not None and (last is None or last["slot"] != len(table) - 1
                                           or last["strobe"] > next_completion + 1)
    if cut:
        errors.append((next_completion, "CUT", None))
        for load in loads:
            if load["strobe"] > next_completion + 1:
                load["aborted"] = True

    shown = [load for load in loads if not load["aborted"]]
    following = first_strobe(next_completion) if next_completion is not None else None
    leds = []
    for index, load in enumerate(shown):
        end = shown[index + 1]["strobe"] if index + 1 < len(shown) else following
        off = load["strobe"] + load["ontime"]
        if end is not None:
            off = min(off, end)
        if off > load["strobe"]:
            leds.append((load["strobe"], off, load["slot"]))
    return loads, leds, errors, cut


def panel_words(bank_words, bank):
    """The 1,920 bus words of one plane load, from the displayed half's words of every bank."""
    if bank >= BANKS:
        return [0] * PLANE_CYCLES
    words = []
    for word in bank_words[bank]:
        words.append(word & MASK32)
        words.append(word >> 32)
    return words


def crc_of_words(words):
    return zlib.crc32(b"".join(word.to_bytes(8, "little") for word in words)) & MASK32


# the chip

class Quetta:
    def __init__(self, orderings=ORDERINGS):
        self.orderings = orderings
        self.order_registers = [reset_ranks(ordering) for ordering in range(orderings)]
        self.next_color = 0
        self.irq_enable = 0
        self.commit = 0
        self.shadow = [[[slot, RESET_LENGTH, 0] for slot in range(SLOTS)] for _ in range(COLORS)]
        self.tables = copy.deepcopy(self.shadow)
        self.receiver_reset = False
        self.field_open = False
        self.field_started = False
        self.last_field_full = False
        self.position = 0
        self.field_color = 0
        self.field_tag = None
        self.field_words = 0
        self.display_half = 0
        self.memory = [[0] * (2 * HALF_WORDS) for _ in range(BANKS)]
        self.completed = []
        self.error_events = []
        self.error_clears = []
        self.histogram = [0] * orderings
        self.cover = Counter()
        self.line = [(0, 0)] * LINE_PIXELS
        self.left = None
        self.accumulator = 0
        self.spread = []
        for vector in range(1 << BANKS):
            value = 0
            for bank in range(BANKS):
                if vector >> bank & 1:
                    value |= 1 << (WORD_PIXELS * bank)
            self.spread.append(value)
        self.use_orderings(self.order_registers)

    def use_orderings(self, rank_table):
        self.ranks_in_use = [list(ranks) for ranks in rank_table]
        self.emission_table = [[emission(ranks, top) for top in range(32)] for ranks in self.ranks_in_use]
        self.vector_table = [[slot_vector(ranks, code) for code in range(256)] for ranks in self.ranks_in_use]
        for ordering, vectors in enumerate(self.vector_table):
            for code, vector in enumerate(vectors):
                lit = bin(vector >> 5).count("1")
                check(lit == code >> 5, f"ordering {ordering} lights {lit} banks for code {code}")
                weight = (vector & 0x1F) + 32 * lit
                check(weight == code, f"ordering {ordering} shows weight {weight} for code {code}")

    def error(self, time, name, detail=None):
        self.error_events.append((time, name, detail))

    # register port

    def write(self, address, value, time):
        value &= 0xFFFF
        if address == ADDRESS_CONTROL:
            self.set_receiver_reset(bool(value & 1))
        elif address == ADDRESS_NEXT_COLOR:
            if value & 3 != 3 and not self.receiver_reset:
                self.next_color = value & 3
        elif address == ADDRESS_ERROR:
            self.error_clears.append((time, value & 0x7F))
        elif address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = value & 0x7F
        elif address == ADDRESS_COMMIT:
            self.commit |= value & 7
        elif ADDRESS_ORDER <= address < ADDRESS_ORDER + 2 * self.orderings:
            ordering, high = divmod(address - ADDRESS_ORDER, 2)
            ranks = self.order_registers[ordering]
            if high:
                ranks[5] = value & 7
                ranks[6] = value >> 3 & 7
            else:
                for j in range(5):
                    ranks[j] = value >> (3 * j) & 7
        elif ADDRESS_SLOT <= address < ADDRESS_SLOT + 2 * SLOTS * COLORS:
            color, rest = divmod(address - ADDRESS_SLOT, 2 * SLOTS)
            slot, second = divmod(rest, 2)
            if self.commit >> color & 1:
                self.error(time, "LOCKED", (color, slot))
                return
            entry = self.shadow[color][slot]
            if second:
                entry[2] = value
            else:
                entry[0] = value >> 12
                entry[1] = value & 0xFFF

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return int(self.receiver_reset)
        if address == ADDRESS_NEXT_COLOR:
            return self.next_color
        if address == ADDRESS_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDRESS_COMMIT:
            return self.commit
        if ADDRESS_ORDER <= address < ADDRESS_ORDER + 2 * self.orderings:
            ordering, high = divmod(address - ADDRESS_ORDER, 2)
            ranks = self.order_registers[ordering]
            if high:
                return ranks[5] | ranks[6] << 3
            return sum(ranks[j] << (3 * j) for j in range(5))
        if ADDRESS_SLOT <= address < ADDRESS_SLOT + 2 * SLOTS * COLORS:
            color, rest = divmod(address - ADDRESS_SLOT, 2 * SLOTS)
            slot, second = divmod(rest, 2)
            bank, length, ontime = self.shadow[color][slot]
            return ontime if second else bank << 12 | length
        return 0

    def set_receiver_reset(self, active):
        if active and not self.receiver_reset:
            self.abandon()
            self.field_started = False
            self.last_field_full = False
            self.next_color = 0
        self.receiver_reset = active

    # pixel path

    def abandon(self):
        self.field_open = False
        self.position = 0
        self.accumulator = 0

    def pixel(self, code, motion, start, time, tag=None):
        if self.receiver_reset:
            self.cover["ignored in reset"] += 1
            return
        if start:
            if self.field_open:
                self.error(time, "SHORT", self.field_tag)
                self.abandon()
            self.field_open = True
            self.field_started = True
            self.position = 0
            self.field_words = 0
            self.field_tag = tag
            self.field_color = self.next_color
            self.next_color = (self.next_color + 1) % COLORS
            self.use_orderings(self.order_registers)
        elif not self.field_open:
            if self.last_field_full:
                self.error(time, "LONG", tag)
            elif not self.field_started:
                self.error(time, "ORPHAN", tag)
            else:
                raise ModelError("a pixel found no open field after a field that neither completed nor was reset")
            self.cover["dropped"] += 1
            return

        self.remap(code, motion)
        self.position += 1
        if self.position % WORD_PIXELS == 0:
            self.store_word()
        if self.position == FIELD_PIXELS:
            self.complete(time)

    def remap(self, code, motion):
        y, x = divmod(self.position, LINE_PIXELS)
        top = code >> 3
        left = self.left if x > 0 else None
        upper = self.line[x] if y > 0 else None
        if motion:
            emission_table = self.emission_table
            best, best_cost, tied = 0, None, False
            for ordering in range(self.orderings):
                own = emission_table[ordering][top]
                cost = 0
                if left is not None:
                    cost += abs(own - emission_table[ordering if left[1] else 0][left[0]])
                if upper is not None:
                    cost += abs(own - emission_table[ordering if upper[1] else 0][upper[0]])
                if best_cost is None or cost < best_cost:
                    best, best_cost, tied = ordering, cost, False
                elif cost == best_cost:
                    tied = True
            chosen = best
            cover = self.cover
            cover["left " + ("missing" if left is None else "moving" if left[1] else "still")] += 1
            cover["upper " + ("missing" if upper is None else "moving" if upper[1] else "still")] += 1
            if tied:
                cover["tie"] += 1
        else:
            chosen = 0
        self.histogram[chosen] += 1
        vector = self.vector_table[chosen][code]
        self.accumulator |= self.spread[vector] << (self.position % WORD_PIXELS)
        neighbor = (top, motion)
        self.line[x] = neighbor
        self.left = neighbor

    def store_word(self):
        word = self.position // WORD_PIXELS - 1
        check(word == self.field_words, f"word {word} follows word {self.field_words - 1}")
        address = (1 - self.display_half) * HALF_WORDS + word
        accumulator = self.accumulator
        for bank in range(BANKS):
            self.memory[bank][address] = accumulator >> (WORD_PIXELS * bank) & 0xFFFFFFFFFFFFFFFF
        self.accumulator = 0
        self.field_words += 1

    def complete(self, time):
        check(self.field_words == WORDS, f"field closed with {self.field_words} words")
        half = 1 - self.display_half
        base = half * HALF_WORDS
        color = self.field_color
        if self.commit >> color & 1:
            self.tables[color] = copy.deepcopy(self.shadow[color])
            self.commit &= ~(1 << color)
        words = [self.memory[bank][base:base + WORDS] for bank in range(BANKS)]
        self.completed.append({"tag": self.field_tag, "color": color, "half": half, "time": time,
                               "table": copy.deepcopy(self.tables[color]), "words": words,
                               "digests": [crc_of_words(bank_words) for bank_words in words]})
        self.display_half = half
        self.field_open = False
        self.last_field_full = True

    # display

    def display(self):
        fields = self.completed
        previous_strobe = None
        overlaps = []
        for index, field in enumerate(fields):
            completion = field["time"]
            following = fields[index + 1]["time"] if index + 1 < len(fields) else None
            loads, leds, errors, cut = schedule(field["table"], completion, following)
            for time, name, detail in errors:
                self.error(time, name, detail)
            field["loads"], field["leds"], field["cut"] = loads, leds, cut

            strobes = [load["strobe"] for load in loads if not load["aborted"]]
            check(strobes == sorted(set(strobes)), f"field {index}: strobes out of order")
            for earlier, later in zip(loads, loads[1:]):
                check(later["command"] >= earlier["command"] + SLOT_FLOOR,
                      f"field {index}: load of slot {later['slot']} starts before the last read of slot {earlier['slot']}")
            for earlier, later in zip(leds, leds[1:]):
                check(later[0] >= earlier[1], f"field {index}: two LED on-times overlap")
            if following is not None:
                check(all(off <= first_strobe(following) for _, off, _ in leds),
                      f"field {index}: an LED stays on past the next field's first strobe")

            # first words meeting a held strobe
            for load in loads:
                if previous_strobe is not None and load["start"] <= previous_strobe + 1:
                    overlaps.append((index, load["slot"], load["start"] - previous_strobe))
                if not load["aborted"]:
                    previous_strobe = load["strobe"]
        self.overlaps = overlaps

    def error_register(self):
        value = 0
        events = [(time, 1, ERROR_BIT[name]) for time, name, _ in self.error_events]
        events += [(time, 0, mask) for time, mask in self.error_clears]
        for _, kind, item in sorted(events, key=lambda event: (event[0], event[1])):
            if kind:
                value |= 1 << item
            else:
                value &= ~item
        return value

    def trace(self, index):
        """Panel bus and LED events of one completed field, in cycles after its completion."""
        field = self.completed[index]
        origin = field["time"]
        lines = [f"field {index} color {COLOR_NAMES[field['color']]} half {field['half']}"]
        for load in field["loads"]:
            words = panel_words(field["words"], load["bank"])
            start = load["start"] - origin
            lines.append(f"load slot {load['slot']} bank {load['bank']} command {load['command'] - origin}")
            last = len(words)
            if load["aborted"]:
                cut_at = self.completed[index + 1]["time"] - origin
                last = max(0, min(last, cut_at - start + 1))
            for number in range(last):
                flag = " start" if number == 0 else ""
                lines.append(f"{start + number} {words[number]:08x}{flag}")
            if load["aborted"]:
                lines.append("aborted, up to four more words may follow, no transfer")
            else:
                lines.append(f"{load['strobe'] - origin} 00000000 xfer")
        for on, off, slot in field["leds"]:
            lines.append(f"led_en[{field['color']}] slot {slot} on {on - origin} off {off - origin}")
        return lines


# cases

def load_case(path):
    case = json.loads(Path(path).read_text())
    for key in ("name", "bench_run", "image", "fields"):
        check(key in case, f"{path}: no {key}")
    return case


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def expand_writes(case):
    writes = []
    for entry in case.get("writes", []):
        before = entry["before"]
        if "table" in entry:
            color = entry["color"]
            for slot, (bank, length, ontime) in enumerate(entry["table"]):
                base = ADDRESS_SLOT + 2 * SLOTS * color + 2 * slot
                writes.append((before, base, bank << 12 | length))
                writes.append((before, base + 1, ontime))
        else:
            writes.append((before, number(entry["address"]), number(entry["value"])))
    return writes


def stream_of(case):
    runs = case.get("stream")
    if runs is None:
        runs = [{"field": field, "first": 0, "count": FIELD_PIXELS, "start": True} for field in range(case["fields"])]
    for run in runs:
        check(run["field"] < case["fields"], f"case {case['name']}: stream uses image field {run['field']}")
        check(run["first"] + run["count"] <= FIELD_PIXELS, f"case {case['name']}: stream run leaves its field")
    return runs


def run_case(case):
    model = Quetta()
    image = Image(case["image"])
    field_cycles = case.get("field_cycles", 500000)
    step = Fraction(case.get("pixel_cycles", "10/3"))
    check(step >= 1, "the core accepts at most one pixel per cycle")
    writes = sorted(enumerate(expand_writes(case)), key=lambda item: (item[1][0], item[0]))
    pending = [write for _, write in writes]

    index = 0
    starts = 0
    anchor_time, anchor_index = 0, 0
    last_time = -1
    for run in stream_of(case):
        pixels = image.field(run["field"])
        for offset in range(run["count"]):
            start = run["start"] and offset == 0
            if start:
                anchor_time = max(starts * field_cycles, last_time + 1)
                anchor_index = index
                starts += 1
            time = anchor_time + int((index - anchor_index) * step)
            check(time > last_time, "pixel times must rise")
            while pending and pending[0][0] <= index:
                _, address, value = pending.pop(0)
                model.write(address, value, time - 0.5)
            code, motion = pixels[run["first"] + offset]
            model.pixel(code, motion, start, time, run["field"])
            last_time = time
            index += 1
    while pending:
        _, address, value = pending.pop(0)
        model.write(address, value, last_time + 0.5)

    model.display()
    model.pixel_count = index
    return model


def summary(case, model):
    name = case["name"]
    fields = model.completed
    raised = Counter(event[1] for event in model.error_events)
    lines = []
    tags = " ".join(str(field["tag"]) for field in fields)
    colors = "".join(COLOR_NAMES[field["color"]] for field in fields)
    lines.append(f"summary {name}: {model.pixel_count} pixels, {len(fields)} fields completed "
                 f"(image fields {tags or 'none'}, colors {colors or 'none'})")
    moving = sum(model.cover[key] for key in ("left missing", "left moving", "left still"))
    histogram = " ".join(f"{ordering}:{count}" for ordering, count in enumerate(model.histogram))
    lines.append(f"summary {name}: orderings {histogram} (moving {moving}, ties {model.cover['tie']})")
    neighbors = " ".join(f"{key.replace(' ', '-')}:{model.cover[key]}" for key in
                         ("left missing", "left still", "left moving", "upper missing", "upper still", "upper moving"))
    lines.append(f"summary {name}: neighbors of moving pixels {neighbors}")
    errors = " ".join(f"{key}:{raised[key]}" for key in ERROR_NAMES if raised[key]) or "none"
    lines.append(f"summary {name}: errors {errors}, ERROR register 0x{model.error_register():04x}")
    strobes = sum(1 for field in fields for load in field["loads"] if not load["aborted"])
    aborted = sum(1 for field in fields for load in field["loads"] if load["aborted"])
    lit = sum(off - on for field in fields for on, off, _ in field["leds"])
    lines.append(f"summary {name}: {strobes} strobes, {aborted} loads aborted, {len(model.overlaps)} first words "
                 f"meeting a strobe held for two cycles, {lit} LED cycles")
    return lines


def verify(case, model):
    expect = case.get("expect", {})
    problems = []
    raised = sorted({event[1] for event in model.error_events}, key=ERROR_NAMES.index)
    found = {
        "completed": [field["tag"] for field in model.completed],
        "colors": "".join(COLOR_NAMES[field["color"]] for field in model.completed),
        "errors": raised,
        "orderings_used": [ordering for ordering, count in enumerate(model.histogram) if count],
        "cut": sum(1 for field in model.completed if field["cut"]),
        "error_register": model.error_register(),
    }
    for key, wanted in expect.items():
        if key == "covers":
            for item in wanted:
                if not model.cover[item]:
                    problems.append(f"nothing counted under '{item}'")
            continue
        check(key in found, f"case {case['name']}: unknown expectation {key}")
        if isinstance(wanted, str) and key == "error_register":
            wanted = int(wanted, 0)
        if found[key] != wanted:
            problems.append(f"{key} is {found[key]}, expected {wanted}")
    return problems


def digest_lines(model):
    return [f"DIGEST field={index} bank={bank} crc={crc:08x}"
            for index, field in enumerate(model.completed) for bank, crc in enumerate(field["digests"])]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run Quetta-BPS model cases and print their digests.")
    parser.add_argument("cases", nargs="+", help="case files (JSON)")
    parser.add_argument("--log", help="folder for a bench-style log of each case (run.<bench run>.log)")
    parser.add_argument("--trace", help="folder for the panel bus and LED trace of each case")
    arguments = parser.parse_args(argv)

    failed = False
    for path in arguments.cases:
        case = load_case(path)
        try:
            model = run_case(case)
        except ModelError as problem:
            print(f"MODEL FAIL {case['name']}: {problem}")
            failed = True
            continue
        digests = digest_lines(model)
        print(f"case {case['name']} (bench run {case['bench_run']})")
        for line in digests + summary(case, model):
            print(line)
        problems = verify(case, model)
        for problem in problems:
            print(f"MODEL FAIL {case['name']}: {problem}")
        failed |= bool(problems)

        if arguments.log:
            folder = Path(arguments.log)
            folder.mkdir(parents=True, exist_ok=True)
            (folder / f"run.{case['bench_run']}.log").write_text("\n".join(digests + ["BENCH PASS"]) + "\n")
        if arguments.trace:
            folder = Path(arguments.trace)
            folder.mkdir(parents=True, exist_ok=True)
            lines = []
            for index in range(len(model.completed)):
                lines += model.trace(index)
            (folder / f"{case['name']}.trace").write_text("\n".join(lines) + "\n")

    print("MODEL FAIL" if failed else "MODEL PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
