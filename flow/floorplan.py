"""Floorplan and shell lock for nextpnr-ecp5"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shell_lock  # noqa: E402

# the correlator alone (out of context) names its lanes without the core prefix
LANE_NAME = re.compile(r"^(?:u_core\.u_correlator\.)?g_lane\[(\d+)\]\.u_lane\.")
LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}
HARD_TYPES = {"DP16KD", "MULT18X18D"}

# shell strips, in slice columns and rows from the die edge
SHELL_LEFT_COLUMNS = 4
SHELL_RIGHT_COLUMNS = 5
SHELL_BOTTOM_ROWS = 8

# The ctrl-domain safety monitor and register file are held in the bottom strip left of this column,
# because with the whole bottom strip open to them the heap placer packed them next to the bridge
# logic below its data pins (columns 96 to 121) and router2 did not converge in those tiles.
SHELL_BOTTOM_LEFT_END = 87

# Shell units by strip, the rest of the shell goes to the bottom strip. Each strip is a region of its own,
# because nextpnr limits a region-held cell only by the bounding box of its region.
SHELL_STRIPS = (("left", ("u_shell.u_control.u_i2c.", "u_shell.u_control.u_laser.", "u_shell.u_io_sensor.")),
                ("right", ("u_shell.u_hram.",)),
                ("bottom_left", ("u_shell.u_control.u_safety.", "u_shell.u_control.u_regfile.")))

# lane bands reach this many rows above their multiplier row
BAND_ABOVE = 8

# right edge of the lane bands per variant, see lane_plan
LANE_RIGHT = {"range": "edge", "fast": "tight"}


def device(ctx):
    sites = {"all": set(), "grid": [0, 0]}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        sites["all"].add(str(bel))
        loc = ctx.getBelLocation(bel)
        sites["grid"] = [max(sites["grid"][0], loc.x + 1), max(sites["grid"][1], loc.y + 1)]
        if kind in ("TRELLIS_COMB", "DP16KD", "MULT18X18D"):
            sites.setdefault(kind, []).append((loc.x, loc.y, str(bel)))
    return sites


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def shell_rects(sites):
    columns = sorted({x for x, _, _ in sites["TRELLIS_COMB"]})
    rows = sorted({y for _, y, _ in sites["TRELLIS_COMB"]})
    left = (columns[0], rows[0], columns[SHELL_LEFT_COLUMNS - 1], rows[-1])
    right = (columns[-SHELL_RIGHT_COLUMNS], rows[0], columns[-1], rows[-1])
    bottom = (columns[0], rows[-SHELL_BOTTOM_ROWS], columns[-1], rows[-1])
    bottom_left = (columns[0], rows[-SHELL_BOTTOM_ROWS], SHELL_BOTTOM_LEFT_END, rows[-1])
    return {"left": left, "right": right, "bottom": bottom, "bottom_left": bottom_left}


def count_sites(sites, rects):
    counts = {}
    for kind, label in (("TRELLIS_COMB", "slices"), ("DP16KD", "ebr"), ("MULT18X18D", "mult")):
        total = sum(1 for x, y, _ in sites[kind] if any(inside(r, x, y) for r in rects))
        counts[label] = total // 2 if kind == "TRELLIS_COMB" else total
    return counts


def ring_slots(lanes):
    """Lane order over three bands: the bottom band, then column pairs of the two upper bands."""
    # The fewest even pairs that leave the bottom band at most two slots more than an upper band. With 14
    # pairs for 38 lanes the upper bands ran into the shell at the HyperRAM pins and did not route.
    pairs = -(-(lanes - 2) // 3)
    pairs += pairs % 2
    bottom = lanes - 2 * pairs
    if bottom < 1 or bottom > pairs + 2:
        raise SystemExit(f"floorplan: no ring layout for {lanes} lanes")
    order = [("bottom", bottom - 1 - i, bottom) for i in range(bottom)]
    for column in range(pairs):
        upper = [("middle", column, pairs), ("top", column, pairs)]
        order += upper if column % 2 == 0 else upper[::-1]
    return order


def split_band(sites, row, ebr_row, count, x_min, x_max, taken):
    """Slot column ranges of one band between x_min and x_max, split at its multiplier sites, with the
    free multiplier and EBR sites of each slot."""
    columns = sorted(x for x, y, _ in sites["MULT18X18D"] if y == row and x_min <= x <= x_max)
    if len(columns) < count:
        return None
    edges = [x_min]
    for index in range(1, count):
        split = index * len(columns) // count
        edges.append((columns[split - 1] + columns[split]) // 2 + 1)
    edges.append(x_max + 1)
    slots = []
    for i in range(count):
        x0, x1 = edges[i], edges[i + 1] - 1
        mults = [bel for x, y, bel in sorted(sites["MULT18X18D"]) if y == row and x0 <= x <= x1 and bel not in taken]
        ebrs = [bel for x, y, bel in sorted(sites["DP16KD"]) if y == ebr_row and x0 <= x <= x1 and bel not in taken]
        slots.append((x0, x1, mults, ebrs))
    return slots


def lane_plan(sites, lanes, ebr_per_lane, margin, right="edge", taken=()):
    """Lane slots. With right='edge' the bands reach the right shell strip. With right='tight' they end
    at the first multiplier column at which every band still gives each of its slots three multipliers
    and the lane's EBRs, which leaves the columns beside the shell to the units that talk to it."""
    shell = shell_rects(sites)
    x_min, x_max = shell["left"][2] + 1, shell["right"][0] - 1
    taken = set(taken)
    mult_rows = sorted({y for _, y, _ in sites["MULT18X18D"]})
    ebr_rows = sorted({y for _, y, _ in sites["DP16KD"]})
    if len(mult_rows) != 3:
        raise SystemExit(f"floorplan: expected three multiplier rows, found {mult_rows}")
    if right not in ("edge", "tight"):
        raise SystemExit(f"floorplan: unknown lane edge {right!r}")
    spacing = mult_rows[1] - mult_rows[0]
    bands = {}
    for name, row in zip(("top", "middle", "bottom"), mult_rows):
        ebr_row = min(y for y in ebr_rows if y > row)
        bands[name] = (row - BAND_ABOVE, row - BAND_ABOVE + spacing - 1, row, ebr_row)

    def fits(slots):
        return slots is not None and all(len(m) >= 3 and len(e) >= ebr_per_lane for _, _, m, e in slots)

    # the right edge of the bands: the shell strip, or the first column at which every band fits
    counts = {}
    for slot_band, _, count in ring_slots(lanes):
        counts[slot_band] = count
    right_edge = x_max
    if right == "tight":
        right_edge = x_min
        for slot_band, count in counts.items():
            _, _, row, ebr_row = bands[slot_band]
            candidates = sorted({x for x, y, _ in sites["MULT18X18D"] if y == row and x_min <= x <= x_max})
            right_edge = max(right_edge, next((x for x in candidates
                                               if fits(split_band(sites, row, ebr_row, count, x_min, x, taken))),
                                              x_max))

    # split each band at its multiplier sites
    bounds = {}
    for slot_band, count in counts.items():
        _, _, row, ebr_row = bands[slot_band]
        bounds[slot_band] = split_band(sites, row, ebr_row, count, x_min, right_edge, taken)

    # size each lane slot and its widened region
    plan = []
    for lane, (slot_band, column, _) in enumerate(ring_slots(lanes)):
        y0, y1, row, ebr_row = bands[slot_band]
        x0, x1, mult_sites, ebr_sites = bounds[slot_band][column]
        mult_sites, ebr_sites = list(mult_sites), list(ebr_sites)
        mults, ebrs = len(mult_sites), len(ebr_sites)
        if mults < 3 or ebrs < ebr_per_lane:
            raise SystemExit(f"floorplan: lane {lane} slot x{x0}-{x1} has {mults} multipliers and {ebrs} EBR")
        rect = (max(x_min, x0 - margin), y0, min(x_max, x1 + margin), y1)

        # sites of the widened region come after those of the slot
        for kind, site_row, chosen in (("MULT18X18D", row, mult_sites), ("DP16KD", ebr_row, ebr_sites)):
            chosen += [bel for x, y, bel in sorted(sites[kind])
                       if y == site_row and rect[0] <= x <= rect[2] and bel not in chosen and bel not in taken]
        plan.append({"lane": lane, "band": slot_band, "slot": (x0, y0, x1, y1), "rect": rect,
                     "mult": mults, "ebr": ebrs, "sites": {"MULT18X18D": mult_sites, "DP16KD": ebr_sites}})
    return plan


