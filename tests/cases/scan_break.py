#!/usr/bin/env python3
# Scan chain break for the bad-input test

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from scan_trace import Design, Parser, TraceError, read_models  # noqa: E402


def pin_pattern(pin):
    return re.compile(r"\.%s\s*\(([^()]*)\)" % pin)


def main():
    parser = argparse.ArgumentParser(description="Break one scan chain of a netlist")
    parser.add_argument("--mode", choices=["skip", "scan_enable"], required=True,
                        help="skip: take the flop's scan input from ahead of its predecessor; "
                             "scan_enable: tie the flop's scan enable low")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True,
                        help="index of the flop in the chain, 0 at the scan input")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--broken", required=True, help="broken netlist to write")
    arguments = parser.parse_args()

    try:
        reader = Parser(arguments.netlist)
        modules = reader.modules()
        design = Design(modules, read_models(arguments.models))
        top = design.modules[arguments.top]
        chain = design.trace_module(top, {arguments.chain})[arguments.chain]
    except (TraceError, KeyError) as error:
        print(f"scan_break: FAIL ({error})")
        return 1
    if not 1 <= arguments.position < len(chain.flops):
        print(f"scan_break: FAIL (chain {arguments.chain} has {len(chain.flops)} flops)")
        return 1

    # Rewrite one connection of the chosen flop
    text = reader.text
    flop = top.instances[chain.flops[arguments.position]]
    start, end = flop.span
    statement = text[start:end]
    if arguments.mode == "skip":
        before = top.instances[chain.flops[arguments.position - 1]]
        source = pin_pattern("SI").search(text, *before.span).group(1)
        changed, count = pin_pattern("SI").subn(f".SI({source})", statement)
        what = f"takes its scan input from ahead of {before.name}"
    else:
        changed, count = pin_pattern("SE").subn(".SE(1'b0)", statement)
        what = "has its scan enable tied low"
    if count != 1 or changed == statement:
        print(f"scan_break: FAIL (cannot rewrite {flop.name})")
        return 1
    with open(arguments.broken, "w") as file:
        file.write(text[:start] + changed + text[end:])
    print(f"scan_break: chain {arguments.chain}, flop {arguments.position} of {len(chain.flops)} "
          f"({flop.name}) {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
