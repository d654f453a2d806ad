# ============================================================================
# scan_swap.py  Replace the controller's flops by scan flops
# ============================================================================

import re
import sys

import odb

# SDFH holds what DFFHQN holds while SE is low, and has the same QN output. The reset
# synchronizers' flops clear asynchronously, have no scan twin and stay out of the chains.
TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
UNSCANNED = re.compile(r"^DFFASRHQNx1_ASAP7_75t_(L|R|SL)$")
STORAGE = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL|SDF)")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scan_enable = block.findBTerm("scan_en").getNet()

# Flops without a twin
strays = [inst.getName() for inst in block.getInsts()
          if STORAGE.match(inst.getMaster().getName())
          and not TWIN.match(inst.getMaster().getName()) and not UNSCANNED.match(inst.getMaster().getName())]
if strays:
    sys.exit(f"scan_swap: flops without a scan twin: {' '.join(strays[:20])}")

# Swap
# dbInst::swapMaster needs equal pin sets, so each flop is rebuilt under its own name and place
# with its D, CLK and QN nets, and SE on the scan enable.
swapped = 0
for flop in [inst for inst in block.getInsts() if TWIN.match(inst.getMaster().getName())]:
    size, flavour = TWIN.match(flop.getMaster().getName()).groups()
    master = database.findMaster(f"SDFHx{size}_ASAP7_75t_{flavour}")
    name = flop.getName()
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    flop.rename(name + "_unscanned")
    twin = odb.dbInst.create(block, master, name)
    for pin, net in nets.items():
        if net is not None:
            twin.findITerm(pin).connect(net)
    twin.findITerm("SE").connect(scan_enable)
    odb.dbInst.destroy(flop)
    swapped += 1

print(f"scan_swap: {swapped} flops replaced by SDFH")
odb.write_db(database, sys.argv[2])
