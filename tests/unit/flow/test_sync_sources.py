#!/usr/bin/env python3
"""Synchronizer source check on a hand-written netlist"""

import argparse
import copy
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
NETLIST = os.path.join(ROOT, "tests", "cases", "sync_sources", "netlist.json")
CHECK = os.path.join(ROOT, "flow", "check_sync_sources.py")
FIRST_STAGE = "u_unit.u_up.stages_TRELLIS_FF_Q"


def run(path):
    result = subprocess.run([sys.executable, CHECK, path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=120)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "flow_sync"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    design = json.load(open(NETLIST))
    failures = []
    checks = []

    def variant(name, change):
        edited = copy.deepcopy(design)
        change(edited["modules"]["rsld_top"])
        path = os.path.join(args.out, f"{name}.json")
        with open(path, "w") as handle:
            json.dump(edited, handle)
        return path

    def expect(name, path, code, *texts):
        checks.append(name)
        returned, output = run(path)
        missing = [text for text in texts if text not in output]
        if returned == code and not missing:
            print(f"sync: {name} gave exit {code} as expected", flush=True)
        else:
            print(output)
            print(f"sync: FAIL {name}, expected exit {code} and {missing or texts}, got exit {returned}", flush=True)
            failures.append(name)

    def drive_first_stage(bit):
        def change(module):
            module["cells"][FIRST_STAGE]["connections"]["DI"] = [bit]
        return change

    # the decode into u_up must be named
    expect("level through a state decode", NETLIST, 1,
           "FAIL u_unit.u_up: u_unit.u_up.stages[0]", "combinational LUT4 u_unit.up_LUT4_Z",
           "u_unit.state[0], u_unit.state[1]", "1 FAIL")

    # the same level from its register passes, with every accepted source
    expect("level from a register", variant("registered", drive_first_stage(13)), 0,
           "7 first stages", "1 EHXPLLL, 1 TRELLIS_IO, 1 constant, 4 flip-flop", "PASS")
    expect("level from an input port", variant("port", drive_first_stage(4)), 0, "1 input", "PASS")

    # other sources that must fail
    def lut_ram(module):
        module["cells"]["u_unit.memory_DPR16X4"] = {
            "type": "TRELLIS_DPR16X4", "parameters": {}, "attributes": {},
            "port_directions": {"RAD": "input", "DO": "output"},
            "connections": {"RAD": [10, 11, "0", "0"], "DO": [50, 51, 52, 53]}}
        module["cells"][FIRST_STAGE]["connections"]["DI"] = [50]
    expect("level from LUT RAM", variant("lut_ram", lut_ram), 1, "combinational TRELLIS_DPR16X4")

    def multiplier(module):
        module["cells"]["u_unit.product"] = {
            "type": "MULT18X18D", "parameters": {}, "attributes": {},
            "port_directions": {"A0": "input", "P0": "output"}, "connections": {"A0": [10], "P0": [54]}}
        module["cells"][FIRST_STAGE]["connections"]["DI"] = [54]
    expect("level from an unknown cell", variant("multiplier", multiplier), 1,
           "unclassified source MULT18X18D P0 of u_unit.product")
    expect("level with an undriven input", variant("undriven", drive_first_stage(99)), 1, "has no driver")

    def gray_decode(module):
        module["cells"]["u_unit.u_fifo.wr_gray_r0_TRELLIS_FF_Q_1"]["connections"]["DI"] = [12]
    expect("Gray bit through a decode", variant("gray", gray_decode), 1,
           "u_unit.u_fifo.wr_gray_r0[1] (u_unit.u_fifo.wr_gray_r0_TRELLIS_FF_Q_1) takes its D from combinational")

    # a netlist in which no synchronizer can be found
    def no_synchronizers(module):
        for name, net in list(module["netnames"].items()):
            net["attributes"].pop("async_reg", None)
            if "gray_r0" in name:
                del module["netnames"][name]
    expect("netlist without synchronizers", variant("none", no_synchronizers), 1, "no synchronizer found")
    expect("missing netlist", os.path.join(args.out, "no_such_netlist.json"), 1, "missing netlist")

    print(f"sync: {len(checks) - len(failures)} passed, {len(failures)} failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
