#!/usr/bin/env python3
"""Clock crossing bounds in a routed image"""

import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_image import ImageError, RoutedImage  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SECTION = "Clock crossings"
COLUMNS = ("From, to", "Signals", "Synchronizer", "Instance", "Routed-delay bound")
TERMS = ("pointer skew", "memory", "word", "request word", "read word")
NUMBER = r"\d+(?:\.\d+)?"


class CheckError(Exception):
    pass


# specification table
def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing specification: {path}")
    lines = open(path).read().splitlines()

    # find the section and its end
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == SECTION and re.fullmatch(r"([=\-~^\"'`#*+])\1+", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise CheckError(f"{path}: no section '{SECTION}'")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"([=\-~^\"'`#*+])\1{3,}", lines[index + 1].strip()):
            end = index
            break

    # find the list-table
    table = None
    for index in range(start, end):
        if lines[index].strip() == ".. list-table::":
            table = index + 1
            break
    if table is None:
        raise CheckError(f"{path}: section '{SECTION}' has no list-table")

    # split the rows into cells
    rows = []
    cell = None
    for number in range(table, end):
        line = lines[number]
        text = line.strip()
        if not text or (text.startswith(":") and not rows):
            continue
        indent = len(line) - len(line.lstrip())
        if indent < 3:
            break
        if text.startswith("* - "):
            rows.append({"line": number + 1, "cells": [text[4:]]})
            cell = rows[-1]["cells"]
        elif text.startswith("- ") and rows and indent >= 5:
            cell.append(text[2:])
        elif rows and indent >= 7:
            cell[-1] += " " + text
        else:
            raise CheckError(f"{path}:{number + 1}: cannot parse table line: {text}")
    if not rows:
        raise CheckError(f"{path}: the crossing table has no rows")
    header = [text.strip() for text in rows[0]["cells"]]
    if tuple(header) != COLUMNS:
        raise CheckError(f"{path}:{rows[0]['line']}: expected columns {', '.join(COLUMNS)}, found {', '.join(header)}")
    crossings = []
    for row in rows[1:]:
        if len(row["cells"]) != len(COLUMNS):
            raise CheckError(f"{path}:{row['line']}: {len(row['cells'])} cells, expected {len(COLUMNS)}")
        values = dict(zip(COLUMNS, (text.strip() for text in row["cells"])))
        crossings.append({
            "line": row["line"],
            "clocks": values["From, to"],
            "signals": values["Signals"],
            "synchronizer": values["Synchronizer"],
            "groups": parse_instances(values["Instance"], f"{path}:{row['line']}"),
            "terms": parse_bound(values["Routed-delay bound"], f"{path}:{row['line']}"),
        })
    return crossings


def parse_bound(text, where):
    text = " ".join(text.split())
    if text == "none":
        return []
    terms = []
    for part in text.split(", "):
        match = re.fullmatch(rf"({'|'.join(TERMS)}) ({NUMBER}) ns", part)
        if not match:
            raise CheckError(f"{where}: cannot parse bound '{part}'")
        terms.append((match.group(1), float(match.group(2))))
    return terms


def parse_instances(text, where):
    groups = []
    for token in re.split(r"(``[^`]+``)", text):
        if token.startswith("``"):
            name = token[2:-2]
            if re.fullmatch(r"rsld_\w+", name):
                groups.append((name, []))
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", name) and groups:
                groups[-1][1].append(name)
            else:
                raise CheckError(f"{where}: cannot parse instance '{name}'")
        elif token.strip() not in ("", ",", ";", "and"):
            raise CheckError(f"{where}: unexpected text '{token.strip()}' in the instance column")
    if not groups or any(not instances for _, instances in groups):
        raise CheckError(f"{where}: every unit in the instance column needs at least one instance")
    return groups


# RTL hierarchy
def read_hierarchy(rtl, top):
    files = sorted(glob.glob(os.path.join(rtl, "**", "*.sv"), recursive=True))
    if not files:
        raise CheckError(f"no SystemVerilog files under {rtl}")
    children = {}
    for path in files:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            children[module.group(1)] = find_instances(module.group(2))
    if top not in children:
        raise CheckError(f"top module {top} not found under {rtl}")

    # walk down from the top
    paths = {}
    pending = [(top, "", [top])]
    while pending:
        module, path, stack = pending.pop()
        paths.setdefault(module, []).append(path)
        for child, instance in children.get(module, []):
            if child in stack:
                raise CheckError(f"recursive instantiation of {child} in {module}")
            pending.append((child, f"{path}.{instance}" if path else instance, stack + [child]))
    return paths, children


