import math
from collections import deque, namedtuple
from dataclasses import dataclass

FRAME_BEATS = 384
CHANNELS = 128
PATHS = 12
TABLE_WORDS = 512
ONE = 0x4000
LATENCY = 7
EITHER_CYCLES = 96
NOISE_DEPTH = 8
VERSION = 2

UPDATE = "update"
REPHASE = "rephase"

DISCARD = "discard"
WAITING = "waiting"
ALIGNED = "aligned"

SINE = [math.floor(16384 * math.sin(2 * math.pi * r / 1024) + 0.5) for r in range(257)]

Job = namedtuple("Job", "cycle frame tag lane address path channel kind w e old new applied")
Output = namedtuple("Output", "cycle tdata tuser frame beat choices")


class ModelError(Exception):
    pass


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def cos_sin(theta):
    index = (theta & 0xFFFF) >> 6
    quadrant = index >> 8
    r = index & 0xFF
    if quadrant == 0:
        return SINE[256 - r], SINE[r]
    if quadrant == 1:
        return -SINE[r], SINE[256 - r]
    if quadrant == 2:
        return -SINE[256 - r], -SINE[r]
    return SINE[r], -SINE[256 - r]


def residual_phase(delay, channel):
    return (delay * (channel - 64)) & 0xFFFF


def lane_product(xr, xi, ar, ai):
    yr = saturate(round_shift(xr * ar - xi * ai, 12), 12)
    yi = saturate(round_shift(xr * ai + xi * ar, 12), 12)
    return yr, yi


def correlate(yr, yi, nr, ni):
    sr = 1 if nr >= 0 else -1
    si = 1 if ni >= 0 else -1
    return yr * sr + yi * si, yi * sr - yr * si


def pack_output(yr, yi):
    return ((yi & 0xFFF) << 12) | (yr & 0xFFF)


def unpack_sample(tdata, slot):
    return signed(tdata >> (16 * slot), 8), signed(tdata >> (16 * slot + 8), 8)


def checksum_words(tdata):
    return ((tdata & 0xFFFFFFFF) + ((tdata >> 32) & 0xFFFFFFFF) + (tdata >> 64)) & 0xFFFFFFFF


@dataclass(frozen=True)
class Config:
    mu: int = 2
    m: int = 0
    hold: bool = False
    delays: tuple = (0,) * PATHS

    @classmethod
    def from_registers(cls, loop, delays):
        return cls(
            mu=loop & 0xF,
            m=min((loop >> 4) & 0xF, 13),
            hold=bool((loop >> 8) & 1),
            delays=tuple(signed(d, 16) for d in delays),
        )

    def with_delay(self, path, delay):
        delays = list(self.delays)
        delays[path] = signed(delay, 16)
        return Config(self.mu, self.m, self.hold, tuple(delays))


# the ring node resets LOOP to 0x0102, so the loop is held until a write clears the hold
RING_RESET = Config(hold=True)


@dataclass
class Status:
    frame_error: bool = False
    noise_error: bool = False
    queue_overflow: bool = False
    locked: bool = False
    bist_mode: bool = False
    init_busy: bool = False

    def word(self):
        return (self.init_busy | self.frame_error << 1 | self.noise_error << 2
                | self.queue_overflow << 3 | self.bist_mode << 4 | self.locked << 5)


