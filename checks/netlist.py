"""Structural netlists for the simulation checks"""

import os
import re
import subprocess
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []

    def count(self, pattern):
        return sum(1 for master, _ in self.instances if pattern.match(master))


def statements(body):
    """Split a module body into statements, keeping escaped names whole."""
    body = re.sub(r"//[^\n]*", "", body)
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    found = []
    current = []
    for token in re.finditer(r"\\\S*|;|[^\\;]+", body):
        if token.group(0) == ";":
            found.append("".join(current).strip())
            current = []
        else:
            current.append(token.group(0))
    rest = "".join(current).strip()
    if rest:
        raise NetlistError(f"text after the last statement: {rest[:80]!r}")
    return [s for s in found if s]


def read_netlists(paths):
    """Return the modules of structural Verilog files by name. Any statement that is not understood is an error."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        if "module" not in text:
            raise NetlistError(f"{path}: no module")
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, header, body = match.group(1), match.group(2) or "", match.group(3)
            module = Module(name)
            module.ports = [p.strip() for p in header.strip("()").split(",") if p.strip()]
            for statement in statements(body):
                word = statement.split(None, 1)[0]
                if word in ("input", "output", "inout"):
                    declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$",
                                           statement, re.S)
                    if not declaration:
                        raise NetlistError(f"{path}: {name}: unparsed declaration {statement[:80]!r}")
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                    for port in declaration.group(5).split(","):
                        module.directions[port.strip()] = declaration.group(1)
                        module.widths[port.strip()] = width
                elif word in KEYWORDS:
                    continue
                else:
                    instance = re.match(r"([\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
                    if not instance:
                        raise NetlistError(f"{path}: {name}: unparsed statement {statement[:80]!r}")
                    module.instances.append((instance.group(1), instance.group(2)))
            missing = [p for p in module.ports if p not in module.directions]
            if missing:
                raise NetlistError(f"{path}: {name}: ports without a direction: {' '.join(missing[:5])}")
            modules[name] = module
    if not modules:
        raise NetlistError("no module in " + " ".join(str(p) for p in paths))
    return modules


def masters(modules):
    return sorted({master for module in modules.values() for master, _ in module.instances if master not in modules})


def kit_models(model_dir):
    """Return the kit's cell models by name, each with its ports in order and their directions."""
    models = {}
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        raise NetlistError(f"no cell models in {model_dir}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            ports = [p.strip() for p in (header or "").split(",") if p.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            models[name] = (path, ports, directions)
    return models


def defined_modules(paths):
    return {name for path in paths for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)}


def cell_files(modules, model_dir, out, provided=()):
    """Return the cell model files for a design, with wrappers that give other thresholds the RVT model."""
    models = kit_models(model_dir)
    lines = ["// Cells of other thresholds on the RVT models, written by checks/netlist.py", ""]
    missing = []
    for master in masters(modules):
        if master in models or master in provided:
            continue
        match = STANDARD_CELL.match(master)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base not in models:
            missing.append(master)
            continue
        _, ports, directions = models[base]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{p}({p})" for p in ports)
        lines.append(f"  {base} model ({connections});" if ports else f"  {base} model ();")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise NetlistError(f"no simulation model for {len(missing)} cells: {' '.join(missing[:8])}")
    wrappers = Path(out) / "thresholds.v"
    wrappers.write_text("\n".join(lines))
    files = sorted({str(path) for path, _, _ in models.values()})
    return files + [str(wrappers)]


def simulate(command, files, out, log_name):
    """Run the simulator on a file list; return its exit status and log text."""
    listing = Path(out) / f"{log_name}.f"
    listing.write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    log = Path(out) / f"{log_name}.log"
    full = command.split() + [str(listing.resolve())]
    print(f"  running: {' '.join(full)}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(full, stdout=handle, stderr=subprocess.STDOUT, cwd=out, env=os.environ).returncode
    return status, log.read_text(errors="replace")


def fail(label, text):
    print(f"{label}: FAIL, {text}", flush=True)
    sys.exit(1)
