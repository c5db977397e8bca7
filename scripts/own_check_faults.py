#!/usr/bin/env python3
"""Bad inputs that every own check must reject: scripts/own_check_faults.py [FAULT INPUT OUTPUT]"""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = Path("build/own_check_faults")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB = "_ASAP7_75t_"

sys.path.insert(0, str(ROOT / "model"))
from cutter_model import package_columns  # noqa: E402


# Small netlist
# Nine chains of four scan flops behind one clock gate each, as in cutter_sce: chains 0 to 7 on core_clk and
# chain 8 on ring_clk. Every flop has a synchronous reset, and its gate is open while reset is asserted. The
# control outputs come from the first flop of a chain, so all of them are known after reset. Chain 8 takes
# ring_in_valid and gives ring_out_valid, so two of these engines on a ring have a path between them.
CHAIN_LENGTH = 4
CONTROLS = {"load_tready": 0, "site_tready": 1, "out_tvalid": 2, "out_tlast": 3, "ring_out_valid": 8}
PORTS = [("input", "core_clk", 1), ("input", "core_rst_n", 1), ("input", "load_tvalid", 1),
         ("input", "load_tlast", 1), ("input", "load_tdest", 2), ("input", "load_tdata", 128),
         ("output", "load_tready", 1), ("input", "site_tvalid", 1), ("input", "site_tlast", 1),
         ("input", "site_tdata", 32), ("output", "site_tready", 1), ("output", "out_tvalid", 1),
         ("output", "out_tlast", 1), ("output", "out_tdata", 32), ("input", "out_tready", 1),
         ("input", "ring_clk", 1), ("input", "ring_rst_n", 1), ("input", "ring_in_valid", 1),
         ("input", "ring_in_data", 8), ("output", "ring_out_valid", 1), ("output", "ring_out_data", 8),
         ("input", "scan_en", 1), ("input", "scan_in", 9), ("output", "scan_out", 9)]


def small_netlist(scan=True, tree=True, extra_cells=0):
    lines = [f"module cutter_sce ({', '.join(name for _, name, _ in PORTS)});"]
    for direction, name, width in PORTS:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")

    # Clock roots, one buffer each, as the clock tree leaves them
    roots = {}
    for port in ("core_clk", "ring_clk"):
        roots[port] = f"{port}_root" if tree else port
        if tree:
            lines += [f"  wire {port}_root;", f"  BUFx2{LIB}R {port}_root_buffer (.A({port}), .Y({port}_root));"]

    for chain in range(9):
        clock, reset = ("core_clk", "core_rst_n") if chain < 8 else ("ring_clk", "ring_rst_n")
        clock = roots[clock]
        data = f"load_tdata[{chain}]" if chain < 8 else "ring_in_valid"
        lines += [f"  wire enable_{chain}, gated_clk_{chain};",
                  f"  INVx1{LIB}R enable_{chain}_driver (.A({reset}), .Y(enable_{chain}));",
                  f"  ICGx1{LIB}R gate_{chain} (.CLK({clock}), .ENA(enable_{chain}), .SE(scan_en), "
                  f".GCLK(gated_clk_{chain}));"]
        for stage in range(CHAIN_LENGTH):
            state = f"state_{chain}_{stage}"
            lines += [f"  wire next_{state}, {state};",
                      f"  AND2x2{LIB}L and_{state} (.A({reset}), .B({data}), .Y(next_{state}));"]
            if scan:
                scan_input = f"scan_in[{chain}]" if stage == 0 else f"state_{chain}_{stage - 1}"
                lines.append(f"  SDFHx1{LIB}R flop_{state} (.CLK(gated_clk_{chain}), .D(next_{state}), "
                             f".SE(scan_en), .SI({scan_input}), .QN({state}));")
            else:
                lines.append(f"  DFFHQNx1{LIB}R flop_{state} (.CLK(gated_clk_{chain}), .D(next_{state}), .QN({state}));")
        chain_end = f"state_{chain}_{CHAIN_LENGTH - 1}" if scan else f"scan_in[{chain}]"
        if scan:
            # As in the flow, the chain's end reaches its port through an AND with the scan enable.
            lines += [f"  wire scan_out_gated_{chain};",
                      f"  AND2x2{LIB}L scan_out_gate_{chain} (.A({chain_end}), .B(scan_en), .Y(scan_out_gated_{chain}));"]
            chain_end = f"scan_out_gated_{chain}"
        lines.append(f"  BUFx2{LIB}R scan_out_buffer_{chain} (.A({chain_end}), .Y(scan_out[{chain}]));")

    for port, chain in CONTROLS.items():
        lines.append(f"  BUFx2{LIB}R {port}_buffer (.A(state_{chain}_0), .Y({port}));")
    for port, width in (("out_tdata", 32), ("ring_out_data", 8)):
        for bit in range(width):
            lines.append(f"  TIELOx1{LIB}R {port}_tie_{bit} (.L({port}[{bit}]));")
    for index in range(extra_cells):
        lines.append(f"  TIELOx1{LIB}R spare_{index} ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Faults on any netlist of cutter_sce
# The edits work on the hierarchical netlist that Yosys writes and on the flat one that OpenROAD writes. Each
# cell instance is 'MASTER NAME (.PIN(NET), ...);', with escaped names ending in a space.
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^(\s*)([A-Za-z_]\w*)(\s+)({NAME})(\s*)\((.*?)\);", re.S | re.M)
PIN = re.compile(rf"\.(\w+)\(\s*({NAME}|[^()]*?)\s*\)", re.S)


def edit_cells(text, change):
    """Rewrites every cell instance for which change(master, name, pins) returns new text."""
    def replace(match):
        indent, master, _, name, _, pins = match.groups()
        if master in {"module", "input", "output", "inout", "wire", "assign"}:
            return match[0]
        new = change(master, name.strip(), {pin: net.strip() for pin, net in PIN.findall(pins)})
        return match[0] if new is None else indent + new
    return INSTANCE.sub(replace, text)


def connect(master, name, pins):
    connections = []
    for pin, net in pins.items():
        # An escaped name ends at white space, so it keeps one before the closing parenthesis.
        connections.append(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})")
    return f"{master} {name} ({', '.join(connections)});"


