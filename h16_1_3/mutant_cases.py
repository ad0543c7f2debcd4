#!/usr/bin/env python3
# Restore passes under traffic

import argparse
import json
import os
import sys

sys.dont_write_bytecode = True


def quiet(number, frame):
    return False


def new_weights(case, g):
    # Load new weights into the master only, so that the banks keep the old set
    case.drain()
    case.load(g.random_lanes(case.rng))
    case.frames(2, observe=quiet)


def case_restore_traffic(g):
    case = g.Case("resets", 13)
    case.setup(g.random_lanes(case.rng), control=0x063, delay=8)
    case.frames(4, observe=quiet)
    for phase in range(4):
        for first_band in (2, 1, 0):
            new_weights(case, g)

            # Reset, then frames at full rate from the first slot taken
            accept = case.reset(phase=phase, length=16)
            while case.cursor < accept:
                case.tx((case.cursor - accept + first_band) % 3)
            for band in range(first_band, 3):
                case.tx(band)
            case.close(quiet, None, None)
            case.frames(12, observe=quiet)
            print(f"mutant_cases: restore_traffic reset at phase {phase}, frame 0 from band {first_band}, "
                  f"accept slot {accept}")
    case.drain()
    return case


def case_restore_strobe(g):
    case = g.Case("resets", 17)
    case.setup(g.random_lanes(case.rng), control=0x063, delay=8)
    case.frames(4, observe=quiet)
    for phase in range(4):
        for strobe_phase in range(4):
            new_weights(case, g)

            # Reset, with a strobe before each of the first two frames
            accept = case.reset(phase=phase, length=16)
            while case.cursor < accept:
                case.tx((case.cursor - accept + 2) % 3)
            for _ in range(2):
                case.op("strobe", phase=strobe_phase)
                case.stretched_frame(observe=quiet)
            case.frames(12, observe=quiet)
            print(f"mutant_cases: restore_strobe reset at phase {phase}, strobes at phase {strobe_phase}, "
                  f"accept slot {accept}")
    case.drain()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="model folder of the source copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the case classes from the copy, without writing bytecode into it
    sys.path.insert(0, os.path.abspath(args.model))
    import gen_cases as g

    # Each case plays the bench's resets test from a folder of its own
    plusargs = []
    for name, make_case in (("restore_traffic", case_restore_traffic), ("restore_strobe", case_restore_strobe)):
        folder = os.path.join(args.out, name)
        make_case(g).build(os.path.join(folder, "resets"))
        plusargs.append(f"+test=resets +cases={folder} +compare_run={name}")
        print(f"mutant_cases: wrote {folder}/resets")

    runs = {"generated_by": "h16_1_3/mutant_cases.py", "bench": {"plusargs": plusargs}}
    with open(os.path.join(args.out, "runs.json"), "w") as out:
        json.dump(runs, out, indent=2)
        out.write("\n")
    print(f"mutant_cases: wrote {args.out}/runs.json")


if __name__ == "__main__":
    main()
