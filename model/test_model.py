#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ave_model import (  # noqa: E402
    COMPARE_SWAP_32, FETCH_ADD_32, FETCH_ADD_64, KIND_CUT, KIND_HOST_RESET, KIND_STATUS,
    RATE_ROUND_TRIP, Element, Engine, LinkError, Packet, check_result_stream, encode_beat, execute,
    group_elements, pack_link, packet_bound, parse_link, result_lines, same_grouping, tag_lifetime)
import grouping_cases  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
failures = []


def check(name, condition, detail=""):
    print(f"{'ok  ' if condition else 'FAIL'} {name}{': ' + detail if detail and not condition else ''}")
    if not condition:
        failures.append(name)


def elements_to(dests):
    return [Element(valid=d is not None, dest=d or 0) for d in dests]


def shapes(packets):
    return [(p.dest, p.indices) for p in packets]


def test_grouping():
    # worst mix at 15 builders
    dests = list(range(14)) + [99] * 18
    packets, early = group_elements(elements_to(dests), 8, 15)
    check("worst mix makes 17 packets", len(packets) == 17 and early == 0, f"{len(packets)}, {early}")
    check("packet bound at 15 and 16 builders", packet_bound(15) == 17 and packet_bound(16) == 18)

    # limit closes in element order
    packets, _ = group_elements(elements_to([1, 2, 1, 1, None, 2, 3]), 2, 15)
    check("limit 2 grouping", shapes(packets) == [(1, [0, 2]), (2, [1, 5]), (1, [3]), (3, [6])],
          str(shapes(packets)))
    check("end-of-batch packets share a group", packets[2].group == packets[3].group != packets[1].group)

    # early close of the oldest builder
    packets, early = group_elements(elements_to([1, 2, 1, 3, 1]), 8, 2)
    check("oldest builder closes early", shapes(packets) == [(1, [0, 2]), (2, [1]), (3, [3]), (1, [4])]
          and early == 2, f"{shapes(packets)} early {early}")

    # limit 1 with every builder taken
    packets, early = group_elements(elements_to([5, 6, 7]), 1, 1)
    check("limit 1 never holds a builder", shapes(packets) == [(5, [0]), (6, [1]), (7, [2])] and early == 0)

    # free order only inside a group
    expected, _ = group_elements(elements_to([1, 2, 3]), 8, 15)
    swapped = [expected[2], expected[0], expected[1]]
    check("free order at batch end", same_grouping(expected, swapped))
    expected, _ = group_elements(elements_to([1] * 9 + [2]), 8, 15)
    check("order kept before batch end", not same_grouping(expected, [expected[1], expected[0], expected[2]]))


def test_link():
    packets = [Packet(7, [0, 1, 2], tag=3), Packet(9, [4], tag=4), Packet(11, [5, 6, 7, 8, 9], tag=5),
               Packet(12, [10, 11], tag=6)]

    def words(packet):
        return [Element(True, 1, packet.dest, 0x100 + i, 0xABC0 + i).word() for i in packet.indices]

    beats = pack_link(packets, words)
    check("dense packing takes 4 beats", len(beats) == 4, str(len(beats)))
    check("second packet starts in slot 0 of beat 1", beats[1]["start"] & 1 and beats[1]["count"] & 0xF == 1)
    parsed = parse_link(beats)
    check("link round trip", [(p.dest, p.tag, len(p.words)) for p in parsed]
          == [(7, 3, 3), (9, 4, 1), (11, 5, 5), (12, 6, 2)])

    for name, damage in [
            ("keep 10 is refused", lambda b: b[0].update(keep=0b10)),
            ("word in an unused slot is refused", lambda b: b[0]["slots"].__setitem__(3, 1)),
            ("header without start is refused", lambda b: b[0].update(dest=b[0]["dest"] | 1 << 16)),
            ("count 0 is refused", lambda b: b[0].update(count=0)),
            ("packet broken off is refused", lambda b: b.pop(1))]:
        bad = [dict(beat, slots=list(beat["slots"])) for beat in beats]
        damage(bad)
        try:
            parse_link(bad)
            check(name, False)
        except LinkError:
            check(name, True)


def test_results_and_remote():
    elements = elements_to([1, None, 2, 2, None, 3, 1, 1, 1, 2])
    values = {i: 0x1000 + i for i in range(10) if elements[i].valid}
    lines = result_lines(elements, 5, values)
    check("5 beats give 2 lines", len(lines) == 2 and [l["last"] for l in lines] == [0, 1])
    check("hole lanes are zero", (lines[0]["data"] >> 64) & ((1 << 64) - 1) == 0)
    check("lanes beyond the batch are zero", lines[1]["data"] >> 128 == 0)
    check("empty batch gives one zero line", result_lines(elements_to([None] * 6), 3, {}) == [
        dict(line=0, last=1, data=0)])

    memory = {}
    old = execute(memory, 4, Element(True, FETCH_ADD_32, 4, 8, 0xFFFFFFFF).word())
    new = execute(memory, 4, Element(True, FETCH_ADD_64, 4, 8, 1).word())
    check("fetch-add 32 wraps in 32 bits", new >> 32 == old >> 32 and new & 0xFFFFFFFF == (old - 1) & 0xFFFFFFFF)
    current = memory[(4, 8)]
    execute(memory, 4, Element(True, COMPARE_SWAP_32, 4, 8, 0x12345678 << 32 | (current & 0xFFFFFFFF)).word())
    check("compare-swap hits", memory[(4, 8)] & 0xFFFFFFFF == 0x12345678)


