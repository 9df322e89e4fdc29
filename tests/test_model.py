#!/usr/bin/env python3
# =============================================================================
# test_model.py   Hand-computed checks of the reference model
# =============================================================================

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import xpic_model as xm  # noqa: E402


# -----------------------------------------------------------------------------
# Number helpers
# -----------------------------------------------------------------------------

def test_round_and_saturate():
    assert xm.rnd(-3, 1) == -1
    assert xm.rnd(6, 2) == 2
    assert xm.rnd(5, 2) == 1
    assert xm.rnd(7, 0) == 7
    assert xm.sat(40000, 16) == 32767
    assert xm.sat(-40000, 16) == -32768
    assert xm.lane_coeff((65536, 0)) == (1024, 0)
    assert xm.lane_coeff((131071, -131072)) == (2047, -2048)


# -----------------------------------------------------------------------------
# Sine table
# -----------------------------------------------------------------------------

def test_sine_table_endpoints():
    assert len(xm.SINE_TABLE) == 256
    assert xm.SINE_TABLE[0] == 6
    assert xm.SINE_TABLE[255] == 2047
    assert xm.phasor(0) == (2047, 6)
    assert xm.phasor(1 << 22) == (-6, 2047)
    assert xm.phasor(1 << 23) == (-2047, -6)


# -----------------------------------------------------------------------------
# Coefficient update
# -----------------------------------------------------------------------------

def test_update_saturates():
    # P = (4190209, -4190209), round(P, 6) = (65472, -65472)
    assert xm.update_entry((0, 0), (2047, 0), (2047, 2047)) == (65472, -65472)
    assert xm.update_entry((131000, -131000), (2047, 0), (2047, 2047)) == (131071, -131072)
    # e = (512, 0) rotated by a quarter turn, mu = 4
    assert xm.back_rotate((512, 0), (-6, 2047), 4) == (0, 32)


# -----------------------------------------------------------------------------
# Slot start
# -----------------------------------------------------------------------------

def test_slot_start():
    # A pair pushed in cycles 10 and 11 starts its slot in 13
    sched = xm.schedule(2, 2, [0] * 10 + [1], [1])
    assert sched.starts == [13]
    assert sched.leave == [13 + 23]

    # Four credits run out during a 240-cycle decoder stall. The transfer in
    # cycle 240 frees a credit for the start in 242.
    sched = xm.schedule(2, 40, [1], [0] * 240 + [1])
    assert sched.starts[:6] == [3, 15, 27, 39, 242, 254]
    assert sched.leave[:6] == [240, 241, 242, 243, 265, 277]


# -----------------------------------------------------------------------------
# Coefficient visibility
# -----------------------------------------------------------------------------

def test_visibility_rule():
    for lanes, half in ((2, 6), (3, 4), (4, 3)):
        model = xm.XpicModel(lanes)
        assert model.half == half
        assert model.visible(100, 100 + half + 10)
        assert not model.visible(100, 100 + half + 9)

    # Full rate: slot n+2 sees the update at LANES 3, slot n+3 at LANES 4
    for lanes, first in ((2, 2), (3, 2), (4, 3)):
        sched = xm.schedule(lanes, 40, [1], [1])
        slot = 24 // lanes
        assert sched.starts[:3] == [3, 3 + slot, 3 + 2 * slot]
        model = xm.XpicModel(lanes)
        seen = [model.visible(sched.starts[5], sched.starts[5 + k]) for k in (1, 2, 3)]
        assert seen.index(True) + 1 == first


# -----------------------------------------------------------------------------
# Frame geometry
# -----------------------------------------------------------------------------

def test_frame_length():
    assert xm.frame_length(4, 1) == 558
    assert xm.frame_length(360, 16) == 33282
    assert xm.frame_length(360, 16, pilots=False) == 32490
    assert xm.frame_length(0, 0) == 180
    assert len(xm.frame_map(360, 16)) == 33282
    positions = xm.frame_map(4, 1)
    assert positions[89] == 89
    assert positions[90] == -1
    assert positions[180:183] == [90, 91, 92]
    assert positions[557] == -1


