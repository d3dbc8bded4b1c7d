import json
import os

prefix = os.environ["PLACEMENT_DUMP"]
cells = {}
location = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    location[name] = (loc.x, loc.y)
    cells[name] = {"attributes": {"NEXTPNR_BEL": "X%d/Y%d/Z%d" % (loc.x, loc.y, loc.z)}}
with open(prefix + "_placed.json", "w") as handle:
    json.dump({"modules": {"tpc_top": {"cells": cells}}}, handle)

with open(prefix + "_long_nets.tsv", "w") as handle:
    for name, net in ctx.nets:
        driver = net.driver
        if driver is None or driver.cell is None or driver.cell.name not in location:
            continue
        users = list(net.users)
        if len(users) > 2000:
            handle.write("HIGHFANOUT\t%s\t%d\n" % (name, len(users)))
            continue
        dx, dy = location[driver.cell.name]
        for user in users:
            if user.cell is None or user.cell.name not in location:
                continue
            ux, uy = location[user.cell.name]
            distance = abs(ux - dx) + abs(uy - dy)
            if distance >= 25:
                handle.write("%d\t%s\t%s\t%s\t%s\n" % (distance, name, driver.cell.name, user.cell.name, user.port))
