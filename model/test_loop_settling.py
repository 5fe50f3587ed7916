import cmath
import math
import os

import numpy as np
import pytest

from ceq_model import ONE, UPDATE, CeqModel, Config, correlate, lane_product, saturate
from stimulus import ConstantCase, Driver

# A case settles when the error |R_F - w| never grows by more than SLACK LSB from one update to the next, except
# at an update that takes the floor, and T then either stops moving outside the floor (in the dead band, where
# round(Q, s) is zero) or repeats a cycle with |e| within 1% of R_F. The rounding of w and of the step can hold T
# in a cycle of a few LSB around the lock.
SLACK = 4
NEAR = 0.01

# Cables that lock below |T| = 45.25 / 179.6 = 0.252 need samples beyond full scale, because the lane gives
# y = 4 x T, the window sum is at most F * sqrt(2) * |y| against R_F = 256 F, and |x| <= 127 * sqrt(2).
REACHABLE = 0.255

MAGNITUDES = np.round(np.arange(0.065, 32767 / ONE, 0.005), 3)
PHASES = 2 * np.pi * np.arange(16) / 16

# The gain near lock is about 2^(28 - E - mu), so from T = 1.0 the cables that lock above |T| = 1 need up to
# 28,000 updates with mu 9 to 11. Every case with mu 0 to 3 ends within its count here, and about two thirds of
# those with mu 5 and more are still moving after 1,024 updates, checked only for a growing error.
# CEQ_FULL_SWEEP=1 runs every case to its end, which takes this file about two minutes.
FULL_SWEEP = bool(os.environ.get("CEQ_FULL_SWEEP"))
UPDATES = [1 << 30 if FULL_SWEEP else min(256 << mu, 1024) for mu in range(16)]


class Release40(CeqModel):
    def step_shift(self, tracked, w, mu):
        tr, ti = tracked
        return self.exponent(tr * tr + ti * ti) + mu - 16

    def floor(self, tracked, updated):
        ur, ui = updated
        if ur * ur + ui * ui < 1 << 20:
            return 0, 0x2000
        return updated


class HalfJFloor(CeqModel):
    floor = Release40.floor


# bit-exact update over arrays

def ceil_log2(power):
    mantissa, exponent = np.frexp(power.astype(np.float64))
    return exponent - (mantissa == 0.5)


def limit(value):
    return np.minimum(np.maximum(value, -32768), 32767)


def loop_update(tr, ti, wr, wi, target, mu, bounded=True, turned=True):
    er = target - wr
    pr = limit((er * wr - wi * wi) >> 10)
    pi = limit((-wi * wr - er * wi) >> 10)
    qr = pr * tr - pi * ti
    qi = pr * ti + pi * tr
    shift = np.maximum(20, (ceil_log2(tr * tr + ti * ti) + 1) & ~1) + mu - 16
    if bounded:
        inside = (wr >= -8192) & (wr < 8192) & (wi >= -8192) & (wi < 8192)
        exponent = np.where(inside, np.clip(ceil_log2(wr * wr + wi * wi), 14, 27), 27)
        shift = np.maximum(shift, exponent - 10)
    half = np.left_shift(1, shift - 1)
    ur = limit(tr + ((qr + half) >> shift))
    ui = limit(ti + ((qi + half) >> shift))
    small = ur * ur + ui * ui < 1 << 20
    if turned:
        return np.where(small, limit(-ti), ur), np.where(small, tr, ui), small
    return np.where(small, 0, ur), np.where(small, 0x2000, ui), small


def correlation(kr, ki, tr, ti):
    wr = np.floor(kr * tr - ki * ti + 0.5).astype(np.int64)
    wi = np.floor(kr * ti + ki * tr + 0.5).astype(np.int64)
    return limit(wr), limit(wi)


def cables(target, magnitude, phase):
    # w = kappa * T with the lock at |T| = magnitude, for a cable of this phase
    kappa = target / (magnitude * ONE)
    return kappa * np.cos(phase), kappa * np.sin(phase)