def find_instances(body):
    found = []
    for match in re.finditer(r"\b(rsld_\w+)\s*", body):
        position = match.end()
        if body.startswith("#", position):
            position = body.find("(", position)
            if position < 0:
                continue
            depth = 0
            while position < len(body):
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
                if depth == 0:
                    break
        instance = re.match(r"\s*(\w+)\s*\(", body[position:])
        if instance:
            found.append((match.group(1), instance.group(1)))
    return found


# measurements
def gray_skew(image, fifo, pointer, stage):
    stages = set(image.flip_flops_on_net(f"{fifo}.{stage}"))
    for index in range(64):
        stages.update(image.flip_flops_on_net(f"{fifo}.{stage}[{index}]"))
    if not stages:
        raise CheckError(f"{fifo}: no first synchronizer stage {stage} in the netlist")
    source_clock = None
    low = math.inf
    high = -math.inf
    for cell in sorted(stages):
        port = image.data_port(cell)
        source, source_port = image.driver.get(image.connection(cell, port), (None, None))
        if source is None or source_port != "Q" or not image.is_flip_flop(source):
            raise CheckError(f"{fifo}: {stage} flip-flop {cell} is not fed straight from a {pointer} flip-flop")
        clock = image.clock_of(source)
        if source_clock is None:
            source_clock = clock
        if clock != source_clock or clock == image.clock_of(cell):
            raise CheckError(f"{fifo}: {pointer} bits do not cross from one clock to another")
        arrival = image.arrival(cell, port, clock)
        if arrival is None:
            raise CheckError(f"{fifo}: no arrival for {cell}.{port} from {image.clock_name(clock)} in the report")
        low = min(low, arrival[0])
        high = max(high, arrival[1])
    destination_clock = image.clock_of(sorted(stages)[0])
    return {"figure": high - low, "bits": len(stages), "from": source_clock, "to": destination_clock,
            "note": f"{len(stages)} bits, {image.clock_name(source_clock)} to {image.clock_name(destination_clock)}"}


def fifo_memory(image, fifo, write_clock, read_clock):
    cells = [cell for cell in image.cells_under(fifo) if cell.startswith(f"{fifo}.memory")]
    blocks = [cell for cell in cells if image.cells[cell]["type"] == "DP16KD"]
    luts = [cell for cell in cells if image.cells[cell]["type"] == "TRELLIS_COMB"
            and image.cells[cell].get("parameters", {}).get("MODE") == "DPRAM"]
    if not blocks and not luts:
        raise CheckError(f"{fifo}: no DP16KD or LUT RAM memory in the netlist")
    figure = 0.0
    notes = []

    # check the block RAM clocks, whose read register sits inside the EBR
    for cell in blocks:
        clocks = {image.connection(cell, "CLKA"), image.connection(cell, "CLKB")}
        if clocks != {write_clock, read_clock}:
            raise CheckError(f"{fifo}: {cell} is not clocked by the write and read clocks")
    if blocks:
        notes.append(f"{len(blocks)} DP16KD")

    # follow the combinational LUT RAM read port to the read-side registers
    registers = set()
    for cell in luts:
        if image.connection(cell, "WCK") != write_clock:
            raise CheckError(f"{fifo}: LUT RAM {cell} is not written on the write clock")
        registers.update(endpoint for endpoint in image.forward_registers(image.connection(cell, "F"), depth=4)
                         if endpoint[1] in ("DI", "M"))
    if luts and not registers:
        raise CheckError(f"{fifo}: LUT RAM output reaches no register")
    for cell, port in sorted(registers):
        if image.clock_of(cell) != read_clock:
            raise CheckError(f"{fifo}: LUT RAM output reaches {cell}, which is not on the read clock")
        arrival = image.arrival(cell, port, read_clock)
        if arrival is None:
            raise CheckError(f"{fifo}: no arrival for {cell}.{port} in the report")
        figure = max(figure, arrival[1])
    if luts:
        notes.append(f"{len(luts)} LUT RAM cells, {len(registers)} read registers")
    return {"figure": figure, "note": ", ".join(notes)}


