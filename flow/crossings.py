import json
import os

nets = {}
for name, net in ctx.nets:
    if "_gray" not in name and "_meta" not in name:
        continue
    driver = net.driver.cell
    users = []
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        users.append({"cell": user.cell.name, "port": user.port, "delay_ns": round(delay, 3)})
    nets[name] = {"driver": driver.name if driver is not None else None, "users": users}

with open(os.environ.get("CROSSINGS_OUT", "crossings.json"), "w") as handle:
    json.dump(nets, handle, indent=1, sort_keys=True)

# whole routed graph for scripts/worst_paths.py
if os.environ.get("TIMING_GRAPH_OUT"):
    graph = {"nets": {}, "cells": {}}
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None:
            continue
        # explicit loop, the binding's user iterator cannot be iterated again
        users = []
        for user in net.users:
            users.append([user.cell.name, user.port, round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 3)])
        graph["nets"][name] = [driver.name, net.driver.port, users]
    for name, cell in ctx.cells:
        loc = ctx.getBelLocation(cell.bel)
        clock = None
        for port_name, port in cell.ports:
            if port_name in ("CLK", "CLKA", "CLKB", "WCK") and port.net is not None:
                clock = port.net.name
                break
        graph["cells"][name] = [cell.type, loc.x, loc.y, clock]
    with open(os.environ["TIMING_GRAPH_OUT"], "w") as handle:
        json.dump(graph, handle)