def lane_of(netlist, name):
    match = LANE_NAME.match(name)
    if match:
        return int(match.group(1))
    key = shell_lock.cell_key(netlist, name)
    match = LANE_NAME.match(key) if key else None
    return int(match.group(1)) if match else None


def apply_lock(ctx, netlist, path, report, bels):
    locked = shell_lock.read_lock(path)
    cells, unkeyed = shell_lock.shell_cells(netlist)
    if unkeyed:
        raise SystemExit(f"floorplan: {len(unkeyed)} shell carry cells have no stable name, e.g. {unkeyed[:3]}")
    missing = sorted(set(locked) - set(cells))
    extra = sorted(set(cells) - set(locked))
    if missing or extra:
        raise SystemExit(f"floorplan: {path} does not match the netlist: {len(missing)} listed cells are "
                         f"missing (e.g. {missing[:3]}), {len(extra)} shell cells are not listed (e.g. {extra[:3]})")

    # check every entry before binding any, so a bad file leaves the design untouched
    errors, to_bind, already, claimed = [], [], 0, {}
    for key, (site, cell_type) in sorted(locked.items()):
        cell = ctx.cells[cells[key]]
        if site in claimed:
            errors.append(f"{key}: site {site} is also listed for {claimed[site]}")
        claimed[site] = key
        if str(cell.type) != cell_type:
            errors.append(f"{key}: type {cell.type}, listed as {cell_type}")
        elif site not in bels:
            errors.append(f"{key}: unknown site {site}")
        elif "BEL" in cell.attrs and cell.attrs["BEL"] != site:
            errors.append(f"{key}: pin or BEL constraint puts it on {cell.attrs['BEL']}, listed on {site}")
        elif cell.bel and str(cell.bel) != site:
            errors.append(f"{key}: packer put it on {cell.bel}, listed on {site}")
        elif cell.bel or "BEL" in cell.attrs:
            already += 1
        elif not ctx.checkBelAvail(site):
            errors.append(f"{key}: site {site} is taken by {ctx.getBoundBelCell(site).name}")
        elif not ctx.isValidBelForCellType(cell.type, site):
            errors.append(f"{key}: site {site} cannot hold a {cell_type}")
        else:
            to_bind.append((site, cell))
    if errors:
        raise SystemExit(f"floorplan: {len(errors)} entries of {path} cannot be applied:\n  " + "\n  ".join(errors[:20]))

    # A flip-flop reads DI only from the LUT of its own slot, and any other data through M. The
    # packer of nextpnr 0.11.1 puts a flip-flop on DI when it packs it with its driver, which
    # includes one flip-flop per constant net, and the placer moves the data to M when it places
    # them apart. A locked flip-flop keeps DI, so move its data to M here unless its driver is
    # locked to the LUT of its own slot.
    sites = {str(cell.name): site for site, cell in to_bind}
    for name, cell in ctx.cells:
        if cell.bel is not None and str(name) not in sites:
            sites[str(name)] = str(cell.bel)
    rewired = []
    for site, cell in to_bind:
        if str(cell.type) != "TRELLIS_FF":
            continue
        ports = {}
        for port_name, port in cell.ports:
            ports[port_name] = port.net if port.net is not None else None
        data = ports.get("DI")
        if data is None or ports.get("M") is not None:
            continue
        slot = site.rsplit(".", 1)[0] + ".K" + site[-1]
        driver = data.driver.cell if data.driver is not None else None
        if driver is not None and sites.get(str(driver.name)) == slot:
            continue
        if "M" not in ports:
            cell.addInput("M")
        ctx.disconnectPort(cell.name, "DI")
        ctx.connectPort(data.name, cell.name, "M")
        rewired.append(str(cell.name))
    print(f"floorplan: {len(rewired)} locked flip-flops take their data through M, e.g. {rewired[:3]}", flush=True)

    # bind
    strength = shell_lock_strength()
    for site, cell in to_bind:
        ctx.bindBel(site, cell, strength)
    bound = len(to_bind)

    # stop on a slice whose locked cells clash, for example two control sets
    invalid = sorted({site for site, _ in to_bind if not ctx.isBelLocationValid(site, False)})
    if invalid:
        raise SystemExit(f"floorplan: {len(invalid)} locked sites are not legal together, e.g. {invalid[:5]}")
    renamed = sum(1 for key in locked if key in cells and cells[key] != key)
    print(f"floorplan: locked {bound} shell cells, {already} already on their sites, {renamed} matched by chain",
          flush=True)
    report["lock"] = {"file": path, "cells": len(locked), "bound": bound, "already": already, "renamed": renamed}
    return {cells[key]: site for key, (site, _) in locked.items()}


