# ============================================================================
# scan_stitch.py  Lane tile scan chains by placed location
# ============================================================================

import re
import sys

import odb

CHAINS = 4
COLUMN_WIDTH = 2.0
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")


def output_net(block, flop, index):
    qn = flop.findITerm("QN")
    net = qn.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_chain_net_{index}")
        qn.connect(net)
    return net


def sweep(net):
    # The RTL ties the chain outputs low. Ties and buffers left driving
    # nothing go, together with their nets.
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    inputs = []
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith(("TIEHI", "TIELO", "BUF")):
            return
        inputs += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal()]
        odb.dbInst.destroy(inst)
    odb.dbNet.destroy(net)
    for upstream in inputs:
        sweep(upstream)


def chain_order(flops, dbu):
    # Columns of COLUMN_WIDTH from east to west, walked south to north and
    # back, so that each chain runs from the outer edge to the inner edge.
    columns = {}
    for flop in flops:
        x, y = flop.getLocation()
        columns.setdefault(int(x / (COLUMN_WIDTH * dbu)), []).append((y, x, flop))
    order = []
    for rank, column in enumerate(sorted(columns, reverse=True)):
        cells = sorted(columns[column], key=lambda item: (item[0], item[1]))
        if rank % 2:
            cells.reverse()
        order += [flop for _, _, flop in cells]
    return order


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    if len(flops) < CHAINS:
        sys.exit(f"scan_stitch: {len(flops)} scan flops")
    unplaced = [flop.getName() for flop in flops if not flop.isPlaced()]
    if unplaced:
        sys.exit(f"scan_stitch: unplaced flops, e.g. {unplaced[0]}")

    # Bands
    # Chain k takes the k-th quarter of the flops from the south, which is
    # the band around its pins at the middle of that quarter of the height.
    flops.sort(key=lambda flop: (flop.getLocation()[1], flop.getLocation()[0]))
    size = -(-len(flops) // CHAINS)
    serial = 0
    for chain in range(CHAINS):
        members = chain_order(flops[chain * size:(chain + 1) * size], dbu)

        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        source = scan_in.getNet()
        if source is None:
            source = odb.dbNet.create(block, f"scan_in[{chain}]")
            scan_in.connect(source)

        for flop in members:
            flop.findITerm("SI").connect(source)
            source = output_net(block, flop, serial)
            serial += 1

        tied = scan_out.getNet()
        scan_out.disconnect()
        sweep(tied)
        scan_out.connect(source)
        print(f"scan_stitch: chain {chain} holds {len(members)} flops")

    odb.write_db(database, sys.argv[2])


if __name__ == "__main__":
    main()