def test_sof_quadrants():
    assert xm.sof_bits()[:8] == [0, 1, 1, 0, 0, 0, 1, 1]
    assert xm.sof_quadrants()[:4] == [0, 3, 0, 3]


# -----------------------------------------------------------------------------
# Error threshold of the late change
# -----------------------------------------------------------------------------

def test_threshold_register():
    base = xm.Registers()
    base.write(xm.ERROR_THRESHOLD, 0x1234)
    assert base.read(xm.ERROR_THRESHOLD) == 0
    late = xm.Registers(late_change=True)
    assert late.read(xm.ERROR_THRESHOLD) == 0x00FF
    late.write(xm.ERROR_THRESHOLD, 0x1234)
    assert late.read(xm.ERROR_THRESHOLD) == 0x0034


def test_skip_bound():
    # t = 10 skips from a magnitude of 176 = 16 * 11 on
    assert not xm.skips_row((175, 0), 10)
    assert xm.skips_row((176, 0), 10)
    assert xm.skips_row((-100, -76), 10)
    assert not xm.skips_row((-100, 75), 10)
    assert not xm.skips_row((0, 15), 0)
    assert xm.skips_row((0, -16), 0)
    # 255 never skips, not even the saturated error of magnitude 4,096
    assert xm.skips_row((-2048, -2048), 254)
    assert not xm.skips_row((-2048, -2048), 255)
    # The rule takes the error before the back-rotation, which at 45 degrees
    # would turn (512, 512) into about (0, 724)
    assert xm.skips_row((512, 512), 63)
    assert not xm.skips_row(xm.back_rotate((512, 512), xm.phasor(1 << 21), 0), 63)


def threshold_run(threshold, late_change=True):
    """Every symbol from the 4th on is a known header symbol with reference (+, +).
    The X input is zero, so e_x = (512, 512), and Y carries 400 + 400j."""
    n_symbols = 40
    model = xm.XpicModel(2, late_change=late_change)
    model.write(xm.SOF_THRESHOLD, 0)
    for word in range(6):
        model.write(word, 0)
        model.write(0x100 + word, 0)
    model.write(xm.ERROR_THRESHOLD, threshold)
    sched = xm.schedule(2, 2 * n_symbols, [1], [1])
    outputs = model.run([(0, 0)] * 2 * n_symbols, [(400, 400)] * 2 * n_symbols, sched.starts)
    known = [entry for entry in model.trace if entry["known"]]
    assert len(known) == n_symbols - 3
    assert known[0]["error"][0] == (512, 512)
    return model, known, outputs


def test_skip_per_branch():
    reset = xm.reset_bank()

    # Magnitude 1,024 passes 16 * 63 + 15 on X alone, and row Y still adapts
    model, known, _ = threshold_run(63)
    assert all(entry["skipped"] == [True, False] for entry in known)
    assert model.stored[0] == reset[0]
    assert model.stored[1] != reset[1]

    # One step higher, and at 255, nothing is skipped
    model, known, _ = threshold_run(64)
    assert not any(any(entry["skipped"]) for entry in known)
    assert model.stored[0] != reset[0]
    _, known, never = threshold_run(255)
    assert not any(any(entry["skipped"]) for entry in known)

    # The base revision ignores the write
    _, known, base = threshold_run(63, late_change=False)
    assert not any(any(entry["skipped"]) for entry in known)
    assert base == never


# -----------------------------------------------------------------------------
# Upset registers
# -----------------------------------------------------------------------------

