#!/usr/bin/env python3
# Four-state reset run

import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import generic  # noqa: E402
import netlist  # noqa: E402

ROOT = netlist.ROOT
STIMULUS = Path(__file__).resolve().parent / "four_state" / "stimulus.sv"
VARIANTS = {"range": 0, "fast": 1}

# Bidirectional ports whose pin values are data. Only their pad enables are checked.
DATA_PORTS = {"usb_data", "usb_be", "hram_dq", "hram_rwds", "flash_dq"}

# Open-drain ports. Both the pad enable and the pulled-up pin are checked.
OPEN_DRAIN_PORTS = {"sensor_scl", "sensor_sda"}

# Idle stimulus of the netlist runs: a clock period in ns or a constant
INPUTS = {
    "osc_50m": ("clock", 20.0),
    "sensor_pclk": ("clock", 1000.0 / 96.0),
    "usb_clk": ("clock", 10.0),
    "sensor_d": ("constant", 0),
    "sensor_hsync": ("constant", 0),
    "sensor_vsync": ("constant", 0),
    "usb_txe_n": ("constant", 1),
    "usb_rxf_n": ("constant", 1),
    "usb_wakeup_n": ("constant", 1),
}

# The flip-flop whose reset the planted run of the whole design removes. It holds
# the read side of the bridge FIFO in the core closed until the write side answers.
PLANT_CELL = "$driver$u_core.u_output.u_bridge_fifo.rd_request"

started = time.time()


def say(text):
    print(f"four_state: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    print("0 passed, 1 failed", flush=True)
    sys.exit(1)


# Ports of the RTL top level, in order
def top_ports(path):
    text = path.read_text()
    header = text[text.index("module rsld_top"):text.index(");")]
    ports = []
    for direction, width, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)\s*(\[\d+:\d+\])?\s*(\w+)", header):
        size = int(re.match(r"\[(\d+):", width)[1]) + 1 if width else 1
        ports.append((name, direction, size))
    if not ports:
        fail(f"no ports found in {path}")
    return ports


# Ports of a plain Verilog module header
def module_ports(path, module):
    text = path.read_text()
    header = text[text.index(f"module {module}"):]
    header = header[header.index(") (") + 3:header.index(");")]
    return {name: direction for direction, name in
            re.findall(r"\b(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[\d+:\d+\]\s*)?(\w+)", header)}


# Pad cell of every bidirectional pin bit of the linked netlist, by the port bit on its B side
def pads(top):
    bit_names = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bit_names[bit] = (name, index)
    found = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_IO" and cell["connections"]["B"][0] in bit_names:
            found[bit_names[cell["connections"]["B"][0]]] = cell_name
    return found


# The flip-flop whose Q drives an output port, for the planted unknown of the netlist runs
def driver_flop(top, port):
    bit = top["ports"][port]["bits"][0]
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"] == [bit]:
            return name
    fail(f"{port} is not driven by a TRELLIS_FF, so no unknown can be planted on it")


def checks(ports, pins, pad_cells, scope):
    checked, unchecked = [], []
    for name, direction, size in ports:
        bits = [f"{name}[{i}]" if size > 1 else name for i in range(size)]
        if name not in pins:
            if direction == "output":
                unchecked.append(name)
            continue
        if direction == "input":
            continue
        if direction == "output":
            checked += [(bit, bit, "output") for bit in bits]
            continue
        if name not in DATA_PORTS and name not in OPEN_DRAIN_PORTS:
            fail(f"bidirectional port {name} is neither data nor open drain, classify it in {Path(__file__).name}")
        for index, bit in enumerate(bits):
            cell = pad_cells.get((name, index))

            # A bit without a pad cell is driven by logic all the time, so its pin is checked.
            if cell is None:
                checked.append((bit, bit, "pin, no pad"))
                continue
            if cell.startswith("$"):
                fail(f"the pad cell of {bit} has no stable name ({cell})")
            checked.append((f"{bit} enable", f"{scope}\\{cell} .T", "pad enable"))
            if name in OPEN_DRAIN_PORTS:
                checked.append((bit, bit, "open-drain pin"))
            else:
                unchecked.append(bit)
    return checked, unchecked