def first_stage(image, sync):
    stages = []
    for cell in image.cells_under(sync):
        if not image.is_flip_flop(cell):
            continue
        source, source_port = image.driver.get(image.connection(cell, image.data_port(cell)), (None, None))
        if source and source_port == "Q" and image.is_flip_flop(source) \
                and image.clock_of(source) != image.clock_of(cell):
            stages.append((cell, source))
    if len(stages) != 1:
        raise CheckError(f"{sync}: expected one first stage fed from another clock, found {len(stages)}")
    return stages[0]


def word_skew(image, scope, sync):
    stage, toggle = first_stage(image, sync)
    source_clock = image.clock_of(toggle)
    destination_clock = image.clock_of(stage)
    request = image.arrival(stage, image.data_port(stage), source_clock)
    if request is None:
        raise CheckError(f"{sync}: no arrival for the request at {stage} in the report")

    # follow the unit's source-clock registers into destination-clock registers
    def captured(cells):
        found = set()
        for cell in cells:
            found.update((target, port) for target, port in image.forward_registers(image.connection(cell, "Q"))
                         if image.is_flip_flop(target) and port in ("DI", "M", "CE")
                         and image.clock_of(target) == destination_clock)
        return found

    named = {cell for cell in image.registers_under(scope)
             if cell != toggle and image.clock_of(cell) == source_clock}
    endpoints = captured(named)

    # synthesis renames some word registers, so take every source-clock register that
    # reaches the same capture inputs
    sources = set()
    for target, port in endpoints:
        sources.update(cell for cell in image.backward_registers(target, port)
                       if image.clock_of(cell) == source_clock and cell != toggle)
    endpoints = captured(sources)
    if not endpoints:
        raise CheckError(f"{scope}: no word register crosses to {image.clock_name(destination_clock)}")

    # take the worst arrival from the source clock
    word = -math.inf
    unreported = set()
    for target, port in endpoints:
        arrival = image.arrival(target, port, source_clock)
        if arrival is None:
            unreported.add((target, port))
        else:
            word = max(word, arrival[1])
    note = (f"{len(sources)} word registers, {len(endpoints)} capture inputs, request {request[0]:.3f} ns, "
            f"{image.clock_name(source_clock)} to {image.clock_name(destination_clock)}")

    # nextpnr lists a net's endpoints for one launching clock only, so an input that mixes
    # clocks can lack its arrival. Use the worst path between the two clocks as its bound.
    if unreported:
        worst = image.worst_path(source_clock, destination_clock)
        if worst is None:
            target, port = sorted(unreported)[0]
            raise CheckError(f"{scope}: no arrival from {image.clock_name(source_clock)} at {target}.{port} "
                             f"and {len(unreported) - 1} more inputs, and no worst path between the clocks")
        word = max(word, worst)
        note += f", {len(unreported)} inputs bounded by the worst path {worst:.3f} ns"
    return {"figure": word - request[0], "from": source_clock, "to": destination_clock, "note": note,
            "registers": sources | {target for target, _ in endpoints}}


# outputs that a level may be sampled from without a register of its own
PIN_OUTPUTS = {"TRELLIS_IO": {"O"}, "IOLOGIC": {"INFF", "DI"}, "SIOLOGIC": {"INFF", "DI"},
               "EHXPLLL": {"LOCK"}, "DDRDLL": {"LOCK"}, "DDRDLLA": {"LOCK"}}


def level_source(image, sync):
    """What the first stage of a level synchronizer samples, as (accepted, text)."""
    stages = image.flip_flops_on_net(f"{sync}.stages[0]") or image.flip_flops_on_net(f"{sync}.stages")
    if len(stages) != 1:
        return False, f"{sync}: no first synchronizer stage {sync}.stages[0] in the netlist"
    stage = stages[0]
    port = image.data_port(stage)
    source, source_port = image.driver.get(image.connection(stage, port), (None, None)) if port else (None, None)
    if source is None:
        return False, f"{sync}: first stage {stage} has no driven data input"
    kind = image.cells[source]["type"]
    if image.is_flip_flop(source) and source_port == "Q":
        return True, "flip-flop"
    if source_port in PIN_OUTPUTS.get(kind, ()):
        return True, kind
    return False, f"{sync}: first stage {stage} samples {kind} {source}.{source_port}, not a register, pin or lock"


