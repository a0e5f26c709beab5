# ============================================================================
# route_opens.py: signal nets left without wires on a routed database
# ============================================================================

import sys

import odb


def main(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        sys.exit(f"route_opens: no chip in {path}")
    block = chip.getBlock()

    # A net between a port and its pad joins them by abutment
    opens = []
    checked = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        iterms = list(net.getITerms())
        core_pins = [iterm for iterm in iterms if not iterm.getInst().getMaster().isPad()]
        if len(iterms) + len(net.getBTerms()) < 2 or not core_pins:
            continue
        checked += 1
        if net.getWire() is None:
            opens.append(net.getName())

    print(f"route_opens: {checked} signal nets, {len(opens)} without wires")
    if opens:
        print("route_opens: for example " + " ".join(opens[:8]))
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: route_opens.py DATABASE")
    main(sys.argv[1])
