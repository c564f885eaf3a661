#!/usr/bin/env python3
"""Crossing and I/O delay checks on a two-clock test image"""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASE = os.path.join(ROOT, "tests", "cases", "crossings")
ROUTED = os.path.join(CASE, "routed.json")
REPORT = os.path.join(CASE, "report.json")
SPEC = os.path.join(CASE, "specification.rst")
RTL = os.path.join(CASE, "rtl")
TOP = os.path.join(RTL, "rsld_top.sv")
SHELL = os.path.join(CASE, "shell.json")

# name, text to replace in the specification, replacement, message the check must print
SPEC_FAULTS = [
    ("bound_text", "pointer skew 5.0 ns, memory 10.0 ns", "pointer skew about 5 ns", "cannot parse bound"),
    ("no_section", "Clock crossings\n~~~~~~~~~~~~~~~", "Clock domains\n~~~~~~~~~~~~~", "no section"),
    ("lost_instance", "``u_fifo``", "``u_fifo_old``", "u_unit.u_fifo_old not found in the netlist"),
    ("depth", "asynchronous FIFO, 2 words", "asynchronous FIFO, 8 words", "Gray bits, expected"),
    ("stray_text", "``rsld_unit`` ``u_level``", "``rsld_unit`` ``u_level`` and more", "unexpected text"),
]