# One watcher per checked bit: any x or z after the settle time fails the run
def watchers(checked):
    lines = ["  reg checking = 1'b0;", ""]
    for index, (label, expression, _) in enumerate(checked):
        lines += [f"  real known_{index} = -1.0;",
                  f"  reg bad_{index} = 1'b0;",
                  f"  integer changes_{index} = 0;",
                  f"  always @({expression}) begin",
                  f"    if ({expression} !== 1'b0 && {expression} !== 1'b1) begin",
                  f"      if (checking) begin",
                  f"        if (!bad_{index}) $display(\"four_state: FAIL %0.3f us {label} is %b\", $realtime / 1000.0, {expression});",
                  f"        bad_{index} = 1'b1;",
                  f"      end",
                  f"      known_{index} = -1.0;",
                  f"    end else if (known_{index} < 0.0) known_{index} = $realtime;",
                  f"    if (checking) changes_{index} = changes_{index} + 1;",
                  f"  end", ""]
    return lines


# Changes of every checked bit after the settle time, and its last value
def change_report(checked):
    lines = []
    for index, (label, expression, _) in enumerate(checked):
        lines.append(f"    $display(\"four_state: {label:<24} %0d changes after settle, ends %b\", "
                     f"changes_{index}, {expression});")
    return lines


def settle_report(checked):
    lines = []
    for index, (label, expression, kind) in enumerate(checked):
        lines += [f"    if ({expression} !== 1'b0 && {expression} !== 1'b1) begin",
                  f"      bad_{index} = 1'b1;",
                  f"      $display(\"four_state: FAIL at settle {label} ({kind}) is %b\", {expression});",
                  f"    end else",
                  f"      $display(\"four_state: {label:<24} {kind:<15} %b, known from %0.3f us\", "
                  f"{expression}, known_{index} / 1000.0);"]
    return lines


def summary_lines(count):
    failed = " + ".join(f"bad_{index}" for index in range(count)) or "0"
    return [f"    failed = {failed};",
            f"    $display(\"%0d passed, %0d failed\", {count} - failed, failed);"]


def progress():
    return ["  // progress",
            "  initial forever begin",
            "    #10000.0;",
            "    $display(\"four_state: %0.0f us\", $realtime / 1000.0);",
            "    $fflush;",
            "  end", ""]


# Testbench of the netlist runs, with idle stimulus
def netlist_testbench(ports, pins, checked, settle_us, limit_us, plant, top_name):
    lines = ["// Four-state testbench, written by tests/netlist/run_four_state.py", "",
             "`timescale 1ns/1ps", "", "module tb_four_state;", ""]

    # stimulus and pulls
    for name, direction, size in ports:
        span = f"[{size - 1}:0] " if size > 1 else ""
        if direction == "input" and name not in pins:
            lines.append(f"  logic {span}{name} = '0;")
        elif direction == "input":
            kind, value = INPUTS[name]
            if kind == "clock":
                lines.append(f"  logic {name} = 1'b0;")
                lines.append(f"  always #{value / 2:.4f} {name} = !{name};")
            else:
                lines.append(f"  logic {span}{name} = {size}'d{value};")
        elif direction == "output":
            lines.append(f"  wire {span}{name};")
        else:
            lines.append(f"  wire {span}{name};")
            pull = "pulldown" if name in {"hram_dq", "hram_rwds"} else "pullup"
            for index in range(size):
                lines.append(f"  {pull} ({name}{f'[{index}]' if size > 1 else ''});")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    if top_name == "rsld_top":
        lines += ["  rsld_top dut (", connections, "  );", ""]
    else:
        lines += ["  if (1) begin : dut", f"  {top_name}_netlist u_netlist (", connections, "  );", "  end", ""]
    lines += watchers(checked)

    # With +plant, hold the flop behind the laser enable at X for 1 us after the settle time.
    plant_path = f"dut.u_netlist.\\{plant} .Q"
    lines += ["  initial begin",
              "    if ($test$plusargs(\"plant\")) begin",
              f"      #({settle_us * 1000.0 + 2000.0:.1f});",
              f"      $display(\"four_state: planting X on {plant}.Q at %0.3f us\", $realtime / 1000.0);",
              f"      force {plant_path} = 1'bx;",
              "      #1000.0;",
              f"      release {plant_path};",
              "    end",
              "  end", ""]

    lines += ["  integer failed;", "", "  initial begin",
              f"    $display(\"four_state: {len(checked)} control bits, settle {settle_us} us, end {limit_us} us\");",
              f"    #({settle_us * 1000.0:.1f});",
              "    checking = 1'b1;"]
    lines += settle_report(checked)
    lines += [f"    #({(limit_us - settle_us) * 1000.0:.1f});"]
    lines += change_report(checked)
    lines += summary_lines(len(checked))
    lines += ["    $finish;", "  end", ""] + progress() + ["endmodule", ""]
    return "\n".join(lines)


