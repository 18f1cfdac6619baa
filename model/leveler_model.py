import functools
import heapq
import itertools
from dataclasses import dataclass, field

# capture physics, shared with the testbench's board model
CYCLE_PS = 10_000
BEAT_PS = 10_000
PREAMBLE_PS = 20_000
STROBE_TAPS = 76
TAPS = 77

# A strobe-line cell drives only the next cell, so it is faster than a DQ
# cell with its tap-mux load. The slow strobe figures are the fast ones
# scaled by the DQ cells' slow-to-fast ratio.
CELL_DELAY_PS = {
    "fast": {"rise": 154, "fall": 166, "strobe_rise": 126, "strobe_fall": 136},
    "slow": {"rise": 374, "fall": 399, "strobe_rise": 308, "strobe_fall": 328},
}
JITTER_PS = 50
GUARD_PS = 2 * JITTER_PS
SYNC_GUARD_PS = 150
BEAT_EDGES = tuple(beat * BEAT_PS for beat in range(8))

# core pipeline offsets in cycles
TAP_READ_BEFORE = 8
ARM_BEFORE = 4
SYNC_EXTRA = 1
TOGGLE_ARRIVAL = {"fast": 3, "slow": 4}
LEARN_WINDOW = (1, 9)
DECISION_AFTER_TOGGLE = 10
HOLD_SET_DELAY = 2
LAST_BEAT_AFTER_TOGGLE = 11
STATE_READ_AFTER_LAST_BEAT = 1
WRITEBACK_AFTER_LAST_BEAT = 4
WRITEBACK_AFTER_ARRIVAL = LAST_BEAT_AFTER_TOGGLE + WRITEBACK_AFTER_LAST_BEAT
WRITEBACK_BRACKET = 1
TAP_READ_CLEARANCE = 0
SUMMARY_AFTER_LAST_ENTRY = 2
LOG_WRITE_DELAY = 2
RING_APPLY_DELAY = (2, 6)
READY_EDGE = 65
BIST_READY_EDGE = 2
COMMAND_SPACING = 12
QUEUE_DEPTH = 6
MAX_ACCOUNTED_DROPS = 3
MAX_STATES = 512

# log depths: the base's 1,024 entries and the derivative's 2,048
LOG_DEPTH = 1024
LOG_DEPTHS = (1024, 2048)


def log_read_latency(depth):
    return 2 if depth > 1024 else 1


def id_value(depth):
    # the low byte names the configuration: 1 at 1,024 entries, 2 at 2,048
    return 0x4C45_0000 | depth.bit_length() - 10


# March C- makes ten accesses to every word, and the two-cycle log read adds an
# idle cycle after each of the five reads of a log word, so the BIST cannot end
# sooner. With a few cycles between SRAMs it must have ended within a further 4,400.
def bist_min_cycles(depth):
    return 10 * 8 * 64 + (10 + 5 * (log_read_latency(depth) - 1)) * 2 * depth


def bist_cycles(depth):
    return bist_min_cycles(depth) + 4_400


@dataclass(frozen=True)
class Scenario:
    ring_delay: int
    writeback: int
    sync_late: bool


# the write-back is bracketed because its place inside the pipeline is the least certain offset
SCENARIOS = (
    Scenario(RING_APPLY_DELAY[0], WRITEBACK_AFTER_ARRIVAL - WRITEBACK_BRACKET, False),
    Scenario(RING_APPLY_DELAY[1], WRITEBACK_AFTER_ARRIVAL + WRITEBACK_BRACKET, True),
    Scenario(RING_APPLY_DELAY[0], WRITEBACK_AFTER_ARRIVAL + WRITEBACK_BRACKET, True),
    Scenario(RING_APPLY_DELAY[1], WRITEBACK_AFTER_ARRIVAL - WRITEBACK_BRACKET, False),
)

# registers
ADDR_ID = 0x0000
ADDR_CTRL = 0x0001
ADDR_TIMING = 0x0002
ADDR_TRACK = 0x0003
ADDR_ARRIVAL = 0x0004
ADDR_LAST_ARRIVAL = 0x0005
ADDR_SEED = 0x0008
ADDR_STATUS = 0x0010
ADDR_LOG_COUNT = 0x0011
ADDR_LOG_DROPPED = 0x0012
ADDR_TAG_LOW = 0x0013
ADDR_TAG_HIGH = 0x0014
ADDR_CMD_DROPPED = 0x0015
ADDR_BIST_RESULT = 0x0016
ADDR_LOG = 0x1000
ADDR_STATE = 0x4000

STATUS_READY = 1 << 0
STATUS_BIST_DONE = 1 << 1
STATUS_BIST_FAIL = 1 << 2
STATUS_LOG_FULL = 1 << 3
ALERT_DROP = 1 << 8
ALERT_SWEEP = 1 << 9
ALERT_TRACK_END = 1 << 10
ALERT_OVERFLOW = 1 << 11
STATUS_ALERT = 1 << 20
STICKY_MASK = 0xFFF00

KIND_NORMAL = 1
KIND_SHORT = 2
KIND_SPURIOUS = 3
KIND_EARLY_PULSE = 4

# the low pulse of an early-pulse strobe, before the preamble's falling edge
EARLY_PULSE_START_PS = 4_000
EARLY_PULSE_END_PS = 2_800

RESET_CORE = 1
RESET_RING = 2

MASK48 = (1 << 48) - 1
MASK32 = 0xFFFF_FFFF


def state_address(group, lane, pos):
    return ADDR_STATE + 512 * group + 64 * lane + pos


def signed8(value):
    return value - 256 if value & 0x80 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def strobe_delay_ps(corner):
    # inverted at the midpoint, so every edge sees half rising and half falling cells
    delay = CELL_DELAY_PS[corner]
    return STROBE_TAPS // 2 * (delay["strobe_rise"] + delay["strobe_fall"])


