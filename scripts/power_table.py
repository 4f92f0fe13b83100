#!/usr/bin/env python3
# ============================================================================
# power_table.py : power datasheet section from the power check
# ============================================================================

import argparse
import hashlib
import json
import os
import re

from check_common import CheckError, run_main

RUNS = ("full", "idle", "partial")
RUN_NAMES = {"full": "full load", "idle": "idle", "partial": "partial"}
RAILS = ("VDD", "VSS")


# ============================================================================
# Inputs
# ============================================================================
def read_log(path):
    figures = {}
    with open(path) as handle:
        text = handle.read()
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)\s*$", text, re.M):
        if name in figures:
            raise CheckError(f"{path}: figure {name} appears twice")
        figures[name] = value
    spef = re.search(r"^SPEF top (\S+) block (\S+)\s*$", text, re.M)
    if not spef:
        raise CheckError(f"{path}: the run read no extracted parasitics")
    verdict = re.findall(r"^(PASS|FAIL): (.*)$", text, re.M)
    if not verdict:
        raise CheckError(f"{path}: the check ended without a PASS or FAIL line")
    return figures, (spef.group(1), spef.group(2))


def number(figures, name, log):
    if name not in figures:
        raise CheckError(f"{log}: no figure {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise CheckError(f"{log}: figure {name} is '{figures[name]}', not a number")


def plan_rules(path):
    """IR budget, memory rule and section numbers from the specification."""
    with open(path) as handle:
        text = handle.read()
    sections = dict((title.strip(), index) for index, title in re.findall(r"^(\d+)\. (.+)\n=+\s*$", text, re.M))
    flat = " ".join(text.split())
    rules = {
        "budget_pct": r"may reach ([\d.]+) % per rail at ([\d.]+) times the full-load power",
        "split": r"split as ([\d.]+) % in the tile and ([\d.]+) % in the top",
        "memory_mw": r"Each memory counts as ([\d.]+) mW",
    }
    found = {}
    for key, pattern in rules.items():
        match = re.search(pattern, flat)
        if not match:
            raise CheckError(f"{path}: no sentence matching '{pattern}'")
        found[key] = [float(value) for value in match.groups()]
    for title in ("Power grid", "Power"):
        if title not in sections:
            raise CheckError(f"{path}: no section '{title}'")
    return {
        "budget_pct": found["budget_pct"][0],
        "scale": found["budget_pct"][1],
        "share_pct": {"tsort_tile": found["split"][0], "tsort": found["split"][1]},
        "memory_mw": found["memory_mw"][0],
        "grid_section": sections["Power grid"],
        "power_section": sections["Power"],
    }


def signoff_ir(path):
    """Verdict, power and drop of each rail from a sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    try:
        checks = report["checks"]
        power_mw = float(report["figures"]["power_mw"])
        items = {item["name"]: item for item in checks["ir"]["items"]}
        status = checks["ir"]["status"]
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path}: no IR drop or power figure ({error})")
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"] if item else "")
        if not match:
            raise CheckError(f"{path}: cannot read the drop on {rail}")
        drops[rail] = (float(match.group(1)), float(match.group(2)), float(match.group(3)))
    return {"verdict": report.get("verdict"), "status": status, "power_mw": power_mw, "drops": drops}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def spef_note(paths):
    """How the typical-corner parasitics relate to the other corners' files."""
    same = True
    for path in paths:
        folder = os.path.dirname(path)
        others = [os.path.join(folder, name) for name in ("SS.spef", "FF.spef")]
        if os.path.basename(path) != "TT.spef" or not all(os.path.isfile(other) for other in others):
            raise CheckError(f"{path}: not a TT.spef beside SS.spef and FF.spef of a sign-off run")
        if any(digest(other) != digest(path) for other in others):
            same = False
    if same:
        return ("The kit has one set of RC extraction rules, so sign-off extracts each level once and "
                "writes the same parasitics for SS, TT and FF. The typical corner reads that extraction "
                "(TT.spef of each level).")
    return "The typical corner reads sign-off's typical-corner extraction (TT) of each level."


# ============================================================================
# Output
# ============================================================================
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def title(text, mark="="):
    return f"{text}\n{mark * len(text)}"


def mw(value):
    return f"{value:,.3f}"


def ns(value):
    return f"{value:,.2f}".rstrip("0").rstrip(".")


def wrap(text, width=79):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the power check on the final netlists")
    parser.add_argument("--plan", required=True, help="the specification")
    parser.add_argument("--signoff", nargs=2, action="append", metavar=("LEVEL", "REPORT"), required=True)
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--partial-max-pct", type=float, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--target", required=True, help="make target that writes the file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--previous", nargs=2, metavar=("RUN", "LOG"),
                        help="an earlier release's power check log, shown beside this run")
    args = parser.parse_args()

    for path in [args.log, args.plan] + [report for _, report in args.signoff]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    levels = dict(args.signoff)
    if sorted(levels) != ["tsort", "tsort_tile"]:
        raise CheckError("--signoff needs the reports of tsort_tile and tsort")

    figures, spef = read_log(args.log)
    plan = plan_rules(args.plan)
    ir = {level: signoff_ir(path) for level, path in levels.items()}

    def get(name):
        return number(figures, name, args.log)

    copies = int(get("power_full_tile_copies"))
    memories = int(get("power_full_memory_count"))
    for run in RUNS:
        if int(get(f"power_{run}_tile_copies")) != copies or int(get(f"power_{run}_memory_count")) != memories:
            raise CheckError(f"{args.log}: the {run} run counts other tile copies or memories than full load")
    rule_mw = memories * plan["memory_mw"]

    parts = {}
    for run in RUNS:
        part = {name: get(f"power_{run}_{name}") for name in
                ("from_ns", "to_ns", "std_mw", "memory_mw", "tiles_std_mw", "top_std_mw", "clock_mw",
                 "tiles_clock_mw", "top_clock_mw", "total_mw", "pins", "annotated_pins", "annotated_pct",
                 "unannotated_ports", "unannotated_cell_pins", "drivers_without_parasitics")}
        part["tiles"] = [get(f"power_{run}_tile{index}_std_mw") for index in range(copies)]
        parts[run] = part
    ratio = {"idle": get("power_idle_pct"), "partial": get("power_partial_pct")}
    limit = {"idle": args.idle_max_pct, "partial": args.partial_max_pct}

    full = parts["full"]
    grid = plan["grid_section"]
    cite = f"Jolieta-TSORT Specification, section {plan['power_section']}"
    out = []

    # ------------------------------------------------------------------------
    # Heading and conditions
    # ------------------------------------------------------------------------
    out.append(f".. Generated by scripts/power_table.py through 'make {args.target}' from the\n"
               f"   power check's log and both levels' sign-off reports. Do not edit by hand.")
    heading = "Jolieta-TSORT Power"
    out.append(f"{'=' * (len(heading) + 4)}\n{heading}\n{'=' * (len(heading) + 4)}")
    out.append(wrap(
        f"The block's power is taken on the final netlists of both levels with their extracted "
        f"parasitics, at the typical corner, for the three workloads of the {cite}. Every figure "
        f"below comes from run {args.run}, a build of commit {args.commit}."))

    out.append(title("1. Conditions"))
    out.append(wrap(
        "Each workload runs on the bench with the final netlists and the kit's cell models, without cell "
        "delays, so glitches are not counted. Switching activity is recorded over the window of the "
        "workload and annotated pin by pin in a power session with the typical Liberty views of the cells "
        "and the memory."))
    out.append(wrap(spef_note(spef)))
    out.append("The windows and the annotated pins of each workload are listed below.")
    traffic = {"full": "every group at full rate",
               "idle": "every tile empty, no requests",
               "partial": "groups 0 and 4 at full rate"}
    rows = []
    for run in RUNS:
        part = parts[run]
        rows.append([RUN_NAMES[run], traffic[run], f"{ns(part['from_ns'])} to {ns(part['to_ns'])}",
                     ns(part["to_ns"] - part["from_ns"]), f"{int(part['annotated_pins']):,}",
                     f"{part['annotated_pct']:.2f}"])
    out.append(table(["Workload", "Traffic", "Window (ns)", "Length (ns)", "Annotated pins", "Share (%)"],
                     rows))
    ports = int(full["unannotated_ports"])
    cells = int(full["unannotated_cell_pins"])
    note = (f"The share is taken of all {int(full['pins']):,} pins. In the full-load run the pins without "
            f"activity are {ports:,} ports of the block and {cells:,} cell pins.")
    if cells == 0:
        note = (f"The share is taken of all {int(full['pins']):,} pins. In the full-load run the only pins "
                f"without activity are the block's {ports:,} ports, because activity is recorded inside "
                f"the block.")
    out.append(wrap(note + f" In the power session {int(full['drivers_without_parasitics']):,} drivers "
                    f"carry no extracted parasitics."))

    # ------------------------------------------------------------------------
    # Power by part
    # ------------------------------------------------------------------------
    out.append(title("2. Power by part"))
    out.append(wrap(
        f"The power of each part in each workload is given below in mW. Tile k is the copy of group k. "
        f"The clock network rows are the clock group of the power report, the cells whose every output "
        f"carries a clock, and are part of the standard cells. The memory has a typical-only view, so its own figure is an "
        f"estimate. For the IR budget each memory counts as {plan['memory_mw']:g} mW "
        f"(Jolieta-TSORT Specification, section {grid})."))
    rows = []
    for index in range(copies):
        rows.append([f"tile {index}"] + [mw(parts[run]["tiles"][index]) for run in RUNS])
    labels = [
        ("tiles, sum", "tiles_std_mw"),
        ("top, own cells", "top_std_mw"),
        ("standard cells", "std_mw"),
        ("clock network, tiles", "tiles_clock_mw"),
        ("clock network, top", "top_clock_mw"),
        ("clock network, both levels", "clock_mw"),
        (f"memories, {memories}, model (estimate)", "memory_mw"),
    ]
    for label, key in labels:
        rows.append([label] + [mw(parts[run][key]) for run in RUNS])
    rows.append([f"memories, {memories} x {plan['memory_mw']:g} mW (IR rule)"] + [mw(rule_mw)] * len(RUNS))
    rows.append(["total, memories by model"] + [mw(parts[run]["total_mw"]) for run in RUNS])
    rows.append(["total, memories by rule"] + [mw(parts[run]["std_mw"] + rule_mw) for run in RUNS])
    out.append(table(["Part"] + [RUN_NAMES[run] for run in RUNS], rows))

    # ------------------------------------------------------------------------
    # Targets
    # ------------------------------------------------------------------------
    out.append(title("3. Standard-cell targets"))
    out.append(wrap(
        f"The idle and partial workloads are judged on standard cells alone, as a share of full load "
        f"({cite}). The shares are listed below."))
    rows = []
    for run in ("idle", "partial"):
        result = "met" if ratio[run] <= limit[run] else "missed"
        rows.append([RUN_NAMES[run], mw(parts[run]["std_mw"]), mw(full["std_mw"]), f"{ratio[run]:.2f}",
                     f"at most {limit[run]:g}", result])
    out.append(table(["Workload", "Standard cells (mW)", "Full load (mW)", "Share (%)", "Target (%)",
                      "Result"], rows))

    # ------------------------------------------------------------------------
    # IR drop
    # ------------------------------------------------------------------------
    out.append(title("4. IR drop"))
    target_mw = plan["scale"] * (full["std_mw"] + rule_mw)
    out.append(wrap(
        f"Static IR drop may reach {plan['budget_pct']:g} % per rail at {plan['scale']:g} times the "
        f"full-load power, with each memory at {plan['memory_mw']:g} mW (Jolieta-TSORT Specification, "
        f"section {grid}). The power of that target is derived below."))
    rows = [
        ["standard cells, full load", mw(full["std_mw"])],
        [f"memories, {memories} x {plan['memory_mw']:g} mW", mw(rule_mw)],
        ["full-load power", mw(full["std_mw"] + rule_mw)],
        [f"target power, {plan['scale']:g} x full load", mw(target_mw)],
    ]
    out.append(table(["Figure", "Power (mW)"], rows))

    total_share = sum(plan["share_pct"].values())
    busiest = max(full["tiles"])
    level_power = {"tsort_tile": plan["scale"] * busiest, "tsort": target_mw}
    level_name = {"tsort_tile": "tile", "tsort": "top"}
    out.append(wrap(
        f"Sign-off gives each level's static drop at the power of its own run. Static drop is linear in "
        f"current, so the drop is scaled to the target power, taking the current to spread as "
        f"in sign-off. The scaled figures are estimates. The tile is scaled to {plan['scale']:g} times its busiest copy at full load. The "
        f"budget is split as {plan['share_pct']['tsort_tile']:g} % (tile) and "
        f"{plan['share_pct']['tsort']:g} % (top) at full-load power, so each share at the target is "
        f"that part of {plan['budget_pct']:g} %. The drop and power of each sign-off run, the target "
        f"power and the scaled drop are listed below."))
    rows = []
    scaled = {}
    for level in ("tsort_tile", "tsort"):
        share = plan["budget_pct"] * plan["share_pct"][level] / total_share
        for rail in RAILS:
            drop = ir[level]["drops"][rail][0]
            scaled[level, rail] = drop * level_power[level] / ir[level]["power_mw"]
            rows.append([level_name[level], rail, f"{drop:.3f}", mw(ir[level]["power_mw"]),
                         mw(level_power[level]), f"{scaled[level, rail]:.3f}", f"{share:.2f}",
                         "met" if scaled[level, rail] <= share else "missed"])
    for rail in RAILS:
        both = scaled["tsort_tile", rail] + scaled["tsort", rail]
        rows.append(["both levels", rail, f"{ir['tsort_tile']['drops'][rail][0] + ir['tsort']['drops'][rail][0]:.3f}",
                     "", "", f"{both:.3f}", f"{plan['budget_pct']:.2f}",
                     "met" if both <= plan["budget_pct"] else "missed"])
    out.append(table(["Level", "Rail", "Drop (%)", "Power (mW)", "Target (mW)", "Scaled (%)", "Budget (%)",
                      "Result"], rows))
    verdicts = {level: "passed" if ir[level]["status"] == "pass" else f"ended '{ir[level]['status']}'"
                for level in ir}
    limits = {level: max(limit for _, limit, _ in ir[level]["drops"].values()) for level in ir}
    out.append(wrap(
        f"The sign-off drops come from the IR check of each level's sign-off, which {verdicts['tsort_tile']} "
        f"at the tile against {limits['tsort_tile']:g} % and {verdicts['tsort']} at the top against "
        f"{limits['tsort']:g} %, each at the power of its own run."))

    # ------------------------------------------------------------------------
    # Earlier release
    # ------------------------------------------------------------------------
    if args.previous:
        previous_run, previous_log = args.previous
        if not os.path.isfile(previous_log):
            raise CheckError(f"missing input {previous_log}")
        before, _ = read_log(previous_log)
        out.append(title(f"5. Beside run {previous_run}"))
        out.append(wrap(
            f"The standard-cell power of each part is listed below beside that of run {previous_run}, "
            f"measured by the same check with the same workloads, windows, annotation and corner, in mW."))
        rows = []
        for label, key in labels[:6]:
            for run in RUNS:
                old = number(before, f"power_{run}_{key}", previous_log)
                new = parts[run][key]
                rows.append([label, RUN_NAMES[run], mw(old), mw(new), f"{new - old:+.3f}",
                             f"{100.0 * (new - old) / old:+.1f}" if old else ""])
        out.append(table(["Part", "Workload", previous_run, args.run, "Change (mW)", "Change (%)"], rows))

    with open(args.out, "w") as handle:
        handle.write("\n\n".join(out) + "\n")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    run_main(main)
