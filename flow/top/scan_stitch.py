# ============================================================================
# scan_stitch.py  Controller scan chains by placed location
# ============================================================================

import re
import sys

import odb

COLUMN_WIDTH = 4.0
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(L|R|SL)$")
FIRST_STAGE = re.compile(r"\.first(\$\S*)?$")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def clock_port(flop):
    """The clock port behind a flop, traced back through clock gates and repeaters."""
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(master):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return None
    return None


def chain_order(flops):
    # Columns of COLUMN_WIDTH from west to east, walked north to south and back
    columns = {}
    for flop in flops:
        x, y = flop.getLocation()
        columns.setdefault(int(x / (COLUMN_WIDTH * dbu)), []).append((-y, x, flop))
    order = []
    for rank, column in enumerate(sorted(columns)):
        cells = sorted(columns[column], key=lambda item: (item[0], item[1]))
        if rank % 2:
            cells.reverse()
        order += [flop for _, _, flop in cells]

    # A chain must not end on a synchronizer's first stage.
    if FIRST_STAGE.search(order[-1].getName()):
        order[-1], order[-2] = order[-2], order[-1]
    return order


def port_input(name):
    """The input of the output port's buffer. A port tied in the RTL has none yet, so it gets one."""
    port = block.findBTerm(name)
    net = port.getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if drivers and REPEATER.match(drivers[0].getInst().getMaster().getName()):
        return drivers[0].getInst().findITerm("A")
    buffer = odb.dbInst.create(block, database.findMaster("BUFx2_ASAP7_75t_R"), f"scan_out_buffer_{name[9:-1]}")
    pin = port.getBPins()[0].getBBox()
    buffer.setLocation((pin.xMin() + pin.xMax()) // 2, pin.yMin() - 2 * dbu)
    buffer.setPlacementStatus("PLACED")
    port.disconnect()
    output = odb.dbNet.create(block, f"{name}_buffered")
    port.connect(output)
    buffer.findITerm("Y").connect(output)
    if net is not None:
        buffer.findITerm("A").connect(net)
    return buffer.findITerm("A")


def sweep(net):
    # The RTL ties the controller chains' outputs low. Ties left driving nothing go with their nets.
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    for iterm in list(net.getITerms()):
        if iterm.getInst().getMaster().getName().startswith(("TIEHI", "TIELO")):
            odb.dbInst.destroy(iterm.getInst())
    odb.dbNet.destroy(net)


# ----------------------------------------------------------------------------
# Chains by clock domain
# ----------------------------------------------------------------------------

flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
unplaced = [flop.getName() for flop in flops if not flop.isPlaced()]
if unplaced:
    sys.exit(f"scan_stitch: unplaced flops, e.g. {unplaced[0]}")

domains = {"clk_core": [], "clk_reg": []}
for flop in flops:
    port = clock_port(flop)
    if port not in domains:
        sys.exit(f"scan_stitch: {flop.getName()} has no clock port behind it ({port})")
    domains[port].append(flop)

# The clk_core flops split at their median x into chains 8 (west) and 9 (east).
core = sorted(domains["clk_core"], key=lambda flop: flop.getLocation()[0])
middle = len(core) // 2
chains = {8: core[:middle], 9: core[middle:], 10: domains["clk_reg"]}

serial = 0
for chain, members in chains.items():
    if len(members) < 2:
        sys.exit(f"scan_stitch: chain {chain} has {len(members)} flops")
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    source = scan_in.getNet()
    if source is None:
        source = odb.dbNet.create(block, f"scan_in[{chain}]")
        scan_in.connect(source)
    port_buffers = [iterm.getInst() for iterm in source.getITerms()
                    if iterm.isInputSignal() and REPEATER.match(iterm.getInst().getMaster().getName())]
    if port_buffers:
        output = next(iterm for iterm in port_buffers[0].getITerms() if iterm.isOutputSignal())
        if output.getNet() is None:
            output.connect(odb.dbNet.create(block, f"scan_in_{chain}_buffered"))
        source = output.getNet()

    for flop in chain_order(members):
        flop.findITerm("SI").connect(source)
        qn = flop.findITerm("QN")
        if qn.getNet() is None:
            qn.connect(odb.dbNet.create(block, f"scan_chain_net_{serial}"))
            serial += 1
        source = qn.getNet()

    end = port_input(f"scan_out[{chain}]")
    tied = end.getNet()
    end.disconnect()
    end.connect(source)
    sweep(tied)
    print(f"scan_stitch: chain {chain} holds {len(members)} flops")

odb.write_db(database, sys.argv[2])
