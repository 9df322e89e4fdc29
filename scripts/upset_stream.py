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


if __name__ == "__main__":
    main()
