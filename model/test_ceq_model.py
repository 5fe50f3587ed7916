import cmath
import copy
import math
from collections import Counter

import pytest

from ceq_model import (
    FRAME_BEATS, ONE, PATHS, REPHASE, RING_RESET, SINE, UPDATE, CeqModel, Config, ModelError,
    checksum_words, correlate, cos_sin, lane_product, residual_phase, round_shift, saturate,
)
from gen_converge import OUTPUT, checksums
from stimulus import ConstantCase, ConvergeCase, Driver, cable

CONVERGE_FRAMES = 96


def continue_from(state, cls=CeqModel):
    model, driver, case = state
    jobs = model.jobs
    model.jobs = []
    clone = copy.deepcopy(model)
    model.jobs = jobs
    clone.__class__ = cls
    return clone, Driver(clone, driver.cycle), copy.deepcopy(case)


def run(driver, case, frames):
    for _ in range(frames):
        driver.run_frame(case.frame())


def updates(model, first, last):
    return [job for job in model.jobs if job.kind == UPDATE and first <= job.frame <= last]


def mean_error(jobs):
    return sum(abs(complex(*job.e)) for job in jobs) / len(jobs)


def mean_correlation(jobs):
    return sum(complex(*job.w) for job in jobs) / len(jobs)


def degrees(value):
    return math.degrees(cmath.phase(value))


@pytest.fixture(scope="module")
def converged():
    model = CeqModel(config=Config(mu=1, m=0))
    driver = Driver(model)
    case = ConvergeCase()
    run(driver, case, CONVERGE_FRAMES)
    return model, driver, case


# variants of single rules, to show that each check fails on the rule it guards

class PlainStep(CeqModel):
    def loop_update(self, total, tracked, cos, sin, config):
        wr, wi = self.derotate(total[0] >> config.m, total[1] >> config.m, cos, sin)
        er, ei = self.target - wr, -wi
        tr, ti = tracked
        shift = 12 + config.mu
        ur = saturate(tr + round_shift(er * tr - ei * ti, shift), 16)
        ui = saturate(ti + round_shift(er * ti + ei * tr, shift), 16)
        return (ur, ui), (wr, wi), (er, ei)


class NoDerotation(CeqModel):
    def derotate(self, nr, ni, cos, sin):
        return nr, ni


class NoArming(CeqModel):
    def update_allowed(self, phase):
        return True


class ArmedAfterReset(CeqModel):
    def _initialize(self):
        super()._initialize()
        self.armed = [True] * self.sweep
        self.held = [False] * self.sweep
        self.rephase_due = False


class NoFloor(CeqModel):
    def floor(self, tracked, updated):
        return updated


class SingleEntryQueue(CeqModel):
    queue_depth = 1


class FirstBoundAlone(CeqModel):
    def step_shift(self, tracked, w, mu):
        tr, ti = tracked
        return self.exponent(tr * tr + ti * ti) + mu - 16


class ExponentRoundedDown(FirstBoundAlone):
    def exponent(self, power):
        exponent = 20
        while 1 << (exponent + 2) <= power:
            exponent += 2
        return exponent


# arithmetic

def test_lane_product_rounds_and_saturates():
    assert lane_product(17, -5, ONE, 0) == (68, -20)
    assert lane_product(-128, 127, ONE, 0) == (-512, 508)
    assert round_shift(2048, 12) == 1
    assert round_shift(-2048, 12) == 0
    assert round_shift(-2049, 12) == -1
    assert lane_product(-128, -128, -32768, 32767) == (2047, 0)
    assert lane_product(127, 127, 32767, 32767) == (0, 2032)
    assert lane_product(-128, 127, 32767, 32767)[1] == saturate(round_shift(-128 * 32767 + 127 * 32767, 12), 12)


def test_correlation_takes_zero_as_positive():
    assert correlate(100, -30, 0, 0) == (70, -130)
    assert correlate(100, -30, -1, 5) == (-130, -70)


def test_sine_table():
    assert SINE[0] == 0 and SINE[128] == 11585 and SINE[256] == 16384
    for r in range(257):
        exact = 16384 * math.sin(2 * math.pi * r / 1024)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6, r
    assert cos_sin(0) == (16384, 0)
    assert cos_sin(0x4000) == (0, 16384)
    assert cos_sin(0x8000) == (-16384, 0)
    assert cos_sin(0xC000) == (0, -16384)
    for index in range(1024):
        cos, sin = cos_sin(index << 6)
        angle = 2 * math.pi * index / 1024
        assert abs(cos - 16384 * math.cos(angle)) <= 0.5
        assert abs(sin - 16384 * math.sin(angle)) <= 0.5


