#!/usr/bin/env python3
"""Standard-cell power of the workload's idle window against its full-load window, on a netlist."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT = 15.0
ROOT = Path(__file__).resolve().parent.parent
OUT = Path("build/targets/idle_ratio")
SCOPE = "power_window/bench/dut"
TOP = SCOPE.split("/")[0]


def fail(reason):
    print(f"idle_ratio: {reason}")
    print(f"TARGET idle_ratio - <={LIMIT:.0f}% FAIL")
    sys.exit(1)


def figures(log):
    return dict(re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M))


def top_instance(saif, text):
    """Keeps the power_window instance at the top of a SAIF file and drops the other top-level instances.

    OpenSTA reads one top instance only (error 169 on a second), and Verilator writes every package that the
    testbench compiles, such as cutter_pkg, as a top-level instance of its own.
    """
    instances, depth = [], 0
    for match in re.finditer(r"[()]", text):
        depth += 1 if match[0] == "(" else -1
        if depth < 0:
            break
        if depth == 2 and match[0] == "(":
            start = match.start()
        elif depth == 1 and match[0] == ")" and text.startswith("(INSTANCE", start):
            instances.append((start, match.end()))
    if depth:
        fail(f"the parentheses of {saif} do not balance")

    top = re.compile(rf"\(INSTANCE\s+{TOP}\s")
    if not any(top.match(text, start) for start, _ in instances):
        fail(f"{saif} has no top-level instance {TOP}")
    for start, end in reversed(instances):
        if not top.match(text, start):
            text = text[:start] + text[end:]
    return text


def trim(saif, start_ns, end_ns):
    """Restricts a SAIF file to its window.

    Verilator counts the time before $dumpvars as low time of every bit, so DURATION runs from zero. The high
    time and the toggles are the window's own (a bit that is high at the start adds one toggle, which is
    negligible over thousands of cycles), so T0 is rebuilt from the window's length.
    """
    length = round((end_ns - start_ns) * 1000)
    text = saif.read_text()
    if "(TIMESCALE 1ps)" not in text:
        fail(f"{saif} is not in ps")
    text = top_instance(saif, text)
    text = re.sub(r"\(DURATION \d+\)", f"(DURATION {length})", text)
    text = re.sub(r"\(T0 \d+\) \(T1 (\d+)\)", lambda match: f"(T0 {length - int(match[1])}) (T1 {match[1]})", text)
    text = re.sub(r"\n\s*\(NET\s*\)", "", text)
    saif.write_text(text)


def cell_power(netlist, saif, name):
    env = dict(os.environ, POWER_NETLIST=str(netlist), POWER_SAIF=str(saif), POWER_SCOPE=SCOPE,
               POWER_SDC="constraints/func.sdc", POWER_JSON=str(OUT / f"{name}.json"))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/cell_power.tcl"],
                         env=env, capture_output=True, text=True)
    (OUT / f"{name}.sta.log").write_text(run.stdout + run.stderr)
    annotated = re.search(r"^saif\s+(\d+)$", run.stdout, re.M)
    cells = re.search(r"^leaf cells (\d+)$", run.stdout, re.M)
    if run.returncode or not annotated or not cells:
        fail(f"OpenSTA failed on the {name} window, see {OUT / (name + '.sta.log')}")

    # Every cell output carries its activity, so fewer annotated pins than cells means the names did not match.
    if int(annotated[1]) < 0.9 * int(cells[1]):
        fail(f"only {annotated[1]} pins of {cells[1]} cells took activity from the {name} window")
    power = json.loads((OUT / f"{name}.json").read_text())
    return sum(power[group]["total"] for group in ("Sequential", "Combinational", "Clock"))


os.chdir(ROOT)
if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
    fail("usage: idle_ratio.py NETLIST, with a netlist that exists")
netlist = Path(sys.argv[1]).resolve()
OUT.mkdir(parents=True, exist_ok=True)

# Names with a slash
# The database writes flattened names such as \u_accum.g_site[0].u_drain_gate/u_icg, and OpenSTA's SAIF reader
# stops on the slash that Verilator escapes in them (error 169). Simulation and power both read a copy of the
# netlist in which such a name's slashes become underscores; a name that would then clash stops the check.
text = netlist.read_text()
names = set(re.findall(r"\\(\S+)", text))
renamed = {name: name.replace("/", "_") for name in names if "/" in name}
clashes = sorted(new for new in renamed.values() if new in names)
if clashes or len(set(renamed.values())) != len(renamed):
    fail(f"renaming the names with a slash would clash, for example {(clashes or list(renamed.values()))[0]}")
text = re.sub(r"\\(\S+)", lambda match: "\\" + renamed.get(match[1], match[1]), text)
netlist = OUT / "netlist.v"
netlist.write_text(text)
print(f"idle_ratio: {len(renamed)} names with a slash renamed")

# Testbench on the netlist
if subprocess.run(["scripts/netlist_sim.sh", str(netlist)]).returncode:
    fail(f"the testbench does not build on {netlist}")
design = json.loads(Path("design.json").read_text())
period = f"+period_ns={design['clocks'][0]['period_ns']}"
program = "build/targets/netlist_sim/obj/Vpower_window"

# Workload run, for the windows
run = subprocess.run([program, "+test=workload", period], capture_output=True, text=True)
log = run.stdout + run.stderr
(OUT / "workload.log").write_text(log)
printed = figures(log)
if "BENCH PASS" not in log or "BENCH FAIL" in log or run.returncode:
    fail(f"the workload run fails on the netlist, see {OUT / 'workload.log'}")
try:
    windows = {"load": (float(printed["load_start_ns"]), float(printed["load_end_ns"])),
               "idle": (float(printed["idle_start_ns"]), float(printed["idle_end_ns"]))}
except KeyError as missing:
    fail(f"the workload run printed no FIGURE {missing.args[0]}")

# One traced run for each window, side by side
runs = {}
for name, (start, end) in windows.items():
    if end <= start:
        fail(f"the {name} window is empty ({start} to {end} ns)")
    (OUT / f"{name}.saif").unlink(missing_ok=True)
    runs[name] = subprocess.Popen([program, "+test=workload", period, f"+window_start_ns={start}",
                                   f"+window_end_ns={end}", f"+saif={OUT / (name + '.saif')}"],
                                  stdout=open(OUT / f"{name}.log", "w"), stderr=subprocess.STDOUT)
for name, process in runs.items():
    process.wait()
    if not re.search(r"^WINDOW ", (OUT / f"{name}.log").read_text(), re.M) or not (OUT / f"{name}.saif").is_file():
        fail(f"the traced run of the {name} window did not reach its end, see {OUT / (name + '.log')}")
    trim(OUT / f"{name}.saif", *windows[name])

# Power in each window
load = cell_power(netlist, OUT / "load.saif", "load")
idle = cell_power(netlist, OUT / "idle.saif", "idle")
for name, power in (("load", load), ("idle", idle)):
    start, end = windows[name]
    print(f"idle_ratio: {name} window {start:.0f} to {end:.0f} ns, standard cells {power * 1e3:.3f} mW")
if load <= 0:
    fail("the load window shows no power")
ratio = 100 * idle / load
verdict = "PASS" if ratio <= LIMIT else "FAIL"
print(f"TARGET idle_ratio {ratio:.1f}% <={LIMIT:.0f}% {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
