# Gate-level netlist for simulation

import hashlib
import json
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODELS = Path(__file__).resolve().parent / "ecp5"

# Nets that the top-level testbench reaches inside the shell by name
SHELL_NETS = ["flash_cclk", "pclk_rst_n", "core_rst_n", "usb_rst_n", "ref_loaded", "u_hram.hram_rst_n"]
TOP_NETS = ["core_clk", "ref_req_valid", "ref_req_ready"]


def say(text):
    print(f"netlist: {text}", flush=True)


class NetlistError(Exception):
    pass


def cell_library():
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    library = Path(datdir) / "lattice"
    if not (library / "cells_sim_ecp5.v").exists():
        raise NetlistError(f"{library / 'cells_sim_ecp5.v'} not found")
    return library


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+\\?([A-Za-z_$][\w$]*)", path.read_text(errors="replace"), re.M))


def blackbox_modules(path):
    return set(re.findall(r"\(\*\s*blackbox\s*\*\)\s*module\s+\\?([A-Za-z_$][\w$]*)", path.read_text(errors="replace")))


# Copy the library without its blackboxes, so that a model here can take their place.
# The DP16KD of yosys is a blackbox, and the netlist would read every block RAM as a constant.
def strip_blackboxes(library):
    text = (library / "cells_sim_ecp5.v").read_text()
    stripped = re.sub(r"\(\*\s*blackbox\s*\*\)\s*module\b.*?\bendmodule\b", "", text, flags=re.S)
    folder = ROOT / "build" / "netlist" / "library" / hashlib.sha256(text.encode()).hexdigest()[:12]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "cells_sim_ecp5.v"
    if not path.exists() or path.read_text() != stripped:
        path.write_text(stripped)
    return path


# Write the netlist as Verilog with the top renamed, once per netlist content
def prepare(json_path, out, top_name="rsld_top"):
    json_path = Path(json_path).resolve()
    if not json_path.exists():
        raise NetlistError(f"{json_path} not found, run make synth first")
    out.mkdir(parents=True, exist_ok=True)
    key = hashlib.sha256(json_path.read_bytes()).hexdigest()[:16]
    verilog = out / f"netlist_{key}.v"
    wrapper = out / f"wrapper_{key}.sv"
    summary_file = out / f"summary_{key}.json"

    if not (verilog.exists() and wrapper.exists() and summary_file.exists()):
        say(f"reading {json_path}")
        design = json.loads(json_path.read_text())
        top = design["modules"].get(top_name)
        if top is None:
            raise NetlistError(f"{json_path} has no {top_name} module")
        cells = {}
        for cell in top["cells"].values():
            if cell["type"] != "$scopeinfo":
                cells[cell["type"]] = cells.get(cell["type"], 0) + 1
        nets = set(top["netnames"])
        ports = [(name, port["direction"], len(port["bits"])) for name, port in top["ports"].items()]

        say(f"writing {verilog.name} with yosys")
        for old in out.glob("netlist_*.v"):
            old.unlink()
        script = (f"read_json {json_path}; delete t:$scopeinfo; rename {top_name} {top_name}_netlist; "
                  f"write_verilog -noattr {verilog}.part")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise NetlistError("yosys write_verilog failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
        Path(f"{verilog}.part").rename(verilog)

        if top_name == "rsld_top":
            wrapper.write_text(make_wrapper(ports, nets))
        else:
            wrapper.write_text(f"// No wrapper, {top_name} is simulated on its own\n")
        summary_file.write_text(json.dumps({"cells": cells, "ports": ports}, indent=1))

    summary = json.loads(summary_file.read_text())
    return verilog, wrapper, summary


# The wrapper keeps the name rsld_top and gives the testbench the shell nets it probes
def make_wrapper(ports, nets):
    lines = ["// Netlist wrapper, written by tests/netlist/netlist.py", "",
             "`timescale 1ns/1ps", "",
             "/* verilator lint_off DECLFILENAME */",
             "/* verilator lint_off UNUSEDPARAM */",
             "module rsld_top #(", "  parameter int VARIANT = 0", ") ("]
    declarations = []
    for name, direction, width in ports:
        kind = {"input": "input  wire", "output": "output wire", "inout": "inout  wire"}[direction]
        span = f" [{width - 1}:0]" if width > 1 else ""
        declarations.append(f"  {kind}{span} {name}")
    lines.append(",\n".join(declarations))
    lines += [");", "", "  rsld_top_netlist u_netlist (" ]
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines += ["  );", ""]

    for net in TOP_NETS:
        lines.append(f"  wire {net} = {source(net, nets, top=True)};")
    lines.append("")

    # one generate scope per level, so dut.u_shell.u_hram.hram_rst_n resolves
    lines.append("  if (1) begin : u_shell")
    for net in SHELL_NETS:
        if "." in net:
            continue
        lines.append(f"    wire {net} = {source(net, nets)};")
    lines.append("    if (1) begin : u_hram")
    lines.append(f"      wire hram_rst_n = {source('u_hram.hram_rst_n', nets)};")
    lines += ["    end", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def source(net, nets, top=False):
    name = net if top else f"u_shell.{net}"
    if name in nets:
        return f"u_netlist.\\{name} "
    say(f"{name} is not in the netlist, tied to X (tests that watch it cannot run on the netlist)")
    return "1'bx"


# Pick a simulation model for every cell type, or name the ones that have none
def models(cell_types, extra=(), simulator="icarus"):
    library = cell_library()
    files = [strip_blackboxes(library)]
    if simulator == "verilator":
        overrides = sorted((MODELS.parent / "verilator").glob("*.sv"))
        for path in overrides:
            say(f"{', '.join(sorted(defined_modules(path)))}: {path.relative_to(ROOT)}, ahead of the yosys model")
        files = overrides + files
    provided = set()
    for name in ["cells_sim_ecp5.v", "common_sim.vh", "ccu2c_sim.vh", "cells_ff.vh", "cells_io.vh"]:
        provided |= defined_modules(library / name)
    provided -= blackbox_modules(library / "cells_sim_ecp5.v")

    candidates = sorted((ROOT / "sim" / "ecp5").glob("*.sv")) + sorted(MODELS.glob("*.sv"))
    candidates += [Path(path).resolve() for path in extra]
    chosen = {}
    for path in candidates:
        for module in defined_modules(path):
            if module in cell_types and module not in provided:
                chosen[module] = path

    missing = sorted(set(cell_types) - provided - set(chosen))
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing))
    for module in sorted(chosen):
        say(f"{module}: {chosen[module].relative_to(ROOT) if ROOT in chosen[module].parents else chosen[module]}")
    say(f"{', '.join(sorted(set(cell_types) & provided))}: yosys {library / 'cells_sim_ecp5.v'}")
    files += sorted(set(chosen.values()))
    return files, library
