#!/usr/bin/env python3
# Run as: lanes16_equiv.py registers BASE.json CURRENT.json BASE_RTL CURRENT_RTL OUT
#     or: lanes16_equiv.py verdict JOB_DIR EXIT_STATUS
import glob
import json
import os
import re
import sys

WORD_CELLS = {
    "$and", "$or", "$xor", "$xnor", "$not", "$neg", "$pos", "$mux", "$pmux", "$bmux", "$demux",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul", "$div",
    "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$concat", "$slice", "$bweqx", "$bwmux",
    "$lut", "$sop", "$tribuf",
}
REGISTER_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
                  "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def fail(message):
    print(message)
    sys.exit(1)


def registers_of(json_file):
    design = json.load(open(json_file))["modules"]["zcmp"]
    names_by_bits = {}
    for name, net in design["netnames"].items():
        if not name.startswith(("$", "_")):
            names_by_bits.setdefault(tuple(net["bits"]), []).append(name)

    registers = []
    for cell_name, cell in design["cells"].items():
        kind = cell["type"]
        if kind in WORD_CELLS or not kind.startswith("$"):
            continue
        if kind not in REGISTER_CELLS:
            fail(f"{json_file}: cell {cell_name} of type {kind} is neither logic nor a known register")
        bits = tuple(cell["connections"]["Q"])
        names = sorted(names_by_bits.get(bits, []))
        if not names:
            fail(f"{json_file}: register {cell_name} ({len(bits)} bits) has no net of its own name")
        registers.append({"names": names, "width": len(bits), "kind": kind})
    return registers


def block_labels(rtl_dir):
    labels = set()
    for source in glob.glob(os.path.join(rtl_dir, "*.sv")):
        labels.update(re.findall(r"\bbegin\s*:\s*(\w+)", open(source).read()))
    return labels


def without_labels(name, labels):
    return ".".join(part for part in name.split(".") if re.sub(r"\[\d+\]$", "", part) not in labels)


def compare_registers(base_json, current_json, base_rtl, current_rtl, out_file):
    base = registers_of(base_json)
    current = registers_of(current_json)
    new_labels = block_labels(base_rtl) ^ block_labels(current_rtl)

    base_by_name = {}
    for register in base:
        for name in register["names"]:
            base_by_name[name] = register

    lines = []
    problems = []
    paired = set()
    unpaired_current = []
    for register in current:
        match = next((base_by_name[name] for name in register["names"] if name in base_by_name), None)
        if match is None:
            unpaired_current.append(register)
            continue
        if id(match) in paired:
            problems.append(f"two registers of the current RTL take the name {match['names'][0]}")
        paired.add(id(match))
        lines.append(f"same {register['width']} {register['names'][0]}")
        if (match["width"], match["kind"]) != (register["width"], register["kind"]):
            problems.append(f"{register['names'][0]} is {match['width']} bits {match['kind']} in "
                            f"release 1.5 and {register['width']} bits {register['kind']} now")

    # Names that differ only by a generate block of one release
    unpaired_base = [register for register in base if id(register) not in paired]
    base_by_stripped = {}
    for register in unpaired_base:
        for name in register["names"]:
            base_by_stripped[without_labels(name, new_labels)] = register
    renamed = 0
    for register in unpaired_current:
        match = next((base_by_stripped[without_labels(name, new_labels)] for name in register["names"]
                      if without_labels(name, new_labels) in base_by_stripped), None)
        if match is None or id(match) in paired:
            problems.append(f"{register['names'][0]} ({register['width']} bits) is only in the current RTL")
            continue
        paired.add(id(match))
        renamed += 1
        lines.append(f"generate {register['width']} {match['names'][0]} -> {register['names'][0]}")
        if match["width"] != register["width"]:
            problems.append(f"{register['names'][0]} changed width from {match['width']} bits")
    for register in base:
        if id(register) not in paired:
            problems.append(f"{register['names'][0]} ({register['width']} bits) is only in release 1.5")

    with open(out_file, "w") as out:
        out.write("".join(line + "\n" for line in sorted(lines)))
        out.write("".join(f"problem {problem}\n" for problem in problems))

    words = len(current)
    bits = sum(register["width"] for register in current)
    print(f"registers: {words} words and {bits} bits in the current RTL, {len(base)} words and "
          f"{sum(register['width'] for register in base)} bits in release 1.5, "
          f"{words - len(unpaired_current)} by the same name, "
          f"{renamed} renamed by a generate block")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"registers: {len(problems)} names or widths differ beyond generate blocks")


def check_verdict(job_dir, status):
    job = os.path.basename(job_dir.rstrip("/"))
    report_file = os.path.join(job_dir, "report.json")
    if not os.path.isfile(report_file):
        fail(f"{job}: exit {status} and no report")
    report = json.load(open(report_file))
    registers = report.get("registers") or {}
    designs = report.get("designs") or []
    problems = []
    if status != "0" or report.get("exit_code") != 0:
        problems.append(f"exit {status}")
    if report.get("verdict") != "EQUIVALENT":
        problems.append(f"verdict {report.get('verdict')}: {report.get('why', '')}")
    if (report.get("mode") or {}).get("strictness") != "strict":
        problems.append(f"claim is not strict: {report.get('claim', '')}")
    if registers.get("unpaired") != [0, 0]:
        problems.append(f"unpaired registers {registers.get('unpaired')}")
    for design in designs:
        points = design.get("compare_points", {})
        inputs = design.get("free_variables", {})
        if points.get("one_sided") or points.get("open") or points.get("broken") or inputs.get("one_sided"):
            problems.append(f"{design.get('role')}: one-sided, open or broken points")
    if len(designs) != 2:
        problems.append("report names no two designs")
    if problems:
        fail(f"{job}: NOT PROVED, " + "; ".join(problems))
    points = designs[0]["compare_points"]["collected"]
    seconds = report.get("resources", {}).get("wall_s", 0)
    print(f"{job}: EQUIVALENT, {registers.get('paired')} register bits paired, {points} golden compare "
          f"points, {seconds:.0f} s")
    for assumption in report.get("assumes", []):
        print(f"  assumes {assumption}")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "registers":
        compare_registers(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "verdict":
        check_verdict(*sys.argv[2:])
    else:
        fail("usage: lanes16_equiv.py registers BASE.json CURRENT.json BASE_RTL CURRENT_RTL OUT | "
             "verdict JOB_DIR EXIT_STATUS")
