import re
import sys

CONFIG = "flow/settings/cts.tcl"


def read_limit(name):
    for line in open(CONFIG):
        found = re.match(rf"set {name} (\S+)", line)
        if found:
            return float(found.group(1))
    sys.exit(f"check_clock_tree: FAIL no {name} in {CONFIG}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_clock_tree.py LATENCIES.txt")
    latencies = {}
    for line in open(sys.argv[1]):
        clock, pin, value = line.split()
        latencies.setdefault(clock, []).append((float(value), pin))
    if not latencies.get("eclk"):
        print("check_clock_tree: FAIL no eclk registers in", sys.argv[1])
        sys.exit(1)

    for clock, values in sorted(latencies.items()):
        values.sort()
        print(f"check_clock_tree: {clock} {len(values)} registers, latency {values[0][0]:.1f} to "
              f"{values[-1][0]:.1f} ps, skew {values[-1][0] - values[0][0]:.1f} ps (earliest {values[0][1]}, latest {values[-1][1]})")

    insertion_max = read_limit("eclk_insertion_max_ps")
    skew_max = read_limit("eclk_skew_max_ps")
    values = latencies["eclk"]
    insertion = values[-1][0]
    skew = values[-1][0] - values[0][0]
    failed = False
    if insertion > insertion_max:
        print(f"check_clock_tree: FAIL eclk insertion {insertion:.1f} ps over {insertion_max:.0f} ps")
        failed = True
    if skew > skew_max:
        print(f"check_clock_tree: FAIL eclk skew {skew:.1f} ps over {skew_max:.0f} ps")
        failed = True
    if failed:
        sys.exit(1)
    print("check_clock_tree: PASS")


main()
