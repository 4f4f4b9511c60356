#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"ERROR: {message}")


def write_if_changed(path, text):
    # An unchanged file keeps its time, so that make does not rerun the layout stage for it.
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


# SETTINGS
def read_settings(settings):
    script = f"""source {{{settings}}}
foreach pin $eco_endpoints {{ puts "endpoint $pin" }}
dict for {{master count}} $spare_cluster {{ puts "spare $master $count" }}
foreach {{group patterns clusters}} $spare_groups {{ puts "clusters $group $clusters" }}
puts "threads $threads"
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        fail(f"tclsh could not read {settings}: {result.stderr.strip()}")
    endpoints, spares, clusters, threads = [], {}, 0, 0
    for line in result.stdout.splitlines():
        kind, *values = line.split()
        if kind == "endpoint":
            endpoints.append(values[0])
        elif kind == "spare":
            spares[values[0]] = int(values[1])
        elif kind == "clusters":
            clusters += int(values[1])
        elif kind == "threads":
            threads = int(values[0])
        else:
            fail(f"unread line from the settings: {line}")
    if not endpoints or not spares or not clusters or threads < 1:
        fail(f"{settings} names no ECO endpoints, spare masters, spare clusters or threads")
    return endpoints, spares, clusters, threads


# LIBERTY
class Cell:
    def __init__(self, name, text, header):
        self.name = name
        self.text = text
        self.header = header
        self.directions = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            direction = re.search(r"direction\s*:\s*(\w+)", text[pin.end():])
            self.directions[pin.group(1)] = direction.group(1) if direction else "unknown"
        self.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", text))
        self.outputs = [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        if not starts:
            fail(f"{path} holds no cell")
        header = text[:starts[0].start()]
        ends = [match.start() for match in starts[1:]] + [text.rstrip().rindex("}")]
        for match, end in zip(starts, ends):
            cells.setdefault(match.group(1), Cell(match.group(1), text[match.start():end], header))
    return cells


def write_liberty(path, name, cells):
    header = re.sub(r"library\s*\(\s*\"?[\w.]+\"?\s*\)", f"library ({name})", cells[0].header, count=1)
    text = header + "".join(cell.text.rstrip() + "\n\n" for cell in cells) + "}\n"
    write_if_changed(path, text)


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} holds assign statements, which the cone walk does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "inout", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins.strip(), re.S):
            connections[pin] = net.strip().lstrip("\\").strip()
        instances[name] = (master, connections)
    return ports, instances


# CONE
def input_cone(endpoints, ports, instances, cells):
    drivers = {}
    for name, (master, connections) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell.outputs:
            if connections.get(pin):
                drivers[connections[pin]] = (name, pin)
    endpoint_nets = []
    for endpoint in endpoints:
        name, _, pin = endpoint.rpartition("/")
        if name not in instances:
            fail(f"endpoint {endpoint}: no instance {name} in the netlist")
        net = instances[name][1].get(pin)
        if not net:
            fail(f"endpoint {endpoint}: pin {pin} is not connected")
        endpoint_nets.append(net)

    cone, boundary = [], {}
    seen = set()
    pending = list(endpoint_nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            fail(f"the cone reads the constant {net}, which the spares cannot drive")
        if ports.get(net) == "input":
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            fail(f"net {net} of the cone has no driver among the cells of the Liberty given")
        name, pin = drivers[net]
        master, connections = instances[name]
        cell = cells[master]
        if cell.sequential:
            if not master.startswith("DFF"):
                fail(f"the cone reaches {name}/{pin} of {master}, which is no flop and no gate")
            boundary[net] = ("flop", f"{name} {pin}")
            continue
        cone.append(name)
        for input_pin, direction in cell.directions.items():
            if direction == "input" and connections.get(input_pin):
                pending.append(connections[input_pin])
    return endpoint_nets, sorted(cone), boundary


def write_cone(path, endpoint_nets, cone, boundary, instances):
    names = {}
    for index, net in enumerate(sorted(boundary)):
        names[net] = f"in{index}"

    def alias(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = []
    for name in cone:
        master, connections = instances[name]
        pins = ", ".join(f".{pin}({alias(net)})" for pin, net in sorted(connections.items()) if net)
        lines.append(f"  {master} c{len(lines)} ({pins});")
    inputs = [names[net] for net in sorted(boundary)]
    outputs = [f"out{index}" for index in range(len(endpoint_nets))]
    drivers = [alias(net) for net in endpoint_nets]
    wires = sorted(set(names.values()) - set(inputs))
    text = f"module eco_cone ({', '.join(inputs + outputs)});\n"
    text += "".join(f"  input {name};\n" for name in inputs)
    text += "".join(f"  output {name};\n" for name in outputs)
    text += "".join(f"  wire {name};\n" for name in wires)
    text += "\n".join(lines) + "\n"
    text += "".join(f"  assign {output} = {driver};\n" for output, driver in zip(outputs, drivers))
    text += "endmodule\n"
    write_if_changed(path, text)
    return {names[net]: descriptor for net, descriptor in boundary.items()}


# MAPPING
def run(command, threads, folder, log):
    words = [word.replace("{threads}", str(threads)) for word in shlex.split(command)]
    result = subprocess.run(words, cwd=folder, capture_output=True, text=True)
    text = result.stdout + result.stderr
    (folder / log).write_text(text)
    return result.returncode, text


def map_cone(models_command, map_command, out, threads, model_cells, spare_gates):
    if model_cells:
        write_liberty(out / "cone_models.lib", "eco_cone_models", model_cells)
        status, text = run(models_command, threads, out, "models.log")
        if status:
            fail(f"synthesis wrote no models of the cone cells (exit {status}, see {out}/models.log)")
    else:
        write_if_changed(out / "cone_models.v", "")

    status, text = run(map_command, threads, out, "map.log")
    errors = "\n".join(line for line in text.splitlines() if line.startswith("ERROR"))
    if status and "MAP-001" in errors:
        fail(f"synthesis found no mapping of the cone onto the spare gates {' '.join(spare_gates)}:\n{errors}")
    if status:
        fail(f"synthesis failed on the cone (exit {status}, see {out}/map.log):\n{errors or text[-2000:]}")


# EQUIVALENCE
# The equivalence checker refuses paths through links and inputs in its working folder, so the
# proof runs in the real folder with copies of its inputs one folder below.
def prove(prove_command, out, threads, outputs):
    folder = out.resolve() / "equiv"
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in").mkdir(parents=True)
    for name in ("cone.v", "mapped.v", "cone_cells.lib", "spare_cells.lib"):
        shutil.copy(out / name, folder / "in" / name)
    status, text = run(prove_command, threads, folder, "equiv.log")
    if status:
        fail(f"the equivalence checker did not prove the mapped cone equal to the synthesized one "
             f"(exit {status}, only 0 passes; see {folder}/equiv.log):\n{text[-2000:]}")
    report = json.loads((folder / "report.json").read_text())
    compared = report.get("comparison", {}).get("compare_points_compared")
    if report.get("verdict") != "EQUIVALENT" or compared != outputs:
        fail(f"{folder}/report.json says {report.get('verdict')} on {compared} of {outputs} cone outputs")
    return f"{report['verdict']} on {compared} outputs ({report['mode']['strictness']})"


def read_mapped(path, boundary, endpoints, spare_cells):
    module = json.loads(Path(path).read_text())["modules"]["eco_cone"]
    bit_names = {}
    for port, details in module["ports"].items():
        if details["direction"] == "input":
            bit_names[details["bits"][0]] = port
    cells = []
    for name, details in module["cells"].items():
        if details["type"] not in spare_cells:
            fail(f"the patch needs {details['type']} ({name}), which is no spare master")
        cells.append((name, details))

    # Cells are numbered from the boundary towards the endpoints, so the patch reads in signal order.
    ordered, driven = [], set(bit_names)
    while cells:
        ready = [cell for cell in cells if all(
            bit in driven for pin, bits in cell[1]["connections"].items()
            if spare_cells[cell[1]["type"]].directions[pin] == "input" for bit in bits)]
        if not ready:
            fail(f"{path} holds a loop or an undriven input")
        ready.sort(key=lambda cell: cell[0])
        for cell in ready:
            ordered.append(cell)
            cells.remove(cell)
            for pin, bits in cell[1]["connections"].items():
                if spare_cells[cell[1]["type"]].directions[pin] == "output":
                    driven.update(bits)

    net_names = dict(bit_names)
    lines = []
    for index, (_, details) in enumerate(ordered):
        pins = []
        for pin, bits in sorted(details["connections"].items()):
            bit = bits[0]
            if isinstance(bit, str):
                fail(f"pin {pin} of a {details['type']} is tied to {bit}, which the spares cannot drive")
            if bit not in net_names:
                net_names[bit] = f"eco_net{len(net_names) - len(bit_names)}"
            pins.append(f"{pin}={net_names[bit]}")
        lines.append(f"cell eco_cell{index} {details['type']} {' '.join(pins)}")
    for index, endpoint in enumerate(endpoints):
        bit = module["ports"][f"out{index}"]["bits"][0]
        if isinstance(bit, str) or bit not in net_names:
            fail(f"endpoint {endpoint} is driven by a constant in the mapped cone")
        lines.append(f"endpoint {endpoint} {net_names[bit]}")
    inputs = [f"input {name} {boundary[name][0]} {boundary[name][1]}"
              for name in sorted(boundary, key=lambda name: int(name[2:]))]
    return inputs + lines, collections.Counter(details["type"] for _, details in ordered)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--out", required=True, help="folder for the run-time Liberty and the patch")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lib", action="append", required=True, help="the kit's Liberty, once a file")
    parser.add_argument("--models-command", required=True, help="writes cone_models.v from cone_models.lib")
    parser.add_argument("--map-command", required=True, help="maps cone.v onto spare_cells.lib into mapped.json")
    parser.add_argument("--prove-command", required=True, help="proves in/mapped.v equal to in/cone.v into report.json")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    endpoints, spares, clusters, threads = read_settings(args.settings)
    cells = read_liberty(args.lib)
    missing = [master for master in spares if master not in cells]
    if missing:
        fail(f"spare masters {' '.join(missing)} are not in the Liberty given")
    spare_gates = {master: cells[master] for master in spares if not cells[master].sequential}

    ports, instances = read_netlist(args.netlist)
    endpoint_nets, cone, boundary = input_cone(endpoints, ports, instances, cells)
    print(f"cone of {len(endpoints)} endpoints: {len(cone)} cells, {len(boundary)} boundary inputs")
    boundary_names = write_cone(out / "cone.v", endpoint_nets, cone, boundary, instances)
    cone_masters = sorted({instances[name][0] for name in cone})
    write_liberty(out / "cone_cells.lib", "eco_cone_cells", [cells[master] for master in cone_masters])
    write_liberty(out / "spare_cells.lib", "eco_spare_cells", list(spare_gates.values()))

    model_cells = [cells[master] for master in cone_masters if master not in spare_gates]
    map_cone(args.models_command, args.map_command, out, threads, model_cells, spare_gates)
    lines, needed = read_mapped(out / "mapped.json", boundary_names, endpoints, spare_gates)
    print(f"equivalence of the mapped cone: {prove(args.prove_command, out, threads, len(endpoints))}")
    for master, count in sorted(needed.items()):
        if count > spares[master] * clusters:
            fail(f"the patch needs {count} {master}, and the {clusters} clusters hold {spares[master] * clusters}")
    header = f"# Written by flow/eco_patch.py from {args.netlist}; cells {sum(needed.values())}\n"
    changed = write_if_changed(out / "eco_patch.txt", header + "\n".join(lines) + "\n")
    for master, count in sorted(needed.items()):
        print(f"  {count:3d} {master}")
    print(f"patch of {sum(needed.values())} spare gates {'written to' if changed else 'unchanged in'} {out / 'eco_patch.txt'}")


if __name__ == "__main__":
    main()
