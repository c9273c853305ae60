# ============================================================================
# route_nets.py
# nextpnr hook: routed delay of every data net
# ============================================================================

import os

CLOCK_PORTS = {"CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI"}

rows = []
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or len(net.users) == 0:
        continue
    worst = None
    for user in net.users:
        if user.cell is None or user.port in CLOCK_PORTS:
            continue
        delay = ctx.getNetinfoRouteDelay(net, user)
        if worst is None or delay > worst[0]:
            worst = (delay, user)
    if worst is None:
        continue
    delay, user = worst
    rows.append((ctx.getDelayNS(delay), len(net.users), name, driver.name, driver.type, user.cell.name, user.cell.type, user.port))

rows.sort(key=lambda row: -row[0])
path = os.environ.get("ROUTE_NETS", "route_nets.csv")
with open(path, "w") as out:
    out.write("delay_ns,fanout,net,driver,driver_type,sink,sink_type,sink_port\n")
    for row in rows[:3000]:
        out.write("%.3f,%d,%s,%s,%s,%s,%s,%s\n" % row)
