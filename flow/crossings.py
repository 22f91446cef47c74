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
