import dataclasses

# SCRIPT RECORD CODES
OP_END = 0x00
OP_FRAME = 0x01
OP_WAIT = 0x02
OP_WAIT_ANNOUNCED = 0x03
OP_WAIT_DONE = 0x04
OP_RESET = 0x05
OP_RESET_ASSERT = 0x06
OP_RESET_RELEASE = 0x07
OP_RELEASE = 0x08
OP_SNOOP_FRAME = 0x09
OP_WAIT_FILLED = 0x0A
OP_SNOOP_LINE = 0x0B
OP_HOLD = 0x0C
OP_KNOB = 0x0D
OP_RING = 0x0E
OP_WAIT_SOP = 0x0F
OP_WAIT_ACKS = 0x10
OP_SETTLE = 0x11
OP_CLEAR_COUNTS = 0x12
OP_MARK = 0x13
OP_WAIT_ISSUED = 0x14
OP_IGNORED = 0x15
OP_WAIT_DECIDED = 0x16
OP_WAIT_READS = 0x17
OP_CHECK_RATE = 0x18
OP_CHECK_FILLS = 0x19
OP_WAIT_PHASE = 0x1A
OP_CHECK_FILL = 0x1B
OP_TALLY = 0x1C

# RESET MASK BITS
RESET_CORE = 0x01
RESET_RING = 0x20


def reset_port(port):
    return 0x02 << port


# TESTBENCH KNOBS
KNOB_LATENCY_NS = 1
KNOB_JITTER_NS = 2
KNOB_SNOOP_MODE = 3
KNOB_SNOOP_RATE_PCT = 4
KNOB_SNOOP_BANK = 5
KNOB_SNOOP_AVOID_FRAME = 6
KNOB_RD_READY_PCT = 7
KNOB_FILL_ORDER = 8
KNOB_GEN_SAMPLE = 9
KNOB_RACE_OFFSET = 10
KNOB_MEASURE = 11
KNOB_FILL_BURST = 12
KNOB_TIMEOUT_US = 13
KNOB_COMPARE_PORTS = 14
KNOB_SNOOP_TAG = 15
KNOB_RELEASE_ON_ACK = 16
KNOB_READ_STREAK = 17
KNOB_BANK_HOLD = 18
KNOB_FILL_HOLD = 19
KNOB_FILL_STREAM = 20
KNOB_SNOOP_TARGET = 21
KNOB_RING_CLOCK = 22
KNOB_READ_ONCE = 23
KNOB_STREAM_BANKS = 24
KNOB_STREAM_AVOID = 25
KNOB_FILL_KEEP = 26
KNOB_STREAM_SPREAD = 27
KNOB_TURN_STREAM = 28
KNOB_TURN_INSERT = 29

SNOOP_OFF = 0
SNOOP_RANDOM = 1
SNOOP_BANK = 2
SNOOP_RECENT = 3
SNOOP_TARGET = 4

SAME_BANK = 1
OTHER_BANK = 2

TALLY_OPEN = 0
TALLY_TRIAL = 1
TALLY_CLOSE = 2

MEASURE_PORTS = 0x1
MEASURE_FILLS = 0x2
MEASURE_SNOOPS = 0x4
MEASURE_COMPARE = 0x8

# FRAME FLAGS (record field a)
COMMIT = 1
ABORT = 2
FLAG_HOLD = 0x10
FLAG_LATENCY = 0x20
FLAG_RACE = 0x40
FLAG_STRICT = 0x80

# RING EXPECTATION KINDS
RING_NONE = 0
RING_EXACT = 1
RING_MIN = 2
RING_SUM_READS = 3
RING_SNOOP_RANGE = 4

# EXPECTED FRAME STATUS
MUST = 0
NEVER = 1
OPEN = 2

NODE_ID = 1
ENGINE_ID = 0x7E01
REG_ID = 0x00
REG_SCRATCH = 0x01
REG_CONTROL = 0x02
REG_FETCH = 0x10
REG_RECALL = 0x11
REG_SNOOP_HIT = 0x12
REG_SHARE = 0x13
REG_FRAME = 0x14
REG_ABORT = 0x18

# A port reset drops announces while its discard counter is below this
DISCARD_WITHHOLD = 768
ANNOUNCE_CREDITS = 16
SYNC_PS = 20000


def encode(op, a=0, b=0, c=0, d=0):
    return (op << 120) | (a << 112) | (b << 96) | (c << 64) | d


def frame_beats(nbytes):
    """Beats and empty bytes of the end beat for a frame of nbytes."""
    beats = (nbytes + 15) // 16
    return beats, beats * 16 - nbytes


