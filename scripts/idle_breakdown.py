#!/usr/bin/env python3
"""Standard-cell power of the idle and full-load windows by group of cells, from the idle-ratio check's files.

A diagnosis, not a check. The RAMs are listed apart, since the idle ratio counts standard cells only.
"""

import collections
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build/targets/idle_ratio"
SCOPE = "power_window/bench/dut"

GROUPS = [
    "tree builder's buffers",
    "delay lines",
    "RAM clock buffers",
    "other clock-tree buffers",
    "clock gates",
    "gated registers",
    "free-running registers",
    "other logic",
]


def fail(reason):
    print(f"idle_breakdown: {reason}")
    sys.exit(1)


def parse_netlist(path):
    """Instance -> (master, {pin: net}) of the flat netlist."""
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", path.read_text(), re.M | re.S):
        if match[1] == "module":
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3])}
        cells[match[2].lstrip("\\")] = (match[1], pins)
    if not cells:
        fail(f"no instance read from {path}")
    return cells


def instance_power(saif, name):
    report = OUT / f"breakdown_{name}.txt"
    env = dict(os.environ, POWER_NETLIST=str(OUT / "netlist.v"), POWER_SAIF=str(saif), POWER_SCOPE=SCOPE,
               POWER_SDC="constraints/func.sdc", POWER_JSON=str(OUT / f"breakdown_{name}.json"),
               POWER_INSTANCES=str(report))
    report.unlink(missing_ok=True)
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/cell_power.tcl"],
                         env=env, capture_output=True, text=True, cwd=ROOT)
    (OUT / f"breakdown_{name}.log").write_text(run.stdout + run.stderr)
    cells = re.search(r"^leaf cells (\d+)$", run.stdout, re.M)
    power = {}
    for line in report.read_text().splitlines() if report.is_file() else []:
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"[-+.\de]+", fields[3]) and "e" in fields[3]:
            power[fields[4].replace("\\", "")] = float(fields[3])
    if run.returncode or not cells or len(power) != int(cells[1]):
        fail(f"OpenSTA gave {len(power)} instance powers for the {name} window, see {OUT / ('breakdown_' + name + '.log')}")
    return power


os.chdir(ROOT)
for name in ("netlist.v", "idle.saif", "load.saif"):
    if not (OUT / name).is_file():
        fail(f"{OUT / name} is missing: run make idle-ratio first")
cells = parse_netlist(OUT / "netlist.v")
driver = {}
for inst, (master, pins) in cells.items():
    for pin in ("Y", "GCLK", "Q", "QN"):
        if pin in pins:
            driver[pins[pin]] = inst


def behind_gate(net):
    """Whether a clock net is driven, through buffers, by a clock gate."""
    for _ in range(64):
        inst = driver.get(net)
        if inst is None:
            return False
        master, pins = cells[inst]
        if master.startswith("ICG"):
            return True
        if not master.startswith("BUF") or "A" not in pins:
            fail(f"the clock of a register runs through {inst} ({master}), which is neither a buffer nor a gate")
        net = pins["A"]
    fail(f"a clock net traces back more than 64 buffers from {net}")


def group(inst):
    master, pins = cells[inst]
    if master.startswith("fakeram"):
        return "RAM"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(delaybuf|balance_buffer)", inst):
        return "delay lines"
    if inst.startswith("ram_clock_buffer"):
        return "RAM clock buffers"
    if re.match(r"(clkbuf|clkload)", inst):
        return "tree builder's buffers"
    if re.match(r"(port_branch_buffer|trunk_flop_buffer)", inst):
        return "other clock-tree buffers"
    if "CLK" in pins and master.startswith(("DFF", "SDF")):
        return "gated registers" if behind_gate(pins["CLK"]) else "free-running registers"
    return "other logic"


windows = {name: instance_power(OUT / f"{name}.saif", name) for name in ("idle", "load")}
sums = {name: collections.defaultdict(float) for name in windows}
counts = collections.Counter()
masters = collections.defaultdict(collections.Counter)
for inst in cells:
    if inst not in windows["idle"] or inst not in windows["load"]:
        fail(f"no power for instance {inst}")
    kind = group(inst)
    counts[kind] += 1
    masters[kind][cells[inst][0]] += 1
    for name in windows:
        sums[name][kind] += windows[name][inst]

standard = {name: sum(sums[name][kind] for kind in GROUPS) for name in windows}
lines = [f"# Standard-cell power by group, typical corner, from {(OUT / 'netlist.v').relative_to(ROOT)} (scripts/idle_breakdown.py)",
         f"{'group':26s} {'cells':>6s} {'idle mW':>9s} {'load mW':>9s} {'of idle':>8s}"]
for kind in GROUPS:
    lines.append(f"{kind:26s} {counts[kind]:6d} {sums['idle'][kind] * 1e3:9.3f} {sums['load'][kind] * 1e3:9.3f} "
                 f"{100 * sums['idle'][kind] / standard['idle']:7.1f}%")
lines.append(f"{'standard cells':26s} {sum(counts[k] for k in GROUPS):6d} {standard['idle'] * 1e3:9.3f} "
             f"{standard['load'] * 1e3:9.3f} {100 * standard['idle'] / standard['load']:7.1f}% of load")
lines.append(f"{'RAMs (not counted)':26s} {counts['RAM']:6d} {sums['idle']['RAM'] * 1e3:9.3f} {sums['load']['RAM'] * 1e3:9.3f}")
for kind in ("delay lines", "RAM clock buffers", "tree builder's buffers"):
    lines.append(f"# masters of {kind}: " + ", ".join(f"{m} {n}" for m, n in masters[kind].most_common()))
text = "\n".join(lines) + "\n"
(OUT / "breakdown.txt").write_text(text)
print(text, end="")
