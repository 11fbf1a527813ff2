#!/usr/bin/env python3
"""Timing views: derated setup and hold tables over the data pin's transition

sta's write_timing_model gives each input's setup and hold check as one number, taken at
the input transition that the constraints set (none, so an ideal edge), and leaves the
block's derates out of it. Flat timing derates a block's clock tree late and its input
paths early for hold, and the level above cannot do that for a check, so the views were
both too pessimistic (a real input edge slows the first buffer) and too optimistic (no
derate). flow/lookup_partition/abstract.tcl and flow/firefinch_dfa/handoff.tcl therefore
measure each input's checks in sta (flow/common/view_checks.tcl), for each clock that
captures from the input, at a list of input transitions, with and without the derates.
This script:

- checks that the measurement without derates, at the transition of the written model,
  gives the model's own scalar checks (within --agree ps), so that the measurement is
  the one that write_timing_model makes;
- replaces each scalar check of the model by a table over the constrained pin's
  transition, from the derated measurement, except on the pins named by --keep-scalar;
- names the clock ports' transitions in the library comment, which
  scripts/check_views.py reads to time the model the way it was written.

Clock-to-output arcs and pins stay as written, without derates, since the level above
derates a view's delay arcs itself. A check without a measured value at every
transition, or a measurement without a check, fails the merge.
"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
KIND = re.compile(r'timing_type\s*:\s*(setup|hold)_rising;')
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)";')
CHECK = re.compile(r'(rise|fall)_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\);\s*\}')
TEMPLATE = "constraint_slew"
CLOCKS = re.compile(r'\S+ [\d.]+ ps(, \S+ [\d.]+ ps)*')


def read_checks(path):
    """transition port clock rise|fall hold setup, in ps; "none" where no path of that kind"""
    table = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) != 6 or fields[3] not in ("rise", "fall"):
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                slew, pin, clock, edge = float(fields[0]), fields[1], fields[2], fields[3]
                for kind, value in (("hold", fields[4]), ("setup", fields[5])):
                    if value != "none":
                        table[(pin, clock, kind, edge, slew)] = float(value)
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    except ValueError as error:
        raise ValueError(f"{path}: {error}")
    if not table:
        raise ValueError(f"no checks in {path}")
    return table


def scalar_checks(text):
    """(pin, clock, kind, edge, match) for every scalar check, in order"""
    marks = sorted([(match.start(), "pin", match.group(1)) for match in PIN.finditer(text)]
                   + [(match.start(), "clock", match.group(1)) for match in RELATED.finditer(text)]
                   + [(match.start(), "kind", match.group(1)) for match in KIND.finditer(text)])
    found = []
    for match in CHECK.finditer(text):
        last = {}
        for start, what, name in marks:
            if start > match.start():
                break
            last[what] = name
        if len(last) != 3:
            raise ValueError(f"a check at offset {match.start()} has no pin, related pin or timing type before it")
        found.append((last["pin"], last["clock"], last["kind"], match.group(1), match))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arcs", required=True, help="the model written by write_timing_model")
    parser.add_argument("--plain", required=True, help="checks measured without derates (flow/common/view_checks.tcl)")
    parser.add_argument("--plain-slew", type=float, required=True, help="transition of the model and of --plain, ps")
    parser.add_argument("--derated", required=True, help="checks measured with derates at every transition")
    parser.add_argument("--clock-transitions", required=True,
                        help="transitions at the clock pins that the model was written with: 'clk 29 ps, ...'")
    parser.add_argument("--source", required=True, help="script that wrote the model, for its comment")
    parser.add_argument("--keep-scalar", nargs="*", default=[],
                        help="pins whose checks stay as written: those the measurement cannot reach, "
                             "such as ports under a path delay exception")
    parser.add_argument("--agree", type=float, default=0.05, help="ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.arcs) as stream:
            text = stream.read()
        plain = read_checks(args.plain)
        derated = read_checks(args.derated)
        checks = scalar_checks(text)
    except (OSError, ValueError) as error:
        print(f"merge: FAIL {error}")
        return 1
    if not checks:
        print(f"merge: FAIL no scalar check in {args.arcs}")
        return 1
    kept = [check for check in checks if check[0] in args.keep_scalar]
    missing = sorted(set(args.keep_scalar) - {check[0] for check in kept})
    if missing:
        print(f"merge: FAIL no scalar check to keep on {missing}")
        return 1
    checks = [check for check in checks if check[0] not in args.keep_scalar]
    if TEMPLATE in text:
        print(f"merge: FAIL {args.arcs} already names {TEMPLATE}")
        return 1
    slews = sorted({key[4] for key in derated})
    if len(slews) < 2:
        print(f"merge: FAIL {args.derated} has {len(slews)} transition, two or more wanted")
        return 1

    # The measurement must be the model's own where both apply
    worst = 0.0
    for pin, clock, kind, edge, match in checks:
        key = (pin, clock, kind, edge, args.plain_slew)
        if key not in plain:
            print(f"merge: FAIL no measured {kind} {edge} to {clock} at {args.plain_slew:g} ps for {pin}")
            return 1
        worst = max(worst, abs(plain[key] - float(match.group(2))))
    if worst > args.agree:
        print(f"merge: FAIL the measured checks differ from the model's by up to {worst:.3f} ps, over {args.agree} ps")
        return 1
    modelled = {(pin, clock, kind, edge) for pin, clock, kind, edge, _ in checks}
    measured = {key[:4] for key in derated}
    if measured != modelled:
        extra = sorted(measured - modelled)[:3]
        missing = sorted(modelled - measured)[:3]
        print(f"merge: FAIL measured and modelled checks differ: measured only {extra}, modelled only {missing}")
        return 1
    for key in modelled:
        for slew in slews:
            if key + (slew,) not in derated:
                print(f"merge: FAIL no derated {key[2]} {key[3]} to {key[1]} at {slew:g} ps for {key[0]}")
                return 1

    index = ", ".join(f"{value:.5f}" for value in slews)
    template = (f"  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f"    index_1(\"{index}\");\n"
                f"  }}\n")
    anchor = text.find("  lu_table_template(")
    if anchor < 0:
        print(f"merge: FAIL no lu_table_template in {args.arcs}")
        return 1

    pieces = []
    last = 0
    for pin, clock, kind, edge, match in checks:
        row = ", ".join(f"{derated[(pin, clock, kind, edge, slew)]:.5f}" for slew in slews)
        pieces.append(text[last:match.start()])
        pieces.append(f"{edge}_constraint({TEMPLATE}) {{\n"
                      f"          index_1(\"{index}\");\n"
                      f"          values(\"{row}\");\n"
                      f"        }}")
        last = match.end()
    pieces.append(text[last:])
    merged = "".join(pieces)
    merged = merged[:anchor] + template + merged[anchor:]
    # scripts/check_views.py reads this comment to time the model the way it was written.
    if not CLOCKS.fullmatch(args.clock_transitions):
        print(f"merge: FAIL cannot read the clock transitions '{args.clock_transitions}'")
        return 1
    comment = (f'  comment                        : "generated by {args.source} and '
               f'scripts/merge_view_slews.py: checks derated, over the data pin transition; '
               f'clock transitions {args.clock_transitions}";')
    merged, replaced = re.subn(r'^  comment\s*:\s*"";', comment, merged, count=1, flags=re.M)
    if replaced != 1:
        print(f"merge: FAIL no empty comment line in {args.arcs}")
        return 1
    with open(args.output, "w") as stream:
        stream.write(merged)
    print(f"merge: wrote {args.output}: {len(checks)} checks as tables over {len(slews)} transitions, "
          f"{slews[0]:g} to {slews[-1]:g} ps; measured checks within {worst:.3f} ps of the model's at {args.plain_slew:g} ps; "
          f"{len(kept)} checks kept as written on {sorted({check[0] for check in kept})}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