def bind_blocks(ctx, cells, sites):
    """Bind the EBRs and multipliers of a lane to free sites of its slot, in name and column order."""
    bound = {}
    for cell in cells:
        for site in sites.get(str(cell.type), []):
            if not ctx.checkBelAvail(site):
                continue
            ctx.bindBel(site, cell, fixed_strength())
            if ctx.isBelLocationValid(site, False):
                bound[cell.name] = site
                break
            ctx.unbindBel(site)
        else:
            raise SystemExit(f"floorplan: no free {cell.type} site for {cell.name} in {sites.get(str(cell.type))}")
    return bound


def fixed_strength():
    import nextpnrpy_ecp5
    return nextpnrpy_ecp5.STRENGTH_FIXED


def shell_lock_strength():
    import nextpnrpy_ecp5
    return nextpnrpy_ecp5.STRENGTH_LOCKED


CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK"}
CHAIN_PORTS = {"DI", "FCI"}
COMB_OUTPUTS = {"F", "OFX", "FCO"}


def clock_region(ctx, name, prefix, clock, rect, free=(), held_names=None):
    """Hold the logic of one unit that runs on one clock in a region.

    The seeds are the flip-flops of the unit whose clock net name contains
    `clock`. A LUT joins when every cell that it drives has joined, and a LUT
    with the flip-flop on its DI, or a carry chain, joins or stays out as a
    whole, because the placer moves such a group as one. Block RAMs stay out,
    because the heap placer of nextpnr 0.11.1 does not legalise region-held
    hard blocks. Flip-flops whose output net starts with one of `free` stay
    out, so that an input pipeline can stretch from the pins to the region.
    """
    # comprehensions over the nextpnr maps fail in nextpnr 0.11.1, so these are plain loops
    cells = {}
    for cell_name, cell in ctx.cells:
        if str(cell_name).startswith(prefix):
            cells[str(cell_name)] = cell

    # The packer renames some carry cells, so a chain is followed through its carry ports to free
    # cells of other names, which then join the unit.
    grown = True
    while grown:
        grown = False
        for n, cell in list(cells.items()):
            for port_name, port in cell.ports:
                if port.net is None or str(port_name) not in ("FCI", "FCO"):
                    continue
                ends = []
                if str(port_name) == "FCI":
                    ends.append(port.net.driver.cell)
                else:
                    for user in port.net.users:
                        ends.append(user.cell)
                for other in ends:
                    if other is not None and str(other.name) not in cells and not other.bel \
                            and not str(other.name).startswith("u_"):
                        cells[str(other.name)] = other
                        grown = True
    group = {}
    for n in cells:
        group[n] = n

    def root(n):
        while group[n] != n:
            group[n] = group[group[n]]
            n = group[n]
        return n

    for n, cell in cells.items():
        for port_name, port in cell.ports:
            if str(port_name) in CHAIN_PORTS and port.net is not None and port.net.driver.cell is not None:
                driver = str(port.net.driver.cell.name)
                if driver in cells and str(cells[driver].type) == "TRELLIS_COMB":
                    group[root(n)] = root(driver)

    joined = set()
    for n, cell in cells.items():
        if str(cell.type) != "TRELLIS_FF":
            continue
        clocks = []
        for port_name, port in cell.ports:
            if str(port_name) in CLOCK_PORTS and port.net is not None:
                clocks.append(str(port.net.name))
        output = None
        for port_name, port in cell.ports:
            if str(port_name) == "Q" and port.net is not None:
                output = str(port.net.name)
        if output is not None and any(output.startswith(prefix + signal) for signal in free):
            continue
        if clocks and all(clock in net for net in clocks):
            joined.add(n)
    changed = True
    while changed:
        changed = False
        for n, cell in cells.items():
            if n in joined or str(cell.type) != "TRELLIS_COMB":
                continue
            sinks = []
            for port_name, port in cell.ports:
                if str(port_name) in COMB_OUTPUTS and port.net is not None:
                    for user in port.net.users:
                        sinks.append(str(user.cell.name))
            if sinks and all(sink in joined for sink in sinks):
                joined.add(n)
                changed = True
    members = {}
    for n in cells:
        members.setdefault(root(n), []).append(n)
    held = []
    for n in cells:
        if any(m in joined for m in members[root(n)]) and str(cells[n].type) in ("TRELLIS_FF", "TRELLIS_COMB"):
            held.append(n)
    ctx.createRectangularRegion(name, *rect)
    for n in held:
        if not cells[n].bel:
            ctx.constrainCellToRegion(n, name)
    if held_names is not None:
        held_names.update(held)
    print(f"floorplan: region {name} {rect} holds {len(held)} of {len(cells)} cells of {prefix} on {clock}",
          flush=True)
    return {"rect": rect, "cells": len(held), "unit_cells": len(cells), "prefix": prefix, "clock": clock}