def test_upset_registers():
    regs = xm.Registers()
    assert regs.read(xm.UPSET_COUNT) == 0
    assert regs.read(xm.UPSET_INJECT) == 0
    regs.write(xm.UPSET_COUNT, 0xFFFF)
    regs.write(xm.UPSET_INJECT, 0xFFFF)
    assert regs.read(xm.UPSET_COUNT) == 0
    assert regs.read(xm.UPSET_INJECT) == 3

    # One copy takes the write and is outvoted, and the injection is spent
    regs.write(xm.SKEW_X, 0x0155)
    assert regs.read(xm.SKEW_X) == 0
    assert regs.read(xm.UPSET_INJECT) == 0
    regs.write(xm.SKEW_X, 0x0155)
    assert regs.read(xm.SKEW_X) == 0x0155

    # Counted once, and cleared by its read
    assert regs.read(xm.UPSET_COUNT) == 1
    assert regs.read(xm.UPSET_COUNT) == 0

    # A value equal in every bit of the register is not an upset
    regs.write(xm.UPSET_INJECT, 2)
    regs.write(xm.LOOP_GAIN_X, 0x00A4 | 0x0F08)
    assert regs.read(xm.UPSET_COUNT) == 0
    regs.write(xm.UPSET_INJECT, 2)
    regs.write(xm.LOOP_GAIN_X, 0x00A5)
    assert regs.read(xm.UPSET_COUNT) == 1
    assert regs.read(xm.LOOP_GAIN_X) == 0x00A4

    # Unprotected addresses leave the injection pending
    regs.write(xm.UPSET_INJECT, 1)
    regs.write(xm.ID, 0)
    regs.write(0x0005, 0x1234)
    regs.write(xm.UPSET_INJECT, 3)
    assert regs.read(xm.UPSET_INJECT) == 3
    regs.write(xm.LOSS_LIMIT, 5)
    assert regs.read(xm.LOSS_LIMIT) == 3

    # Saturation at 255
    for _ in range(300):
        regs.write(xm.UPSET_INJECT, 1)
        regs.write(xm.CONTROL, 0)
    assert regs.read(xm.UPSET_COUNT) == 255
    assert regs.read(xm.CONTROL) == 0x000D

    # Core reset drops a pending injection and the count
    regs.write(xm.UPSET_INJECT, 1)
    regs.write(xm.STEP_SIZE, 1)
    regs.write(xm.UPSET_INJECT, 2)
    regs.reset()
    assert regs.read(xm.UPSET_INJECT) == 0
    assert regs.read(xm.UPSET_COUNT) == 0
    regs.write(xm.STEP_SIZE, 1)
    assert regs.read(xm.STEP_SIZE) == 1
    assert regs.read(xm.SKEW_X) == 0


def test_upset_error_threshold():
    # The base takes the injection at 0x231 and counts nothing
    base = xm.Registers()
    base.write(xm.UPSET_INJECT, 1)
    base.write(xm.ERROR_THRESHOLD, 0x00AA)
    assert base.read(xm.UPSET_INJECT) == 0
    assert base.read(xm.UPSET_COUNT) == 0
    assert base.read(xm.ERROR_THRESHOLD) == 0

    late = xm.Registers(late_change=True)
    late.write(xm.UPSET_INJECT, 3)
    late.write(xm.ERROR_THRESHOLD, 0x00AA)
    assert late.read(xm.UPSET_INJECT) == 0
    assert late.read(xm.UPSET_COUNT) == 1
    assert late.read(xm.ERROR_THRESHOLD) == 0x00FF


# -----------------------------------------------------------------------------
# Carrier loop after a frame loss
# -----------------------------------------------------------------------------

def loss_run():
    """Points at 53 degrees turning a quarter turn a symbol give SOF hits,
    and the tracker locks. From symbol 120 the point stands still, which
    gives no hit, so 180-symbol frames and LOSS_LIMIT = 1 lose the frame at
    the next SOF check."""
    n_symbols = 260
    model = xm.XpicModel(2)
    model.write(xm.CONTROL, xm.CONTROL_CARRIER | xm.CONTROL_DECISION | xm.CONTROL_PILOTS)
    model.write(xm.FRAME_SLOTS, 1)
    model.write(xm.LOSS_LIMIT, 1)
    model.write(xm.SOF_THRESHOLD, 10)
    for word in range(6):
        model.write(word, 0)
        model.write(0x100 + word, 0)
    samples = []
    for n in range(n_symbols):
        angle = math.radians(53 + 90 * min(n, 120))
        point = (round(300 * math.cos(angle)), round(300 * math.sin(angle)))
        samples += [point, point]
    sched = xm.schedule(2, 2 * n_symbols, [1], [1])
    model.run(samples, samples, sched.starts)
    return model


