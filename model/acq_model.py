"""Transaction-level reference model of the Hackberry-ACQ acquisition engine."""

from collections import OrderedDict, deque
from fractions import Fraction

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF
HALF_RATE_OFF = 1 << 31

HYPOTHESES = 16
STATUS_WORD = 0xAC01
ID_VALUE = 0x41430001
COUNTER_MAX = 0xFFFF
CANDIDATES = 128

# link word types
IN_SAMPLE, IN_HEADER, IN_DATA, IN_MARKER = 0, 1, 2, 3
OUT_READ, OUT_RESULT, OUT_END, OUT_STATUS = 0, 1, 2, 3

# Bounds that the interface leaves to the implementation. The cases keep
# every ordering they depend on clear of these by MARGIN cycles, so an
# engine that is faster than a bound still gives the same words.
EGRESS_WORD_CYCLES = {1: 2, 2: 48}
READ_REPLY_CYCLES = 16
RESULT_CYCLES = 90
# The candidate scan starts after the normalization, whose 66 cycles do not
# depend on CAND_COUNT, and early enough for a result within RESULT_CYCLES
# of the readout's end with no candidates. Its two reads per candidate take
# a cycle each.
SCAN_START_CYCLES = (66, RESULT_CYCLES)
RUN_START_CYCLES = 64
RETRY_CYCLES = 32
# A register read takes its value two cycles after its header is accepted
# (Hackberry-ACQ interface, section Egress order, Register reads).
READ_CAPTURE_CYCLES = 2
MARGIN = 12

# registers
REG_ID = 0x000
REG_CTRL = 0x001
REG_STATUS = 0x002
REG_SCHED_LEN = 0x003
REG_REFINE_DEPTH = 0x004
REG_REFINE_TOL = 0x005
REG_THRESHOLD = 0x006
REG_CAND_COUNT = 0x007
REG_SAMPLE_COUNT = 0x008
REG_IDLE_DROPS = 0x010
REG_TAIL_DROPS = 0x011
REG_SHORT_DWELLS = 0x012
REG_STRAY_MARKERS = 0x013
REG_RESULT_DROPS = 0x014
REG_BAD_WORDS = 0x015
REG_DWELLS_DONE = 0x016
REG_BAD_ENTRIES = 0x017
REG_READ_DROPS = 0x018
REG_HYP_ENERGY = 0x020
REG_HYP_BIN = 0x030
REG_SCHEDULE = 0x100
REG_CANDIDATE = 0x200

COUNTERS = {
    REG_IDLE_DROPS: "IDLE_DROPS",
    REG_TAIL_DROPS: "TAIL_DROPS",
    REG_SHORT_DWELLS: "SHORT_DWELLS",
    REG_STRAY_MARKERS: "STRAY_MARKERS",
    REG_RESULT_DROPS: "RESULT_DROPS",
    REG_BAD_WORDS: "BAD_WORDS",
    REG_DWELLS_DONE: "DWELLS_DONE",
    REG_BAD_ENTRIES: "BAD_ENTRIES",
    REG_READ_DROPS: "READ_DROPS",
}
WRITABLE = {REG_CTRL, REG_SCHED_LEN, REG_REFINE_DEPTH, REG_REFINE_TOL,
            REG_THRESHOLD, REG_CAND_COUNT}
READ_ONLY = {REG_ID, REG_STATUS, REG_SAMPLE_COUNT}

# Registers that ingress words other than writes, and the engine's own
# events, can change. A held read of one of them must be issued clear of such
# a word or event, because its value is taken at the issue.
CHANGED_BY = {
    "sample": {REG_SAMPLE_COUNT, REG_IDLE_DROPS, REG_TAIL_DROPS, REG_STATUS},
    "marker": {REG_STRAY_MARKERS, REG_SHORT_DWELLS, REG_DWELLS_DONE, REG_BAD_ENTRIES,
               REG_CTRL, REG_STATUS},
    "config": {REG_BAD_WORDS},
    "engine": {REG_CTRL, REG_STATUS, REG_CAND_COUNT, REG_RESULT_DROPS, REG_BAD_ENTRIES},
}


class ModelError(Exception):
    pass


def address_kind(address):
    if address in WRITABLE:
        return "rw"
    if address in COUNTERS:
        return "counter"
    if address in READ_ONLY:
        return "ro"
    if REG_HYP_ENERGY <= address < REG_HYP_BIN + HYPOTHESES:
        return "ro"
    if REG_SCHEDULE <= address < REG_CANDIDATE + 256:
        return "memory"
    return None


# arithmetic

def wrap16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturating_add32(bin_value, metric):
    return min(bin_value + metric, MASK32)


def normalized_value(energy, total, length, shift, symbols):
    """N = (16 L E - T) 2^shift / (16 symbols L^3), exactly."""
    return Fraction((HYPOTHESES * length * energy - total) << shift,
                    HYPOTHESES * symbols * length ** 3)


def normalized_word(value):
    """Exponent floor(log2 N) + 64 in bits 31:25, truncated mantissa in 24:0."""
    if value < 0:
        raise ModelError(f"negative normalized energy {value}")
    if value == 0:
        return 0
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    if not -64 <= exponent <= 63:
        raise ModelError(f"normalized energy {float(value)} is outside the word's range")
    scale = 24 - exponent
    if scale >= 0:
        mantissa = (value.numerator << scale) // value.denominator
    else:
        mantissa = value.numerator // (value.denominator << -scale)
    return (exponent + 64) << 25 | mantissa


def normalized_energy(energy, total, length, shift, symbols):
    return normalized_word(normalized_value(energy, total, length, shift, symbols))


def nco_signs(n, frequency):
    phase = (n * frequency) & MASK24
    c = -1 if phase & 0x800000 else 1
    s = -1 if (phase + 0x400000) & 0x800000 else 1
    return c, s


def to_s8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


# schedule and candidate words

def decode_entry(word0, word1):
    return {
        "rail": (word0 >> 31) & 1,
        "L": (word0 >> 24) & 0x7F,
        "base": word0 & MASK24,
        "shift": (word1 >> 28) & 0xF,
        "symbols": (word1 >> 16) & 0xFFF,
        "step": word1 & MASK16,
    }


def encode_entry(rail, length, base, shift, symbols, step):
    word0 = (rail << 31) | (length << 24) | (base & MASK24)
    word1 = (shift << 28) | (symbols << 16) | (step & MASK16)
    return word0, word1


