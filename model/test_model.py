#!/usr/bin/env python3
# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bse_model as model

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got}, expected {expected}")


def spread(total):
    base, extra = divmod(total, model.ANTENNAS)
    return [base + 1 if index < extra else base for index in range(model.ANTENNAS)]


def summed_weights(real, imaginary):
    return list(zip(spread(real), spread(imaginary)))


def feed(state, beats):
    for beat in beats:
        if beat.reset_before:
            state.reset()
        state.beat(beat.tdata, beat.tuser, beat.tlast)


def write_beam(state, beam, weights):
    for (macro, address), word in model.beam_words(beam, weights).items():
        feed(state, model.codebook_write_beats(macro, address, word))


def one_vector_occasion(state, user, samples, phase=0):
    feed(state, model.sample_vector_beats(user, phase, samples, occasion_end=True))
    return model.decode_report(state.segments[-1][-1])


# check beam sum rounding and saturation
check("round 63", model.beam_round(63), 0)
check("round 64 up", model.beam_round(64), 1)
check("round 191", model.beam_round(191), 1)
check("round 192 up", model.beam_round(192), 2)
check("round -64 up", model.beam_round(-64), 0)
check("round -65", model.beam_round(-65), -1)
check("round -192 up", model.beam_round(-192), -1)
check("round -193", model.beam_round(-193), -2)
check("round 4194239", model.beam_round(4194239), 32767)
check("saturate 4194240", model.beam_round(4194240), 32767)
check("saturate 2^22", model.beam_round(1 << 22), 32767)
check("round -2^22", model.beam_round(-(1 << 22)), -32768)
check("beam sum full scale", model.beam_sum([(-512, -512)] * 32, [(-128, -128)] * 32), (0, 32767))
check("beam sum half scale", model.beam_sum([(-512, -512)] * 32, [(127, 0)] * 32), (-16256, -16256))

# check reference points
check("reference 0", model.reference(0), (511, 0))
check("reference 128", model.reference(128), (361, 361))
check("reference 256", model.reference(256), (0, 511))
check("reference 512", model.reference(512), (-511, 0))
check("reference 768", model.reference(768), (0, -511))
check("conjugate product", model.conjugate_product((3, 4), (361, 361)), (2527, 361))

# check coherent result and power
check("result 2^28 - 1", model.coherent_result(((1 << 28) - 1, -(1 << 28))), (32767, -32768))
check("result saturates", model.coherent_result((1 << 28, -(1 << 28) - 1)), (32767, -32768))
check("power 2^31", model.prb_power((-332272640, -332272640)), 1 << 31)
check("power of 32767", model.prb_power((1 << 30, 0)), 32767 * 32767)
check("coherent saturates high", model.coherent_add(((1 << 31) - 6, 0), (10, 0)), ((1 << 31) - 1, 0))
check("coherent saturates low", model.coherent_add((0, -(1 << 31) + 5), (0, -10)), (0, -(1 << 31)))
check("level saturates", model.normalize(1 << 31, 15), 65535)
check("level", model.normalize(1 << 31, 16), 32768)

# check the filter step
check("filter up", model.filter_step(1000, 3000, 4), 1125)
check("filter down floors", model.filter_step(1000, 500, 4), 968)
check("filter down shift 11", model.filter_step(1000, 250, 11), 999)
check("filter down by one", model.filter_step(100, 99, 3), 99)
check("filter shift 0", model.filter_step(17, 65535, 0), 65535)
check("filter full drop", model.filter_step(65535, 0, 15), 65533)

# check ranking ties and the report word
values = [0] * 64
check("rank all equal", model.rank(values), [0, 1, 2, 3])
for beam in (48, 16, 5, 4):
    values[beam] = 7
check("rank ties across macros", model.rank(values), [4, 5, 16, 48])
values = [0] * 64
values[63] = 1
check("rank one above", model.rank(values), [63, 0, 1, 2])
for bit in range(6):
    values = [3] * 64
    low = 0b101010 & ~(1 << bit)
    values[low] = values[low | 1 << bit] = 9
    check(f"rank tie across index bit {bit}", model.rank(values)[:3], [low, low | 1 << bit, 0])
check("report word", model.report_word(5, 7, [63, 0, 1, 2], [0x1234] + [0] * 62 + [0xABCD]),
      5 << 58 | 7 << 52 | 63 << 46 | 0 << 40 | 1 << 34 | 2 << 28 | 0xABCD << 12 | 0x123)