class CeqModel:
    queue_depth = 2

    def __init__(self, lanes=4, config=None):
        if lanes not in (3, 4):
            raise ValueError("lanes must be 3 or 4")
        self.lanes = lanes
        self.identity = 0xCE00 | VERSION << 4 | lanes
        self.sweep = 8 if lanes == 4 else 6
        self.target = self.sweep * 256
        self.frame_modulus = self.sweep << 13
        self.slots = [self._slots(beat) for beat in range(FRAME_BEATS)]
        self.ring_copy = config or RING_RESET
        self.status = Status()
        self.jobs = []
        self.reset()

    def _slots(self, beat):
        channel = beat // 3
        group = beat % 3
        slots = []
        for slot in range(4):
            path = 4 * group + slot
            if self.lanes == 4:
                lane, address = slot, beat
                phase = 4 * (address % 2) + lane
            else:
                lane, address = path % 3, 4 * channel + path // 3
                phase = 3 * (address % 2) + lane
            slots.append((slot, lane, address, path, channel, phase))
        return slots

    # events

    def reset(self, config=None):
        if config is not None:
            self.ring_copy = config
        self.status = Status()
        self._initialize()

    def memory_test(self):
        self._initialize()

    def write_config(self, config):
        self.ring_copy = config

    def ring_reset(self):
        self.ring_copy = RING_RESET

    def clear_status(self):
        self.status.frame_error = False
        self.status.noise_error = False
        self.status.queue_overflow = False

    def _initialize(self):
        lanes = range(self.lanes)
        self.tracked = [[(ONE, 0)] * TABLE_WORDS for _ in lanes]
        self.applied = [[(ONE, 0)] * TABLE_WORDS for _ in lanes]
        self.sums = [[None] * TABLE_WORDS for _ in lanes]
        self.counts = [[0] * TABLE_WORDS for _ in lanes]
        self.lengths = [[0] * TABLE_WORDS for _ in lanes]
        self.handovers = [[None] * TABLE_WORDS for _ in lanes]
        self.delays = [[0] * TABLE_WORDS for _ in lanes]
        self.config = self.ring_copy
        self.tag = 0
        self.armed = [False] * self.sweep
        self.held = [True] * self.sweep
        self.rephase_due = True
        self.rephase_active = False
        self.rephase_frame = 0
        self.locked = False
        self.position = 0
        self.frame = 0
        self.next_frame = 0
        self.noise_state = DISCARD
        self.noise_queue = deque()
        self.noise = (0, 0)
        self.aligned = False
        self.cleared = False
        self.pending = deque()
        self.last_accept = -(1 << 60)
        self.max_queue = 0
        self.status.locked = False

    # overridable engine steps

    def exponent(self, power):
        exponent = 20
        while power > 1 << exponent:
            exponent += 2
        return exponent

    def correlation_exponent(self, wr, wi):
        if not (-8192 <= wr < 8192 and -8192 <= wi < 8192):
            return 27
        exponent = 14
        while wr * wr + wi * wi > 3 << (exponent - 1):
            exponent += 1
        return exponent

    # The second bound keeps |w|^2 / 2^(s + 10) at or below 1.5, so the error factor of an update stays between
    # -1/2 and 1 from any state.
    def step_shift(self, tracked, w, mu):
        tr, ti = tracked
        return max(self.exponent(tr * tr + ti * ti) + mu - 16, self.correlation_exponent(*w) - 10)

    def floor(self, tracked, updated):
        ur, ui = updated
        if ur * ur + ui * ui < 1 << 20:
            tr, ti = tracked
            return saturate(-ti, 16), tr
        return updated

    def derotate(self, nr, ni, cos, sin):
        return round_shift(nr * cos + ni * sin, 14), round_shift(ni * cos - nr * sin, 14)

    def loop_update(self, total, tracked, cos, sin, config):
        nr = saturate(total[0] >> config.m, 16)
        ni = saturate(total[1] >> config.m, 16)
        wr, wi = self.derotate(nr, ni, cos, sin)
        er = self.target - wr
        ei = -wi
        pr = saturate((er * wr + ei * wi) >> 10, 16)
        pi = saturate((ei * wr - er * wi) >> 10, 16)
        tr, ti = tracked
        qr = pr * tr - pi * ti
        qi = pr * ti + pi * tr
        shift = self.step_shift(tracked, (wr, wi), config.mu)
        ur = saturate(tr + round_shift(qr, shift), 16)
        ui = saturate(ti + round_shift(qi, shift), 16)
        return self.floor(tracked, (ur, ui)), (wr, wi), (er, ei)

    def apply_phase(self, tracked, cos, sin):
        tr, ti = tracked
        return (saturate(round_shift(tr * cos - ti * sin, 14), 16),
                saturate(round_shift(tr * sin + ti * cos, 14), 16))

    def update_allowed(self, phase):
        return self.armed[phase]

    def check_window(self, lane, address, length, delay):
        total = self.sums[lane][address]
        if total is None:
            raise ModelError(f"lane {lane} address {address}: update from an undefined sum")
        if self.counts[lane][address] != length or self.lengths[lane][address] != length:
            raise ModelError(f"lane {lane} address {address}: window of "
                             f"{self.counts[lane][address]} frames reached the engine, "
                             f"{length} expected")
        if total[2] != delay:
            raise ModelError(f"lane {lane} address {address}: sum gathered under delay "
                             f"{total[2]}, de-rotated with {delay}")

    # beat

    def present(self, cycle, sample=None, noise=None):
        self.cleared = False
        beat = None
        if sample is not None:
            beat = self._framing(sample[1])
        if noise is not None and self.locked:
            self._noise_in(noise[0], noise[1])
        if beat is None:
            return None
        if beat % 3 == 0:
            self._noise_out(beat)
        if beat == 0:
            self._arm()
        return self._lanes(cycle, beat, sample[0], sample[1])

    def _framing(self, tuser):
        if not self.locked:
            if not tuser:
                return None
            self.locked = True
            self.status.locked = True
            self._frame_start()
            return 0
        if self.position == FRAME_BEATS - 1:
            if tuser:
                self._frame_start()
                return 0
            self._framing_error()
            self._unlock()
            return None
        if tuser:
            self._framing_error()
            self._frame_start()
            return 0
        self.position += 1
        return self.position

    def _frame_start(self):
        self.position = 0
        self.frame = self.next_frame
        self.next_frame = (self.frame + 1) % self.frame_modulus

        if self.rephase_active:
            self.held[self.rephase_frame] = False
            self.rephase_frame += 1
            if self.rephase_frame == self.sweep:
                self.rephase_active = False

        if self.frame % self.sweep:
            return
        applied = self.ring_copy
        if applied.m != self.config.m or applied.delays != self.config.delays:
            self._clear_armed()
        if applied.delays != self.config.delays:
            self.rephase_due = True
        self.config = applied
        self.tag ^= 1
        if self.rephase_due:
            self.rephase_due = False
            self.rephase_active = True
            self.rephase_frame = 0
            self.held = [True] * self.sweep

    def _clear_armed(self):
        self.armed = [False] * self.sweep
        self.cleared = True

    def _abandon_rephase(self):
        if self.rephase_active:
            self.rephase_active = False
            self.rephase_due = True
            self.held = [True] * self.sweep

    def _framing_error(self):
        self.status.frame_error = True
        self._clear_armed()
        self._abandon_rephase()

    def _unlock(self):
        self.locked = False
        self.status.locked = False
        self._clear_armed()
        self._abandon_rephase()
        self.noise_state = DISCARD
        self.noise_queue.clear()

    def _noise_error(self):
        self.status.noise_error = True
        self._clear_armed()
        self.noise_state = DISCARD
        self.noise_queue.clear()

    def _noise_in(self, data, tuser):
        entry = (signed(data, 8), signed(data >> 8, 8), bool(tuser))
        if self.noise_state == DISCARD:
            if tuser:
                self.noise_queue.append(entry)
                self.noise_state = WAITING
            return
        if len(self.noise_queue) >= NOISE_DEPTH:
            self._noise_error()
            return
        self.noise_queue.append(entry)

    def _noise_out(self, beat):
        if beat == 0:
            self.aligned = False
            if self.noise_state == WAITING:
                self.noise_state = ALIGNED
        if self.noise_state != ALIGNED:
            return
        if not self.noise_queue:
            self._noise_error()
            return
        nr, ni, tuser = self.noise_queue.popleft()
        if tuser != (beat == 0):
            self._noise_error()
            return
        self.noise = (nr, ni)
        if beat == 0:
            self.aligned = True

    def _arm(self):
        if self.cleared or not self.aligned:
            return
        length = self.sweep << self.config.m
        for phase in range(self.sweep):
            if not self.held[phase] and (self.frame - phase - 1) % length == 0:
                self.armed[phase] = True

    def _lanes(self, cycle, beat, tdata, tuser):
        frame = self.frame
        length = self.sweep << self.config.m
        nr, ni = self.noise
        result = 0
        choices = None
        for slot, lane, address, path, channel, phase in self.slots[beat]:
            xr, xi = unpack_sample(tdata, slot)
            ar, ai = self.applied[lane][address]
            yr, yi = lane_product(xr, xi, ar, ai)
            word = pack_output(yr, yi)
            result |= word << (24 * slot)

            defined = self.noise_state == ALIGNED
            handover = self.handovers[lane][address]
            if handover is not None and cycle - handover[0] < EITHER_CYCLES:
                old = lane_product(xr, xi, *handover[1])
                if old != (yr, yi):
                    if choices is None:
                        choices = [None] * 4
                    choices[slot] = (word, pack_output(*old))
                    defined = False

            # sums carry the delay of the coefficients that produced them, or None if mixed
            qr, qi = correlate(yr, yi, nr, ni)
            delay = self.delays[lane][address]
            if (frame - phase - 1) % length == 0:
                self.sums[lane][address] = (qr, qi, delay) if defined else None
                self.counts[lane][address] = 1
                self.lengths[lane][address] = length
            else:
                total = self.sums[lane][address]
                if total is not None and defined:
                    if total[2] != delay:
                        delay = None
                    self.sums[lane][address] = (wrap32(total[0] + qr), wrap32(total[1] + qi), delay)
                else:
                    self.sums[lane][address] = None
                self.counts[lane][address] += 1

            if self.rephase_active and phase == self.rephase_frame:
                self._job(cycle, lane, address, path, channel, REPHASE)
            elif (frame - phase) % length == 0 and self.update_allowed(phase):
                self.check_window(lane, address, length, self.config.delays[path])
                self._job(cycle, lane, address, path, channel, UPDATE)

        if choices is not None:
            choices = [c if c is not None else ((result >> (24 * k)) & 0xFFFFFF,)
                       for k, c in enumerate(choices)]
        return Output(cycle + LATENCY, result, bool(tuser), frame, beat, choices)

    # engine

    def _queue(self, cycle):
        # A job occupies the queue from its hand-over cycle up to and including the cycle
        # in which the engine accepts it, and the engine accepts one job every second cycle.
        while self.pending and self.pending[0] < cycle:
            self.pending.popleft()
        if len(self.pending) >= self.queue_depth:
            self.status.queue_overflow = True
            return False
        accept = max(cycle + 1, self.last_accept + 2)
        self.last_accept = accept
        self.pending.append(accept)
        self.max_queue = max(self.max_queue, len(self.pending))
        return True

    def _job(self, cycle, lane, address, path, channel, kind):
        # the three-lane hand-overs are placed at port beats, so their spacing is not modelled
        if self.lanes == 4 and not self._queue(cycle):
            return
        config = self.config
        old = self.tracked[lane][address]
        cos, sin = cos_sin(residual_phase(config.delays[path], channel))
        w = e = None
        new = old
        if kind == UPDATE and not config.hold:
            new, w, e = self.loop_update(self.sums[lane][address], old, cos, sin, config)
        applied = self.apply_phase(new, cos, sin)
        self.handovers[lane][address] = (cycle, self.applied[lane][address])
        self.tracked[lane][address] = new
        self.applied[lane][address] = applied
        self.delays[lane][address] = config.delays[path]
        self.jobs.append(Job(cycle, self.frame, self.tag, lane, address, path, channel, kind, w, e,
                             old, new, applied))

    # views

    def entry(self, path, channel):
        if self.lanes == 4:
            return path % 4, 3 * channel + path // 4
        return path % 3, 4 * channel + path // 3

    def coefficient(self, path, channel):
        lane, address = self.entry(path, channel)
        return self.tracked[lane][address], self.applied[lane][address]
