# ===========================================================================
# io_delays.py
# Routed delays at the I/O and clock cells, run with --post-route
# ===========================================================================
#
# nextpnr models the global and edge clock trees without delay, so for a
# clock the routed figure covers the pad to its buffer and any fabric leg.
# The output path comes from WFD_IO_DELAYS_OUT.

import json
import os

IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF",
            "EHXPLLL", "DQSBUFM", "DELAYF", "DELAYG"}


def cell_type(cell):
    return None if cell is None else str(cell.type)


nets = []
for net_name, net in ctx.nets:
    driver = net.driver.cell
    if net_name.startswith("$PACKER_"):
        continue

    # The bindings' iterators work in for loops only
    kinds = {cell_type(driver)}
    users = []
    for user in net.users:
        if user.cell is None:
            continue
        kinds.add(cell_type(user.cell))
        users.append({
            "cell": user.cell.name,
            "type": cell_type(user.cell),
            "port": str(user.port),
            "delay_ns": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)),
        })

    if not kinds & IO_TYPES:
        continue
    nets.append({
        "net": net_name,
        "driver": None if driver is None else driver.name,
        "driver_type": cell_type(driver),
        "driver_port": str(net.driver.port),
        "users": users,
    })

with open(os.environ["WFD_IO_DELAYS_OUT"], "w") as handle:
    json.dump(nets, handle, indent=1)
print(f"io_delays: {len(nets)} nets at I/O and clock cells")
