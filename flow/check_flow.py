#!/usr/bin/env python3
"""Flow check on the placed design."""
import sys

# Fail on any of these in the placed design's summary
LIMITS = ("unconstrained_endpoints", "other_constraint_gaps", "illegal_macros", "unconnected_supplies")


def main(prefix):
    faults = 0

    # Read the counts that the report step wrote
    summary = {}
    with open(prefix + ".summary") as stream:
        for line in stream:
            name, value = line.split()
            summary[name] = value if name == "corner" else float(value)
    for name in LIMITS:
        ok = summary[name] == 0
        faults += not ok
        print(f"{'ok   ' if ok else 'FAULT'} {name} {summary[name]:.0f}")

    # Find warnings while the constraints were read: a name that matches
    # nothing, or an exception that is left with nothing
    reading = False
    warnings = []
    with open(prefix + ".log") as stream:
        for line in stream:
            if line.startswith("constraints: reading"):
                reading = True
            elif line.startswith("constraints: read"):
                reading = False
            elif reading and "WARNING" in line:
                warnings.append(line.rstrip())
    for line in warnings:
        print("FAULT", line)
    faults += len(warnings)
    print(f"ok    constraints read without warnings" if not warnings else f"{len(warnings)} warnings in the constraints")

    print(f"setup WNS {summary['setup_wns_ps']:.1f} ps, TNS {summary['setup_tns_ps']:.1f} ps, hold {summary['hold_wns_ps']:.1f} ps at the {summary['corner']} corner")
    print(f"{faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
