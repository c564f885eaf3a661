#!/usr/bin/env python3
"""Synchronizer sources in a synthesized netlist"""

import argparse
import json
import os
import re
import sys

FLIP_FLOP = "TRELLIS_FF"
COMBINATIONAL = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4")
LUT_INPUTS = ("A", "B", "C", "D", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN", "ALUT", "BLUT", "SD",
              "DI", "WAD", "RAD", "WRE")
GENERATED = re.compile(r"\$|_LUT4_|_TRELLIS_|_CCU2C_|_PFUMX_|_DPR16X4_")

# I/O and hard cell outputs that a synchronizer may sample
HARD_OUTPUTS = {
    "TRELLIS_IO": {"O"},
    "DELAYG": {"Z"},
    "EHXPLLL": {"LOCK"},
    "DDRDLLA": {"LOCK"},
}

GRAY_STAGE = re.compile(r"(?:^|\.)(wr_gray_r0|rd_gray_w0)(?:\[\d+\])?$")


class NetlistError(Exception):
    pass


def truthy(value):
    text = str(value).strip().lower()
    return text in ("true", "yes") or (re.fullmatch(r"[01]+", text) is not None and "1" in text)


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist: {path}")
        with open(path) as handle:
            try:
                design = json.load(handle)
            except json.JSONDecodeError as error:
                raise NetlistError(f"{path} is not valid JSON: {error}")
        tops = [name for name, module in design.get("modules", {}).items()
                if truthy(module.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            raise NetlistError(f"{path}: expected one top module, found {len(tops)}")
        self.top = tops[0]
        module = design["modules"][self.top]
        self.cells = module.get("cells", {})
        self.netnames = module.get("netnames", {})

        # index the drivers of every bit
        self.inputs = {}
        for name, port in module.get("ports", {}).items():
            if port.get("direction") in ("input", "inout"):
                for bit in port.get("bits", []):
                    self.inputs[bit] = name
        self.bit_names = {}
        for name, net in self.netnames.items():
            for index, bit in enumerate(net.get("bits", [])):
                label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                rank = (bool(GENERATED.search(label)), len(label), label)
                if isinstance(bit, int) and (bit not in self.bit_names or rank < self.bit_names[bit]):
                    self.bit_names[bit] = rank
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise NetlistError(f"{path}: cell {name} ({cell.get('type')}) has no port directions")
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

    def output_name(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return self.bit_names[bits[0]][2] if len(bits) == 1 and bits[0] in self.bit_names else cell

    def registers_behind(self, bit, depth=8):
        """Flip-flops and hard outputs that reach a bit through combinational cells."""
        found = set()
        frontier = [bit]
        seen = set()
        for _ in range(depth):
            following = []
            for current in frontier:
                if not isinstance(current, int) or current in seen:
                    continue
                seen.add(current)
                if current in self.inputs:
                    found.add(f"port {self.inputs[current]}")
                    continue
                source = self.driver.get(current)
                if source is None:
                    continue
                kind = self.cells[source[0]]["type"]
                if kind in COMBINATIONAL:
                    connections = self.cells[source[0]].get("connections", {})
                    following.extend(bit for port in LUT_INPUTS for bit in connections.get(port, []))
                else:
                    found.add(self.output_name(*source))
            frontier = following
        return sorted(found)


def first_stages(netlist):
    """First flip-flop of every synchronizer, with the name it is reported under."""
    stages = {}
    for name, net in sorted(netlist.netnames.items()):
        bits = net.get("bits", [])
        if truthy(net.get("attributes", {}).get("async_reg", "0")):
            # stages[0] samples the crossing input, stages[1] and later only the stage before
            chosen = [(f"{name}[0]", bits[0])] if bits else []
            label = re.sub(r"\.stages$", "", name)
        elif GRAY_STAGE.search(name):
            chosen = [(f"{name}[{index}]" if len(bits) > 1 else name, bit) for index, bit in enumerate(bits)]
            label = name
        else:
            continue
        for where, bit in chosen:
            source = netlist.driver.get(bit) if isinstance(bit, int) else None
            if source is None or netlist.cells[source[0]]["type"] != FLIP_FLOP or source[1] != "Q":
                raise NetlistError(f"{where}: the synchronizer net is not driven by a flip-flop")
            stages.setdefault(source[0], (label, where))
    return stages


def classify(netlist, cell):
    """Source of a first stage's D input, as (accepted, text)."""
    connections = netlist.cells[cell].get("connections", {})
    data = connections.get("DI") or connections.get("M")
    if not data or len(data) != 1:
        return False, f"flip-flop {cell} has no single D input"
    bit = data[0]
    if bit in ("0", "1"):
        return True, f"constant {bit}"
    if not isinstance(bit, int):
        return False, f"D input is '{bit}'"
    if bit in netlist.inputs:
        return True, f"input port {netlist.inputs[bit]}"
    source = netlist.driver.get(bit)
    if source is None:
        return False, "D input has no driver"
    name, port = source
    kind = netlist.cells[name]["type"]
    if kind == FLIP_FLOP and port == "Q":
        return True, f"flip-flop {netlist.output_name(name, port)}"
    if port in HARD_OUTPUTS.get(kind, ()):
        return True, f"{kind} {port} of {name}"
    if kind in COMBINATIONAL:
        behind = netlist.registers_behind(bit)
        listed = ", ".join(behind[:4]) + (f" and {len(behind) - 4} more" if len(behind) > 4 else "")
        return False, f"combinational {kind} {name}, fed by {listed or 'nothing that could be traced'}"
    return False, f"unclassified source {kind} {port} of {name}"


def check(path, verbose):
    print(f"sync_sources: reading {path}", flush=True)
    netlist = Netlist(path)
    stages = first_stages(netlist)
    if not stages:
        raise NetlistError(f"{path}: no synchronizer found (no async_reg net and no Gray pointer stage)")

    # classify every first stage
    counts = {}
    failures = []
    for cell, (label, where) in sorted(stages.items(), key=lambda item: item[1]):
        accepted, text = classify(netlist, cell)
        if verbose:
            print(f"  {where:56} {text}")
        kind = text.split(" ")[0] if accepted else "FAIL"
        counts[kind] = counts.get(kind, 0) + 1
        if not accepted:
            failures.append(f"{label}: {where} ({cell}) takes its D from {text}")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"sync_sources: {netlist.top}: {len(stages)} first stages, sources {summary}", flush=True)
    for failure in failures:
        print(f"sync_sources: FAIL {failure}", flush=True)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="synthesized yosys JSON netlists")
    parser.add_argument("--verbose", action="store_true", help="print the source of every first stage")
    args = parser.parse_args()

    passed = True
    for path in args.netlists:
        try:
            passed = check(path, args.verbose) and passed
        except NetlistError as error:
            print(f"sync_sources: FAIL {error}", flush=True)
            passed = False
    print(f"sync_sources: {'PASS' if passed else 'FAIL'}", flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
