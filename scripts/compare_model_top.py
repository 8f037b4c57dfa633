import pathlib
import re
import sys

check_dir = pathlib.Path(sys.argv[1])
reports = pathlib.Path(sys.argv[2])
CASES = [(mode, corner) for mode in ("full", "econ") for corner in ("slow", "fast")]
CLOCKS = ("eclk", "lclk", "cclk")

# A model-top slack more than this above the flat block's port paths is a fault
# of the model or of its constraints. The model leaves out the block's OCV
# derate and CRPR and keeps one clock-to-output time, so it may differ by a few
# picoseconds either way.
TOLERANCE_PS = 10.0


def flow_groups(path):
    """Worst slack of each path group in the flow's final report."""
    worst = {}
    check = group = None
    for line in path.read_text().splitlines():
        header = re.match(r"^(max|min)_delay/(setup|hold) group (.+)$", line.strip())
        if header:
            check, group = header.group(2), header.group(3)
            continue
        if line.startswith("Startpoint"):
            check = None
        slack = re.search(r"\s(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
        if slack and check:
            key = (check, group)
            worst[key] = min(worst.get(key, float(slack.group(1))), float(slack.group(1)))
    return worst


def flat_ports(path):
    """Worst slack of each clock over the paths that start or end at a port."""
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[1] in ("inputs", "outputs"):
            key = (fields[0], fields[2])
            worst[key] = min(worst.get(key, float(fields[3])), float(fields[3]))
    return worst


def port_slacks(path):
    """Setup and hold slack of each port, None where nothing constrains it."""
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "port":
            if len(fields) != 4:
                sys.exit(f"compare_model_top: unreadable line in {path}: {line}")
            slacks[fields[1]] = tuple(None if value == "INF" else float(value) for value in fields[2:])
    if not slacks:
        sys.exit(f"compare_model_top: no port slack in {path}")
    return slacks


def model(path):
    worst = {}
    for line in path.read_text().splitlines():
        check, clock, slack = line.split()
        worst[(check, clock)] = float(slack)
    return worst


rows = []
failures = []
for mode, corner in CASES:
    flow = flow_groups(reports / f"final_{mode}_{corner}.rpt")
    flat = flat_ports(check_dir / f"flat_{mode}_{corner}.txt")
    top = model(check_dir / f"model_{mode}_{corner}" / "timing.txt")
    for clock in CLOCKS:
        for check in ("setup", "hold"):
            key = (check, clock)
            missing = [name for name, table in (("flow report", flow), ("flat ports", flat), ("model top", top)) if key not in table]
            if missing:
                failures.append(f"{mode} {corner} {check} {clock}: nothing in {', '.join(missing)}")
                continue
            difference = top[key] - flat[key]
            rows.append((mode, corner, clock, check, flow[key], flat[key], top[key], difference))
            if difference > TOLERANCE_PS:
                failures.append(f"{mode} {corner} {check} {clock}: model top {top[key]:.1f} ps, flat ports {flat[key]:.1f} ps")

# PORT BY PORT
# The worst slack of a clock hides a port that reads more slack through the
# model than in the flat block. Output hold is reported and not judged: the
# model keeps one clock-to-output time, the late one, for hold too.
port_rows = []
for mode, corner in CASES:
    flat = port_slacks(check_dir / f"flat_{mode}_{corner}.txt")
    top = port_slacks(check_dir / f"model_{mode}_{corner}" / "ports.txt")
    outputs = set()
    for line in (check_dir / f"model_{mode}_{corner}" / "hle_top.sdc").read_text().splitlines():
        match = re.match(r"^set_output_delay .*\[get_ports \{([^}]+)\}\]$", line)
        if match:
            outputs.add(match.group(1))
    compared = 0
    worst = {}
    for port, (top_setup, top_hold) in top.items():
        if port not in flat:
            failures.append(f"{mode} {corner}: port {port} not in the flat block's report")
            continue
        flat_setup, flat_hold = flat[port]
        direction = "output" if port in outputs else "input"
        for check, top_slack, flat_slack in (("setup", top_setup, flat_setup), ("hold", top_hold, flat_hold)):
            if top_slack is None or flat_slack is None:
                continue
            compared += 1
            difference = top_slack - flat_slack
            key = (direction, check)
            if key not in worst or difference > worst[key][0]:
                worst[key] = (difference, port)
            if difference > TOLERANCE_PS and key != ("output", "hold"):
                failures.append(f"{mode} {corner} {check} {port}: model top {top_slack:.1f} ps, flat {flat_slack:.1f} ps")
    port_rows.append((mode, corner, compared, worst))

print(f"{'mode':5} {'corner':6} {'clock':5} {'check':5} {'flat all':>9} {'flat ports':>10} {'model top':>9} {'top-ports':>9}")
for mode, corner, clock, check, flow_slack, flat_slack, top_slack, difference in rows:
    print(f"{mode:5} {corner:6} {clock:5} {check:5} {flow_slack:9.1f} {flat_slack:10.1f} {top_slack:9.1f} {difference:9.1f}")
for mode, corner, compared, worst in port_rows:
    most = ", ".join(f"{direction} {check} {difference:+.1f} ({port})"
                     for (direction, check), (difference, port) in sorted(worst.items()))
    print(f"{mode:5} {corner:6} ports: {compared} slacks, most above flat: {most}")
print("output hold by port is not judged: the model keeps the late clock-to-output time only")
for failure in failures:
    print(f"compare_model_top: FAIL {failure}")
print(f"compare_model_top: {len(rows)} comparisons by clock, {sum(row[2] for row in port_rows)} by port, {len(failures)} failures")
sys.exit(1 if failures else 0)
