#!/usr/bin/env python3
# Unknown control registers in a VCD snapshot

import argparse
import re
import sys

# Registers end in _q. These words in the rest of the name mark sequencing and handshake state,
# as opposed to data that is allowed to stay unknown until it is first written.
CONTROL = re.compile(
    r"(valid|state$|count|pointer|gray|busy|done|running|^run$|credit|toggle|pending|active|idle|stage\d|"
    r"reset|rst_n|enable|men$|wen$|ren$|start|overflow|error|level|ready|wait|loading|clearing|accepting|"
    r"alive|since_start|grant|element|operation|step_|fail|pass|seen|issued|arrived|measuring|order_|"
    r"step$|saturated|marker|slot_active|update_done|second_half|head_index|tail_index|empty|strobe|accepted|"
    r"event_write|load_|reported|bus_|clear|^host_write$)")


# Print the unknown control bits and give the exit status
def report_unknowns(say, unknown, checked, show):
    for path, value in sorted(unknown)[:show]:
        say(f"unknown {path} = {value}")
    if len(unknown) > show:
        say(f"and {len(unknown) - show} more")
    if not checked:
        say("FAIL (no control register found)")
        return 1
    say(f"{len(unknown)} unknown")
    return 1 if unknown else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--show", type=int, default=40, help="unknown registers to list")
    arguments = parser.parse_args()

    names = {}
    scope = []
    values = {}
    with open(arguments.vcd) as handle:
        in_header = True
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    identifier = words[3]
                    name = words[4]
                    names.setdefault(identifier, []).append(".".join(scope + [name]))
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            if words[0][0] in "bBrR":
                if len(words) >= 2:
                    values[words[1]] = words[0][1:].lower()
            elif words[0][0] in "01xXzZ" and len(words[0]) > 1:
                values[words[0][1:]] = words[0][0].lower()

    if not names:
        print("vcd_unknowns: FAIL (no signals in the snapshot)")
        return 1

    checked = []
    unknown = []
    other_unknown = set()
    for identifier, paths in names.items():
        for path in paths:
            leaf = path.rsplit(".", 1)[-1]
            if not leaf.endswith("_q"):
                continue
            value = values.get(identifier)
            known = value is not None and "x" not in value and "z" not in value
            if not CONTROL.search(leaf[:-2]):
                if not known:
                    other_unknown.add(leaf)
                continue
            checked.append(path)
            if not known:
                unknown.append((path, value))

    # Data registers may stay unknown until first written
    if other_unknown:
        print(f"vcd_unknowns: data registers still unknown, not checked: {', '.join(sorted(other_unknown))}")

    print(f"vcd_unknowns: {len(checked)} control registers checked in {len(names)} signals")
    return report_unknowns(lambda message: print(f"vcd_unknowns: {message}"), unknown, len(checked), arguments.show)


if __name__ == "__main__":
    sys.exit(main())