# Testbench of the whole design: the stimulus module drives every input, and
# every clock net of the generic cells must be 0 at the end of time zero and
# stay 0 or 1 from then on
def design_testbench(ports, variant, checked, clocks, settle_us, limit_us):
    stimulus = module_ports(STIMULUS, "four_state_stimulus")
    for name, direction, _ in ports:
        if direction == "input" and stimulus.get(name) != "output":
            fail(f"input {name} has no stimulus in {STIMULUS.relative_to(ROOT)}")

    lines = ["// Four-state testbench of the whole design, written by tests/netlist/run_four_state.py", "",
             "`timescale 1ns/1ps", "", "module tb_four_state;", ""]

    # pins and pulls
    for name, direction, size in ports:
        span = f"[{size - 1}:0] " if size > 1 else ""
        lines.append(f"  wire {span}{name};")
        if direction == "inout":
            pull = "pulldown" if name in {"hram_dq", "hram_rwds"} else "pullup"
            for index in range(size):
                lines.append(f"  {pull} ({name}{f'[{index}]' if size > 1 else ''});")
    lines.append("")
    lines += [f"  four_state_stimulus #(.VARIANT({variant})) u_stimulus (",
              ",\n".join(f"    .{name}({name})" for name in stimulus), "  );", ""]
    lines += ["  rsld_top dut (", ",\n".join(f"    .{name}({name})" for name, _, _ in ports), "  );", ""]
    lines += watchers(checked)

    # clock nets
    lines += ["  reg clocks_started = 1'b0;", "  initial #0.001 clocks_started = 1'b1;", ""]
    for index, (name, bit) in enumerate(clocks):
        expression = f"dut.\\{name} " + (f"[{bit}]" if bit is not None else "")
        label = name + (f"[{bit}]" if bit is not None else "")
        number = len(checked) + index
        lines += [f"  reg bad_{number} = 1'b0;",
                  f"  always @({expression})",
                  f"    if (clocks_started && {expression} !== 1'b0 && {expression} !== 1'b1 && !bad_{number}) begin",
                  f"      bad_{number} = 1'b1;",
                  f"      $display(\"four_state: FAIL %0.3f us clock {label} is %b\", $realtime / 1000.0, {expression});",
                  f"    end",
                  f"  initial #0.002 if ({expression} !== 1'b0) begin",
                  f"    bad_{number} = 1'b1;",
                  f"    $display(\"four_state: FAIL clock {label} is %b at the end of time zero\", {expression});",
                  f"  end",
                  f"  initial #({settle_us * 1000.0:.1f}) if ({expression} !== 1'b0 && {expression} !== 1'b1) begin",
                  f"    bad_{number} = 1'b1;",
                  f"    $display(\"four_state: FAIL at settle clock {label} is %b\", {expression});",
                  f"  end", ""]

    # the stimulus itself: every frame ends at the host, and no word it takes holds x or z
    stream = len(checked) + len(clocks)
    lines += [f"  reg bad_{stream} = 1'b0;", f"  reg bad_{stream + 1} = 1'b0;", ""]

    total = len(checked) + len(clocks) + 2
    lines += ["  integer failed;", "", "  initial begin",
              f"    $display(\"four_state: {len(checked)} control bits and {len(clocks)} clock nets, "
              f"settle {settle_us} us, end {limit_us} us\");",
              f"    #({settle_us * 1000.0:.1f});",
              "    checking = 1'b1;"]
    lines += settle_report(checked)
    lines += [f"    #({(limit_us - settle_us) * 1000.0:.1f});"]
    lines += change_report(checked)
    lines += ["    u_stimulus.report;",
              "    if (u_stimulus.frames_ended != u_stimulus.frames) begin",
              f"      bad_{stream} = 1'b1;",
              "      $display(\"four_state: FAIL %0d of %0d frames ended at the host\", u_stimulus.frames_ended, u_stimulus.frames);",
              "    end",
              "    if (u_stimulus.unknown_words != 0) begin",
              f"      bad_{stream + 1} = 1'b1;",
              "      $display(\"four_state: FAIL %0d words taken by the host hold x or z\", u_stimulus.unknown_words);",
              "    end"]
    lines += summary_lines(total)
    lines += ["    $finish;", "  end", ""] + progress() + ["endmodule", ""]
    return "\n".join(lines)


