import os
import re
import sys

import odb
from openroad import Design, Tech

CHAIN_CLOCKS = ["clk_core"] * 12 + ["clk_fab"] * 2 + ["clk_lnk"] * 2
FIRST_STAGE = re.compile(r"_sync\.stage\\?\[0\\?\]")
BAND = 2.16

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inputs = [term for term in drivers[0].getInst().getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        iterm = inputs[0]
    return None


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


def serpentine(flops, downward):
    bands = {}
    for flop in flops:
        bands.setdefault(int(location(flop)[1] // BAND), []).append(flop)
    ordered = []
    for index, band in enumerate(sorted(bands, reverse=downward)):
        ordered.extend(sorted(bands[band], key=lambda flop: location(flop)[0], reverse=index % 2 == 1))
    return ordered


# FLOPS BY DOMAIN
domains = {clock: [] for clock in set(CHAIN_CLOCKS)}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    clock = clock_port(inst.findITerm("CLK"))
    if clock not in domains:
        sys.exit(f"stitch: {inst.getName()} is clocked from {clock}")
    domains[clock].append(inst)

# CHAIN ORDER
# A domain is cut into vertical strips of equal flop count, one a chain. Each
# chain runs south through the west half of its strip and back north through
# the east half, because its scan_in and scan_out pins are both on the north
# edge.
chains = []
for clock in ("clk_core", "clk_fab", "clk_lnk"):
    count = CHAIN_CLOCKS.count(clock)
    flops = sorted(domains[clock], key=lambda flop: location(flop)[0])
    for part in range(count):
        strip = flops[len(flops) * part // count:len(flops) * (part + 1) // count]
        middle = len(strip) // 2
        chain = serpentine(strip[:middle], True) + serpentine(strip[middle:], False)
        chains.append(chain)

# A synchronizer's first stage must not drive scan_out, where it would be an
# asynchronous path to a port. It trades places with an earlier flop.
for chain in chains:
    for index in range(len(chain) - 1, -1, -1):
        if not FIRST_STAGE.search(chain[index].getName()):
            chain[index], chain[-1] = chain[-1], chain[index]
            break

# STITCH
core = block.getCoreArea()
spare_nets = set()
for number, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{number}]")
    scan_out = block.findBTerm(f"scan_out[{number}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        sys.exit(f"stitch: scan ports of chain {number} missing")

    previous = scan_in.getNet()
    for flop in chain:
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = flop.findITerm("QN").getNet()

    # The RTL drives scan_out through a buffer from a tie cell. The buffer is
    # kept, moved to the pin and fed from the last flop instead.
    drivers = [term for term in scan_out.getNet().getITerms() if term.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
        sys.exit(f"stitch: scan_out[{number}] has no single buffer driver")
    buffer = drivers[0].getInst()
    buffer_input = buffer.findITerm("A")
    spare_nets.add(buffer_input.getNet())
    buffer_input.disconnect()
    buffer_input.connect(previous)
    pin = scan_out.getBPins()[0].getBBox()
    row_height = buffer.getMaster().getHeight()
    buffer.setLocation(min(max(pin.xMin(), core.xMin()), core.xMax() - buffer.getMaster().getWidth()),
                       core.yMax() - 2 * row_height)
    buffer.setPlacementStatus("PLACED")

# TIE CELLS LEFT WITHOUT LOADS
for net in spare_nets:
    if net is None or any(term.isInputSignal() for term in net.getITerms()) or net.getBTerms():
        continue
    for term in list(net.getITerms()):
        odb.dbInst_destroy(term.getInst())
    odb.dbNet_destroy(net)

# CHAIN LIST
# One line a chain, then its flops from scan_in to scan_out. Every SDFH
# drives the next scan input from QN, so a bit is inverted once a flop.
stage_dir = os.environ["STAGE_DIR"]
with open(os.path.join(stage_dir, "chains.txt"), "w") as listing:
    for number, chain in enumerate(chains):
        listing.write(f"chain {number} {CHAIN_CLOCKS[number]} {len(chain)} scan_in[{number}] scan_out[{number}]\n")
        for flop in chain:
            name = flop.getName().replace("\\", "")
            listing.write(f"  {name}\n")

lengths = [len(chain) for chain in chains]
for clock in ("clk_core", "clk_fab", "clk_lnk"):
    own = [length for length, chain_clock in zip(lengths, CHAIN_CLOCKS) if chain_clock == clock]
    print(f"stitch: {clock} {len(own)} chains of {min(own)} to {max(own)} flops")
design.writeDb(os.path.join(stage_dir, f"{os.environ['DESIGN_TOP']}.odb"))