def entry_valid(entry):
    return 8 <= entry["L"] <= 120 and entry["symbols"] != 0


def hyp_address(address):
    return address is not None and REG_HYP_ENERGY <= address < REG_HYP_BIN + HYPOTHESES


def hypothesis_frequency(base, step, j):
    return (base + j * step) & MASK24


# simple temporal network: every constraint is lo <= t[v] - t[u] <= hi

class Timeline:
    CACHED_SOURCES = 48

    def __init__(self):
        self.forward = []
        self.backward = []
        self.cache = OrderedDict()

    def node(self):
        self.forward.append([])
        self.backward.append([])
        return len(self.forward) - 1

    def constrain(self, u, v, lo=None, hi=None):
        if hi is not None:
            self._edge(u, v, hi)
        if lo is not None:
            self._edge(v, u, -lo)

    def _edge(self, a, b, weight):
        self.forward[a].append((b, weight))
        self.backward[b].append((a, weight))

        # Edges are only ever added, so cached distances can only shrink and
        # are brought up to date in place.
        for (source, ahead), dist in self.cache.items():
            if ahead and a in dist:
                self._relax(dist, [(b, dist[a] + weight)], self.forward)
            elif not ahead and b in dist:
                self._relax(dist, [(a, dist[b] + weight)], self.backward)

    def _relax(self, dist, seeds, edges):
        queue = deque()
        queued = set()
        for v, d in seeds:
            if v not in dist or d < dist[v]:
                dist[v] = d
                queue.append(v)
                queued.add(v)
        relaxations = 0
        limit = 50 * (len(self.forward) + 10) ** 2
        while queue:
            u = queue.popleft()
            queued.discard(u)
            du = dist[u]
            for v, w in edges[u]:
                nd = du + w
                if v not in dist or nd < dist[v]:
                    dist[v] = nd
                    if v not in queued:
                        queue.append(v)
                        queued.add(v)
            relaxations += 1
            if relaxations > limit:
                raise ModelError("timing constraints are inconsistent")

    def _shortest(self, source, edges):
        key = (source, edges is self.forward)
        dist = self.cache.get(key)
        if dist is not None:
            self.cache.move_to_end(key)
            return dist
        dist = {}
        self._relax(dist, [(source, 0)], edges)
        self.cache[key] = dist
        if len(self.cache) > self.CACHED_SOURCES:
            self.cache.popitem(last=False)
        return dist

    def bounds(self, u, v):
        """Least and greatest value of t[v] - t[u] (None when unbounded)."""
        if u == v:
            return 0, 0
        hi = self._shortest(u, self.forward).get(v)
        back = self._shortest(u, self.backward).get(v)
        lo = None if back is None else -back
        return lo, hi

    def after(self, sources, extra=0, node=None):
        """Node at max(source + lo) + [0, extra], sources as (node, lo, hi);
        a new one unless an existing node is given."""
        sources = [s for s in sources if s[0] is not None]
        x = self.node() if node is None else node
        if not sources:
            raise ModelError("event with no cause")
        for node, lo, hi in sources:
            self.constrain(node, x, lo=lo)
        if any(hi is None for _, _, hi in sources):
            return x

        # The first source that bounds all the others sets the upper limit.
        for reference, _, _ in sources:
            reaches = [self.bounds(reference, node)[1] for node, _, _ in sources]
            if None not in reaches:
                upper = max(reach + hi for reach, (_, _, hi) in zip(reaches, sources))
                self.constrain(reference, x, hi=upper + extra)
                break
        return x


class Event:
    def __init__(self, kind, node, **payload):
        self.kind = kind
        self.node = node
        self.payload = payload


class Packet:
    def __init__(self, kind, words, arrival):
        self.kind = kind
        self.words = words
        self.arrival = arrival
        self.nodes = []
        self.follower = None
        self.swappable = False
        self.alternatives = [None] * len(words)

    @property
    def scheduled(self):
        return len(self.nodes) == len(self.words)


class Dwell:
    """One open dwell: lane sums, delay lines and the grid bank it writes."""

    def __init__(self, params, start_count):
        self.params = params
        self.length = params["L"]
        self.shift = params["shift"]
        self.symbols = params["symbols"]
        self.rail = params["rail"]
        self.freqs = [hypothesis_frequency(params["base"], params["step"], j)
                      for j in range(HYPOTHESES)]
        self.start = start_count
        self.n = 0
        self.last_metric = (2 + self.symbols) * self.length
        self.sums_a = [[] for _ in range(HYPOTHESES)]
        self.sums_b = [[] for _ in range(HYPOTHESES)]
        self.y_a = [[] for _ in range(HYPOTHESES)]
        self.y_b = [[] for _ in range(HYPOTHESES)]
        self.grid = [[0] * self.length for _ in range(HYPOTHESES)]
        self.extremes = {"Y": 0, "D": 0, "M": 0}
        self.ties = 0
        self.alias_test_off = False
        self.run_cleared = False

    @property
    def complete(self):
        return self.n >= self.last_metric

    def sample(self, i_value, q_value):
        """Take one sample; False when it falls after the last metric."""
        if self.n >= self.last_metric:
            return False
        x = q_value if self.rail else i_value
        n = self.n
        length = self.length
        for j in range(HYPOTHESES):
            c, s = nco_signs(n, self.freqs[j])
            sums_a = self.sums_a[j]
            sums_b = self.sums_b[j]
            prev_a = sums_a[-1] if sums_a else 0
            prev_b = sums_b[-1] if sums_b else 0
            sums_a.append(wrap16(prev_a + x * c))
            sums_b.append(wrap16(prev_b + x * s))
            if n >= length:
                self.y_a[j].append(wrap16(sums_a[n] - sums_a[n - length]))
                self.y_b[j].append(wrap16(sums_b[n] - sums_b[n - length]))
            else:
                self.y_a[j].append(sums_a[n])
                self.y_b[j].append(sums_b[n])
            if n < 2 * length:
                continue
            d_a = wrap16(sums_a[n] - 2 * sums_a[n - length] + sums_a[n - 2 * length])
            d_b = wrap16(sums_b[n] - 2 * sums_b[n - length] + sums_b[n - 2 * length])
            check_a = wrap16(self.y_a[j][n] - self.y_a[j][n - length])
            if check_a != d_a:
                raise ModelError("Y and D disagree")
            metric = d_a * d_a + d_b * d_b
            self.extremes["Y"] = max(self.extremes["Y"], abs(self.y_a[j][n]),
                                     abs(self.y_b[j][n]))
            self.extremes["D"] = max(self.extremes["D"], abs(d_a), abs(d_b))
            self.extremes["M"] = max(self.extremes["M"], metric)
            if self.shift and metric & ((1 << self.shift) - 1) == 1 << (self.shift - 1):
                self.ties += 1
            rounded = round_half_even(metric, self.shift)
            k = n % length
            if n < 3 * length:
                self.grid[j][k] = rounded
            else:
                self.grid[j][k] = saturating_add32(self.grid[j][k], rounded)
        self.n += 1
        return True