class Settling:
    def __init__(self, kr, ki, target, mu, tr, ti, updates, **rule):
        count = len(kr)
        self.settled = np.zeros(count, bool)
        self.finished = np.zeros(count, bool)
        self.grew = np.zeros(count, bool)
        self.floors = np.zeros(count, np.int64)
        self.error = np.zeros(count)
        self.coefficient = np.zeros((count, 2), np.int64)

        index = np.arange(count)
        kr, ki = np.asarray(kr, float), np.asarray(ki, float)
        target = np.broadcast_to(np.asarray(target, np.int64), count).copy()
        mu = np.broadcast_to(np.asarray(mu, np.int64), count).copy()
        updates = np.broadcast_to(np.asarray(updates, np.int64), count).copy()
        tr, ti = np.array(tr, np.int64), np.array(ti, np.int64)
        wr, wi = correlation(kr, ki, tr, ti)
        error = np.hypot(target - wr, wi)
        grew = np.zeros(count, bool)
        floors = np.zeros(count, np.int64)
        saved_r, saved_i = tr.copy(), ti.copy()

        # cycles are found by comparing T with its value at the last power of two updates
        step = 0
        while index.size:
            step += 1
            ur, ui, small = loop_update(tr, ti, wr, wi, target, mu, **rule)
            still = (ur == tr) & (ui == ti) & ~small
            wr, wi = correlation(kr, ki, ur, ui)
            new_error = np.hypot(target - wr, wi)
            grew |= (new_error > error + SLACK) & ~small
            floors += small
            error = new_error
            repeated = still | ((ur == saved_r) & (ui == saved_i))
            tr, ti = ur, ui
            if step & (step - 1) == 0:
                saved_r, saved_i = tr.copy(), ti.copy()

            done = repeated | (step >= updates)
            if done.any():
                case = index[done]
                self.finished[case] = repeated[done]
                self.settled[case] = repeated[done] & ~grew[done] & (still[done] | (error[done] <= NEAR * target[done]))
                self.grew[case] = grew[done]
                self.floors[case] = floors[done]
                self.error[case] = error[done]
                self.coefficient[case] = np.stack([tr[done], ti[done]], axis=1)
                keep = ~done
                index, kr, ki, target, mu, updates = index[keep], kr[keep], ki[keep], target[keep], mu[keep], updates[keep]
                tr, ti, wr, wi, error = tr[keep], ti[keep], wr[keep], wi[keep], error[keep]
                grew, floors, saved_r, saved_i = grew[keep], floors[keep], saved_r[keep], saved_i[keep]

    @property
    def failed(self):
        return (self.finished & ~self.settled) | self.grew


def locked_exponent(magnitude):
    power = np.round(magnitude * ONE).astype(np.int64) ** 2
    return np.maximum(20, (ceil_log2(power) + 1) & ~1)


def sweep(target, low, high, mus=range(16), **rule):
    # every mu that the stated ranges cover at each locked |T|: stable when mu >= 27 - E
    cases = []
    for mu in mus:
        magnitudes = MAGNITUDES[(MAGNITUDES >= low - 1e-9) & (MAGNITUDES < high - 1e-9)]
        magnitudes = magnitudes[mu >= 27 - locked_exponent(magnitudes)]
        for magnitude in magnitudes:
            for phase in PHASES:
                cases.append((mu, magnitude, phase))
    mu, magnitude, phase = (np.array(column) for column in zip(*cases))
    kr, ki = cables(target, magnitude, phase)
    start = np.full(len(mu), ONE)
    result = Settling(kr, ki, target, mu, start, 0 * start, np.array(UPDATES)[mu], **rule)
    return result, mu, magnitude, phase


def failures(result, mu, magnitude, phase):
    return [(int(m), float(t), round(math.degrees(p), 1)) for m, t, p in
            zip(mu[result.failed], magnitude[result.failed], phase[result.failed])]


# the array update against the model

def test_array_update_matches_the_model():
    rng = np.random.default_rng(11)
    count = 4000
    tr = rng.integers(-32768, 32768, count) >> rng.integers(0, 6, count)
    ti = rng.integers(-32768, 32768, count) >> rng.integers(0, 6, count)
    wr = rng.integers(-32768, 32768, count) >> rng.integers(0, 14, count)
    wi = rng.integers(-32768, 32768, count) >> rng.integers(0, 14, count)
    mu = rng.integers(0, 16, count)
    for lanes in (3, 4):
        for cls, rule in ((CeqModel, {}), (Release40, {"bounded": False, "turned": False}),
                          (HalfJFloor, {"turned": False})):
            model = cls(lanes=lanes)
            ur, ui, _ = loop_update(tr, ti, wr, wi, model.target, mu, **rule)
            for k in range(count):
                new, w, _ = model.loop_update((int(wr[k]), int(wi[k])), (int(tr[k]), int(ti[k])), 16384, 0,
                                              Config(mu=int(mu[k])))
                assert w == (wr[k], wi[k])
                assert new == (ur[k], ui[k]), (cls.__name__, lanes, k)


