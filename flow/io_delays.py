#!/usr/bin/env python3
"""Routed delays between pads and I/O registers"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_image import ImageError, IO_LOGIC, RoutedImage, load_json  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
INTERFACES = ("sensor", "HyperRAM", "bridge", "flash", "I2C", "laser", "other")
CLOCK_PORTS = ("CLKI", "CLK", "DQSI", "ECLKI", "SCLK")


def interface(port):
    if port in ("sensor_scl", "sensor_sda"):
        return "I2C"
    for prefix, name in (("sensor_", "sensor"), ("hram_", "HyperRAM"), ("usb_", "bridge"),
                         ("flash_", "flash"), ("laser_", "laser")):
        if port.startswith(prefix):
            return name
    return "other"


def top_ports(path):
    if not os.path.isfile(path):
        raise ImageError(f"missing top level: {path}")
    text = re.sub(r"//[^\n]*", " ", open(path).read())
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
        high, low = int(match.group(2) or 0), int(match.group(3) or 0)
        ports[match.group(4)] = (match.group(1), abs(high - low) + 1)
    if not ports:
        raise ImageError(f"no ports found in {path}")
    return ports


def delay_steps(image, pad, cell):
    """Input delay of an IOLOGIC in steps, or None when the image does not give it."""
    value = image.cells[cell].get("parameters", {}).get("DELAY.DEL_VALUE")
    if value is None:
        return None
    text = str(value)
    if not re.fullmatch(r"[01]+", text) or int(text, 2) > 127:
        raise ImageError(f"{pad}: {cell} has an input delay of '{text}', not a step count of 0 to 127")
    return int(text, 2)


def netlist_delay_steps(path):
    """Step count that every user-defined input delay of a synthesized netlist carries."""
    design = load_json(path, "synthesized netlist")
    found = {}
    for module in design.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") != "DELAYG":
                continue
            parameters = cell.get("parameters", {})
            if str(parameters.get("DEL_MODE", "USER_DEFINED")) != "USER_DEFINED":
                continue
            text = str(parameters.get("DEL_VALUE", "0"))
            if not re.fullmatch(r"[01]+", text) or int(text, 2) > 127:
                raise ImageError(f"{path}: {name} has DEL_VALUE '{text}', not a step count of 0 to 127")
            found.setdefault(int(text, 2), []).append(name)
    if not found:
        raise ImageError(f"{path}: no DELAYG in its user-defined mode, so the input delay steps are unknown")
    if len(found) > 1:
        counts = ", ".join(f"{steps} steps on {len(names)} ({names[0]})" for steps, names in sorted(found.items()))
        raise ImageError(f"{path}: the user-defined input delays disagree: {counts}")
    steps, names = next(iter(found.items()))
    return steps, len(names)


def input_side(image, pad):
    output = image.connection(pad, "O")
    loads = image.sinks.get(output, []) if output is not None else []
    if not loads:
        return {"side": "in", "register": "no load", "packed": None, "delay": None, "note": ""}
    if all(port in CLOCK_PORTS for _, port in loads):
        return {"side": "in", "register": "clock network", "packed": None, "delay": None,
                "note": ", ".join(sorted({image.cells[cell]["type"] for cell, _ in loads}))}

    # take the register in the IOLOGIC beside the pad, with the input delay in front of it
    logic = [cell for cell, port in loads if image.cells[cell]["type"] in IO_LOGIC and port == "PADDI"]
    if logic:
        cell = logic[0]
        registered = [port for port in ("INFF", *(f"RXDATA{index}" for index in range(8)))
                      if image.connection(cell, port) is not None]
        if not registered:
            raise ImageError(f"{pad}: {cell} passes the input through without a register")
        steps = delay_steps(image, pad, cell)
        note = f"{image.cells[cell]['parameters'].get('MODE', '?')} {registered[0]}"
        if steps is not None:
            note += f", input delay {steps} steps"
        return {"side": "in", "register": cell, "packed": True, "delay": None, "steps": steps, "note": note}

    # follow the pad into fabric flip-flops
    registers = sorted(endpoint for endpoint in image.forward_registers(output) if image.is_flip_flop(endpoint[0]))
    if not registers:
        raise ImageError(f"{pad}: input reaches no flip-flop")
    delays = []
    for cell, port in registers:
        arrival = image.arrival(cell, port, None)
        if arrival is None:
            raise ImageError(f"{pad}: no arrival from the pad at {cell}.{port} in the report")
        delays.append((arrival[1], arrival[0], cell))
    delay, _, cell = max(delays)
    return {"side": "in", "register": cell, "packed": False, "delay": delay,
            "shortest": min(low for _, low, _ in delays),
            "note": f"{len(registers)} flip-flops" if len(registers) > 1 else ""}


def output_side(image, pad, side, pad_port, logic_port, data_ports):
    logic_bit = image.connection(pad, logic_port)
    if logic_bit is not None:
        cell, _ = image.driver[logic_bit]
        used = [port for port in data_ports if image.connection(cell, port) is not None]
        if not used:
            raise ImageError(f"{pad}: {cell} passes the {side} through without a register")
        return {"side": side, "register": cell, "packed": True, "delay": None,
                "note": f"{image.cells[cell]['parameters'].get('MODE', '?')} {used[0]}"}
    bit = image.connection(pad, pad_port)
    if bit is None:
        return None

    # trace back to fabric flip-flops
    if image.is_constant(bit):
        return {"side": side, "register": "constant", "packed": None, "delay": None, "note": ""}
    registers = sorted(image.backward_registers(pad, pad_port))
    if not registers:
        raise ImageError(f"{pad}: {side} comes from no flip-flop")
    delays = []
    for cell in registers:
        arrival = image.arrival(pad, pad_port, image.clock_of(cell))
        if arrival is None:
            raise ImageError(f"{pad}: no arrival at {pad}.{pad_port} from {image.clock_name(image.clock_of(cell))}")
        delays.append((arrival[1], arrival[0], cell))
    delay, _, cell = max(delays)
    return {"side": side, "register": cell, "packed": False, "delay": delay,
            "shortest": min(low for _, low, _ in delays),
            "note": f"{len(registers)} flip-flops" if len(registers) > 1 else ""}


def flash_paths(image, rows):
    """Routed paths of the flash budget, from the ctrl registers to the I/O cells and back."""
    clocks = sorted(name for name, cell in image.cells.items() if cell["type"] == "USRMCLK")
    if len(clocks) != 1:
        raise ImageError(f"flash: {len(clocks)} USRMCLK cells in the image, expected one")
    cell = clocks[0]

    # nextpnr renames USRMCLKI to PADDO when it packs the cell
    port = next((name for name in ("PADDO", "USRMCLKI") if image.connection(cell, name) is not None), "PADDO")
    registers = sorted(image.backward_registers(cell, port))
    if not registers:
        raise ImageError(f"flash: {cell}.{port} comes from no flip-flop")
    arrivals = []
    for register in registers:
        arrival = image.arrival(cell, port, image.clock_of(register))
        if arrival is None:
            raise ImageError(f"flash: no arrival at {cell}.{port} from "
                             f"{image.clock_name(image.clock_of(register))} in the report")
        arrivals.append(arrival)
    paths = [{"path": "CCLK", "from": registers[0], "to": f"{cell} (USRMCLK)",
              "shortest": min(low for low, _ in arrivals), "longest": max(high for _, high in arrivals)}]

    # take CS#, MOSI and MISO from the traced ports
    for label, side, prefix in (("CS#", "out", "flash_cs_n"), ("MOSI", "out", "flash_dq"), ("MISO", "in", "flash_dq")):
        found = [row for row in rows if row["interface"] == "flash" and row["side"] == side
                 and row["port"].startswith(prefix) and row["packed"] is False]
        if len(found) != 1:
            raise ImageError(f"flash: {len(found)} {label} paths through fabric registers, expected one")
        row = found[0]
        pad = f"{row['port']} I/O cell"
        paths.append({"path": label, "from": row["register"] if side == "out" else pad,
                      "to": pad if side == "out" else row["register"],
                      "shortest": row["shortest"], "longest": row["delay"]})
    return paths


def trace(image, rtl_ports, unused):
    pads = {}
    for name, cell in image.cells.items():
        if cell["type"] == "TRELLIS_IO":
            bit = image.connection(name, "B")
            if bit is not None:
                pads[bit] = name
    rows = []
    errors = []
    for port in sorted(rtl_ports):
        _, width = rtl_ports[port]
        if port not in image.ports or len(image.ports[port]["bits"]) != width:
            errors.append(f"{port}: not in the routed netlist with {width} bits")
            continue
        for index, bit in enumerate(image.ports[port]["bits"]):
            label = f"{port}[{index}]" if width > 1 else port
            try:
                pad = pads.get(bit)
                if pad is None:
                    raise ImageError(f"{label}: no I/O cell")
                sides = []
                mode = image.cells[pad].get("parameters", {}).get("DIR", "INPUT")
                if mode in ("INPUT", "BIDIR"):
                    sides.append(input_side(image, pad))
                if mode in ("OUTPUT", "BIDIR"):
                    sides.append(output_side(image, pad, "out", "I", "IOLDO",
                                             [f"TXDATA{index}" for index in range(8)]))
                    sides.append(output_side(image, pad, "enable", "T", "IOLTO", ["TSDATA0", "TSDATA1"]))
                sides = [side for side in sides if side]
                if all(side["register"] == "no load" for side in sides):
                    if port not in unused:
                        raise ImageError(f"{label}: the pad drives nothing inside the device ({mode})")
                    sides = [{"side": "in", "register": "unused by design", "packed": None, "delay": None,
                              "note": ""}]
            except ImageError as error:
                errors.append(str(error))
                continue
            for side in sides:
                rows.append({"interface": interface(port), "port": label, **side})
    return rows, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--report", required=True, help="report written by nextpnr --report --detailed-timing-report")
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl", "top", "rsld_top.sv"))
    parser.add_argument("--json", help="also write the table as JSON")
    parser.add_argument("--unused", action="append", default=[],
                        help="input port that the design leaves unused, listed instead of failing; repeatable")
    parser.add_argument("--input-delay", action="append", default=[], metavar="PORT=STEPS",
                        help="input delay in steps that every registered bit of PORT must have; repeatable")
    parser.add_argument("--delay-netlist", metavar="SHELL_JSON",
                        help="synthesized netlist whose user-defined DELAYG steps every registered bridge input "
                             "must have")
    parser.add_argument("--static", action="append", default=[],
                        help="bridge input that is static and takes no input delay; repeatable")
    parser.add_argument("--flash", action="store_true", help="print the routed paths of the flash budget")
    args = parser.parse_args()

    # read the ports, the delay steps of the shell and the image
    try:
        rtl_ports = top_ports(args.top)
        print(f"io_delays: {len(rtl_ports)} ports in {args.top}", flush=True)
        bridge_steps = None
        if args.delay_netlist:
            bridge_steps, delay_cells = netlist_delay_steps(args.delay_netlist)
            print(f"io_delays: {delay_cells} user-defined input delays of {bridge_steps} steps in "
                  f"{args.delay_netlist}", flush=True)
        print(f"io_delays: reading {args.routed} and {args.report}", flush=True)
        image = RoutedImage(args.routed, args.report)
    except ImageError as error:
        print(f"io_delays: FAIL {error}", flush=True)
        sys.exit(1)
    for option, port in [("--unused", port) for port in args.unused] + [("--static", port) for port in args.static]:
        if port not in rtl_ports:
            print(f"io_delays: FAIL {option} {port} is not a port of the top level", flush=True)
            sys.exit(1)
    expected_steps = {}
    for setting in args.input_delay:
        port, _, steps = setting.partition("=")
        if port not in rtl_ports or not steps.isdigit():
            print(f"io_delays: FAIL --input-delay {setting} is not PORT=STEPS for a port of the top level", flush=True)
            sys.exit(1)
        expected_steps[port] = int(steps)
    rows, errors = trace(image, rtl_ports, set(args.unused))

    # compare the input delays that were asked for
    for port, steps in sorted(expected_steps.items()):
        registered = [row for row in rows if row["side"] == "in" and row["port"].split("[")[0] == port
                      and row["packed"] is not None]
        if not registered:
            errors.append(f"{port}: no registered input to compare with {steps} delay steps")
        for row in registered:
            if row.get("steps") != steps:
                found = "no input delay in the I/O cell" if row.get("steps") is None else f"{row['steps']} steps"
                errors.append(f"{row['port']}: {found}, expected {steps} steps")
        print(f"io_delays: input delay of {port} compared on {len(registered)} bit{'' if len(registered) == 1 else 's'}, "
              f"{steps} steps expected", flush=True)

    # compare every registered bridge input with the steps of the synthesized shell
    delay_result = None
    if bridge_steps is not None:
        bridge = [row for row in rows if row["interface"] == "bridge" and row["side"] == "in"
                  and row["packed"] is not None and row["port"].split("[")[0] not in args.static]
        differ = []
        for row in bridge:
            if row.get("steps") != bridge_steps:
                found = "no input delay in the I/O cell" if row.get("steps") is None else f"{row['steps']} steps"
                differ.append(f"{row['port']}: {found}, expected {bridge_steps} steps as in the shell netlist")
        errors += differ
        if not bridge:
            errors.append("no registered bridge input to compare with the input delay steps")
        delay_result = {"expected": bridge_steps, "compared": len(bridge), "differ": len(differ)}
        print(f"io_delays: bridge input delay compared on {len(bridge)} registered inputs, {bridge_steps} steps "
              f"expected, {len(differ)} differ", flush=True)

    # print by interface
    print(f"{'interface':10} {'port':16} {'side':7} {'delay ns':>9}  {'register':8} cell")
    for group in INTERFACES:
        for row in [row for row in rows if row["interface"] == group]:
            delay = "-" if row["delay"] is None else f"{row['delay']:.3f}"
            place = {True: "IOLOGIC", False: "fabric", None: "-"}[row["packed"]]
            note = f" ({row['note']})" if row["note"] else ""
            print(f"{group:10} {row['port']:16} {row['side']:7} {delay:>9}  {place:8} {row['register']}{note}")
    delayed = [row for row in rows if row.get("steps")]
    print(f"io_delays: {len(delayed)} inputs with an input delay in the I/O cell", flush=True)
    unpacked = sorted({row["port"] for row in rows if row["packed"] is False})
    print(f"io_delays: {len(rows)} paths, {len(unpacked)} ports with a fabric register: {', '.join(unpacked) or 'none'}")

    # print the flash budget paths
    flash = []
    if args.flash:
        try:
            flash = flash_paths(image, rows)
        except ImageError as error:
            errors.append(str(error))
        for path in flash:
            print(f"io_delays: flash {path['path']:5} {path['shortest']:6.3f} to {path['longest']:6.3f} ns, "
                  f"{path['from']} to {path['to']}", flush=True)

    for error in errors:
        print(f"io_delays: FAIL {error}", flush=True)

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"paths": rows, "input_delay": delay_result, "flash": flash, "errors": errors}, handle,
                      indent=1)
        print(f"io_delays: wrote {args.json}", flush=True)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