# one table row
def check_row(image, paths, children, row, bounds, claimed):
    full = []
    for module, instances in row["groups"]:
        if module not in paths:
            raise CheckError(f"unit {module} is not instantiated under the top module")
        for path in paths[module]:
            for instance in instances:
                full.append((module, path, instance, f"{path}.{instance}" if path else instance))
    for _, _, _, name in full:
        if not image.has_scope(name):
            raise CheckError(f"{name} not found in the netlist")

    # a level or pulse crosses soundly only from a register, a pin or a lock
    sources = []
    for module, path, instance, name in full:
        kinds = {child for child, label in children.get(module, []) if label == instance.split(".")[-1]}
        if kinds == {"rsld_sync_bit"}:
            sources.append(level_source(image, name))
        elif kinds == {"rsld_pulse_sync"}:
            sources.append(level_source(image, f"{name}.u_sync"))

    results = []
    for term, bound in row["terms"]:
        bound = bounds(term, bound)
        if term in ("pointer skew", "memory"):
            for module, path, instance, name in full:
                kinds = {child for child, label in children.get(module, []) if label == instance.split(".")[-1]}
                if kinds != {"rsld_async_fifo"}:
                    raise CheckError(f"{name} is not an rsld_async_fifo, so it has no {term}")
                write = gray_skew(image, name, "write pointer", "wr_gray_r0")
                read = gray_skew(image, name, "read pointer", "rd_gray_w0")
                expected = expected_bits(row["synchronizer"])
                for pointer in (write, read):
                    if expected and pointer["bits"] not in expected:
                        raise CheckError(f"{name}: {pointer['bits']} Gray bits, expected {sorted(expected)}")
                if term == "pointer skew":
                    results.append((name, "write pointer skew", write["figure"], bound, write["note"]))
                    results.append((name, "read pointer skew", read["figure"], bound, read["note"]))
                else:
                    memory = fifo_memory(image, name, write["from"], write["to"])
                    results.append((name, term, memory["figure"], bound, memory["note"]))
        else:
            if term == "word":
                if len(full) != 1:
                    raise CheckError(f"row at line {row['line']}: a word bound needs exactly one instance")
                module, _, instance, scope = full[0]
                expected = "rsld_bus_sync"
                sync = f"{scope}.u_req_sync"
            else:
                sync_name = "u_req_sync" if term == "request word" else "u_ack_sync"
                match = [entry for entry in full if entry[2] == sync_name]
                if len(match) != 1:
                    raise CheckError(f"row at line {row['line']}: a {term} bound needs the instance {sync_name}")
                module, scope, instance, sync = match[0]
                expected = "rsld_sync_bit"
            kinds = {child for child, label in children.get(module, []) if label == instance.split(".")[-1]}
            if kinds != {expected}:
                raise CheckError(f"{module} {instance} is not an {expected}, so it has no {term}")
            word = word_skew(image, scope, sync)
            results.append((scope, term, word["figure"], bound, word["note"]))
            claimed.update(word["registers"])
    return [name for _, _, _, name in full], results, sources


def unlisted_paths(image, scopes, claimed):
    """Cross-clock register paths that belong to no crossing of the table, by clock pair."""
    memo = {}

    def listed(cell):
        if cell not in memo:
            names = [cell, *image.names_of(image.connection(cell, "Q"))]
            memo[cell] = cell in claimed or any(name.startswith(scope + separator) for name in names
                                                for scope in scopes for separator in (".", "$"))
        return memo[cell]

    total = 0
    unlisted = {}
    for cell in image.cells:
        if not image.is_flip_flop(cell):
            continue
        clock = image.clock_of(cell)
        for port in ("DI", "M", "CE"):
            if image.connection(cell, port) is None:
                continue
            for source in image.backward_registers(cell, port):
                if image.clock_of(source) == clock:
                    continue
                total += 1
                if not listed(cell) and not listed(source):
                    pair = (image.clock_name(image.clock_of(source)), image.clock_name(clock))
                    unlisted.setdefault(pair, []).append(f"{source} to {cell}.{port}")
    return total, unlisted


