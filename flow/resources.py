#!/usr/bin/env python3
"""Resources of the shell and the core after synthesis, against the budget."""

import argparse
import json
import os
import sys

# budget per unit: LUTs (None: 900 a lane), EBR and multipliers as (Range, Fast)
BUDGET = {
    "rsld_capture":    (2500, (4, 2), (0, 0)),
    "rsld_scene":      (4000, (12, 12), (2, 2)),
    "rsld_refstream":  (3500, (16, 16), (2, 2)),
    "rsld_correlator": (None, (105, 79), (102, 114)),
    "rsld_peak":       (4500, (4, 4), (8, 8)),
    "rsld_output":     (5000, (14, 11), (0, 0)),
}
TOTAL = {"range": (52600, 157, 114), "fast": (56200, 126, 126)}


def cells_of(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    total = {}
    for module in modules.values():
        for kind, count in module["num_cells_by_type"].items():
            if not kind.startswith("$paramod") and not kind.startswith("\\"):
                total[kind] = total.get(kind, 0) + count
    return total


def figures(cells):
    return (cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0), 4 * cells.get("TRELLIS_DPR16X4", 0),
            cells.get("TRELLIS_FF", 0), cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0),
            cells.get("MULT18X18D", 0), cells.get("EHXPLLL", 0))


def row(label, values, budget=""):
    return (f"{label:22s} {values[0]:7d} {values[1]:7d} {values[2]:7d} {values[3]:5d} {values[4]:5d} "
            f"{values[5]:4d}   {budget}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True, choices=["range", "fast"])
    parser.add_argument("--shell", required=True)
    parser.add_argument("--core", required=True)
    parser.add_argument("--ooc", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    column = 0 if args.variant == "range" else 1
    lanes = 34 if args.variant == "range" else 38

    lines = [f"Resources of the {args.variant} variant after synthesis (synth_ecp5 -nowidelut).",
             "LUT is LUT4 plus 2 per CCU2C. LUTRAM is 4 LUTs per DPR16X4, listed apart.", "",
             f"{'part':22s} {'LUT':>7s} {'LUTRAM':>7s} {'FF':>7s} {'EBR':>5s} {'MULT':>5s} {'PLL':>4s}   budget"]
    shell = figures(cells_of(args.shell))
    core = figures(cells_of(args.core))
    both = tuple(a + b for a, b in zip(shell, core))
    lines.append(row("shell", shell))
    lines.append(row("core", core))
    luts, ebrs, dsps = TOTAL[args.variant]
    lines.append(row("design", both, f"{luts} LUT, {ebrs} EBR, {dsps} MULT; device 83,640 / 208 / 156"))

    # units synthesized alone, when the out-of-context run has been made
    if args.ooc and os.path.isdir(args.ooc):
        lines += ["", "Units synthesized alone (out-of-context run):"]
        for unit, (unit_luts, unit_ebrs, unit_dsps) in BUDGET.items():
            path = os.path.join(args.ooc, f"{unit}_{args.variant}", "stat.json")
            if not os.path.isfile(path):
                lines.append(f"{unit:22s} not run")
                continue
            unit_luts = unit_luts if unit_luts is not None else 900 * lanes
            lines.append(row(unit, figures(cells_of(path)),
                             f"{unit_luts}/{unit_ebrs[column]}/{unit_dsps[column]}"))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
