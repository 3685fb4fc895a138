#!/usr/bin/env python3
"""Writes the derivative's full-queue case for another queue depth.

The derivative's case generator (model/gen_cases.py after the patches of eco/deep/) builds its
full-queue case from one function whose fills, stall lengths and limits all follow from the queue
depth, and the case carries its limits for the bench to check by name. This writes that case for
the depth given, under the name full_queue_<depth>, into a folder of the build. The case is written
anew on every run and never committed.
"""

import argparse
import os
import sys

SEED = 21  # the seed of full_queue_deep


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model folder of the derivative's sources")
    parser.add_argument("out", help="folder for the case files")
    parser.add_argument("--depth", type=int, default=128, help="records per die queue")
    args = parser.parse_args()

    sys.path.insert(0, args.model)
    import gen_cases

    if not hasattr(gen_cases, "full_queue") or "depth" not in gen_cases.full_queue.__code__.co_varnames:
        sys.exit(f"FAIL full-queue case: {args.model}/gen_cases.py has no full_queue with a depth")
    name = f"full_queue_{args.depth}"
    case = gen_cases.Case(name, SEED)
    gen_cases.full_queue(case, depth=args.depth, limit_checks=True)
    os.makedirs(args.out, exist_ok=True)
    commands, records = case.write(args.out)
    print(f"{name}: {commands} commands, records per die {records}")


if __name__ == "__main__":
    main()
