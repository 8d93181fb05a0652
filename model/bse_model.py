# Bega-BSE reference model

import functools
import math
from dataclasses import dataclass
from typing import NamedTuple

USERS = 64
BEAMS = 64
ANTENNAS = 32
CODEBOOK_WORDS = 64
REPORT_BEAMS = 4

SAMPLE_VECTOR = 0
CODEBOOK_WRITE = 1
USER_CONFIGURATION = 2
RESERVED = 3
PACKET_LENGTH = (8, 4, 1, 1)

PRB_END_BIT = 18
OCCASION_END_BIT = 19


class Beat(NamedTuple):
    tdata: int
    tuser: int
    tlast: bool
    reset_before: bool = False


# number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# reference table

def reference_quarter():
    return [math.floor(511 * math.cos(2 * math.pi * j / 1024) + 0.5) for j in range(257)]


REFERENCE_QUARTER = reference_quarter()


def reference_cos(k):
    quadrant = (k >> 8) & 3
    j = k & 255
    if quadrant == 0:
        return REFERENCE_QUARTER[j]
    if quadrant == 1:
        return -REFERENCE_QUARTER[256 - j]
    if quadrant == 2:
        return -REFERENCE_QUARTER[j]
    return REFERENCE_QUARTER[256 - j]


def reference(k):
    return reference_cos(k & 1023), reference_cos((k - 256) & 1023)


# arithmetic steps

def lane_product(sample, weight):
    xi, xq = sample
    wi, wq = weight
    return xi * wi - xq * wq, xi * wq + xq * wi


def beam_round(accumulator):
    return saturate((accumulator + 64) >> 7, 16)


def beam_sum(samples, weights):
    real = 0
    imaginary = 0
    for sample, weight in zip(samples, weights):
        zr, zi = lane_product(sample, weight)
        real += zr
        imaginary += zi
    return beam_round(real), beam_round(imaginary)


def conjugate_product(beam, ref):
    yi, yq = beam
    rc, rs = ref
    return yi * rc + yq * rs, yq * rc - yi * rs


def coherent_add(coherent, product):
    return saturate(coherent[0] + product[0], 32), saturate(coherent[1] + product[1], 32)


def coherent_result(coherent):
    return saturate(coherent[0] >> 13, 16), saturate(coherent[1] >> 13, 16)


def prb_power(coherent):
    si, sq = coherent_result(coherent)
    return si * si + sq * sq


def normalize(total, shift):
    return min(total >> shift, 65535)


def filter_step(previous, measured, shift):
    return previous + ((measured - previous) >> shift)


def rank(values):
    order = sorted(range(BEAMS), key=lambda b: (values[b], BEAMS - 1 - b), reverse=True)
    return order[:REPORT_BEAMS]


def report_word(user, group, ranks, values):
    word = user << 58
    word |= group << 52
    for position, beam in enumerate(ranks):
        word |= beam << (46 - 6 * position)
    word |= values[ranks[0]] << 12
    word |= values[ranks[1]] >> 4
    return word


def decode_report(word):
    return {
        "user": word >> 58 & 63,
        "group": word >> 52 & 63,
        "ranks": [word >> (46 - 6 * position) & 63 for position in range(REPORT_BEAMS)],
        "power0": word >> 12 & 0xFFFF,
        "power1_high": word & 0xFFF,
    }


# codebook layout