def test_pr_saturates_outside_the_window():
    # the RTL forces Pr to -32768 when wr or wi lies outside -8192..8191, and the saturation gives the same
    model = CeqModel()
    for target in (2048, 1536):
        for wr in range(-32768, 32768, 61):
            for wi in (-32768, -8193, 8192, 9000, 32767, 0, -8192, 8191, 100):
                if -8192 <= wr < 8192 and -8192 <= wi < 8192:
                    continue
                er, ei = target - wr, -wi
                assert saturate((er * wr + ei * wi) >> 10, 16) == -32768
                assert model.correlation_exponent(wr, wi) == 27


def test_correlation_exponent():
    model = CeqModel()
    assert model.correlation_exponent(0, 0) == 14
    assert model.correlation_exponent(128, 0) == 14
    assert model.correlation_exponent(129, 0) == 15
    assert model.correlation_exponent(2048, 0) == 22
    assert model.correlation_exponent(2048, 1) == 23
    assert model.correlation_exponent(-8192, -8192) == 27
    assert model.correlation_exponent(8192, 0) == 27
    assert model.correlation_exponent(0, 8192) == 27


def test_floor_turns_the_old_coefficient():
    model = CeqModel()
    assert model.floor((1000, -300), (1023, 0)) == (300, 1000)
    assert model.floor((1000, -32768), (0, 0)) == (32767, 1000)
    assert model.floor((1000, -300), (1024, 0)) == (1024, 0)


# a cable that locks at |T| 0.315: samples 0.8 * e^(-0.2j) times noise parts of +-127

def cable_window(tracked):
    x = 0.8 * cmath.exp(-0.2j) * complex(127, 127)
    y = lane_product(math.floor(x.real + 0.5), math.floor(x.imag + 0.5), *tracked)
    qr, qi = correlate(*y, 127, 127)
    return 8 * qr, 8 * qi


def cable_history(cls, updates):
    model = cls()
    tracked = (ONE, 0)
    history = []
    for _ in range(updates):
        tracked, w, e = model.loop_update(cable_window(tracked), tracked, 16384, 0, Config(mu=2))
        history.append((tracked, abs(complex(*e))))
    return history


def test_window_of_the_cable_is_the_lanes_sum():
    model = CeqModel(config=Config(mu=2, m=0))
    x = 0.8 * cmath.exp(-0.2j) * complex(127, 127)
    run = Driver(model)
    case = ConstantCase((127, 127), (math.floor(x.real + 0.5), math.floor(x.imag + 0.5)))
    for _ in range(24):
        run.run_frame(case.frame())
    jobs = [job for job in model.jobs if job.kind == UPDATE and job.lane == 0 and job.address == 0]
    assert [job.w for job in jobs] == [cable_window(job.old) for job in jobs]
    assert [job.new for job in jobs] == [tracked for tracked, _ in cable_history(CeqModel, len(jobs))]


def test_release40_alternates_on_the_cable():
    model = Release40()
    history = cable_history(Release40, 40)
    late = [tracked for tracked, _ in history[-16:]]
    assert (6799, 773) in late
    exponents = [model.exponent(tr * tr + ti * ti) for tr, ti in late]
    assert exponents[0::2] + exponents[1::2] in ([26] * 8 + [24] * 8, [24] * 8 + [26] * 8)
    assert all(min(abs(complex(*t) - complex(6799, 773)), abs(complex(*t) - complex(3720, 1190))) < 200 for t in late)
    assert min(error for _, error in history[-16:]) > 0.2 * 2048


def test_mended_rule_settles_on_the_cable():
    history = cable_history(CeqModel, 40)
    errors = [error for _, error in history]
    assert all(b <= a + SLACK for a, b in zip(errors, errors[1:]))
    assert errors[-1] <= NEAR * 2048
    assert abs(abs(complex(*history[-1][0])) / ONE - 0.315) < 0.005
    assert len({tracked for tracked, _ in history[-8:]}) == 1


