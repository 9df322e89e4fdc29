# =============================================================================
# xpic_model.py   Bit-exact symbol-level model of Sargodha-XPIC
# =============================================================================

import math
from collections import deque


# -----------------------------------------------------------------------------
# Number helpers
# -----------------------------------------------------------------------------

def rnd(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(re, im, bits):
    mask = (1 << bits) - 1
    return ((re & mask) << bits) | (im & mask)


def unpack_complex(word, bits):
    return to_signed(word >> bits, bits), to_signed(word, bits)


# -----------------------------------------------------------------------------
# Sine table and phasor
# -----------------------------------------------------------------------------

SINE_TABLE = [math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)
              for i in range(256)]


def lut(address):
    quadrant = (address >> 8) & 3
    index = address & 255
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[255 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[255 - index]


def phasor(theta):
    address = (theta >> 14) & 1023
    return lut((address + 256) & 1023), lut(address)


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

ID = 0x200
CONTROL = 0x201
STATUS = 0x202
FRAME_COUNT = 0x203
LOSS_COUNT = 0x204
UPSET_COUNT = 0x205
UPSET_INJECT = 0x206
SKEW_X = 0x210
SKEW_Y = 0x211
LOOP_GAIN_X = 0x220
LOOP_GAIN_Y = 0x221
STEP_SIZE = 0x230
ERROR_THRESHOLD = 0x231
FRAME_SLOTS = 0x240
PILOT_PERIOD = 0x241
SOF_THRESHOLD = 0x242
LOSS_LIMIT = 0x243

REGISTER_RESET = {
    ID:              0x5850,
    CONTROL:         0x000D,
    STATUS:          0x0000,
    FRAME_COUNT:     0x0000,
    LOSS_COUNT:      0x0000,
    UPSET_COUNT:     0x0000,
    UPSET_INJECT:    0x0000,
    SKEW_X:          0x0000,
    SKEW_Y:          0x0000,
    LOOP_GAIN_X:     0x00A4,
    LOOP_GAIN_Y:     0x00A4,
    STEP_SIZE:       0x0006,
    ERROR_THRESHOLD: 0x0000,
    FRAME_SLOTS:     0x0168,
    PILOT_PERIOD:    0x0010,
    SOF_THRESHOLD:   0x0028,
    LOSS_LIMIT:      0x0003,
}

# Writable bits; read-only registers and ERROR_THRESHOLD take no write
WRITE_MASK = {
    CONTROL:       0x000F,
    UPSET_INJECT:  0x0003,
    SKEW_X:        0x03FF,
    SKEW_Y:        0x03FF,
    LOOP_GAIN_X:   0x00F7,
    LOOP_GAIN_Y:   0x00F7,
    STEP_SIZE:     0x000F,
    FRAME_SLOTS:   0x01FF,
    PILOT_PERIOD:  0x001F,
    SOF_THRESHOLD: 0x003F,
    LOSS_LIMIT:    0x0007,
}

# Late change: ERROR_THRESHOLD becomes [7:0] t, reset 255
LATE_CHANGE_RESET = {ERROR_THRESHOLD: 0x00FF}
LATE_CHANGE_MASK = {ERROR_THRESHOLD: 0x00FF}

# Settings held in three copies, which UPSET_INJECT can write one at a time.
# ERROR_THRESHOLD is listed in both revisions, so a write there always takes
# a pending injection, and in the base it does nothing else.
PROTECTED = (CONTROL, SKEW_X, SKEW_Y, LOOP_GAIN_X, LOOP_GAIN_Y, STEP_SIZE, ERROR_THRESHOLD,
             FRAME_SLOTS, PILOT_PERIOD, SOF_THRESHOLD, LOSS_LIMIT)
UPSET_COUNT_MAX = 255

CONTROL_ADAPT = 1
CONTROL_DECISION = 2
CONTROL_PILOTS = 4
CONTROL_CARRIER = 8


class Registers:

    def __init__(self, late_change=False):
        self.late_change = late_change
        self.reference = [[None] * 256, [None] * 256]
        self.reset()

    # Core reset: the reference memories are not reset
    def reset(self):
        self.value = dict(REGISTER_RESET)
        self.write_mask = dict(WRITE_MASK)
        if self.late_change:
            self.value.update(LATE_CHANGE_RESET)
            self.write_mask.update(LATE_CHANGE_MASK)

    def write(self, address, data):
        if address < 0x200:
            self.reference[address >> 8][address & 0xFF] = data & 0xFFFFFFFF
        elif address in PROTECTED and self.value[UPSET_INJECT]:
            self.inject(address, data)
        elif address in self.write_mask:
            self.value[address] = data & self.write_mask[address]

    # The write loads one copy, which the other two outvote. It counts as an
    # upset when that copy then differs from them in a bit of the register.
    def inject(self, address, data):
        self.value[UPSET_INJECT] = 0
        mask = self.write_mask.get(address, 0)
        if (data ^ self.value[address]) & mask:
            self.value[UPSET_COUNT] = min(self.value[UPSET_COUNT] + 1, UPSET_COUNT_MAX)

    def read(self, address):
        if address < 0x200:
            word = self.reference[address >> 8][address & 0xFF]
            return 0 if word is None else word
        value = self.value.get(address, 0)
        if address == UPSET_COUNT:
            self.value[UPSET_COUNT] = 0
        return value

    def reference_code(self, polarization, index):
        index &= 4095
        word = self.reference[polarization][index >> 4]
        if word is None:
            raise ValueError("reference word %d of polarization %d never written"
                             % (index >> 4, polarization))
        return (word >> (2 * (index & 15))) & 3


# -----------------------------------------------------------------------------
# Frame geometry
# -----------------------------------------------------------------------------

HEADER_LENGTH = 90
SOF_LENGTH = 26
SLOT_LENGTH = 90
PILOT_LENGTH = 36
SOF_WORD = 0x18D2E82


def field_or_one(value):
    return value if value else 1


def frame_length(frame_slots, pilot_period, pilots=True):
    frame_slots = field_or_one(frame_slots)
    pilot_period = field_or_one(pilot_period)
    blocks = (frame_slots - 1) // pilot_period if pilots else 0
    return frame_slots * SLOT_LENGTH + HEADER_LENGTH + PILOT_LENGTH * blocks


def frame_map(frame_slots, pilot_period, pilots=True):
    """Per position: reference index of a known symbol, or -1 for data."""
    frame_slots = field_or_one(frame_slots)
    pilot_period = field_or_one(pilot_period)
    positions = list(range(HEADER_LENGTH))
    block = 0
    for slot in range(frame_slots):
        positions.extend([-1] * SLOT_LENGTH)
        last = slot == frame_slots - 1
        if pilots and not last and (slot + 1) % pilot_period == 0:
            start = HEADER_LENGTH + PILOT_LENGTH * block
            positions.extend(range(start, start + PILOT_LENGTH))
            block += 1
    return positions


def sof_bits():
    return [(SOF_WORD >> (SOF_LENGTH - 1 - i)) & 1 for i in range(SOF_LENGTH)]


def sof_quadrants():
    return [(2 * bit + i) % 4 for i, bit in enumerate(sof_bits())]


SOF_STEPS = [(sof_quadrants()[i] - sof_quadrants()[i - 1]) % 4
             for i in range(1, SOF_LENGTH)]


def quadrant(re, im):
    if re >= 0:
        return 0 if im >= 0 else 3
    return 1 if im >= 0 else 2


# -----------------------------------------------------------------------------
# Cycle-level control
# -----------------------------------------------------------------------------

class Scheduler:
    """Intake count, fe_ready, slot start, credits and output buffer."""

    def __init__(self, lanes, n_samples):
        self.slot = 24 // lanes
        self.half = self.slot // 2
        self.n_samples = n_samples
        self.n_symbols = n_samples // 2
        self.cycle = 0
        self.count = 0
        self.credits = 4
        self.count_last = 0
        self.credits_last = 4
        self.fe_ready = 1
        self.fe_ready_last = 1
        self.fe_valid = 0
        self.sent = 0
        self.last_start = None
        self.starts = []
        self.buffer = deque()
        self.leave = []

    def done(self):
        return len(self.leave) == self.n_symbols

    def step(self, offer, dec_ready):
        t = self.cycle

        # Front-end driver
        held = self.fe_valid and not self.fe_ready_last
        if self.sent >= self.n_samples:
            fe_valid = 0
        else:
            fe_valid = 1 if offer or held else 0
        push = fe_valid and self.fe_ready

        # Slot start, on the count and credits of the cycle before
        idle = self.last_start is None or t >= self.last_start + self.slot
        start = (self.count_last >= 2 and self.credits_last >= 1 and idle
                 and len(self.starts) < self.n_symbols)
        if start:
            self.last_start = t
            symbol = len(self.starts)
            self.starts.append(t)
            self.buffer.append((t + 2 * self.half + 11, symbol))

        # Output link
        dec_valid = bool(self.buffer) and self.buffer[0][0] <= t
        transfer = dec_valid and dec_ready
        if transfer:
            self.buffer.popleft()
            self.leave.append(t)

        # Next state
        self.count_last = self.count
        self.credits_last = self.credits
        self.count += push - 2 * start
        self.credits += transfer - start
        self.fe_ready_last = self.fe_ready
        self.fe_ready = 1 if self.count <= 3 else 0
        self.fe_valid = fe_valid
        self.sent += push
        self.cycle = t + 1
        return push, start, transfer


def schedule(lanes, n_samples, valid_pattern, ready_pattern, limit=None):
    sched = Scheduler(lanes, n_samples)
    limit = limit or 64 * n_samples + 100000
    while not sched.done():
        t = sched.cycle
        if t > limit:
            raise RuntimeError("schedule did not finish within %d cycles" % limit)
        offer = valid_pattern[t] if t < len(valid_pattern) else 1
        ready = ready_pattern[t] if t < len(ready_pattern) else 1
        sched.step(offer, ready)
    return sched


# -----------------------------------------------------------------------------
# Data path
# -----------------------------------------------------------------------------

MAIN_TAP = 3
COEFF_ONE = 65536


def reset_bank():
    bank = [[(0, 0)] * 12 for _ in range(2)]
    bank[0][MAIN_TAP] = (COEFF_ONE, 0)
    bank[1][6 + MAIN_TAP] = (COEFF_ONE, 0)
    return bank


def lane_coeff(h):
    return sat(rnd(h[0], 6), 12), sat(rnd(h[1], 6), 12)


def back_rotate(error, rotation, mu):
    ei, eq = error
    c, s = rotation
    return (sat(rnd(ei * c - eq * s, 11 + mu), 12),
            sat(rnd(ei * s + eq * c, 11 + mu), 12))


def update_entry(h, b, r):
    pi = b[0] * r[0] + b[1] * r[1]
    pq = b[1] * r[0] - b[0] * r[1]
    return sat(h[0] + rnd(pi, 6), 18), sat(h[1] + rnd(pq, 6), 18)


def update_bank(stored, back_errors, regressor, rows):
    updated = [row[:] for row in stored]
    for row in rows:
        for j in range(12):
            updated[row][j] = update_entry(updated[row][j], back_errors[row], regressor[j])
    return updated


# -----------------------------------------------------------------------------
# Error threshold of the late change
# -----------------------------------------------------------------------------

NEVER_SKIP = 255

# Phase detector output of a known symbol opposite its point, and in the
# header of the lock outside its quadrant
PULL = 16384


def error_magnitude(error):
    return abs(error[0]) + abs(error[1])


# The error is the branch's own, taken before the back-rotation, so that the
# decision does not depend on the carrier phase.
def skips_row(error, threshold):
    if threshold == NEVER_SKIP:
        return False
    return error_magnitude(error) >> 4 > threshold


class Branch:
    """Carrier loop state of one branch."""

    def __init__(self):
        self.freq = 0
        self.theta = 0
        self.phasor = phasor(0)


class XpicModel:

    def __init__(self, lanes=3, late_change=False):
        if lanes not in (2, 3, 4):
            raise ValueError("LANES must be 2, 3 or 4")
        self.lanes = lanes
        self.slot = 24 // lanes
        self.half = self.slot // 2
        # After a loss no hit is taken until the SOF window starts at the
        # first symbol to use the restarted bank
        first_clean = -(-(self.half + 10) // self.slot)
        self.settle = first_clean + SOF_LENGTH + 1
        self.late_change = late_change
        self.regs = Registers(late_change)

    def write(self, address, data):
        self.regs.write(address, data)

    def visible(self, start_known, start_slot):
        return start_slot - start_known >= self.half + 10

    def run(self, samples_x, samples_y, starts):
        """samples_*: lists of (I, Q); starts: T_n of every slot."""
        regs = self.regs
        n_symbols = len(samples_x) // 2
        control = regs.value[CONTROL]
        adapt = control & CONTROL_ADAPT
        decision = control & CONTROL_DECISION
        pilots = bool(control & CONTROL_PILOTS)
        carrier = control & CONTROL_CARRIER
        skew = (regs.value[SKEW_X], regs.value[SKEW_Y])
        gains = [(regs.value[a] & 7, (regs.value[a] >> 4) & 15)
                 for a in (LOOP_GAIN_X, LOOP_GAIN_Y)]
        mu = regs.value[STEP_SIZE] & 15
        error_threshold = regs.value[ERROR_THRESHOLD] & 0xFF if self.late_change else NEVER_SKIP
        threshold = regs.value[SOF_THRESHOLD]
        loss_limit = field_or_one(regs.value[LOSS_LIMIT])
        positions = frame_map(regs.value[FRAME_SLOTS], regs.value[PILOT_PERIOD], pilots)
        length = len(positions)
        streams = (samples_x, samples_y)

        # Deskew
        def deskewed(polarization, k):
            k -= skew[polarization]
            return streams[polarization][k] if k >= 0 else (0, 0)

        # Coefficient versions
        stored = reset_bank()
        in_use = [row[:] for row in stored]
        pending = deque()

        branches = [Branch(), Branch()]
        history = [deque([0] * SOF_LENGTH, maxlen=SOF_LENGTH) for _ in range(2)]
        hits = []
        locked = False
        position = 0
        first_frame = False
        misses = 0
        settle = 0
        frame_count = 0
        loss_count = 0

        trace = []
        outputs = []
        for n in range(n_symbols):
            start = starts[n]

            # Coefficient visibility
            while pending and self.visible(pending[0][0], start):
                in_use = pending.popleft()[1]

            # Frame tracker
            hit_old = hits[n - 3] if n >= 3 else False
            lost = False
            if not locked:
                if settle:
                    settle -= 1
                elif hit_old:
                    locked = True
                    position = 28
                    first_frame = True
                    misses = 0
                    frame_count = (frame_count + 1) & 0xFFFF
            else:
                position += 1
                if position >= length:
                    position = 0
                    first_frame = False
                if position == 28 and not first_frame:
                    if hit_old:
                        misses = 0
                        frame_count = (frame_count + 1) & 0xFFFF
                    else:
                        misses += 1
                        if misses >= loss_limit:
                            locked = False
                            lost = True
                            settle = self.settle
                            loss_count = (loss_count + 1) & 0xFFFF
            index = positions[position] if locked else -1
            known = index >= 0
            acquire = locked and first_frame and position < HEADER_LENGTH

            # Tap window
            window = []
            for polarization in (0, 1):
                window.append([deskewed(polarization, 2 * n + 1 - k) for k in range(6)])
            regressor = window[0] + window[1]

            soft = []
            errors = []
            unrotated = []
            used_phasors = []
            z_values = []
            for row in (0, 1):
                branch = branches[row]

                # Butterfly
                acc_i = 0
                acc_q = 0
                for j in range(12):
                    ci, cq = lane_coeff(in_use[row][j])
                    xi, xq = regressor[j]
                    acc_i += ci * xi - cq * xq
                    acc_q += ci * xq + cq * xi
                ui = sat(rnd(acc_i, 8), 16)
                uq = sat(rnd(acc_q, 8), 16)

                # Derotation
                c, s = branch.phasor
                zi = sat(rnd(ui * c + uq * s, 11), 16)
                zq = sat(rnd(uq * c - ui * s, 11), 16)

                # Reference point and phase error
                if known:
                    code = regs.reference_code(row, index)
                    di = -2048 if code & 2 else 2048
                    dq = -2048 if code & 1 else 2048
                else:
                    di = -2048 if zi < 0 else 2048
                    dq = -2048 if zq < 0 else 2048
                pe = (zq if di > 0 else -zq) - (zi if dq > 0 else -zi)
                # Opposite its point, and in the header of the lock outside
                # its quadrant, a known symbol pulls with a fixed figure, which
                # turns the phase but not the frequency
                opposite = (di < 0) != (zi < 0) and (dq < 0) != (zq < 0)
                outside = (di < 0) != (zi < 0) or (dq < 0) != (zq < 0)
                pulled = opposite or (acquire and outside)
                if pulled:
                    pe = -PULL if pe < 0 else PULL
                # A searching tracker knows no symbol, and each is decided
                if (not known and not decision and locked) or not carrier:
                    pe = 0
                ei = sat(rnd(di - zi, 2), 12)
                eq = sat(rnd(dq - zq, 2), 12)

                # Back-rotation with this symbol's phasor
                back = back_rotate((ei, eq), branch.phasor, mu)
                used_phasors.append(branch.phasor)

                # Loop filter and NCO, back to the reset state after a frame loss
                kp, ki = gains[row]
                if lost:
                    branch.freq = 0
                    branch.theta = 0
                else:
                    if not pulled:
                        branch.freq = (branch.freq + rnd(pe, ki)) & 0xFFFFFF
                    proportional = (pe << kp) & 0xFFFFFF
                    branch.theta = (branch.theta + branch.freq + proportional) & 0xFFFFFF
                branch.phasor = phasor(branch.theta)

                soft.append((sat(rnd(zi, 5), 10), sat(rnd(zq, 5), 10)))
                errors.append(back)
                unrotated.append((ei, eq))
                z_values.append((zi, zq))

            # Restart of the bank in place of the update of a lost symbol
            if lost and adapt:
                stored = reset_bank()
                pending.append((start, stored))

            # Coefficient update, each row judged on its own branch's error
            skipped = [False, False]
            if known and adapt and misses == 0:
                skipped = [skips_row(unrotated[row], error_threshold) for row in (0, 1)]
                rows = [row for row in (0, 1) if not skipped[row]]
                updated = update_bank(stored, errors, regressor, rows)
                stored = updated
                pending.append((start, updated))

            # SOF correlation
            count = 0
            for row in (0, 1):
                history[row].append(quadrant(*z_values[row]))
                quads = history[row]
                for i in range(1, SOF_LENGTH):
                    if (quads[i] - quads[i - 1]) % 4 == SOF_STEPS[i - 1]:
                        count += 1
            hits.append(count >= threshold)

            outputs.append((pack_complex(soft[0][0], soft[0][1], 10) << 20)
                           | pack_complex(soft[1][0], soft[1][1], 10))
            trace.append({
                "known": known, "index": index, "locked": locked,
                "position": position if locked else -1,
                "soft": soft, "z": z_values, "sof_count": count,
                "error": unrotated, "phasor": used_phasors, "skipped": skipped,
                "theta": (branches[0].theta, branches[1].theta),
            })

        regs.value[STATUS] = 1 if locked else 0
        regs.value[FRAME_COUNT] = frame_count
        regs.value[LOSS_COUNT] = loss_count
        self.stored = stored
        self.trace = trace
        return outputs
