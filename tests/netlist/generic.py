# Generic netlist of the whole design for the four-state run

import hashlib
import json
import os
import re
import subprocess
from pathlib import Path

import netlist

ROOT = netlist.ROOT
HERE = Path(__file__).resolve().parent
FOUR_STATE_MODELS = HERE / "four_state"
WIDE_BUS = 128

# Sequential yosys cells without a four-state model here. dffunmap and
# memory_collect leave none of them, so one that appears stops the run.
UNMODELLED = re.compile(r"^\$(_?(DFF|SDFF|ADFF|ALDFF|DLATCH|ADLATCH|SR|FF|DFFSR|DFFE|SDFFE|SDFFCE|ALDFFE|DLATCHSR)"
                        r"|dff|adff|sdff|aldff|dlatch|adlatch|sr|ff|dffsr|dffe|mem|memrd|memwr|meminit|fsm)",
                        re.IGNORECASE)


class GenericError(Exception):
    pass


def say(text):
    print(f"generic: {text}", flush=True)


def sources():
    files = [ROOT / "rtl" / "common" / "rsld_pkg.sv"]
    for folder in ["lib", "shell", "core", "top"]:
        files += sorted((ROOT / "rtl" / folder).glob("*.sv"))
    return files + [HERE / "generic.tcl"]


# Read the RTL of rsld_top with yosys, once per content of the sources
def build(variant, out):
    out.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256(str(variant).encode())
    for path in sources():
        digest.update(path.read_bytes())
    key = digest.hexdigest()
    json_path = out / "generic.json"
    stamp = out / "generic.stamp"
    if json_path.exists() and stamp.exists() and stamp.read_text() == key:
        say(f"using {json_path}")
        return json_path

    say(f"reading the RTL of rsld_top with VARIANT={variant}")
    stamp.unlink(missing_ok=True)
    environment = dict(os.environ, RSLD_ROOT=str(ROOT), RSLD_OUT=str(out), RSLD_VARIANT=str(variant), TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-c", str(HERE / "generic.tcl")],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not json_path.exists():
        raise GenericError("yosys failed on the RTL:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    stamp.write_text(key)
    return json_path


# Put the four-state models in place of the flip-flops and memories, carry the
# initial values of the source over to the cells, and remove the planted reset
def four_state(json_path, out, plant=None):
    design = json.loads(json_path.read_text())
    top = design["modules"]["rsld_top"]

    # initial values by net bit, as the source gives them
    initial = {}
    for name, net in top["netnames"].items():
        value = net.get("attributes", {}).pop("init", None)
        if value is None:
            continue
        value = value[-len(net["bits"]):].rjust(len(net["bits"]), "x")
        for bit, level in zip(net["bits"], reversed(value)):
            if level in "01":
                initial[bit] = level

    # Drop the names of wide buses. Such a bus is a concatenation in Icarus, and
    # every change of one bit sends all of it to every reader, which made the run
    # many times slower. Its bits keep the names of their narrower aliases.
    for name in [name for name, net in top["netnames"].items() if len(net["bits"]) > WIDE_BUS]:
        if name not in top["ports"]:
            del top["netnames"][name]

    counts = {}
    flops = flop_bits = memories = memory_bits = 0
    planted = None
    for name, cell in top["cells"].items():
        kind = cell["type"]
        parameters = cell["parameters"]
        if kind in ("$dff", "$aldff"):
            q = cell["connections"]["Q"]
            parameters["INIT"] = "".join(initial.get(bit, "x") for bit in reversed(q))
            if name == plant:
                if kind != "$aldff":
                    raise GenericError(f"{plant} has no reset to remove ({kind})")
                for port in ["ALOAD", "AD"]:
                    del cell["connections"][port]
                    del cell["port_directions"][port]
                del parameters["ALOAD_POLARITY"]
                parameters["INIT"] = "x"
                kind = "$dff"
                planted = (name, len(q))
            if set(parameters["INIT"]) <= {"x"}:
                del parameters["INIT"]
            cell["type"] = "four_state_" + kind[1:]
            flops += 1
            flop_bits += len(q)
        elif kind == "$mem_v2":
            cell["type"] = "four_state_memory"
            if set(parameters["INIT"]) <= {"x"}:
                del parameters["INIT"]
            memories += 1
            memory_bits += int(parameters["SIZE"], 2) * int(parameters["WIDTH"], 2)
        elif kind == "$bwmux":
            cell["type"] = "four_state_bwmux"
        elif UNMODELLED.match(kind):
            raise GenericError(f"{name} is a {kind}, which has no four-state model")
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    if plant and planted is None:
        raise GenericError(f"no cell {plant} in the generic netlist")

    # write Verilog through yosys
    changed = out / ("generic_planted.json" if plant else "generic_four_state.json")
    changed.write_text(json.dumps(design))
    verilog = changed.with_suffix(".v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_json {changed}; write_verilog -noattr {verilog}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise GenericError("yosys write_verilog failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])

    # write_verilog leaves a few internal cells as instances, and those need a model
    left = sorted(set(re.findall(r"^\s*\\(\$\w+)\s", verilog.read_text(), re.M)))
    if left:
        raise GenericError(f"{verilog.name} instantiates {', '.join(left)}, which has no four-state model")

    ports = [(name, port["direction"], len(port["bits"])) for name, port in top["ports"].items()]
    summary = {"cells": counts, "ports": ports, "flops": flops, "flop_bits": flop_bits, "memories": memories,
               "memory_bits": memory_bits, "initial_bits": len(initial), "planted": planted}
    return verilog, summary, top


# Pad cell of every bidirectional pin bit, by the port bit on its B side
def pads(top):
    bit_names = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bit_names[bit] = (name, index)
    found = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] == "BB" and cell["connections"]["B"][0] in bit_names:
            found[bit_names[cell["connections"]["B"][0]]] = cell_name
    return found