def test_carrier_reset_on_loss():
    model = loss_run()
    trace = model.trace
    changes = [n for n in range(1, len(trace)) if trace[n]["locked"] != trace[n - 1]["locked"]]
    assert len(changes) == 2
    lock, loss = changes
    assert trace[lock]["locked"] and not trace[loss]["locked"]
    assert loss == lock + 180
    assert model.regs.read(xm.LOSS_COUNT) == 1

    # Symbol m keeps its own phasor, and m+1 starts from the reset state
    assert trace[loss - 1]["theta"] != (0, 0)
    kept = [xm.phasor(theta) for theta in trace[loss - 1]["theta"]]
    assert trace[loss]["phasor"] == kept != [xm.phasor(0)] * 2
    assert trace[loss]["theta"] == (0, 0)
    assert trace[loss + 1]["phasor"] == [(2047, 6), (2047, 6)]

    # From there the loop runs as after a reset, on the same input
    assert trace[loss + 1]["theta"] == trace[1]["theta"] != (0, 0)


def relock_run(lanes):
    """loss_run's stream, with the point turning again from symbol 182, so
    that hits resume at symbol 193 and are formed on both sides of the
    loss at symbol 194."""
    n_symbols = 260
    model = xm.XpicModel(lanes)
    model.write(xm.CONTROL, xm.CONTROL_CARRIER | xm.CONTROL_DECISION | xm.CONTROL_PILOTS)
    model.write(xm.FRAME_SLOTS, 1)
    model.write(xm.LOSS_LIMIT, 1)
    model.write(xm.SOF_THRESHOLD, 10)
    for word in range(6):
        model.write(word, 0)
        model.write(0x100 + word, 0)
    samples = []
    for n in range(n_symbols):
        turns = n if n < 120 or n >= 182 else 120
        angle = math.radians(53 + 90 * turns)
        point = (round(300 * math.cos(angle)), round(300 * math.sin(angle)))
        samples += [point, point]
    sched = xm.schedule(lanes, 2 * n_symbols, [1], [1])
    model.run(samples, samples, sched.starts)
    return model.trace


def test_no_hit_before_restart():
    # The bank restarts for symbol m+2 at LANES = 2 and 3 and for m+3 at
    # LANES = 4, and the lock waits until the hit's window starts there
    for lanes, settle in ((2, 30), (3, 30), (4, 31)):
        trace = relock_run(lanes)
        changes = [n for n in range(1, len(trace)) if trace[n]["locked"] != trace[n - 1]["locked"]]
        assert changes == [14, 194, 194 + settle]
        assert trace[195]["sof_count"] >= 10
        assert trace[194 + settle]["position"] == 28


# -----------------------------------------------------------------------------
# Phase detector while searching and outside a known point's quadrant
# -----------------------------------------------------------------------------

def search_run(control, n_symbols=300):
    """A point at 30 degrees on both polarizations, and an SOF_THRESHOLD above
    the largest combined count, so the tracker searches throughout."""
    model = xm.XpicModel(2)
    model.write(xm.CONTROL, control)
    model.write(xm.SOF_THRESHOLD, 63)
    samples = [(433, 250)] * (2 * n_symbols)
    sched = xm.schedule(2, 2 * n_symbols, [1], [1])
    model.run(samples, samples, sched.starts)
    return model.trace


def test_decided_while_searching():
    trace = search_run(0x000D)
    assert not any(entry["locked"] for entry in trace)

    # Symbol 1 is decided (+, +): pe = 994 - 1734 = -740, freq = round(-740 / 1024)
    # = -1 and theta = -1 - 16 * 740
    assert trace[1]["z"][0] == (1734, 994)
    assert trace[1]["theta"][0] == (-1 - (740 << 4)) & 0xFFFFFF

    # The loop turns the point to the quadrant centre
    zi, zq = trace[-1]["z"][0]
    assert abs(math.degrees(math.atan2(zq, zi)) - 45.0) < 0.5

    # CONTROL.decision makes no difference while searching, and a carrier
    # loop that is off stays at the reset phase
    decided = search_run(0x000F)
    assert [entry["theta"] for entry in decided] == [entry["theta"] for entry in trace]
    assert all(entry["theta"] == (0, 0) for entry in search_run(0x0005))


