"""Reference model of the fabric's routing, takes and per-output delivery.

A case is built as a program of bench commands (register accesses, traffic
points, resets) over a set of input streams. The model follows the route
entries through every take and works out, for each output, the frames it
must deliver: which source, which frames, and where timing leaves a choice,
the exact set of frames the bench may accept. Times are clk cycles.
"""

import random
from typing import NamedTuple

INPUTS = 32
OUTPUTS = 32
MIDDLES = 8
PORTS_PER_TILE = 4

# Register map
TAKE = 0x400
FORCE_TAKE = 0x404
OKAY = 0
SLVERR = 2
STALL_LIMIT_RESET = 1024
STATUS_PENDING = 1 << 8
STATUS_FORCED = 1 << 9
STATUS_APPLIED = 1 << 10
STATUS_DROP_MODE = 1 << 8


def shadow_mask(n):
    return 0x000 + 0x10 * n


def shadow_control(n):
    return 0x004 + 0x10 * n


def active_mask(n):
    return 0x008 + 0x10 * n


def input_status(n):
    return 0x00C + 0x10 * n


def stall_limit(o):
    return 0x200 + 0x10 * o


def drop_count(o):
    return 0x204 + 0x10 * o


def output_status(o):
    return 0x208 + 0x10 * o


# Video words
#
# Every tdata word names its own origin. The identity (tag, input, frame,
# line, word) is packed into 32 bits and passed through an invertible mixing
# function, so the data looks random on the wires and the bench can still
# decode any word it sees.
WORD_TAG = 0x15
MASK32 = 0xFFFFFFFF


def word_id(n, frame, line, word):
    return (WORD_TAG << 27) | (n << 22) | ((frame & 0xFF) << 14) | (line << 8) | word


def scramble(x):
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def unscramble(x):
    x ^= x >> 16
    x = (x * 0x43021123) & MASK32
    x ^= (x >> 15) ^ (x >> 30)
    x = (x * 0x1D69E2A5) & MASK32
    x ^= x >> 16
    return x


def video_word(n, frame, line, word):
    return scramble(word_id(n, frame, line, word))


def mark_frame(slot, n, high=False, offset=0):
    """A frame relative to the mark that the bench takes for input n at a
    take: the first frame that the take may apply at, or with high the
    last."""
    return MARK_REFERENCE | (slot << 24) | (n << 16) | (int(high) << 8) | (offset & 0xFF)


# Bench commands and file layout, shared with the testbench package
OP_END = 0
OP_WAIT = 1
OP_POINT = 2
OP_WRITE = 3
OP_READ = 4
OP_RANGE = 5
OP_POLL = 6
OP_START = 7
OP_READY = 8
OP_CORE_RESET = 9
OP_AXI_RESET = 10
OP_WRITE_READ = 11
OP_SCAN = 12
OP_MARK_TAKE = 13
OP_LABEL = 14
OP_WRITE_IN_RESET = 15
OP_RESPONSE_IN_RESET = 16

READY_ON = 0
READY_HELD = 1
READY_PATTERN = 2
READY_SPARSE = 3

END_WHOLE = 0
END_CUT = 1
END_CUT_ANY = 2
SEGMENT_HOLD = 1
MARK_REFERENCE = 1 << 31

MAGIC = 0x58424331
STREAM_BASE = 0x10
STREAM_WORDS = 8
OUTPUT_BASE = 0x200
OUTPUT_WORDS = 0x40
SEGMENT_WORDS = 8
MAX_SEGMENTS = 7
COMMAND_BASE = 0x1000
COMMAND_WORDS = 4
NO_STOP = 0xFFFFFFFF

FLAG_FIGURE = 1
FLAG_SCAN = 2
STALL_NONE = 1
STALL_SOME = 2

# Timing assumptions (clk cycles)
#
# A write takes 10 clk cycles from the bench's first aclk edge to the next
# access and a read 14. The spread grows with every access, and every
# decision that rests on these times is checked for margin, so a case does
# not depend on where inside that spread the design falls.
WRITE_CYCLES = 10
READ_CYCLES = 14
ACCESS_CYCLES = 14
ACCESS_SPREAD = 4
TAKE_LAND = (2, 22)
BUILDER_DELAY = (0, 8)
RACE_WINDOW = 24


class Entry(NamedTuple):
    enable: bool
    middle: int
    mask: int

    @property
    def control(self):
        return int(self.enable) | (self.middle << 4)


DISABLED = Entry(False, 0, 0)


class CaseError(Exception):
    pass