# sweeps from T = 1.0

@pytest.mark.parametrize("lanes", [4, 3])
def test_sweep_from_reset_settles(lanes):
    target = 256 * (8 if lanes == 4 else 6)
    result, *case = sweep(target, REACHABLE, 2.0)
    assert failures(result, *case) == []


@pytest.mark.xfail(strict=True, reason="below |T| = sqrt(2)/16 the floor's quarter turns can hold T in a cycle on the floor's edge")
@pytest.mark.parametrize("lanes", [4, 3])
def test_sweep_below_full_scale_settles(lanes):
    target = 256 * (8 if lanes == 4 else 6)
    result, *case = sweep(target, 0.065, REACHABLE)
    assert failures(result, *case) == []


@pytest.mark.parametrize("mu, low, high", [(2, 0.255, 0.30), (2, 0.30, 0.35), (1, 0.255, 0.50), (0, 0.50, 0.65)])
def test_release40_sweep_fails(mu, low, high):
    result, *case = sweep(2048, low, high, mus=[mu], bounded=False, turned=False)
    assert failures(result, *case)


# from reachable states

def random_cables(rng, count, low):
    magnitude = rng.uniform(low, 32767 / ONE, count)
    phase = rng.uniform(0, 2 * np.pi, count)
    mu = rng.integers(np.maximum(0, 27 - locked_exponent(magnitude)), 16)
    return magnitude, phase, mu


@pytest.mark.parametrize("lanes", [4, 3])
def test_settles_from_random_coefficients(lanes):
    rng = np.random.default_rng(lanes)
    target = 256 * (8 if lanes == 4 else 6)
    count = 3000
    tr = rng.integers(-32768, 32768, 2 * count)
    ti = rng.integers(-32768, 32768, 2 * count)
    kept = tr * tr + ti * ti >= 1 << 20
    tr, ti = tr[kept][:count], ti[kept][:count]
    magnitude, phase, mu = random_cables(rng, count, REACHABLE)
    kr, ki = cables(target, magnitude, phase)
    result = Settling(kr, ki, target, mu, tr, ti, np.array(UPDATES)[mu])
    assert not result.failed.any()


def half_turn(target, magnitude, phase, mu, **rule):
    # a locked coefficient after a delay write of half a turn, so that w = -R_F
    locked = np.round(magnitude * ONE * np.exp(-1j * phase))
    kr, ki = cables(target, magnitude, phase + np.pi)
    return Settling(kr, ki, target, mu, locked.real, locked.imag, np.array(UPDATES)[mu], **rule)


@pytest.mark.parametrize("lanes", [4, 3])
def test_settles_after_a_half_turn_delay_write(lanes):
    rng = np.random.default_rng(10 + lanes)
    target = 256 * (8 if lanes == 4 else 6)
    magnitude, phase, mu = random_cables(rng, 4000, 1 / 16)
    result = half_turn(target, magnitude, phase, mu)
    assert result.floors.any()
    assert not result.failed.any()

    # the 0.5j floor traps coefficients that were locked near 0.5j, taking the floor again and again
    old = half_turn(target, magnitude, phase, mu, turned=False)
    assert old.failed.sum() > 0.01 * len(mu)
    assert np.all(old.floors[old.failed] >= 2)
    trapped = old.failed & (magnitude >= REACHABLE)
    assert np.all(np.abs(np.degrees(phase[trapped]) - 270) < 60)


def test_half_j_floor_traps_a_locked_coefficient_after_a_half_turn():
    # locked at 0.5j, then w = -R_F after the delay write, and with mu 3 the update lands on zero
    kappa = -2048 / complex(0, 0x2000)

    def window(tracked):
        w = kappa * complex(*tracked)
        return math.floor(w.real + 0.5), math.floor(w.imag + 0.5)

    def history(cls):
        model = cls()
        tracked = (0, 0x2000)
        trail = []
        for _ in range(64):
            tracked, _, _ = model.loop_update(window(tracked), tracked, 16384, 0, Config(mu=3))
            trail.append(tracked)
        return trail

    assert window((0, 0x2000)) == (-2048, 0)
    assert set(history(HalfJFloor)) == {(0, 0x2000)}
    mended = history(CeqModel)
    assert mended[0] == (-0x2000, 0)
    assert abs(complex(*mended[-1]) - complex(0, -0x2000)) < 4