def gates_bypassed(text):
    """Every clock gate becomes a buffer from its clock to its gated clock."""
    return edit_cells(text, lambda master, name, pins: connect(f"BUFx2{LIB}R", name, {"A": pins["CLK"], "Y": pins["GCLK"]})
                      if master.startswith("ICG") else None)


def enables_tied(text, only=""):
    """Clock gates keep their place, with their enables from tie-high cells.

    With 'only', just the gates whose instance or module name contains it are tied.
    """
    count = 0

    def change(master, name, pins, whole):
        nonlocal count
        if not master.startswith("ICG") or not (whole or only in name):
            return None
        count += 1
        tied = f"fault_enable_{count}"
        return (f"wire {tied};\n  TIEHIx1{LIB}R fault_tie_{count} (.H({tied}));\n  "
                + connect(master, name, dict(pins, ENA=tied)))

    pieces = []
    for piece in re.split(r"^(?=module\s)", text, flags=re.M):
        module = re.match(r"module\s+(\S+)", piece)
        whole = bool(module) and only in module[1]
        pieces.append(edit_cells(piece, lambda master, name, pins: change(master, name, pins, whole)))
    if count == 0:
        raise SystemExit(f"own_check_faults: no clock gate matches '{only}'")
    return "".join(pieces)


def root_gates_open(text):
    """The root gates of the units are held open, so only the leaf gates stop clocks."""
    return enables_tied(text, "root_gate")


def slvt(text, share=0.35):
    """Standard cells, in netlist order, become SLVT until they make up the given share."""
    cells = len(re.findall(rf"^\s*\w+{LIB}(?:R|L|SL)\s", text, re.M))
    wanted = int(share * cells) + 1 - len(re.findall(rf"^\s*\w+{LIB}SL\s", text, re.M))

    def change(master, name, pins):
        nonlocal wanted
        if wanted <= 0 or not re.search(rf"{LIB}(R|L)$", master):
            return None
        wanted -= 1
        return connect(re.sub(rf"{LIB}(R|L)$", f"{LIB}SL", master), name, pins)
    return edit_cells(text, change)


