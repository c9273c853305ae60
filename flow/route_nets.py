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

# ---- Timing graph ----
# Every routed connection with its delay, for flow/sta.py, which times every
# endpoint rather than the one path per clock that nextpnr prints.
graph_path = os.environ.get("TIMING_GRAPH")
if graph_path:
    import gzip
    import json

    SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "IOLOGIC", "SIOLOGIC"}
    with gzip.open(graph_path, "wt") as out:
        for name, cell in ctx.cells:
            clocks = {}
            if cell.type in SEQUENTIAL or cell.type == "TRELLIS_COMB":
                for port_name, port in cell.ports:
                    if port_name in CLOCK_PORTS and port.net is not None:
                        clocks[port_name] = port.net.name
            params = {}
            if cell.type in ("DP16KD", "TRELLIS_COMB"):
                for key in ("REGMODE_A", "REGMODE_B", "DATA_WIDTH_A", "DATA_WIDTH_B", "MODE"):
                    if key in cell.params:
                        params[key] = str(cell.params[key])
            out.write(json.dumps(["cell", name, cell.type, clocks, params]) + "\n")
        for name, net in ctx.nets:
            driver = net.driver
            if driver.cell is None:
                continue
            users = []
            for user in net.users:
                if user.cell is None:
                    continue
                users.append([user.cell.name, user.port,
                              round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 4)])
            out.write(json.dumps(["net", name, driver.cell.name, driver.port, users]) + "\n")
