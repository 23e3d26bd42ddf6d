#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan chain broken
# ============================================================================

import argparse
import re
import sys

from scan_chains import read_netlist, walk


def scan_input(text, instance):
    """Returns the span of the net on the SCD pin of an instance."""
    declaration = re.search(r"sky130_fd_sc_hd__sdf\w+\s+" + re.escape(instance) + r"\s*\(", text)
    if not declaration:
        sys.exit(f"break_chain: {instance} is not in the netlist")
    pin = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, declaration.end())
    if not pin:
        sys.exit(f"break_chain: {instance} has no SCD pin")
    return pin.span(1)


def rewire(text, changes):
    """Puts new nets on SCD pins, {instance: net}, from the end backwards."""
    spans = sorted(((scan_input(text, name), net) for name, net in changes.items()), reverse=True)
    for (begin, end), net in spans:
        text = text[:begin] + net + (" " if net.startswith("\\") else "") + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cut", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    order = [name for name, _ in walk(instances)[args.chain][0]]
    text = open(args.netlist).read()
    scd = {name: instances[name][1]["SCD"] for name in order}
    middle = len(order) // 2

    # cut: the flop in the middle of the chain shifts in a constant 0
    if args.mode == "cut":
        text = rewire(text, {order[middle]: "1'b0"})
        print(f"break_chain: SCD of {order[middle]} tied low, chain {args.chain}")

    # swap: two flops ten places apart trade places in the chain
    else:
        first, second = order[middle], order[middle + 10]
        after_first, after_second = order[middle + 1], order[middle + 11]
        text = rewire(text, {
            first: scd[second], second: scd[first],
            after_first: scd[after_second], after_second: scd[after_first],
        })
        print(f"break_chain: {first} and {second} swapped, chain {args.chain}")

    open(args.copy, "w").write(text)


if __name__ == "__main__":
    main()
