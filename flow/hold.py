"""Hold analysis of a routed image, run inside nextpnr-ecp5 (see check_hold.py).

For every clock net, the earliest arrival of data at each clocked input is found by a shortest-path
walk from the registers of that clock through the combinational cells. The walk starts at the
earliest routed clock arrival at each launching register plus its minimum clock-to-out, and adds the
minimum delay of each routed pip and the minimum cell delays of the Trellis timing database. Each
clocked input must see its data no earlier than the latest routed clock arrival at its own clock pin,
plus its largest hold time, plus an assumed residual skew that the routed clock delays do not model.

The residual skew stands for the part of the global clock network that nextpnr does not route in
detail: its routed clock paths start at the branch wire of each tile. Where the launching and the
capturing clock pins hang from the same branch wire of one tile, that part is common to both paths
and the residual skew is not added (common clock path pessimism removal); the pips below the
shared wire still count with their minimum delay at the launch and their maximum at the capture.
To find the earliest data from another branch as well, the walk keeps for every net the two
earliest arrivals that come from different branch wires.

A multiplier captures an input with the first register of its chain that is in use (input, then
pipeline, then output register, as its REG_*_CLK parameters select); a multiplier without any
register passes its inputs on with its minimum combinational delay.

Paths between two clocks are not checked here; they are the crossings of the crossing table.
Pad inputs are not start points; the interface timing budgets cover them.
"""

import heapq
import json
import os
import re

CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK")
DATABASE_DIRS = ("/usr/local/share/trellis/database", "/usr/share/trellis/database")


def database_cells(speed):
    """Minimum clock-to-out, largest hold per pin and minimum combinational delay per output, in ns,
    for each cell family of the Trellis timing database."""
    roots = [os.environ["TRELLIS_DB"]] if os.environ.get("TRELLIS_DB") else list(DATABASE_DIRS)
    for root in roots:
        path = os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json")
        if os.path.isfile(path):
            break
    else:
        raise RuntimeError(f"hold: no Trellis cell timing for speed {speed} under {roots}")
    with open(path) as handle:
        cells = json.load(handle)
    families = {}
    for key, entries in cells.items():
        family = key.split(":")[0]
        figures = families.setdefault(family, {"clk_out": [], "hold": {}, "comb": {}})
        for entry in entries:
            if entry.get("type") == "IOPath":
                low = min(entry["rising"][0], entry["falling"][0]) / 1000.0
                if str(entry.get("from_pin")).startswith(CLOCK_PORTS):
                    figures["clk_out"].append(low)
                else:
                    out = re.sub(r"\d+$", "", str(entry.get("to_pin")))
                    figures["comb"][out] = min(figures["comb"].get(out, 1e9), low)
            elif entry.get("type") == "SetupHold":
                pin = entry["pin"]
                if not isinstance(pin, str):
                    continue  # a clock-to-clock relation of the DDR gearing, not a data input
                pin = re.sub(r"\d+$", "", pin)
                figures["hold"][pin] = max(figures["hold"].get(pin, -1e9), entry["hold"][2] / 1000.0)
    return path, families


