#!/usr/bin/env python3
# Test case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bse_model as model
from bse_model import Beat

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(ROOT, "tests", "cases")

# A codebook write that completes just before a reset may or may not reach its macro,
# so no case puts a reset within this many beats after one.
RESET_GUARD_BEATS = 16

CASES = ("workload", "occasions", "fullscale", "framing", "reset_beats", "reset_random",
         "back_to_back", "codebook", "hazards", "sweeps", "ties", "table_blocks", "reset_restart",
         "report_full", "long_occasion", "long_saturation")

# Cases whose model run takes the shortcut for long repeats (bse_model.Player)
SHORTCUT_CASES = ("long_saturation",)


# small arithmetic functions

def div_round(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def clip(value, bits=10):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def rotate(sample, phase):
    rc, rs = model.reference(phase)
    xi, xq = sample
    return clip(div_round(xi * rc - xq * rs, 511)), clip(div_round(xi * rs + xq * rc, 511))


def spread(total, count=model.ANTENNAS):
    base, extra = divmod(total, count)
    values = [base + 1 if index < extra else base for index in range(count)]
    assert all(-128 <= value <= 127 for value in values), total
    return values


def weights_for_result(si, sq, vectors=1):
    # With the unit sample (256, 0) on every antenna the beam sum is exactly twice the
    # weight sum, and at phase 0 the coherent result is floor(n * 511 * y / 8192).
    sums = []
    for target in (si, sq):
        candidates = [a for a in range(-4096, 4065)
                      if (vectors * 511 * 2 * a) >> 13 == target]
        assert candidates, target
        sums.append(candidates[len(candidates) // 2])
    return list(zip(spread(sums[0]), spread(sums[1])))


def unit_samples(amplitude=256, phase=0):
    return [rotate((amplitude, 0), phase)] * model.ANTENNAS


def random_samples(rng):
    return [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(model.ANTENNAS)]


def random_weights(rng):
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(model.ANTENNAS)]


# stimulus builder

class Item:
    def __init__(self, beats, kind="packet", repaired=None, label=""):
        self.beats = beats
        self.kind = kind
        self.repaired = repaired
        self.label = label


class Stimulus:

    def __init__(self, columns, rng, noise=False):
        self.columns = columns
        self.groups = model.BEAMS // columns
        self.rng = rng
        self.noise = noise
        self.items = []
        self.vectors = 0
        self.reset_positions = set()

    # flatten items into beats

    def flatten(self, repair=None, drop_bad=False):
        beats = []
        write_ends = []
        reset_pending = False
        for index, item in enumerate(self.items):
            if item.kind == "reset":
                reset_pending = True
                continue
            if item.kind == "repeat":
                assert not reset_pending
                beats.extend(item.beats)
                continue
            chosen = item.beats
            if item.kind == "bad":
                if drop_bad:
                    continue
                if repair == index:
                    chosen = item.repaired
            for beat in chosen:
                if reset_pending:
                    beat = beat._replace(reset_before=True)
                    reset_pending = False
                beats.append(beat)
            if item.kind == "codebook":
                write_ends.append(len(beats))
        assert not reset_pending
        return beats, write_ends

    def beats(self, repair=None, drop_bad=False):
        beats, write_ends = self.flatten(repair, drop_bad)
        for index in self.reset_positions:
            beats[index] = beats[index]._replace(reset_before=True)
        for index, beat in enumerate(beats):
            if isinstance(beat, model.Repeat):
                continue
            if beat.reset_before and any(0 <= index - end <= RESET_GUARD_BEATS for end in write_ends):
                raise AssertionError(f"reset at beat {index} too soon after a codebook write")
        return beats

    def bad_items(self):
        return [index for index, item in enumerate(self.items)
                if item.kind == "bad" and item.repaired is not None]

    def add(self, beats, kind="packet"):
        self.items.append(Item(beats, kind))

    def reset(self):
        self.items.append(Item([], "reset"))

    def repeat(self, lines, times):
        self.items.append(Item([model.Repeat(lines, times)], "repeat"))

    def bad(self, beats, repaired=None, label=""):
        self.items.append(Item(beats, "bad", repaired, label))

    # randomize ignored fields

    def scramble(self, beats, packet_type):
        if not self.noise:
            return beats
        rng = self.rng
        result = []
        for index, beat in enumerate(beats):
            tdata, tuser = beat.tdata, beat.tuser
            if packet_type == model.SAMPLE_VECTOR:
                keep = 0x3
                if index == 0:
                    keep |= 0x3FFFC
                if index == len(beats) - 1:
                    keep |= 0xC0000
                tuser = (tuser & keep) | (rng.getrandbits(20) & ~keep & 0xFFFFF)
            elif packet_type == model.CODEBOOK_WRITE:
                tuser = (tuser & 0x3) | (rng.getrandbits(18) << 2)
                if index == 0:
                    tdata |= rng.getrandbits(9) << 71
                else:
                    tdata |= rng.getrandbits(16) << 64
            elif packet_type == model.USER_CONFIGURATION:
                tuser = (tuser & 0xFF) | (rng.getrandbits(12) << 8)
                tdata |= rng.getrandbits(63) << 17
            result.append(beat._replace(tdata=tdata, tuser=tuser))
        return result

    # add packets

    def write_word(self, macro, address, word):
        self.add(self.scramble(model.codebook_write_beats(macro, address, word),
                               model.CODEBOOK_WRITE), "codebook")

    def write_beam(self, beam, weights):
        for (macro, address), word in model.beam_words(beam, weights).items():
            self.write_word(macro, address, word)

    def configure(self, user, pointer=0, filter_shift=0, norm_shift=0, clear=False):
        beat = model.configuration_beat(user, pointer, filter_shift, norm_shift, clear)
        self.add(self.scramble([beat], model.USER_CONFIGURATION))

    def vector_beats(self, user, phase, samples, prb_end=False, occasion_end=False):
        beats = model.sample_vector_beats(user, phase, samples, prb_end, occasion_end)
        return self.scramble(beats, model.SAMPLE_VECTOR)

    def vector(self, user, phase, samples, prb_end=False, occasion_end=False):
        self.vectors += 1
        self.add(self.vector_beats(user, phase, samples, prb_end, occasion_end))

    def prb(self, user, vectors, close="prb"):
        for index, (phase, samples) in enumerate(vectors):
            last = index == len(vectors) - 1
            self.vector(user, phase, samples, last and close in ("prb", "occasion"),
                        last and close == "occasion")

    def occasion(self, user, prbs):
        for index, vectors in enumerate(prbs):
            self.prb(user, vectors, "occasion" if index == len(prbs) - 1 else "prb")


def beam_group(beam, columns):
    return beam // columns


def run_model(beats, columns):
    return model.run(beats, columns, trace=True)


def report_events(result):
    return [event for event in result.events if event["kind"] == "report"]


def write_random_codebook(stimulus, rng):
    for beam in range(model.BEAMS):
        stimulus.write_beam(beam, random_weights(rng))


# workload and random traffic

class RandomTraffic:

    def __init__(self, stimulus, rng, users, heavy_users, max_active=3):
        self.stimulus = stimulus
        self.rng = rng
        self.users = users
        self.heavy_users = heavy_users
        self.max_active = max_active
        self.channels = {user: self.new_channel() for user in users}
        self.active = {}

    def new_channel(self):
        rng = self.rng
        amplitude = rng.choice((120, 180, 260))
        return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                for _ in range(model.ANTENNAS)]

    def samples(self, user, phase):
        noise = 90
        result = []
        for sample in self.channels[user]:
            xi, xq = rotate(sample, phase)
            result.append((clip(xi + self.rng.randint(-noise, noise)),
                           clip(xq + self.rng.randint(-noise, noise))))
        return result

    def prb_length(self):
        if self.rng.random() < 0.6:
            return self.rng.randint(1, 3)
        return self.rng.randint(1, 12)

    def pick_user(self):
        candidates = [user for user in self.users if user not in self.active]
        heavy = [user for user in self.heavy_users if user not in self.active]
        if heavy and self.rng.random() < 0.9:
            return self.rng.choice(heavy)
        return self.rng.choice(candidates)

    def start_occasion(self):
        user = self.pick_user()
        prbs = [self.prb_length() for _ in range(self.rng.randint(1, 4))]
        self.active[user] = prbs

    def next_prb(self, vector_budget):
        while len(self.active) < self.max_active and (not self.active or self.rng.random() < 0.5):
            self.start_occasion()
        user = self.rng.choice(sorted(self.active))
        length = self.active[user].pop(0)
        closing = "prb" if self.active[user] else "occasion"
        if self.stimulus.vectors + length >= vector_budget:
            closing = "occasion"
        vectors = []
        for _ in range(length):
            phase = self.rng.randrange(1024)
            vectors.append((phase, self.samples(user, phase)))
        self.stimulus.prb(user, vectors, closing)
        if closing == "occasion":
            del self.active[user]

    def finish(self):
        for user in sorted(self.active):
            phase = self.rng.randrange(1024)
            self.stimulus.prb(user, [(phase, self.samples(user, phase))], "occasion")
        self.active = {}


def case_workload(columns, rng):
    stimulus = Stimulus(columns, rng, noise=True)
    write_random_codebook(stimulus, rng)
    for user in range(model.USERS):
        stimulus.configure(user, rng.randrange(64), rng.randint(0, 6), rng.randint(2, 7))

    users = list(range(model.USERS))
    heavy = rng.sample(users, 3)
    traffic = RandomTraffic(stimulus, rng, users, heavy)
    budget = 2500
    half = False
    while stimulus.vectors < budget:
        traffic.next_prb(budget)
        if not half and stimulus.vectors > budget // 2:
            # Move the heavy users halfway, so that the filter has to follow a change.
            for user in heavy:
                traffic.channels[user] = traffic.new_channel()
            half = True
    traffic.finish()

    def check(result):
        events = report_events(result)
        per_user = {}
        for event in events:
            per_user[event["user"]] = per_user.get(event["user"], 0) + 1
        for user in heavy:
            assert per_user[user] >= 64, (user, per_user[user])
        levels = [level for event in events for level in event["levels"]]
        saturated = sum(level == 65535 for level in levels) / len(levels)
        assert saturated < 0.25, saturated
        assert len({event["ranks"][0] for event in events}) > 20

    return stimulus, check


# directed occasions

def directed_targets():
    targets = {}
    for beam in range(model.BEAMS):
        targets[beam] = (2 + beam % 7, 1 + beam // 9)
    targets[0] = (30, 10)
    targets[40] = (40, 20)
    for beam in (4, 5, 16, 17, 48, 49):
        targets[beam] = (20, 10)
    return targets


def single_vector(amplitude=256):
    return [[(0, unit_samples(amplitude))]]


def rotated_prbs(rng, lengths, amplitude=256):
    prbs = []
    for length in lengths:
        phase = rng.randrange(1024)
        prbs.append([(phase, unit_samples(amplitude, phase))] * length)
    return prbs


def case_occasions(columns, rng):
    stimulus = Stimulus(columns, rng)
    groups = stimulus.groups
    targets = directed_targets()
    for beam in range(model.BEAMS):
        stimulus.write_beam(beam, weights_for_result(*targets[beam]))

    # sweep after a clear with filter shifts 4 and 11
    early_users = (7, 8)
    for user, shift in zip(early_users, (4, 11)):
        stimulus.configure(user, 0, shift, 0, clear=True)
    for amplitude in (256, 128):
        for group in range(groups):
            for user in early_users:
                stimulus.occasion(user, single_vector(amplitude))
    for group in (0, 1, beam_group(40, columns)):
        for user, shift in zip(early_users, (4, 11)):
            stimulus.configure(user, group, shift, 0)
            stimulus.occasion(user, single_vector(384))

    # sweep again after a clear of users that measured every group
    for user, shift in zip(early_users, (4, 11)):
        stimulus.configure(user, 0, shift, 0, clear=True)
    for group in range(groups):
        for user in early_users:
            stimulus.occasion(user, single_vector(256))

    # run consecutive multi-PRB occasions with a clear between later ones (DR-1)
    stimulus.configure(5, 0, 2, 4)
    stimulus.occasion(5, rotated_prbs(rng, (4, 2, 5)))
    stimulus.occasion(5, rotated_prbs(rng, (3, 6)))
    stimulus.occasion(5, rotated_prbs(rng, (2,)))
    stimulus.configure(5, beam_group(40, columns), 1, 3, clear=True)
    stimulus.occasion(5, rotated_prbs(rng, (3, 1)))
    stimulus.occasion(5, rotated_prbs(rng, (2, 2, 2)))
    stimulus.configure(5, beam_group(40, columns), 1, 3)
    stimulus.occasion(5, rotated_prbs(rng, (5,)))

    # configure inside an open occasion (DR-4)
    stimulus.configure(3, 5, 1, 2)
    stimulus.prb(3, rotated_prbs(rng, (3,))[0], "prb")
    stimulus.configure(3, 20, 3, 1)
    second = rotated_prbs(rng, (3,))[0]
    stimulus.prb(3, second[:2], None)
    stimulus.configure(3, 20, 3, 5)
    stimulus.prb(3, second[2:], "occasion")
    stimulus.occasion(3, rotated_prbs(rng, (2,)))
    stimulus.occasion(3, rotated_prbs(rng, (1,)))
    stimulus.configure(3, 5, 3, 5)
    stimulus.occasion(3, rotated_prbs(rng, (3, 3)))

    # send vectors of user 2 inside PRBs of user 1 (DR-5)
    stimulus.configure(1, 2, 2, 1)
    stimulus.configure(2, 8, 0, 0)
    stimulus.prb(2, rotated_prbs(rng, (2,))[0], "prb")
    a, b, c = rotated_prbs(rng, (1, 1, 1))
    stimulus.vector(1, *a[0])
    stimulus.vector(2, *b[0])
    stimulus.vector(1, *c[0], prb_end=True)
    a, b = rotated_prbs(rng, (1, 1))
    stimulus.vector(1, *a[0])
    stimulus.configure(2, 8, 0, 0)
    stimulus.configure(1, 30, 0, 0)
    stimulus.vector(2, *b[0], occasion_end=True)
    stimulus.prb(2, rotated_prbs(rng, (2,))[0], "occasion")
    stimulus.occasion(2, rotated_prbs(rng, (1,)))
    stimulus.occasion(1, rotated_prbs(rng, (1,)))
    stimulus.occasion(1, rotated_prbs(rng, (1,)))

    # set pointers at and beyond the group count (DR-6)
    stimulus.configure(9, 40, 0, 0)
    stimulus.occasion(9, single_vector())
    stimulus.configure(9, 63, 0, 0)
    stimulus.occasion(9, single_vector())
    stimulus.occasion(9, single_vector())

    # tie filtered powers across macros (DR-13)
    tie_groups = sorted({beam_group(beam, columns) for beam in (4, 5, 16, 17, 48, 49)})
    for user, order in ((11, tie_groups), (12, tie_groups[::-1])):
        stimulus.configure(user, 0, 2, 0, clear=True)
        for group in order:
            stimulus.configure(user, group, 2, 0)
            stimulus.occasion(user, single_vector())
    stimulus.configure(13, 10, 0, 0)
    stimulus.occasion(13, [[(0, [(0, 0)] * model.ANTENNAS)]])

    def check(result):
        events = report_events(result)
        for user, shift in zip(early_users, (4, 11)):
            sweep = [event for event in events if event["user"] == user][:groups]
            assert [event["group"] for event in sweep] == list(range(groups))
            assert sweep[0]["levels"][0] == 1000
            lead = beam_group(40, columns)
            for event in sweep[:lead]:
                assert event["ranks"][0] == 0
            for event in sweep[lead:]:
                assert event["ranks"][0] == 40 and event["values"][40] == 2000
            second = [event for event in events if event["user"] == user][groups:2 * groups]
            expected = 1000 + ((250 - 1000) >> shift)
            assert second[0]["levels"][0] == 250 and second[0]["values"][0] == expected
            again = [event for event in events if event["user"] == user][2 * groups + 3:3 * groups + 3]
            assert again[0]["cleared"] and [event["group"] for event in again] == list(range(groups))
            for event in again[lead:]:
                assert event["ranks"][0] == 40 and event["values"][40] == 2000
        user5 = [event for event in events if event["user"] == 5]
        assert user5[1]["ranks"][0] == 0 and not user5[1]["cleared"]
        assert user5[3]["cleared"] and user5[3]["values"][0] == 0
        user3 = [event["group"] for event in events if event["user"] == 3]
        assert user3 == [5 % groups, 20 % groups, 21 % groups, 5 % groups]
        order = [(event["user"], event["group"]) for event in events if event["user"] in (1, 2)]
        assert order == [(1, 2), (2, 8), (2, 8), (1, 30 % groups), (1, 31 % groups)], order
        assert [event["group"] for event in events if event["user"] == 9] == [40 % groups, 63 % groups, 0]
        for user in (11, 12):
            assert [event for event in events if event["user"] == user][-1]["ranks"] == [4, 5, 16, 17]
        assert [event for event in events if event["user"] == 13][0]["ranks"] == [0, 1, 2, 3]

    return stimulus, check


# full-scale arithmetic

def case_fullscale(columns, rng):
    stimulus = Stimulus(columns, rng)
    strong = 6
    half = 20
    stimulus.write_beam(strong, [(-128, -128)] * model.ANTENNAS)
    stimulus.write_beam(strong + 1, [(127, 127)] * model.ANTENNAS)
    stimulus.write_beam(half, [(127, 0)] * model.ANTENNAS)
    stimulus.write_beam(half + 1, [(-128, 0)] * model.ANTENNAS)
    full = [(-512, -512)] * model.ANTENNAS
    strong_group = beam_group(strong, columns)
    half_group = beam_group(half, columns)

    # run 273 PRBs of 12 full-scale vectors (DR-2)
    stimulus.configure(20, strong_group, 0, 22)
    prbs = []
    for _ in range(273):
        prbs.append([(rng.randrange(1024), full)] * 12)
    stimulus.occasion(20, prbs)

    # drive both coherent parts to -32768
    stimulus.configure(21, half_group, 0, 16)
    stimulus.occasion(21, [[(0, full)] * 40])

    # saturate the 16-bit result at 45 degrees
    stimulus.configure(22, strong_group, 0, 16)
    stimulus.occasion(22, [[(128, full)] * 40])

    # saturate the 32-bit sum, then bring it back
    stimulus.configure(23, strong_group, 0, 14)
    stimulus.occasion(23, [[(256, full)] * 135 + [(768, full)] * 120])

    # saturate the normalized level
    stimulus.configure(24, strong_group, 0, 0)
    stimulus.occasion(24, [[(0, full)] * 12])

    def check(result):
        events = result.events
        vectors = [event for event in events if event["kind"] == "vector"]
        prbs = [event for event in events if event["kind"] == "prb"]
        reports = report_events(result)
        assert any(event["beam_sum"] == (0, 32767) for event in vectors)
        first = [event for event in prbs if event["user"] == 20 and event["beam"] == strong]
        assert len(first) == 273 and first[-1]["total"] > 1 << 32
        assert reports[0]["levels"][0] < 65535
        case3 = [event for event in prbs if event["user"] == 21 and event["beam"] == half][0]
        assert case3["result"] == (-32768, -32768) and case3["power"] == 1 << 31
        assert reports[1]["ranks"][0] == half and reports[1]["values"][half] == 32768
        assert any(event["user"] == 22 and event["result"] == (32767, 32767) for event in prbs)
        saturated = [event for event in vectors if event["user"] == 23 and event["saturated"]]
        assert {event["beam"] for event in saturated} == {strong + column for column in range(columns)}
        assert reports[4]["levels"][0] == 65535

    return stimulus, check


# framing errors

def case_framing(columns, rng):
    stimulus = Stimulus(columns, rng, noise=True)
    groups = stimulus.groups
    write_random_codebook(stimulus, rng)
    for user in range(1, 9):
        stimulus.configure(user, (3 * user) % groups, user % 4 + 1, 3)

    def probe(user, lengths=(2,)):
        prbs = []
        for length in lengths:
            prbs.append([(phase, random_samples(rng))
                         for phase in (rng.randrange(1024) for _ in range(length))])
        stimulus.occasion(user, prbs)

    for user in range(1, 9):
        probe(user, (2, 1))
        probe(user, (1,))

    def good_vector(user, prb_end=False, occasion_end=False):
        phase = rng.randrange(1024)
        return stimulus.vector_beats(user, phase, random_samples(rng), prb_end, occasion_end)

    def early_vector(user, last_position, prb_end=False, occasion_end=False):
        phase = rng.randrange(1024)
        samples = random_samples(rng)
        beats = stimulus.vector_beats(user, phase, samples, prb_end, occasion_end)
        flags = beats[7].tuser & 0xC0000
        cut = [beat._replace(tlast=False) for beat in beats[:last_position + 1]]
        cut[-1] = cut[-1]._replace(tlast=True, tuser=(cut[-1].tuser & ~0xC0000) | flags)
        return cut, beats

    def late_vector(user, extra, prb_end=False, occasion_end=False):
        phase = rng.randrange(1024)
        beats = stimulus.vector_beats(user, phase, random_samples(rng), prb_end, occasion_end)
        tail = stimulus.vector_beats(user, 0, random_samples(rng))[1:1 + extra]
        late = [beat._replace(tlast=False) for beat in beats + tail]
        late[-1] = late[-1]._replace(tlast=True)
        return late, beats

    # discard a vector with occasion end while no occasion is open
    cut, whole = early_vector(1, 3, occasion_end=True)
    stimulus.bad(cut, whole, "early vector with occasion end")
    stimulus.configure(1, 17, 2, 3)
    probe(1, (2, 2))

    # discard a vector with PRB end inside an open PRB
    stimulus.add(good_vector(2))
    stimulus.add(good_vector(2))
    cut, whole = early_vector(2, 6, prb_end=True)
    stimulus.bad(cut, whole, "early vector with PRB end")
    stimulus.add(good_vector(2))
    stimulus.add(good_vector(2, prb_end=True))
    stimulus.add(good_vector(2))
    stimulus.add(good_vector(2, occasion_end=True))

    # discard a late vector with occasion end inside an open occasion
    probe_prb = good_vector(3, prb_end=True)
    stimulus.add(probe_prb)
    late, whole = late_vector(3, 2, occasion_end=True)
    stimulus.bad(late, whole, "late vector with occasion end")
    stimulus.add(good_vector(3))
    stimulus.add(good_vector(3, occasion_end=True))

    # discard vectors of user 4 outside and inside a PRB of user 5
    late, whole = late_vector(4, 3)
    stimulus.bad(late, whole, "late vector without PRB end")
    stimulus.add(good_vector(5))
    cut, whole = early_vector(4, 5, occasion_end=True)
    stimulus.bad(cut, whole, "early vector of another user inside a PRB")
    stimulus.add(good_vector(5, prb_end=True))
    probe(5, (1,))
    cut, whole = early_vector(4, 0)
    stimulus.bad(cut, whole, "one-beat vector")
    probe(6, (1,))

    # truncate and extend writes to the words that the next occasion reads
    stimulus.configure(6, 12, 1, 3)
    target = 12 * columns
    new_weights = [(127, -128)] * model.ANTENNAS
    for (macro, address), word in model.beam_words(target, new_weights).items():
        whole = stimulus.scramble(model.codebook_write_beats(macro, address, word),
                                  model.CODEBOOK_WRITE)
        for last in (0, 1, 2):
            cut = [beat._replace(tlast=False) for beat in whole[:last + 1]]
            cut[-1] = cut[-1]._replace(tlast=True)
            stimulus.bad(cut, whole, f"codebook write ending at beat {last}")
        late = [beat._replace(tlast=False) for beat in whole + whole[1:3]]
        late[-1] = late[-1]._replace(tlast=True)
        stimulus.bad(late, whole, "late codebook write")
    probe(6, (2,))

    # drop TLAST of a configuration before another one
    first = stimulus.scramble([model.configuration_beat(7, 30, 9, 12, True)],
                              model.USER_CONFIGURATION)[0]
    second = stimulus.scramble([model.configuration_beat(7, 31, 0, 0, True)],
                               model.USER_CONFIGURATION)[0]
    stimulus.bad([first._replace(tlast=False), second], [first, second],
                 "configuration without TLAST")
    probe(7, (2,))

    # drop TLAST of a configuration before a vector
    config = stimulus.scramble([model.configuration_beat(8, 1, 7, 9, True)],
                               model.USER_CONFIGURATION)[0]
    vector = good_vector(8, occasion_end=True)
    stimulus.bad([config._replace(tlast=False)] + vector, [config] + vector,
                 "configuration without TLAST before a vector")
    probe(8, (1, 1))

    # drop TLAST of a vector before a configuration
    late, whole = late_vector(1, 0)
    late[-1] = late[-1]._replace(tlast=False)
    config = stimulus.scramble([model.configuration_beat(1, 0, 0, 0, True)],
                               model.USER_CONFIGURATION)[0]
    stimulus.bad(late + [config], whole + [config], "late vector before a configuration")
    probe(1, (1,))

    # send the reserved type with and without TLAST
    reserved = Beat(model.configuration_data(5, 2, 2, True), model.tuser_field(model.RESERVED, 2), True)
    stimulus.bad([reserved], None, "reserved with TLAST")
    stimulus.bad([reserved._replace(tlast=False)] * 2 + [reserved], None, "reserved without TLAST")
    probe(2, (1, 2))

    for user in range(1, 9):
        probe(user, (1,))

    def check(result):
        clean = run_model(stimulus.beats(drop_bad=True), columns)
        assert clean.segments == result.segments, "discarded packets changed a report"
        for index in stimulus.bad_items():
            variant = run_model(stimulus.beats(repair=index), columns)
            assert variant.segments != result.segments, stimulus.items[index].label

    return stimulus, check


# resets

SPARE_USERS = range(40, 48)
DISTANCES = 72


def settle(stimulus, rng, beats=64):
    # Send packets that make no report, so that the reports of the occasions
    # before them come out before the next reset.
    for index in range(beats):
        if index % 2:
            data = rng.getrandbits(17)
            stimulus.add([Beat(data, model.tuser_field(model.RESERVED, rng.randrange(64)), True)])
        else:
            stimulus.configure(rng.choice(SPARE_USERS), rng.randrange(64), rng.randint(0, 15),
                               rng.randrange(64), rng.random() < 0.5)


def case_reset_beats(columns, rng):
    stimulus = Stimulus(columns, rng)
    write_random_codebook(stimulus, rng)

    def occasion(user, lengths=(2,)):
        prbs = []
        for length in lengths:
            prbs.append([(rng.randrange(1024), random_samples(rng)) for _ in range(length)])
        stimulus.occasion(user, prbs)

    stimulus.configure(5, 3, 2, 3)
    stimulus.configure(6, 10, 1, 2)
    occasion(5, (2, 1))
    occasion(6, (1,))

    # reset before each position of a vector
    for position in range(8):
        occasion(6, (1,))
        settle(stimulus, rng)
        stimulus.vector(5, rng.randrange(1024), random_samples(rng))
        stimulus.vector(5, rng.randrange(1024), random_samples(rng))
        beats = stimulus.vector_beats(5, rng.randrange(1024), random_samples(rng), occasion_end=True)
        stimulus.add(beats[:position])
        stimulus.reset()
        stimulus.add(beats[position:])
        occasion(6, (2,))
        stimulus.configure(5, 7, 1, 2)
        occasion(5, (2,))
        occasion(5, (1,))

    # reset twice within one vector
    settle(stimulus, rng)
    beats = stimulus.vector_beats(6, rng.randrange(1024), random_samples(rng), occasion_end=True)
    stimulus.reset()
    stimulus.add(beats[:1])
    stimulus.reset()
    stimulus.add(beats[1:])
    occasion(6, (1, 1))

    # reset inside a write to a word that group 7 reads
    target = 7 * columns
    for position in (1, 2, 3, 0):
        weights = random_weights(rng)
        macro, address = sorted(model.beam_words(target, weights))[position % 2]
        word = model.beam_words(target, weights)[(macro, address)]
        beats = model.codebook_write_beats(macro, address, word)
        occasion(6, (1,))
        settle(stimulus, rng)
        stimulus.add(beats[:position])
        stimulus.reset()
        stimulus.add(beats[position:], "codebook" if position == 0 else "packet")
        stimulus.configure(5, 7, 0, 3)
        occasion(5, (2,))
        occasion(6, (2,))

    # reset right after a configuration
    occasion(5, (1,))
    settle(stimulus, rng)
    stimulus.configure(5, 9, 5, 6, clear=True)
    stimulus.reset()
    occasion(5, (2,))
    occasion(5, (1, 1))

    # reset right after an occasion end
    settle(stimulus, rng)
    occasion(6, (3,))
    stimulus.reset()
    for user in (5, 6, 1):
        stimulus.configure(user, 4 * user, 2, 3)
    for _ in range(3):
        for user in (5, 6, 1):
            occasion(user, (1, 2))

    # reset at each distance behind an occasion end, so that the reset meets the
    # occasion at every stage between the ingest and the report
    for distance in range(DISTANCES):
        occasion(5 + distance % 2, ((1,), (2, 1))[distance % 3 == 0])
        settle(stimulus, rng, distance)
        stimulus.reset()
    occasion(5, (1, 1))
    occasion(6, (2,))

    def check(result):
        segments = result.segments
        assert len(segments) == 17 + DISTANCES
        assert all(len(segment) == 1 for segment in segments[17:-1])
        assert segments[9] == []
        for position in range(8):
            reports = [model.decode_report(word) for word in segments[position + 1]]
            groups = [(report["user"], report["group"]) for report in reports]
            expected = [(6, 0), (5, 7), (5, 8)]
            if position == 0:
                expected = [(5, 0)] + expected
            assert groups[:len(expected)] == expected, (position, groups)
        for index in (11, 12, 13, 14):
            reports = [model.decode_report(word) for word in segments[index]]
            assert (reports[0]["user"], reports[0]["group"]) == (5, 7)
        after_configuration = [model.decode_report(word) for word in segments[15]]
        assert [(report["user"], report["group"]) for report in after_configuration] == [(5, 0), (5, 1), (6, 0)]

    return stimulus, check


def case_reset_random(columns, rng):
    stimulus = Stimulus(columns, rng, noise=True)
    write_random_codebook(stimulus, rng)
    users = list(range(0, 64, 5))
    for user in users:
        stimulus.configure(user, rng.randrange(64), rng.randint(0, 5), rng.randint(2, 6))
    setup_items = len(stimulus.items)

    traffic = RandomTraffic(stimulus, rng, users, users[:4])
    budget = 420
    while stimulus.vectors < budget:
        traffic.next_prb(budget)
        draw = rng.random()
        if draw < 0.12:
            user = rng.choice(users)
            stimulus.configure(user, rng.randrange(64), rng.randint(0, 5), rng.randint(2, 6),
                               clear=rng.random() < 0.3)
        elif draw < 0.18:
            beam = rng.randrange(model.BEAMS)
            stimulus.write_beam(beam, random_weights(rng))
        elif draw < 0.24:
            user = rng.choice(users)
            beats = stimulus.vector_beats(user, rng.randrange(1024), random_samples(rng),
                                          occasion_end=True)
            last = rng.randrange(7)
            cut = [beat._replace(tlast=False) for beat in beats[:last + 1]]
            cut[-1] = cut[-1]._replace(tlast=True)
            stimulus.bad(cut)
    traffic.finish()

    # place resets at random beats, away from completed writes
    setup_beats = sum(len(item.beats) for item in stimulus.items[:setup_items])
    beats, write_ends = stimulus.flatten()
    allowed = {index for index in range(setup_beats + 40, len(beats) - 200)
               if not any(0 <= index - end <= RESET_GUARD_BEATS for end in write_ends)}
    inside_write = []
    after_configuration = []
    vector_start = []
    offset = 0
    for item in stimulus.items:
        if item.beats:
            packet_type = item.beats[0].tuser & 3
            if item.kind == "codebook":
                inside_write.extend(offset + position for position in (1, 2, 3))
            elif packet_type == model.USER_CONFIGURATION:
                after_configuration.append(offset + 1)
            elif packet_type == model.SAMPLE_VECTOR and item.kind != "bad":
                vector_start.append(offset)
        offset += len(item.beats)
    chosen = set()
    for candidates in (inside_write, after_configuration, vector_start):
        candidates = sorted(allowed.intersection(candidates))
        chosen.update(rng.sample(candidates, 2))
    chosen.update(rng.sample(sorted(allowed - chosen), 12 - len(chosen)))
    stimulus.reset_positions = chosen

    def check(result):
        assert len(result.segments) >= 9, len(result.segments)
        assert sum(len(segment) > 0 for segment in result.segments) >= 8
        discards = [event for event in result.events if event["kind"] == "discard"]
        assert len(discards) >= 10

    return stimulus, check


# back-to-back occasions

def case_back_to_back(columns, rng):
    stimulus = Stimulus(columns, rng)
    write_random_codebook(stimulus, rng)
    for user in range(model.USERS):
        stimulus.configure(user, rng.randrange(64), rng.randint(0, 4), rng.randint(0, 3))

    def one(user):
        phase = rng.randrange(1024)
        stimulus.occasion(user, [[(phase, random_samples(rng))]])

    for index in range(128):
        one(index % model.USERS)
    for _ in range(2 * stimulus.groups):
        one(9)
    for _ in range(64):
        one(rng.randrange(model.USERS))

    def check(result):
        assert len(result.segments[0]) == 128 + 2 * stimulus.groups + 64

    return stimulus, check


# codebook contents and timing

def matched_weights(samples, scale):
    weights = []
    for xi, xq in samples:
        wi = clip(div_round(xi * scale, 512), 8)
        wq = clip(div_round(-xq * scale, 512), 8)
        weights.append((wi, wq))
    return weights


def case_codebook(columns, rng):
    stimulus = Stimulus(columns, rng, noise=True)
    groups = stimulus.groups

    # write first contents and use them
    write_random_codebook(stimulus, rng)
    stimulus.configure(21, 0, 2, 4)
    for _ in range(6):
        stimulus.occasion(21, [[(rng.randrange(1024), random_samples(rng)) for _ in range(2)]])

    # rewrite every word with weights matched to one sample vector
    reference_samples = []
    for _ in range(model.ANTENNAS):
        magnitude = rng.randint(250, 500)
        reference_samples.append(rotate((magnitude, 0), rng.randrange(1024)))
    for beam in range(model.BEAMS):
        scale = 8 + beam * 2
        stimulus.write_beam(beam, matched_weights(reference_samples, scale))

    # sweep every group, each stronger than the last
    stimulus.configure(20, 0, 0, 5, clear=True)
    for group in range(groups):
        prb = []
        for _ in range(2):
            phase = rng.randrange(1024)
            prb.append((phase, [rotate(sample, phase) for sample in reference_samples]))
        stimulus.occasion(20, [prb])

    # sweep a second user with unmatched samples
    stimulus.configure(22, 16, 3, 3, clear=True)
    for _ in range(groups):
        stimulus.occasion(22, [[(rng.randrange(1024), random_samples(rng))]])

    # rewrite words inside one occasion
    group = 5
    stimulus.configure(23, group, 1, 3)
    vectors = [(rng.randrange(1024), random_samples(rng)) for _ in range(4)]
    stimulus.vector(23, *vectors[0])
    stimulus.vector(23, *vectors[1])
    change = model.beam_words(group * columns, random_weights(rng))
    (macro, address), word = sorted(change.items())[0]
    stimulus.write_word(macro, address, word)
    stimulus.vector(23, *vectors[2])
    stimulus.vector(23, *vectors[3], prb_end=True)
    change = model.beam_words(group * columns + columns - 1, random_weights(rng))
    (macro, address), word = sorted(change.items())[1]
    stimulus.write_word(macro, address, word)
    stimulus.occasion(23, [[(rng.randrange(1024), random_samples(rng)) for _ in range(3)]])
    stimulus.configure(23, group, 1, 3)
    stimulus.occasion(23, [[(rng.randrange(1024), random_samples(rng)) for _ in range(3)]])

    def check(result):
        events = [event for event in report_events(result) if event["user"] == 20]
        assert len(events) == groups
        seen = set()
        for group, event in enumerate(events):
            beams = [group * columns + column for column in range(columns)][::-1]
            assert event["ranks"][:columns] == beams, (group, event["ranks"])
            seen.update(event["ranks"])
        assert seen == set(range(model.BEAMS))

    return stimulus, check


# hazards between neighbouring packets

def case_hazards(columns, rng):
    stimulus = Stimulus(columns, rng)
    write_random_codebook(stimulus, rng)
    for user in range(1, 9):
        stimulus.configure(user, 2 * user, 2, 2)

    def vectors(count):
        return [(rng.randrange(1024), random_samples(rng)) for _ in range(count)]

    # end PRBs of one user 8 cycles apart
    stimulus.occasion(3, [vectors(1) for _ in range(6)])
    stimulus.occasion(3, [vectors(2), vectors(1), vectors(1), vectors(3)])
    for _ in range(3):
        stimulus.prb(3, vectors(1), "prb")
        stimulus.prb(4, vectors(1), "prb")
    stimulus.prb(3, vectors(1), "occasion")
    stimulus.prb(4, vectors(1), "occasion")

    # configure and clear right after an occasion end
    for _ in range(6):
        stimulus.occasion(5, [vectors(2)])
    stimulus.configure(5, 2, 2, 2)
    stimulus.occasion(5, [vectors(2)])
    stimulus.configure(5, 20, 4, 1, clear=True)
    stimulus.occasion(5, [vectors(1)])
    stimulus.configure(5, 2, 0, 3)
    stimulus.occasion(5, [vectors(1), vectors(1)])
    stimulus.configure(5, 20, 1, 3)
    stimulus.occasion(5, [vectors(1)])

    # end occasions of one user 8 cycles apart
    for _ in range(10):
        stimulus.occasion(7, [vectors(1)])
    stimulus.configure(7, 0, 1, 2, clear=True)
    stimulus.occasion(7, [vectors(1)])
    stimulus.occasion(7, [vectors(1)])

    # rewrite words between neighbouring vectors of one PRB
    group = 9
    beam = group * columns
    stimulus.configure(6, group, 0, 2)
    words = sorted(model.beam_words(beam, random_weights(rng)).items())
    stimulus.vector(6, *vectors(1)[0])
    stimulus.write_word(*words[1][0], words[1][1])
    stimulus.vector(6, *vectors(1)[0])
    stimulus.write_word(*words[0][0], words[0][1])
    stimulus.vector(6, *vectors(1)[0], occasion_end=True)
    words = sorted(model.beam_words(beam, random_weights(rng)).items())
    stimulus.write_word(*words[0][0], words[0][1])
    stimulus.write_word(*words[1][0], words[1][1])
    stimulus.configure(6, group, 0, 2)
    stimulus.occasion(6, [vectors(1)])

    def check(result):
        prbs = [event for event in result.events if event["kind"] == "prb" and event["user"] == 3]
        reports = [event for event in report_events(result) if event["user"] == 3]
        assert len(reports) == 3
        assert len(prbs) == (6 + 4 + 4) * columns
        user5 = [event for event in report_events(result) if event["user"] == 5]
        assert not user5[6]["cleared"] and user5[7]["cleared"]

    return stimulus, check


# every user through its table entry

def half_weights(beam, weight):
    # Each column listens to one half of the array, so the two beams of a group
    # take their levels from the two halves of the sample vector.
    half = beam % 2
    return [weight if antenna // 16 == half else (0, 0) for antenna in range(model.ANTENNAS)]


def half_samples(amplitudes, phase):
    return [rotate((amplitudes[antenna // 16], 0), phase) for antenna in range(model.ANTENNAS)]


def polar_weight(magnitude, angle):
    return (round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle)))


SWEEP_WEIGHT = 120


def sweep_weight(rng):
    # Take a weight of nearly the same magnitude for every beam, so that equal
    # samples give nearly equal powers.
    while True:
        weight = polar_weight(SWEEP_WEIGHT, rng.uniform(0, 2 * math.pi))
        if abs(weight[0] ** 2 + weight[1] ** 2 - SWEEP_WEIGHT ** 2) < 40:
            return weight


def occasion_power(weight, amplitude, phases):
    # Add the PRB powers of one beam for one amplitude on its half. The other half
    # has zero weights, so the beam sum is 16 equal lane products.
    total = 0
    for prb in phases:
        coherent = (0, 0)
        for phase in prb:
            zr, zi = model.lane_product(rotate((amplitude, 0), phase), weight)
            beam = model.beam_round(16 * zr), model.beam_round(16 * zi)
            coherent = model.coherent_add(coherent, model.conjugate_product(beam, model.reference(phase)))
        total += model.prb_power(coherent)
    return total


def target_amplitude(weight, power, phases):
    # Find the amplitude whose occasion power comes nearest the target.
    low, high = 1, 511
    while low < high:
        middle = (low + high) // 2
        if occasion_power(weight, middle, phases) < power:
            low = middle + 1
        else:
            high = middle
    if low > 1 and (power - occasion_power(weight, low - 1, phases)
                    < occasion_power(weight, low, phases) - power):
        return low - 1
    return low


class SweepTraffic:

    def __init__(self, stimulus, rng, weights):
        self.stimulus = stimulus
        self.rng = rng
        self.weights = weights
        self.groups = stimulus.groups
        self.pointer = [0] * model.USERS
        self.shift = [0] * model.USERS
        self.norm = [0] * model.USERS
        self.configurable = False

    def configure(self, user, pointer, filter_shift, norm_shift, clear=False):
        self.pointer[user] = pointer % self.groups
        self.shift[user] = filter_shift
        self.norm[user] = norm_shift
        self.stimulus.configure(user, pointer, filter_shift, norm_shift, clear)

    def restate(self, user):
        # Write the values that the entry already holds, which must leave it unchanged.
        self.stimulus.configure(user, self.pointer[user], self.shift[user], self.norm[user])

    def occasion_prbs(self, user, powers, shape):
        # Set each half's amplitude so that its beam reaches its power over the
        # whole occasion, and use two vectors where one full-scale vector falls short.
        group = self.pointer[user]
        beams = [group * self.stimulus.columns + column for column in range(self.stimulus.columns)]
        targets = [power * (1 << self.norm[user]) for power in powers]
        while True:
            phases = [[self.rng.randrange(1024) for _ in range(vectors)] for vectors in shape]
            amplitudes = [0, 0]
            for beam, target in zip(beams, targets):
                amplitudes[beam % 2] = target_amplitude(self.weights[beam][16 * (beam % 2)], target, phases)
            if max(amplitudes) < 500 or shape != (1,):
                break
            shape = (2,)
        return [[(phase, half_samples(amplitudes, phase)) for phase in prb] for prb in phases]

    def shape(self, multi):
        if not multi:
            return (1,)
        return tuple(self.rng.randint(1, 3) for _ in range(self.rng.randint(2, 3)))

    def round(self, users, powers, multi_users=(), pair_chance=0.0, restate_chance=0.0):
        occasions = []
        for user in users:
            shape = self.shape(user in multi_users)
            occasions.append((user, self.occasion_prbs(user, powers(user), shape)))
        index = 0
        while index < len(occasions):
            pair = occasions[index:index + 2]
            if len(pair) == 2 and min(len(prbs) for _, prbs in pair) > 1 and self.rng.random() < pair_chance:
                self.interleave(pair, restate_chance)
                index += 2
            else:
                self.interleave(pair[:1], restate_chance)
                index += 1

    def interleave(self, occasions, restate_chance):
        # Run the occasions PRB by PRB, and restate other entries between the PRBs.
        for user, _ in occasions:
            self.pointer[user] = (self.pointer[user] + 1) % self.groups
        length = max(len(prbs) for _, prbs in occasions)
        for index in range(length):
            for user, prbs in occasions:
                if index >= len(prbs):
                    continue
                close = "occasion" if index == len(prbs) - 1 else "prb"
                self.stimulus.prb(user, prbs[index], close)
                if close == "prb" and self.configurable and self.rng.random() < restate_chance:
                    others = [other for other in range(model.USERS) if other != user]
                    for other in self.rng.sample(others, self.rng.randint(1, 3)):
                        self.restate(other)
                    if self.rng.random() < 0.5:
                        self.restate(user)


def case_sweeps(columns, rng):
    stimulus = Stimulus(columns, rng)
    groups = stimulus.groups
    weights = []
    for beam in range(model.BEAMS):
        weights.append(half_weights(beam, sweep_weight(rng)))
        stimulus.write_beam(beam, weights[-1])
    traffic = SweepTraffic(stimulus, rng, weights)
    users = list(range(model.USERS))

    def shuffled():
        order = list(users)
        rng.shuffle(order)
        return order

    def rising(start, ratio, step, column_one):
        # Make the newest group the strongest, so that its two beams take ranks 0 and 1.
        def powers(user):
            level = start * ratio ** step * rng.uniform(0.995, 1.005)
            return [level, level * column_one]
        return powers

    # sweep every user from its reset values, and come back to group 0
    for step in range(groups + 1):
        column_one = 1.03 if step % 5 == 2 else 0.96
        multi = set(user for user in users if (user + step) % 8 == 0)
        traffic.round(shuffled(), rising(1000, 45 ** (1 / groups), step, column_one), multi, pair_chance=0.5)

    # clear every user and sweep it twice with its own shifts
    traffic.configurable = True
    for user in shuffled():
        traffic.configure(user, rng.randrange(64), rng.randint(1, 3), rng.randint(0, 2), clear=True)
    for step in range(groups):
        column_one = 1.025 if step % 7 == 3 else 0.975
        multi = set(user for user in users if (user + 3 * step) % 11 == 0)
        traffic.round(shuffled(), rising(800, 7.6 ** (1 / groups), step, column_one), multi, 0.5, 0.5)
    for step in range(groups):
        column_one = 1.003 if step % 6 == 1 else 0.997
        multi = set(user for user in users if (user + 5 * step) % 9 == 0)
        level = 48000 + 17000 * step // groups
        traffic.round(shuffled(), lambda user, level=level, column_one=column_one:
                      [level, level * column_one], multi, 0.5, 0.5)

    # return every user to its reset values
    stimulus.reset()
    traffic = SweepTraffic(stimulus, rng, weights)
    for step in range(2):
        traffic.round(shuffled(), rising(2000, 1.5, step, 0.9), set(users[step::2]), 0.5)

    def check(result):
        events = report_events(result)
        for user in users:
            own = [event for event in events if event["user"] == user]
            assert len(own) == 3 * groups + 3, (user, len(own))
            first = [event["group"] for event in own[:groups + 1]]
            assert first == list(range(groups)) + [0], (user, first)
            assert own[0]["cleared"] and own[groups + 1]["cleared"] and own[-2]["cleared"]
            assert [event["group"] for event in own[-2:]] == [0, 1]
        lead = [set(event["ranks"][:columns]) == set(event["beams"]) for event in events]
        assert sum(lead) >= 0.85 * len(events), sum(lead) / len(events)
        levels = [level for event in events for level in event["levels"]]
        assert sum(level == 65535 for level in levels) < 0.01 * len(levels)
        prbs = [event for event in result.events if event["kind"] == "prb"]
        added = {event["user"] for event in prbs if event["total"] != event["power"]}
        assert added == set(users), sorted(set(users) - added)

        # count reports led by the last column after a PRB of several vectors
        length = {}
        longest = {}
        led = 0
        for event in result.events:
            user = event.get("user")
            if event["kind"] == "vector" and event["beam"] % columns == 0:
                length[user] = length.get(user, 0) + 1
                longest[user] = max(longest.get(user, 0), length[user])
            elif event["kind"] == "prb" and event["beam"] % columns == 0:
                length[user] = 0
            elif event["kind"] == "report":
                if longest.get(user, 0) > 1 and event["ranks"][0] == event["beams"][-1]:
                    led += 1
                longest[user] = 0
        assert columns == 1 or led >= 100, led

    return stimulus, check


# equal filtered powers across lanes, words and macros

TIE_WEIGHT = (90, 40)
TIE_AMPLITUDES = (0, 40, 75, 110, 150, 200, 260)


def tie_patterns(rng):
    top = len(TIE_AMPLITUDES) - 1
    patterns = []

    # give every beam one level, then lift one beam above the rest
    patterns.append({beam: 3 for beam in range(model.BEAMS)})
    for lifted in (63, 42, 21, 0):
        levels = {beam: 2 for beam in range(model.BEAMS)}
        levels[lifted] = 4
        patterns.append(levels)

    # lead with a pair whose beam indices differ in one bit
    for bit in range(6):
        for _ in range(4):
            low = rng.choice([beam for beam in range(model.BEAMS) if not beam >> bit & 1])
            levels = {low: top, low | 1 << bit: top}
            for beam in rng.sample(range(model.BEAMS), 6):
                levels.setdefault(beam, rng.randint(1, 3))
            patterns.append(levels)

    # lead with every beam of one macro, one word or one lane
    for part in range(4):
        for members in ([16 * part + index for index in range(16)],
                        [16 * macro + 4 * part + lane for macro in range(4) for lane in range(4)],
                        [4 * index + part for index in range(16)]):
            levels = {beam: top - 1 for beam in members}
            for beam in rng.sample(range(model.BEAMS), 5):
                levels.setdefault(beam, rng.randint(1, top - 2))
            patterns.append(levels)

    # lead with tied beams on both sides of every merge of the ranker: the lanes
    # of one macro word, two macros of one word, and two neighbouring words
    def index(macro, word, lane):
        return 16 * macro + 4 * word + lane

    sides = []
    for macro in range(4):
        for word in range(4):
            sides.append([index(macro, word, lane) for lane in range(4)])
    for half in range(2):
        for word in range(4):
            sides.append([index(macro, word, lane) for macro in (2 * half, 2 * half + 1)
                          for lane in range(4)])
    for pair in range(2):
        sides.append([index(macro, word, lane) for macro in range(4)
                      for word in (2 * pair, 2 * pair + 1) for lane in range(4)])
    for members in sides:
        levels = {beam: top - 1 for beam in members}
        for beam in rng.sample(range(model.BEAMS), 4):
            levels.setdefault(beam, rng.randint(1, top - 2))
        patterns.append(levels)

    # tie the last place between the two lists of a merge, at each position of
    # the merge, with the later list ahead in the lower index bits
    cuts = []
    for half in range(2):
        for position in range(4):
            word = rng.randrange(4)
            lanes = sorted(rng.sample(range(4), 2))
            first = index(2 * half, word, lanes[1])
            second = index(2 * half + 1, word, lanes[0])
            cuts.append((position, first, second,
                         [index(2 * half, word, lane) for lane in range(4)],
                         [index(2 * half + 1, word, lane) for lane in range(4)]))
    for position in range(4):
        word = rng.randrange(4)
        first = index(1, word, rng.randrange(4))
        second = index(2, word, rng.randrange(4))
        cuts.append((position, first, second,
                     [index(macro, word, lane) for macro in (0, 1) for lane in range(4)],
                     [index(macro, word, lane) for macro in (2, 3) for lane in range(4)]))
    for pair in range(2):
        for position in range(4):
            macro = rng.randrange(4)
            lanes = sorted(rng.sample(range(4), 2))
            first = index(macro, 2 * pair, lanes[1])
            second = index(macro, 2 * pair + 1, lanes[0])
            cuts.append((position, first, second,
                         [index(m, 2 * pair, lane) for m in range(4) for lane in range(4)],
                         [index(m, 2 * pair + 1, lane) for m in range(4) for lane in range(4)]))
    for position in range(4):
        macro = rng.randrange(4)
        first = index(macro, 1, rng.randrange(4))
        second = index(macro, 2, rng.randrange(4))
        cuts.append((position, first, second,
                     [index(m, word, lane) for m in range(4) for word in (0, 1) for lane in range(4)],
                     [index(m, word, lane) for m in range(4) for word in (2, 3) for lane in range(4)]))
    for position, first, second, first_side, second_side in cuts:
        levels = {first: top - 2, second: top - 2}
        for beam in rng.sample([beam for beam in first_side if beam != first], position):
            levels[beam] = rng.randint(top - 1, top)
        for beam in rng.sample([beam for beam in second_side if beam != second], 3 - position):
            levels[beam] = rng.randint(top - 1, top)
        for beam in rng.sample(range(model.BEAMS), 6):
            levels.setdefault(beam, rng.randint(0, top - 3))
        patterns.append(levels)

    # mix three levels on both sides, so that ties fall where the merges cut
    for members in sides + [list(range(model.BEAMS))]:
        for _ in range(3):
            levels = {beam: rng.randint(top - 2, top) for beam in members}
            for beam in rng.sample(range(model.BEAMS), 4):
                levels.setdefault(beam, rng.randint(1, top - 3))
            patterns.append(levels)

    # lead with random sets, over levels with many ties
    for _ in range(20):
        levels = {beam: top for beam in rng.sample(range(model.BEAMS), rng.randint(2, 10))}
        for beam in rng.sample(range(model.BEAMS), rng.randint(4, 24)):
            levels.setdefault(beam, rng.randint(0, top - 1))
        patterns.append(levels)
    return patterns


def case_ties(columns, rng):
    stimulus = Stimulus(columns, rng)
    for beam in range(model.BEAMS):
        stimulus.write_beam(beam, half_weights(beam, TIE_WEIGHT))
    patterns = tie_patterns(rng)
    finals = []
    reports = 0
    for index, levels in enumerate(patterns):
        user = (7 * index + 3) % model.USERS
        measured = sorted({beam_group(beam, columns) for beam in levels})
        rng.shuffle(measured)
        stimulus.configure(user, measured[0], rng.randint(0, 3), 0, clear=True)
        for group in measured:
            stimulus.configure(user, group, rng.randint(0, 3), 0)
            amplitudes = [0, 0]
            for column in range(columns):
                beam = group * columns + column
                amplitudes[beam % 2] = TIE_AMPLITUDES[levels.get(beam, 0)]
            # Keep phase 0, since the rounding of a rotated sample depends on the phase.
            stimulus.occasion(user, [[(0, half_samples(amplitudes, 0))]])
        reports += len(measured)
        finals.append((reports - 1, user, levels))

    def check(result):
        events = report_events(result)
        for position, user, levels in finals:
            event = events[position]
            assert event["user"] == user
            # Equal levels must give equal powers and higher levels higher ones.
            powers = {}
            for beam in range(model.BEAMS):
                powers.setdefault(levels.get(beam, 0), set()).add(event["values"][beam])
            assert all(len(values) == 1 for values in powers.values()), powers
            ordered = [powers[level].pop() for level in sorted(powers)]
            assert ordered == sorted(set(ordered)), ordered
            expected = sorted(range(model.BEAMS), key=lambda beam: (-levels.get(beam, 0), beam))
            assert event["ranks"] == expected[:4], (user, event["ranks"], expected[:4])
        ties = sum(event["values"][event["ranks"][0]] == event["values"][event["ranks"][1]]
                   for event in events)
        assert ties > len(events) // 2, (ties, len(events))

    return stimulus, check


# every user against the other users of its table block

TABLE_BLOCK_USERS = 8


class PointerAtEveryVector(model.BseModel):
    # One user's pointer takes group + 1 at each of its vectors, not only at the
    # vector that opens the occasion, so a configuration inside the occasion is lost.

    def __init__(self, columns, user):
        super().__init__(columns)
        self.target = user

    def commit_vector(self, packet):
        user = self.prb_user if self.prb_open else packet["user"]
        entry = self.table[user]
        was_open = entry.open
        group = entry.group
        super().commit_vector(packet)
        if user == self.target and was_open:
            entry.pointer = (group + 1) % self.groups


class HasSumOfBlock(model.BseModel):
    # One user's has-sum bit follows the PRB and occasion ends of every commit to
    # another user of its block, as if the commit did not decode the user.

    def __init__(self, columns, user):
        super().__init__(columns)
        self.target = user

    def follow(self, user, tuser):
        block = self.target // TABLE_BLOCK_USERS
        if user == self.target or user // TABLE_BLOCK_USERS != block:
            return
        if tuser >> model.PRB_END_BIT & 1 or tuser >> model.OCCASION_END_BIT & 1:
            self.table[self.target].has_sum = not tuser >> model.OCCASION_END_BIT & 1

    def commit_vector(self, packet):
        user = self.prb_user if self.prb_open else packet["user"]
        super().commit_vector(packet)
        self.follow(user, packet["beats"][7][1])

    def commit_configuration(self, packet):
        super().commit_configuration(packet)
        self.follow(packet["user"], packet["beats"][0][1])


def run_variant(beats, variant):
    for beat in beats:
        if beat.reset_before:
            variant.reset()
        variant.beat(beat.tdata, beat.tuser, beat.tlast)
    return variant


def case_table_blocks(columns, rng):
    stimulus = Stimulus(columns, rng, noise=True)
    groups = stimulus.groups
    write_random_codebook(stimulus, rng)

    def vectors(count):
        return [(rng.randrange(1024), random_samples(rng)) for _ in range(count)]

    # write every occasion sum once
    for user in range(model.USERS):
        stimulus.configure(user, rng.randrange(64), rng.randint(0, 3), 4)
        stimulus.occasion(user, [vectors(1)])

    # configure each user inside its occasion, between commits of another user of its block
    final_groups = {}
    for user in range(model.USERS):
        first = user - user % TABLE_BLOCK_USERS
        other = first + (user % TABLE_BLOCK_USERS + rng.randint(1, TABLE_BLOCK_USERS - 1)) % TABLE_BLOCK_USERS
        pointer = rng.randrange(groups)
        moved = rng.choice([group for group in range(groups) if group != (pointer + 1) % groups])
        shift = rng.randint(0, 3)
        stimulus.configure(user, pointer, shift, 4, clear=True)
        stimulus.prb(user, vectors(2), "prb")
        stimulus.configure(user, moved, shift, 4)
        stimulus.occasion(other, [vectors(1)])
        stimulus.prb(user, vectors(rng.randint(1, 2)), "occasion")
        stimulus.prb(other, vectors(1), "prb")
        stimulus.occasion(user, [vectors(1)])
        stimulus.prb(other, vectors(1), "occasion")
        final_groups[user] = moved

    def check(result):
        events = report_events(result)
        assert len(events) == 5 * model.USERS
        for user in range(model.USERS):
            moved = events[model.USERS + 4 * user + 2]
            assert (moved["user"], moved["group"]) == (user, final_groups[user]), (user, moved["group"])
        levels = [level for event in events for level in event["levels"]]
        assert sum(level == 65535 for level in levels) < 0.05 * len(levels)

        # Each fault, in any one user, must change a report.
        beats = stimulus.beats()
        for user in range(model.USERS):
            for fault in (PointerAtEveryVector, HasSumOfBlock):
                variant = run_variant(beats, fault(columns, user))
                assert variant.segments != result.segments, (fault.__name__, user)

    return stimulus, check


# new packets in place of the rest of a cut vector

def case_reset_restart(columns, rng):
    stimulus = Stimulus(columns, rng)
    write_random_codebook(stimulus, rng)

    def occasion(user, lengths=(1,)):
        prbs = []
        for length in lengths:
            prbs.append([(rng.randrange(1024), random_samples(rng)) for _ in range(length)])
        stimulus.occasion(user, prbs)

    def cut_vector(user, beats):
        vector = stimulus.vector_beats(user, rng.randrange(1024), random_samples(rng), occasion_end=True)
        stimulus.add(vector[:beats])
        stimulus.reset()

    stimulus.configure(5, 3, 2, 3)
    occasion(5, (2,))
    settle(stimulus, rng)

    # configure the user of a vector cut after position 3
    cut_vector(5, 4)
    stimulus.configure(5, 7, 1, 2)
    occasion(5, (2,))
    occasion(5)

    # start another user's vector after a cut at position 5
    stimulus.configure(6, 10, 1, 2)
    occasion(6)
    settle(stimulus, rng)
    cut_vector(6, 6)
    occasion(9)
    occasion(6)

    def check(result):
        beats = stimulus.beats()
        resets = [index for index, beat in enumerate(beats) if beat.reset_before]
        assert len(resets) == 2 and not any(beats[index - 1].tlast for index in resets)
        for index in resets:
            end = next(last for last in range(index, len(beats)) if beats[last].tlast)
            assert end - index + 1 == model.PACKET_LENGTH[beats[index].tuser & 3], index
        reports = [[(report["user"], report["group"]) for report in map(model.decode_report, segment)]
                   for segment in result.segments]
        assert reports == [[(5, 3)], [(5, 7), (5, 8), (6, 10)], [(9, 0), (6, 0)]], reports

    return stimulus, check


# a full report FIFO

REPORT_DEPTH = 16


def case_report_full(columns, rng):
    stimulus = Stimulus(columns, rng)
    write_random_codebook(stimulus, rng)
    # One report is taken and one waits, then the FIFO fills and six more wait on the credit.
    users = rng.sample(range(model.USERS), 2 + REPORT_DEPTH + 6)
    for user in users:
        stimulus.configure(user, rng.randrange(64), rng.randint(0, 4), rng.randint(0, 3))

    # run one-vector occasions
    for user in users:
        stimulus.occasion(user, [[(rng.randrange(1024), random_samples(rng))]])

    def check(result):
        reports = result.segments[0]
        assert len(result.segments) == 1 and len(reports) == len(users), len(reports)
        ends = [beat for beat in stimulus.beats() if beat.tlast and (beat.tuser & 3) == model.SAMPLE_VECTOR
                and beat.tuser >> model.OCCASION_END_BIT & 1]
        assert len(ends) == len(reports)
        assert len(set(reports)) == len(reports)

    return stimulus, check


# an occasion sum of 2^43

def case_long_occasion(columns, rng):
    stimulus = Stimulus(columns, rng)
    group = rng.randrange(stimulus.groups)
    strong = group * columns
    stimulus.write_beam(strong, [(-128, -128)] * model.ANTENNAS)
    stimulus.write_beam(strong + 1, [(127, 127)] * model.ANTENNAS)
    users = rng.sample(range(model.USERS), 2)
    for user in users:
        stimulus.configure(user, group, 0, 28)

    # Saturate both coherent parts in every PRB, so that each PRB adds 2^31.
    full = [(-512, -512)] * model.ANTENNAS
    prb_count = 4096
    vectors = 23

    def prb(user, close):
        stimulus.vector(user, 640, full)
        stimulus.repeat(8, vectors - 2)
        stimulus.prb(user, [(640, full)], close)

    # Write one PRB, then repeat it for all but the last.
    prb(users[0], "prb")
    stimulus.repeat(17, prb_count - 2)
    prb(users[0], "occasion")
    prb(users[1], "occasion")

    def check(result):
        powers = [event for event in result.events if event["kind"] == "prb" and event["beam"] == strong]
        assert len(powers) == prb_count + 1 and all(event["power"] == 1 << 31 for event in powers)
        assert powers[prb_count - 1]["total"] == 1 << 43, hex(powers[prb_count - 1]["total"])
        assert len(result.segments) == 1 and len(result.segments[0]) == 2

    return stimulus, check


# an occasion sum of 2^51 at normalization shift 0

SATURATION_PRBS = 1 << 20


def case_long_saturation(columns, rng, prb_count=SATURATION_PRBS, norm_shift=0):
    # 2^20 PRBs of power 2^31 give the strong beam the occasion sum 2^51, whose only set bit
    # from 16 to 63 is bit 51, so that shift 0 gives S = 65535 by that bit alone.
    stimulus = Stimulus(columns, rng)
    group = rng.randrange(stimulus.groups)
    strong = group * columns
    stimulus.write_beam(strong, [(-128, -128)] * model.ANTENNAS)
    if columns == 2:
        stimulus.write_beam(strong + 1, [(127, 127)] * model.ANTENNAS)
    user = rng.randrange(model.USERS)
    stimulus.configure(user, group, 0, norm_shift, clear=True)

    full = [(-512, -512)] * model.ANTENNAS
    vectors = 23

    def prb(close):
        stimulus.vector(user, 640, full)
        stimulus.repeat(8, vectors - 2)
        stimulus.prb(user, [(640, full)], close)

    # Write one PRB, then repeat it for all but the last.
    prb("prb")
    stimulus.repeat(17, prb_count - 2)
    prb("occasion")

    # A short occasion of the same group after a history clear shows that the sum starts again.
    small = [(32, -32)] * model.ANTENNAS
    stimulus.configure(user, group, 0, 0, clear=True)
    stimulus.occasion(user, [[(640, small)]])

    def check(result):
        reports = [event for event in result.events if event["kind"] == "report"]
        assert len(reports) == 2 and len(result.segments) == 1, len(reports)
        powers = [event for event in result.events if event["kind"] == "prb" and event["beam"] == strong]
        total = powers[-2]["total"]
        assert total == prb_count << 31, hex(total)
        if prb_count == SATURATION_PRBS and norm_shift == 0:
            assert total >> 16 == 1 << 35 and total & 0xFFFF == 0, hex(total)
            assert reports[0]["levels"][0] == 65535 and reports[0]["ranks"][0] == strong, reports[0]
        assert 0 < reports[1]["levels"][0] < 65535, reports[1]["levels"]
        assert powers[-1]["total"] == powers[-1]["power"]

    return stimulus, check


# file output

def stimulus_line(beat):
    if isinstance(beat, model.Repeat):
        return f"{1 << 101 | beat.times << 32 | beat.lines:026x}"
    value = int(beat.reset_before) << 103 | int(beat.tlast) << 100 | beat.tuser << 80 | beat.tdata
    return f"{value:026x}"


def expected_lines(result):
    lines = []
    for segment, reports in enumerate(result.segments):
        for word in reports:
            lines.append(f"{segment << 64 | word:020x}")
    return lines


def write_case(directory, name, beats, result):
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    expected = expected_lines(result)
    with open(os.path.join(path, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(stimulus_line(beat) for beat in beats) + "\n")
    with open(os.path.join(path, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(os.path.join(path, "count.hex"), "w") as handle:
        handle.write(f"{len(beats):08x}\n{len(expected):08x}\n")
    return len(expected)


BUILDERS = {
    "workload": case_workload,
    "occasions": case_occasions,
    "fullscale": case_fullscale,
    "framing": case_framing,
    "reset_beats": case_reset_beats,
    "reset_random": case_reset_random,
    "back_to_back": case_back_to_back,
    "codebook": case_codebook,
    "hazards": case_hazards,
    "sweeps": case_sweeps,
    "ties": case_ties,
    "table_blocks": case_table_blocks,
    "reset_restart": case_reset_restart,
    "report_full": case_report_full,
    "long_occasion": case_long_occasion,
    "long_saturation": case_long_saturation,
}

SEEDS = {name: 1000 + index for index, name in enumerate(CASES)}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--columns", type=int, default=2, choices=(1, 2))
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.cases:
        rng = random.Random(SEEDS[name])
        stimulus, check = BUILDERS[name](arguments.columns, rng)
        lines = stimulus.beats()
        if name in SHORTCUT_CASES:
            result = model.play(lines, arguments.columns, trace=True)
            beat_count = result.beat_count
        else:
            beats = model.expand(lines)
            result = run_model(beats, arguments.columns)
            beat_count = len(beats)
        check(result)
        reports = write_case(arguments.output, name, lines, result)
        segments = len(result.segments)
        print(f"{name:13s} {beat_count:6d} beats {result.vector_count:5d} vectors "
              f"{reports:4d} reports {segments:3d} segments")


if __name__ == "__main__":
    main()
