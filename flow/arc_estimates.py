# nextpnr pre-route script: write every cell's type and site and the estimated delay of
# every net arc after placement, then stop before routing. The output file is named by
# the ARC_ESTIMATES environment variable; flow/setup_paths.py reads it.
import json
import os
import sys

cells = {}
for name, cell in ctx.cells:
    ports = {}
    for port_name, port in cell.ports:
        ports[port_name] = port.net.name if port.net is not None else None
    mode = ""
    for key, value in cell.params:
        if key == "MODE":
            mode = str(value)
    site = None
    if cell.bel is not None:
        location = ctx.getBelLocation(cell.bel)
        site = [location.x, location.y]
    cells[name] = {"type": cell.type, "ports": ports, "mode": mode, "loc": site}

# unrouted nets give nextpnr's own placement estimate
arcs = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        arcs.append([name, net.driver.cell.name, net.driver.port, user.cell.name, user.port,
                     ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])

with open(os.environ["ARC_ESTIMATES"], "w") as handle:
    json.dump({"cells": cells, "arcs": arcs}, handle)
sys.stdout.flush()
os._exit(0)