def peak_search(grid):
    """Best bin of each hypothesis and the winner, ties to the lowest index."""
    best = []
    for bins in grid:
        energy = max(bins)
        best.append((energy, bins.index(energy)))
    winner = 0
    for j in range(1, len(best)):
        if best[j][0] > best[winner][0]:
            winner = j
    return best, winner


class Engine:
    def __init__(self):
        self.schedule = [None] * 256
        self.candidates = [None] * 256
        self.expected = []
        self.swappable = []
        self.alternatives = []
        self.words_taken = []
        self.result_ends = []
        self.dwell_log = []
        self.ready_mode = 0
        self.allowance = 0
        self.read_log = []
        self.timeline = None
        self._reset_state()

    # reset and time base

    def _reset_state(self):
        self.timeline = Timeline()
        self.anchor = self.timeline.node()
        self.cursor = 0
        self.last_accept = None
        self.now_nodes = {}
        self.pending = []
        self.recent = []
        self.ctrl = 0
        self.sched_len = 0
        self.refine_depth = 0
        self.refine_tol = 0
        self.half_rate_off = False
        self.threshold = 0
        self.cand_count = 0
        self.sample_count = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.hyp_energy = [0] * HYPOTHESES
        self.hyp_bin = [0] * HYPOTHESES
        self.header = None
        self.armed = None
        self.open = None
        self.status_entry = 0
        self.status_depth = 0
        self.next_bank = 0
        self.bank_release = [None, None]
        self.last_readout_end = None
        self.last_result_node = None
        self.next_result_node = None
        self.last_scan = None
        self.last_reply_node = None
        self.last_reply = None
        self.held = None
        self.written = None
        self.engine_events = []
        self.reading = None
        self.spinning = False
        self.scan_open = False
        self.egress_current = None
        self.egress_queue = []
        self.last_word_node = None
        self.last_result_packet = None
        self.forced_end = None
        self.ready_node = None
        self.swap_next = False
        status = self.timeline.node()
        self.timeline.constrain(self.anchor, status, lo=-16, hi=0)
        self._egress_arrive(Packet("status", [(OUT_STATUS, STATUS_WORD)], status))

    def _accept_offset(self):
        return (self.cursor + 3) // 4 * 4

    def _node_at(self, offset):
        key = (self.anchor, offset)
        node = self.now_nodes.get(key)
        if node is None:
            node = self.timeline.node()
            self.timeline.constrain(self.anchor, node, lo=offset, hi=offset)
            self.now_nodes[key] = node
        return node

    def _relative(self, node):
        """Bounds of node - anchor."""
        if node is None:
            return None, 0
        return self.timeline.bounds(self.anchor, node)

    def _new_anchor(self, sources, extra=0):
        self.anchor = self.timeline.after(sources, extra)
        self.cursor = 0
        self.last_accept = None

    def _counter(self, address, amount=1):
        if self.counters[address] is not None:
            self.counters[address] = min(self.counters[address] + amount, COUNTER_MAX)

    # event ordering

    def _interacts(self, category, event):
        if event.kind == "issue":
            return self._meets_held(category, event.payload["address"])
        if event.kind == "scan":
            return category == "write" and self.written == REG_REFINE_TOL
        # A sample that reaches an open dwell cannot open the armed one.
        if category == "sample" and self.open is not None:
            return False
        table = {
            "sample": {"arm"},
            "write": {"arm", "ro_end", "result"},
            "read": {"arm", "ro_end", "result"},
            "mode": {"result", "reply"},
            "reset": {"result", "reply"},
        }
        return event.kind in table.get(category, ())

    def _tolerates(self, category, event):
        """Whether an ingress word may meet an interacting event, because its
        outcome then takes either value (a read of HYP_ENERGY or HYP_BIN
        near a readout)."""
        return category == "read" and event.kind == "ro_end" and hyp_address(self.reading)

    @staticmethod
    def _engine_changes(address):
        return (address in CHANGED_BY["engine"]
                or REG_HYP_ENERGY <= address < REG_HYP_BIN + HYPOTHESES
                or REG_CANDIDATE <= address < REG_CANDIDATE + 256)

    def _meets_held(self, category, address):
        """Whether an ingress word of category changes the held read's value
        or its own outcome depends on the issue."""
        if category in ("read", "reset", "mode"):
            return True
        if category == "write":
            written = self.written
            return (written is None or written == address or address == REG_STATUS
                    or written in (REG_CTRL, REG_SCHED_LEN, REG_CAND_COUNT))
        return address in CHANGED_BY.get(category, ())

    def _event_bounds(self, event, offset):
        """Bounds of an event relative to the anchor. A held read has no time
        of its own until the reply ahead of it has take times."""
        if event.kind != "issue":
            return self._relative(event.node)
        ahead = event.payload["ahead"]
        state = self._packet_state(ahead, offset)
        if ahead.scheduled:
            return self._relative(event.node)
        if state == "waiting":
            return offset + MARGIN, None
        return None, None

    def _processable(self, event):
        return event.kind != "issue" or event.payload["ahead"].scheduled

    def _sync(self, category, offset):
        """Run internal events up to the ingress event at anchor + offset."""
        if category == "write" and self.written == REG_REFINE_TOL:
            self._bound_scans()
        # Events run during a wait only need to lie before a reset, which
        # cannot reach back to them.
        settled = offset if category == "reset" else offset - MARGIN
        for event in list(self.recent):
            lo, hi = self._event_bounds(event, offset)
            if hi is not None and hi <= settled:
                self.recent.remove(event)
            elif self._interacts(category, event) and not self._tolerates(category, event):
                raise ModelError(f"{category} at {offset} is too close to an "
                                 f"earlier {event.kind}")
        # Events that surely come first are run before a meeting is judged,
        # because they may give a held read its time.
        while True:
            chosen = None
            meeting = None
            for event in self.pending:
                lo, hi = self._event_bounds(event, offset)
                if self._interacts(category, event):
                    if hi is not None and hi <= offset - MARGIN:
                        ready = True
                    elif lo is not None and lo >= offset + MARGIN:
                        ready = False
                    elif self._tolerates(category, event):
                        continue
                    else:
                        meeting = meeting or (event, lo, hi)
                        continue
                else:
                    ready = hi is not None and hi < offset
                if ready and (chosen is None or lo < chosen[1]):
                    chosen = (event, lo)
            if chosen is None:
                if meeting is not None:
                    event, lo, hi = meeting
                    raise ModelError(f"{category} at {offset} meets a "
                                     f"{event.kind} at [{lo}, {hi}]")
                return
            self._process(chosen[0])

    def _run_pending(self, until=None):
        """Process internal events in order until the condition holds."""
        while self.pending and not (until and until()):
            order = []
            for event in filter(self._processable, self.pending):
                lo, _ = self._relative(event.node)
                order.append((lo if lo is not None else -10 ** 12, event))
            if not order:
                return
            order.sort(key=lambda item: item[0])
            event = order[0][1]
            self._process(event)
            self.recent.append(event)

    def _schedule(self, kind, node, **payload):
        event = Event(kind, node, **payload)
        self.pending.append(event)
        return event

    def _process(self, event):
        self.pending.remove(event)
        if event.kind in ("arm", "ro_end", "result"):
            self.engine_events = self.engine_events[-7:] + [event]
        handler = getattr(self, "_on_" + event.kind)
        handler(event)

    # sequencer

    def _select(self, index):
        """Next valid schedule entry from index on, or None when run ends or
        a looping schedule has no valid entry."""
        examined = 0
        while True:
            if index >= self.sched_len:
                if self.ctrl & 2 and self.sched_len:
                    index = 0
                else:
                    self.ctrl &= ~1
                    return None, examined
            # The sequencer then skips entries for as long as run and loop
            # stay set, and BAD_ENTRIES counts at a rate of its own.
            if examined > self.sched_len:
                self.spinning = True
                self.counters[REG_BAD_ENTRIES] = None
                return None, examined
            word0 = self.schedule[2 * index]
            word1 = self.schedule[2 * index + 1]
            if word0 is None or word1 is None:
                raise ModelError(f"schedule entry {index} was never written")
            params = decode_entry(word0, word1)
            examined += 1
            if entry_valid(params):
                params["entry"] = index
                params["depth"] = 0
                return params, examined
            self._counter(REG_BAD_ENTRIES)
            index += 1

    def _arm_now(self, params):
        if self.armed is not None:
            raise ModelError(f"entry {params['entry']} armed while entry "
                             f"{self.armed['entry']} waits to open")
        self.armed = params
        self.status_entry = params["entry"]
        self.status_depth = params["depth"]

    def _bank_free_node(self):
        return self.bank_release[self.next_bank]

    def _on_arm(self, event):
        if self.ctrl & 1:
            self._arm_now(event.payload["params"])

    def _cancel_arm(self):
        self.pending = [e for e in self.pending if e.kind != "arm"]
        self.armed = None

    def _unfinished_dwells(self):
        """The open dwell and the closed ones whose result is not formed."""
        dwells = [e.payload["dwell"] for e in self.pending if e.kind in ("ro_end", "result")]
        if self.open is not None:
            dwells.append(self.open)
        return dwells

    def _start_run(self, node):
        for dwell in self._unfinished_dwells():
            dwell.run_cleared = True
        params, examined = self._select(0)
        if params is None:
            return
        sources = [(node, 0, RUN_START_CYCLES + 8 * examined)]
        release = self._bank_free_node()
        if release is not None:
            sources.append((release, 0, 8))
        self._schedule("arm", self.timeline.after(sources), params=params)

    # ingress

    def word(self, in_type, data):
        """One accepted ingress word (directive 0)."""
        offset = self._accept_offset()
        category, action = self._decode(in_type, data & MASK16)
        self.written = self.header["address"] if category == "write" else None
        self.reading = data & 0x3FF if category == "read" else None
        self._sync(category, offset)
        self.last_accept = offset
        action(offset)
        self.cursor = offset + 1

    def idle(self, cycles):
        self.cursor += cycles

    def _decode(self, in_type, data):
        if in_type == IN_SAMPLE:
            return "sample", lambda o: self._sample(data)
        if in_type == IN_MARKER:
            return "marker", self._marker
        if in_type == IN_HEADER:
            return self._decode_header(data)
        return self._decode_data(data)

    def _decode_header(self, data):
        read = data >> 15 & 1
        reserved = data >> 10 & 0x1F
        address = data & 0x3FF
        kind = address_kind(address)

        def action(offset):
            if self.header is not None:
                self._counter(REG_BAD_WORDS)
            self.header = None
            if reserved or kind is None or (not read and kind == "ro"):
                self._counter(REG_BAD_WORDS)
                return
            if read:
                self._read(address, offset)
            else:
                self.header = {"address": address, "data": []}

        valid_read = read and not reserved and kind is not None
        return ("read" if valid_read else "config"), action

    def _decode_data(self, data):
        header = self.header
        completes = header is not None and len(header["data"]) == 1

        def action(offset):
            if self.header is None:
                self._counter(REG_BAD_WORDS)
                return
            self.header["data"].append(data)
            if len(self.header["data"]) == 2:
                low, high = self.header["data"]
                address = self.header["address"]
                self.header = None
                self._write(address, low | high << 16, offset)

        return ("write" if completes else "config"), action

    def _sample(self, data):
        i_value = to_s8(data >> 8)
        q_value = to_s8(data)
        count = self.sample_count
        self.sample_count = (self.sample_count + 1) & MASK32
        if self.open is None and self.armed is not None:
            self.open = Dwell(self.armed, count)
            self.open.bank = self.next_bank
            self.open.refine = bool(self.ctrl & 4)
            self.armed = None
        if self.open is None:
            self._counter(REG_IDLE_DROPS)
            return
        if not self.open.sample(i_value, q_value):
            self._counter(REG_TAIL_DROPS)

    def _marker(self, offset):
        dwell = self.open
        if dwell is None:
            self._counter(REG_STRAY_MARKERS)
            return
        self.open = None
        marker = self._node_at(offset)
        if not dwell.complete:
            self._counter(REG_SHORT_DWELLS)
            # A short dwell is retried only in the run that opened it. After a
            # restart the new run's entry 0 opens next (Hackberry-ACQ
            # interface, section Dwells).
            if self.ctrl & 1 and not dwell.run_cleared:
                retry = self.timeline.after([(marker, 0, RETRY_CYCLES)])
                self._schedule("arm", retry, params=dwell.params)
            return
        self._counter(REG_DWELLS_DONE)
        self.next_bank = 1 - dwell.bank
        # A readout waits for the readout and the result before it.
        start = self.timeline.after([(marker, 16, 24),
                                     (self.last_readout_end, 0, 8),
                                     (self.next_result_node, 0, 8)])
        end = self.timeline.node()
        self.timeline.constrain(start, end, lo=4 * dwell.length, hi=4 * dwell.length)
        self.bank_release[dwell.bank] = end
        self.last_readout_end = end
        result = self.timeline.node()
        self.timeline.constrain(end, result, lo=0)
        self.next_result_node = result
        self._schedule("ro_end", end, dwell=dwell, result=result, start=start)
        self.dwell_log.append({"params": dict(dwell.params), "start": dwell.start,
                               "bank": dwell.bank, "grid": [list(b) for b in dwell.grid],
                               "ties": dwell.ties, "extremes": dict(dwell.extremes)})
        if dwell.refine or dwell.run_cleared or not self.ctrl & 1:
            return
        params, _ = self._select(dwell.params["entry"] + 1)
        if params is None:
            return
        release = self._bank_free_node()
        lo, hi = self._relative(release)
        if release is None or (hi is not None and hi <= offset - MARGIN):
            self._arm_now(params)
        elif lo is not None and lo >= offset + MARGIN:
            self._schedule("arm", self.timeline.after([(release, 0, 8)]), params=params)
        else:
            raise ModelError("marker meets the end of the readout of its next bank")

    # registers

    def _register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            if any(e.kind in ("ro_end", "result") for e in self.pending) or self.scan_open:
                raise ModelError("STATUS read while a readout or refinement runs")
            return ((self.armed is not None) | (self.open is not None) << 1
                    | self.status_entry << 8 | self.status_depth << 16
                    | self.next_bank << 20
                    | (self.counters[REG_READ_DROPS] != 0) << 21)
        if address == REG_SCHED_LEN:
            return self.sched_len
        if address == REG_REFINE_DEPTH:
            return self.refine_depth
        if address == REG_REFINE_TOL:
            return self.refine_tol | (HALF_RATE_OFF if self.half_rate_off else 0)
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_CAND_COUNT:
            return self.cand_count
        if address == REG_SAMPLE_COUNT:
            return self.sample_count
        if address in COUNTERS:
            if self.counters[address] is None:
                raise ModelError(f"{COUNTERS[address]} read after a schedule with no valid entry")
            return self.counters[address]
        if REG_HYP_ENERGY <= address < REG_HYP_ENERGY + HYPOTHESES:
            return self.hyp_energy[address - REG_HYP_ENERGY]
        if REG_HYP_BIN <= address < REG_HYP_BIN + HYPOTHESES:
            return self.hyp_bin[address - REG_HYP_BIN]
        memory, index = self._memory(address)
        if memory[index] is None:
            raise ModelError(f"read of memory word {address:#x} before any write")
        return memory[index]

    def _memory(self, address):
        if REG_SCHEDULE <= address < REG_SCHEDULE + 256:
            return self.schedule, address - REG_SCHEDULE
        return self.candidates, address - REG_CANDIDATE

    def _write(self, address, value, offset):
        # The half-rate switch alone may change during a scan, because the
        # winner's copy of it is taken at the scan start (an event of its own).
        switch_only = address == REG_REFINE_TOL and value & MASK24 == self.refine_tol
        if self.scan_open and address not in (REG_CTRL, REG_SCHED_LEN) and not switch_only \
                and address not in COUNTERS and not REG_SCHEDULE <= address < REG_CANDIDATE:
            raise ModelError("write during a refinement scan")
        # While the sequencer skips a schedule with no valid entry, only a
        # write that clears run has an outcome that does not depend on where
        # it is in the schedule.
        if self.spinning:
            if address == REG_CTRL and not value & 1:
                self.spinning = False
            elif address in (REG_CTRL, REG_SCHED_LEN) or REG_SCHEDULE <= address < REG_CANDIDATE:
                raise ModelError("schedule or control written while no entry is valid")
        if address == REG_CTRL:
            was_running = self.ctrl & 1
            self.ctrl = value & 7
            if was_running and not self.ctrl & 1:
                self._cancel_arm()
            elif not was_running and self.ctrl & 1:
                if self.sched_len == 0:
                    self.ctrl &= ~1
                else:
                    self._start_run(self._node_at(offset))
        elif address == REG_SCHED_LEN:
            self.sched_len = value & 0xFF
        elif address == REG_REFINE_DEPTH:
            self.refine_depth = value & 0xF
        elif address == REG_REFINE_TOL:
            self.refine_tol = value & MASK24
            self.half_rate_off = bool(value & HALF_RATE_OFF)
        elif address == REG_THRESHOLD:
            self.threshold = value & MASK32
        elif address == REG_CAND_COUNT:
            self.cand_count = value & 0xFF
        elif address in COUNTERS:
            if address != REG_BAD_ENTRIES or not self.spinning:
                self.counters[address] = 0
        else:
            memory, index = self._memory(address)
            memory[index] = value & MASK32

    def _read(self, address, offset):
        # A held read still pending here is surely not issued yet, so the
        # reply ahead of it still waits.
        if self.held is not None:
            self.read_log.append((address, "dropped"))
            self._counter(REG_READ_DROPS)
            return
        state = self._reply_state(offset)
        if state is None:
            raise ModelError(f"read at {offset} meets the end of a reply")
        if state == "waiting":
            self._hold(address, offset)
            return
        self.swap_next = False
        self.read_log.append((address, "kept"))
        self._send_reply(address, self._node_at(offset))

    def _hold(self, address, offset):
        """Hold a read until the last word of the waiting reply is taken. It
        is then issued as if its header came at that edge, or at the next
        one when a write's last data word came at the same edge."""
        self.read_log.append((address, "held"))
        ahead = self.last_reply
        issue = self.timeline.node()
        self.timeline.constrain(self._node_at(offset), issue, lo=1)
        if ahead.scheduled:
            self.timeline.constrain(ahead.nodes[-1], issue, lo=0, hi=1)
        else:
            ahead.follower = issue
        self.held = self._schedule("issue", issue, address=address, ahead=ahead,
                                   swappable=self.swap_next)
        self.swap_next = False

    def _on_issue(self, event):
        self.held = None
        if self._engine_changes(event.payload["address"]):
            for other in self.pending:
                if other.kind in ("arm", "ro_end", "result"):
                    lo, _ = self.timeline.bounds(event.node, other.node)
                    if lo is None or lo < MARGIN:
                        raise ModelError(f"held read is issued near a {other.kind}")
            for other in self.engine_events:
                _, hi = self.timeline.bounds(event.node, other.node)
                if hi is None or hi > -MARGIN:
                    raise ModelError(f"held read is issued near a {other.kind}")
        self._send_reply(event.payload["address"], event.node, event.payload["swappable"])

    def _hyp_other(self, address, node):
        """The value other than the current one that a read of HYP_ENERGY or
        HYP_BIN issued at node may give, or None. A read during a readout
        gives the old or the new value (Hackberry-ACQ interface, section
        Requests that meet), and near the end of one the model cannot tell
        which."""
        others = []
        for event in self.pending:
            if event.kind != "ro_end":
                continue
            _, hi = self.timeline.bounds(event.payload["start"], node)
            if hi is None or hi + READ_CAPTURE_CYCLES >= 0:
                best, _ = peak_search(event.payload["dwell"].grid)
                others.append(([energy for energy, _ in best], [k for _, k in best]))
        for event in self.engine_events:
            if event.kind != "ro_end":
                continue
            lo, _ = self.timeline.bounds(event.node, node)
            if lo is None or lo < MARGIN:
                others.append(event.payload["before"])
        if not others:
            return None
        if len(others) > 1:
            raise ModelError(f"read of {address:#x} may meet two readouts")
        energies, bins = others[0]
        if address < REG_HYP_BIN:
            return energies[address - REG_HYP_ENERGY]
        return bins[address - REG_HYP_BIN]

    def swap_read(self):
        """The next read is held and its reply may meet a result packet at
        the egress in any cycle. The model cannot place the two to the cycle,
        so the reference lets the reply go on either side of that packet."""
        self.swap_next = True

    def _send_reply(self, address, node, swappable=False):
        value = self._register(address)
        arrival = self.timeline.after([(node, 1, READ_REPLY_CYCLES),
                                       (self.last_reply_node, 1, READ_REPLY_CYCLES)])
        self.last_reply_node = arrival
        words = [(OUT_READ, value & MASK16), (OUT_END, value >> 16)]
        packet = Packet("reply", words, arrival)
        packet.swappable = swappable
        other = self._hyp_other(address, node) if hyp_address(address) else None
        if other is not None:
            if swappable:
                raise ModelError("a reply that may change sides also has two values")
            halves = [(other & MASK16, value & MASK16), (other >> 16, value >> 16)]
            packet.alternatives = [word if word != own else None for word, own in halves]
        self.last_reply = packet
        self._schedule("reply", arrival, packet=packet)

    def _reply_state(self, offset):
        """Whether the last reply has surely left ("gone") or surely still waits
        ("waiting") when a header accepted at offset is decoded, else None."""
        return self._packet_state(self.last_reply, offset)

    def _packet_state(self, packet, offset):
        if packet is None:
            return "gone"
        current = self.egress_current
        if not packet.nodes and packet in self.egress_queue and current.scheduled:
            _, hi = self._relative(current.nodes[-1])
            if hi is not None and hi < offset:
                self._egress_advance(self._node_at(offset))

        if packet.nodes:
            lo, _ = self._relative(packet.nodes[0])
            if lo is not None and lo >= offset + MARGIN:
                return "waiting"
            _, hi = self._relative(packet.nodes[-1])
            if packet.scheduled and hi is not None and hi <= offset - MARGIN:
                return "gone"
            return None

        # No take times yet: held by out_ready low or behind another packet
        current = self.egress_current
        if packet is current:
            return "waiting"
        if packet in self.egress_queue:
            if not current.scheduled:
                return "waiting"
            lo, _ = self._relative(current.nodes[-1])
            return "waiting" if lo is not None and lo >= offset + MARGIN else None
        if self.ready_mode == 0 and self.allowance == 0:
            return "waiting"
        lo, _ = self._relative(packet.arrival)
        return "waiting" if lo is not None and lo >= offset + MARGIN else None

    def quiet_gap(self, category, ahead=0, limit=20000, reply_gone=False):
        """Least idle cycles before a word of category, sent after ahead other
        words, that meets no internal event (and, for a read, finds no reply
        waiting)."""
        start = self._accept_offset()
        self.reading = None
        for offset in range(start, start + limit, 4):
            try:
                self._sync(category, offset + 4 * ahead)
            except ModelError:
                continue
            if not reply_gone or (self.held is None and self._reply_state(offset) == "gone"):
                return offset - start
        raise ModelError(f"no quiet time for a {category} word")

    # internal events

    def _on_ro_end(self, event):
        dwell = event.payload["dwell"]
        event.payload["before"] = (list(self.hyp_energy), list(self.hyp_bin))
        best, winner = peak_search(dwell.grid)
        for j, (energy, k) in enumerate(best):
            self.hyp_energy[j] = energy
            self.hyp_bin[j] = k
        extra = 2 * self.cand_count + RESULT_CYCLES
        offered = self.timeline.after([(event.node, 0, extra),
                                       (self.last_result_node, 1, extra)],
                                      node=event.payload["result"])
        # The scan time depends only on CAND_COUNT, so results keep the spacing
        # of their readouts to within two cycles per candidate of difference.
        if self.last_scan is not None:
            previous_end, previous_count = self.last_scan
            lo, hi = self.timeline.bounds(previous_end, event.node)
            slack = 2 * abs(self.cand_count - previous_count)
            self.timeline.constrain(self.last_result_node, offered,
                                    lo=None if lo is None else lo - slack,
                                    hi=None if hi is None else hi + slack)
        self.last_scan = (event.node, self.cand_count)
        self.last_result_node = offered
        self.scan_open = True
        lo, hi = SCAN_START_CYCLES
        scan = self.timeline.after([(event.node, lo, hi)])
        scan_event = self._schedule("scan", scan, dwell=dwell,
                                    reads=2 * min(self.cand_count, CANDIDATES))
        self._schedule("result", offered, dwell=dwell, best=best, winner=winner,
                       readout_end=event.node, scan=scan_event)

    def _bound_scans(self):
        # The scan's reads bound its result from below. The bound is added
        # only where a write of the switch needs it, so that the cases of
        # release 1.1 keep their timing.
        for event in self.pending:
            if event.kind != "result":
                continue
            scan = event.payload["scan"]
            if "bounded" not in scan.payload:
                self.timeline.constrain(scan.node, event.node, lo=scan.payload["reads"])
                scan.payload["bounded"] = True

    def _on_scan(self, event):
        event.payload["dwell"].alias_test_off = self.half_rate_off

    def _candidate(self, index):
        word0 = self.candidates[2 * index]
        word1 = self.candidates[2 * index + 1]
        return word0, word1

    def _alias_flags(self, frequency, length, normalized, skip, alias_test_off=False):
        flags = 0
        tol = self.refine_tol
        for c in range(min(self.cand_count, CANDIDATES)):
            if c == skip:
                continue
            word0, word1 = self._candidate(c)
            if word0 is None:
                raise ModelError(f"candidate {c} was never written")
            fc = word0 & MASK24
            lc = word0 >> 24 & 0x7F
            harmonic = length == lc and (abs(frequency - 3 * fc) <= tol
                                         or abs(3 * frequency - fc) <= tol)
            half_rate = (not alias_test_off and (length == 2 * lc or lc == 2 * length)
                         and abs(frequency - fc) <= tol)
            if (harmonic or half_rate) and word1 is None:
                raise ModelError(f"candidate {c} energy was never written")
            if harmonic and word1 > normalized:
                flags |= 1
            if half_rate and word1 >= normalized:
                flags |= 2
        return flags

    def _on_result(self, event):
        if event.payload["scan"] in self.pending:
            self._process(event.payload["scan"])
        self.scan_open = False
        dwell = event.payload["dwell"]
        best = event.payload["best"]
        winner = event.payload["winner"]
        params = dwell.params
        energy, k = best[winner]
        frequency = dwell.freqs[winner]
        total = sum(sum(bins) for bins in dwell.grid)
        normalized = normalized_energy(energy, total, dwell.length, dwell.shift, dwell.symbols)
        depth = params["depth"]
        # candidate entry of the refinement chain that this dwell belongs to
        owner = params.get("owner") if depth > 0 else None
        flags = self._alias_flags(frequency, dwell.length, normalized, owner,
                                  dwell.alias_test_off)
        if energy < self.threshold:
            flags |= 4
        accepted = flags == 0
        if accepted and depth == 0:
            if self.cand_count >= CANDIDATES:
                flags |= 8
                accepted = False
            else:
                owner = self.cand_count
                self.cand_count += 1
        if accepted:
            self.candidates[2 * owner] = dwell.length << 24 | frequency
            self.candidates[2 * owner + 1] = normalized
        words = [
            (OUT_RESULT, params["entry"] << 8 | depth << 4 | flags),
            (OUT_RESULT, winner << 12 | k),
            (OUT_RESULT, frequency & MASK16),
            (OUT_RESULT, dwell.length << 8 | frequency >> 16),
            (OUT_RESULT, energy & MASK16),
            (OUT_RESULT, energy >> 16),
            (OUT_RESULT, dwell.start & MASK16),
            (OUT_END, dwell.start >> 16),
        ]
        record = next(r for r in reversed(self.dwell_log) if r["start"] == dwell.start)
        record.update(winner=winner, k=k, energy=energy, frequency=frequency,
                      total=total, normalized=normalized, flags=flags, hyp=best,
                      alias_test_off=dwell.alias_test_off)
        packet = Packet("result", words, event.node)
        record["dropped"] = not self._egress_arrive(packet)
        # A dwell of a run that was stopped starts no dwell of the new run.
        if not dwell.refine or dwell.run_cleared or not self.ctrl & 1:
            return
        step = params["step"] // 4
        if accepted and depth < self.refine_depth and step:
            following = dict(params, depth=depth + 1, step=step,
                             base=(frequency - 8 * step) & MASK24, owner=owner)
        else:
            following, _ = self._select(params["entry"] + 1)
            if following is None:
                return
        node = self.timeline.node()
        self.timeline.constrain(event.payload["readout_end"], node, lo=0)
        self.timeline.constrain(event.node, node, hi=64)
        release = self._bank_free_node()
        if release is not None:
            self.timeline.constrain(release, node, lo=0)
        self._schedule("arm", node, params=following)

    def _on_reply(self, event):
        self._egress_arrive(event.payload["packet"])

    # egress

    def _egress_advance(self, node):
        """Retire packets that have surely left by node; bounds of the current end."""
        while self.egress_current is not None and self.egress_current.scheduled:
            lo, hi = self.timeline.bounds(node, self.egress_current.nodes[-1])
            if hi is not None and hi < 0:
                self._egress_pop()
            else:
                return lo, hi
        return None, None

    def _egress_pop(self, forced=False):
        finished = self.egress_current
        self.egress_current = None
        if self.egress_queue:
            self.egress_current = self.egress_queue.pop(0)
            self._egress_schedule(self.egress_current)
            if forced and self.egress_current.kind == "result":
                self.forced_end = finished.nodes[-1]

    def _egress_arrive(self, packet):
        """Packet offered to the egress; False when a result is dropped."""
        lo, _ = self._egress_advance(packet.arrival)
        if packet.kind == "result":
            last = self.last_result_packet
            if last is not None:
                if not last.scheduled:
                    self._counter(REG_RESULT_DROPS)
                    return False
                end_lo, end_hi = self.timeline.bounds(packet.arrival, last.nodes[-1])
                if end_lo is not None and end_lo >= MARGIN:
                    self._counter(REG_RESULT_DROPS)
                    return False
                if end_hi is None or end_hi > -MARGIN:
                    raise ModelError("result meets the end of the result before it")
            self.last_result_packet = packet
        if packet.kind == "reply" and self.forced_end is not None and not packet.swappable:
            after_lo, _ = self.timeline.bounds(self.forced_end, packet.arrival)
            if after_lo is None or after_lo < MARGIN:
                raise ModelError("reply meets a packet boundary during a wait")
        if self.egress_current is None:
            self.egress_current = packet
            self._egress_schedule(packet)
            return True
        if packet.kind == "reply" and any(p.kind == "result" for p in self.egress_queue):
            busy = not self.egress_current.scheduled or (lo is not None and lo >= MARGIN)
            if not busy and not packet.swappable:
                raise ModelError("reply meets a waiting result at a packet boundary")
            self.egress_queue.insert(0, packet)
        else:
            self.egress_queue.append(packet)
        return True

    def _egress_schedule(self, packet):
        """Give take times to the words the bench is ready for."""
        while not packet.scheduled:
            if self.ready_mode == 0 and self.allowance == 0:
                return
            cycles = EGRESS_WORD_CYCLES[1 if self.ready_mode == 0 else self.ready_mode]
            sources = [(self.last_word_node, 1, cycles), (self.ready_node, 0, cycles)]
            if not packet.nodes:
                sources.insert(0, (packet.arrival, 0, cycles))
            node = self.timeline.after(sources)
            packet.nodes.append(node)
            self.last_word_node = node
            self.expected.append(packet.words[len(packet.nodes) - 1])
            self.swappable.append(packet.swappable)
            self.alternatives.append(packet.alternatives[len(packet.nodes) - 1])
            self.words_taken.append(node)
            if self.ready_mode == 0:
                self.allowance -= 1
            if packet.scheduled and packet.kind == "result":
                self.result_ends.append(node)
            if packet.scheduled and packet.follower is not None:
                self.timeline.constrain(node, packet.follower, lo=0, hi=1)

    def _egress_unsure(self, node):
        """Words given take times that might come after node."""
        unsure = []
        for packet in [self.egress_current] + self.egress_queue:
            if packet is None:
                continue
            for word_node in packet.nodes:
                lo, hi = self.timeline.bounds(node, word_node)
                if hi is None or hi >= -4:
                    unsure.append((word_node, lo, hi))
        return unsure

    def ready(self, mode):
        """out_ready mode (directive 3)."""
        self._set_ready(mode, 0)

    def take(self, count):
        """Take exactly count more words, then hold out_ready low (directive 4)."""
        self._set_ready(0, count)

    def _set_ready(self, mode, allowance):
        if mode == self.ready_mode and mode and not allowance:
            return
        offset = self.cursor
        holding = mode != 1 or allowance
        self._sync("mode" if holding else "config", offset)
        node = self._node_at(offset)
        self._egress_advance(node)
        if holding and self._egress_unsure(node):
            raise ModelError("out_ready changes while words are still leaving")
        self.ready_mode = mode
        self.allowance = allowance
        self.ready_node = node
        if self.egress_current is not None:
            self._egress_schedule(self.egress_current)
            self._egress_advance(node)

    # waits, reset and end

    def wait_results(self, count):
        """Directive 2: until count result packets have ended since the start."""
        self._wait(lambda: len(self.result_ends) >= count,
                   lambda: self.result_ends[count - 1])

    def wait_words(self, count):
        """Directive 6: until count egress words have been taken since the start."""
        self._wait(lambda: len(self.words_taken) >= count,
                   lambda: self.words_taken[count - 1])

    def _wait(self, reached, node_of):

        def done():
            while (not reached() and self.egress_queue and self.egress_current is not None
                   and self.egress_current.scheduled):
                self._egress_pop(forced=True)
            return reached()

        self._run_pending(done)
        if not done():
            raise ModelError("wait for egress words that never come")
        target = node_of()
        if target is None:
            return
        sources = [(target, 1, None)]
        if self.last_accept is not None:
            sources.append((self.anchor, self.last_accept + 4, None))
        else:
            sources.append((self.anchor, self._accept_offset(), None))
        self._new_anchor(sources)

    def reset(self, cycles):
        """Directive 5: every state but the memories and the bench's own is lost."""
        offset = self.cursor
        self._sync("reset", offset)
        node = self._node_at(offset)
        self._egress_advance(node)
        gone = set()
        for packet in [self.egress_current] + self.egress_queue:
            if packet is None:
                continue
            for word_node in packet.nodes:
                lo, hi = self.timeline.bounds(node, word_node)
                if lo is not None and lo >= 0:
                    gone.add(word_node)
                elif hi is None or hi >= 0:
                    raise ModelError("reset meets a word that is leaving")
        if gone:
            keep = [i for i, n in enumerate(self.words_taken) if n not in gone]
            self.expected = [self.expected[i] for i in keep]
            self.swappable = [self.swappable[i] for i in keep]
            self.alternatives = [self.alternatives[i] for i in keep]
            self.words_taken = [self.words_taken[i] for i in keep]
            self.result_ends = [n for n in self.result_ends if n not in gone]
        self.words_taken = [None] * len(self.words_taken)
        self.result_ends = [None] * len(self.result_ends)
        self._reset_state()

    def finish(self):
        """Directive 9: let everything that is pending happen."""
        while True:
            self._run_pending()
            if self.egress_current is None:
                break
            if not self.egress_current.scheduled:
                raise ModelError("words are left in the egress at the end")
            self._egress_pop()
        if self.pending:
            raise ModelError("a held read is never issued")

    # queries for the case generator

    def results(self):
        return [r for r in self.dwell_log if "winner" in r]

    def pending_scan_window(self):
        """Bounds of the readout end, the scan start and the result of the
        pending winner relative to the next accepted word, from the end of
        its readout on."""
        offset = self._accept_offset()
        self._bound_scans()
        for event in self.pending:
            if event.kind == "result":
                nodes = {"readout_end": event.payload["readout_end"],
                         "scan": event.payload["scan"].node, "result": event.node}
                window = {}
                for name, node in nodes.items():
                    lo, hi = self._relative(node)
                    window[name] = (None if lo is None else lo - offset,
                                    None if hi is None else hi - offset)
                return window
        return None

    def pending_arm_window(self):
        """Bounds of the pending arming relative to the next accepted word."""
        offset = self._accept_offset()
        for event in self.pending:
            if event.kind == "arm":
                lo, hi = self._relative(event.node)
                return (None if lo is None else lo - offset,
                        None if hi is None else hi - offset)
        return None