def frame_lines(nbytes):
    return (nbytes + 63) // 64


def vtab_set(line):
    fold = 0
    for shift in (0, 10, 20, 30):
        fold ^= (line >> shift) & 0x3FF
    return fold


def vtab_tag(line):
    return (line >> 10) & 0x1FF


MASK64 = (1 << 64) - 1


def line_word(line, generation, index):
    """32-bit word of a line in the memory model: generation, then a check."""
    x = (line * 0x9E3779B97F4A7C15) & MASK64
    x ^= (generation * 0xC2B2AE3D27D4EB4F) & MASK64
    x ^= (index * 0x165667B19E3779F9) & MASK64
    x ^= x >> 29
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 32
    return ((generation & 0xFFFF) << 16) | (x & 0xFFFF)


@dataclasses.dataclass
class Frame:
    ident: int
    port: int
    nbytes: int
    address: int
    decision: int
    status: int = MUST
    run: int = 0
    held: bool = False

    @property
    def beats(self):
        return frame_beats(self.nbytes)[0]

    @property
    def empty(self):
        return frame_beats(self.nbytes)[1]


class PortState:
    def __init__(self):
        self.frames = []
        self.quiet = 0
        self.run = None
        self.reset_held = False
        self.reset_synced = False
        self.held = []
        self.held_announced = False
        self.quiet_since_done = True