def top_module(text):
    start = re.search(r"^module cutter_sce\s*\(", text, re.M)
    if not start:
        raise SystemExit("own_check_faults: no module cutter_sce")
    end = text.index("endmodule", start.start())
    return start.start(), end


def output_unknown(text, port="out_tvalid"):
    """The port is cut from its driver and driven from a flop that no reset reaches."""
    start, end = top_module(text)
    body = text[start:end]
    body, connections = re.subn(rf"\(\s*{port}\s*\)", f"({port}_cut)", body)
    body = re.sub(rf"^(\s*assign\s+){port}(\s*=)", rf"\1{port}_cut\2", body, flags=re.M)
    if connections == 0:
        raise SystemExit(f"own_check_faults: {port} is not connected in cutter_sce")
    # The cut net is declared by its first use, ahead of any declaration that could be added here.
    body += (f"  wire fault_state;\n"
             f"  DFFHQNx1{LIB}R fault_flop (.CLK(core_clk), .D(fault_state), .QN(fault_state));\n"
             f"  BUFx2{LIB}R fault_drive (.A(fault_state), .Y({port}));\n")
    return text[:start] + body + text[end:]


def free_running(text, flops=4096):
    """A block of flops on the ungated core clock, each toggling on every cycle, whatever the load."""
    start, end = top_module(text)
    block = []
    for index in range(flops):
        block += [f"  wire fault_toggle_{index};",
                  f"  DFFHQNx1{LIB}R fault_flop_{index} (.CLK(core_clk), .D(fault_toggle_{index}), .QN(fault_toggle_{index}));"]
    return text[:end] + "\n".join(block) + "\n" + text[end:]


def scan_flops(text):
    cells = ({pin: net.strip() for pin, net in PIN.findall(match[6])} for match in INSTANCE.finditer(text))
    return [pins for pins in cells if "SI" in pins]


