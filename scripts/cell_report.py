#!/usr/bin/env python3
# Cell list and Vt report

import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLVT_LIMIT_PCT = 25.0
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
                "localparam", "genvar", "integer", "defparam"}


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read_approved(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the approved list {path}: {error}")
    names = set()
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not STANDARD.search(line) or " " in line:
            fail(f"{path}:{number}: not a cell name: {line!r}")
        names.add(line)
    if not names:
        fail(f"the approved list {path} is empty")
    return names


# Macros and hardened blocks named by the project's design files
def project_macros(root):
    names = set()
    for path in [root / "design.json", *sorted((root / "designs").glob("*.json"))]:
        try:
            design = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        names.update(design.get("macros", []))
        if path.parent.name == "designs":
            names.add(design["top"])
    return names


# Count leaf cells of a structural Verilog netlist, flattened from its top
def netlist_cells(path, top):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header, _, rest = body.partition(";")
        instances = Counter()
        for statement in rest.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in DECLARATIONS:
                continue
            found = re.match(r"(\\\S+|[A-Za-z_$][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
            if not found:
                fail(f"{path}: module {name}: cannot parse the statement {statement[:80]!r}")
            instances[found.group(1)] += 1
        modules[name] = instances
    if not modules:
        fail(f"{path}: no module")
    leftover = re.sub(r"\bmodule\s+(\\\S+|\w+).*?\bendmodule\b", " ", text, flags=re.S).strip()
    if leftover:
        fail(f"{path}: text outside any module: {leftover[:80]!r}")

    if top not in modules:
        used = {cell for instances in modules.values() for cell in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            fail(f"{path}: no module {top}, and the top is not clear among {roots}")
        top = roots[0]
    print(f"cell_report: {path}: {len(modules)} modules, top {top}")

    counts = Counter()

    def walk(module, factor, depth):
        if depth > 64:
            fail(f"{path}: the hierarchy under {top} is recursive")
        for cell, number in modules[module].items():
            if cell in modules:
                walk(cell, factor * number, depth + 1)
            else:
                counts[cell] += factor * number

    walk(top, 1, 0)
    return counts


# Count instances of an OpenROAD database by master
def database_cells(path):
    script = ("read_db {%s}\n"
              "foreach inst [[ord::get_db_block] getInsts] { puts \"CELL [[$inst getMaster] getName]\" }\n"
              "puts DONE\nexit\n") % Path(path).resolve()
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    finally:
        Path(handle.name).unlink()
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        fail(f"openroad could not read {path}: {result.stderr.strip()[-400:] or result.stdout.strip()[-400:]}")
    counts = Counter(line.split()[1] for line in lines if line.startswith("CELL "))
    print(f"cell_report: {path}: read by openroad")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check every standard-cell instance against the approved list and the Vt mix.")
    parser.add_argument("level", help="the level's module name (lookup_partition, firefinch_dfa)")
    parser.add_argument("design", help="structural Verilog netlist or OpenROAD .odb")
    parser.add_argument("approved", help="approved_cells.txt from scripts/cell_list.py")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path,
                        help="project root, for design.json and designs/*.json")
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args()

    approved = read_approved(args.approved)
    macros = project_macros(args.root)
    if args.design.endswith(".odb"):
        counts = database_cells(args.design)
    else:
        counts = netlist_cells(args.design, args.level)

    # Sort instances into standard, physical and macro cells
    standard, physical, blocks, unknown = Counter(), Counter(), Counter(), Counter()
    for cell, number in counts.items():
        if STANDARD.search(cell):
            (physical if cell.startswith(PHYSICAL) else standard)[cell] += number
        elif cell in macros:
            blocks[cell] += number
        else:
            unknown[cell] += number
    total = sum(standard.values())

    lines = [f"Cell report for {args.level}: {args.design}", ""]
    lines.append(f"{'Vt':6} {'instances':>10} {'percent':>8}")
    vt_counts = Counter()
    for cell, number in standard.items():
        vt_counts[VT_NAMES[STANDARD.search(cell).group(1)]] += number
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        if vt == "SRAM" and not vt_counts[vt]:
            continue
        share = 100.0 * vt_counts[vt] / total if total else 0.0
        lines.append(f"{vt:6} {vt_counts[vt]:10} {share:7.2f}%")
    lines.append(f"{'all':6} {total:10}")
    lines.append("")

    lines.append(f"{'cell':32} {'instances':>10} approved")
    for cell in sorted(standard):
        lines.append(f"{cell:32} {standard[cell]:10} {'yes' if cell in approved else 'NO'}")
    lines.append("")
    lines.append("Physical cells (not counted in the Vt mix)")
    for cell in sorted(physical):
        lines.append(f"{cell:32} {physical[cell]:10} {'yes' if cell in approved else 'NO'}")
    lines.append("")
    lines.append("Macros and hardened blocks")
    for cell in sorted(blocks):
        lines.append(f"{cell:32} {blocks[cell]:10}")
    lines.append("")

    # Judge the list and the SLVT share
    errors = []
    outside = sorted(cell for cell in list(standard) + list(physical) if cell not in approved)
    for cell in outside:
        errors.append(f"{cell} ({standard[cell] + physical[cell]} instances) is outside the approved list")
    for cell in sorted(unknown):
        errors.append(f"{cell} ({unknown[cell]} instances) is neither an ASAP7 cell nor a known macro")
    if total == 0:
        errors.append("no standard-cell instance")
    else:
        share = 100.0 * vt_counts["SLVT"] / total
        if share > SLVT_LIMIT_PCT:
            errors.append(f"SLVT is {share:.2f}% of standard-cell instances, above {SLVT_LIMIT_PCT:.0f}%")
    lines.extend(f"FAIL: {error}" for error in errors)
    lines.append(f"cell_report {args.level}: {'FAIL' if errors else 'PASS'}")

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report)
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"cell_report: error: {error}", file=sys.stderr)
        sys.exit(1)