# A model for every cell type that write_verilog leaves as an instance: the
# four-state ones first, then those of the RTL simulation and of the netlist runs
def models(cell_types):
    chosen = {}
    candidates = sorted(FOUR_STATE_MODELS.glob("*.sv")) + sorted((ROOT / "sim" / "ecp5").glob("*.sv")) \
        + sorted(netlist.MODELS.glob("*.sv"))
    for path in candidates:
        for module in netlist.defined_modules(path):
            if module in cell_types and module not in chosen:
                chosen[module] = path
    missing = sorted(kind for kind in cell_types if not kind.startswith("$") and kind not in chosen)
    if missing:
        raise GenericError("no simulation model for " + ", ".join(missing))
    for path in set(chosen.values()):
        clash = sorted(module for module in netlist.defined_modules(path) if chosen.get(module, path) != path)
        if clash:
            raise GenericError(f"{path.relative_to(ROOT)} also defines {', '.join(clash)}, which comes from another file")
    for module in sorted(chosen):
        say(f"{module}: {chosen[module].relative_to(ROOT)}")
    return sorted(set(chosen.values()))


# Clock pins of the cells whose models take every rising edge as a clean one
CLOCK_PINS = {"four_state_dff": ["CLK"], "four_state_aldff": ["CLK"], "four_state_memory": ["WR_CLK"],
              "FD1S3AX": ["CK"], "FD1S3DX": ["CK"], "IFS1P3BX": ["SCLK"], "IFS1P3DX": ["SCLK"],
              "OFS1P3BX": ["SCLK"], "OFS1P3DX": ["SCLK"], "MULT18X18D": ["CLK0"]}


# Every net on one of those pins, by a public name of the net
def clock_nets(top):
    bits = set()
    for cell in top["cells"].values():
        for pin in CLOCK_PINS.get(cell["type"], []):
            bits |= {bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int)}
    names = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: (len(item[0]), item[0])):
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if bit in bits and bit not in names:
                names[bit] = (name, index if len(net["bits"]) > 1 else None)
    unnamed = bits - set(names)
    if unnamed:
        raise GenericError(f"{len(unnamed)} clock nets have no name to watch them by")
    return sorted(set(names.values()), key=lambda item: (item[0], item[1] or 0))

