#!/usr/bin/env python3
"""Merge a block's two timing models of one corner into its view, and limit the slew at its inputs.

usage: view_merge.py --sharp LIB --slow LIB --max-transition PS --out LIB

write_timing_model gives each input's setup and hold a scalar, read at the one input slew that the session
sets. The sharp model is written with every input at a 0 ps edge, the slow one with every data input at the
limit. The view takes the hold arcs from the sharp model and the setup arcs from the slow one, so that both
are safe for any edge up to the limit, and every input with a setup arc gets the limit as its max_transition, which the
level above repairs to and checks. Everything else must be the same in both models, since nothing but the
inputs' slew differs between their sessions; the merge fails if it isn't, or if a model has no setup arc.
"""
import argparse
import re
import sys

SETUP = ("setup_rising", "setup_falling")
HOLD = ("hold_rising", "hold_falling")


def fail(message):
    sys.exit(f"view merge: {message}")


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a group has no closing brace")


def timing_groups(text):
    """Spans and keys of every timing() group, keyed by pin, related pin and type."""
    groups = []
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        pin_end = block_end(text, pin.end() - 1)
        body = text[pin.end():pin_end]
        for timing in re.finditer(r"^\s*timing\(\)\s*\{", body, re.M):
            start = pin.end() + timing.start()
            end = block_end(text, pin.end() + timing.end() - 1)
            group = text[start:end]
            kind = re.search(r"timing_type : (\w+);", group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "")
            groups.append((key, start, end))
    return groups


def replace(text, groups, kinds, source_text, source_groups):
    """Text with each group of the given kinds replaced by the source's group of the same key."""
    source = {key: source_text[start:end] for key, start, end in source_groups}
    pieces = []
    last = 0
    count = 0
    for key, start, end in groups:
        if key[2] in kinds:
            pieces.append(text[last:start])
            pieces.append(source[key])
            last = end
            count += 1
    pieces.append(text[last:])
    return "".join(pieces), count


def limit_inputs(text, limit, pins):
    """Text with max_transition after the direction of every input pin of the given names that is not a clock."""
    pieces = []
    last = 0
    count = 0
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        pin_end = block_end(text, pin.end() - 1)
        body = text[pin.end():pin_end]
        direction = re.search(r"^([ \t]*)direction : input;\n", body, re.M)
        if pin.group(1) not in pins or not direction or re.search(r"^\s*clock : true;", body, re.M):
            continue
        if "max_transition" in body:
            fail(f'pin {pin.group(1)} already has a max_transition')
        at = pin.end() + direction.end()
        pieces.append(text[last:at])
        pieces.append(f"{direction.group(1)}max_transition : {limit:.4f};\n")
        last = at
        count += 1
    pieces.append(text[last:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sharp", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--max-transition", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sharp = open(args.sharp).read()
    slow = open(args.slow).read()
    for name, text in (("sharp", sharp), ("slow", slow)):
        if not re.search(r'time_unit\s*:\s*"1ps"', text):
            fail(f"the {name} model's time unit is not 1ps")
    sharp_groups = timing_groups(sharp)
    slow_groups = timing_groups(slow)
    if [key for key, _, _ in sharp_groups] != [key for key, _, _ in slow_groups]:
        fail("the two models have different pins or timing arcs")
    if len({key for key, _, _ in sharp_groups}) != len(sharp_groups):
        fail("a pin has two timing arcs of one type from one related pin")
    merged, setups = replace(sharp, sharp_groups, SETUP, slow, slow_groups)
    if not setups:
        fail("the models have no setup arc")
    # The slow model with the sharp model's hold arcs must be the merged view: nothing else may differ
    check, _ = replace(slow, slow_groups, HOLD, sharp, sharp_groups)
    if check != merged:
        fail("the two models differ outside their setup and hold arcs")
    # Limit the inputs that have setup arcs, which leaves out the clock and the supply pins that the model lists
    timed = {key[0] for key, _, _ in sharp_groups if key[2] in SETUP}
    merged, inputs = limit_inputs(merged, args.max_transition, timed)
    if not inputs:
        fail("the model has no data input")
    with open(args.out, "w") as out:
        out.write(merged)
    if inputs != len(timed):
        fail(f"{len(timed)} pins have setup arcs, but {inputs} of them are inputs")
    print(f"view merge: {setups} setup arcs from the slow edge, {inputs} inputs limited to "
          f"{args.max_transition:g} ps, {args.out}")


if __name__ == "__main__":
    main()
