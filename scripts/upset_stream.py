#!/usr/bin/env python3
# =============================================================================
# upset_stream.py   Framed traffic for the upset bench
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))

import gen_cases  # noqa: E402

xm = gen_cases.xm

# Short frames (two data slots and one pilot block, 306 symbols) keep the
# relock runs within a few minutes. Fifteen frames cover a lock, two frames
# of settling, an upset in mid-frame and the eleven frames in which the
# bench watches a double frequency upset for a relock.
STREAM = {"seed": 909, "frames": 15, "lead": 40, "control": 0x000D, "slots": 2}

# Paced traffic: the front end offers in 40 % of the cycles and the decoder
# takes one symbol a slot on average, so the output buffer fills now and
# then and slot starts wait for a credit.
PACED_OFFER = 0.40
PACED_READY_SLOTS = 1.0


# Schedule of a pattern, with the cycles in which a start waits for a credit
def paced_schedule(lanes, n_samples, offers, readies):
    sched = xm.Scheduler(lanes, n_samples)
    holds = 0
    waits = 0
    held = False
    while not sched.done():
        t = sched.cycle
        idle = sched.last_start is None or t >= sched.last_start + sched.slot
        hold = sched.count_last >= 2 and sched.credits_last == 0 and idle
        holds += hold
        waits += hold and not held
        held = hold
        sched.step(offers[t] if t < len(offers) else 1, readies[t] if t < len(readies) else 1)
    return sched, holds, waits


def main():
    parser = argparse.ArgumentParser(description="Write the upset bench's traffic.")
    parser.add_argument("--lanes", type=int, default=2, choices=(2, 3, 4))
    parser.add_argument("out")
    args = parser.parse_args()

    gen_cases.CASES["upset"] = STREAM
    case = gen_cases.build_case("upset", args.lanes)
    n_samples = len(case["samples"][0])
    sched = xm.schedule(args.lanes, n_samples, [1], [1])
    model, outputs = gen_cases.run_model(case, args.lanes, sched.starts)
    trace = model.trace
    regs = model.regs.value

    lock = next((n for n, entry in enumerate(trace) if entry["locked"]), None)
    if lock is None or regs[xm.LOSS_COUNT] != 0:
        sys.exit("upset stream: the model locks at %s with %d losses" % (lock, regs[xm.LOSS_COUNT]))
    gen_cases.write_case(args.out, case, args.lanes, [1] * 16, [1] * 16, outputs)
    print("upset stream: %d symbols, frame %d symbols, lock at %d, %d frames, no loss"
          % (len(outputs), case["frame_length"], lock, regs[xm.FRAME_COUNT]))

    # Paced traffic
    slot = 24 // args.lanes
    offers, readies = gen_cases.run_policy(args.lanes, n_samples,
                                           gen_cases.pulse_policy(case["rng"], PACED_OFFER),
                                           gen_cases.pulse_policy(case["rng"], PACED_READY_SLOTS / slot))
    paced, holds, waits = paced_schedule(args.lanes, n_samples, offers, readies)
    _, paced_outputs = gen_cases.run_model(case, args.lanes, paced.starts)
    meta = [args.lanes, len(offers), len(readies), len(paced_outputs), holds, waits, paced.leave[-1],
            paced.cycle] + [0] * 8
    gen_cases.write_hex(os.path.join(args.out, "paced_meta.hex"), meta, 8)
    gen_cases.write_hex(os.path.join(args.out, "paced_fe_valid.hex"), offers, 1)
    gen_cases.write_hex(os.path.join(args.out, "paced_dec_ready.hex"), readies, 1)
    gen_cases.write_hex(os.path.join(args.out, "paced_expect.hex"), paced_outputs, 10)
    print("upset stream: paced traffic at LANES = %d, %d symbols in %d cycles, %d starts held for a credit"
          " in %d waits" % (args.lanes, len(paced_outputs), paced.cycle, holds, waits))
    if holds == 0:
        sys.exit("upset stream: no start of the paced traffic waits for a credit")


if __name__ == "__main__":
    main()