def prbs_bits(state, steps):
    bits = 0
    for step in range(steps):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFF_FFFF
        bits |= bit << step
    return bits, state


def sync_arrival(time_ps, late):
    """Cycle in which a strobe-domain event is seen in clk, and whether it is close to an edge."""
    edge = time_ps // CYCLE_PS + 1
    phase = time_ps % CYCLE_PS
    near = phase < SYNC_GUARD_PS or phase > CYCLE_PS - SYNC_GUARD_PS
    if near and late and phase > CYCLE_PS - SYNC_GUARD_PS:
        edge += 1
    if near and not late and phase < SYNC_GUARD_PS:
        edge -= 1
    return edge + SYNC_EXTRA, near


def capture(corner, beat0_ps, skew_ps, lane_bits, tap, edges=None):
    """Possible values of the eight samples of one lane at one tap.

    beat0_ps is the pad time at which the strobe edge of beat 0 occurs, and
    edges gives each sample's strobe edge after it, one beat apart unless a
    capture is shifted. The DQ line is driven low outside the eight beats.
    """
    return capture_relative(corner, skew_ps, tuple(lane_bits), tap, edges or BEAT_EDGES)


@functools.lru_cache(maxsize=None)
def capture_relative(corner, skew_ps, lane_bits, tap, edges):
    beat0_ps = 0
    delay = CELL_DELAY_PS[corner]
    strobe = strobe_delay_ps(corner)
    values = [0] + list(lane_bits) + [0]
    samples = []
    for beat in range(8):
        when = beat0_ps + edges[beat] + strobe
        seen = {values[0]}
        for boundary in range(9):
            before = values[boundary]
            after = values[boundary + 1]
            if before == after:
                continue
            step = delay["rise"] if after else delay["fall"]
            arrival = beat0_ps + boundary * BEAT_PS + skew_ps + tap * step
            if arrival < when - GUARD_PS:
                seen = {after}
            elif arrival <= when + GUARD_PS:
                seen = {before, after}
        samples.append(frozenset(seen))
    return samples


@dataclass
class Drive:
    kind: int = KIND_NORMAL
    offset_ps: int = 0
    drift_ps: int = 0
    errors: int = 0


@dataclass
class Frame:
    cycle: int
    write: bool
    address: int
    data: int = 0


@dataclass
class Stimulus:
    corner: str
    commands: list
    drives: dict
    skew: list
    frames: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    bist_mode: bool = False
    end_cycle: int = 0
    ring_period: int = 100
    entry_words: int = 0xF
    log_depth: int = LOG_DEPTH


@dataclass
class Entry:
    tag: int
    value: int
    care: int
    optional: bool


@dataclass
class LaneResult:
    centers: list
    beat_fail: list
    early: tuple
    late: tuple


class Burst:
    def __init__(self, ident, command, group, pos, tpre, offset):
        self.ident = ident
        self.command = command
        self.group = group
        self.pos = pos
        self.tpre = tpre
        self.tap_offset = offset
        self.armed = None
        self.window = None
        self.toggle = None
        self.entries = []
        self.decided = None
        self.framed = False
        self.no_strobe = False
        self.framing = False
        self.summary = None
        self.writeback = None
        self.state_read = None
        self.lanes = {}
        self.tap_read = None
        self.opening = None
        self.edges = []
        self.counted = []
        self.superseded = False


class Command:
    def __init__(self, index, tag, pos, cycle, drops):
        self.index = index
        self.tag = tag
        self.pos = pos
        self.cycle = cycle
        self.drops = drops
        self.tpre = {}
        self.bursts = {}
        self.log_cycle = None


class GroupPath:
    def __init__(self):
        self.hold = True
        self.hold_set = -1
        self.release = None
        self.release_cycle = None
        self.gate_open = False
        self.count = 0
        self.owner = None
        self.bursts = []
        self.events = []
        self.last_edge = None
        self.changes = []
        self.arrivals = []