def run(ctx, out_path, speed=8, residual_skew=0.10, worst=20, common_branch=True):
    database, families = database_cells(speed)

    def family_figures(name):
        figures = families.get(name)
        if not figures:
            raise RuntimeError(f"hold: no timing family {name} in {database}")
        return figures

    slice_ff = family_figures("SLOGICB")
    slice_carry = family_figures("SCCU2C")
    dpram = family_figures("SDPRAME")
    ram_write = family_figures("SRAMWB")
    ebr = family_figures("DP16KD")
    mult = family_figures("MULT18X18D")
    iologic = family_figures("IOLOGIC")
    hold_any = max(h for f in families.values() for h in f["hold"].values())

    ff_clk_q = min(slice_ff["clk_out"] + slice_carry["clk_out"])
    ff_hold = {}
    for figures in (slice_ff, slice_carry):
        for pin, value in figures["hold"].items():
            ff_hold[pin] = max(ff_hold.get(pin, -1e9), value)
    ff_hold_pin = {pin: max(ff_hold[pin], 0.0) for pin in ("DI", "M", "CE", "LSR")}
    # smallest delay into each output of a slice's combinational cell (LUT, carry, wide mux, RAM read)
    comb_out = {}
    for figures in (slice_ff, slice_carry, dpram):
        for out, value in figures["comb"].items():
            comb_out[out] = min(comb_out.get(out, 1e9), value)
    comb_any = min(comb_out.values())

    start_arrival = {"TRELLIS_FF": ff_clk_q, "DP16KD": min(ebr["clk_out"]),
                     "MULT18X18D": min(mult["clk_out"] + list(mult["comb"].values())),
                     "IOLOGIC": min(iologic["clk_out"] + list(iologic["comb"].values())),
                     "SIOLOGIC": min(iologic["clk_out"] + list(iologic["comb"].values())),
                     "TRELLIS_COMB": min(dpram["clk_out"])}
    # hold time per input pin (bus index dropped), the largest over the cell's modes
    type_hold = {"DP16KD": ebr["hold"], "MULT18X18D": mult["hold"], "IOLOGIC": iologic["hold"],
                 "SIOLOGIC": iologic["hold"], "TRELLIS_COMB": dpram["hold"]}
    ram_write_min = min(ram_write["comb"].values())
    mult_comb_min = min(mult["comb"].values())
    not_data = ("TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "DQSBUFM", "DDRDLLA", "ECLKSYNCB", "CLKDIVF",
                "ECLKBRIDGECS", "OSCG", "TRELLIS_ECLKBUF", "DLLDELD", "DDRDLL")

    problems = []
    unknown_types = {}

    def note_unknown(kind):
        unknown_types[kind] = unknown_types.get(kind, 0) + 1

    def param(cell, key, default="NONE"):
        try:
            return str(cell.params[key])
        except (KeyError, IndexError):
            return default

    def cell_clocks(cell):
        """Map of clock port to clock net name for a clocked cell."""
        clocks = {}
        for kv in cell.ports:
            if kv.first in CLOCK_PORTS and kv.second.net is not None:
                clocks[kv.first] = kv.second.net.name
        return clocks

    def capture_ports(cell, port, clocks):
        """The clock ports that capture an input port: empty when the port is not clocked."""
        kind = cell.type
        if kind == "TRELLIS_FF":
            return ["CLK"] if port in ("DI", "M", "CE", "LSR") and "CLK" in clocks else []
        if kind == "DP16KD":
            match = re.match(r"^(DI|AD|CE|OCE|WE|CS|RST)([AB])", port)
            return ["CLK" + match.group(2)] if match and "CLK" + match.group(2) in clocks else []
        if kind == "TRELLIS_COMB":
            return ["WCK"] if re.match(r"^(WD|WAD|WRE)", port) and "WCK" in clocks else []
        if port in CLOCK_PORTS:
            return []
        if kind == "MULT18X18D":
            match = re.match(r"^(CE|RST)([0-3])$", port)
            if match:
                return ["CLK" + match.group(2)] if "CLK" + match.group(2) in clocks else []
            side = "C" if port.startswith("C") else ("B" if port.startswith(("B", "SIGNEDB", "SOURCEB")) else "A")
            for key in (f"REG_INPUT{side}_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"):
                clock = param(cell, key)
                if clock != "NONE":
                    return [clock] if clock in clocks else [clock + " (not connected)"]
            return []
        return sorted(clocks)  # every clock of another clocked cell may capture the input

    def hold_of(cell, port):
        if cell.type == "TRELLIS_FF":
            return ff_hold_pin[port]
        if cell.type in type_hold:
            pins = type_hold[cell.type]
            return max(pins.get(re.sub(r"\d+$", "", port), max(pins.values())), 0.0)
        note_unknown(cell.type)
        return hold_any

    def route_delay(net, user, with_source=False):
        """Minimum and maximum routed delay from the driver of a net to one user, in ns, and with
        with_source the wire where the routed path starts."""
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        low = high = 0.0
        for _ in range(100000):
            try:
                pip = net.wires[wire].pip
            except (KeyError, IndexError, TypeError, ValueError):
                return None
            if pip is None:
                return (low, high, str(wire)) if with_source else (low, high)
            quad = ctx.getPipDelay(pip)
            low += ctx.getDelayNS(quad.minDelay())
            high += ctx.getDelayNS(quad.maxDelay())
            wire = ctx.getPipSrcWire(pip)
        return None

    cells = []
    for name, cell in ctx.cells:
        cells.append(cell)
    nets = {}
    for name, net in ctx.nets:
        nets[name] = net

    # routed clock arrival at every clock pin, and the branch wire where its routed path starts
    clock_nets = set()
    for cell in cells:
        for net_name in cell_clocks(cell).values():
            clock_nets.add(net_name)
    clock_arrival = {}
    clock_branch = {}
    for net_name in sorted(clock_nets):
        net = nets[net_name]
        for user in net.users:
            if user.port not in CLOCK_PORTS or user.cell.type in not_data:
                continue
            delay = route_delay(net, user, with_source=True)
            if delay is None:
                problems.append(f"clock net {net_name}: no routed path to {user.cell.name}.{user.port}")
                continue
            clock_arrival[(user.cell.name, user.port)] = delay[:2]
            clock_branch[(user.cell.name, user.port)] = delay[2]

    # For each net and clock, the two earliest arrivals from different branch wires: a list of
    # (time, branch, origin).
    arrival = {}
    heap = []

    def offer(net_name, domain, time_ns, branch, origin):
        kept = arrival.setdefault((net_name, domain), [])
        for entry in kept:
            if entry[1] == branch:
                if entry[0] <= time_ns:
                    return
                kept.remove(entry)
                break
        kept.append((time_ns, branch, origin))
        kept.sort()
        del kept[2:]
        if any(entry[1] == branch for entry in kept):
            heapq.heappush(heap, (time_ns, net_name, domain, branch, origin))

    # start points: outputs of clocked cells, at the earliest clock arrival plus clock-to-out
    for cell in cells:
        clocks = cell_clocks(cell)
        if not clocks or cell.type in not_data:
            continue
        if cell.type not in start_arrival:
            note_unknown(cell.type)
        launch = start_arrival.get(cell.type, 0.0)
        by_branch = {}
        for port, net_name in clocks.items():
            edge = clock_arrival.get((cell.name, port), (0.0, 0.0))[0]
            branch = clock_branch.get((cell.name, port), f"{cell.name}.{port}")
            key = (net_name, branch)
            by_branch[key] = min(by_branch.get(key, 1e9), edge)
        for kv in cell.ports:
            port = kv.second
            if str(port.type) != "PortType.PORT_OUT" or port.net is None or port.net.name in clock_nets:
                continue
            if cell.type in ("IOLOGIC", "SIOLOGIC") and kv.first == "INDD":
                continue  # pad data passed through the I/O cell unregistered: an interface path
            for (domain, branch), edge in by_branch.items():
                offer(port.net.name, domain, launch + edge, branch, f"{cell.name}.{kv.first}")

    # shortest-path walk through the combinational cells
    route_cache = {}
    endpoints = {}
    while heap:
        time_ns, net_name, domain, branch, origin = heapq.heappop(heap)
        if not any(entry[:2] == (time_ns, branch) for entry in arrival.get((net_name, domain), [])):
            continue
        net = nets[net_name]
        for index, user in enumerate(net.users):
            key = (net_name, index)
            if key not in route_cache:
                delay = route_delay(net, user)
                if delay is None:
                    problems.append(f"net {net_name}: no routed path to {user.cell.name}.{user.port}")
                    delay = (0.0, 0.0)
                route_cache[key] = delay
            at_pin = time_ns + route_cache[key][0]
            cell = user.cell
            clocks = cell_clocks(cell)
            ports = capture_ports(cell, user.port, clocks)
            if any(port not in clocks for port in ports):
                problems.append(f"{cell.name}.{user.port}: captured by {ports}, not all connected")
            captured = [port for port in ports if clocks.get(port) == domain]
            if captured:
                edge_port = max(captured, key=lambda port: clock_arrival.get((cell.name, port), (0.0, 0.0))[1])
                edge = clock_arrival.get((cell.name, edge_port), (0.0, 0.0))[1]
                common = common_branch and clock_branch.get((cell.name, edge_port)) == branch
                skew = 0.0 if common else residual_skew
                margin = at_pin - edge - hold_of(cell, user.port) - skew
                end = (f"{cell.name}.{user.port}", domain)
                if end not in endpoints or margin < endpoints[end][0]:
                    endpoints[end] = (margin, at_pin, edge, hold_of(cell, user.port), skew, cell.type, origin, common)
                continue
            if clocks and cell.type not in ("TRELLIS_COMB", "MULT18X18D"):
                continue  # the other inputs of a clocked hard block end at its registers
            if cell.type in not_data:
                continue
            for kv in cell.ports:
                port = kv.second
                if str(port.type) != "PortType.PORT_OUT" or port.net is None or port.net.name in clock_nets:
                    continue
                if cell.type == "TRELLIS_COMB":
                    delay_cell = comb_out.get(re.sub(r"\d+$", "", kv.first), comb_any)
                elif cell.type == "TRELLIS_RAMW":
                    delay_cell = ram_write_min
                elif cell.type == "MULT18X18D":
                    delay_cell = mult_comb_min
                else:
                    note_unknown(cell.type)
                    delay_cell = 0.0
                offer(port.net.name, domain, at_pin + delay_cell, branch, origin)

    # margin of every clocked input, per clock
    domains = {}
    rows = []
    common_count = 0
    for (endpoint, domain), (margin, at_pin, edge, hold, skew, kind, origin, common) in endpoints.items():
        rows.append((margin, endpoint, domain, at_pin, edge, hold, skew, kind, origin))
        common_count += common
        entry = domains.setdefault(domain, {"endpoints": 0, "worst_margin_ns": None, "failing": 0,
                                            "worst_without_residual_ns": None})
        entry["endpoints"] += 1
        if entry["worst_margin_ns"] is None or margin < entry["worst_margin_ns"]:
            entry["worst_margin_ns"] = round(margin, 3)
        plain = margin + skew
        if entry["worst_without_residual_ns"] is None or plain < entry["worst_without_residual_ns"]:
            entry["worst_without_residual_ns"] = round(plain, 3)
        if margin < 0:
            entry["failing"] += 1
    rows.sort()
    by_type = {}
    for row in rows:
        by_type[row[7]] = by_type.get(row[7], 0) + 1
    report = {"database": database, "speed": speed, "residual_skew_ns": residual_skew,
              "common_branch_removal": common_branch,
              "ff_clk_to_q_min_ns": ff_clk_q, "ff_hold_ns": ff_hold_pin, "comb_min_ns": comb_out,
              "mult_comb_min_ns": mult_comb_min, "clock_pins": len(clock_arrival),
              "common_branch_inputs": common_count, "inputs_by_type": by_type, "domains": domains, "unknown_types": unknown_types,
              "problems": problems[:50], "problem_count": len(problems),
              "worst": [{"margin_ns": round(r[0], 3), "endpoint": r[1], "clock": r[2], "data_ns": round(r[3], 3),
                         "clock_ns": round(r[4], 3), "hold_ns": round(r[5], 3), "skew_ns": r[6], "type": r[7],
                         "from": r[8]} for r in rows[:worst]]}
    with open(out_path, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"hold: {len(endpoints)} clocked inputs in {len(domains)} clocks, report {out_path}")
