import re
import sys

# Worst slack after the placement's repair of each broadcast register, over the register and its copies.
def after_repair(path):
    slack = {}
    loads = {}
    section = False
    with open(path) as report:
        for line in report:
            if line.startswith("At the end of placement"):
                section = True
            elif section and line.startswith("register or copy after"):
                continue
            elif section:
                fields = line.split()
                if len(fields) != 3:
                    continue
                name = re.sub(r"_clone\d+$", "", fields[0].replace("\\", ""))
                value = float(fields[2]) if fields[2] != "none" else float("inf")
                slack[name] = min(slack.get(name, float("inf")), value)
                loads.setdefault(name, []).append(int(fields[1]))
    if not slack:
        print("FAIL clones: no slack after repair in " + path)
        sys.exit(1)
    return slack, loads


single, single_loads = after_repair(sys.argv[1])
copied, copied_loads = after_repair(sys.argv[2])
print("%-50s %8s %10s %7s %10s %10s" % ("register", "fanout", "single ns", "copies", "copied ns", "gain ns"))
for name in sorted(single, key=lambda item: single[item]):
    if name not in copied:
        print("FAIL clones: %s is missing from %s" % (name, sys.argv[2]))
        sys.exit(1)
    print("%-50s %8d %10.3f %7d %10.3f %10.3f" % (name, sum(single_loads[name]), single[name], len(copied_loads[name]),
                                              copied[name], copied[name] - single[name]))
print("worst: %.3f ns single, %.3f ns copied" % (min(single.values()), min(copied.values())))