def test_residual_phase():
    assert residual_phase(0x0100, 0) == 0xC000
    assert residual_phase(0x0100, 64) == 0
    assert residual_phase(-1, 127) == 0xFFC1


def test_even_exponent():
    model = CeqModel()
    assert model.exponent(0) == 20
    assert model.exponent(1 << 20) == 20
    assert model.exponent((1 << 20) + 1) == 22
    assert model.exponent(1 << 28) == 28
    assert model.exponent(32767 ** 2) == 30
    assert model.exponent(32768 ** 2) == 30
    assert model.exponent(2 * 32768 ** 2) == 32


def test_half_turn_regimes_of_a_single_update():
    model = CeqModel()
    results = {}
    for mu in (0, 1, 2):
        new, w, e = model.loop_update((-2048, 0), (ONE, 0), 16384, 0, Config(mu=mu))
        assert w == (-2048, 0) and e == (4096, 0)
        results[mu] = new
    assert results == {0: (-ONE, 0), 1: (0, ONE), 2: (ONE // 2, 0)}


# convergence

def convergence_faults(model):
    faults = []
    first = updates(model, 8, 15)
    last = updates(model, CONVERGE_FRAMES - 8, CONVERGE_FRAMES - 1)
    if mean_error(last) > 0.2 * mean_error(first):
        faults.append("mean error")
    for path in range(PATHS):
        correlation = mean_correlation([job for job in last if job.path == path])
        if abs(degrees(correlation)) > 3 or abs(correlation) < 0.85 * model.target:
            faults.append(path)
            continue
        kr, ki = cable(path)
        gain = sum(complex(*model.coefficient(path, c)[1]) for c in range(128)) * complex(kr, ki)
        if abs(degrees(gain)) > 3:
            faults.append(path)
    return faults


def test_converges_from_every_phase(converged):
    model, driver, _ = converged
    assert not model.status.frame_error and not model.status.noise_error

    start = [degrees(mean_correlation([job for job in updates(model, 8, 15) if job.path == path]))
             for path in range(PATHS)]
    assert max(start) > 160 and min(start) < -160
    assert convergence_faults(model) == []


def test_plain_step_fails_beyond_quarter_turn():
    model = PlainStep(config=Config(mu=1, m=0))
    run(Driver(model), ConvergeCase(), CONVERGE_FRAMES)
    faults = convergence_faults(model)
    assert 5 in faults and 6 in faults


def spread(model):
    deviation = 0.0
    for path in range(PATHS):
        kr, ki = cable(path)
        gains = [complex(*model.coefficient(path, c)[1]) * complex(kr, ki) for c in range(128)]
        centre = sum(gains) / len(gains)
        deviation += sum(abs(g - centre) ** 2 for g in gains) / len(gains) / abs(centre) ** 2
    return math.sqrt(deviation / PATHS)


def test_longer_window_converges_tighter(converged):
    model, driver, case = continue_from(converged)
    short = spread(model)
    model.write_config(Config(mu=1, m=2))
    run(driver, case, 8 + 4 * 32)
    assert len(updates(model, CONVERGE_FRAMES, 10 ** 6)) == 4 * 1536
    assert spread(model) < 0.6 * short


def test_expected_file_is_current():
    lines = OUTPUT.read_text().splitlines()
    assert lines[0].startswith("//")
    assert [int(line, 16) for line in lines[1:]] == checksums()


def test_first_frame_is_four_times_the_input():
    beats, _ = ConvergeCase().frame()
    expected = 0
    for tdata in beats:
        word = 0
        for slot in range(4):
            xr = ((tdata >> 16 * slot) & 0xFF) ^ 0x80
            xi = ((tdata >> 16 * slot + 8) & 0xFF) ^ 0x80
            word |= (((4 * (xi - 128)) & 0xFFF) << 12 | ((4 * (xr - 128)) & 0xFFF)) << 24 * slot
        expected += checksum_words(word)
    assert int(OUTPUT.read_text().splitlines()[1], 16) == expected & 0xFFFFFFFF


# delay write

DELAYED = {2: 0x0400, 5: 0x7FFF, 9: -0x1234}


def delay_change(state, cls):
    model, driver, case = continue_from(state, cls)
    control, control_driver, control_case = continue_from(state, cls)

    # the control changes an unmeasured delay so that both runs clear and rephase alike
    base = Config(mu=1, m=0).with_delay(11, 0x0100)
    control.write_config(base)
    changed = base
    for path, delay in DELAYED.items():
        changed = changed.with_delay(path, delay)
    model.write_config(changed)

    before = copy.deepcopy(model.tracked)
    run(driver, case, 8)
    run(control_driver, control_case, 8)
    held = model.tracked == before and not updates(model, CONVERGE_FRAMES, 10 ** 6)
    run(driver, case, 32)
    run(control_driver, control_case, 32)

    drift = {}
    for path in DELAYED:
        total = 0.0
        for channel in range(128):
            total += abs(complex(*model.coefficient(path, channel)[0])
                         - complex(*control.coefficient(path, channel)[0]))
        drift[path] = total / 128 / ONE
    return model, held, drift


def test_delay_write_keeps_ramp_and_lock(converged):
    model, held, drift = delay_change(converged, CeqModel)
    assert held
    assert max(drift.values()) < 0.02
    assert model.status.locked and not model.status.frame_error
    for path in range(PATHS):
        for channel in range(128):
            tracked, applied = model.coefficient(path, channel)
            theta = residual_phase(model.config.delays[path], channel)
            assert applied == model.apply_phase(tracked, *cos_sin(theta))


def test_delay_absorbed_without_derotation(converged):
    _, _, drift = delay_change(converged, NoDerotation)
    assert min(drift.values()) > 0.5


# integration length, reset and framing

def length_change(state, cls):
    model, driver, case = continue_from(state, cls)
    model.write_config(Config(mu=1, m=13))
    run(driver, case, 16)
    model.write_config(Config(mu=1, m=0))
    before = copy.deepcopy(model.tracked)
    run(driver, case, 8)
    return model, driver, case, before


def test_length_change_waits_for_whole_windows(converged):
    model, driver, case, before = length_change(converged, CeqModel)
    assert not updates(model, CONVERGE_FRAMES, CONVERGE_FRAMES + 23)
    assert model.tracked == before

    run(driver, case, 8)
    resumed = updates(model, CONVERGE_FRAMES + 24, CONVERGE_FRAMES + 31)
    assert len(resumed) == 1536
    assert mean_error(resumed) < 600


def test_length_change_without_arming_reaches_engine(converged):
    with pytest.raises(ModelError, match="window of 24 frames"):
        length_change(converged, NoArming)


def reset_in_traffic(state, cls):
    model, driver, case = continue_from(state, cls)
    beats, noise = case.frame()
    for beat in range(200):
        driver.present(beats[beat], beat == 0, (noise[beat // 3], beat == 0) if beat % 3 == 0 else None)
    model.reset()
    for beat in range(200, FRAME_BEATS):
        assert driver.present(beats[beat], False) is None
    return model, driver, case


def test_reset_restarts_with_rephase_and_whole_windows(converged):
    model, driver, case = reset_in_traffic(converged, CeqModel)
    frame = case.frame()
    driver.run_frame(frame)
    assert model.frame == 0 and model.status.locked

    run(driver, case, 7)
    assert all(t == (ONE, 0) for lane in model.tracked for t in lane)
    assert Counter((j.lane, j.address) for j in model.jobs if j.kind == REPHASE) == \
        Counter((lane, address) for lane in range(4) for address in range(FRAME_BEATS))
    assert not updates(model, 0, 7)

    run(driver, case, 16)
    assert len(updates(model, 8, 23)) == 2 * 1536


def test_reset_without_clearing_arms_reaches_engine(converged):
    model, driver, case = reset_in_traffic(converged, ArmedAfterReset)
    with pytest.raises(ModelError, match="undefined sum"):
        run(driver, case, 2)


def early_frame_start(state, cls):
    model, driver, case = continue_from(state, cls)
    run(driver, case, 4)
    beats, noise = case.frame()
    for beat in range(200):
        driver.present(beats[beat], beat == 0, (noise[beat // 3], beat == 0) if beat % 3 == 0 else None)
    frame_error = model.status.frame_error

    # beats within 96 cycles of their entry's hand-over may use either coefficient
    beats, noise = case.frame()
    for beat in range(FRAME_BEATS):
        driver.present(beats[beat], beat == 0, (noise[beat // 3], beat == 0) if beat % 3 == 0 else None)
    run(driver, case, 16)
    return model, frame_error


def test_early_frame_start_restarts_windows(converged):
    model, frame_error = early_frame_start(converged, CeqModel)
    assert not frame_error and model.status.frame_error
    assert not model.status.queue_overflow
    assert model.status.locked

    # frame 101 starts early, phase 5 is the first to start a whole window (102 to 109)
    assert not updates(model, CONVERGE_FRAMES + 5, CONVERGE_FRAMES + 12)
    resumed = updates(model, CONVERGE_FRAMES + 13, CONVERGE_FRAMES + 20)
    assert Counter((job.lane, job.address) for job in resumed) == \
        Counter((lane, address) for lane in range(4) for address in range(FRAME_BEATS))
    assert mean_error(resumed) < 600


def test_missing_frame_start_unlocks_and_relocks(converged):
    model, driver, case = continue_from(converged)
    beats, noise = case.frame()
    for beat in range(FRAME_BEATS):
        word = (noise[beat // 3], beat == 0) if beat % 3 == 0 else None
        assert driver.present(beats[beat], False, word) is None
    assert model.status.frame_error and not model.status.locked
    assert not model.status.noise_error

    # the lost frame never started, so the relocked frame is numbered 96 and starts a phase 7 window
    driver.run_frame(case.frame())
    assert model.status.locked and model.frame == CONVERGE_FRAMES
    run(driver, case, 15)
    assert not updates(model, CONVERGE_FRAMES, CONVERGE_FRAMES + 6)
    assert {job.frame for job in updates(model, CONVERGE_FRAMES, CONVERGE_FRAMES + 7)} == {CONVERGE_FRAMES + 7}
    assert len(updates(model, CONVERGE_FRAMES + 7, CONVERGE_FRAMES + 14)) == 1536


def test_beats_close_to_a_hand_over_may_use_either_coefficient(converged):
    model, driver, case = continue_from(converged)
    run(driver, case, 4)
    beats, noise = case.frame()
    for beat in range(41):
        driver.present(beats[beat], beat == 0, (noise[beat // 3], beat == 0) if beat % 3 == 0 else None)
    handed = {job.address: job for job in model.jobs if job.frame == CONVERGE_FRAMES + 4}
    assert sorted(handed) == list(range(1, 41, 2))

    beats, noise = case.frame()
    either = set()
    for beat in range(FRAME_BEATS):
        output = driver.present(beats[beat], beat == 0, (noise[beat // 3], beat == 0) if beat % 3 == 0 else None)
        assert output.beat == beat
        if output.choices is not None:
            assert all(len(choice) == 1 for slot, choice in enumerate(output.choices) if slot != 0)
            assert output.tdata & 0xFFFFFF == output.choices[0][0]
            either.add(beat)
    changed = {address for address, job in handed.items() if job.applied != job.old}
    assert either and either <= changed and max(either) < 41


def test_early_frame_start_without_arming_reaches_engine(converged):
    with pytest.raises(ModelError, match="window of 7 frames"):
        early_frame_start(converged, NoArming)


def noise_error(state, cls):
    model, driver, case = continue_from(state, cls)
    beats, noise = case.frame()
    for beat in range(FRAME_BEATS):
        word = (noise[beat // 3], beat == 0) if beat % 3 == 0 and beat != 150 else None
        driver.present(beats[beat], beat == 0, word)
    run(driver, case, 18)
    return model


def test_noise_error_clears_and_resynchronizes(converged):
    model = noise_error(converged, CeqModel)
    assert model.status.noise_error and not model.status.frame_error

    # phase 0 updates only ahead of beat 150, and the queue is aligned again from frame 97
    assert len(updates(model, CONVERGE_FRAMES, CONVERGE_FRAMES)) == 75
    assert not updates(model, CONVERGE_FRAMES + 1, CONVERGE_FRAMES + 7)
    resumed = updates(model, CONVERGE_FRAMES + 8, CONVERGE_FRAMES + 15)
    assert len(resumed) == 1536
    assert mean_error(resumed) < 600


def test_noise_error_without_arming_reaches_engine(converged):
    with pytest.raises(ModelError, match="undefined sum"):
        noise_error(converged, NoArming)


def delay_change_mid_window(cls):
    model = cls(config=Config(mu=1, m=1))
    driver = Driver(model)
    case = ConvergeCase()
    run(driver, case, 24)

    # frame 24 is a sweep boundary in the middle of every 16-frame window
    model.write_config(Config(mu=1, m=1).with_delay(0, 0x0200))
    run(driver, case, 32)
    return model


def test_delay_change_mid_window_waits_for_whole_windows():
    model = delay_change_mid_window(CeqModel)
    assert not updates(model, 24, 47)
    assert len(updates(model, 48, 55)) == 1536


def test_delay_change_mid_window_without_arming_reaches_engine():
    with pytest.raises(ModelError, match="sum gathered under delay"):
        delay_change_mid_window(NoArming)


# floor

def half_turn(cls, mu, frames):
    model = cls(config=Config(mu=mu, m=0))
    run(Driver(model), ConstantCase((1, 1), (-32, -32)), frames)
    return model


def test_half_turn_regimes_through_the_lanes():
    first = {}
    for mu in (0, 1, 2):
        model = half_turn(CeqModel, mu, 16)
        jobs = updates(model, 8, 15)
        assert len(jobs) == 1536 and {job.w for job in jobs} == {(-2048, 0)}
        first[mu] = {job.new for job in jobs}
    assert first == {0: {(-ONE, 0)}, 1: {(0, ONE)}, 2: {(ONE // 2, 0)}}


def floor_faults(model):
    last = updates(model, 88, 95)
    if mean_error(last) > 64:
        return ["error"]
    if any(abs(complex(*job.new) + ONE) > 0.05 * ONE for job in last):
        return ["coefficient"]
    return []


def test_floor_rescues_a_zero_coefficient():
    model = half_turn(CeqModel, 1, CONVERGE_FRAMES)
    assert floor_faults(model) == []


def test_zero_coefficient_stays_muted_without_floor():
    model = half_turn(NoFloor, 1, CONVERGE_FRAMES)
    assert {job.new for job in updates(model, 88, 95)} == {(0, 0)}
    assert floor_faults(model) != []


# no oscillation near a power of two

def error_history(cls, mu):
    model = cls(config=Config(mu=mu, m=0))
    run(Driver(model), ConstantCase((1, 1), (71, 71)), CONVERGE_FRAMES)
    history = [job.e for job in model.jobs if job.kind == UPDATE and job.lane == 0 and job.address == 0]
    assert all(e[1] == 0 for e in history)
    return model, [e[0] for e in history]


def oscillation_faults(model, errors):
    faults = []
    locked = model.tracked[0][0][0]
    if not 0.44 * ONE < locked < 0.46 * ONE:
        faults.append("coefficient")
    if any(abs(b) > abs(a) for a, b in zip(errors, errors[1:])):
        faults.append("growing error")
    if any(a * b < 0 for a, b in zip(errors[1:], errors[2:])):
        faults.append("overshoot")
    if abs(errors[-1]) > 64:
        faults.append("residual error")
    return faults


@pytest.mark.parametrize("mu", [2, 3])
def test_error_shrinks_monotonically(mu):
    model, errors = error_history(CeqModel, mu)
    assert len(errors) == 11
    assert oscillation_faults(model, errors) == []


# the first bound alone, as in release 4.0, settles with E rounded up and oscillates with E rounded down

@pytest.mark.parametrize("mu", [2, 3])
def test_first_bound_alone_settles(mu):
    model, errors = error_history(FirstBoundAlone, mu)
    assert oscillation_faults(model, errors) == []


@pytest.mark.parametrize("mu", [2, 3])
def test_exponent_rounded_down_oscillates(mu):
    model, errors = error_history(ExponentRoundedDown, mu)
    assert oscillation_faults(model, errors) != []


# sweep schedule

def sweep_counts(model, sweep, kind=UPDATE):
    return Counter((job.lane, job.address) for job in model.jobs
                   if job.kind == kind and 8 * sweep <= job.frame < 8 * sweep + 8)


def test_every_sweep_updates_every_entry_once(converged):
    model, driver, _ = converged
    every = Counter((lane, address) for lane in range(4) for address in range(FRAME_BEATS))
    assert sweep_counts(model, 0, REPHASE) == every
    for sweep in range(1, CONVERGE_FRAMES // 8):
        assert sweep_counts(model, sweep) == every
    assert model.max_queue == 2 and not model.status.queue_overflow

    # refresh time, from the first to the last hand-over of a sweep
    jobs = [job for job in model.jobs if job.kind == UPDATE and 16 <= job.frame < 24]
    assert jobs[-1].cycle - jobs[0].cycle + 1 == 3072


def test_single_entry_queue_loses_updates():
    model = SingleEntryQueue(config=Config(mu=1, m=0))
    run(Driver(model), ConvergeCase(), 24)
    assert model.status.queue_overflow
    assert len(sweep_counts(model, 2)) < 1536


# three lanes

def test_three_lanes_converge():
    model = CeqModel(lanes=3, config=Config(mu=1, m=0))
    driver = Driver(model)
    run(driver, ConvergeCase(), 120)
    every = Counter((lane, address) for lane in range(3) for address in range(512))
    rephased = Counter((job.lane, job.address) for job in model.jobs if job.kind == REPHASE)
    assert rephased == every
    for sweep in range(1, 20):
        counts = Counter((job.lane, job.address) for job in model.jobs
                         if job.kind == UPDATE and 6 * sweep <= job.frame < 6 * sweep + 6)
        assert counts == every

    # the loop gain near lock is lower than with four lanes, because R_F is 1536
    last = updates(model, 114, 119)
    assert mean_error(last) < 0.2 * mean_error(updates(model, 6, 11))
    for path in range(PATHS):
        correlation = mean_correlation([job for job in last if job.path == path])
        assert abs(degrees(correlation)) < 5


# loop held from reset

def test_identity_and_loop_reset_value():
    assert CeqModel().identity == 0xCE24
    assert CeqModel(lanes=3).identity == 0xCE23
    assert RING_RESET == Config.from_registers(0x0102, [0] * PATHS)


@pytest.fixture(scope="module")
def held():
    model = CeqModel()
    driver = Driver(model)
    case = ConvergeCase()
    run(driver, case, 24)
    return model, driver, case


def unchanged_since_initialization(model):
    return all(t == (ONE, 0) for lane in model.tracked for t in lane)


def test_both_resets_hold_the_loop(held):
    model, _, _ = held
    assert len(updates(model, 8, 23)) == 2 * 1536
    assert unchanged_since_initialization(model)
    assert model.config.hold


def test_core_reset_alone_keeps_the_hold_of_the_ring(held):
    model, driver, case = reset_in_traffic(held, CeqModel)
    run(driver, case, 24)
    assert len(updates(model, 8, 23)) == 2 * 1536
    assert unchanged_since_initialization(model)
    assert model.config.hold


def test_release_after_hold_converges_as_from_reset():
    model = CeqModel()
    driver = Driver(model)
    run(driver, ConvergeCase(), 16)

    # frame 16 is a boundary that keeps the hold, and the write is applied at frame 24
    case = ConvergeCase()
    driver.run_frame(case.frame())
    model.write_config(Config(mu=1, m=0))
    run(driver, case, CONVERGE_FRAMES - 1)
    expected = [int(line, 16) for line in OUTPUT.read_text().splitlines()[1:]]
    assert driver.checksums[16:] == expected


def test_ring_reset_holds_from_the_next_boundary(converged):
    model, driver, case = continue_from(converged)
    turned = [math.radians(30 * path + 75) for path in range(PATHS)]
    case.cables = [(math.floor(8192 * math.cos(a) + 0.5), math.floor(8192 * math.sin(a) + 0.5)) for a in turned]
    run(driver, case, 8 + 3)

    # a ring reset after frame 106 acts as a write, so the windows ending in frames 107 to 111 still update
    model.ring_reset()
    run(driver, case, 5)
    settled = copy.deepcopy(model.tracked)
    run(driver, case, 16)
    for frame in range(104, 112):
        assert any(job.new != job.old for job in updates(model, frame, frame)), frame
    assert model.config == RING_RESET
    assert len(updates(model, 112, 127)) == 2 * 1536
    assert model.tracked == settled
