# nextpnr post-route script: write the routed delay of every net arc, driver to each sink port,
# for flow/check_crossings.py. The output file is named by the ROUTED_DELAYS environment variable.
import json
import os

arcs = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        arcs.append([user.cell.name, user.port, net.driver.cell.name, net.driver.port,
                     ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])

with open(os.environ["ROUTED_DELAYS"], "w") as handle:
    json.dump({"arcs": arcs}, handle)
