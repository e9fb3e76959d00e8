import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 4:
    raise SystemExit("usage: break_database.py cells|chain|sync_end|spare|spare_tie|diode|sram_diode|port_diode|decap IN.odb OUT.odb")
defect, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDataBase()


def scan_successor(net):
    """The flop whose SCD pin hangs on a net, through buffers and delay cells."""
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        if iterm.getMTerm().getName() == "SCD":
            return iterm
        if iterm.getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            found = scan_successor(iterm.getInst().findITerm("X").getNet())
            if found:
                return found
    return None


if defect == "cells":
    master = db.findMaster("sg13g2_buf_16")
    for index in range(4000):
        odb.dbInst.create(block, master, f"extra_cell_{index}")

elif defect == "chain":
    net = block.findBTerm("scan_in[1]").getNet()
    for _ in range(100):
        pin = scan_successor(net)
        net = pin.getInst().findITerm("Q").getNet()
    pin.disconnect()
    pin.connect(odb.dbNet.create(block, "cut_scan_data"))
    print(f"cut {pin.getInst().getName()}/SCD")

elif defect == "sync_end":
    first = block.findInst("u_clock_mux.u_ack_sync.stage1\\[0\\]$_DFF_PN0_")
    net = first.findITerm("Q").getNet()
    follower = scan_successor(net)
    follower.disconnect()
    follower.connect(odb.dbNet.create(block, "cut_scan_data"))
    port = block.findBTerm("scan_out[0]")
    port.disconnect()
    port.connect(net)
    print(f"scan_out[0] now on {net.getName()}, {follower.getInst().getName()}/SCD cut")

elif defect == "spare":
    cluster = [inst for inst in block.getInsts() if inst.getName().startswith("spare_c02_r04_")]
    if not cluster:
        raise SystemExit("no spare cluster spare_c02_r04 to remove")
    ties = [net for net in block.getNets() if net.getName().startswith("spare_c02_r04_")]
    for net in ties:
        net.setDoNotTouch(False)
    for inst in cluster:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    for net in ties:
        odb.dbNet.destroy(net)
    print(f"removed the {len(cluster)} cells of spare_c02_r04")

elif defect == "spare_tie":
    inst = block.findInst("spare_c02_r04_nand2_1_0")
    if inst is None:
        raise SystemExit("no spare spare_c02_r04_nand2_1_0")
    pin = inst.findITerm("A")
    tie = pin.getNet()
    # The spare and its tie net are dont_touch, so both are released for the move and held again after.
    inst.setDoNotTouch(False)
    tie.setDoNotTouch(False)
    pin.disconnect()
    pin.connect(odb.dbNet.create(block, "cut_spare_tie"))
    inst.setDoNotTouch(True)
    tie.setDoNotTouch(True)
    tie = tie.getName()
    print(f"spare_c02_r04_nand2_1_0/A moved from {tie} to cut_spare_tie")

elif defect == "diode":
    inst = block.findInst("input_diode_sample_data_3")
    if inst is None:
        raise SystemExit("no input diode input_diode_sample_data_3")
    odb.dbInst.destroy(inst)
    print("removed input_diode_sample_data_3")

elif defect == "sram_diode":
    # Every diode on the net of one SRAM address pin, the router's too
    inst = block.findInst("u_fft_bank1.u_macro")
    if inst is None:
        raise SystemExit("no SRAM u_fft_bank1.u_macro")
    net = inst.findITerm("A_ADDR[4]").getNet()
    diodes = [it.getInst() for it in net.getITerms() if it.getInst().getMaster().getName() == "sg13g2_antennanp"]
    if not diodes:
        raise SystemExit(f"no diode on {net.getName()}")
    names = [diode.getName() for diode in diodes]
    for diode in diodes:
        odb.dbInst.destroy(diode)
    print(f"removed {', '.join(names)} from {net.getName()}")

elif defect == "port_diode":
    # Every diode on input port apb_addr[6]'s net but the port's own, so that a load far from the port has none
    net = block.findBTerm("apb_addr[6]").getNet()
    diodes = [it.getInst() for it in net.getITerms() if it.getInst().getMaster().getName() == "sg13g2_antennanp"
              and it.getInst().getName() != "input_diode_apb_addr_6"]
    if not diodes:
        raise SystemExit(f"no diode but the port's own on {net.getName()}")
    names = [diode.getName() for diode in diodes]
    for diode in diodes:
        odb.dbInst.destroy(diode)
    print(f"removed {', '.join(names)} from {net.getName()}")

elif defect == "decap":
    decaps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_decap_")]
    if not decaps:
        raise SystemExit("no decap cells to remove")
    for inst in decaps[::3]:
        odb.dbInst.destroy(inst)
    print(f"removed {len(decaps[::3])} of {len(decaps)} decap cells")

else:
    raise SystemExit(f"unknown defect {defect}")

design.writeDb(target)