# drive both coherent parts to -32768 over 40 vectors
state = model.BseModel(2, trace=True)
write_beam(state, 20, [(127, 0)] * 32)
write_beam(state, 21, [(-128, 0)] * 32)
feed(state, [model.configuration_beat(21, 10, 0, 16)])
for index in range(40):
    feed(state, model.sample_vector_beats(21, 0, [(-512, -512)] * 32, occasion_end=index == 39))
prb = [event for event in state.events if event["kind"] == "prb"]
check("power of -32768 in both parts", [event["power"] for event in prb], [1 << 31, 2 * 32767 * 32767])
report = model.decode_report(state.segments[0][-1])
check("report of power 2^31", (report["ranks"][:2], report["power0"]), ([20, 21], 32768))

# saturate the 32-bit sum, then come back down
state = model.BseModel(2, trace=True)
write_beam(state, 6, [(-128, -128)] * 32)
write_beam(state, 7, [(-128, -128)] * 32)
feed(state, [model.configuration_beat(23, 3, 0, 0)])
for index in range(255):
    phase = 256 if index < 135 else 768
    feed(state, model.sample_vector_beats(23, phase, [(-512, -512)] * 32, occasion_end=index == 254))
prb = [event for event in state.events if event["kind"] == "prb"][0]
check("coherent after saturation", prb["coherent"], ((1 << 31) - 1 - 120 * 16743937, 0))
check("power after saturation", prb["power"], 16871 * 16871)

# sweep after a clear: beam 40 leads after one sweep
for shift in (4, 11):
    state = model.BseModel(2)
    for beam in range(64):
        write_beam(state, beam, summed_weights(16, 8))
    write_beam(state, 0, summed_weights(241, 81))
    write_beam(state, 40, summed_weights(321, 161))
    feed(state, [model.configuration_beat(7, 0, shift, 0, clear=True)])
    reports = [one_vector_occasion(state, 7, [(256, 0)] * 32) for _ in range(32)]
    check(f"sweep shift {shift} beam 0", (reports[0]["ranks"][0], reports[0]["power0"]), (0, 1000))
    check(f"sweep shift {shift} beam 40", (reports[20]["ranks"][0], reports[20]["power0"]), (40, 2000))
    check(f"sweep shift {shift} end", (reports[31]["ranks"][0], reports[31]["power0"]), (40, 2000))
    # Half the sample gives S = 250 on beam 0 and S = 0 on beam 1, whose P of 1 floors to 0.
    report = one_vector_occasion(state, 7, [(128, 0)] * 32)
    check(f"sweep shift {shift} filter down", (report["ranks"], state.filtered[7][0]),
          ([40, 0, 2, 3], 953 if shift == 4 else 999))

# use a user that was never configured: pointer 0, both shifts 0
state = model.BseModel(2, trace=True)
for beam in range(64):
    write_beam(state, beam, summed_weights(16 + beam, 8))
first = one_vector_occasion(state, 30, [(100, 0)] * 32)
power = [event["power"] for event in state.events if event["kind"] == "prb"][0]
check("defaults first report", (first["group"], first["ranks"][0], first["power0"]), (0, 0, power))
check("defaults clear the other beams", state.filtered[30][2:], [0] * 62)
reports = [one_vector_occasion(state, 30, [(104 + 4 * index, 0)] * 32) for index in range(32)]
check("defaults wrap to group 0", (reports[30]["group"], reports[31]["group"]), (31, 0))
level = [event["total"] for event in state.events if event["kind"] == "prb"][-2]
check("defaults filter shift 0", (state.filtered[30][0], level < 65535), (level, True))

# discard packets without a state change
state = model.BseModel(2)
for beam in range(64):
    write_beam(state, beam, summed_weights(beam, -beam))
feed(state, [model.configuration_beat(5, 3, 2, 4)])
feed(state, model.sample_vector_beats(5, 100, [(200, -100)] * 32, prb_end=True))
feed(state, model.sample_vector_beats(5, 100, [(200, -100)] * 32))
before = state.snapshot()
vector = model.sample_vector_beats(9, 300, [(17, 4)] * 32, occasion_end=True)
early = [beat._replace(tlast=index == 4) for index, beat in enumerate(vector[:5])]
early[4] = early[4]._replace(tuser=vector[7].tuser)
late = [beat._replace(tlast=False) for beat in vector] + [vector[7]]
write = model.codebook_write_beats(0, 6, (1 << 256) - 1)
configuration = model.configuration_beat(5, 20, 9, 9, clear=True)
reserved = model.Beat(configuration.tdata, model.tuser_field(model.RESERVED, 5), True)
discards = {
    "early vector with occasion end": early,
    "late vector with occasion end": late,
    "truncated codebook write": [write[0], write[1]._replace(tlast=True)],
    "late codebook write": [beat._replace(tlast=False) for beat in write] + [write[3]],
    "configuration without TLAST": [configuration._replace(tlast=False), configuration],
    "reserved packet": [reserved],
}
for name, beats in discards.items():
    feed(state, beats)
    check(f"discard {name}", state.snapshot() == before, True)
