from dataclasses import dataclass, field
from typing import NamedTuple

SEQ_MODULUS = 1 << 16
LATE_WINDOW = 256
MAX_END_OFFSET = 255
MAX_RANGE_COUNT = 255
LIST_SLOTS = 4
FLOWS = 1024

RUN_MAX = 1023
AGE_MAX = 31
LOST_MAX = (1 << 20) - 1
BURSTS_MAX = 4095
COUNT_MAX = (1 << 32) - 1
HISTOGRAM_BINS = 32

CONFIG_RESET = 16
REVISION = 2

FLOW_COUNT_BASE = 0x0000
FLOW_COUNT_CLR_BASE = 0x1000
BURST_HIST_BASE = 0x2000
RUN_HIST_BASE = 0x2080
BURST_HIST_CLR_BASE = 0x2100
RUN_HIST_CLR_BASE = 0x2180
CONFIG_ADDR = 0x3000
STATUS_ADDR = 0x3004
ERROR_DROPS_ADDR = 0x3008
LATE_COUNT_BASE = 0x3010
ADDRESS_SPACE = 0x4000

RESYNC_FLAG = 0x1
ERROR_FLAG = 0x2


class Event(NamedTuple):
    flow: int
    burst: int
    run: int


@dataclass
class FlowState:
    valid: bool = False
    head: int = 0
    run: int = 0
    age: int = 0
    ranges: list = field(default_factory=list)

    def restart(self, start, count):
        self.valid = True
        self.head = (start + count) % SEQ_MODULUS
        self.run = min(count, RUN_MAX)
        self.age = 0
        self.ranges = []


def histogram_bin(value):
    if value < 16:
        return value
    if value >= 224:
        return 31
    leading = value.bit_length() - 1
    below = (value >> (leading - 2)) & 3
    return 16 + 4 * (leading - 4) + below


def descriptor_word(flow, seq, flags=0, timestamp=0):
    return (timestamp << 32) | (flags << 26) | (seq << 10) | flow