def pull_run(point_x, point_y, gain=0x00F0, control=None):
    """SOF_THRESHOLD = 0 makes every symbol a hit, so the tracker locks at
    symbol 3 on header position 28, and every reference point is (+, +). The
    loop gains kp = 0 and ki = 15 leave freq at zero for |pe| below 16,384,
    so a step of theta is pe itself."""
    n_symbols = 190
    model = xm.XpicModel(2)
    model.write(xm.LOOP_GAIN_X, gain)
    model.write(xm.LOOP_GAIN_Y, gain)
    model.write(xm.SOF_THRESHOLD, 0)
    model.write(xm.FRAME_SLOTS, 1)
    if control is not None:
        model.write(xm.CONTROL, control)
    for word in range(6):
        model.write(word, 0)
        model.write(0x100 + word, 0)
    sched = xm.schedule(2, 2 * n_symbols, [1], [1])
    model.run([point_x] * 2 * n_symbols, [point_y] * 2 * n_symbols, sched.starts)
    return model.trace


def theta_step(trace, n, row):
    return xm.to_signed(trace[n]["theta"][row] - trace[n - 1]["theta"][row], 24)


def test_outside_quadrant_pull():
    trace = pull_run((-400, -380), (-380, -400))
    assert not trace[2]["locked"]
    assert trace[3]["known"] and trace[3]["position"] == 28

    # While searching, (-, -) is decided, and pe = zi - zq
    assert trace[1]["z"][0] == (-1604, -1515)
    assert theta_step(trace, 1, 0) == -89

    # Known (+, +) with the point opposite: the output of 71 on X and -71 on
    # Y becomes 16,384 and -16,384, and the frequency is not charged
    assert trace[3]["z"] == [(-1595, -1524), (-1524, -1595)]
    assert theta_step(trace, 3, 0) == 16384
    assert theta_step(trace, 3, 1) == -16384

    # Once locked, a data symbol gives pe = 0, and the frequency is still 0
    data = [n for n, entry in enumerate(trace) if entry["locked"] and not entry["known"]]
    assert len(data) > 80
    assert {theta_step(trace, n, 0) for n in data} == {0}
    assert {theta_step(trace, n, 1) for n in data} == {0}

    # In the header of the lock a point in a quadrant next to the reference
    # pulls too, by the sign of the plain output zq - zi. The next header
    # starts at symbol 155, and there it keeps the plain output. The bank
    # does not adapt, so only the loop turns the point.
    trace = pull_run((-400, 100), (100, -400), control=xm.CONTROL_CARRIER | xm.CONTROL_PILOTS)
    for row, sign in ((0, 1), (1, -1)):
        zi, zq = trace[3]["z"][row]
        assert (zi < 0) != (zq < 0)
        assert (zq - zi > 0) == (sign > 0)
        assert theta_step(trace, 3, row) == sign * 16384
        assert trace[155]["position"] == 0
        zi, zq = trace[160]["z"][row]
        assert (zi < 0) != (zq < 0)
        assert 0 < abs(zq - zi) < 16384
        assert theta_step(trace, 160, row) == zq - zi

    # Inside the reference quadrant the plain output stands
    trace = pull_run((400, 380), (380, 400))
    for row in (0, 1):
        zi, zq = trace[3]["z"][row]
        assert zi > 0 and zq > 0
        assert 0 < abs(zq - zi) < 16384
        assert theta_step(trace, 3, row) == zq - zi


def test_pull_leaves_frequency():
    # With ki = 0 a plain output enters the frequency whole, so a charged
    # integrator would add 16,384 to the second step. The search has left
    # a small frequency, which both steps carry.
    trace = pull_run((-400, -380), (-380, -400), gain=0x0000)
    for row, sign in ((0, 1), (1, -1)):
        assert trace[4]["known"]
        assert 0 < abs(theta_step(trace, 3, row) - sign * 16384) < 300
        assert theta_step(trace, 4, row) == theta_step(trace, 3, row)


# -----------------------------------------------------------------------------
# Plain runner
# -----------------------------------------------------------------------------

if __name__ == "__main__":
    failures = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
            print("PASS %s" % test.__name__)
        except AssertionError as error:
            failures += 1
            print("FAIL %s %s" % (test.__name__, error))
    print("%d of %d failed" % (failures, len(tests)))
    sys.exit(1 if failures else 0)
