# ===========================================================================
# dump_placement.py
# Cell locations after placement, run with --pre-route
# ===========================================================================
#
# The routed netlist is not written when a clock misses its target, so the
# placement is saved before routing for the placement picture and the
# region utilisation. The output path comes from WFD_PLACEMENT_OUT.

import collections
import json
import os

placement = []
for cell_name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    placement.append([cell_name, location.x, location.y, cell.type])

with open(os.environ["WFD_PLACEMENT_OUT"], "w") as handle:
    json.dump(placement, handle)
print(f"dump_placement: {len(placement)} placed cells")

# Sites of the device by type and tile, for the totals of
# scripts/region_utilization.py
sites_path = os.environ.get("WFD_SITES_OUT")
if sites_path:
    sites = collections.Counter()
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        sites[(ctx.getBelType(bel), location.x, location.y)] += 1
    with open(sites_path, "w") as handle:
        json.dump([[kind, x, y, count] for (kind, x, y), count in sorted(sites.items())], handle)
    print(f"dump_placement: {sum(sites.values())} sites")

# Bounding box and pin count of every routed net, for the wire demand map
# of scripts/wire_demand.py. Global clock nets and the packer's constant
# nets, which take no general routing, are left out.
nets = []
for net_name, net in ctx.nets:
    if net.driver.cell is None or net.driver.cell.bel is None:
        continue
    if net_name.startswith("$glbnet") or net_name.startswith("$PACKER_"):
        continue
    points = [ctx.getBelLocation(net.driver.cell.bel)]
    for user in net.users:
        if user.cell is not None and user.cell.bel is not None:
            points.append(ctx.getBelLocation(user.cell.bel))
    if len(points) < 2:
        continue
    xs = [point.x for point in points]
    ys = [point.y for point in points]
    nets.append([net_name, min(xs), min(ys), max(xs), max(ys), len(points)])

nets_path = os.environ.get("WFD_NETS_OUT")
if nets_path:
    with open(nets_path, "w") as handle:
        json.dump(nets, handle)
    print(f"dump_placement: {len(nets)} nets")