class SgaModel:

    def __init__(self, num_banks=4):
        if num_banks not in (2, 4):
            raise ValueError("NUM_BANKS must be 2 or 4")
        self.num_banks = num_banks
        self.reset()

    def reset(self):
        self.age_limit = CONFIG_RESET
        self.flows = [FlowState() for _ in range(FLOWS)]
        self.lost = [0] * FLOWS
        self.bursts = [0] * FLOWS
        self.burst_hist = [0] * HISTOGRAM_BINS
        self.run_hist = [0] * HISTOGRAM_BINS
        self.late_count = [0] * self.num_banks
        self.error_drops = 0
        self.saturated = False
        self.events = []

    def bank_of(self, flow):
        return flow % self.num_banks

    # ingress

    def descriptor(self, lane, data):
        if lane not in (0, 1):
            raise ValueError("lane must be 0 or 1")
        flow = data & 0x3FF
        seq = (data >> 10) & 0xFFFF
        resync = bool((data >> 26) & 1)
        error = bool((data >> 27) & 1)
        if error:
            self.error_drops = min(self.error_drops + 1, COUNT_MAX)
            return
        self.update(flow, seq, 1, resync)

    # range engine

    def update(self, flow, start, count, resync=False):
        if not 1 <= count <= MAX_RANGE_COUNT:
            raise ValueError("range count must be 1 to 255")
        replay = self._apply(flow, start % SEQ_MODULUS, count, resync)
        while replay:
            replay = self._apply(flow, start % SEQ_MODULUS, count, False)

    def _apply(self, flow, start, count, resync):
        state = self.flows[flow]

        # start
        if not state.valid or resync:
            state.restart(start, count)
            return False

        # late
        offset = (start - state.head) % SEQ_MODULUS
        if offset >= SEQ_MODULUS - LATE_WINDOW:
            behind = (state.head - start) % SEQ_MODULUS
            if count <= behind:
                self._count_late(flow, count)
                return False
            self._count_late(flow, behind)
            start = state.head
            count -= behind
            offset = 0
        end = offset + count

        # window jump
        if end > MAX_END_OFFSET:
            if state.ranges and offset < state.ranges[0][0]:
                self._declare_gap_below(flow, state, offset)
                return True
            if state.ranges:
                self._declare_oldest_gap(flow, state)
                return True
            self._send_event(flow, offset, state.run)
            state.restart(start, count)
            return False

        # merge
        merged_start = offset
        merged_end = end
        kept = []
        for range_offset, range_length in state.ranges:
            range_end = range_offset + range_length
            if range_end < merged_start or range_offset > merged_end:
                kept.append((range_offset, range_length))
            else:
                merged_start = min(merged_start, range_offset)
                merged_end = max(merged_end, range_end)
        kept.append((merged_start, merged_end - merged_start))
        kept.sort()
        state.ranges = kept
        state.age = min(state.age + count, AGE_MAX)

        # head advance
        if merged_start == 0:
            state.head = (state.head + merged_end) % SEQ_MODULUS
            state.run = min(state.run + merged_end, RUN_MAX)
            state.ranges = [(o - merged_end, n) for o, n in state.ranges[1:]]
            state.age = 0

        # overflow
        if len(state.ranges) > LIST_SLOTS:
            self._declare_oldest_gap(flow, state)
            return False

        # age-out
        if state.age > self.age_limit and state.ranges:
            self._declare_oldest_gap(flow, state)
        return False

    def _declare_oldest_gap(self, flow, state):
        first_offset, first_length = state.ranges[0]
        first_end = first_offset + first_length
        self._send_event(flow, first_offset, state.run)
        state.head = (state.head + first_end) % SEQ_MODULUS
        state.run = min(first_length, RUN_MAX)
        state.ranges = [(o - first_end, n) for o, n in state.ranges[1:]]
        state.age = 0

    def _declare_gap_below(self, flow, state, offset):
        self._send_event(flow, offset, state.run)
        state.head = (state.head + offset) % SEQ_MODULUS
        state.run = 0
        state.ranges = [(o - offset, n) for o, n in state.ranges]
        state.age = 0

    def _count_late(self, flow, count):
        bank = self.bank_of(flow)
        self.late_count[bank] = min(self.late_count[bank] + count, COUNT_MAX)

    # statistics

    def _send_event(self, flow, burst, run):
        self.events.append(Event(flow, burst, run))
        if self.lost[flow] + burst > LOST_MAX or self.bursts[flow] >= BURSTS_MAX:
            self.saturated = True
        self.lost[flow] = min(self.lost[flow] + burst, LOST_MAX)
        self.bursts[flow] = min(self.bursts[flow] + 1, BURSTS_MAX)
        burst_bin = histogram_bin(burst)
        run_bin = histogram_bin(run)
        self.burst_hist[burst_bin] = min(self.burst_hist[burst_bin] + 1, COUNT_MAX)
        self.run_hist[run_bin] = min(self.run_hist[run_bin] + 1, COUNT_MAX)

    def flow_count(self, flow):
        return (self.bursts[flow] << 20) | self.lost[flow]

    # host registers, None stands for an ERROR response

    def read(self, address, size=2):
        if size != 2 or address % 4 or not 0 <= address < ADDRESS_SPACE:
            return None
        index = (address & 0xFFF) // 4

        if address < FLOW_COUNT_CLR_BASE:
            return self.flow_count(index)
        if address < BURST_HIST_BASE:
            value = self.flow_count(index)
            self.lost[index] = 0
            self.bursts[index] = 0
            return value

        if BURST_HIST_BASE <= address < RUN_HIST_BASE:
            return self.burst_hist[index]
        if RUN_HIST_BASE <= address < BURST_HIST_CLR_BASE:
            return self.run_hist[index - 32]
        if BURST_HIST_CLR_BASE <= address < RUN_HIST_CLR_BASE:
            value = self.burst_hist[index - 64]
            self.burst_hist[index - 64] = 0
            return value
        if RUN_HIST_CLR_BASE <= address < RUN_HIST_CLR_BASE + 4 * HISTOGRAM_BINS:
            value = self.run_hist[index - 96]
            self.run_hist[index - 96] = 0
            return value

        if address == CONFIG_ADDR:
            return self.age_limit
        if address == STATUS_ADDR:
            value = (REVISION << 12) | (self.num_banks << 4) | (self.saturated << 1) | 1
            self.saturated = False
            return value
        if address == ERROR_DROPS_ADDR:
            return self.error_drops
        bank = (address - LATE_COUNT_BASE) // 4
        if address >= LATE_COUNT_BASE and bank < self.num_banks:
            return self.late_count[bank]
        return None

    def write(self, address, value, size=2):
        if size != 2 or address != CONFIG_ADDR:
            return None
        self.age_limit = value & 0x1F
        return True
