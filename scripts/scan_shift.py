#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXTRA_CYCLES = 64
SIMULATION_TIMEOUT = 1500
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
VT_SUFFIXES = {"LVT": "_ASAP7_75t_L", "RVT": "_ASAP7_75t_R", "SLVT": "_ASAP7_75t_SL"}
CLOCKS = ("clk_core", "clk_fab", "clk_lnk")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
HIGH_INPUTS = {"rst_core_n", "rst_fab_n", "rst_lnk_n", "scan_en", "scan_mode"}


def fail(message, status=2):
    print(f"SCAN-SHIFT FAIL: {message}")
    sys.exit(status)


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("chain "):
                fields = line.split()
                chains.append({"number": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(line.strip())
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['number']} lists {len(chain['flops'])} flops against a length of {chain['length']}")
    if [chain["number"] for chain in chains] != list(range(16)):
        fail(f"{path} does not hold chains 0 to 15")
    return chains


def write_netlist(database, netlist, work_dir):
    script = os.path.join(work_dir, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                            capture_output=True, text=True)
    with open(os.path.join(work_dir, "write_netlist.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"openroad could not write the netlist of {database}")


# FAULT INJECTION
# Two neighbours in one chain trade their SI nets. The first then shifts its
# own output back in and the chain loses a flop, which the check must see.
def break_chain(netlist, chains, chain_number, position):
    with open(netlist) as source:
        text = source.read()
    names = chains[chain_number]["flops"][position:position + 2]
    starts = []
    for name in names:
        identifier = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
        start = text.find(" " + identifier + " (")
        if start < 0:
            fail(f"flop {name} not found in {netlist}")
        starts.append(start)
    connections = []
    for start in starts:
        match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, text.find(");", start) + 2)
        if match is None:
            fail(f"no SI connection after position {start} of {netlist}")
        connections.append(match)
    first, second = sorted(connections, key=lambda match: match.start())
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    with open(netlist, "w") as target:
        target.write(text)
    print(f"scan-shift: chain {chain_number} broken by swapping the SI nets of {names[0]} and {names[1]}")


# CELL MODELS FROM LIBERTY
def liberty_cells(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = None
    pin = None
    state = None
    depth = 0
    with opener(path, "rt") as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
            if match and depth == 1:
                name = match.group(1)
                cell = {"name": name, "pins": [], "state": None, "other": []} if name in wanted else None
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|ff|latch|statetable|clock_gating_integrated_cell)\s*\(([^)]*)\)", text)
                if match and depth == cell_depth + 1:
                    kind, argument = match.groups()
                    if kind == "pin":
                        pin = {"name": argument.strip().strip('"'), "direction": None, "function": None}
                        cell["pins"].append(pin)
                    elif kind == "ff":
                        state = {"variables": [part.strip() for part in argument.split(",")]}
                        cell["state"] = state
                    else:
                        cell["other"].append(kind)
                match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", text)
                if match and depth == cell_depth + 1:
                    cell["clock_gate"] = match.group(1)
                match = re.match(r"(direction|function|clocked_on|next_state|clear|preset)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match and depth == cell_depth + 2:
                    key, value = match.groups()
                    if key in ("direction", "function") and pin is not None and state is None:
                        pin[key] = value.strip()
                    elif state is not None:
                        state[key] = value.strip()
            depth += text.count("{") - text.count("}")
            if cell is not None and depth <= cell_depth:
                cells[cell["name"]] = cell
                cell = None
            if cell is not None and depth <= cell_depth + 1:
                pin = None
                state = None
    return cells


def expression(function):
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]*", function):
        fail(f"unsupported Liberty function {function!r}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))
    return text


# A clock gate (clock_gating_integrated_cell latch_posedge_precontrol in
# Liberty, whose statetable is not translated): the enable or test enable is
# latched while the clock is low, and the gated clock is the clock while the
# latch holds 1.
ICG_PINS = {("CLK", "input"), ("ENA", "input"), ("SE", "input"), ("GCLK", "output")}


def clock_gate_model(cell):
    pins = {(pin["name"], pin["direction"]) for pin in cell["pins"] if pin["direction"] in ("input", "output")}
    if pins != ICG_PINS:
        fail(f"{cell['name']} is a clock gate with pins {sorted(pins)}, not CLK, ENA, SE and GCLK")
    return "\n".join([
        f"module {cell['name']} (",
        "  output logic GCLK,",
        "  input  logic ENA,",
        "  input  logic SE,",
        "  input  logic CLK",
        ");",
        "  logic enable_latched;",
        "  always_latch if (!CLK) enable_latched = ENA | SE;",
        "  assign GCLK = CLK & enable_latched;",
        "endmodule\n"])


def cell_model(cell):
    if cell.get("clock_gate") == "latch_posedge_precontrol" and cell["other"] == ["statetable"]:
        return clock_gate_model(cell)
    if cell["other"]:
        fail(f"{cell['name']} has {', '.join(cell['other'])}, which has no generated model")
    pins = [pin for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    lines = [f"module {cell['name']} ("]
    lines.append(",\n".join(f"  {pin['direction']} wire {pin['name']}" for pin in pins))
    lines.append(");")
    state = cell["state"]
    if state is not None:
        if "clear" in state or "preset" in state or "clocked_on" not in state:
            fail(f"{cell['name']} is a flop kind without a generated model")
        clock = state["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        variable = state["variables"][0]
        lines.append(f"  reg {variable};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {variable} <= {expression(state['next_state'])};")
        if len(state["variables"]) > 1 and any(pin["function"] == state["variables"][1] for pin in pins):
            lines.append(f"  wire {state['variables'][1]} = ~{variable};")
    for pin in pins:
        if pin["direction"] == "output":
            if not pin["function"]:
                fail(f"output {pin['name']} of {cell['name']} has no function")
            lines.append(f"  assign {pin['name']} = {expression(pin['function'])};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_cell_models(netlist, models, macro_files, hand_models):
    with open(netlist) as source:
        text = source.read()
    used = set(re.findall(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(", text, re.MULTILINE))
    used -= {"module", "input", "output", "wire", "assign"}
    macros = {os.path.basename(path).split(".")[0] for path in macro_files}
    hands = {os.path.basename(path).split(".")[0] for path in hand_models}
    wanted = used - macros - hands
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    found = {}
    for group in LIBERTY_GROUPS:
        for vt, suffix in VT_SUFFIXES.items():
            if not any(name.endswith(suffix) for name in wanted):
                continue
            paths = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not paths:
                fail(f"no {group} {vt} Liberty file under {library}")
            found.update(liberty_cells(paths[-1], wanted))
    physical = {name for name in wanted if name.startswith(PHYSICAL_CELLS)}
    missing = wanted - set(found) - physical
    if missing:
        fail(f"no Liberty model for {', '.join(sorted(missing))}")
    with open(models, "w") as target:
        target.write("// Generated by scripts/scan_shift.py from the ASAP7 TT Liberty functions.\n")
        target.write("`timescale 1ns / 1ps\n\n")
        for name in sorted(wanted - physical):
            target.write(cell_model(found[name]) + "\n")
        for name in sorted(physical):
            target.write(f"module {name};\nendmodule\n\n")
    return used & macros, used & hands


# TESTBENCH
def pattern(chain_number, cycles):
    generator = random.Random(1000 + chain_number)
    return [generator.randint(0, 1) for _ in range(cycles)]


def write_bench(bench, netlist, chains):
    with open(netlist) as source:
        header = source.read(20000)
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*);", header, re.MULTILINE)
    names = {name for _, _, name in ports}
    if not {"scan_in", "scan_out"} | set(CLOCKS) | HIGH_INPUTS <= names:
        fail("the netlist lacks some scan, clock or reset ports")
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    lines = ["// Generated by scripts/scan_shift.py from the chain list.", "`timescale 1ns / 1ps", "",
             "module hxe_scan_shift_tb;", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" and name not in CLOCKS else "wire"
        lines.append(f"  {kind} {width} {name};" if width else f"  {kind} {name};")
    lines.append("")
    lines.append("  logic clock = 1'b0;")
    lines.append("  always #5 clock = ~clock;")
    lines.append("  assign clk_core = clock;")
    lines.append("  assign clk_fab = clock;")
    lines.append("  assign clk_lnk = clock;")
    lines.append("")
    lines.append("  hxe dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  // PATTERNS")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  int length [16];")
    lines.append("  logic [CYCLES-1:0] sent [16];")
    lines.append("  initial begin")
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(pattern(chain["number"], cycles)))
        lines.append(f"    length[{chain['number']}] = {chain['length']};")
        lines.append(f"    sent[{chain['number']}] = {cycles}'b{bits};")
    lines.append("  end")
    lines.append("")
    lines.append("  // SHIFT AND COMPARE")
    lines.append("  // Inputs change and outputs are sampled 3 ns ahead of each rising edge.")
    lines.append("  int errors = 0;")
    lines.append("  int checked [16];")
    lines.append("  logic expected;")
    lines.append("  initial begin")
    for direction, _, name in ports:
        if direction == "input" and name not in CLOCKS:
            value = "'1" if name in HIGH_INPUTS else "'0"
            lines.append(f"    {name} = {value};")
    lines.append("    for (int chain = 0; chain < 16; chain++) checked[chain] = 0;")
    lines.append("    #2;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      for (int chain = 0; chain < 16; chain++) begin")
    lines.append("        if (cycle >= length[chain]) begin")
    lines.append("          expected = sent[chain][cycle - length[chain]] ^ (length[chain] & 1);")
    lines.append("          checked[chain] = checked[chain] + 1;")
    lines.append("          if (scan_out[chain] !== expected) begin")
    lines.append("            errors++;")
    lines.append("            if (errors <= 20)")
    lines.append("              $display(\"ERROR chain %0d cycle %0d scan_out %b expected %b\", chain, cycle, scan_out[chain], expected);")
    lines.append("          end")
    lines.append("        end")
    lines.append("        scan_in[chain] = sent[chain][cycle];")
    lines.append("      end")
    lines.append("      #10;")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < 16; chain++)")
    lines.append("      $display(\"chain %0d length %0d bits checked %0d\", chain, length[chain], checked[chain]);")
    lines.append("    if (errors == 0) $display(\"SCAN-SHIFT PASS\");")
    lines.append("    else $display(\"SCAN-SHIFT FAIL: %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(bench, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/flow/place/hxe.odb")
    parser.add_argument("--chains", default="build/flow/stitch/chains.txt")
    parser.add_argument("--out", default="build/scan_shift/design")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in (arguments.database, arguments.chains):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)

    chains = read_chains(arguments.chains)
    netlist = os.path.join(arguments.out, "hxe.v")
    write_netlist(arguments.database, netlist, arguments.out)
    if arguments.break_chain is not None:
        break_chain(netlist, chains, arguments.break_chain, chains[arguments.break_chain]["length"] // 2)

    macro_files = sorted(glob.glob("rtl/macros/*.sv"))
    hand_models = sorted(glob.glob("tb/cells/*.sv"))
    models = os.path.join(arguments.out, "cells.v")
    macros, hands = write_cell_models(netlist, models, macro_files, hand_models)
    bench = os.path.join(arguments.out, "hxe_scan_shift_tb.sv")
    write_bench(bench, netlist, chains)

    # COMPILE AND RUN
    sources = [bench, models] + [path for path in hand_models if os.path.basename(path).split(".")[0] in hands]
    sources += [path for path in macro_files if os.path.basename(path).split(".")[0] in macros] + [netlist]
    image = os.path.join(arguments.out, "scan_shift.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "hxe_scan_shift_tb", "-o", image] + sources,
                              capture_output=True, text=True)
    with open(os.path.join(arguments.out, "compile.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        fail("compilation failed")
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_TIMEOUT} s")
    with open(os.path.join(arguments.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    print(run.stdout + run.stderr, end="")
    if run.returncode != 0:
        fail(f"simulator exit status {run.returncode}")
    if "SCAN-SHIFT PASS" in run.stdout and not re.search(r"^(ERROR|FATAL)", run.stdout, re.MULTILINE):
        sys.exit(0)
    if "SCAN-SHIFT FAIL" in run.stdout:
        sys.exit(1)
    fail("the bench gave no verdict")


if __name__ == "__main__":
    main()