def run(command):
    result = subprocess.run([sys.executable, *command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=120)
    return result.returncode, result.stdout


def crossings(spec=SPEC, routed=ROUTED, report=REPORT, extra=()):
    return run([os.path.join(ROOT, "flow", "check_crossings.py"), "--routed", routed, "--report", report,
                "--spec", spec, "--rtl", RTL, "--variant", "range", *extra])


def io_delays(routed=ROUTED, report=REPORT, top=TOP, extra=()):
    return run([os.path.join(ROOT, "flow", "io_delays.py"), "--routed", routed, "--report", report,
                "--top", top, *extra])


def write(out, name, text):
    path = os.path.join(out, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "flow"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []
    checks = []

    def expect(name, result, code, *texts):
        checks.append(name)
        returned, output = result
        missing = [text for text in texts if text not in output]
        if returned == code and not missing:
            print(f"flow: {name} gave exit {code} as expected", flush=True)
        else:
            print(output)
            print(f"flow: FAIL {name}, expected exit {code} and {missing or texts}, got exit {returned}", flush=True)
            failures.append(name)

    # measure the test image
    expect("crossings on the test image", crossings(extra=["--verbose"]), 0,
           "0.350    5.000    4.650  write pointer skew", "0.250    5.000    4.750  read pointer skew",
           "2.400   10.000    7.600  memory", "1.000   10.000    9.000  word", "no bound, sampled from 1 flip-flop", "0 outside the listed crossings", "0 failed")

    # tighten the bounds until they fail
    expect("crossings with bounds scaled by 0.05", crossings(extra=["--scale", "0.05"]), 1,
           "FAIL", "2 failed")
    expect("crossings with a 1 ns memory bound", crossings(extra=["--bound", "memory=1.0"]), 1,
           "2.400    1.000   -1.400  memory")

    # break the specification
    text = open(SPEC).read()
    for name, old, new, message in SPEC_FAULTS:
        if text.count(old) != 1:
            print(f"flow: FAIL {name}, '{old}' not found once in the test specification", flush=True)
            failures.append(name)
            continue
        path = write(args.out, f"{name}.rst", text.replace(old, new))
        expect(f"specification fault {name}", crossings(spec=path), 1, message)

    # break the timing report
    report = json.load(open(REPORT))
    missing = dict(report, detailed_net_timings=[entry for entry in report["detailed_net_timings"]
                                                 if entry["net"] != "u_unit.u_fifo.wr_gray[1]"])
    path = write(args.out, "report_missing_net.json", json.dumps(missing))
    expect("report without one Gray bit", crossings(report=path), 1, "no arrival")
    without = {key: value for key, value in report.items() if key != "detailed_net_timings"}
    path = write(args.out, "report_no_nets.json", json.dumps(without))
    expect("report without net timings", crossings(report=path), 1, "--detailed-timing-report")
    expect("missing report", crossings(report=os.path.join(args.out, "no_such_report.json")), 1,
           "missing timing report")
    path = write(args.out, "report_no_dout.json", json.dumps(
        dict(report, detailed_net_timings=[entry for entry in report["detailed_net_timings"]
                                           if entry["net"] != "dout$TRELLIS_IO_OUT"])))
    expect("I/O delays without the dout arrival", io_delays(report=path), 1, "no arrival")

    # add a crossing that the table does not list
    routed = json.load(open(ROUTED))
    routed["modules"]["top"]["cells"]["u_unit.dout_TRELLIS_FF_Q"]["connections"]["M"] = [61]
    path = write(args.out, "routed_unlisted.json", json.dumps(routed))
    expect("crossings with an unlisted crossing", crossings(routed=path), 1,
           "unlisted crossing from $glbnet$clk_a to $glbnet$clk_b, 1 paths")

    # feed the level synchronizer from logic
    routed = json.load(open(ROUTED))
    routed["modules"]["top"]["cells"]["u_unit.u_level.stages_TRELLIS_FF_Q"]["connections"]["M"] = [42]
    path = write(args.out, "routed_level_logic.json", json.dumps(routed))
    expect("crossings with a level sampled from logic", crossings(routed=path), 1,
           "u_unit.u_level: first stage u_unit.u_level.stages_TRELLIS_FF_Q samples TRELLIS_COMB")

    # trace the test image ports
    json_path = os.path.join(args.out, "io_delays.json")
    expect("I/O delays on the test image", io_delays(extra=["--json", json_path]), 0,
           "din              in          1.300  fabric", "dout             out         2.200  fabric",
           "pin_reg          in              -  IOLOGIC", "clock network")
    rows = json.load(open(json_path))["paths"] if os.path.isfile(json_path) else []
    checks.append("io_json")
    if len(rows) != 11:
        print(f"flow: FAIL I/O delay JSON holds {len(rows)} paths, expected 11", flush=True)
        failures.append("io_json")

    # compare the bridge input delays with the steps of the shell netlist
    bridge = ("--delay-netlist", SHELL, "--static", "usb_wakeup_n")
    expect("bridge input delays at the netlist's 24 steps", io_delays(extra=bridge), 0,
           "2 user-defined input delays of 24 steps",
           "bridge input delay compared on 2 registered inputs, 24 steps expected, 0 differ")
    routed = json.load(open(ROUTED))
    cells = routed["modules"]["top"]["cells"]
    cells["usb_data[1]$tr_io$IOL"]["parameters"]["DELAY.DEL_VALUE"] = "0011110"
    path = write(args.out, "routed_delay_30.json", json.dumps(routed))
    expect("bridge input delay planted at 30 steps", io_delays(routed=path, extra=bridge), 1,
           "usb_data[1]: 30 steps, expected 24 steps as in the shell netlist", "1 differ")
    del cells["usb_data[1]$tr_io$IOL"]["parameters"]["DELAY.DEL_VALUE"]
    path = write(args.out, "routed_delay_none.json", json.dumps(routed))
    expect("bridge input without an input delay", io_delays(routed=path, extra=bridge), 1,
           "usb_data[1]: no input delay in the I/O cell")
    expect("static bridge input not declared", io_delays(extra=("--delay-netlist", SHELL)), 1,
           "usb_wakeup_n: no input delay in the I/O cell")
    shell = json.load(open(SHELL))
    delays = shell["modules"]["rsld_shell"]["cells"]
    for cell in ("u_bridge.u_io.g_bus[0].u_delay", "u_bridge.u_io.g_bus[1].u_delay"):
        delays[cell]["parameters"]["DEL_VALUE"] = "00000000000000000000000000010010"
    path = write(args.out, "shell_delay_18.json", json.dumps(shell))
    expect("shell netlist at 18 steps", io_delays(extra=("--delay-netlist", path, "--static", "usb_wakeup_n")), 1,
           "usb_data[0]: 24 steps, expected 18 steps", "2 differ")
    delays["u_bridge.u_io.g_bus[1].u_delay"]["parameters"]["DEL_VALUE"] = "00000000000000000000000000011000"
    path = write(args.out, "shell_delay_mixed.json", json.dumps(shell))
    expect("shell netlist with two step counts", io_delays(extra=("--delay-netlist", path)), 1,
           "the user-defined input delays disagree")
    for cell in ("u_bridge.u_io.g_bus[0].u_delay", "u_bridge.u_io.g_bus[1].u_delay"):
        del delays[cell]
    path = write(args.out, "shell_no_delay.json", json.dumps(shell))
    expect("shell netlist without a user-defined delay", io_delays(extra=("--delay-netlist", path)), 1,
           "no DELAYG in its user-defined mode")
    expect("missing shell netlist", io_delays(extra=("--delay-netlist", os.path.join(args.out, "none.json"))), 1,
           "missing synthesized netlist")

    # print the flash paths of the budget
    expect("flash paths", io_delays(extra=("--flash",)), 0,
           "flash CCLK   1.100 to  1.700 ns", "flash CS#    1.900 to  2.600 ns", "flash MOSI   2.000 to  2.800 ns",
           "flash MISO   0.900 to  1.400 ns, flash_dq[1] I/O cell to u_unit.u_spi.shift_in_TRELLIS_FF_Q")
    routed = json.load(open(ROUTED))
    del routed["modules"]["top"]["cells"]["u_flash_clock"]
    path = write(args.out, "routed_no_usrmclk.json", json.dumps(routed))
    expect("flash paths without USRMCLK", io_delays(routed=path, extra=("--flash",)), 1, "0 USRMCLK cells")
    path = write(args.out, "report_no_cclk.json", json.dumps(
        dict(report, detailed_net_timings=[entry for entry in report["detailed_net_timings"]
                                           if entry["net"] != "u_unit.u_spi.flash_cclk"])))
    expect("flash paths without the CCLK arrival", io_delays(report=path, extra=("--flash",)), 1,
           "no arrival at u_flash_clock.PADDO")

    # break the netlist and the top level
    routed = json.load(open(ROUTED))
    del routed["modules"]["top"]["cells"]["u_unit.din_TRELLIS_FF_Q"]["connections"]["DI"]
    path = write(args.out, "routed_unloaded.json", json.dumps(routed))
    expect("I/O delays with an unloaded input", io_delays(routed=path), 1, "din: the pad drives nothing")
    expect("I/O delays with the unloaded input declared unused", io_delays(routed=path, extra=("--unused", "din")), 0,
           "unused by design")
    expect("I/O delays with an unknown port declared unused", io_delays(extra=("--unused", "nothing")), 1,
           "is not a port of the top level")
    path = write(args.out, "top_extra_port.sv", open(TOP).read().replace(
        "input  logic pin_reg", "input  logic pin_reg,\n  input  logic spare"))
    expect("I/O delays with a port missing from the netlist", io_delays(top=path), 1,
           "spare: not in the routed netlist")

    print(f"flow: {len(checks) - len(failures)} passed, {len(failures)} failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
