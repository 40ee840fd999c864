#!/usr/bin/env python3
"""An ECO layout's abstract with its PIN blocks in the order of the start layout's abstract.

A metal-only ECO's database is read from its DEF, which lists the supply pins first, so the
abstract written from it holds the same blocks as the start's in another order. Every block
must be found in both files, byte for byte, or the script stops.
"""

import argparse
import re
import sys


def blocks(path):
    text = open(path).read()
    match = re.search(r"^  PIN .*?^  END [^\n]*\n", text, re.M | re.S)
    if not match:
        sys.exit(f"lef order: {path} has no PIN block")
    first = match.start()
    pins = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
    last = pins[-1].end()
    if text[first:last] != "".join(pin.group(0) for pin in pins):
        sys.exit(f"lef order: {path} holds text between its PIN blocks")
    return text[:first], {pin.group(1): pin.group(0) for pin in pins}, [pin.group(1) for pin in pins], text[last:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract of the ECO layout")
    parser.add_argument("--order", required=True, help="abstract of the start layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, pins, _, tail = blocks(args.lef)
    start_head, start_pins, start_order, start_tail = blocks(args.order)
    if head != start_head or tail != start_tail:
        sys.exit("lef order: the text around the PIN blocks differs from the start's")
    missing = sorted(set(start_pins) - set(pins))
    extra = sorted(set(pins) - set(start_pins))
    if missing or extra:
        sys.exit(f"lef order: pins missing {missing[:5]}, pins added {extra[:5]}")
    changed = [name for name in start_order if pins[name] != start_pins[name]]
    if changed:
        sys.exit(f"lef order: {len(changed)} PIN blocks differ from the start's, first {changed[0]}")
    with open(args.out, "w") as out:
        out.write(head + "".join(pins[name] for name in start_order) + tail)
    print(f"lef order: {len(pins)} PIN blocks in the start's order, each equal to the start's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
