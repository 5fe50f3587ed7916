import math

from ceq_model import CHANNELS, FRAME_BEATS, PATHS, checksum_words, round_shift, saturate

SEED = 0x2545F491


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def cable(path):
    angle = 2 * math.pi * (30 * path + 15) / 360
    return math.floor(8192 * math.cos(angle) + 0.5), math.floor(8192 * math.sin(angle) + 0.5)


def through_cable(nr, ni, kr, ki):
    xr = saturate(round_shift(nr * kr - ni * ki, 14), 8)
    xi = saturate(round_shift(nr * ki + ni * kr, 14), 8)
    return xr, xi


def pack_samples(samples):
    tdata = 0
    for slot, (xr, xi) in enumerate(samples):
        tdata |= (((xi & 0xFF) << 8) | (xr & 0xFF)) << (16 * slot)
    return tdata


def pack_noise(nr, ni):
    return ((ni & 0xFF) << 8) | (nr & 0xFF)


def build_frame(noise, path_samples):
    beats = []
    for beat in range(FRAME_BEATS):
        channel, group = divmod(beat, 3)
        beats.append(pack_samples([path_samples[channel][4 * group + slot] for slot in range(4)]))
    return beats, [pack_noise(*n) for n in noise]


class ConvergeCase:
    def __init__(self, cables=None):
        self.state = SEED
        self.cables = cables or [cable(path) for path in range(PATHS)]

    def frame(self):
        noise = []
        samples = []
        for _ in range(CHANNELS):
            self.state = xorshift32(self.state)
            nr, ni = byte(self.state), byte(self.state >> 8)
            noise.append((nr, ni))
            samples.append([through_cable(nr, ni, kr, ki) for kr, ki in self.cables])
        return build_frame(noise, samples)


class ConstantCase:
    def __init__(self, noise, sample):
        self.beats, self.noise = build_frame([noise] * CHANNELS, [[sample] * PATHS] * CHANNELS)

    def frame(self):
        return self.beats, self.noise


# full rate, with the noise sample of channel c in the cycle of beat 3c
class Driver:
    def __init__(self, model, cycle=0):
        self.model = model
        self.cycle = cycle
        self.beats = 0
        self.checksums = []

    def advance(self, cycles):
        self.cycle += cycles

    def present(self, tdata, tuser, noise=None):
        output = self.model.present(self.cycle, (tdata, tuser), noise)
        self.beats += 1
        if self.model.lanes == 3 and self.beats % 3 == 0:
            self.cycle += 2
        else:
            self.cycle += 1
        return output

    def run_frame(self, frame, end=FRAME_BEATS):
        beats, noise = frame
        checksum = 0
        outputs = 0
        for beat in range(end):
            word = (noise[beat // 3], beat == 0) if beat % 3 == 0 else None
            output = self.present(beats[beat], beat == 0, word)
            if output is None:
                continue
            if output.choices is not None:
                raise AssertionError(f"beat {beat} may use either coefficient")
            checksum = (checksum + checksum_words(output.tdata)) & 0xFFFFFFFF
            outputs += 1
        if end == FRAME_BEATS and outputs == FRAME_BEATS:
            self.checksums.append(checksum)
        return checksum

    def run(self, case, frames):
        for _ in range(frames):
            self.run_frame(case.frame())
