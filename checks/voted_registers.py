#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRATCH = os.path.join(ROOT, "build", "checks")
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LIBS = [
    f"{PDK}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{PDK}/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib",
    f"{PDK}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]
VOTED_MODULE = "tmr_register"
COPIES = ("copy0", "copy1", "copy2")
FLOP_MASTER = re.compile(r"sg13g2_s?df")
COPY_NAME = re.compile(r"^(?P<path>.+)\.(?P<copy>copy[012])(?:\[(?P<bit>\d+)\])?(?:\$.*)?$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
TIMEOUT = 600


def fail(message):
    print(f"voted_registers: FAIL: {message}")
    sys.exit(1)


def run(command, what):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError as error:
        fail(f"{what}: {error}")
    except subprocess.TimeoutExpired:
        fail(f"{what} took over {TIMEOUT} s")
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"{what} exited with {result.returncode}")


# NETLIST
def read_netlist(path):
    """Return {module: [(master, name, connections)]} of a structural netlist."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read netlist: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for body in re.split(r"\bendmodule\b", text)[:-1]:
        module = None
        for statement in re.findall(r"((?:\\\S+\s|[^;\\])*);", body):
            words = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(.*)$", statement, re.S)
            if not words:
                continue
            master, name, rest = words.groups()
            if master == "module":
                module = name
                modules[module] = []
            elif module and master not in KEYWORDS and rest.startswith("("):
                modules[module].append((master, name.lstrip("\\"), rest))
        if module is None:
            fail(f"{path}: text outside a module or a module without a header")
    if not modules:
        fail(f"no module in {path}")
    return modules


def netlist_from_database(odb):
    os.makedirs(SCRATCH, exist_ok=True)
    level = os.path.basename(os.path.dirname(os.path.abspath(odb)))
    netlist = os.path.join(SCRATCH, f"{level}_{os.path.basename(odb)[:-4]}_voted.v")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=SCRATCH, delete=False) as script:
        script.write(f"read_db {{{os.path.abspath(odb)}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script.name], "openroad write_verilog")
    os.unlink(script.name)
    return netlist


# RTL
def voted_bits(top, blackboxes):
    """Return {(path, copy, bit)} for every copy bit of every voted register under top."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    for library in KIT_LIBS:
        if not os.path.exists(library):
            fail(f"no kit Liberty {library}")
    os.makedirs(SCRATCH, exist_ok=True)
    elaborated = os.path.join(SCRATCH, f"{top}_voted_rtl.json")
    options = " ".join(f"--blackboxed-module {name}" for name in sorted(blackboxes))
    script = "\n".join(
        [f"read_liberty -lib {library}" for library in KIT_LIBS]
        + [f"read_slang --keep-hierarchy --top {top} {options} {' '.join(files)}",
           f"hierarchy -top {top}",
           f"write_json -noscopeinfo {elaborated}"])
    if os.path.exists(elaborated):
        os.unlink(elaborated)
    run(["yosys", "-q", "-p", script], "yosys read_slang")
    with open(elaborated) as handle:
        design = json.load(handle)["modules"]

    bits = set()
    pending = [("", top)]
    while pending:
        prefix, module = pending.pop()
        if module not in design:
            fail(f"module {module} is missing from the elaborated RTL")
        for name, cell in design[module]["cells"].items():
            child = cell["type"]
            path = prefix + name
            if child.split("$")[0] == VOTED_MODULE:
                netnames = design[child]["netnames"]
                for copy in COPIES:
                    width = len(netnames[copy]["bits"])
                    bits |= {(path, copy, bit) for bit in range(width)}
            elif child in design and not design[child]["attributes"].get("blackbox"):
                pending.append((path + ".", child))
    return bits


def flatten(modules, top):
    """Return [(master, path, connections)] of the leaf cells under top, with instance paths."""
    cells = []
    pending = [("", top)]
    while pending:
        prefix, module = pending.pop()
        for master, name, connections in modules[module]:
            if master in modules:
                pending.append((f"{prefix}{name}.", master))
            else:
                cells.append((master, prefix + name, connections))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Compare the voted register copies in a netlist with the RTL.")
    parser.add_argument("netlists", nargs="+",
                        help="structural Verilog (or an .odb to write it from): the top's, then the netlists of the "
                             "blocks that it instantiates")
    parser.add_argument("--top", help="the netlist's top module (default: the one that nothing instantiates)")
    arguments = parser.parse_args()

    paths = []
    modules = {}
    for path in arguments.netlists:
        if path.endswith(".odb"):
            if not os.path.exists(path):
                fail(f"no database {path}")
            path = netlist_from_database(path)
        for module, cells in read_netlist(path).items():
            if module in modules:
                fail(f"module {module} is defined twice in {', '.join(arguments.netlists)}")
            modules[module] = cells
        paths.append(path)
    netlists = " ".join(paths)

    instantiated = {master for cells in modules.values() for master, _, _ in cells}
    tops = sorted(set(modules) - instantiated)
    if arguments.top:
        top = arguments.top
    elif len(tops) == 1:
        top = tops[0]
    else:
        fail(f"{len(tops)} modules that nothing instantiates in {netlists}: {', '.join(tops)}")
    if top not in modules:
        fail(f"top module {top} not found in {netlists}")
    cells = flatten(modules, top)

    # Hardened blocks that stand as cells in the netlist are left out of the RTL count too.
    masters = {master for master, _, _ in cells}
    blackboxes = {master for master in masters if not master.startswith(("sg13g2_", "RM_IHPSG13_"))}
    expected = voted_bits(top, blackboxes)

    found = collections.Counter()
    unconnected = []
    for master, name, connections in cells:
        match = COPY_NAME.match(name)
        if not match or not FLOP_MASTER.match(master):
            continue
        key = (match["path"], match["copy"], int(match["bit"] or 0))
        found[key] += 1
        if not re.search(r"\.Q\s*\(\s*[^\s)]", connections):
            unconnected.append(name)

    missing = sorted(expected - set(found))
    extra = sorted(set(found) - expected)
    registers = {path for path, _, _ in expected}
    print(f"voted_registers: {top}: {len(registers)} voted registers, {len(expected) // 3} bits, "
          f"{len(expected)} copy flops expected from the RTL")
    print(f"voted_registers: {netlists}: {sum(found.values())} copy flops found")
    for master, name, _ in modules[top]:
        if master in modules:
            inside = [key for key in expected if key[0].startswith(name + ".")]
            present = sum(1 for key in inside if key in found)
            print(f"voted_registers:   {name} ({master}): {present} of {len(inside)}")
    if blackboxes:
        print(f"voted_registers: left out as hardened blocks: {', '.join(sorted(blackboxes))}")

    problems = []
    for register, copy, bit in missing[:20]:
        problems.append(f"  missing  {register}.{copy}[{bit}]")
    for register, copy, bit in extra[:20]:
        problems.append(f"  not in the RTL  {register}.{copy}[{bit}]")
    problems += [f"  Q open  {name}" for name in unconnected[:20]]
    if missing or extra or unconnected:
        print("\n".join(problems))
        fail(f"{len(missing)} copy flops missing or merged, {len(extra)} not in the RTL, {len(unconnected)} with Q open")
    if not expected:
        print(f"voted_registers: PASS: {top} has no voted register outside its hardened blocks")
    else:
        print(f"voted_registers: PASS: all {len(expected)} copies present as separate flops")


if __name__ == "__main__":
    main()