class ReferenceModel:
    """Walks a script and gives the expected outcome at the engine's ports."""

    def __init__(self):
        self.frames = []
        self.ports = [PortState() for _ in range(4)]
        self.runs = {}
        self.scratch = 0
        self.frame_count = [0] * 4
        self.abort_count = [0] * 4
        self.pending_frames = [0] * 4
        self.pending_aborts = [0] * 4
        self.counts_valid = True

    # RESETS
    def open_run(self, port):
        state = self.ports[port]
        if state.run is None:
            state.run = len(self.runs) + 1
            self.runs[state.run] = 0
        self.runs[state.run] += 1
        for ident in state.frames[state.quiet:]:
            frame = self.frames[ident]
            if frame.status == MUST:
                frame.status = OPEN
                frame.run = state.run

    def assert_reset(self, mask):
        if mask & RESET_CORE:
            # Frames announced after a core reset alone are all sent
            for port in range(4):
                state = self.ports[port]
                was_open = state.run is not None
                self.open_run(port)
                if not was_open and not mask & reset_port(port):
                    state.run = None
            self.frame_count = [0] * 4
            self.abort_count = [0] * 4
            self.pending_frames = [0] * 4
            self.pending_aborts = [0] * 4
            self.counts_valid = True
        for port in range(4):
            if mask & reset_port(port):
                self.open_run(port)
                state = self.ports[port]
                state.reset_held = True
                state.reset_synced = False
                state.held_announced = False
                state.held = []
                self.counts_valid = False
        if mask & RESET_RING:
            self.scratch = 0

    def release_reset(self, mask):
        for port in range(4):
            if mask & reset_port(port):
                self.resolve_held(port)
                state = self.ports[port]
                state.reset_held = False
                state.reset_synced = False

    def resolve_held(self, port):
        """Announces made while the port was held in reset.

        When the script waited for the scheduler to stall, the first
        announces are dropped for certain.  The discard counter then holds
        back the credits, so the rest follow only after the decisions are
        released and reach the engine as new descriptors.  Whether the
        credit of the announce that takes the counter to 768 is held back
        is left open, so that one announce may go either way.
        """
        state = self.ports[port]
        if not state.held:
            return
        certain = state.held_announced and state.quiet_since_done
        limit = ANNOUNCE_CREDITS + DISCARD_WITHHOLD - 1
        for position, ident in enumerate(state.held, start=1):
            frame = self.frames[ident]
            frame.held = False
            if not certain:
                frame.status = OPEN if frame.decision == COMMIT else NEVER
                frame.run = state.run
                continue
            if not frame_decision_held(frame):
                raise ValueError(f"frame {ident}: decisions of a held reset must be held")
            if position <= limit:
                frame.status = NEVER
            elif position == limit + 1:
                frame.status = OPEN if frame.decision == COMMIT else NEVER
                self.runs[len(self.runs) + 1] = 1
                frame.run = len(self.runs)
            else:
                frame.status = MUST if frame.decision == COMMIT else NEVER
        state.held = []

    # SCRIPT
    def add_frame(self, port, nbytes, address, decision, flags):
        frame = Frame(len(self.frames), port, nbytes, address, decision)
        frame.flags = flags
        self.frames.append(frame)
        state = self.ports[port]
        state.frames.append(frame.ident)
        if decision == ABORT:
            frame.status = NEVER
        if state.reset_held and state.reset_synced:
            frame.held = True
            state.held.append(frame.ident)
            self.counts_valid = False
            return frame
        state.quiet_since_done = False
        if state.run is not None and frame.status == MUST:
            frame.status = OPEN
            frame.run = state.run
        if frame.status == MUST:
            self.pending_frames[port] += 1
        elif frame.status == NEVER and state.run is None and not state.reset_held:
            self.pending_aborts[port] += 1
        else:
            self.counts_valid = False
        return frame

    def done(self, mask=0xF):
        for port, state in enumerate(self.ports):
            if not mask & (1 << port):
                continue
            state.quiet = len(state.frames)
            state.quiet_since_done = True
            self.frame_count[port] += self.pending_frames[port]
            self.abort_count[port] += self.pending_aborts[port]
            self.pending_frames[port] = 0
            self.pending_aborts[port] = 0

    def ring(self, record):
        flags, node, register, data = record["flags"], record["node"], record["register"], record["data"]
        if node != NODE_ID or flags & 0x2:
            return RING_NONE, 0
        if flags & 0x1:
            if register == REG_SCRATCH:
                self.scratch = data
            if register == REG_CONTROL and data & 1:
                self.frame_count = [0] * 4
                self.abort_count = [0] * 4
                self.counts_valid = True
            return RING_NONE, 0
        if register == REG_ID:
            return RING_EXACT, ENGINE_ID
        if register == REG_SCRATCH:
            return RING_EXACT, self.scratch
        if register == REG_CONTROL:
            return RING_EXACT, 0
        settled = not any(self.pending_frames) and not any(self.pending_aborts)
        if REG_FRAME <= register < REG_FRAME + 4:
            if not self.counts_valid or not settled:
                return RING_NONE, 0
            return RING_EXACT, self.frame_count[register - REG_FRAME] & 0xFFFF
        if REG_ABORT <= register < REG_ABORT + 4:
            if not self.counts_valid or not settled:
                return RING_NONE, 0
            return RING_EXACT, self.abort_count[register - REG_ABORT] & 0xFFFF
        if register in (REG_FETCH, REG_SNOOP_HIT, REG_SHARE) and record.get("exact") is not None:
            return RING_EXACT, record["exact"]
        if register == REG_FETCH:
            return RING_NONE, 0
        if register == REG_RECALL:
            return RING_SUM_READS, 0
        if register == REG_SNOOP_HIT:
            return RING_SNOOP_RANGE, record.get("minimum", 0)
        if register == REG_SHARE:
            return RING_MIN, record.get("minimum", 0)
        return RING_EXACT, 0

    def run(self, script):
        """Walk the script and return per-port expected frame lists."""
        for record in script:
            op = record["op"]
            if op == OP_FRAME:
                frame = self.add_frame(record["port"], record["bytes"], record["address"],
                                       record["decision"], record["flags"])
                record["ident"] = frame.ident
            elif op in (OP_WAIT, OP_SETTLE):
                for state in self.ports:
                    if state.reset_held and record["ps"] >= SYNC_PS:
                        state.reset_synced = True
                if op == OP_SETTLE:
                    for state in self.ports:
                        state.run = None
            elif op == OP_WAIT_ANNOUNCED:
                for port, state in enumerate(self.ports):
                    if record["mask"] & (1 << port) and state.reset_held and state.reset_synced:
                        state.held_announced = True
            elif op == OP_WAIT_DONE:
                self.done(record.get("mask", 0xF))
            elif op == OP_RESET:
                self.assert_reset(record["mask"])
                self.release_reset(record["mask"])
            elif op == OP_RESET_ASSERT:
                self.assert_reset(record["mask"])
            elif op == OP_RESET_RELEASE:
                self.release_reset(record["mask"])
            elif op == OP_RING:
                kind, value = self.ring(record)
                record["expect_kind"] = kind
                record["expect"] = value
        for port, state in enumerate(self.ports):
            for ident in state.frames:
                if self.frames[ident].held:
                    raise ValueError(f"frame {ident}: port {port} reset never released")
        return [[self.frames[ident] for ident in state.frames] for state in self.ports]


def frame_decision_held(frame):
    return bool(frame.flags & FLAG_HOLD)


def expected_frames(script):
    model = ReferenceModel()
    ports = model.run(script)
    return ports, model.runs