def expected_bits(synchronizer):
    counts = set()
    match = re.search(r"asynchronous FIFO, (.*) words", synchronizer)
    if match:
        for text in re.findall(r"\d[\d,]*", match.group(1)):
            words = int(text.replace(",", ""))
            if words & (words - 1):
                raise CheckError(f"FIFO depth {words} is not a power of two")
            counts.add(words.bit_length())
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--report", required=True, help="report written by nextpnr --report --detailed-timing-report")
    parser.add_argument("--variant", required=True, choices=["range", "fast"])
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "specification.rst"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--top", default="rsld_top")
    parser.add_argument("--scale", type=float, default=1.0, help="multiply every bound")
    parser.add_argument("--bound", action="append", default=[], metavar="TERM=NS",
                        help="replace every bound of one term, for example 'pointer skew=0.5'")
    parser.add_argument("--verbose", action="store_true", help="print every figure of every row")
    args = parser.parse_args()

    # read the bound overrides
    overrides = {}
    for text in args.bound:
        term, _, value = text.partition("=")
        if term.strip() not in TERMS or not re.fullmatch(NUMBER, value.strip()):
            print(f"crossings: cannot parse --bound '{text}'", flush=True)
            sys.exit(1)
        overrides[term.strip()] = float(value)

    def bounds(term, bound):
        return overrides.get(term, bound * args.scale)

    # read the table, the hierarchy and the image
    try:
        rows = read_table(args.spec)
        print(f"crossings: {len(rows)} rows in {args.spec}, section {SECTION}", flush=True)
        paths, children = read_hierarchy(args.rtl, args.top)
        print(f"crossings: reading {args.routed} and {args.report}", flush=True)
        image = RoutedImage(args.routed, args.report)
    except (CheckError, ImageError) as error:
        print(f"crossings: FAIL {error}", flush=True)
        sys.exit(1)
    if args.scale != 1.0 or overrides:
        print(f"crossings: bounds scaled by {args.scale:g}, replaced {overrides or 'none'}", flush=True)

    # check each row
    failed = measured = found = skipped = 0
    scopes = set()
    claimed = set()
    print(f"{'result':7} {'line':>4}  {'from, to':22} {'instance':48} {'figure':>8} {'bound':>8} {'margin':>8}  term")
    for row in rows:
        other = "fast" if args.variant == "range" else "range"
        if re.search(rf"\b{other} only\b", row["signals"], flags=re.I):
            skipped += 1
            print(f"{'absent':7} {row['line']:>4}  {row['clocks']:22} {row['groups'][0][1][0]:48} "
                  f"{'':>8} {'':>8} {'':>8}  {other.capitalize()} only")
            continue
        try:
            names, results, sources = check_row(image, paths, children, row, bounds, claimed)
            scopes.update(names)
        except (CheckError, ImageError) as error:
            failed += 1
            print(f"{'FAIL':7} {row['line']:>4}  {row['clocks']:22} {error}", flush=True)
            continue

        # a level sampled through logic fails its row, whose paths still count as listed
        refused = [text for accepted, text in sources if not accepted]
        if refused:
            failed += 1
            for text in refused:
                print(f"{'FAIL':7} {row['line']:>4}  {row['clocks']:22} {text}", flush=True)
            continue
        kinds = [text for _, text in sources]
        label = names[0] + (f" +{len(names) - 1}" if len(names) > 1 else "")
        sampled = ""
        if kinds:
            sampled = ", sampled from " + ", ".join(f"{kinds.count(kind)} {kind}" for kind in sorted(set(kinds)))
        if not results:
            found += 1
            print(f"{'found':7} {row['line']:>4}  {row['clocks']:22} {label:48} "
                  f"{'':>8} {'':>8} {'':>8}  no bound{sampled}", flush=True)
            continue
        measured += 1
        worst = min(results, key=lambda result: result[3] - result[2])
        over = [result for result in results if result[2] > result[3]]
        failed += bool(over)
        print(f"{'FAIL' if over else 'ok':7} {row['line']:>4}  {row['clocks']:22} {label:48} "
              f"{worst[2]:8.3f} {worst[3]:8.3f} {worst[3] - worst[2]:8.3f}  {worst[1]}", flush=True)
        if args.verbose:
            for name, term, figure, bound, note in results:
                print(f"{'':7} {'':>4}  {'':22} {name:48} {figure:8.3f} {bound:8.3f} {bound - figure:8.3f}"
                      f"  {term} ({note})")

    # look for register paths between clocks that no row accounts for
    total, unlisted = unlisted_paths(image, scopes, claimed)
    for (source, destination), examples in sorted(unlisted.items()):
        failed += 1
        print(f"{'FAIL':7} {'':>4}  unlisted crossing from {source} to {destination}, {len(examples)} paths, "
              f"for example {examples[0]}", flush=True)
    print(f"crossings: {total} register paths between clocks, {sum(map(len, unlisted.values()))} outside "
          f"the listed crossings", flush=True)

    print(f"crossings: {len(rows)} rows, {measured} measured, {found} found without a bound, "
          f"{skipped} not in {args.variant}, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