def scan_swapped(text):
    """The scan inputs of the first scan flop and of one in the middle of the netlist trade places."""
    flops = scan_flops(text)
    if len(flops) < 2:
        raise SystemExit("own_check_faults: fewer than two scan flops")
    first, other = flops[0]["SI"], flops[len(flops) // 2]["SI"]
    swapped = {first: other, other: first}
    return edit_cells(text, lambda master, name, pins: connect(master, name, dict(pins, SI=swapped[pins["SI"]]))
                      if pins.get("SI") in swapped else None)


def scan_cut(text):
    """The scan input of the scan flop in the middle of the netlist is tied low."""
    flops = scan_flops(text)
    target = flops[len(flops) // 2]["SI"]
    done = False

    def change(master, name, pins):
        nonlocal done
        if done or pins.get("SI") != target:
            return None
        done = True
        return connect(master, name, dict(pins, SI="1'b0"))
    return edit_cells(text, change)


def scan_enable_low(text):
    """One scan flop, in the middle of the netlist, keeps its chain but has its shift enable tied low."""
    target = len(scan_flops(text)) // 2
    index = -1

    def change(master, name, pins):
        nonlocal index
        if "SI" not in pins:
            return None
        index += 1
        return connect(master, name, dict(pins, SE="1'b0")) if index == target else None
    return edit_cells(text, change)


def scan_out_misgated(text):
    """The AND gate in front of scan_out[0] takes the core reset in place of the scan enable."""
    return edit_cells(text, lambda master, name, pins: connect(master, name, dict(pins, B="core_rst_n"))
                      if name == "scan_out_gate_0" else None)


def saif_name(text):
    """The first standard cell is renamed to an escaped name with a '#', a character that no SAIF name may hold."""
    done = False

    def change(master, name, pins):
        nonlocal done
        if done or LIB not in master:
            return None
        done = True
        return connect(master, "\\fault#cell", pins)
    renamed = edit_cells(text, change)
    if not done:
        raise SystemExit("own_check_faults: no standard cell to rename")
    return renamed


def truncated(text):
    return text[:len(text) // 2]


# Faults on a Liberty view of cutter_sce
def liberty_group(text, kind, name):
    """Start and end of the named group, its closing brace included."""
    start = re.search(rf'^\s*{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise SystemExit(f"own_check_faults: the view has no {kind} {name}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start.start(), index + 1
    raise SystemExit(f"own_check_faults: {kind} {name} is not closed")


def liberty_slowed(text, pin="out_tvalid", factor=1.05):
    """The clock-to-output delays of one output grow by 5%."""
    start, end = liberty_group(text, "pin", pin)
    group = text[start:end]
    slowed = re.sub(r'(cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*")([^"]*)"',
                    lambda match: match[1] + ",".join(f"{factor * float(value):.5f}" for value in match[2].split(",")) + '"',
                    group)
    if slowed == group:
        raise SystemExit(f"own_check_faults: pin {pin} has no delay table")
    return text[:start] + slowed + text[end:]


def liberty_pin_missing(text, pin="load_tvalid"):
    """One input pin of the view is left out."""
    start, end = liberty_group(text, "pin", pin)
    return text[:start] + text[end:]


FAULTS = {"gates-bypassed": gates_bypassed, "enables-tied": enables_tied, "root-gates-open": root_gates_open,
          "free-running": free_running, "slvt": slvt,
          "output-unknown": output_unknown, "scan-swapped": scan_swapped, "scan-cut": scan_cut,
          "scan-enable-low": scan_enable_low, "scan-out-misgated": scan_out_misgated, "saif-name": saif_name,
          "truncated": truncated,
          "liberty-slowed": liberty_slowed, "liberty-pin-missing": liberty_pin_missing}


# Small databases
# The small netlist is floorplanned at a given utilization, and its cells are placed at the core's corner,
# which counts as placed.
FLOORPLAN = """
source scripts/read_design.tcl
read_design $env(FAULT_NETLIST)
initialize_floorplan -utilization $env(FAULT_UTILIZATION) -aspect_ratio 0.7 -core_space 0 -site asap7sc7p5t
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
if {$env(FAULT_SUPPLIES)} {
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
  }
}
write_db $env(FAULT_DB)
"""


def database(netlist, utilization, path, supplies=False):
    script = OUT / "floorplan.tcl"
    script.write_text(FLOORPLAN)
    path.unlink(missing_ok=True)
    env = dict(os.environ, FAULT_NETLIST=str(netlist), FAULT_UTILIZATION=str(utilization), FAULT_DB=str(path),
               FAULT_SUPPLIES=str(int(supplies)))
    run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                         env=env, capture_output=True, text=True)
    if run.returncode or not path.exists():
        raise SystemExit(f"own_check_faults: cannot floorplan {netlist}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")


# Views of the small netlist
# flow/handoff_model.tcl writes the Liberty views from a small database with supply ports, whose parasitics
# are one capacitance, since OpenSTA reads no SPEF without a net.
# Every input gets one transition, in place of the driver whose transition the flow measures for each port,
# and the port budgets count from a register of each clock, which all sit at the same clock arrival here.
# An input's early budget is 60 ps, since the small netlist has no hold buffers at its ports.
EMPTY_SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "cutter_sce"
*DATE ""
*VENDOR "own_check_faults"
*PROGRAM "own_check_faults"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET enable_0 0.0001
*CONN
*I enable_0_driver:Y O
*I gate_0:ENA I
*CAP
1 enable_0_driver:Y 0.0001
*END
"""


def small_views(netlist):
    flow = OUT / "views_flow"
    views = OUT / "views"
    (views / "work").mkdir(parents=True, exist_ok=True)
    flow.mkdir(parents=True, exist_ok=True)
    database(netlist, 46, flow / "final.odb", supplies=True)
    (flow / "final.spef").write_text(EMPTY_SPEF)
    for corner in ("ss", "ff"):
        (views / f"cutter_sce_{corner}.spef").write_text(EMPTY_SPEF)
    (views / "cutter_sce.v").write_text(netlist.read_text())

    clocks = ["create_clock -name core_clk -period 888.9000 [get_ports {core_clk}]",
              "create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]",
              "set_propagated_clock [get_clocks {core_clk}]", "set_propagated_clock [get_clocks {ring_clk}]",
              "set_case_analysis 0 [get_ports {scan_en}]"]
    inputs, budgets = [], []
    for direction, name, width in PORTS:
        for port in ([f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]):
            if name in ("core_clk", "ring_clk", "scan_en"):
                inputs.append(port)
                continue
            ring = name.startswith("ring_") or port in ("scan_in[8]", "scan_out[8]")
            clock, budget = ("ring_clk", 3500) if ring else ("core_clk", 400 if name.startswith("site_") else 440)
            reference = "flop_state_8_0/CLK" if ring else "flop_state_0_0/CLK"
            for bound, value in (("min", 60 if direction == "input" else 0), ("max", budget)):
                budgets.append(f"set_{direction}_delay {value:.4f} -clock [get_clocks {{{clock}}}] -{bound} -add_delay "
                               f"-reference_pin [get_pins {{{reference}}}] [get_ports {{{port}}}]")
            if direction == "input":
                inputs.append(port)
    transitions = [f"set_input_transition 10.0000 [get_ports {{{port}}}]" for port in inputs]
    (views / "cutter_sce_func.sdc").write_text("\n".join(clocks + transitions + budgets) + "\n")
    for corner in ("SS", "FF"):
        (views / "work" / f"views_{corner}.sdc").write_text("\n".join(clocks + transitions) + "\n")

    for corner in ("slow", "fast"):
        command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"), f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}",
                   f"WORK_HOME={(OUT / 'orfs').resolve()}", f"FLOW_BUILD={flow.resolve()}", "NUM_CORES=1", "run",
                   f"RUN_SCRIPT={ROOT / 'flow/handoff_model.tcl'}", f"RUN_LOG_NAME_STEM=views_{corner}",
                   f"HANDOFF_DIR={views.resolve()}", f"HANDOFF_CORNER={corner}"]
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode:
            raise SystemExit(f"own_check_faults: no {corner} view of {netlist}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    for fault in ("liberty-slowed", "liberty-pin-missing"):
        (OUT / f"views_{fault}.lib").write_text(FAULTS[fault]((views / "cutter_sce_ss.lib").read_text()))
    return views


def gatesim_log(folder, text, netlist):
    """A gate-level log of the workload as signoff keeps it, newer than the netlist."""
    log = folder / "gatesim" / "final" / "run.test=workload.1.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(text)
    stamp = netlist.stat().st_mtime + 10
    os.utime(log, (stamp, stamp))


# Cases
# Each case gives the script, its arguments, whether it must pass, and a line that its output must contain.
def cases():
    OUT.mkdir(parents=True, exist_ok=True)
    good = OUT / "small.v"
    good.write_text(small_netlist())
    faulty = {}
    for fault in ("gates-bypassed", "enables-tied", "slvt", "output-unknown", "scan-swapped", "scan-cut",
                  "scan-enable-low", "scan-out-misgated", "truncated"):
        faulty[fault] = OUT / f"small_{fault}.v"
        faulty[fault].write_text(FAULTS[fault](good.read_text()))
    unscanned = OUT / "small_unscanned.v"
    unscanned.write_text(small_netlist(scan=False))
    no_tree = OUT / "small_no_tree.v"
    no_tree.write_text(small_netlist(tree=False))
    crowded = OUT / "small_crowded.v"
    crowded.write_text(small_netlist(extra_cells=72001))
    missing = OUT / "missing.v"
    missing.unlink(missing_ok=True)

    floorplan = OUT / "small_floorplan.odb"
    database(good, 46, floorplan)
    sparse = OUT / "small_sparse.odb"
    database(good, 30, sparse)
    crowded_db = OUT / "small_crowded.odb"
    database(crowded, 46, crowded_db)
    no_tree_db = OUT / "small_no_tree.odb"
    database(no_tree, 46, no_tree_db)

    views = small_views(good)

    # Gate-level logs of the workload, around the cycle limit of the package's column count
    groups = -(-32 // package_columns())
    other_groups = 8 if groups != 8 else 11
    limit = 42000 * groups // 8
    fast = limit - 1000
    slow = limit + 3000
    logs = {}
    for name, text in (("fast", f"BENCH PASS\nFIGURE sustained_cycles {fast}\nFIGURE column_groups {groups}\n"),
                       ("slow", f"BENCH PASS\nFIGURE sustained_cycles {slow}\nFIGURE column_groups {groups}\n"),
                       ("failing", f"BENCH FAIL workload\nFIGURE sustained_cycles {fast}\nFIGURE column_groups {groups}\n"),
                       ("no_figure", f"BENCH PASS\nFIGURE column_groups {groups}\n"),
                       ("other_groups", f"BENCH PASS\nFIGURE sustained_cycles {fast}\nFIGURE column_groups {other_groups}\n")):
        logs[name] = OUT / f"signoff_{name}"
        gatesim_log(logs[name], text, good)

    def tcl(script, *arguments):
        return [f"scripts/{script}.tcl", *arguments]

    def clock_report(stage):
        return ["make", "--no-print-directory", "-f", "flow/flow.mk", "clock-report", f"FLOW_BUILD={OUT.resolve()}",
                f"CLOCK_STAGE={stage}", "NUM_CORES=1"]

    scan_shift = ["python3", "scripts/scan_shift.py"]
    check_views = ["python3", "scripts/check_views.py", "--timing-only", "--out", OUT / "check_views"]
    return [
        ("gated_flops", tcl("gated_flops", good), True, r"TARGET gated_flops 100\.0% >=90% PASS"),
        ("gated_flops", tcl("gated_flops", faulty["gates-bypassed"]), False, r"TARGET gated_flops 0\.0% >=90% FAIL"),
        ("gated_flops", tcl("gated_flops", faulty["enables-tied"]), False, r"TARGET gated_flops 0\.0% >=90% FAIL"),
        ("gated_flops", tcl("gated_flops", faulty["truncated"]), False, r"TARGET gated_flops - >=90% FAIL"),
        ("gated_flops", tcl("gated_flops", missing), False, r"gated_flops: cannot read"),
        ("vt_share", tcl("vt_share", good), True, r"TARGET vt_share 0\.0% <=28% PASS"),
        ("vt_share", tcl("vt_share", faulty["slvt"]), False, r"TARGET vt_share 35\.\d% <=28% FAIL"),
        ("vt_share", tcl("vt_share", missing), False, r"vt_share: cannot read"),
        ("placed_cells", tcl("placed_cells", floorplan), True, r"TARGET placed_cells \d+ <=72000 PASS"),
        ("placed_cells", tcl("placed_cells", crowded_db), False, r"TARGET placed_cells 72\d{3} <=72000 FAIL"),
        ("placed_cells", tcl("placed_cells", good), False, r"is not a placed design"),
        ("placed_cells", tcl("placed_cells", missing), False, r"placed_cells: cannot read"),
        ("utilization", tcl("utilization", floorplan, "floorplan"), True, r"TARGET utilization_floorplan 4\d\.\d% 44\.\.48% PASS"),
        ("utilization", tcl("utilization", sparse, "floorplan"), False, r"TARGET utilization_floorplan [23]\d\.\d% 44\.\.48% FAIL"),
        ("utilization", tcl("utilization", good, "floorplan"), False, r"has no core area"),
        ("utilization", tcl("utilization", missing, "place"), False, r"utilization_place: cannot read"),
        ("four_state", ["scripts/four_state.sh", good], True, r"TARGET four_state_netlist 0 =0 PASS"),
        ("four_state", ["scripts/four_state.sh", faulty["output-unknown"]], False, r"TARGET four_state_netlist [1-9]\d* =0 FAIL"),
        ("four_state", ["scripts/four_state.sh", faulty["truncated"]], False, r"Icarus cannot build the testbench"),
        ("four_state", ["scripts/four_state.sh", missing], False, r"four_state_netlist: cannot read"),
        ("scan_shift", scan_shift + [good], True, r"scan_shift: PASS, 9 chains, 36 flops"),
        ("scan_shift", scan_shift + [faulty["scan-swapped"]], False, r"chain \d is broken"),
        ("scan_shift", scan_shift + [faulty["scan-cut"]], False, r"chain \d is broken"),
        ("scan_shift", scan_shift + [faulty["scan-enable-low"]], False, r"chains \d shifted wrongly"),
        ("scan_shift", scan_shift + [faulty["scan-out-misgated"]], False, r"chain 0 is broken"),
        ("scan_shift", scan_shift + [unscanned], False, r"the netlist has no scan flop"),
        ("scan_shift", scan_shift + [missing], False, r"scan_shift: cannot read"),
        ("sustained_netlist", ["scripts/sustained_netlist.sh", good, logs["fast"]], True, rf"TARGET sustained_netlist {fast} <={limit} PASS"),
        ("sustained_netlist", ["scripts/sustained_netlist.sh", good, logs["slow"]], False, rf"TARGET sustained_netlist {slow} <={limit} FAIL"),
        ("sustained_netlist", ["scripts/sustained_netlist.sh", good, logs["failing"]], False, r"the workload fails in"),
        ("sustained_netlist", ["scripts/sustained_netlist.sh", good, logs["no_figure"]], False, r"no FIGURE sustained_cycles"),
        ("sustained_netlist", ["scripts/sustained_netlist.sh", good, logs["other_groups"]], False,
         rf"FIGURE column_groups in .* is '{other_groups}', the package gives {groups}"),
        ("sustained_netlist", ["scripts/sustained_netlist.sh", missing], False, r"with a netlist that exists"),
        ("idle_ratio", ["python3", "scripts/idle_ratio.py", missing], False, r"with a netlist that exists"),
        ("clock_report", clock_report("small_floorplan"), True, r"clock_report: PASS, 2 clocks"),
        ("clock_report", clock_report("small_no_tree"), False, r"core_clk drives \d+ cells directly"),
        ("clock_report", clock_report("missing"), False, r"clock_report: cannot read"),
        ("check_views", check_views + [views], True, r"check_views: PASS"),
        ("check_views", check_views + [views, "--corner", "SS", "--lib-ss", OUT / "views_liberty-slowed.lib"], False,
         r"out_tvalid core_clk max (rise|fall) is .* apart, over"),
        ("check_views", check_views + [views, "--corner", "SS", "--lib-ss", OUT / "views_liberty-pin-missing.lib"], False,
         r"Liberty pins and netlist ports differ: \['load_tvalid'\]"),
        ("check_views", check_views + [OUT / "no_views"], False, r"check_views: cannot read"),
    ]


def main():
    os.chdir(ROOT)
    if len(sys.argv) == 4:
        if sys.argv[1] not in FAULTS:
            raise SystemExit(f"own_check_faults: faults are {', '.join(FAULTS)}")
        output = Path(sys.argv[3])
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(FAULTS[sys.argv[1]](Path(sys.argv[2]).read_text()))
        return
    if len(sys.argv) != 1:
        raise SystemExit(__doc__)

    # The verdict is the script's TARGET line, or its 'NAME: PASS' or 'NAME: FAIL' line.
    wrong = 0
    for script, command, passes, expected in cases():
        try:
            run = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=600)
            said, code = run.stdout + run.stderr, run.returncode
        except subprocess.TimeoutExpired:
            said, code = "no verdict within ten minutes", -1
        verdict = re.search(r"^(TARGET \S+ .* (PASS|FAIL)|\w+: (PASS|FAIL)\b.*)$", said, re.M)
        passed = bool(verdict) and "PASS" in (verdict[2] or verdict[3])
        found = re.search(rf"^.*(?:{expected}).*$", said, re.M)
        fine = bool(found) and (code == 0) == passes and passed == passes
        wrong += not fine
        paths = [part.name for part in command if isinstance(part, Path)]
        subject = paths[-1] if paths else command[-2].split("=")[-1]
        print(f"{'ok' if fine else 'WRONG':5} {script} on {subject}: exit {code}, "
              f"{found[0] if found else 'no line like ' + repr(expected)}")
        if not fine:
            print("\n".join("      " + line for line in said.splitlines()[-15:]))
    print(f"own_check_faults: {'FAIL' if wrong else 'PASS'}, {wrong} cases behaved otherwise than required")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