class ScenarioRun:
    def __init__(self, stimulus, scenario):
        self.stim = stimulus
        self.scenario = scenario
        self.corner = stimulus.corner
        self.log_depth = stimulus.log_depth
        self.strobe_ps = strobe_delay_ps(stimulus.corner)
        self.ambiguities = []
        self.schedule = []
        self.sequence = itertools.count()
        self.answers = [None] * len(stimulus.frames)
        self.releases = [[] for _ in range(4)]
        self.expected_data = {}
        self.tpre = {}
        self.discarded = {}
        self.dropped_updates = 0
        self.held_writes = set()
        self.log_writes = []
        self.now = 0
        self.log_sram = {}
        self.log_unknown_from = None
        self.power_on()

    # reset state
    def power_on(self):
        self.in_reset = False
        self.release_edge = 0
        self.log_sram = {}
        self.log_unknown_from = None
        self.core_reset()

    def core_reset(self):
        self.ctrl = 0x30
        self.rl = 12
        self.adj = [0, 0, 0, 0]
        self.hold_release = 0
        self.tap_offset = 4
        self.vote_threshold = 16
        self.min_window = 8
        self.arrival = [0, 0, 0, 0]
        self.last_arrival = [0, 0, 0, 0]
        self.seed = [1, 1, 1, 1]
        self.seed_pending = [False] * 4
        self.prbs = [1, 1, 1, 1]
        self.sticky = 0
        self.sticky_possible = 0
        self.log_count = (0, 0)
        self.log_live = []
        self.log_dropped = 0
        self.tags = 0
        self.cmd_dropped = 0
        self.drops_since_accept = 0
        self.last_accept = None
        self.last_log_write = -1
        self.commands = {}
        self.accepted = []
        self.groups = [GroupPath() for _ in range(4)]
        self.states = {}
        self.epoch = getattr(self, "epoch", 0) + 1

    def lane_states(self, group, lane, pos):
        key = (group, lane, pos)
        if key not in self.states:
            self.states[key] = {(0, 0, 0, ())}
        return self.states[key]

    def flag(self, message):
        if message not in self.ambiguities:
            self.ambiguities.append(message)

    def at(self, cycle, priority, action, *args, stimulus=False):
        epoch = None if stimulus else self.epoch
        heapq.heappush(self.schedule, (cycle, priority, next(self.sequence), epoch, action, args))

    # main loop
    def run(self):
        stim = self.stim
        for index, (cycle, pos) in enumerate(stim.commands):
            self.at(cycle, 7, self.command, index, pos, stimulus=True)
        for index, frame in enumerate(stim.frames):
            self.at(frame.cycle + self.scenario.ring_delay, 6, self.ring_apply, index, stimulus=True)
        for cycle, length, which in stim.resets:
            self.at(cycle + 1, 0, self.reset_assert, which, stimulus=True)
            self.at(cycle + length, 0, self.reset_release, which, stimulus=True)

        while self.schedule:
            cycle = self.schedule[0][0]
            strobe_next = self.next_strobe_time()
            if strobe_next is not None and strobe_next < cycle * CYCLE_PS:
                self.strobe_event()
                continue
            if cycle > stim.end_cycle:
                break
            _, _, _, epoch, action, args = heapq.heappop(self.schedule)
            self.now = cycle
            if epoch is None or epoch == self.epoch:
                action(cycle, *args)
            self.check_changes(cycle)
        while True:
            strobe_next = self.next_strobe_time()
            if strobe_next is None or strobe_next >= (stim.end_cycle + 1) * CYCLE_PS:
                break
            self.strobe_event()
        return self

    # strobe domain
    def next_strobe_time(self):
        times = [path.events[0][0] for path in self.groups if path.events]
        return min(times) if times else None

    def strobe_event(self):
        group = min((g for g in range(4) if self.groups[g].events), key=lambda g: self.groups[g].events[0][0])
        path = self.groups[group]
        time_ps, _, burst, label, rise_ps = heapq.heappop(path.events)
        path.last_edge = time_ps
        if path.hold:
            return
        if not path.gate_open:
            if self.waiting(group):
                path.gate_open = True
                path.count = 0
                path.owner = (burst, label)
                arrival, near = sync_arrival(time_ps, self.scenario.sync_late)
                if near:
                    self.flag(f"group {group} gate opening at {time_ps} ps lies close to a clk edge")
                self.at(arrival, 1, self.toggle_arrives, group, (burst, label))
            return
        path.count += 1
        arrival, near = sync_arrival(time_ps, self.scenario.sync_late)
        if near:
            self.flag(f"group {group} FIFO write at {time_ps} ps lies close to a clk edge")
        self.at(arrival, 2, self.entry_arrives, group, (path.owner, burst, label, rise_ps, time_ps))
        if path.count == 4:
            path.gate_open = False
            path.count = 0

    def check_changes(self, cycle):
        for group, path in enumerate(self.groups):
            if not path.changes:
                continue
            edge = cycle * CYCLE_PS
            near = path.last_edge is not None and edge - path.last_edge < SYNC_GUARD_PS
            if path.events and path.events[0][0] - edge < SYNC_GUARD_PS:
                near = True
            if path.changes == ["arm"] * len(path.changes) and path.gate_open:
                near = False
            if near:
                self.flag(f"group {group} strobe edge meets a change of {path.changes[0]} at cycle {cycle}")
            path.changes = []

    def add_drive(self, command, group, tpre, drive):
        path = self.groups[group]
        preamble = tpre * CYCLE_PS + drive.offset_ps + self.strobe_ps

        # each falling edge with the rising edge before it, the preamble's being the last release of the strobe
        releases = [end for end in self.releases[group] if end <= preamble]
        last_release = max(releases) - preamble if releases else None
        falls = [(0, "preamble", last_release), (30_000, "edge", 20_000),
                 (50_000, "edge", 40_000), (70_000, "edge", 60_000)]
        if drive.kind == KIND_EARLY_PULSE:
            falls[0] = (0, "preamble", -EARLY_PULSE_END_PS)
            falls.append((-EARLY_PULSE_START_PS, "pulse", last_release))
        if drive.kind != KIND_SHORT:
            falls.append((90_000, "edge", 80_000))
        if drive.kind == KIND_SPURIOUS:
            falls[2] = (50_000, "edge", 46_000)
            falls.append((44_000, "spurious", 40_000))
        self.releases[group].append(preamble + (90_000 if drive.kind == KIND_SHORT else 110_000))
        for offset, label, rise in falls:
            rise_ps = None if rise is None else preamble + rise
            heapq.heappush(path.events, (preamble + offset, next(self.sequence), command, label, rise_ps))

    # resets
    def reset_assert(self, cycle, which):
        if which & RESET_CORE:
            events = [path.events for path in self.groups]
            self.in_reset = True
            self.core_reset()
            for path, pending in zip(self.groups, events):
                path.events = pending

    def reset_release(self, cycle, which):
        if which & RESET_CORE:
            self.in_reset = False
            self.release_edge = cycle

    def ready_edge(self):
        return self.release_edge + (BIST_READY_EDGE if self.stim.bist_mode else READY_EDGE)

    def ring_ready(self, cycle):
        return not self.in_reset and cycle >= self.ready_edge()

    def ready(self, cycle):
        return not self.in_reset and not self.stim.bist_mode and cycle > self.ready_edge()

    # commands
    def command(self, cycle, index, pos):
        if not self.ready(cycle):
            for group in range(4):
                if (index, group) in self.stim.drives:
                    self.flag(f"command {index} is ignored but has a burst")
            return
        if self.last_accept is not None and cycle - self.last_accept < COMMAND_SPACING:
            self.drop(cycle, index)
            return
        low, high = self.in_flight(cycle)
        if low >= QUEUE_DEPTH:
            self.drop(cycle, index)
            return
        if high >= QUEUE_DEPTH:
            self.flag(f"command {index} at cycle {cycle} may find {QUEUE_DEPTH} bursts in flight")

        tag = self.tags
        self.tags += 1
        self.last_accept = cycle
        record = Command(index, tag, pos, cycle, self.drops_since_accept)
        self.drops_since_accept = 0
        self.commands[tag] = record
        self.accepted.append(record)
        enables = self.ctrl & 0xF
        for group in range(4):
            if self.seed_pending[group]:
                self.prbs[group] = self.seed[group]
                self.seed_pending[group] = False
            data, self.prbs[group] = prbs_bits(self.prbs[group], 64)
            self.expected_data[(index, group)] = data
            tpre = cycle + self.rl + self.adj[group]
            record.tpre[group] = tpre
            drive = self.stim.drives.get((index, group))
            if drive is not None:
                self.tpre[(index, group)] = tpre
                self.add_drive(tag, group, tpre, drive)
            if not enables >> group & 1:
                continue
            burst = Burst((tag, group), tag, group, pos, tpre, self.tap_offset)
            record.bursts[group] = burst
            self.groups[group].bursts.append(burst)
            self.at(tpre - TAP_READ_BEFORE, 8, self.tap_read, burst)
            self.at(tpre - ARM_BEFORE, 9, self.arm, burst)
        if not record.bursts:
            del self.commands[tag]

    def drop(self, cycle, index):
        self.cmd_dropped = min(self.cmd_dropped + 1, 0xFFFF)
        self.set_sticky(ALERT_DROP, True)
        self.drops_since_accept += 1
        if self.drops_since_accept > MAX_ACCOUNTED_DROPS:
            self.flag(f"more than {MAX_ACCOUNTED_DROPS} dropped commands in a row at cycle {cycle}")
        for group in range(4):
            if not self.seed_pending[group]:
                _, self.prbs[group] = prbs_bits(self.prbs[group], 64)
            if (index, group) in self.stim.drives:
                self.flag(f"command {index} is dropped but has a burst")

    def in_flight(self, cycle):
        """Counts of commands surely and possibly still in the sequencer's queue."""
        low = high = 0
        for record in self.accepted[-2 * QUEUE_DEPTH:]:
            bursts = record.bursts.values()
            if not bursts:
                continue
            if any(b.decided is None for b in bursts):
                low += 1
                high += 1
                continue
            leave = max([b.writeback or b.decided for b in bursts] + [record.log_cycle or 0])
            if leave >= cycle:
                high += 1
        return low, high

    def seed_write(self, cycle, group, seed):
        self.seed[group] = seed
        self.apply_seed(group, seed, self.seed_target(cycle, group))

    def seed_target(self, cycle, group):
        """The accepted command whose burst starts from a seed written in cycle, or None for the next command."""
        target = None
        for record in self.accepted:
            burst = record.bursts.get(group)
            if burst is not None and cycle < record.tpre[group]:
                target = record
                break
            checked = burst.decided if burst is not None else record.tpre[group] + LEARN_WINDOW[1]
            if checked is None or cycle <= checked:
                self.flag(f"seed write of group {group} at cycle {cycle} meets the first beat of command {record.index}")
        return target

    def apply_seed(self, group, seed, target):
        if target is None:
            self.seed_pending[group] = True
            return

        # the seed reaches back to a command already accepted, so the bursts from it on are recomputed
        state = seed
        for record in self.accepted[self.accepted.index(target):]:
            if record is not target:
                _, state = prbs_bits(state, 64 * record.drops)
            self.expected_data[(record.index, group)], state = prbs_bits(state, 64)
        _, self.prbs[group] = prbs_bits(state, 64 * self.drops_since_accept)
        self.seed_pending[group] = False

    # sequencer
    def tap_read(self, cycle, burst):
        burst.tap_read = cycle
        offset = self.tap_offset
        burst.tap_offset = offset
        for lane in range(8):
            states = self.lane_states(burst.group, lane, burst.pos)
            self.states[(burst.group, lane, burst.pos)] = {
                (tap, lock, fld, pend + ((burst.ident, min(tap, TAPS - 1)),))
                for tap, lock, fld, pend in states
            }

    def arm(self, cycle, burst):
        path = self.groups[burst.group]
        burst.armed = cycle
        if path.hold and path.hold_set == cycle:
            self.flag(f"group {burst.group} armed at cycle {cycle} in the cycle that hold is set")
        if path.hold and path.hold_set < cycle and path.release is None:
            path.release = burst
            path.release_cycle = burst.tpre + self.hold_release
            self.at(path.release_cycle, 5, self.release_hold, burst)
        low, high = LEARN_WINDOW
        a = self.arrival[burst.group]
        if a:
            low, high = a - 1, a + 1
        burst.window = (burst.tpre + low, burst.tpre + high)
        self.at(burst.window[1], 3, self.window_end, burst)
        path.changes.append("arm")

    def waiting(self, group):
        return [b for b in self.groups[group].bursts if b.armed is not None and b.toggle is None and b.decided is None]

    def release_hold(self, cycle, burst):
        path = self.groups[burst.group]
        if path.release is burst:
            path.hold = False
            path.release = None
            path.changes.append("hold")

    def set_hold(self, cycle, group, keep=False):
        path = self.groups[group]

        # an error on a held group keeps its scheduled release, otherwise back-to-back traffic never recovers
        if keep and path.hold:
            return
        path.hold = True
        path.hold_set = cycle
        path.release = None
        path.gate_open = False
        path.count = 0
        path.changes.append("hold")

    def decided_hold(self, cycle, group):
        path = self.groups[group]
        if path.release is not None and cycle - HOLD_SET_DELAY < path.release_cycle <= cycle:
            self.flag(f"group {group} hold release at cycle {path.release_cycle} meets a decision")
        self.at(cycle, 4, self.set_hold, group, True)

    def toggle_arrives(self, cycle, group, source):
        path = self.groups[group]
        for burst in path.bursts:
            if burst.toggle is not None and burst.decided is None:
                burst.superseded = True
                self.decide(cycle, burst)
        waiting = self.waiting(group)
        if not waiting:
            return
        if len(waiting) > 1:
            self.flag(f"group {group} toggle at cycle {cycle} while two bursts are armed")
        burst = waiting[0]
        burst.toggle = cycle
        burst.opening = source
        self.last_arrival[group] = (cycle - burst.tpre) & 0xF
        path.changes.append("arm")
        if cycle < burst.window[0]:
            self.decide(cycle, burst)
            return
        self.at(cycle + DECISION_AFTER_TOGGLE, 3, self.decide, burst)

    def entry_arrives(self, cycle, group, source):
        path = self.groups[group]
        if any(b.decided == cycle and len(b.entries) == 4 and b.entries[3] == cycle for b in path.bursts):
            self.flag(f"group {group} fifth entry at cycle {cycle} arrives with the fourth")
        path.arrivals.append((cycle, source))
        for burst in path.bursts:
            if burst.toggle is not None and burst.decided is None and burst.toggle < cycle <= burst.toggle + DECISION_AFTER_TOGGLE:
                burst.entries.append(cycle)
                burst.counted.append(source)
                if len(burst.entries) == 4:
                    self.decide(cycle, burst)
                return

    def window_end(self, cycle, burst):
        if burst.toggle is None and burst.decided is None:
            self.decide(cycle, burst)
            self.groups[burst.group].changes.append("arm")

    def decide(self, cycle, burst):
        if burst.decided is not None:
            return
        burst.decided = cycle
        group = burst.group
        path = self.groups[group]
        if burst.toggle is None:
            burst.no_strobe = True
        else:
            entries = burst.entries
            burst.framed = burst.toggle >= burst.window[0] and len(entries) == 4 and entries[3] - burst.toggle >= 8
            burst.framing = not burst.framed
        if burst.framed:
            if self.arrival[group] == 0:
                self.arrival[group] = burst.toggle - burst.tpre
            self.evaluate(burst)
            burst.summary = max(cycle, burst.entries[3] + SUMMARY_AFTER_LAST_ENTRY)
            burst.writeback = burst.toggle + self.scenario.writeback
            last_beat = burst.writeback - WRITEBACK_AFTER_LAST_BEAT
            burst.state_read = last_beat + STATE_READ_AFTER_LAST_BEAT
            self.at(burst.writeback, 10, self.update, burst)
        else:
            burst.summary = cycle
            if burst.no_strobe:
                self.set_sticky(1 << (12 + group), True)
            else:
                self.set_sticky(1 << (16 + group), True)
            self.forget_capture(burst)
            self.decided_hold(cycle + HOLD_SET_DELAY, group)
        pending = [b for b in path.bursts if b.decided is None]
        if not pending and burst.framed:
            self.decided_hold(cycle + HOLD_SET_DELAY, group)
        path.bursts = [b for b in path.bursts if b.decided is None or b is burst and burst.framed]
        command = self.commands.get(burst.command)
        if command and all(b.decided is not None for b in command.bursts.values()):
            ready = max(b.summary for b in command.bursts.values()) + LOG_WRITE_DELAY
            ready = max(ready, self.last_log_write + 1)
            self.last_log_write = ready
            command.log_cycle = ready
            self.at(ready, 11, self.log_write, command)

    def capture_edges(self, burst, beat0):
        """Strobe edges of the eight samples, after beat 0's edge: each entry's rising edge, then its falling edge."""
        edges = []
        for _, _, _, rise, fall in burst.counted:
            if rise is None:
                self.flag(f"tag {burst.command} group {burst.group} captures a rising edge before the first burst")
                rise = fall - BEAT_PS
            edges += [rise - self.strobe_ps - beat0, fall - self.strobe_ps - beat0]
        return tuple(edges)

    def check_isolation(self, burst, edges, beat0):
        # a shifted capture reaches outside its own beats, where another burst's data must not be on the lines
        delay = CELL_DELAY_PS[self.corner]
        reach = (TAPS - 1) * max(delay["rise"], delay["fall"]) + GUARD_PS
        first = beat0 + min(edges) + self.strobe_ps - reach
        last = beat0 + max(edges) + self.strobe_ps + GUARD_PS
        for (index, group), tpre in self.tpre.items():
            drive = self.stim.drives[(index, group)]
            if group != burst.group or self.commands[burst.command].index == index:
                continue
            start = tpre * CYCLE_PS + drive.offset_ps + PREAMBLE_PS
            spread = 1500 + abs(drive.drift_ps)
            if start - spread < last and first < start + 8 * BEAT_PS + spread:
                self.flag(f"tag {burst.command} group {burst.group} captures data of command {index}")

    def forget_capture(self, burst):
        for lane in range(8):
            key = (burst.group, lane, burst.pos)
            self.states[key] = {
                (tap, lock, fld, tuple(p for p in pend if p[0] != burst.ident))
                for tap, lock, fld, pend in self.lane_states(*key)
            }

    # checker and lanes
    def evaluate(self, burst):
        command = burst.command
        index = self.commands[command].index
        drive = self.stim.drives.get((index, burst.group))
        if drive is None:
            self.flag(f"tag {command} group {burst.group} frames on another command's strobe")
            drive = Drive()
        expected = self.expected_data[(index, burst.group)]
        data = expected ^ drive.errors
        beat0 = burst.tpre * CYCLE_PS + drive.offset_ps + PREAMBLE_PS
        edges = self.capture_edges(burst, beat0)
        if edges != BEAT_EDGES:
            self.check_isolation(burst, edges, beat0)
        for lane in range(8):
            key = (burst.group, lane, burst.pos)
            taps = {dict(pend)[burst.ident] for _, _, _, pend in self.lane_states(*key)}
            skew = self.stim.skew[burst.group][lane][burst.pos] + drive.drift_ps
            bits = [data >> (8 * beat + lane) & 1 for beat in range(8)]
            wanted = [expected >> (8 * beat + lane) & 1 for beat in range(8)]
            for tap in taps:
                center = capture(self.corner, beat0, skew, bits, tap, edges)
                early = capture(self.corner, beat0, skew, bits, clamp(tap - burst.tap_offset, 0, TAPS - 1), edges)
                late = capture(self.corner, beat0, skew, bits, clamp(tap + burst.tap_offset, 0, TAPS - 1), edges)
                beat_fail = [frozenset(value != wanted[beat] for value in center[beat]) for beat in range(8)]
                burst.lanes[(lane, tap)] = LaneResult(center, beat_fail, disagreements(early, center), disagreements(late, center))

    def update(self, cycle, burst):
        tracking = self.ctrl >> 5 & 1
        training = self.ctrl >> 4 & 1
        alerts_certain = set()
        alerts_possible = set()
        changed = False
        for lane in range(8):
            key = (burst.group, lane, burst.pos)
            result = set()
            lane_alerts = []
            for tap, lock, fld, pend in self.lane_states(*key):
                captured = dict(pend)[burst.ident]
                rest = tuple(p for p in pend if p[0] != burst.ident)
                if min(tap, TAPS - 1) != captured:
                    self.dropped_updates += 1
                    result.add((tap, lock, fld, rest))
                    lane_alerts.append({None})
                    continue
                lane_result = burst.lanes[(lane, captured)]
                if lock and tracking:
                    outcomes = self.track(captured, fld, lane_result)
                elif not lock and training:
                    outcomes = self.train(key, captured, fld, lane_result)
                else:
                    outcomes = {((tap, lock, fld), None)}
                alerts = set()
                for (new_tap, new_lock, new_field), alert in outcomes:
                    alerts.add(alert)
                    result.add((new_tap, new_lock, new_field, rest))
                    if new_tap != tap:
                        changed = True
                lane_alerts.append(alerts)
            for alert in ("sweep", "track_end"):
                if lane_alerts and all(alerts == {alert} for alerts in lane_alerts):
                    alerts_certain.add(alert)
                if any(alert in alerts for alerts in lane_alerts):
                    alerts_possible.add(alert)
            if len(result) > MAX_STATES:
                self.flag(f"lane {key} has more than {MAX_STATES} possible states")
            self.states[key] = result
        for alert, bit in (("sweep", ALERT_SWEEP), ("track_end", ALERT_TRACK_END)):
            if alert in alerts_possible:
                self.set_sticky(bit, alert in alerts_certain)
        if changed:
            for other in self.groups[burst.group].bursts:
                read = other.tap_read
                if other is not burst and other.pos == burst.pos and read is not None:
                    if abs(read - cycle) <= TAP_READ_CLEARANCE:
                        self.flag(f"tap read of tag {other.command} group {burst.group} meets the write-back of tag {burst.command}")
        self.groups[burst.group].bursts = [b for b in self.groups[burst.group].bursts if b is not burst]

    def track(self, tap, fld, lane_result):
        outcomes = set()
        early_low, early_high = lane_result.early
        late_low, late_high = lane_result.late
        for delta in range(early_low - late_high, early_high - late_low + 1):
            votes = clamp(signed8(fld) + delta, -128, 127)
            new_tap = tap
            if votes >= self.vote_threshold:
                new_tap, votes = tap + 1, 0
            elif votes <= -self.vote_threshold:
                new_tap, votes = tap - 1, 0
            if new_tap < 0 or new_tap > TAPS - 1:
                outcomes.add(((0, 0, 0), "track_end"))
            else:
                outcomes.add(((new_tap, 1, votes & 0xFF), None))
        return outcomes

    def train(self, key, tap, fld, lane_result):
        outcomes = set()
        passes = set()
        if all(False in beat for beat in lane_result.beat_fail):
            passes.add(True)
        if any(True in beat for beat in lane_result.beat_fail):
            passes.add(False)
        for passed in passes:
            is_open = fld >> 7 & 1
            first = fld & 0x7F
            last = None
            if passed:
                if not is_open:
                    is_open, first = 1, tap
                if tap == TAPS - 1:
                    last = tap
            elif is_open:
                last = tap - 1
            if last is not None:
                if last - first + 1 >= self.min_window:
                    outcomes.add(((first + (last - first) // 2, 1, 0), None))
                    continue
                self.discarded[key] = self.discarded.get(key, 0) + 1
                is_open, first = 0, 0
            new_field = is_open << 7 | first if is_open else 0
            if tap + 1 > TAPS - 1:
                outcomes.add(((0, 0, 0), "sweep"))
            else:
                outcomes.add(((tap + 1, 0, new_field), None))
        return outcomes

    # log
    def log_write(self, cycle, command):
        value = command.tag | command.pos << 44
        care = (1 << 128) - 1
        certain = False
        possible = False
        beat_certain = [False] * 8
        beat_possible = [False] * 8
        framed = []
        for group, burst in command.bursts.items():
            if burst.no_strobe:
                value |= 1 << (53 + group)
                certain = True
                continue
            if burst.framing:
                value |= 1 << (57 + group)
                certain = True
                continue
            framed.append(burst)
            for lane in range(8):
                fails = self.lane_outcomes(burst, lane)
                bit = 64 + 8 * group + lane
                if fails == {True}:
                    value |= 1 << bit
                    certain = True
                elif True in fails:
                    care &= ~(1 << bit)
                    possible = True
                for beat in range(8):
                    beat_fail = set()
                    for tap in self.captured_taps(burst, lane):
                        beat_fail |= burst.lanes[(lane, tap)].beat_fail[beat]
                    if beat_fail == {True}:
                        beat_certain[beat] = True
                    if True in beat_fail:
                        beat_possible[beat] = True
        if not certain and not possible:
            return
        first_possible = beat_possible.index(True) if True in beat_possible else None
        first_certain = beat_certain.index(True) if True in beat_certain else None
        first = first_possible if first_possible is not None else 0
        if first_possible != first_certain:
            care &= ~(0x7 << 50)
            for burst in framed:
                care &= ~(0xFF << (96 + 8 * burst.group))
        else:
            value |= first << 50
            for burst in framed:
                for lane in range(8):
                    seen = set()
                    for tap in self.captured_taps(burst, lane):
                        seen |= burst.lanes[(lane, tap)].centers[first]
                    bit = 96 + 8 * burst.group + lane
                    if seen == {1}:
                        value |= 1 << bit
                    elif seen != {0}:
                        care &= ~(1 << bit)
        entry = Entry(command.tag, value, care, not certain)
        self.store_entry(entry)

    def lane_outcomes(self, burst, lane):
        fails = set()
        for tap in self.captured_taps(burst, lane):
            for beat in burst.lanes[(lane, tap)].beat_fail:
                if True in beat:
                    fails.add(True)
            if all(False in beat for beat in burst.lanes[(lane, tap)].beat_fail):
                fails.add(False)
        return fails

    def captured_taps(self, burst, lane):
        return sorted(tap for (number, tap) in burst.lanes if number == lane)

    def store_entry(self, entry):
        low, high = self.log_count
        if high >= self.log_depth:
            if low < self.log_depth:
                self.flag("log fills while its count is uncertain")
            if not entry.optional:
                self.log_dropped = min(self.log_dropped + 1, 0xFFFF)
                self.set_sticky(ALERT_OVERFLOW, True)
            else:
                self.flag("a burst that may fail meets a full log")
            return
        self.log_live.append(entry)
        self.log_writes.append((entry.tag, self.now))
        if low == high and self.log_unknown_from is None:
            self.log_sram[low] = (entry.value, entry.care)
        elif self.log_unknown_from is None:
            self.log_unknown_from = low
        if entry.optional:
            self.log_count = (low, high + 1)
        else:
            self.log_count = (low + 1, high + 1)

    def set_sticky(self, bit, certain):
        if certain:
            self.sticky |= bit
        self.sticky_possible |= bit

    # ring
    def ring_apply(self, cycle, index):
        frame = self.stim.frames[index]
        address = frame.address & 0x7FFF
        header = address << 32
        sram_window = self.log_window(address) or ADDR_STATE <= address < ADDR_STATE + 2048
        if not self.ring_ready(cycle) or self.stim.bist_mode and sram_window:
            self.answers[index] = (header, MASK48)
            return
        if frame.write:
            if 0x4000 <= address < 0x4800:
                if self.state_write(cycle, index, address, frame.data):
                    return
                value, care = frame.data & 0xFFFF, MASK32
            else:
                value, care = self.register_write(cycle, address, frame.data)
        else:
            value, care = self.register_read(cycle, address)
        self.answers[index] = ((1 << 47) | header | value, (MASK48 & ~MASK32) | care)

    def state_write(self, cycle, index, address, data):
        offset = address - ADDR_STATE
        group, lane, pos = offset // 512, offset // 64 % 8, offset % 64
        for burst in self.groups[group].bursts:
            if burst.framed and burst.state_read is not None and burst.state_read <= cycle <= burst.writeback:
                self.held_writes.add(index)
                self.at(burst.writeback + 1, 6, self.ring_apply, index)
                return True
        data &= 0xFFFF
        key = (group, lane, pos)
        self.states[key] = {(data & 0x7F, data >> 7 & 1, data >> 8, pend) for _, _, _, pend in self.lane_states(*key)}
        return False

    def register_write(self, cycle, address, data):
        if address == ADDR_CTRL:
            self.ctrl = data & 0x3F
            for group in range(4):
                if data >> (12 + group) & 1:
                    self.set_hold(cycle, group)
            if data >> 8 & 1:
                self.log_count = (0, 0)
                self.log_live = []
                self.log_unknown_from = None
                self.log_dropped = 0
            if data >> 9 & 1:
                self.sticky &= ~STICKY_MASK
                self.sticky_possible &= ~STICKY_MASK
            return self.ctrl, MASK32
        if address == ADDR_TIMING:
            self.rl = clamp(data & 0x3F, 12, 47)
            self.adj = [data >> (8 + 2 * g) & 3 for g in range(4)]
            self.hold_release = data >> 16 & 3
        elif address == ADDR_TRACK:
            self.tap_offset = data & 0xF
            self.vote_threshold = clamp(data >> 8 & 0x7F, 1, 120)
            self.min_window = clamp(data >> 16 & 0x7F, 1, 127)
        elif address == ADDR_ARRIVAL:
            self.arrival = [data >> (4 * g) & 0xF for g in range(4)]
        elif ADDR_SEED <= address < ADDR_SEED + 4:
            self.seed_write(cycle, address - ADDR_SEED, data & 0x7FFF_FFFF)
        return self.register_read(cycle, address)

    def status(self, cycle):
        value = self.sticky
        care = MASK32 & ~(self.sticky_possible & ~self.sticky)
        if self.ring_ready(cycle):
            value |= STATUS_READY
        if self.stim.bist_mode:
            done, known = self.bist_done(cycle)
            value |= STATUS_BIST_DONE if done else 0
            care &= ~(0 if known else STATUS_BIST_DONE)
        low, high = self.log_count
        if low == high == self.log_depth:
            value |= STATUS_LOG_FULL
        elif high == self.log_depth:
            care &= ~STATUS_LOG_FULL
        if self.sticky & 0xF00:
            value |= STATUS_ALERT
        elif self.sticky_possible & 0xF00:
            care &= ~STATUS_ALERT
        return value, care

    def bist_done(self, cycle):
        if not self.stim.bist_mode:
            return False, True
        elapsed = cycle - self.release_edge
        if elapsed >= bist_cycles(self.log_depth):
            return True, True
        return False, elapsed < bist_min_cycles(self.log_depth)

    def log_window(self, address):
        return ADDR_LOG <= address < ADDR_LOG + 4 * self.log_depth

    def register_read(self, cycle, address):
        if address == ADDR_ID:
            return id_value(self.log_depth), MASK32
        if address == ADDR_CTRL:
            return self.ctrl, MASK32
        if address == ADDR_TIMING:
            adj = sum(a << (8 + 2 * g) for g, a in enumerate(self.adj))
            return self.rl | adj | self.hold_release << 16, MASK32
        if address == ADDR_TRACK:
            return self.tap_offset | self.vote_threshold << 8 | self.min_window << 16, MASK32
        if address == ADDR_ARRIVAL:
            return sum(a << (4 * g) for g, a in enumerate(self.arrival)), MASK32
        if address == ADDR_LAST_ARRIVAL:
            return sum(a << (4 * g) for g, a in enumerate(self.last_arrival)), MASK32
        if ADDR_SEED <= address < ADDR_SEED + 4:
            return self.seed[address - ADDR_SEED], MASK32
        if address == ADDR_STATUS:
            return self.status(cycle)
        if address == ADDR_LOG_COUNT:
            return range_value(*self.log_count)
        if address == ADDR_LOG_DROPPED:
            return self.log_dropped, MASK32
        if address == ADDR_TAG_LOW:
            return self.tags & MASK32, MASK32
        if address == ADDR_TAG_HIGH:
            return self.tags >> 32 & 0xFFF, MASK32
        if address == ADDR_CMD_DROPPED:
            return self.cmd_dropped, MASK32
        if address == ADDR_BIST_RESULT:
            done, known = self.bist_done(cycle)
            return done << 16, MASK32 if known else MASK32 & ~(1 << 16)
        if self.log_window(address):
            index, word = (address - ADDR_LOG) // 4, (address - ADDR_LOG) % 4
            if self.log_unknown_from is not None and index >= self.log_unknown_from or index not in self.log_sram:
                return 0, 0
            value, care = self.log_sram[index]
            return value >> (32 * word) & MASK32, care >> (32 * word) & MASK32
        if ADDR_STATE <= address < ADDR_STATE + 2048:
            offset = address - ADDR_STATE
            states = self.lane_states(offset // 512, offset // 64 % 8, offset % 64)
            words = {tap | lock << 7 | fld << 8 for tap, lock, fld, _ in states}
            return common_bits(words, 16)
        return 0, MASK32


def disagreements(side, center):
    low = 0
    high = 0
    for beat in range(8):
        if len(side[beat]) == 1 and side[beat] == center[beat]:
            continue
        high += 1
        if len(side[beat]) == 1 and len(center[beat]) == 1:
            low += 1
    return low, high


def common_bits(values, width):
    values = list(values)
    first = values[0]
    care = (1 << width) - 1
    for value in values[1:]:
        care &= ~(value ^ first)
    if width < 32:
        care |= MASK32 & ~((1 << width) - 1)
    return first & care, care


def range_value(low, high):
    return common_bits(range(low, high + 1), 32)


@dataclass
class Prediction:
    log: list
    answers: list
    states: dict
    expected_data: dict
    tpre: dict
    ambiguities: list
    discarded: dict
    dropped_updates: int


def merge_masked(first, second):
    value_a, care_a = first
    value_b, care_b = second
    care = care_a & care_b & ~(value_a ^ value_b)
    return value_a & care, care


def predict(stimulus, scenarios=SCENARIOS, run_class=ScenarioRun):
    runs = [run_class(stimulus, scenario).run() for scenario in scenarios]
    ambiguities = []
    for run in runs:
        for message in run.ambiguities:
            if message not in ambiguities:
                ambiguities.append(message)

    base = runs[0]
    for run in runs[1:]:
        if run.expected_data != base.expected_data or run.tpre != base.tpre:
            ambiguities.append("expected data or burst timing depends on the ring timing")
            break

    answers = []
    for index in range(len(stimulus.frames)):
        merged = None
        for run in runs:
            answer = run.answers[index]
            if answer is None:
                answer = (0, 0)
                ambiguities.append(f"frame {index} is not applied before the end cycle")
            merged = answer if merged is None else merge_masked(merged, answer)
        answers.append(merged)

    tags = sorted({entry.tag for run in runs for entry in run.log_live})
    log = []
    for tag in tags:
        found = [next((e for e in run.log_live if e.tag == tag), None) for run in runs]
        present = [e for e in found if e is not None]
        value, care = present[0].value, present[0].care
        for other in present[1:]:
            value, care = merge_masked((value, care), (other.value, other.care))
        optional = len(present) < len(runs) or any(e.optional for e in present)
        log.append(Entry(tag, value, care, optional))

    states = {}
    for run in runs:
        for key, values in run.states.items():
            states.setdefault(key, set()).update((tap, lock, fld) for tap, lock, fld, _ in values)

    discarded = {}
    for run in runs:
        for key, count in run.discarded.items():
            discarded[key] = max(discarded.get(key, 0), count)

    return Prediction(log, answers, states, base.expected_data, base.tpre, ambiguities,
                      discarded, max(run.dropped_updates for run in runs))
