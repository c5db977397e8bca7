#!/usr/bin/env python3
"""The hand-off views against the layout: scripts/check_views.py [--timing-only] [--corner SS|FF] [--lib-ss FILE] [--lib-ff FILE] [VIEWS]"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CORNERS = {"SS": "SLOW_LIB_FILES", "FF": "FAST_LIB_FILES"}
THREADS = 2

# Bound on a Liberty arc against the same arc of the flat netlist, derived in "Own checks", section "Hand-off views"
BOUND_PS = 1.0
BOUND_SHARE = 0.01

# Pin sides of the floorplan, as scripts/check_floorplan.tcl holds them, and the layer of each edge
SIDES = {"west": ("load_*", "site_*", "core_rst_n", "scan_en", "scan_in*"), "east": ("out_*", "scan_out*"),
         "north": ("core_clk", "ring_clk", "ring_rst_n", "ring_in_*"), "south": ("ring_out_*",)}
EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
OBSTRUCTED = [f"M{index}" for index in range(1, 9)]

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: {message}")


def stop(message):
    print(f"check_views: {message}")
    print("check_views: FAIL")
    sys.exit(1)


def read(path):
    if not path.is_file():
        stop(f"cannot read {path}")
    return path.read_text(errors="replace")


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(high) >= int(low) else -1
    return [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]


# Ports of each view
def netlist_ports(path):
    text = read(path)
    start = re.search(r"^module cutter_sce\s*\(", text, re.M)
    if not start:
        stop(f"{path} has no module cutter_sce")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  text[start.end():text.index("endmodule", start.end())], re.M):
        for name in names.replace(",", " ").split():
            for bit in bits(name, high or None, low or None):
                ports[bit] = direction
    return ports


def liberty_pins(path):
    text = read(path)
    cell = re.search(r'cell\s*\(\s*"?cutter_sce"?\s*\)', text)
    if not cell:
        stop(f"{path} has no cell cutter_sce")
    text = text[cell.end():]
    widths = {}
    for name, first, last in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+);[^}]*?bit_to\s*:\s*(\d+);',
                                        read(path)):
        widths[name] = (first, last)
    pins = {}
    for kind, name, body in re.findall(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)\n    \}', text, re.S):
        direction = re.search(r"direction\s*:\s*(\w+);", body)
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?;", body)
            if not bus_type or bus_type[1] not in widths:
                stop(f"{path}: bus {name} has no type")
            for bit in bits(name, *widths[bus_type[1]]):
                pins[bit] = direction[1] if direction else ""
        else:
            pins[name] = direction[1] if direction else ""
    supplies = set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', text))
    return pins, supplies


def lef_macro(path):
    text = read(path)
    macro = re.search(r"^MACRO cutter_sce\s*$(.*?)^END cutter_sce", text, re.M | re.S)
    if not macro:
        stop(f"{path} has no macro cutter_sce")
    body = macro[1]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        stop(f"{path} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        direction = re.search(r"DIRECTION (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            if found := re.match(r"\s*LAYER (\S+)", line):
                layer = found[1]
            elif found := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line):
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = (use[1] if use else "", direction[1] if direction else "", shapes)
    obstructions = {}
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layer = None
    for line in section[1].splitlines() if section else []:
        if found := re.match(r"\s*LAYER (\S+)", line):
            layer = found[1]
            obstructions.setdefault(layer, [])
        elif found := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line):
            obstructions[layer].append(tuple(map(float, found.groups())))
    return (float(size[1]), float(size[2])), pins, obstructions


# The abstract
def check_lef(path, ports):
    (width, height), pins, obstructions = lef_macro(path)
    signals = {name: pin for name, pin in pins.items() if pin[0] not in ("POWER", "GROUND")}
    if set(signals) != set(ports):
        fail(f"LEF pins and netlist ports differ: {sorted(set(signals) ^ set(ports))[:6]}")
    misplaced = []
    for name, (_, direction, shapes) in sorted(signals.items()):
        side = next((side for side, patterns in SIDES.items() for pattern in patterns
                     if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        edge = {"west": lambda s: s[1] == 0, "east": lambda s: s[3] == width,
                "north": lambda s: s[4] == height, "south": lambda s: s[2] == 0}.get(side)
        if not shapes or side is None or not all(edge(shape) and shape[0] == EDGE_LAYER[side] for shape in shapes):
            misplaced.append(f"{name} ({', '.join(shape[0] for shape in shapes) or 'no shape'})")
        if direction.lower() != ports.get(name, direction.lower()):
            misplaced.append(f"{name} is {direction}")
    if misplaced:
        fail(f"{len(misplaced)} LEF pins off their edge or layer: {misplaced[:6]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(name, ("", "", []))[2]
        if pins.get(name, ("",))[0] != use or not shapes or any(shape[0] != "M9" for shape in shapes):
            fail(f"LEF pin {name} is not a {use} pin on M9 alone")
    whole = (0.0, 0.0, width, height)
    if sorted(obstructions) != OBSTRUCTED or any(whole not in shapes for shapes in obstructions.values()):
        fail(f"LEF obstructions lie on {sorted(obstructions)}, not over the whole outline on M1 to M8")
    supplies = [len(pins.get(name, ("", "", []))[2]) for name in ("VDD", "VSS")]
    print(f"check_views: LEF {width} x {height} um, {len(signals)} signal pins on their edges, "
          f"VDD and VSS on M9 ({supplies[0]} and {supplies[1]} straps), obstructions on M1 to M8")


# The scan chain table
def check_scan(path):
    text = read(path)
    chains = re.findall(r"^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\w+)\s+(\d+)\s+(yes|no)$", text, re.M)
    order = re.findall(r"^(\d+)\s+(\d+)\s+(\S+)$", text, re.M)
    counted = {chain: 0 for chain, *_ in chains}
    for chain, position, _ in order:
        counted[chain] = counted.get(chain, 0) + 1
        if int(position) != counted[chain]:
            fail(f"scan table: chain {chain} skips to position {position}")
            break
    if len(chains) != 9 or any(int(length) != counted[chain] for chain, _, _, _, length, _ in chains):
        fail(f"scan table: {len(chains)} chains, lengths do not match the order")
    print(f"check_views: scan table, {len(chains)} chains, {len(order)} flops in order")


# Timing sessions
def libraries():
    found = {}
    printed = None
    for corner, variable in CORNERS.items():
        if os.environ.get(variable):
            found[corner] = os.environ[variable].split()
            continue
        if printed is None:
            printed = subprocess.run(["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
                                      f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}", f"WORK_HOME={ROOT / 'build/flow/orfs'}",
                                      f"FLOW_BUILD={ROOT / 'build/flow'}", *[f"print-{name}" for name in CORNERS.values()]],
                                     capture_output=True, text=True).stdout
        line = re.search(rf"^{variable}: (.+)$", printed, re.M)
        if not line:
            stop(f"no {variable} from the flow's configuration")
        found[corner] = line[1].split()
    return found


def session(side, corner, views, model, libs, out):
    folder = out / f"{side}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "timing.tsv"
    table.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_SIDE=side, CHECK_OUT=str(table), CHECK_LIBS=" ".join(libs),
               CHECK_SDC=str(views / "cutter_sce_func.sdc"), CHECK_VIEWS_SDC=str(views / "work" / f"views_{corner}.sdc"),
               CHECK_NETLIST=str(views / "cutter_sce.v"),
               CHECK_SPEF=str(views / f"cutter_sce_{corner.lower()}.spef"), CHECK_MODEL=str(model),
               CHECK_TOPS=str(ROOT / "tests/cases/views_tops.v"))
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), str(ROOT / "scripts/check_views.tcl")]
    try:
        run = subprocess.run(command, env=env, capture_output=True, text=True, timeout=3600)
        said, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired:
        said, code = "no result within an hour", -1
    (folder / "sta.log").write_text(said)
    if code != 0 or not table.exists() or f"check_views: {side} done" not in said:
        lines = [line for line in said.splitlines() if "check_views:" in line or "Error" in line]
        return None, f"{side} at {corner} did not finish ({lines[-1] if lines else 'exit ' + str(code)}), see {folder / 'sta.log'}"
    rows = {"clock": {}, "arc": {}, "pair": {}, "link": {}}
    for line in table.read_text().splitlines():
        kind, *fields = line.split("\t")
        rows[kind][tuple(fields[:-1])] = fields[-1]
    return rows, None


def slack(value):
    return None if value == "none" else float(value)


# With zero port delays and no uncertainty, a setup slack or an output's late slack is the period less the
# arc, a hold slack the arc with its sign turned, and an output's early slack the arc itself.
def arc_of(check, value, period):
    return {"setup": period - value, "max": period - value, "hold": -value, "min": value}[check]


# A view holds one clock-to-output delay for each edge, the late one, so its outputs are held to the flat
# netlist's late arrival, and the early arrival is only reported.
def compare_arcs(corner, flat, engine):
    periods = {name: float(period) for (name,), period in flat["clock"].items()}
    worst = (0.0, "")
    spread = (0.0, "")
    counted = 0
    for key in sorted(set(flat["arc"]) | set(engine["arc"])):
        port, clock, check, transition = key
        layout, view = slack(flat["arc"].get(key, "none")), slack(engine["arc"].get(key, "none"))
        if check == "min":
            late = slack(flat["arc"].get((port, clock, "max", transition), "none"))
            if layout is not None and late is not None:
                early = arc_of("max", late, periods[clock]) - arc_of("min", layout, periods[clock])
                spread = max(spread, (early, f"{port} {transition}"))
            continue
        if layout is None and view is None:
            continue
        if layout is None or view is None:
            fail(f"{corner}: {' '.join(key)} is timed only {'through the view' if layout is None else 'on the flat netlist'}")
            continue
        counted += 1
        arc, view_arc = (arc_of(check, value, periods[clock]) for value in (layout, view))
        bound = max(BOUND_PS, BOUND_SHARE * abs(arc))
        if abs(view_arc - arc) > bound:
            fail(f"{corner}: {' '.join(key)} is {view_arc:.2f} ps in the view and {arc:.2f} ps on the flat netlist, "
                 f"{abs(view_arc - arc):.2f} ps apart, over {bound:.2f}")
        if abs(view_arc - arc) >= abs(worst[0]):
            worst = (view_arc - arc, f"{' '.join(key)}, {arc:.1f} ps")
    print(f"check_views: {corner} port arcs, {counted} timed both ways, largest difference {abs(worst[0]):.3f} ps ({worst[1]})")
    print(f"check_views: {corner} early clock to output on the flat netlist, up to {spread[0]:.1f} ps before the late one ({spread[1]})")
    return counted, spread[0]


# The ring link's hold is timed with the late clock to output, so its slack must also cover the early one.
def check_pair(corner, pair, spread):
    timed = {key: float(value) for kind in ("pair", "link") for key, value in pair[kind].items() if value != "none"}
    links = {key: value for key, value in timed.items() if key in pair["link"]}
    if not links:
        fail(f"{corner}: no path crosses the ring link of the two-engine top")
        return
    for check in ("setup", "hold"):
        least = min((value, key[0]) for key, value in timed.items() if key[1] == check)
        link = min(value for key, value in links.items() if key[1] == check)
        print(f"check_views: {corner} two engines, {check} slack {least[0]:.1f} ps at least ({least[1]}), "
              f"{link:.1f} ps across the ring link")
        if least[0] < 0:
            fail(f"{corner}: the two-engine top misses {check} by {-least[0]:.1f} ps at {least[1]}")
        if check == "hold" and link < spread:
            fail(f"{corner}: the ring link's hold slack {link:.1f} ps does not cover the early clock to output, {spread:.1f} ps sooner")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default=str(ROOT / "build/handoff"))
    parser.add_argument("--lib-ss")
    parser.add_argument("--lib-ff")
    parser.add_argument("--out", default=str(ROOT / "build/check_views"))
    parser.add_argument("--corner", choices=list(CORNERS), action="append")
    parser.add_argument("--timing-only", action="store_true", help="leave out the LEF abstract and the scan table")
    arguments = parser.parse_args()
    corners = arguments.corner or list(CORNERS)
    views = Path(arguments.views).resolve()
    out = Path(arguments.out).resolve()
    models = {"SS": Path(arguments.lib_ss or views / "cutter_sce_ss.lib").resolve(),
              "FF": Path(arguments.lib_ff or views / "cutter_sce_ff.lib").resolve()}

    ports = netlist_ports(views / "cutter_sce.v")
    if not arguments.timing_only:
        check_lef(views / "cutter_sce.lef", ports)
        check_scan(views / "cutter_sce_scan.txt")
    for corner in corners:
        model = models[corner]
        pins, supplies = liberty_pins(model)
        if set(pins) != set(ports) or any(pins[name] != ports[name] for name in ports if name in pins):
            fail(f"{corner}: Liberty pins and netlist ports differ: {sorted(set(pins) ^ set(ports))[:6]}")
        if supplies != {"VDD", "VSS"}:
            fail(f"{corner}: the Liberty view's supply pins are {sorted(supplies)}")
        for name in ("cutter_sce.v", "cutter_sce_func.sdc", f"cutter_sce_{corner.lower()}.spef", f"work/views_{corner}.sdc"):
            read(views / name)

    libs = libraries()
    jobs = [(side, corner) for side in ("flat", "engine", "pair") for corner in corners]
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = dict(zip(jobs, pool.map(lambda job: session(*job, views, models[job[1]], libs[job[1]], out), jobs)))
    for job, (rows, problem) in results.items():
        if problem:
            stop(problem)
    for corner in corners:
        flat, engine, pair = (results[(side, corner)][0] for side in ("flat", "engine", "pair"))
        counted, spread = compare_arcs(corner, flat, engine)
        if counted == 0:
            fail(f"{corner}: no port arc was timed")
        check_pair(corner, pair, spread)

    if failures:
        print(f"check_views: FAIL, {len(failures)} problems")
        sys.exit(1)
    left_out = [] if len(corners) == len(CORNERS) else [f"{' and '.join(corners)} only"]
    left_out += ["LEF and scan table left out"] if arguments.timing_only else []
    print(f"check_views: PASS, arcs within {BOUND_PS:g} ps or {100 * BOUND_SHARE:g}%, whichever is larger"
          + "".join(f", {note}" for note in left_out))


if __name__ == "__main__":
    main()