def keep_out(ctx, rect, skip):
    """Hold every free logic cell outside one rectangle of tiles.

    With the shell locked, the free cells are those of the core. The region is every slice site of
    the die outside the rectangle. Cells held in a region of their own are left alone.
    """
    # nextpnr 0.11.1 has no Python call for an empty region, so the region starts as one tile
    name = "keep_out"
    sites = 0
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            continue
        loc = ctx.getBelLocation(bel)
        if inside(rect, loc.x, loc.y):
            continue
        if sites == 0:
            ctx.createRectangularRegion(name, loc.x, loc.y, loc.x, loc.y)
        ctx.addBelToRegion(name, bel)
        sites += 1
    # Every free cell is held, whatever its name, because the packer renames some carry cells of the
    # core, and a carry chain held only in part cannot be placed.
    held = 0
    for cell_name, cell in ctx.cells:
        key = str(cell_name)
        if key in skip or cell.bel or str(cell.type) not in LOGIC_TYPES - HARD_TYPES:
            continue
        ctx.constrainCellToRegion(key, name)
        held += 1
    print(f"floorplan: {held} free cells kept out of tiles {rect}, {sites} slice sites left to them", flush=True)
    return {"rect": rect, "cells": held, "sites": sites}


def apply(ctx, shell_region=True, lock=None, lanes=True, margin=1, lane_cells="sites", report_path=None,
          clock_regions=(), lane_right="edge", keep_out_rect=None):
    sites = device(ctx)
    netlist = shell_lock.load_context(ctx)
    report = {"grid": sites["grid"]}

    # lock the shell
    locked = apply_lock(ctx, netlist, lock, report, sites["all"]) if lock else {}

    # shell strips
    shell = shell_rects(sites)
    whole = (0, 0, sites["grid"][0] - 1, sites["grid"][1] - 1)
    report["device"] = count_sites(sites, [whole])
    report["shell"] = {"rects": shell, "contains": count_sites(sites, list(shell.values())), "used": shell_region}
    if shell_region:
        for strip, rect in shell.items():
            ctx.createRectangularRegion(f"shell_{strip}", *rect)
        constrained = {strip: 0 for strip in shell}
        cells, _ = shell_lock.shell_cells(netlist)

        # A LUT and the flip-flop on its DI, or a carry chain, are placed as one cluster, so each
        # such group goes to the strip that most of its cells belong to.
        names = {name: key for key, name in cells.items()}
        group = {name: name for name in names}

        def root(name):
            while group[name] != name:
                group[name] = group[group[name]]
                name = group[name]
            return name

        for name in names:
            for port in CHAIN_PORTS:
                driver = netlist.drivers.get(netlist.cells[name][1].get(port, (None, None))[1])
                if driver and driver[0] in names:
                    group[root(name)] = root(driver[0])
        votes = {}
        for name, key in names.items():
            strip = next((strip for strip, prefixes in SHELL_STRIPS if key.startswith(prefixes)), "bottom")
            votes.setdefault(root(name), {}).setdefault(strip, 0)
            votes[root(name)][strip] += 1
        for key, name in cells.items():
            if name in locked or ctx.cells[name].bel or netlist.cells[name][0] not in LOGIC_TYPES:
                continue
            tally = votes[root(name)]
            strip = max(sorted(tally), key=lambda item: tally[item])
            ctx.constrainCellToRegion(name, f"shell_{strip}")
            constrained[strip] += 1
        print(f"floorplan: shell strips {shell}, cells constrained {constrained}", flush=True)
        report["shell"]["constrained"] = constrained

    # lane slots
    if lanes:
        members = {}
        for name in netlist.cells:
            lane = lane_of(netlist, name)
            kinds = LOGIC_TYPES if lane_cells == "all" else HARD_TYPES
            if lane is not None and netlist.cells[name][0] in kinds:
                members.setdefault(lane, []).append(name)
        count = len(members)
        if count == 0 or sorted(members) != list(range(count)):
            raise SystemExit(f"floorplan: lane numbers are not 0 to N-1: {sorted(members)[:5]}...")
        ebr_per_lane = max(sum(1 for n in names if netlist.cells[n][0] == "DP16KD") for names in members.values())
        report["lane_cells"] = lane_cells
        plan = lane_plan(sites, count, ebr_per_lane, margin, right=lane_right, taken=set(locked.values()))
        report["lane_right"] = lane_right
        for entry in plan:
            entry["cells"] = len(members[entry["lane"]])

            # Bound blocks get no region, because the annealer of nextpnr 0.11.1 made no progress with
            # region-held EBRs and multipliers.
            if lane_cells != "sites":
                name = f"lane{entry['lane']}"
                ctx.createRectangularRegion(name, *entry["rect"])
                for cell in members[entry["lane"]]:
                    ctx.constrainCellToRegion(cell, name)
            else:
                entry["bound"] = bind_blocks(ctx, [ctx.cells[cell] for cell in sorted(members[entry["lane"]])],
                                             entry["sites"])
        print(f"floorplan: {count} lane slots, {sum(len(v) for v in members.values())} cells constrained "
              f"({lane_cells}), {ebr_per_lane} EBR per lane", flush=True)
        for entry in plan:
            print(f"floorplan:   lane {entry['lane']:2d} {entry['band']:6s} slot {entry['slot']} region "
                  f"{entry['rect']} mult {entry['mult']} ebr {entry['ebr']} cells {entry['cells']} "
                  f"bound {len(entry.get('bound', ()))}", flush=True)
        report["lanes"] = plan

    # clock regions, each (name, cell prefix, clock net, rectangle, signals left free)
    held = set()
    for name, prefix, clock, rect, free in clock_regions:
        report.setdefault("clock_regions", {})[name] = clock_region(ctx, name, prefix, clock, rect, free, held)

    # core logic out of the tiles next to the HyperRAM pins
    if keep_out_rect:
        report["keep_out"] = keep_out(ctx, tuple(keep_out_rect), held)

    if report_path:
        with open(report_path, "w") as handle:
            json.dump(report, handle, indent=1)


