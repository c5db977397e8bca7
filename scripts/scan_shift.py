#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in Icarus: scripts/scan_shift.py NETLIST|ODB"""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "scan_shift"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CHAINS = 9
EXTRA_CYCLES = 256


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def netlist_of(path):
    if path.suffix != ".odb":
        return path
    netlist = OUT / f"{path.stem}.v"
    result = subprocess.run([str(ROOT / "scripts" / "write_netlist.tcl"), str(path), str(netlist)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        fail(f"cannot write the netlist of {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


# Netlist connections
# Each cell instance is 'MASTER NAME (.PIN(NET), ...);' as OpenROAD writes it, with escaped names ending in a space.
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(rf"\.(\w+)\(\s*({NAME}|[^()]*?)\s*\)", re.S)


def connections(netlist):
    text = netlist.read_text()
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = []
    for master, name, pins in INSTANCE.findall(body):
        if master in {"input", "output", "wire", "inout", "assign"}:
            continue
        cells.append((master, name.strip(), {pin: net.strip() for pin, net in PIN.findall(pins)}))
    return cells


# Chains from the netlist's structure
# From scan_in[i], a chain passes buffers and inverters to an SI pin, and from that flop's QN on to the next,
# until it reaches scan_out[i]. Every inversion on the way, the flops' own included, is counted.
def trace(cells):
    loads = {}
    flops = 0
    # Nets of the scan-enable tree: from the port through buffers. An AND gate with one input on this tree passes
    # its other input in shift, as the gate in front of each scan_out port does.
    enable = {"scan_en"}
    grown = True
    while grown:
        grown = False
        for master, name, pins in cells:
            if re.match(r"(BUF|HB)", master) and pins.get("A") in enable and pins.get("Y") not in enable:
                enable.add(pins["Y"])
                grown = True
    for master, name, pins in cells:
        if "SI" in pins:
            flops += 1
            loads.setdefault(pins["SI"], []).append(("flop", name, pins))
        elif re.match(r"(BUF|HB|INV)", master) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append(("inv" if master.startswith("INV") else "buf", name, pins))
        elif re.match(r"AND2x", master) and {"A", "B", "Y"} <= set(pins):
            for data, other in (("A", "B"), ("B", "A")):
                if pins[other] in enable and pins[data] not in enable:
                    loads.setdefault(pins[data], []).append(("buf", name, pins))

    def hops(net, inverted):
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for kind, name, pins in loads.get(net, []):
            if kind == "flop":
                found.append(("flop", pins, inverted))
            else:
                found.extend(hops(pins["Y"], inverted ^ (kind == "inv")))
        return found

    # A scan port wired through to its scan output would shift correctly, so a chain must hold a flop.
    if flops == 0:
        fail("the netlist has no scan flop")
    chains = []
    visited = 0
    for index in range(CHAINS):
        length = 0
        inverted = False
        step = hops(f"scan_in[{index}]", False)
        while len(step) == 1 and step[0][0] == "flop" and length <= flops:
            length += 1
            inverted = not step[0][2]
            step = hops(step[0][1]["QN"], inverted)
        if len(step) != 1 or step[0][1] != f"scan_out[{index}]":
            fail(f"chain {index} is broken after {length} flops: {[item[:2] for item in step][:4]}")
        if length == 0:
            fail(f"chain {index} holds no scan flop")
        chains.append((length, step[0][2]))
        visited += length
    if visited != flops:
        fail(f"the chains hold {visited} of {flops} scan flops")
    return chains


# Cell models
# The kit's models are RVT only, so the LVT and SLVT cells are renamed copies. A flop's output gets 10 ps,
# because without it a flop behind a deeper branch of the zero-delay clock tree takes its neighbour's new value.
def models():
    files = []
    for model in sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = model.read_text()
        text = re.sub(r"buf \((QN?), int_fwire_I(QN?)\);", r"buf #(0.01) (\1, int_fwire_I\2);", text)
        for flavour, suffix in (("R", ""), ("L", "_L"), ("SL", "_SL")):
            copy = text
            if suffix:
                copy = re.sub(r"^primitive.*?^endprimitive", "", copy, flags=re.S | re.M)
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", copy)
            path = OUT / f"{model.stem}{suffix}.v"
            path.write_text(copy)
            files.append(path)
    if not any("buf #(0.01) (QN" in path.read_text() for path in files):
        fail("the flop models have no output to delay")
    for ram in ("fakeram7_256x34", "fakeram_256x128"):
        text = (KIT / "verilog" / f"{ram}.v").read_text()
        path = OUT / f"{ram}.v"
        path.write_text(re.sub(r"^\s*specify.*?endspecify", "", text, flags=re.S | re.M))
        files.append(path)
    return files


def main():
    if len(sys.argv) != 2:
        fail("usage: scripts/scan_shift.py NETLIST|ODB")
    design = Path(sys.argv[1]).resolve()
    if not design.exists():
        fail(f"cannot read {design}")
    OUT.mkdir(parents=True, exist_ok=True)

    netlist = netlist_of(design)
    chains = trace(connections(netlist))
    for index, (length, inverted) in enumerate(chains):
        print(f"scan_shift: chain {index} has {length} flops, {'inverting' if inverted else 'not inverting'}")

    bench = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
    binary = OUT / "scan_shift.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(bench), str(netlist)]
                           + [str(path) for path in models()], capture_output=True, text=True)
    (OUT / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"Icarus cannot build the testbench, see {OUT / 'build.log'}")

    arguments = [f"+cycles={max(length for length, _ in chains) + EXTRA_CYCLES}"]
    for index, (length, inverted) in enumerate(chains):
        arguments += [f"+length{index}={length}", f"+inverted{index}={int(inverted)}"]
    # The stitched netlist shifts in about eight minutes, so an hour means the simulation hangs.
    try:
        run = subprocess.run(["vvp", "-n", str(binary)] + arguments, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("the simulation did not finish within an hour")
    (OUT / "run.log").write_text(run.stdout + run.stderr)
    results = re.findall(r"^scan_shift: chain (\d+) shifted (\d+) bits, (\d+) wrong$", run.stdout, re.M)
    for line in run.stdout.splitlines():
        if line.startswith("scan_shift:"):
            print(line)
    if run.returncode != 0 or len(results) != CHAINS:
        fail(f"the simulation gave {len(results)} of {CHAINS} chain results, see {OUT / 'run.log'}")
    wrong = [index for index, bits, errors in results if int(errors) or int(bits) < EXTRA_CYCLES]
    if wrong:
        fail(f"chains {', '.join(wrong)} shifted wrongly")
    print(f"scan_shift: PASS, {CHAINS} chains, {sum(length for length, _ in chains)} flops")


if __name__ == "__main__":
    main()
