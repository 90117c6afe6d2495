#!/usr/bin/env python3
"""Writes the top-level testbench's cases into tests/cases/.

Each case is one bench run (+test=NAME):

routes    a random unicast permutation of all 32 inputs, every input then
          moving to another middle switch, multicast groups of four, and
          one input to all 32 outputs
workload  random video on all 32 inputs at three words in eight cycles,
          every output routed; the bench prints FIGURE min_output_gbps
takes     takes that change only the middle switch (unicast and multicast),
          swaps between aligned and between unaligned sources, links freed
          by a take given to new streams in a later take, and streams of
          short lines at full rate
force     sources that stop three payload words into a cell, forced takes
          on them, a new source taken before and after the release, and a
          forced take over a pending take
stall     one output in each tile held off for four frames of a 32-way
          multicast; DROP_COUNT reads 1 and the drop mode bit reads back
disable   a disabled input, a disable whose release frees an output for
          another source, a re-enable that must send no release, a disable
          whose release hands an ingress link to the input waiting for it,
          the dropped release of an input behind one that holds its link,
          an output held with STALL_LIMIT 0, and streams of two tiles on
          one egress link by mistake
axil      register reset values, read-back, unmapped addresses, bad
          strobes, read-only writes, held responses, writes with reads in
          the same and the following cycles, and takes while a take is
          pending
resets    a write met by each reset, then aresetn alone and rst_n alone in
          mid-traffic, each followed at once by an access
conflict  a freed egress link reused while the old source's release is
          slowed by a shared link, and three inputs on one middle switch
          where one multicast needs both links that the others hold
pressure  every egress link in use shared by streams from two tiles, with
          random vout_tready on every output; three takes move every input
          to another middle switch, so that every link of the fabric
          carries traffic under backpressure and every egress link is
          shared
contention  four streams from four tiles on every egress link in use, with
          random vout_tready, then the scan path
credits   single streams whose held outputs (STALL_LIMIT 0) back them up
          through each credit loop to their inputs, beside streams on the
          own ingress link and another output link of one middle switch
shared    two inputs of one tile on one middle switch to one output, by
          mistake, until a take moves the first of them away
reset_ports  write and read responses met by aresetn, and a word held at
          an output met by rst_n, with the ports checked from the pin's fall

Run from the repository root: python3 model/make_cases.py
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from xbar_model import (  # noqa: E402
    BUILDER_DELAY, END_WHOLE, FLAG_FIGURE, FLAG_SCAN, FORCE_TAKE, INPUTS, MARK_REFERENCE, MASK32, OUTPUTS,
    READY_HELD, READY_ON, READY_SPARSE, SEGMENT_HOLD, SLVERR, STALL_LIMIT_RESET, STATUS_DROP_MODE,
    STATUS_PENDING, TAKE, TAKE_LAND, Case, CaseError, Entry, active_mask, drop_count, input_status,
    links_of, mark_frame, output_status, route, scramble, shadow_control, shadow_mask, stall_limit)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
GENERATOR = "model/make_cases.py"


def bit(o):
    return 1 << o


def mask_of(outputs):
    value = 0
    for o in outputs:
        value |= bit(o)
    return value


def busy_links(case, exclude=()):
    """Links held by active or pending entries of inputs not in exclude."""
    links = set()
    for n in range(INPUTS):
        if n in exclude:
            continue
        links |= links_of(n, case.active[n])
        if case.pending[n] is not None:
            links |= links_of(n, case.pending[n]["entry"])
    return links


def take_is_safe(case, inputs, issue, spread):
    early = issue - spread + TAKE_LAND[0]
    late = issue + spread + TAKE_LAND[1] + 8
    for n in inputs:
        for f in range(case.streams[n].frames_started()):
            start = case.frame_start(n, f)
            if start + BUILDER_DELAY[1] >= early - 8 and start + BUILDER_DELAY[0] <= late:
                return False
    return True


def safe_point(case, inputs, anchor=None, margin=40):
    """Move to the first point of the anchor input from which a take of all
    the given inputs lands well away from every one of their frame starts."""
    anchor = inputs[0] if anchor is None else anchor
    stream = case.streams[anchor]
    earliest = case.time + case.spread + margin
    for index in range(1, stream.total_words):
        when = case.start_time + stream.times()[index - 1] + 1
        if when < earliest:
            continue
        frame, rest = divmod(index, stream.frame_words)
        line, word = divmod(rest, stream.words)
        spread = 16 if stream.approximate else 2
        if take_is_safe(case, inputs, when, spread):
            case.point(anchor, frame, line, word)
            return frame
    raise CaseError("%s: no safe point for a take of %s" % (case.name, inputs))


def mid_point(case, n, line=1):
    """Move to the start of the given line in the next frame of input n that
    is far enough ahead."""
    stream = case.streams[n]
    earliest = case.time + case.spread + 40
    for frame in range(stream.frames):
        index = stream.index(frame, line)
        when = case.start_time + stream.times()[index - 1] + 1
        if when >= earliest:
            case.point(n, frame, line)
            return frame
    raise CaseError("%s: input %d has no frame left" % (case.name, n))


def add_rate_checks(case, outputs=None, tolerance=0.03):
    """Outputs that follow one source for the whole case deliver its rate."""
    for o in range(OUTPUTS) if outputs is None else outputs:
        segments = case.segments(o)
        if len(segments) != 1:
            continue
        segment = segments[0]
        stream = case.streams[segment["source"]]
        if (segment["first_low"] != segment["first_high"] or segment["end"] != END_WHOLE
                or segment["flags"] & SEGMENT_HOLD or stream.congested or segment["first_low"] & MARK_REFERENCE):
            continue
        if segment["last"] - segment["first_low"] < 2:
            continue
        nominal = stream.rate_gbps(segment["first_low"], segment["last"])
        case.expect_rate(o, nominal * (1 - tolerance), nominal * (1 + tolerance))


def multicast_groups(case, senders, rng, avoid=()):
    """Groups of four outputs, two from each of two tiles, one group per
    sender, each on a middle switch whose links are all free beside the
    routes in use. Every tile serves two groups."""
    busy = busy_links(case)
    choices = []
    for n in senders:
        options = []
        for j in range(8):
            if j in avoid or ("ingress", n // 4, j) in busy:
                continue
            tiles = [k for k in range(8) if ("egress", j, k) not in busy]
            options += [(j, a, b) for a in tiles for b in tiles if a < b]
        rng.shuffle(options)
        choices.append(options)
    uses = [0] * 8
    taken = set()
    chosen = {}

    def place(index):
        if index == len(senders):
            return True
        n = senders[index]
        for j, a, b in choices[index]:
            if uses[a] == 2 or uses[b] == 2 or (j, a) in taken or (j, b) in taken:
                continue
            if ("ingress", n // 4, j) in taken:
                continue
            uses[a] += 1
            uses[b] += 1
            taken.update({(j, a), (j, b), ("ingress", n // 4, j)})
            chosen[n] = (j, a, b)
            if place(index + 1):
                return True
            uses[a] -= 1
            uses[b] -= 1
            taken.difference_update({(j, a), (j, b), ("ingress", n // 4, j)})
            del chosen[n]
        return False

    if not place(0):
        raise CaseError("%s: no multicast groups fit beside the routes in use" % case.name)
    handed = [0] * 8
    groups = {}
    middles = {}
    for n in senders:
        j, a, b = chosen[n]
        outputs = []
        for k in (a, b):
            outputs += [4 * k + 2 * handed[k], 4 * k + 2 * handed[k] + 1]
            handed[k] += 1
        groups[n] = mask_of(outputs)
        middles[n] = j
    return groups, middles


def disjoint_routes(targets, seed):
    """Two routings of a unicast permutation that share no link.

    Each stream is counted twice in the tile-to-tile demand, which makes an
    8-regular bipartite multigraph. Its edges split into eight perfect
    matchings, one per middle switch, and each stream's two edges give its
    middle switch in the first and in the second routing."""
    rng = random.Random(seed)
    edges = {}
    for n, o in targets.items():
        edges.setdefault((n // 4, o // 4), []).extend([n, n])
    colours = {}
    for j in range(8):
        match = {}

        def augment(i, seen):
            for (a, k), streams in edges.items():
                if a != i or not streams or k in seen:
                    continue
                seen.add(k)
                if k not in match or augment(match[k], seen):
                    match[k] = i
                    return True
            return False

        tiles = list(range(8))
        rng.shuffle(tiles)
        for i in tiles:
            if not augment(i, set()):
                raise CaseError("no perfect matching")
        for k, i in match.items():
            n = edges[(i, k)].pop()
            colours.setdefault(n, []).append(j)
    first = {n: colours[n][0] for n in targets}
    second = {n: colours[n][1] for n in targets}
    return first, second


def route_all(case, masks, seed, busy=(), avoid=()):
    middles = route(masks, busy=busy, seed=seed, avoid=avoid)
    for n in sorted(masks):
        case.set_route(n, masks[n], middles[n])
    return middles


def routes_case():
    case = Case("routes", "unicast permutation, multicast groups, one input to all outputs")
    rng = random.Random(101)
    for n in range(INPUTS):
        case.stream(n, 23, lines=3, words=16, delay=(n % 2) * 64)

    case.label("unicast permutation")
    permutation = list(range(OUTPUTS))
    rng.shuffle(permutation)
    first, second = disjoint_routes(dict(enumerate(permutation)), seed=1)
    for n in range(INPUTS):
        case.set_route(n, bit(permutation[n]), first[n])
    case.take(range(INPUTS))
    case.start()
    mid_point(case, 0, 1)
    for o in range(0, OUTPUTS, 4):
        case.check_output(o)
    for n in (0, 9, 22, 31):
        case.check_input(n)

    # Every input keeps its output and moves to a middle switch whose links
    # are all free, so every output sees a release race on its own input.
    case.label("every input changes only its middle switch")
    for n in range(INPUTS):
        case.set_control(n, second[n], True)
    case.check_valid_table()
    safe_point(case, list(range(INPUTS)), anchor=0)
    case.take(range(INPUTS))
    for n in (0, 13, 26):
        case.wait_applied(n)
    for o in range(3, OUTPUTS, 4):
        case.check_output(o)

    case.label("multicast groups of four")
    senders = [0, 5, 10, 15, 16, 21, 26, 31]
    groups, middles = multicast_groups(case, senders, rng, avoid=(7,))
    for n in range(INPUTS):
        if n in groups:
            case.set_route(n, groups[n], middles[n])
        else:
            case.set_control(n, case.shadow[n].middle, False)
    safe_point(case, list(range(INPUTS)), anchor=0)
    case.take(range(INPUTS))
    case.read(input_status(5), case.input_status_value(5))
    for n in senders:
        case.wait_applied(n)
    for o in range(1, OUTPUTS, 4):
        case.check_output(o)

    case.label("one input to all 32 outputs")
    for n in senders:
        if n != 10:
            case.set_control(n, case.shadow[n].middle, False)
    case.set_route(10, MASK32, 7)
    safe_point(case, senders, anchor=10)
    case.take(senders)
    case.wait_applied(10)
    for o in range(2, OUTPUTS, 4):
        case.check_output(o)
    case.check_input(10)
    case.check_input(21)
    case.end()
    return case


def workload_case():
    case = Case("workload", "random video on all 32 inputs at full rate, every output routed")
    rng = random.Random(202)
    case.flags |= FLAG_FIGURE
    # Every pattern has three slots in eight, so each input runs at 12 Gb/s
    # with its words spread in its own way.
    patterns = [0x07, 0x0B, 0x13, 0x25, 0x49, 0x29, 0x15, 0x0D]
    for n in range(INPUTS):
        case.stream(n, 5, lines=4, words=24, delay=rng.randrange(256), pattern=rng.choice(patterns))
    permutation = list(range(OUTPUTS))
    rng.shuffle(permutation)
    route_all(case, {n: bit(permutation[n]) for n in range(INPUTS)}, seed=5)
    case.take(range(INPUTS))
    case.start()
    case.end()
    add_rate_checks(case, tolerance=0.02)
    return case


def takes_case():
    case = Case("takes", "middle-only takes, aligned and unaligned swaps, freed links reused later")
    streams = {1: 0, 9: 10, 17: 40, 18: 40, 22: 20, 11: 100, 3: 60, 19: 130, 28: 70}
    for n, delay in streams.items():
        case.stream(n, 12, lines=3, words=20, delay=delay)

    # Short lines run at full rate from 3 words a line at a buffer depth of 5
    short = {0: (3, 0), 12: (5, 17), 25: (9, 26), 31: (11, 23)}
    for n, (words, _) in short.items():
        case.stream(n, 1920 // (8 * words * 8 // 3) + 1, lines=8, words=words, delay=3 * n)

    first = {1: bit(6), 9: mask_of([13, 20, 30]), 17: bit(2), 18: bit(27), 22: bit(16), 11: bit(24),
             28: bit(29)}
    first.update({n: bit(o) for n, (_, o) in short.items()})
    middles = route_all(case, first, seed=7)
    case.take(first)
    case.start()
    mid_point(case, 1, 1)
    for o in (6, 13, 2, 27, 16, 24):
        case.check_output(o)

    case.label("middle switch only, unicast and multicast")
    busy = busy_links(case)
    moved = route({1: first[1], 9: first[9]}, busy=busy, seed=8)
    case.set_control(1, moved[1], True)
    case.set_control(9, moved[9], True)
    safe_point(case, [1, 9])
    case.take([1, 9])
    case.read(input_status(1), case.input_status_value(1))
    case.read(active_mask(9), first[9])
    case.wait_applied(1)
    case.wait_applied(9)
    case.check_input(1)
    for o in (6, 13, 20, 30):
        case.check_output(o)

    case.label("swap between aligned sources")
    busy = busy_links(case)
    swapped = route({17: bit(27), 18: bit(2)}, busy=busy, seed=9)
    case.set_route(17, bit(27), swapped[17])
    case.set_route(18, bit(2), swapped[18])
    safe_point(case, [17, 18])
    case.take([17, 18])
    case.wait_applied(17)
    case.wait_applied(18)

    case.label("swap between unaligned sources")
    busy = busy_links(case)
    swapped = route({22: bit(24), 11: bit(16)}, busy=busy, seed=10)
    case.set_route(22, bit(24), swapped[22])
    case.set_route(11, bit(16), swapped[11])
    safe_point(case, [22, 11])
    case.take([22, 11])
    case.wait_applied(22)
    case.wait_applied(11)
    for o in (2, 27, 16, 24):
        case.check_output(o)

    case.label("freed links reused in a later take")
    # Input 3 shares tile 0 with input 1, and 19 shares tile 4 with 17, so
    # each new route takes exactly the links that the earlier take freed.
    case.set_route(3, bit(7), middles[1])
    case.set_route(19, bit(3), middles[17])
    case.check_valid_table()
    safe_point(case, [3, 19])
    case.take([3, 19])
    case.wait_applied(3)
    case.wait_applied(19)
    case.check_valid_table()
    for o in (7, 3):
        case.check_output(o)
    case.end()
    add_rate_checks(case)
    return case


def force_case():
    case = Case("force", "forced takes on sources that stop in mid-cell")
    case.stream(4, 6, lines=3, words=16, stop=(2, 1, 11))
    case.stream(12, 11, lines=3, words=16, delay=50)
    case.stream(25, 9, lines=3, words=16, delay=20, stop=(7, 2, 3))
    case.stream(28, 12, lines=3, words=16, delay=90)

    # More sources that stop three payload words into a cell, one in each
    # other tile and at every port index
    stops = {2: ((1, 0, 3), 3), 11: ((1, 2, 11), 12), 15: ((1, 1, 3), 14), 17: ((1, 1, 11), 19),
             22: ((1, 0, 11), 27), 31: ((1, 2, 3), 30)}
    for n, (stop, _) in stops.items():
        case.stream(n, 3, lines=3, words=16, delay=7 * n, stop=stop)
    masks = {4: mask_of([0, 21]), 25: bit(9)}
    masks.update({n: bit(o) for n, (_, o) in stops.items()})
    middles = route_all(case, masks, seed=11)
    case.take(list(masks))
    case.start()

    case.label("forced takes, then the new source in a later take")
    case.point(4, 2, 1, 11)
    case.wait(60)
    for n in [4] + list(stops):
        case.set_control(n, middles[n], False)
    case.read(input_status(4), 1 | (middles[4] << 4) | (1 << 10))
    case.take([4] + list(stops), forced=True)
    case.wait_applied(4)
    for n in stops:
        case.wait_applied(n)
        case.read(active_mask(n), masks[n])
    case.read(active_mask(4), mask_of([0, 21]))
    case.set_route(12, mask_of([0, 21]), middles[4])
    case.check_valid_table()
    safe_point(case, [12])
    case.take([12])
    case.wait_applied(12)
    case.check_output(0)
    case.check_output(21)

    case.label("new source taken before the forced take")
    case.point(25, 7, 2, 3)
    case.wait(40)
    busy = busy_links(case, exclude=(25,))
    busy |= links_of(25, case.active[25])
    other = route({28: bit(9)}, busy=busy, seed=12)
    case.set_route(28, bit(9), other[28])

    # A take on a stopped source stays pending, and a forced take then
    # applies the shadow entry as it is by then.
    case.set_route(25, bit(8), middles[25])
    case.take([25])
    case.read(input_status(25), 1 | (middles[25] << 4) | STATUS_PENDING)
    case.set_control(25, middles[25], False)
    safe_point(case, [28])
    case.take([28])
    case.take([25], forced=True)
    case.wait_applied(25)
    case.wait_applied(28)
    case.check_output(9)
    case.check_input(25)
    case.end()
    return case


def stall_case():
    case = Case("stall", "one output in each tile held off for four frames of a 32-way multicast")
    source = 13
    held = [1, 6, 11, 12, 19, 22, 26, 31]
    stream = case.stream(source, 9, lines=3, words=16, blank=32)
    case.set_route(source, MASK32, 4)
    for o in held:
        case.set_stall_limit(o, 8)
    case.read(stall_limit(22), 8)
    case.take([source])
    case.start()
    case.point(source, 1, 1)
    for o in held:
        case.ready(o, READY_HELD)
    case.poll(output_status(22), 1 | (4 << 1) | ((source // 4) << 4) | STATUS_DROP_MODE)
    case.point(source, 5, 1)
    for o in held:
        case.ready(o, READY_ON)
    mid_point(case, source, 1)
    for o in held:
        case.read(drop_count(o), 1)
    case.read(drop_count(21), 0)
    case.read(drop_count(23), 0)
    case.write(drop_count(22), 0x12345678)
    case.read(drop_count(22), 0)
    case.read(drop_count(26), 1)
    case.read(stall_limit(22), 8)
    for o in held:
        case.check_output(o)
        case.hold_segment(o)
    case.end()
    add_rate_checks(case, outputs=[o for o in range(OUTPUTS) if o not in held])
    return case


def disable_case():
    case = Case("disable", "disabled inputs, releases on disable, held and dropped releases, and two streams on one link")
    for n, delay in ((5, 0), (6, 60), (7, 30), (14, 15), (13, 10)):
        case.stream(n, 14, lines=3, words=13, delay=delay)
    case.stream(18, 8, lines=4, words=24, delay=20)
    for n, delay in ((12, 60), (9, 65), (15, 40)):
        stream = case.stream(n, 4, lines=2, words=16, delay=delay)
        stream.congested = True
        case.expect_stalls(n, True)

    # Inputs 12 and 9 come from tiles 3 and 2 and both cross middle switch 2
    # to tile 4, so they share the egress link (2, 4) by mistake.
    case.set_route(12, bit(17), 2)
    case.set_route(9, bit(19), 2)

    # Inputs 13 and 15 both sit in tile 3 and name middle switch 4. Input 13
    # starts first and holds link (3, 4), so input 15 waits until input 13
    # is disabled.
    case.set_route(13, bit(20), 4)
    case.set_route(15, mask_of([20, 21]), 4)
    case.set_route(18, bit(24), 4)
    case.set_route(5, bit(10), 6)
    case.set_route(14, bit(11), 5)
    case.set_route(7, bit(31), 1)
    case.set_control(7, 1, False)
    case.set_stall_limit(11, 0)
    case.take([12, 9, 13, 15, 18, 5, 14, 7])

    # Input 16 has no source and names the own middle switch of tile 4
    # beside input 18, so it never sends a cell on link (4, 4). Its entry
    # goes live at once through a forced take.
    case.set_route(16, bit(24), 4)
    case.take([16], forced=True)
    case.start()
    mid_point(case, 5, 1)
    case.check_input(7)

    # Input 18 holds link (4, 4), and the release lands early in one of its
    # frames. Were it passed on, output 24 would leave input 18 there.
    case.label("disable input 16 behind input 18; its release is dropped")
    case.set_control(16, 4, False)
    mid_point(case, 18, 1)
    case.take([16], forced=True)
    case.wait_applied(16)
    case.check_output(24)

    # The cells of input 15 follow the release on link (3, 4), so output 20
    # takes input 15 from its first frame.
    case.label("disable input 13; its release lets input 15 onto link (3, 4)")
    case.set_control(13, 4, False)
    safe_point(case, [13])
    case.take([13])
    case.wait_applied(13)
    case.check_output(20)
    case.check_output(21)

    case.label("output 11 held with a stall limit of 0: nothing is dropped")
    case.ready(11, READY_HELD)
    case.wait(200)
    case.ready(11, READY_ON)
    case.expect_stalls(14, True)

    case.label("disable input 5; its output waits for a new source")
    case.set_control(5, 6, False)
    safe_point(case, [5])
    case.take([5])
    case.wait_applied(5)
    case.read(active_mask(5), bit(10))
    case.check_output(10)

    case.label("input 6 takes the freed links")
    case.set_route(6, bit(10), 6)
    safe_point(case, [6])
    case.take([6])
    case.wait_applied(6)
    case.check_output(10)

    case.label("re-enable input 5 elsewhere; the disabled entry owes no release")
    case.set_route(5, bit(18), 3)
    safe_point(case, [5])
    case.take([5])
    case.wait_applied(5)
    case.check_output(18)
    case.check_output(10)
    case.check_input(5)
    case.read(drop_count(11), 0)
    case.end()
    add_rate_checks(case, outputs=[o for o in range(OUTPUTS) if o not in (17, 19, 11)])
    for o in (17, 19):
        case.expect_rate(o, 3.0, 10.5)
    return case


def axil_case():
    case = Case("axil", "register map, errors, response hold and takes while pending")
    rng = random.Random(303)
    inputs = [0, 1, 2, 3, 6, 9, 12, 15, 17, 20, 23, 26, 28, 29, 30, 31]
    outputs = [0, 3, 4, 7, 9, 10, 13, 14, 18, 19, 21, 24, 27, 28, 30, 31]

    case.label("reset values")
    for n in inputs:
        for address in (shadow_mask(n), shadow_control(n), active_mask(n), input_status(n)):
            case.read(address, 0)
    for o in outputs:
        case.read(stall_limit(o), STALL_LIMIT_RESET)
        case.read(drop_count(o), 0)
        case.read(output_status(o), 0)
    case.read(TAKE, 0)
    case.read(FORCE_TAKE, 0)

    case.label("every writable field")
    for n in inputs:
        mask = scramble(0x5A00 + n)
        control = rng.getrandbits(32)
        case.write(shadow_mask(n), mask)
        case.write(shadow_control(n), control)
        case.shadow[n] = Entry(bool(control & 1), (control >> 4) & 7, mask)
    for o in outputs:
        case.write(stall_limit(o), rng.getrandbits(32) | 0x10000)
    for n in inputs:
        case.read(shadow_mask(n), case.shadow[n].mask)
        case.read(shadow_control(n), case.shadow[n].control)
    rng = random.Random(303)
    for n in inputs:
        rng.getrandbits(32)
    limits = {}
    for o in outputs:
        limits[o] = rng.getrandbits(32) & 0xFFFF
    for o in outputs:
        case.read(stall_limit(o), limits[o])

    case.label("read-only registers ignore writes")
    case.write(active_mask(2), MASK32)
    case.write(input_status(2), MASK32)
    case.write(output_status(3), MASK32)
    case.read(active_mask(2), 0)
    case.read(input_status(2), 0)
    case.read(output_status(3), 0)

    case.label("unmapped addresses and bad strobes")
    unmapped = [0x20C, 0x20C + 0x10 * 31, 0x408, 0x40C, 0x500, 0x800, 0xFFC, 0x1000, 0x1400, 0x80000000,
                0x001, 0x002, 0x003, 0x206, 0x402, 0x405]
    for address in unmapped:
        case.write(address, MASK32, response=SLVERR)
        case.read(address, 0, response=SLVERR)
    case.read(shadow_mask(0), case.shadow[0].mask)
    case.read(stall_limit(0), limits[0])
    case.read(stall_limit(31), limits[31])
    for n in (0, 1):
        case.read(input_status(n), 0)
    for strobe in (0x0, 0x1, 0x7, 0xE, 0x8):
        case.write(shadow_mask(3), 0, strobe=strobe, response=SLVERR)
        case.write(stall_limit(4), 0, strobe=strobe, response=SLVERR)
    case.write(TAKE, MASK32, strobe=0x7, response=SLVERR)
    case.write(FORCE_TAKE, MASK32, strobe=0xE, response=SLVERR)
    case.read(shadow_mask(3), case.shadow[3].mask)
    case.read(stall_limit(4), limits[4])
    for n in (0, 3, 31):
        case.read(input_status(n), 0)

    case.label("held responses, and writes with reads close behind")
    case.write(shadow_mask(6), 0x0F0F1234, ready_delay=5)
    case.read(shadow_mask(6), 0x0F0F1234, ready_delay=7)
    value = 0x0F0F1234
    for offset, data in ((0, 0x600DF00D), (1, 0x1234ABCD), (2, 0x0BADBEEF), (0, 0xFEDCBA98)):
        case.write_read(shadow_mask(6), data, value, offset)
        value = data
    case.shadow[6] = Entry(case.shadow[6].enable, case.shadow[6].middle, value)
    case.write_read(stall_limit(7), 0x0000BEEF, limits[7], 0)
    case.write_read(shadow_control(1), 0x51, case.shadow[1].control, 1)
    case.shadow[1] = Entry(True, 5, case.shadow[1].mask)

    case.label("takes while a take is pending")
    for n in inputs:
        case.set_route(n, 0, 0, enable=False)
    for o in outputs:
        case.write(stall_limit(o), STALL_LIMIT_RESET)
    case.stream(9, 13, lines=3, words=16, delay=0)
    case.stream(20, 13, lines=3, words=16, delay=64)
    case.set_route(9, bit(12), 3)
    case.set_route(20, bit(30), 5)
    case.take([9, 20])
    case.start()
    mid_point(case, 9, 1)
    case.check_output(12)

    # A shadow write after the take leaves the pending entry as it was.
    case.set_route(9, mask_of([12, 13]), 1)
    safe_point(case, [9])
    case.take([9])
    case.read(input_status(9), 1 | (3 << 4) | STATUS_PENDING)
    case.set_route(9, bit(14), 6)
    case.wait_applied(9)
    case.check_input(9)
    case.check_output(13)
    case.read(shadow_mask(9), bit(14))

    # A second take before the first applies replaces the pending entry.
    case.set_route(20, bit(29), 2)
    safe_point(case, [20])
    case.take([20])
    case.set_route(20, mask_of([29, 28]), 0)
    case.take([20])
    case.read(input_status(20), 1 | (5 << 4) | STATUS_PENDING)
    case.wait_applied(20)
    case.check_input(20)
    case.check_output(28)
    case.check_output(29)
    case.check_valid_table()
    case.end()
    return case


def resets_case():
    case = Case("resets", "each reset alone in mid-traffic, with an access right after")
    sources = {2: 0, 11: 3, 16: 6, 29: 9}
    for n, delay in sources.items():
        case.stream(n, 11, lines=3, words=16, delay=delay)
    case.label("rst_n meets a write")
    case.write_in_reset(shadow_mask(2), 0x1234, core=True, delay=0)
    case.read(stall_limit(0), STALL_LIMIT_RESET)

    first = {2: bit(20), 11: mask_of([1, 5]), 16: bit(31), 29: bit(14)}
    middles = route_all(case, first, seed=13)
    case.set_stall_limit(5, 300)
    case.take(first)
    case.start()
    mid_point(case, 2, 1)

    case.label("aresetn alone")
    case.axi_reset(8)
    case.read(shadow_mask(11), first[11])
    case.read(stall_limit(5), 300)
    case.check_input(16)
    case.check_output(1)

    case.label("aresetn meets a write")
    case.write_in_reset(shadow_mask(30), 1, core=False, delay=0)
    case.read_range(shadow_mask(30), 0, 1)
    case.check_input(11)

    case.label("rst_n alone")
    mid_point(case, 2, 1)
    case.core_reset(12)
    case.read(stall_limit(5), STALL_LIMIT_RESET)
    case.write(stall_limit(6), 77)
    case.read(stall_limit(6), 77)
    for n in (2, 11):
        case.read(shadow_mask(n), 0)
        case.read(input_status(n), 0)
    case.read(output_status(20), 0)
    case.read(output_status(1), 0)

    case.label("routes again after the core reset")
    second = {2: bit(21), 11: mask_of([1, 6]), 16: bit(30), 29: bit(14)}
    route_all(case, second, seed=14)
    mid_point(case, 2, 1)
    safe_point(case, list(second))
    case.take(second)
    for n in second:
        case.wait_applied(n)
    for o in (21, 1, 6, 30, 14):
        case.check_output(o)
    case.end()
    return case


def conflict_case():
    case = Case("conflict", "a late release on a reused link, and one multicast against two streams")

    # Three inputs on middle switch 5: input 1 sends to tiles 2 and 3, while
    # input 5 holds link (5, 2) and input 17 holds link (5, 3).
    for n in (1, 5, 17):
        stream = case.stream(n, 5, lines=2, words=16, delay=3 * n)
        stream.congested = True
        case.expect_stalls(n, True)
    case.set_route(1, mask_of([8, 12]), 5)
    case.set_route(5, bit(9), 5)
    case.set_route(17, bit(13), 5)

    # Input 20 and input 25 share egress link (2, 6) by mistake, so the
    # release that input 20 sends through middle switch 2 waits behind the
    # cells of input 25. Input 30 then takes link (2, 6) for output 24 as
    # soon as input 20 shows its take applied.
    for n in (20, 25):
        stream = case.stream(n, 8, lines=3, words=16, delay=11 * n)
        stream.congested = True
    case.stream(30, 12, lines=3, words=16, delay=7)
    case.expect_stalls(30, None)
    case.set_route(20, bit(24), 2)
    case.set_route(25, bit(25), 2)
    case.take([1, 5, 17, 20, 25])
    case.start()
    case.point(20, 1, 1)
    case.set_route(20, bit(28), 3)
    case.take([20])
    case.set_route(30, bit(24), 2)
    case.wait_applied(20)
    case.take([30], mark=0)
    case.end()
    for o in (8, 12, 9, 13):
        case.expect_rate(o, 2.0, 10.5)
    return case


def pressure_case():
    case = Case("pressure", "every link in use under random vout_tready, the egress links shared by two tiles, "
                "in four configurations")
    rng = random.Random(505)
    frames = 18
    for n in range(INPUTS):
        stream = case.stream(n, frames, lines=2, words=24, delay=rng.randrange(64))
        stream.congested = True
        case.expect_stalls(n, True)

    # Port p of tile a (a random input of that tile) crosses middle switch
    # a + offsets[c][p] in configuration c and goes to output tile
    # a + reach[p], with tiles, middle switches and output tiles relabelled
    # at random. Each tile then uses four middle switches and each middle
    # switch hears four tiles, whose streams pair off onto two egress links,
    # two tiles on each. Over the four configurations every egress link
    # carries such a pair once and every ingress link a stream twice. The
    # outputs stay fixed and every take moves every input to another middle
    # switch. From configuration 1 to 2, ports 0 and 1 move onto the links
    # that ports 2 and 3 of their tile leave, so each may wait there until
    # the other's release has passed.
    offsets = [(0, 1, 2, 3), (4, 5, 6, 7), (6, 7, 0, 1), (2, 3, 4, 5)]
    reach = (0, 1, 3, 4)
    tiles = list(range(8))
    middles = list(range(8))
    targets = list(range(8))
    rng.shuffle(tiles)
    rng.shuffle(middles)
    rng.shuffle(targets)
    ports = [rng.sample(range(4), 4) for _ in range(8)]
    outputs = {}
    plan = {}
    for a in range(8):
        for p in range(4):
            n = 4 * tiles[a] + ports[a][p]
            outputs[n] = 4 * targets[(a + reach[p]) % 8] + p
            for c in range(4):
                plan[c, n] = middles[(a + offsets[c][p]) % 8]
    if sorted(outputs.values()) != list(range(OUTPUTS)):
        raise CaseError("pressure: the outputs are not a permutation")
    ingress = set()
    egress = set()
    for c in range(4):
        senders = {}
        for n in range(INPUTS):
            if c > 0 and plan[c, n] == plan[c - 1, n]:
                raise CaseError("pressure: input %d keeps its middle switch" % n)
            links = links_of(n, Entry(True, plan[c, n], bit(outputs[n])))
            for link in links:
                senders.setdefault(link, []).append(n)
        for link, streams in senders.items():
            if link[0] == "ingress" and len(streams) != 1:
                raise CaseError("pressure: %s carries %s" % (link, streams))
            if link[0] == "egress" and len({n // 4 for n in streams}) != 2:
                raise CaseError("pressure: %s carries %s" % (link, streams))
        ingress |= {link for link in senders if link[0] == "ingress"}
        egress |= {link for link in senders if link[0] == "egress"}
    if len(ingress) != 64 or len(egress) != 64:
        raise CaseError("pressure: the configurations do not cover every link")

    def configure(c):
        for n in range(INPUTS):
            if c == 0:
                case.set_route(n, bit(outputs[n]), plan[c, n])
            else:
                case.set_control(n, plan[c, n], True)

    configure(0)
    case.take(range(INPUTS))
    for o in range(OUTPUTS):
        case.ready(o, READY_SPARSE)
    case.start()
    for c in range(1, 4):
        case.wait(700)
        configure(c)
        case.take(range(INPUTS), mark=c - 1)

    for n in range(INPUTS):
        segments = []
        first = (0, 0)
        for slot in range(3):
            last = (mark_frame(slot, n, offset=-1), mark_frame(slot, n, high=True, offset=-1))
            segments.append((n,) + first + last)
            first = (mark_frame(slot, n), mark_frame(slot, n, high=True, offset=1))
        segments.append((n,) + first + (frames - 1, 0))
        case.expect_segments(outputs[n], segments)
    case.end()
    return case


def contention_case():
    case = Case("contention", "four streams from four tiles on every egress link in use, then the scan path")
    case.flags |= FLAG_SCAN
    rng = random.Random(606)
    for n in range(INPUTS):
        stream = case.stream(n, 2, lines=3, words=24, delay=rng.randrange(64))
        stream.congested = True
        case.expect_stalls(n, True)

    # Port p of tile a crosses middle switch a + 2p, so every middle switch
    # hears four tiles, and each middle switch sends all four streams to the
    # outputs of one tile (tiles, middle switches and output tiles relabelled
    # at random). Every egress link in use then carries four streams from
    # four ingress links, and the allocator arbitrates among them.
    tiles = list(range(8))
    middles = list(range(8))
    targets = list(range(8))
    rng.shuffle(tiles)
    rng.shuffle(middles)
    rng.shuffle(targets)
    for a in range(8):
        for p in range(4):
            n = 4 * tiles[a] + p
            m = (a + 2 * p) % 8
            o = 4 * targets[m] + p
            case.set_route(n, bit(o), middles[m])
            case.expect_rate(o, 3.5, 5.5)
    case.take(range(INPUTS))
    for o in range(OUTPUTS):
        case.ready(o, READY_SPARSE)
    case.start()
    case.end()
    return case


def credits_case():
    case = Case("credits", "single streams held back through every credit loop on their way")
    # input: (middle switch, output); the outputs of the first three are held
    held = {5: (1, 9), 10: (2, 13), 14: (2, 5)}
    beside = {21: (5, 25), 1: (5, 2)}
    routes = dict(held)
    routes.update(beside)
    for k, n in enumerate(routes):
        stream = case.stream(n, 10, lines=3, words=16, delay=3 * k)
        if n in held:
            stream.congested = True
            case.expect_stalls(n, True)
    for n, (middle, o) in routes.items():
        case.set_route(n, bit(o), middle)
    for n, (middle, o) in held.items():
        case.set_stall_limit(o, 0)
    case.take(list(routes))
    case.start()
    case.point(21, 1, 0)

    case.label("outputs 9, 13 and 5 held with a stall limit of 0")
    for hold in (300, 400):
        for n, (middle, o) in held.items():
            case.ready(o, READY_HELD)
        case.wait(hold)
        for n, (middle, o) in held.items():
            case.ready(o, READY_ON)
        case.wait(300)
    for n, (middle, o) in held.items():
        case.read(drop_count(o), 0)
    case.end()
    add_rate_checks(case, outputs=[o for middle, o in beside.values()])
    return case


def shared_case():
    case = Case("shared", "two inputs of one tile on one middle switch to one output")
    frames = 8

    # Inputs 1 and 2 both sit in tile 0 and cross middle switch 3 to output
    # 9, so they name link (0, 3) by mistake from the first cycle. Input 1
    # sends the first cell and holds the link at full rate, and input 2 is
    # held off, until a take moves input 1 to output 10. Only then may a
    # frame of input 2 start at output 9.
    for n in (1, 2):
        stream = case.stream(n, frames, lines=2, words=16)
        stream.congested = True
    case.expect_stalls(1, False)
    case.expect_stalls(2, True)
    case.set_route(1, bit(9), 3)
    case.set_route(2, bit(9), 3)
    case.take([1, 2], forced=True)
    case.start()

    case.label("input 1 moves to output 10 through middle switch 5")
    case.set_route(1, bit(10), 5)
    case.point(1, 3, 1)
    case.take([1], mark=0)
    case.wait_applied(1)
    case.poll(output_status(10), 1 | (5 << 1))
    case.poll(output_status(9), 1 | (3 << 1))
    case.end()

    # The cells of input 2 wait behind the release of input 1 on the same
    # path, so output 9 is free when frame 0 of input 2 arrives and shows
    # every frame of it.
    case.expect_segments(9, [(1, 0, 0, mark_frame(0, 1, offset=-1), mark_frame(0, 1, high=True, offset=-1)),
                             (2, 0, 0, frames - 1, 0)])
    return case


def reset_ports_case():
    case = Case("reset_ports", "valid and ready low from the fall of each reset pin")
    n, o = 6, 21
    case.stream(n, 8, lines=3, words=16)
    case.expect_stalls(n, None)

    # A write met before its response may or may not have reached the
    # core, so the register is written again before the next one.
    case.label("write responses met by aresetn")
    value = STALL_LIMIT_RESET
    for k, delay in enumerate((None, 0, 1, 2, 3)):
        data = 0x100 + k
        case.response_in_reset(stall_limit(0), data, value, delay=delay)
        if delay is not None:
            case.write(stall_limit(0), data)
        value = data

    case.label("read responses met by aresetn")
    for delay in (None, 0, 1, 2, 3):
        case.response_in_reset(stall_limit(0), value, value, read=True, delay=delay)

    case.label("rst_n over a word held at output 21")
    case.set_route(n, bit(o), 2)
    case.set_stall_limit(o, 0)
    case.take([n])
    case.start()
    mid_point(case, n, 1)
    case.ready(o, READY_HELD)
    case.wait(24)
    case.core_reset(12, held=(n, o))
    case.ready(o, READY_ON)
    case.read(stall_limit(o), STALL_LIMIT_RESET)
    case.read(output_status(o), 0)

    case.label("input 6 to output 21 again after the reset")
    case.set_route(n, bit(o), 4)
    safe_point(case, [n])
    case.take([n])
    case.wait_applied(n)
    case.check_output(o)
    case.end()
    return case


CASES = [routes_case, workload_case, takes_case, force_case, stall_case, disable_case, axil_case,
         resets_case, conflict_case, pressure_case, contention_case, credits_case, shared_case, reset_ports_case]


def main():
    os.makedirs(CASES_DIRECTORY, exist_ok=True)
    for build in CASES:
        case = build()
        path = os.path.join(CASES_DIRECTORY, case.name + ".hex")
        case.write_file(path, GENERATOR)
        print("%-9s %4d commands  %s" % (case.name, len(case.commands), case.title))


if __name__ == "__main__":
    main()