def swap_back(ctx, name, site):
    if name is None:
        return False
    cell = ctx.cells[name]
    current = str(cell.bel)
    other = ctx.getBoundBelCell(site)
    if other is not None and (str(other.type) != str(cell.type) or int(other.belStrength) > int(strong_strength())):
        return False
    ctx.unbindBel(current)
    if other is not None:
        ctx.unbindBel(site)
    ctx.bindBel(site, cell, shell_lock_strength())
    if other is not None:
        ctx.bindBel(current, other, strong_strength())
    if ctx.isBelLocationValid(site, False) and ctx.isBelLocationValid(current, False):
        print(f"floorplan: swapped {name} back to {site}"
              + (f", {other.name} moved to {current}" if other is not None else ""), flush=True)
        return True
    ctx.unbindBel(site)
    if other is not None:
        ctx.unbindBel(current)
        ctx.bindBel(site, other, strong_strength())
    ctx.bindBel(current, cell, shell_lock_strength())
    return False


def strong_strength():
    import nextpnrpy_ecp5
    return nextpnrpy_ecp5.STRENGTH_STRONG


def verify(ctx, lock=None, report_path=None, restore=True):
    """Fail when a locked shell cell left its site during placement, and count lane blocks that moved."""
    report = {}
    if report_path and os.path.isfile(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
    blocks = {}
    for entry in report.get("lanes", []):
        if isinstance(entry.get("bound"), dict):
            blocks.update(entry["bound"])
    if blocks:
        moved = sum(1 for name, site in blocks.items() if str(ctx.cells[name].bel) != site)
        print(f"floorplan: {len(blocks)} lane EBRs and multipliers checked after placement, {moved} moved",
              flush=True)
    if not lock:
        return
    netlist = shell_lock.load_context(ctx)
    locked = shell_lock.read_lock(lock)
    cells, _ = shell_lock.shell_cells(netlist)
    moved = [key for key, (site, _) in locked.items() if key not in cells or netlist.sites[cells[key]] != site]
    print(f"floorplan: {len(locked)} locked shell cells checked after placement, {len(moved)} moved", flush=True)

    # The heap placer of nextpnr 0.11.1 moved one locked flip-flop in Range. Swap such a cell back with
    # whatever took its site, and keep the swap only when both slices stay legal.
    if moved and restore:
        moved = [key for key in moved if not swap_back(ctx, cells.get(key), locked[key][0])]
        print(f"floorplan: {len(moved)} locked shell cells still off their sites after swapping back", flush=True)
    if report_path and os.path.isfile(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        report.setdefault("lock", {})["moved_after_placement"] = len(moved)
        with open(report_path, "w") as handle:
            json.dump(report, handle, indent=1)
    if moved:
        raise SystemExit(f"floorplan: locked shell cells moved during placement, e.g. {moved[:5]}")
