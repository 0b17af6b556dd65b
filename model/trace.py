#!/usr/bin/env python3
# ---------------------------------------------------------------
# trace.py: per-pass values of one field for RTL debug
# ---------------------------------------------------------------
"""Prints exponents, shifts, trackers and scalars of every pass.

With --vectors it also prints each vector memory after the pass that
wrote it, word by word in the memory layout (hex, 64 bits).
"""

import argparse
import sys

from datapath import Datapath
from streams import decode_case


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", help="case folder, for example tests/cases/corners")
    parser.add_argument("--field", type=int, default=0, help="field index among computed fields")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--vectors", action="store_true")
    arguments = parser.parse_args()
    fields, _ = decode_case(arguments.case)
    if not 0 <= arguments.field < len(fields):
        print(f"case has {len(fields)} computed fields", file=sys.stderr)
        return 1
    Datapath(lanes=arguments.lanes, trace=True, vectors=arguments.vectors).run(
        fields[arguments.field])
    return 0


if __name__ == "__main__":
    sys.exit(main())
