"""Slack of the worst sign-off endpoints as the flow reads them, against the sign-off's own reading."""

import statistics
import sys

COUNT = 100


def read_table(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"FAIL correlation: unparsed line in {path}: {line.rstrip()}")
            slacks[fields[0]] = float(fields[1])
    if len(slacks) < COUNT:
        sys.exit(f"FAIL correlation: {path} holds {len(slacks)} endpoints, fewer than {COUNT}")
    return slacks


reference = read_table(sys.argv[1])
worst = sorted(reference, key=reference.get)[:COUNT]
print(f"worst {COUNT} endpoints of {sys.argv[1]}")
for path in sys.argv[2:]:
    slacks = read_table(path)
    shared = [end for end in worst if end in slacks]
    if len(shared) < COUNT // 2:
        sys.exit(f"FAIL correlation: {path} shares only {len(shared)} of the worst endpoints")
    differences = [slacks[end] - reference[end] for end in shared]
    print(f"{path}: {len(shared)} shared, flow minus sign-off mean {statistics.mean(differences):+.3f} ns, "
          f"largest {max(differences):+.3f} ns, smallest {min(differences):+.3f} ns")
