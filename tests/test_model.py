#!/usr/bin/env python3
# =============================================================================
# test_model.py   Hand-computed checks of the reference model
# =============================================================================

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
