import argparse
import re
import sys

import odb

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.3
MIN_HALO = 2.0
MIN_PIN_CHANNEL = 8.0
ROUTING_LAYERS = ("M2", "M7")
CHAIN_CLOCKS = ["clk_core"] * 12 + ["clk_fab"] * 2 + ["clk_lnk"] * 2

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--floorplan", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--global-placement", action="store_true",
                    help="the placed database is not legalized yet, so cells in halos are not judged")
arguments = parser.parse_args()

# FLOW SETTINGS
settings = read_settings(arguments.settings)
check((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ROUTING_LAYERS,
      f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
      f"expected {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
check(float(settings.get("CORE_UTILIZATION", 0)) == UTILIZATION,
      f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')}, expected {UTILIZATION:g}")
check(float(settings.get("ASPECT_RATIO", 0)) == ASPECT_RATIO, f"ASPECT_RATIO {settings.get('ASPECT_RATIO')}")
check(float(settings.get("MACRO_HALO", 0)) >= MIN_HALO, f"MACRO_HALO {settings.get('MACRO_HALO')} below {MIN_HALO}")
check(float(settings.get("PIN_CHANNEL", 0)) >= MIN_PIN_CHANNEL,
      f"PIN_CHANNEL {settings.get('PIN_CHANNEL')} below {MIN_PIN_CHANNEL}")

# UTILIZATION AND OUTLINE AT FLOORPLAN
floorplan = load(arguments.floorplan)
core = floorplan.getCoreArea()
die = floorplan.getDieArea()
core_area = microns(floorplan, core.dx()) * microns(floorplan, core.dy())
used = sum(area(floorplan, inst) for inst in floorplan.getInsts())
utilization = 100.0 * used / core_area
aspect = die.dx() / die.dy()
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization at floorplan {utilization:.1f}%, expected {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}")
check(abs(aspect - ASPECT_RATIO) <= 0.01, f"outline aspect {aspect:.3f}, expected {ASPECT_RATIO}")

# MACROS, HALOS AND PIN CHANNELS
block = load(arguments.placed)
halo = float(settings.get("MACRO_HALO", MIN_HALO))
channel = float(settings.get("PIN_CHANNEL", MIN_PIN_CHANNEL))
macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    rect = [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    orient = inst.getOrient()
    check(orient in ("R0", "MY"), f"{inst.getName()} orientation {orient}")
    keepout = [rect[0] - halo, rect[1] - halo, rect[2] + halo, rect[3] + halo]
    if orient == "R0":
        keepout[0] = rect[0] - channel
    else:
        keepout[2] = rect[2] + channel
    macros.append((inst.getName(), rect, keepout))
check(len(macros) == 24, f"{len(macros)} macros, expected 24")


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


for name, rect, keepout in macros:
    for other, other_rect, _ in macros:
        if other != name:
            check(not overlaps(keepout, other_rect), f"{other} lies in the halo or pin channel of {name}")

intruders = 0
for inst in [] if arguments.global_placement else block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    rect = [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    if any(overlaps(rect, [m[1][0] - halo, m[1][1] - halo, m[1][2] + halo, m[1][3] + halo]) for m in macros):
        intruders += 1
check(intruders == 0, f"{intruders} standard cells inside macro halos")

# PIN SIDES
# The port channel is the span between the two rows of halo macros at the
# east edge, where the aggregation pins must lie.
die = block.getDieArea()
die_box = [microns(block, value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
east_macros = sorted((rect for name, rect, _ in macros if name.startswith("u_halo.")), key=lambda rect: rect[1])
port_channel = (max(r[3] for r in east_macros if r[3] < die_box[3] / 2),
                min(r[1] for r in east_macros if r[1] > die_box[3] / 2)) if east_macros else (0.0, 0.0)


def expected_edge(name):
    if name.startswith("lnk_") or name in ("clk_lnk", "rst_lnk_n"):
        return "west"
    if name.startswith(("fab_", "agg_")):
        return "east"
    return "north"


def edge_of(rect):
    tolerance = 0.5
    if rect[0] <= die_box[0] + tolerance:
        return "west"
    if rect[2] >= die_box[2] - tolerance:
        return "east"
    if rect[3] >= die_box[3] - tolerance:
        return "north"
    if rect[1] <= die_box[1] + tolerance:
        return "south"
    return "inside"


for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not check(len(pins) > 0, f"port {name} has no pin"):
        continue
    shape = pins[0].getBoxes()[0]
    rect = [microns(block, value) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
    layer = shape.getTechLayer().getName()
    edge = edge_of(rect)
    check(edge == expected_edge(name), f"port {name} on the {edge} edge, expected {expected_edge(name)}")
    check(ROUTING_LAYERS[0] <= layer <= ROUTING_LAYERS[1], f"port {name} on {layer}")
    if name.startswith("agg_"):
        check(port_channel[0] <= rect[1] and rect[3] <= port_channel[1],
              f"port {name} outside the port channel {port_channel[0]:.1f} to {port_channel[1]:.1f} um")
    if name.startswith("fab_"):
        check(layer == "M6", f"port {name} on {layer}, expected M6 over the halo macros")

# SCAN
# Every register is a scan flop. Once stitched, each chain runs from its
# scan_in to its scan_out through the registers of one clock domain.
plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
check(not plain, f"{len(plain)} registers are not scan flops, for example {plain[:1]}")


def clock_root(iterm):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [term for term in inst.getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        iterm = inputs[0]
    return None


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def sinks(net):
    """Input pins that a net reaches, through repeaters added by repair."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
                pending.extend(outputs)
            else:
                found.append(iterm)
    return found


def next_in_chain(net):
    return [iterm.getInst() for iterm in sinks(net)
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDF")]


chain_ports = [block.findBTerm(f"scan_in[{chain}]") for chain in range(len(CHAIN_CLOCKS))]
stitched = any(port is not None and port.getNet() is not None and next_in_chain(port.getNet())
               for port in chain_ports)
if stitched:
    chained = 0
    for chain, (port, clock) in enumerate(zip(chain_ports, CHAIN_CLOCKS)):
        if not check(port is not None and port.getNet() is not None, f"scan_in[{chain}] drives nothing"):
            continue
        domains = set()
        length = 0
        following = next_in_chain(port.getNet())
        while following and length <= len(scan_flops):
            inst = following[0]
            domains.add(clock_root(inst.findITerm("CLK")))
            length += 1
            following = next_in_chain(inst.findITerm("QN").getNet())
        chained += length
        check(length > 0, f"chain {chain} is empty")
        check(domains <= {clock}, f"chain {chain} crosses {sorted(str(d) for d in domains)}, expected {clock}")
    check(chained == len(scan_flops), f"{len(scan_flops) - chained} scan flops left out of the chains")
    scan_state = f"{len(CHAIN_CLOCKS)} chains checked"
else:
    scan_state = "chains not stitched yet, every register swapped"

if failures:
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    sys.exit(1)
halo_state = "halos not judged before legalization, " if arguments.global_placement else ""
print(f"check_floorplan: PASS {halo_state}utilization {utilization:.1f}%, aspect {aspect:.3f}, {len(macros)} macros, "
      f"{len(scan_flops)} scan flops, {scan_state}")