feed(state, model.sample_vector_beats(5, 100, [(200, -100)] * 32, occasion_end=True))
report = model.decode_report(state.segments[0][-1])
check("discard leaves the occasion", (report["user"], report["group"]), (5, 3))

# check the shortcut for long repeats against the plain model on short repeated cases
import random
import generate_cases


def differences(plain, fast):
    # what a run with the shortcut leaves different from the plain model: reports, state, counts
    found = []
    if plain.segments != fast.segments:
        found.append("reports")
    if plain.snapshot() != fast.snapshot():
        found.append("state")
    if plain.vector_count != fast.vector_count:
        found.append("vector count")
    return found


def saturation_lines(prb_count, norm_shift):
    rng = random.Random(generate_cases.SEEDS["long_saturation"])
    stimulus, _ = generate_cases.case_long_saturation(2, rng, prb_count, norm_shift)
    return stimulus.beats()


def revealing_shift(prb_count):
    # the normalization shift that leaves the long occasion's level unsaturated
    return max(0, (prb_count << 31).bit_length() - 16)


for prb_count, norm_shift in ((4, revealing_shift(4)), (64, revealing_shift(64)), (64, 0),
                              (200, revealing_shift(200))):
    lines = saturation_lines(prb_count, norm_shift)
    beats = model.expand(lines)
    plain = model.run(beats, 2)
    fast = model.play(lines, 2)
    level = model.decode_report(plain.segments[0][0])["power0"]
    check(f"the first report shows the sum, {prb_count} PRBs, shift {norm_shift}",
          level == (65535 if norm_shift == 0 else (prb_count << 31) >> norm_shift), True)
    check(f"shortcut equals the plain model, {prb_count} PRBs, shift {norm_shift}", differences(plain, fast), [])
    check(f"shortcut plays every beat, {prb_count} PRBs", fast.beat_count, len(beats))
    skipped = sum(jump["plays"] for jump in fast.shortcuts)
    check(f"shortcut skips plays, {prb_count} PRBs", skipped > 0 or prb_count < 8, True)
    check(f"plain play equals the plain model, {prb_count} PRBs",
          differences(plain, model.play(lines, 2, shortcut=False)), [])

# A loop whose body ends an occasion, resets or leaves a packet open is played in full.
def occasion_loop_lines():
    lines = []
    for beam in range(2):
        for (macro, address), word in model.beam_words(beam, summed_weights(100 + beam, -50)).items():
            lines.extend(model.codebook_write_beats(macro, address, word))
    lines.append(model.configuration_beat(7, 0, 3, 2, clear=True))
    vector = model.sample_vector_beats(7, 40, [(90, -30)] * 32, occasion_end=True)
    lines.extend([model.configuration_beat(7, 0, 3, 2)] + vector)
    lines.append(model.Repeat(9, 40))
    cut = model.sample_vector_beats(7, 40, [(90, -30)] * 32)
    lines.extend(cut[:3])
    lines.append(model.Repeat(3, 30))
    lines.extend(cut[3:])
    lines.extend([vector[0]._replace(reset_before=True)] + vector[1:])
    lines.append(model.Repeat(8, 20))
    return lines


lines = occasion_loop_lines()
plain = model.run(model.expand(lines), 2)
fast = model.play(lines, 2)
check("shortcut refuses loops with occasion ends, cut packets and resets", fast.shortcuts, [])
check("such loops equal the plain model", differences(plain, fast), [])

# The comparison finds a wrong input and a wrong shortcut: one PRB fewer, and a jump one play short.
lines = saturation_lines(64, revealing_shift(64))
fast = model.play(lines, 2)
check("comparison finds one PRB fewer",
      differences(model.run(model.expand(saturation_lines(63, revealing_shift(64))), 2), fast), ["reports", "vector count"])
jump = model.Player.jump
model.Player.jump = lambda self, before, after, plays: jump(self, before, after, plays - 1)
short = model.play(lines, 2)
model.Player.jump = jump
check("comparison finds a jump one play short", differences(model.run(model.expand(lines), 2), short),
      ["reports", "vector count"])

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