def test_result_stream():
    def line(tag, number, last, kind=0):
        return dict(tag=tag, line=number, last=last, kind=kind)

    status = line(0x50, 0, 1, KIND_STATUS)
    good = [line(0x10, 0, 0), None, None, line(0x10, 1, 1), status, line(0x11, 0, 1)]
    try:
        check_result_stream(good)
        check("idle cycles between lines of a batch are allowed", True)
    except LinkError as error:
        check("idle cycles between lines of a batch are allowed", False, str(error))

    for name, lines in [
            ("status line between lines of a batch is refused", [line(0x10, 0, 0), status, line(0x10, 1, 1)]),
            ("other batch between lines of a batch is refused", [line(0x10, 0, 0), None, line(0x11, 0, 1),
                                                                 line(0x10, 1, 1)]),
            ("lines out of order are refused", [line(0x10, 1, 0), line(0x10, 0, 1)]),
            ("batch without last line is refused", [line(0x10, 0, 0), None])]:
        try:
            check_result_stream(lines)
            check(name, False)
        except LinkError:
            check(name, True)


def test_rate_bound():
    lifetime = tag_lifetime(15)
    check("tags last about 265 core cycles at the worst mix", 264 < lifetime < 266, f"{lifetime:.1f}")
    check("rate round trip fits the tag lifetime", RATE_ROUND_TRIP[1] < lifetime)


def batch_beats(dests, tag, extra_beats=0):
    beats = []
    for b in range(0, len(dests), 2):
        pair = [Element(valid=d is not None, dest=d or 0, operand=b) for d in dests[b:b + 2]]
        beats.append(encode_beat(pair, 0, tag))
    beats += [encode_beat([None, None], 0, tag) for _ in range(extra_beats)]
    beats[-1].last = True
    return beats


def test_engine():
    engine = Engine(15)
    engine.request(batch_beats([1, 2, 1], 0x11))
    check("packets sent", [(p.dest, p.indices) for p in engine.sent] == [(1, [0, 2]), (2, [1])])
    engine.respond(engine.sent[1].tag, [0x22])
    engine.respond(200, [0])
    check("no line before every response", not engine.results)
    engine.respond(engine.sent[0].tag, [0x20, 0x21])
    line = engine.results.pop()
    check("result lanes", line["data"] == 0x20 | 0x22 << 64 | 0x21 << 128 and line["tag"] == 0x11)

    engine.request(batch_beats([None] * 40, 0x12))
    line = engine.results.pop()
    check("empty long batch is cut with one zero line", line["kind"] == KIND_CUT and line["data"] == 0)

    engine.request([encode_beat(None, 1, 0x13, False, 1 | 12 << 8),
                    encode_beat(None, 1, 0x99, True, 2 | 4)])
    status = engine.results.pop()
    words = [status["data"] >> (32 * w) & 0xFFFFFFFF for w in range(16)]
    check("status line", status["kind"] == KIND_STATUS and status["tag"] == 0x13
          and words[:11] == [2, 2, 2, 2, 1, 0, 1, 1, 2, 0, 8 | 15 << 4], str(words[:11]))
    engine.request([encode_beat(None, 1, 0x14, True, 2 | 3 << 8 | 1)])
    status = engine.results.pop()
    words = [status["data"] >> (32 * w) & 0xFFFFFFFF for w in range(11)]
    check("clear after status, limit 3", words == [0] * 8 + [1, 0, 3 | 15 << 4], str(words))

    engine.host_reset(batch_beats([5, 5, 5, 5, 6], 0x15)[:2], 0x15)
    check("host reset ends the batch after the beats that came in",
          [(p.dest, p.indices) for p in engine.sent[-2:]] == [(5, [0, 1, 2]), (5, [3])])
    for packet in engine.sent[-2:]:
        engine.respond(packet.tag, [7] * 8)
    line = engine.results.pop()
    check("host reset result kind", line["kind"] == KIND_HOST_RESET and line["data"] >> 256 == 0)

    engine.core_reset(host_stream_inside_packet=True)
    engine.request(batch_beats([1], 0x16))
    check("core reset discards the rest of the packet", not engine.sent)
    engine.request(batch_beats([1], 0x17))
    check("next packet is taken", len(engine.sent) == 1)


def test_case_file(path):
    cases = grouping_cases.read_hex(path)
    bad = 0
    for number, (limit, beats, n_builders, elements, packets) in enumerate(cases):
        expected, _ = group_elements(elements, limit, n_builders)
        if [(p.group, p.dest, p.indices) for p in expected] != packets:
            bad += 1
            print(f"     case {number}: file {packets} model {[(p.group, p.dest, p.indices) for p in expected]}")
    check(f"{len(cases)} grouping cases of {os.path.relpath(path, ROOT)} match the model", bad == 0 and cases,
          f"{bad} differ")


def test_case_file_current(path):
    with tempfile.TemporaryDirectory() as folder:
        fresh = os.path.join(folder, "cases.hex")
        grouping_cases.write_hex(fresh)
        check("committed case file is current", open(fresh).read() == open(path).read())


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--hex", default=os.path.join(ROOT, "tests/cases/grouping_cases.hex"),
                        help="grouping case file to check against the model")
    args = parser.parse_args()
    test_grouping()
    test_link()
    test_results_and_remote()
    test_result_stream()
    test_rate_bound()
    test_engine()
    test_case_file(args.hex)
    if args.hex == parser.get_default("hex"):
        test_case_file_current(args.hex)
    print(f"MODEL {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)