def codebook_location(beam, antenna):
    return beam % 2, (beam // 2) * 2 + antenna // 16, antenna % 16


@functools.lru_cache(maxsize=4096)
def word_weights(word):
    weights = []
    for index in range(16):
        field = word >> (16 * index) & 0xFFFF
        weights.append((signed(field, 8), signed(field >> 8, 8)))
    return tuple(weights)


def weights_word(weights):
    word = 0
    for index, (wi, wq) in enumerate(weights):
        word |= ((wi & 0xFF) | (wq & 0xFF) << 8) << (16 * index)
    return word


def beam_words(beam, weights):
    words = {}
    for half in range(2):
        macro, address, _ = codebook_location(beam, 16 * half)
        words[(macro, address)] = weights_word(weights[16 * half:16 * half + 16])
    return words


# packet encoding

def tuser_field(packet_type, user=0, phase=0, prb_end=False, occasion_end=False):
    value = packet_type & 3
    value |= (user & 63) << 2
    value |= (phase & 1023) << 8
    value |= int(prb_end) << PRB_END_BIT
    value |= int(occasion_end) << OCCASION_END_BIT
    return value


def sample_beat_data(samples):
    data = 0
    for lane, (xi, xq) in enumerate(samples):
        data |= ((xi & 0x3FF) | (xq & 0x3FF) << 10) << (20 * lane)
    return data


def sample_beat_samples(data):
    samples = []
    for lane in range(4):
        field = data >> (20 * lane)
        samples.append((signed(field, 10), signed(field >> 10, 10)))
    return samples


def sample_vector_beats(user, phase, samples, prb_end=False, occasion_end=False):
    beats = []
    for index in range(8):
        tuser = tuser_field(SAMPLE_VECTOR, user, phase)
        if index == 7:
            tuser = tuser_field(SAMPLE_VECTOR, user, phase, prb_end, occasion_end)
        data = sample_beat_data(samples[4 * index:4 * index + 4])
        beats.append(Beat(data, tuser, index == 7))
    return beats


def codebook_write_beats(macro, address, word):
    beats = []
    for index in range(4):
        data = word >> (64 * index) & ((1 << 64) - 1)
        if index == 0:
            data |= (address & 63) << 64 | (macro & 1) << 70
        beats.append(Beat(data, tuser_field(CODEBOOK_WRITE), index == 3))
    return beats


def configuration_data(pointer=0, filter_shift=0, norm_shift=0, clear=False):
    return (pointer & 63) | (filter_shift & 15) << 6 | (norm_shift & 63) << 10 | int(clear) << 16


def configuration_beat(user, pointer=0, filter_shift=0, norm_shift=0, clear=False):
    data = configuration_data(pointer, filter_shift, norm_shift, clear)
    return Beat(data, tuser_field(USER_CONFIGURATION, user), True)


# per-user table entry

@dataclass
class UserEntry:
    pointer: int = 0
    group: int = 0
    filter_shift: int = 0
    norm_shift: int = 0
    open: bool = False
    has_sum: bool = False
    cleared: bool = True
    measured: int = 0


class ModelError(Exception):
    pass


class BseModel:

    def __init__(self, columns=2, trace=False):
        if columns not in (1, 2):
            raise ValueError("COLUMNS must be 1 or 2")
        self.columns = columns
        self.groups = BEAMS // columns
        self.codebook = [[None] * CODEBOOK_WORDS for _ in range(2)]
        self.segments = [[]]
        self.events = [] if trace else None
        self.vector_count = 0
        self.clear_state()

    def clear_state(self):
        # Macro contents other than the codebook are unknown after a reset. Every user
        # starts history-cleared, so they are written before they are read.
        self.table = [UserEntry() for _ in range(USERS)]
        self.prb_open = False
        self.prb_user = 0
        self.packet = None
        self.coherent = [None] * self.columns
        self.occasion_sum = [[None] * self.columns for _ in range(USERS)]
        self.filtered = [[None] * BEAMS for _ in range(USERS)]

    def reset(self):
        self.clear_state()
        self.segments.append([])

    @property
    def segment(self):
        return len(self.segments) - 1

    def snapshot(self):
        return (
            [(e.pointer, e.group, e.filter_shift, e.norm_shift, e.open, e.has_sum, e.cleared,
              e.measured) for e in self.table],
            self.prb_open,
            self.prb_user if self.prb_open else None,
            [list(words) for words in self.codebook],
            list(self.coherent),
            [list(sums) for sums in self.occasion_sum],
            [list(values) for values in self.filtered],
            self.packet is None,
        )

    def trace(self, kind, **fields):
        if self.events is not None:
            fields["kind"] = kind
            fields["segment"] = self.segment
            self.events.append(fields)

    # framing

    def beat(self, tdata, tuser, tlast):
        if self.packet is None:
            packet_type = tuser & 3
            self.packet = {
                "type": packet_type,
                "length": PACKET_LENGTH[packet_type],
                "user": tuser >> 2 & 63,
                "beats": [],
            }
        packet = self.packet
        position = len(packet["beats"])
        packet["beats"].append((tdata, tuser))
        if not tlast:
            return
        self.packet = None
        if packet["type"] == RESERVED or position != packet["length"] - 1:
            self.trace("discard", type=packet["type"], user=packet["user"], beats=position + 1)
            return
        if packet["type"] == SAMPLE_VECTOR:
            self.commit_vector(packet)
        elif packet["type"] == CODEBOOK_WRITE:
            self.commit_codebook(packet)
        else:
            self.commit_configuration(packet)

    def commit_codebook(self, packet):
        first = packet["beats"][0][0]
        macro = first >> 70 & 1
        address = first >> 64 & 63
        word = 0
        for index, (data, _) in enumerate(packet["beats"]):
            word |= (data & ((1 << 64) - 1)) << (64 * index)
        self.codebook[macro][address] = word
        self.trace("codebook", macro=macro, address=address)

    def commit_configuration(self, packet):
        data = packet["beats"][0][0]
        entry = self.table[packet["user"]]
        entry.pointer = (data & 63) % self.groups
        entry.filter_shift = data >> 6 & 15
        entry.norm_shift = data >> 10 & 63
        if data >> 16 & 1:
            entry.cleared = True
            entry.measured = 0
        self.trace("configuration", user=packet["user"], pointer=entry.pointer,
                   filter_shift=entry.filter_shift, norm_shift=entry.norm_shift,
                   clear=bool(data >> 16 & 1))

    # per-user table

    def commit_vector(self, packet):
        first_tuser = packet["beats"][0][1]
        last_tuser = packet["beats"][7][1]
        user = self.prb_user if self.prb_open else packet["user"]
        entry = self.table[user]
        group = entry.group if entry.open else entry.pointer
        meta = {
            "user": user,
            "group": group,
            "phase": first_tuser >> 8 & 1023,
            "prb_first": not self.prb_open,
            "prb_end": bool(last_tuser >> PRB_END_BIT & 1 or last_tuser >> OCCASION_END_BIT & 1),
            "occasion_end": bool(last_tuser >> OCCASION_END_BIT & 1),
            "add": entry.has_sum,
            "cleared": entry.cleared,
            "first": not entry.measured >> group & 1,
            "filter_shift": entry.filter_shift,
            "norm_shift": entry.norm_shift,
        }

        if not entry.open:
            entry.open = True
            entry.group = group
            entry.pointer = (entry.pointer + 1) % self.groups
        if meta["prb_end"]:
            entry.has_sum = not meta["occasion_end"]
        if meta["occasion_end"]:
            entry.open = False
            entry.cleared = False
            entry.measured |= 1 << group
        if meta["prb_end"]:
            self.prb_open = False
        else:
            self.prb_open = True
            self.prb_user = user

        self.vector_count += 1
        samples = []
        for data, _ in packet["beats"]:
            samples.extend(sample_beat_samples(data))
        self.process_vector(samples, meta)

    # datapath

    def beam_weights(self, beam):
        weights = []
        for half in range(2):
            macro, address, _ = codebook_location(beam, 16 * half)
            word = self.codebook[macro][address]
            if word is None:
                raise ModelError(f"beam {beam} reads codebook word {macro}:{address} before it is written")
            weights.extend(word_weights(word))
        return weights

    def process_vector(self, samples, meta):
        user = meta["user"]
        ref = reference(meta["phase"])
        beams = [meta["group"] * self.columns + column for column in range(self.columns)]
        powers = []
        for column, beam in enumerate(beams):
            y = beam_sum(samples, self.beam_weights(beam))
            product = conjugate_product(y, ref)
            if meta["prb_first"]:
                previous = (0, 0)
            else:
                previous = self.coherent[column]
                if previous is None:
                    raise ModelError("coherent sum used before the first vector of its PRB")
            self.coherent[column] = coherent_add(previous, product)
            self.trace("vector", user=user, beam=beam, beam_sum=y, product=product,
                       coherent=self.coherent[column],
                       saturated=self.coherent[column] != (previous[0] + product[0],
                                                           previous[1] + product[1]))
            if not meta["prb_end"]:
                continue
            power = prb_power(self.coherent[column])
            if meta["add"]:
                total = self.occasion_sum[user][column]
                if total is None:
                    raise ModelError("occasion sum added before it is written")
                total = (total + power) & ((1 << 64) - 1)
            else:
                total = power
            self.occasion_sum[user][column] = total
            powers.append(power)
            self.trace("prb", user=user, beam=beam, coherent=self.coherent[column],
                       result=coherent_result(self.coherent[column]), power=power, total=total)
        if meta["occasion_end"]:
            self.occasion_end(meta, beams)

    def occasion_end(self, meta, beams):
        user = meta["user"]
        values = self.filtered[user]
        measured = []
        for column, beam in enumerate(beams):
            level = normalize(self.occasion_sum[user][column], meta["norm_shift"])
            measured.append(level)
            if meta["cleared"] or meta["first"]:
                values[beam] = level
            else:
                if values[beam] is None:
                    raise ModelError("filtered power read before it is written")
                values[beam] = filter_step(values[beam], level, meta["filter_shift"])
        if meta["cleared"]:
            for beam in range(BEAMS):
                if beam not in beams:
                    values[beam] = 0
        if any(value is None for value in values):
            raise ModelError(f"user {user} ranks a filtered power that was never written")
        ranks = rank(values)
        word = report_word(user, meta["group"], ranks, values)
        self.segments[-1].append(word)
        self.trace("report", user=user, group=meta["group"], beams=beams, levels=measured,
                   cleared=meta["cleared"], first=meta["first"], values=list(values),
                   ranks=ranks, word=word)


class Repeat(NamedTuple):
    lines: int
    times: int


# play the repeat lines of a case's stimulus

def repeat_starts(lines):
    # A repeat plays the lines above it again, and a repeat inside them must end there.
    first_line = {}
    for index, line in enumerate(lines):
        if not isinstance(line, Repeat):
            continue
        first = index - line.lines
        if line.lines < 1 or first < 0 or line.times < 1:
            raise ModelError(f"repeat at line {index + 1} is out of range")
        if any(first_line[inner] < first for inner in range(first, index) if inner in first_line):
            raise ModelError(f"repeat at line {index + 1} cuts a repeat inside it")
        first_line[index] = first
    return first_line


def expand(lines):
    first_line = repeat_starts(lines)
    beats = []
    loops = []
    index = 0
    while True:
        while index < len(lines) and isinstance(lines[index], Repeat):
            if not loops or loops[-1][0] != index:
                loops.append([index, lines[index].times])
            if loops[-1][1] > 0:
                loops[-1][1] -= 1
                index = first_line[index]
            else:
                loops.pop()
                index += 1
        if index == len(lines):
            return beats
        beats.append(lines[index])
        index += 1


def run(beats, columns=2, trace=False):
    model = BseModel(columns, trace)
    for beat in beats:
        if beat.reset_before:
            model.reset()
        model.beat(beat.tdata, beat.tuser, beat.tlast)
    return model


# play repeat lines without expanding them, with a shortcut for long repeats

class Loop(NamedTuple):
    body: list
    plays: int


def loop_tree(lines):
    # Each repeat line closes a loop over the nodes that start at or below its first line;
    # the loop plays its body once in order and then as many more times as the line says.
    first_line = repeat_starts(lines)
    nodes = []
    for index, line in enumerate(lines):
        if isinstance(line, Repeat):
            first = first_line[index]
            body = []
            while nodes and nodes[-1][0] >= first:
                body.insert(0, nodes.pop()[1])
            nodes.append((first, Loop(body, line.times + 1)))
        else:
            nodes.append((index, line))
    return [node for _, node in nodes]


class Player:
    """Play a case's lines into a model, beat by beat, or with the shortcut for a long loop.

    The shortcut rests on how the model uses an occasion sum: a PRB end either adds its power to
    the sum or writes it, and only an occasion end reads it. So, for plays of a loop body that
    end no occasion, the state other than the sums after a play depends only on that state before
    it, and each play maps a sum to itself plus a constant, or to a constant. Once three
    consecutive plays leave that other state equal, with no report, reset or open packet, every
    later play repeats the last, and the rest of the loop is the last change of each sum
    (modulo 2^64) times the plays left. Reports, resets and the vector count are checked or
    carried over; the trace holds no events of the plays that the shortcut skips.
    """

    def __init__(self, model, shortcut=True):
        self.model = model
        self.shortcut = shortcut
        self.beat_count = 0
        self.shortcuts = []

    def play(self, nodes):
        for node in nodes:
            if isinstance(node, Loop):
                self.loop(node)
            else:
                if node.reset_before:
                    self.model.reset()
                self.model.beat(node.tdata, node.tuser, node.tlast)
                self.beat_count += 1

    def state(self):
        model = self.model
        snapshot = model.snapshot()
        others = snapshot[:5] + snapshot[6:]
        shape = (len(model.segments), len(model.segments[-1]))
        sums = [list(row) for row in model.occasion_sum]
        return others, shape, model.packet is None, sums, model.vector_count, self.beat_count

    def loop(self, node):
        left = node.plays
        states = []
        while left > 0:
            self.play(node.body)
            left -= 1
            if not self.shortcut or left == 0:
                continue
            states = (states + [self.state()])[-3:]
            if len(states) == 3 and self.steady(states):
                self.jump(states[1], states[2], left)
                left = 0

    @staticmethod
    def steady(states):
        first = states[0]
        if not first[2]:
            return False
        for other in states[1:]:
            if other[:3] != first[:3]:
                return False
        # a sum that is written in the loop is known in all three states or in none
        for row in zip(*(state[3] for state in states)):
            for values in zip(*row):
                if any(value is None for value in values) and any(value is not None for value in values):
                    return False
        return True

    def jump(self, before, after, plays):
        model = self.model
        mask = (1 << 64) - 1
        for user, (old_row, new_row) in enumerate(zip(before[3], after[3])):
            for column, (old, new) in enumerate(zip(old_row, new_row)):
                if new is not None:
                    model.occasion_sum[user][column] = (new + plays * ((new - old) & mask)) & mask
        model.vector_count += plays * (after[4] - before[4])
        self.beat_count += plays * (after[5] - before[5])
        self.shortcuts.append({"plays": plays, "beats": plays * (after[5] - before[5])})
        model.trace("shortcut", plays=plays, beats=plays * (after[5] - before[5]))


def play(lines, columns=2, trace=False, shortcut=True):
    model = BseModel(columns, trace)
    player = Player(model, shortcut)
    player.play(loop_tree(lines))
    model.beat_count = player.beat_count
    model.shortcuts = player.shortcuts
    return model