# Compile once per content, then run and return the exit code
def compile_and_run(out, name, bench, sources, include, plusargs):
    binary = out / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "tb_four_state",
               *([f"-I{include}"] if include else []), str(bench), *map(str, sources)]
    key = hashlib.sha256(" ".join(command).encode())
    for path in [bench, *sources]:
        key.update(Path(path).read_bytes())
    stamp = out / f"{name}.stamp"
    if binary.exists() and stamp.exists() and stamp.read_text() == key.hexdigest():
        say(f"using compiled {binary}")
    else:
        say("compiling with iverilog")
        stamp.unlink(missing_ok=True)
        result = subprocess.run(command, capture_output=True, text=True, cwd=out)
        (out / f"{name}_iverilog.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print(result.stdout[-3000:] + result.stderr[-3000:])
            fail(f"iverilog failed, log in {out / f'{name}_iverilog.log'}")
        stamp.write_text(key.hexdigest())
        say(f"compiled at {time.time() - started:.0f} s")

    summary_line = None
    with open(out / f"{name}.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(binary), *plusargs], cwd=out, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            if re.fullmatch(r"four_state: \d+ us\s*", line):
                line = f"{line.rstrip()} (wall {time.time() - started:.0f} s)\n"
            print(line, end="", flush=True)
            log.write(line)
            if re.fullmatch(r"\d+ passed, \d+ failed\s*", line):
                summary_line = line.strip()
        code = process.wait()
    say(f"whole run {time.time() - started:.0f} s")
    if summary_line is None or code != 0:
        fail(f"vvp ended (exit code {code}) without a summary line")
    return 0 if summary_line.endswith(" 0 failed") else 1


# End of the whole-design run: the sensor start, every frame with three blanking
# lines, and 500 us for the last rows to reach the host. The rows after the last
# matching row leave at the row rate, about 330 us in Range (specification, Latency).
SENSOR_START_US = 25
BLANK_LINES = 3
LINE_PCLK = {"range": 1640, "fast": 2190}


def design_limit(variant, rows, frames):
    lines = (2 * rows if variant == "range" else rows) + BLANK_LINES
    return round(SENSOR_START_US + frames * lines * LINE_PCLK[variant] / 96.0 + 500.0)


def run_design(args, ports, pins):
    variant = VARIANTS[args.variant]
    out = args.out.resolve() / args.variant
    try:
        json_path = generic.build(variant, out)
        verilog, summary, top = generic.four_state(json_path, out, PLANT_CELL if args.plant else None)
        files = generic.models(summary["cells"])
        clocks = generic.clock_nets(top)
    except generic.GenericError as error:
        fail(str(error))
    netlist_ports = {name: (direction, size) for name, direction, size in summary["ports"]}
    for name, direction, size in ports:
        if tuple(netlist_ports.get(name, ())) != (direction, size):
            fail(f"port {name} is {direction} [{size}] in rsld_top.sv but {netlist_ports.get(name)} in the netlist")

    say(f"generic netlist of {args.variant}: {summary['flops']} flip-flop cells ({summary['flop_bits']} bits), "
        f"{summary['memories']} memories ({summary['memory_bits']} bits), "
        f"{summary['initial_bits']} flip-flop bits with an initial value in the source")
    if summary["planted"]:
        say(f"planted: reset removed from {summary['planted'][0]} ({summary['planted'][1]} bits), which starts at x")
    checked, unchecked = checks(ports, pins, generic.pads(top), "dut.")
    say(f"checking {len(checked)} bits: " + ", ".join(label for label, _, _ in checked))
    say(f"not checked: {', '.join(unchecked)}")
    say(f"watching {len(clocks)} clock nets: " + ", ".join(n + (f"[{b}]" if b is not None else "") for n, b in clocks))

    name = "planted" if args.plant else "four_state"
    bench = out / f"tb_{name}.sv"
    bench.write_text(design_testbench(ports, variant, checked, clocks, args.settle_us, args.limit_us))
    plusargs = [f"+rows={args.rows}", f"+frames={args.frames}", f"+sensor_start_us={SENSOR_START_US}",
                f"+blank_lines={BLANK_LINES}", f"+line_pclk={LINE_PCLK[args.variant]}"]
    return compile_and_run(out, name, bench, [STIMULUS, verilog, *files], None, plusargs)


def run_netlist(args, ports, pins):
    out = args.out.resolve() / args.netlist.resolve().parent.name
    out.mkdir(parents=True, exist_ok=True)
    try:
        verilog, wrapper, summary = netlist.prepare(args.netlist, out, args.top)
        files, library = netlist.models(summary["cells"], args.model)
    except netlist.NetlistError as error:
        fail(str(error))
    netlist_ports = {name: (direction, size) for name, direction, size in summary["ports"]}
    for name, direction, size in ports:
        if tuple(netlist_ports.get(name, ())) != (direction, size):
            fail(f"port {name} is {direction} [{size}] in rsld_top.sv but {netlist_ports.get(name)} in the netlist")
    for name, direction, _ in ports:
        if direction == "input" and name not in INPUTS:
            fail(f"input {name} has no stimulus in {Path(__file__).name}")
    top = json.loads(args.netlist.read_text())["modules"][args.top]
    if args.top != "rsld_top":
        ports = [tuple(port) for port in summary["ports"]]
        say(f"core side held at zero: {', '.join(n for n, d, _ in ports if d == 'input' and n not in pins)}")
    checked, unchecked = checks(ports, pins, pads(top), "dut.u_netlist.")
    plant = driver_flop(top, "laser_en")
    say(f"checking {len(checked)} bits: " + ", ".join(label for label, _, _ in checked))
    say(f"not checked: {', '.join(unchecked)}")
    say(f"inputs driven idle: {', '.join(name for name, direction, _ in ports if direction == 'input')}")

    bench = out / "tb_four_state.sv"
    bench.write_text(netlist_testbench(ports, pins, checked, args.settle_us, args.limit_us, plant, args.top))

    # a replacement library folder stands in for the installed one
    if args.library:
        library = args.library.resolve()
        files = [netlist.strip_blackboxes(library)] + files[1:]
        say(f"cell library from {library}")

    # The yosys library includes cells_ff.vh and cells_io.vh twice, which Icarus
    # refuses. Guards in the working folder, found ahead of -I, include each once.
    for header in ["cells_ff.vh", "cells_io.vh"]:
        guard = "RSLD_" + header.replace(".", "_").upper()
        (out / header).write_text(f"`ifndef {guard}\n`define {guard}\n`include \"{library / header}\"\n`endif\n")

    sources = ([wrapper] if args.top == "rsld_top" else []) + [verilog, *files]
    return compile_and_run(out, "four_state", bench, sources, library, ["+plant"] if args.plant else [])


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run after reset")
    parser.add_argument("--variant", choices=sorted(VARIANTS),
                        help="run the whole design of this variant, from a generic netlist of the RTL")
    parser.add_argument("--netlist", type=Path, help="run a netlist instead, e.g. build/synth/shell/shell.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "four_state")
    parser.add_argument("--settle-us", type=float, default=20.0)
    parser.add_argument("--limit-us", type=float,
                        help="end of the run (whole design: 200 us after the last frame, netlist: 60 us)")
    parser.add_argument("--rows", type=int, default=16, help="FRAME_ROWS of the whole-design run")
    parser.add_argument("--frames", type=int, default=1, help="sensor frames of the whole-design run")
    parser.add_argument("--plant", action="store_true",
                        help="plant an unknown to see the check fail: the whole design without one reset, "
                             "a netlist with the laser enable flop held at x once")
    parser.add_argument("--model", action="append", default=[], help="netlist runs: extra or replacement cell model")
    parser.add_argument("--library", type=Path, help="netlist runs: folder to take the yosys cell models from")
    parser.add_argument("--top", default="rsld_top", choices=["rsld_top", "rsld_shell"],
                        help="netlist runs: rsld_shell runs the shell netlist alone with every core output held at zero")
    args = parser.parse_args()
    if (args.variant is None) == (args.netlist is None):
        parser.error("give exactly one of --variant and --netlist")
    if args.limit_us is None:
        args.limit_us = design_limit(args.variant, args.rows, args.frames) if args.variant else 60.0

    # derive the checked bits from the RTL top level
    ports = top_ports(ROOT / "rtl" / "top" / "rsld_top.sv")
    pins = {name for name, _, _ in ports}
    code = run_design(args, ports, pins) if args.variant else run_netlist(args, ports, pins)
    sys.exit(code)


if __name__ == "__main__":
    main()