def tiles_of(mask):
    return sorted({o // PORTS_PER_TILE for o in range(OUTPUTS) if (mask >> o) & 1})


def links_of(n, entry):
    """Links used by input n under an enabled entry."""
    if not entry.enable:
        return set()
    links = {("ingress", n // PORTS_PER_TILE, entry.middle)}
    for k in tiles_of(entry.mask):
        links.add(("egress", entry.middle, k))
    return links


def route(masks, busy=(), seed=0, avoid=()):
    """Middle switch for each input so that no two streams share a link.

    masks maps input to output mask, busy holds links that stay in use by
    other streams, and avoid holds middle switches not to use.
    """
    order = sorted(masks, key=lambda n: (-len(tiles_of(masks[n])), n))
    rng = random.Random(seed)
    used = set(busy)
    chosen = {}

    def place(index):
        if index == len(order):
            return True
        n = order[index]
        middles = [j for j in range(MIDDLES) if j not in avoid]
        rng.shuffle(middles)
        for j in middles:
            links = links_of(n, Entry(True, j, masks[n]))
            if links & used:
                continue
            used.update(links)
            chosen[n] = j
            if place(index + 1):
                return True
            used.difference_update(links)
            del chosen[n]
        return False

    if not place(0):
        raise CaseError("no valid route for %s" % masks)
    return chosen


class Stream:
    """One input's video source, as the bench drives it."""

    def __init__(self, n, frames, lines=4, words=24, delay=0, pattern=0x07, blank=0, stop=None):
        self.n = n
        self.frames = frames
        self.lines = lines
        self.words = words
        self.delay = delay
        self.pattern = pattern
        self.blank = blank
        self.stop = stop
        self.blocked = []
        self.congested = False
        self.approximate = False
        self._times = None

    @property
    def frame_words(self):
        return self.lines * self.words

    def index(self, frame, line=0, word=0):
        return frame * self.frame_words + line * self.words + word

    @property
    def stop_index(self):
        if self.stop is None:
            return None
        return self.index(*self.stop)

    @property
    def total_words(self):
        total = self.frames * self.frame_words
        if self.stop is not None:
            total = min(total, self.stop_index)
        return total

    def frames_started(self):
        return (self.total_words + self.frame_words - 1) // self.frame_words

    def times(self):
        """Transfer cycle of every word, relative to START, with tready high
        outside the blocked windows. Mirrors the bench's source exactly."""
        if self._times is not None:
            return self._times
        times = []
        history = 0
        blank_left = 0
        holding = False
        cycle = 0
        total = self.total_words
        while len(times) < total:
            ready = not any(a <= cycle < b for a, b in self.blocked)
            if holding:
                offer = True
            elif blank_left > 0:
                blank_left -= 1
                offer = False
            else:
                window = bin(history & 0x7F).count("1")
                offer = cycle >= self.delay and (self.pattern >> (cycle % 8)) & 1 and window <= 2
            moved = offer and ready
            holding = offer and not ready
            if moved:
                times.append(cycle)
                if len(times) % self.frame_words == 0:
                    blank_left = self.blank
            history = ((history << 1) | int(moved)) & 0xFF
            cycle += 1
        self._times = times
        return times

    def frame_start(self, frame):
        if frame >= self.frames_started():
            return None
        return self.times()[self.index(frame)]

    def word_time(self, frame, line=0, word=0):
        return self.times()[self.index(frame, line, word)]

    def frame_at(self, time):
        """Frame in flight at a relative time: the last one started by then."""
        frame = None
        for f in range(self.frames_started()):
            if self.frame_start(f) <= time:
                frame = f
        return frame

    def rate_gbps(self, first, last):
        """Rate of whole frames first..last as the bench measures it."""
        times = self.times()
        begin = times[self.index(first)]
        end = times[self.index(last + 1) - 1]
        words = (last - first + 1) * self.frame_words
        return words * 32.0 / (end - begin)


class Case:
    """A bench run: streams, a command program and the expected deliveries.

    The program is written in time order. self.time estimates the bench's
    clk cycle as each command starts (None when congestion makes it
    unknowable) and self.spread how far the real time may lie from it.
    """

    def __init__(self, name, title, watchdog=200000):
        self.name = name
        self.title = title
        self.watchdog = watchdog
        self.flags = 0
        self.streams = {}
        self.commands = []
        self.time = 0
        self.spread = 0
        self.start_time = None
        self.shadow = [DISABLED] * INPUTS
        self.active = [DISABLED] * INPUTS
        self.pending = [None] * INPUTS
        self.applied = [False] * INPUTS
        self.entry_log = {n: [(0, DISABLED)] for n in range(INPUTS)}
        self.releases = []
        self.resets = []
        self.marks = {}
        self.segment_flags = {}
        self.rate_limits = {}
        self.stall_expect = {}
        self.stated = {}

    # Streams and time

    def stream(self, n, frames, **options):
        if self.start_time is not None:
            raise CaseError("%s: streams are declared before START" % self.name)
        self.streams[n] = Stream(n, frames, **options)
        return self.streams[n]

    def frame_start(self, n, frame):
        relative = self.streams[n].frame_start(frame)
        return None if relative is None else self.start_time + relative

    def _advance(self, cycles, spread=0):
        if self.time is None:
            return
        self.time += cycles
        self.spread += spread
        for n in range(INPUTS):
            pending = self.pending[n]
            if pending is not None and pending["time"] is not None and pending["time"] < self.time - self.spread - 2:
                self._apply(n, self.pending, self.active, self.applied, self.entry_log, self.releases)

    @staticmethod
    def _apply(n, pending_list, active, applied, entry_log, releases):
        pending = pending_list[n]
        pending_list[n] = None
        old = active[n]
        new = pending["entry"]
        if old.enable and (not new.enable or new.mask != old.mask or new.middle != old.middle):
            releases.append({"time": pending["time"], "input": n, "old": old,
                             "forced": pending["forced"], "spread": pending.get("spread", 0)})
        active[n] = new
        applied[n] = True
        entry_log[n].append((pending["frame"], new))

    def _projected(self):
        """Route state once every scheduled take has applied."""
        pending = list(self.pending)
        active = list(self.active)
        applied = list(self.applied)
        entry_log = {n: list(log) for n, log in self.entry_log.items()}
        releases = list(self.releases)
        timed = [n for n in range(INPUTS) if pending[n] is not None and pending[n]["time"] is not None]
        for n in sorted(timed, key=lambda m: pending[m]["time"]):
            if pending[n]["time"] != float("inf"):
                self._apply(n, pending, active, applied, entry_log, releases)
        return active, applied, entry_log, releases, pending

    def _command(self, op, a=0, b=0, c=0, flags=0, comment=""):
        if self.time is not None:
            comment += " (near cycle %d)" % self.time
        self.commands.append([op | (flags << 8), a & MASK32, b & MASK32, c & MASK32, comment])

    def _access(self, ready_delay=0, cycles=READ_CYCLES):
        self._advance(cycles + 2 * ready_delay, ACCESS_SPREAD // 2)

    # Program commands

    def label(self, text):
        self._command(OP_LABEL, comment=text)

    def wait(self, cycles):
        self._command(OP_WAIT, cycles, comment="wait %d cycles" % cycles)
        self._advance(cycles)

    def start(self):
        self._command(OP_START, comment="sources start")
        self.start_time = self.time + 1
        for n in range(INPUTS):
            pending = self.pending[n]
            if pending is not None and pending["time"] is None:
                start = self.frame_start(n, 0) if n in self.streams else None
                pending["time"] = float("inf") if start is None else start
        self._advance(1)

    def point(self, n, frame, line=0, word=0):
        """Wait until input n is about to send the given word."""
        stream = self.streams[n]
        index = stream.index(frame, line, word)
        self._command(OP_POINT, n, frame, (line << 16) | word,
                      comment="wait for input %d at frame %d line %d word %d" % (n, frame, line, word))
        if stream.congested:
            self.time = None
            return
        target = self.start_time + (stream.times()[index - 1] + 1 if index > 0 else 0)
        if index == stream.stop_index and self.time is not None and self.time - self.spread > target:
            self._advance(0)
            return
        if self.time is not None and self.time + self.spread > target - 4:
            raise CaseError("%s: point %d/%d/%d/%d may have passed (now %d+%d, point %d)"
                            % (self.name, n, frame, line, word, self.time, self.spread, target))
        self.time = target
        self.spread = 16 if stream.approximate else 2
        self._advance(0)

    def write(self, address, data, strobe=0xF, response=OKAY, ready_delay=0):
        flags = strobe | (response << 4) | (ready_delay << 8)
        self._command(OP_WRITE, address, data, 0, flags,
                      comment="write %03x = %08x" % (address & MASK32, data & MASK32))
        self._access(ready_delay, WRITE_CYCLES)

    def read(self, address, expect, mask=MASK32, response=OKAY, ready_delay=0):
        flags = (response << 4) | (ready_delay << 8)
        self._command(OP_READ, address, expect, mask, flags,
                      comment="read %03x, expect %08x under %08x" % (address & MASK32, expect & MASK32, mask))
        self._access(ready_delay)

    def read_range(self, address, low, high):
        self._command(OP_RANGE, address, low, high, comment="read %03x, expect %d to %d" % (address, low, high))
        self._access()

    def poll(self, address, expect, mask=MASK32):
        self._command(OP_POLL, address, expect, mask,
                      comment="poll %03x until %08x under %08x" % (address, expect, mask))

    def write_read(self, address, data, old, offset=0):
        """A write and a read of one register, the read issued offset aclk
        cycles after the write (before it when negative). The slave serves
        one access at a time and a write first when both wait, so the read
        sees the old value only when it came first."""
        expect = old if offset < 0 else data
        self._command(OP_WRITE_READ, address, data, expect, offset & 0xFF,
                      comment="write %03x = %08x with a read %d cycles after" % (address, data, offset))
        self._access(cycles=2 * READ_CYCLES + 2 * abs(offset))

    def ready(self, o, mode):
        self._command(OP_READY, o, mode, comment="output %d ready mode %d" % (o, mode))

    def scan(self):
        self._command(OP_SCAN, comment="scan path")

    def end(self):
        self._command(OP_END, comment="drain and check")
        finish = self.time if self.time is not None else 0
        for stream in self.streams.values():
            length = stream.times()[stream.total_words - 1] if stream.total_words else 0
            if stream.congested:
                length *= 3
            finish = max(finish, self.start_time + length)
        self.watchdog = int(finish * 1.5) + 3000

    # Route table

    def set_route(self, n, mask, middle, enable=True):
        entry = Entry(enable, middle, mask)
        self.write(shadow_mask(n), mask)
        self.write(shadow_control(n), entry.control)
        self.shadow[n] = entry

    def set_control(self, n, middle, enable):
        entry = Entry(enable, middle, self.shadow[n].mask)
        self.write(shadow_control(n), entry.control)
        self.shadow[n] = entry

    def set_stall_limit(self, o, cycles):
        self.write(stall_limit(o), cycles)

    def take(self, inputs, forced=False, mark=None):
        """A take of the given inputs; with a mark slot the bench records the
        frames it may apply at, for expectations given relative to them."""
        bits = 0
        for n in inputs:
            bits |= 1 << n
        issue = self.time
        if mark is not None:
            self._command(OP_MARK_TAKE, bits, mark, comment="take %08x, marks in slot %d" % (bits, mark))
        else:
            register = FORCE_TAKE if forced else TAKE
            self._command(OP_WRITE, register, bits, 0, 0xF,
                          comment="%s %08x" % ("forced take" if forced else "take", bits))
        for n in inputs:
            self._schedule(n, issue, forced, mark)
        self._access(cycles=WRITE_CYCLES)

    def _schedule(self, n, issue, forced, mark):
        entry = self.shadow[n]
        self.applied[n] = False
        if forced:
            frame = 0 if self.start_time is None or n not in self.streams else self.streams[n].frames_started()
            self.pending[n] = {"entry": entry, "time": self._forced_time(n, issue), "forced": True,
                               "frame": frame, "spread": self.spread}
        elif mark is not None:
            self.pending[n] = {"entry": entry, "time": float("inf"), "forced": False, "frame": None}
            self.marks[n] = (entry, mark)
        elif self.start_time is None:
            self.pending[n] = {"entry": entry, "time": None, "forced": False, "frame": 0}
        elif n not in self.streams:
            self.pending[n] = {"entry": entry, "time": float("inf"), "forced": False, "frame": 0}
        else:
            frame = self._take_frame(n, issue)
            earlier = self.pending[n]
            if earlier is not None and earlier["frame"] is not None and earlier["frame"] < frame:
                self._apply(n, self.pending, self.active, self.applied, self.entry_log, self.releases)
                self.applied[n] = False
            start = self.frame_start(n, frame)
            self.pending[n] = {"entry": entry, "time": float("inf") if start is None else start,
                               "forced": False, "frame": frame}

    def _take_frame(self, n, issue):
        """Frame of input n at which a take issued at this time applies."""
        stream = self.streams[n]
        if stream.congested or issue is None:
            return self._frame_after_point(n)
        early = issue - self.spread + TAKE_LAND[0]
        late = issue + self.spread + TAKE_LAND[1]
        for f in range(stream.frames_started()):
            start = self.frame_start(n, f)
            if start + BUILDER_DELAY[1] < early:
                continue
            if start + BUILDER_DELAY[0] > late:
                return f
            raise CaseError("%s: a take on input %d lands too close to frame %d" % (self.name, n, f))
        return stream.frames_started()

    def _frame_after_point(self, n):
        """A congested input's take applies at the frame after the point
        just before it, which must leave at least a line to the frame's end."""
        for command in reversed(self.commands[-6:]):
            if command[0] & 0xFF == OP_POINT and command[1] == n:
                line = command[3] >> 16
                if line == 0 or line >= self.streams[n].lines - 1:
                    raise CaseError("%s: a take on a congested input needs a mid-frame point" % self.name)
                return command[2] + 1
        raise CaseError("%s: a take on a congested input needs a point on that input" % self.name)

    def _forced_time(self, n, issue):
        if issue is not None and (self.start_time is None or n not in self.streams):
            # Without a running source there is no frame to wait for.
            return issue + (TAKE_LAND[0] + TAKE_LAND[1]) // 2
        stream = self.streams[n]
        if stream.stop is None or issue is None:
            raise CaseError("%s: forced takes are modelled on stopped sources only" % self.name)
        if self.start_time + stream.times()[stream.total_words - 1] > issue - 16:
            raise CaseError("%s: forced take before input %d has stopped" % (self.name, n))
        return issue + (TAKE_LAND[0] + TAKE_LAND[1]) // 2

    def wait_applied(self, n):
        """Poll until input n shows its take applied, with the exact status."""
        pending = self.pending[n]
        entry = pending["entry"] if pending is not None else self.active[n]
        self.poll(input_status(n), int(entry.enable) | (entry.middle << 4) | STATUS_APPLIED)
        if pending is None:
            self._access()
            return
        when = pending["time"]
        if when is None or (when == float("inf") and not pending["forced"] and n not in self.marks):
            raise CaseError("%s: input %d never applies its take" % (self.name, n))
        if when == float("inf"):
            self.time = None
            return
        self._apply(n, self.pending, self.active, self.applied, self.entry_log, self.releases)
        if self.time is not None:
            self.time = max(self.time, when) + ACCESS_CYCLES
            self.spread = ACCESS_CYCLES + ACCESS_SPREAD

    def input_status_value(self, n):
        entry = self.active[n]
        value = int(entry.enable) | (entry.middle << 4)
        if self.pending[n] is not None:
            value |= STATUS_FORCED if self.pending[n]["forced"] else STATUS_PENDING
        elif self.applied[n]:
            value |= STATUS_APPLIED
        return value

    def check_input(self, n):
        """Read back one input's four registers, exactly, at a quiet time."""
        pending = self.pending[n]
        if pending is not None and self.time is not None and pending["time"] is not None:
            if abs(pending["time"] - self.time) < self.spread + 5 * ACCESS_CYCLES:
                raise CaseError("%s: input %d is read while its take applies" % (self.name, n))
        self.read(shadow_mask(n), self.shadow[n].mask)
        self.read(shadow_control(n), self.shadow[n].control)
        self.read(active_mask(n), self.active[n].mask)
        self.read(input_status(n), self.input_status_value(n))

    def check_output(self, o):
        """Poll OUTPUT_STATUS until it shows the source the model expects."""
        self.poll(output_status(o), self.output_status_value(o))
        self._access()

    # Resets

    def core_reset(self, cycles, held=None):
        """With held = (n, o), the bench first waits for a word held at
        output o while input n is ready, and checks the video ports from
        the fall of rst_n."""
        if held is None:
            self._command(OP_CORE_RESET, cycles, comment="rst_n low for %d cycles" % cycles)
        else:
            n, o = held
            self._command(OP_CORE_RESET, cycles, n, o, 1,
                          comment="rst_n low for %d cycles over a word held at output %d" % (cycles, o))
            self._advance(0, 16)
        self._reset_core(cycles)

    def response_in_reset(self, address, data, old, read=False, delay=None):
        """An access whose response aresetn meets, delay clk cycles after its
        handshake or with None once the response is up. The bench reads
        the register at once after the reset: old for a read, data for a
        write whose response was up, either for a write met earlier."""
        flags = int(read) | ((0 if delay is None else delay + 1) << 4)
        when = "with its response up" if delay is None else "%d cycles after its handshake" % delay
        self._command(OP_RESPONSE_IN_RESET, address, data, old, flags,
                      comment="%s %03x met by aresetn %s" % ("read" if read else "write", address, when))
        self._advance(READ_CYCLES + 2 * 16 + READ_CYCLES, ACCESS_SPREAD)

    def write_in_reset(self, address, data, core, delay):
        """A write that rst_n (core) or aresetn meets after delay aclk edges."""
        self._command(OP_WRITE_IN_RESET, address, data, 0 if core else 1, delay,
                      comment="write %03x = %08x, met by %s" % (address, data, "rst_n" if core else "aresetn"))
        if core:
            self._advance(2 * delay)
            self._reset_core(12)
        else:
            self._advance(2 * delay + 2 * 8 + 8, 4)

    def _reset_core(self, cycles):
        if self.time is None:
            raise CaseError("%s: a core reset needs a known time" % self.name)
        at = self.time
        self.resets.append(at)
        for n, stream in self.streams.items():
            if self.start_time is None:
                break
            frame = stream.frame_at(at - self.start_time)
            self.entry_log[n].append((frame + 1 if frame is not None else 0, DISABLED))
            stream.blocked.append((at - self.start_time + 1, at - self.start_time + cycles + 6))
            stream.approximate = True
            stream._times = None
        self.shadow = [DISABLED] * INPUTS
        self.active = [DISABLED] * INPUTS
        self.pending = [None] * INPUTS
        self.applied = [False] * INPUTS
        self.marks = {}
        self._advance(cycles + 4, 4)

    def axi_reset(self, cycles):
        self._command(OP_AXI_RESET, cycles, comment="aresetn low for %d aclk cycles" % cycles)
        self._advance(2 * cycles + 8, 4)

    # Expectations that the model does not derive

    def hold_segment(self, o):
        self.segment_flags[o] = SEGMENT_HOLD

    def expect_stalls(self, n, some):
        """some: True when the input must be held off, False when it never may
        be, None when either is right."""
        self.stall_expect[n] = 0 if some is None else STALL_SOME if some else STALL_NONE

    def expect_rate(self, o, low, high):
        self.rate_limits[o] = (low, high)

    def expect_segments(self, o, segments):
        """State output o's segments outright, where congestion leaves the
        model no timing to work from. Each is (source, first low, first
        high, last low, last high), frames plain or from mark_frame()."""
        self.stated[o] = [{"source": n, "first_low": first_low, "first_high": first_high, "last": last_low,
                           "last_high": last_high, "end": END_WHOLE, "cut": 0, "flags": 0, "middle": 0}
                          for n, first_low, first_high, last_low, last_high in segments]

    # Delivery per output

    @staticmethod
    def _entry_for(entry_log, n, frame):
        current = DISABLED
        for start, entry in entry_log[n]:
            if start is not None and start <= frame:
                current = entry
        return current

    def segments(self, o):
        """Expected segments of output o in order, once every take so far applies."""
        return self._deliveries(o)[0]

    def _deliveries(self, o):
        """Segments of output o, and whether it follows a source at the end."""
        _, _, entry_log, releases, _ = self._projected()
        holds = self._link_holds(entry_log, releases)
        events = []
        for n, stream in self.streams.items():
            for f in range(stream.frames_started()):
                entry = self._entry_for(entry_log, n, f)
                if entry.enable and (entry.mask >> o) & 1:
                    events.append((holds["frames"].get((n, f), self.frame_start(n, f)), 1, n, "frame", f))
        for release in releases:
            old = release["old"]
            if id(release) in holds["dropped"]:
                continue
            if old.enable and (old.mask >> o) & 1:
                time = holds["releases"].get(id(release), release["time"])
                events.append((time, 0, release["input"], "release", release))
        for at in self.resets:
            events.append((at, 0, -1, "reset", None))
        events.sort(key=lambda event: event[:3])

        segments = []
        follow = None
        for time, _, n, kind, detail in events:
            if kind == "reset":
                if follow is not None:
                    follow["end"] = END_CUT_ANY
                follow = None
            elif kind == "release":
                if follow is None or follow["source"] != n:
                    continue
                if detail["forced"]:
                    self._close_stopped(follow)
                follow = self._after_release(o, events, detail, segments, entry_log, holds)
            elif follow is None:
                follow = self._open(segments, n, detail, detail, entry_log)
            elif n == follow["source"] and detail > follow["last"]:
                if detail != follow["last"] + 1:
                    raise CaseError("%s: output %d skips a frame of input %d" % (self.name, o, n))
                follow["last"] = detail
        if follow is not None and self.streams[follow["source"]].stop is not None:
            self._close_stopped(follow)
        for n, (entry, slot) in self.marks.items():
            if entry.enable and (entry.mask >> o) & 1:
                segments.append({"source": n, "first_low": mark_frame(slot, n),
                                 "first_high": mark_frame(slot, n, high=True, offset=1),
                                 "last": self.streams[n].frames - 1, "end": END_WHOLE, "cut": 0,
                                 "flags": 0, "middle": entry.middle})
        if o in self.stated:
            segments = self.stated[o]
        for segment in segments:
            if not (segment["first_high"] | segment["last"]) & MARK_REFERENCE and segment["first_high"] > segment["last"]:
                raise CaseError("%s: output %d has too few frames of input %d"
                                % (self.name, o, segment["source"]))
        if o in self.segment_flags and segments:
            segments[-1]["flags"] |= self.segment_flags[o]
        following = follow is not None or any(entry.enable and (entry.mask >> o) & 1 for entry, _ in self.marks.values())
        return segments, following

    def _open(self, segments, n, first_low, first_high, entry_log):
        segment = {"source": n, "first_low": first_low, "first_high": first_high, "last": first_low,
                   "end": END_WHOLE, "cut": 0, "flags": 0,
                   "middle": self._entry_for(entry_log, n, first_low).middle}
        segments.append(segment)
        return segment

    def _close_stopped(self, segment):
        stream = self.streams[segment["source"]]
        if stream.stop is None:
            return
        words = stream.stop_index % stream.frame_words
        if words:
            segment["last"] = stream.stop_index // stream.frame_words
            segment["end"] = END_CUT
            segment["cut"] = words

    def _after_release(self, o, events, release, segments, entry_log, holds):
        """Output o is freed: the first frame start after the release wins, and
        one that arrives close to the release may or may not be taken."""
        window = RACE_WINDOW + release["spread"]
        released = holds["releases"].get(id(release), release["time"])
        later_resets = [e[0] for e in events if e[3] == "reset" and e[0] > released]
        candidates = [e for e in events if e[3] == "frame" and e[0] >= released - window
                      and (not later_resets or e[0] < later_resets[0])]
        if not candidates:
            return None
        first = candidates[0]

        # A cell that waited for this release on the same link arrives after it
        if holds["behind"].get((first[2], first[4])) == id(release):
            return self._open(segments, first[2], first[4], first[4], entry_log)
        if self.streams[first[2]].congested:
            raise CaseError("%s: output %d races a release against congested input %d"
                            % (self.name, o, first[2]))
        if first[0] > released + window:
            return self._open(segments, first[2], first[4], first[4], entry_log)
        if len(candidates) < 2 or candidates[1][2] != first[2] or candidates[1][4] != first[4] + 1:
            raise CaseError("%s: output %d could follow more than one source after the release at %d"
                            % (self.name, o, released))
        return self._open(segments, first[2], first[4], first[4] + 1, entry_log)

    # Ingress links held by one input

    def _spans(self, n, entry_log, releases):
        """Spans of frames that input n sends under one enabled entry, each
        from its first frame start to the release or core reset that ends
        it (inf when nothing does, None when a take of unknown time will)."""
        stream = self.streams.get(n)
        if stream is None:
            return []
        spans = []
        for f in range(stream.frames_started()):
            entry = self._entry_for(entry_log, n, f)
            begin = self.frame_start(n, f)
            last = spans[-1] if spans else None
            if (last is not None and last["entry"] == entry and last["last"] == f - 1
                    and not any(last["begin"] < at <= begin for at in self.resets)):
                last["last"] = f
                continue
            if entry.enable:
                spans.append({"input": n, "entry": entry, "first": f, "last": f, "begin": begin,
                              "reliable": f == 0 or not stream.congested})
        for span in spans:
            ends = [r["time"] for r in releases
                    if r["input"] == n and r["old"] == span["entry"] and r["time"] >= span["begin"]]
            ends += [at for at in self.resets if at >= span["begin"]]
            if ends:
                span["end"] = min(ends)
            elif n in self.marks and self.marks[n][0] != span["entry"]:
                span["end"] = None
            else:
                span["end"] = float("inf")
        return spans

    def _link_holds(self, entry_log, releases):
        """Link (n/4, j) carries one input at a time: the first to send a
        cell on it holds it until its release has passed, and the cells of
        another input of the tile that names it wait in its builder. A
        release sent by an input that has sent no cell under that entry,
        while another input holds the link, is dropped there.

        Returns the delayed times of waiting frames and of their releases,
        the dropped releases, the release that each first waiting frame
        follows on its link, the outputs whose segments the case must state
        because the order on a link is not known, and the inputs that wait
        for ever by the end of the case."""
        holds = {"frames": {}, "releases": {}, "dropped": set(), "behind": {}, "stated": set(), "stuck": []}
        by_link = {}
        for n in sorted(self.streams):
            for span in self._spans(n, entry_log, releases):
                by_link.setdefault((n // PORTS_PER_TILE, span["entry"].middle), []).append(span)
        for link, spans in by_link.items():
            spans.sort(key=lambda span: (span["begin"], span["input"]))
            holder = None
            for span in spans:
                if holder is None or (holder["end"] is not None and span["begin"] >= holder["end"]):
                    holder = span
                    continue
                n = span["input"]
                if holder["end"] == float("inf") and span["end"] == float("inf"):
                    holds["stuck"].append("input %d or input %d waits for ever on link %s"
                                          % (holder["input"], n, link))
                if (not holder["reliable"] or not span["reliable"]
                        or span["begin"] - holder["begin"] <= RACE_WINDOW):
                    for other in (holder, span):
                        holds["stated"].update(o for o in range(OUTPUTS) if (other["entry"].mask >> o) & 1)
                    continue
                if not self.streams[n].congested:
                    raise CaseError("%s: input %d waits behind input %d on link %s, so its stream is congested"
                                    % (self.name, n, holder["input"], link))
                if holder["end"] == float("inf"):
                    holds["stuck"].append("input %d waits for ever behind input %d on link %s"
                                          % (n, holder["input"], link))
                    begin = float("inf")
                elif holder["end"] is None:
                    holds["stated"].update(o for o in range(OUTPUTS) if (span["entry"].mask >> o) & 1)
                    begin = float("inf")
                else:
                    begin = holder["end"] + 1
                    ending = [r for r in releases if r["input"] == holder["input"] and r["old"] == holder["entry"]
                              and r["time"] == holder["end"]]
                    if ending:
                        holds["behind"][(n, span["first"])] = id(ending[0])
                for f in range(span["first"], span["last"] + 1):
                    holds["frames"][(n, f)] = max(begin, self.frame_start(n, f))
                for r in releases:
                    if r["input"] == n and r["old"] == span["entry"] and r["time"] >= span["begin"]:
                        holds["releases"][id(r)] = max(begin, r["time"])
                span["begin"] = begin
                if span["end"] is not None:
                    span["end"] = max(span["end"], begin)
                holder = span
        for r in releases:
            old = r["old"]
            if not old.enable:
                continue
            time = holds["releases"].get(id(r), r["time"])
            link = (r["input"] // PORTS_PER_TILE, old.middle)
            own = [span for span in by_link.get(link, []) if span["input"] == r["input"]
                   and span["entry"] == old and span["begin"] <= time]
            held = [span for span in by_link.get(link, []) if span["input"] != r["input"]
                    and span["begin"] <= time and (span["end"] is None or time < span["end"])]
            if held and not own:
                holds["dropped"].add(id(r))
        return holds

    def output_status_value(self, o):
        segments, following = self._deliveries(o)
        if not following:
            return 0
        last = segments[-1]
        return 1 | (last["middle"] << 1) | ((last["source"] // PORTS_PER_TILE) << 4)

    def check_valid_table(self, inputs=None, allowed=()):
        """Raise unless the projected route table shares no link, apart from
        the input pairs listed as deliberate errors."""
        active, _, _, _, _ = self._projected()
        owners = {}
        for n in range(INPUTS) if inputs is None else inputs:
            for link in links_of(n, active[n]):
                if link in owners and (owners[link], n) not in allowed:
                    raise CaseError("%s: inputs %d and %d share %s" % (self.name, owners[link], n, link))
                owners[link] = n

    # Output file

    def render(self):
        words = {0: MAGIC, 1: len(self.commands), 2: self.watchdog, 3: self.flags}
        notes = {0: self.name}
        for n in range(INPUTS):
            base = STREAM_BASE + STREAM_WORDS * n
            stream = self.streams.get(n)
            if stream is None:
                values = [0, 1, 1, 0, 0, 0, NO_STOP, STALL_NONE]
                notes[base] = "input %d: idle" % n
            else:
                values = [stream.frames, stream.lines, stream.words, stream.delay, stream.pattern,
                          stream.blank, NO_STOP if stream.stop is None else stream.stop_index,
                          self.stall_expect.get(n, 0 if stream.congested else STALL_NONE)]
                notes[base] = "input %d: %d frames of %d lines of %d words" % (
                    n, stream.frames, stream.lines, stream.words)
            for i, value in enumerate(values):
                words[base + i] = value
        _, _, entry_log, releases, _ = self._projected()
        holds = self._link_holds(entry_log, releases)
        if holds["stuck"]:
            raise CaseError("%s: %s" % (self.name, "; ".join(holds["stuck"])))
        unknown = sorted(holds["stated"] - set(self.stated))
        if unknown:
            raise CaseError("%s: the order of two inputs on an ingress link leaves outputs %s open; state them"
                            % (self.name, unknown))
        for o in range(OUTPUTS):
            base = OUTPUT_BASE + OUTPUT_WORDS * o
            segments = self.segments(o)
            if len(segments) > MAX_SEGMENTS:
                raise CaseError("%s: output %d has too many segments" % (self.name, o))
            low, high = self.rate_limits.get(o, (0.0, 0.0))
            words[base] = len(segments)
            words[base + 1] = int(round(low * 1000))
            words[base + 2] = int(round(high * 1000))
            words[base + 3] = 0
            for k, segment in enumerate(segments):
                at = base + 4 + SEGMENT_WORDS * k
                values = [segment["source"], segment["first_low"], segment["first_high"], segment["last"],
                          segment["end"], segment["cut"], segment["flags"], segment.get("last_high", 0)]
                for i, value in enumerate(values):
                    words[at + i] = value
            notes[base] = "output %d: %s" % (o, "; ".join(describe(s) for s in segments) or "nothing")
        for k, command in enumerate(self.commands):
            at = COMMAND_BASE + COMMAND_WORDS * k
            for i in range(COMMAND_WORDS):
                words[at + i] = command[i]
            notes[at] = command[4]
        return words, notes

    def write_file(self, path, generator):
        words, notes = self.render()
        lines = ["// Generated by %s from the reference model in model/xbar_model.py; do not edit." % generator,
                 "// %s: %s" % (self.name, self.title)]
        previous = None
        for address in sorted(words):
            if previous is None or address != previous + 1:
                lines.append("@%x" % address)
            line = "%08x" % (words[address] & MASK32)
            if notes.get(address):
                line += " // " + notes[address]
            lines.append(line)
            previous = address
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def describe(segment):
    def frame(value):
        if value & MARK_REFERENCE:
            offset = value & 0xFF
            offset = offset - 256 if offset > 127 else offset
            return "mark %d %s%+d" % ((value >> 24) & 3, "high" if value & (1 << 8) else "low", offset)
        return str(value)
    first = frame(segment["first_low"])
    if segment["first_low"] != segment["first_high"]:
        first += " or " + frame(segment["first_high"])
    last = frame(segment["last"])
    if segment.get("last_high"):
        last += " or " + frame(segment["last_high"])
    text = "input %d from frame %s to %s" % (segment["source"], first, last)
    if segment["end"] == END_CUT:
        text += ", cut after %d words" % segment["cut"]
    if segment["end"] == END_CUT_ANY:
        text += ", cut by reset"
    if segment["flags"] & SEGMENT_HOLD:
        text += ", may drop while held"
    return text
