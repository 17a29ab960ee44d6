import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TOP = "layton_emb"
# The two modes of every release, and the test modes that release 2.1 adds
MODES = ("func", "shift", "capture", "at_speed")
BASE_MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = {
    "input_setup": ("input", "max", "input setup"),
    "input_hold": ("input", "min", "input hold"),
    "output_setup": ("output", "max", "output setup"),
    "output_hold": ("output", "min", "output hold"),
}
PAIR_CHECKS = {"max": "in-out setup", "min": "in-out hold"}

# PER-PORT QUERY
PORT_QUERY = f"""
source {{{ROOT / "scripts" / "port_figures.tcl"}}}
"""

WRAPPER_TCL = r"""
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $top
source $constraints
# Propagated, the clock reaches the model through the port driver as it reaches the block's tree in
# the block's own timing. The model's arcs hold the insertion.
set_propagated_clock [all_clocks]
""" + PORT_QUERY


class Failure(Exception):
    pass


def flow_setting(config, name):
    command = ["make", "--no-print-directory", "-s", "-f", str(FLOW_HOME / "Makefile"), f"DESIGN_CONFIG={config}", f"print-{name}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    except FileNotFoundError:
        raise Failure("make not found on PATH")
    for line in result.stdout.splitlines():
        if line.startswith(f"{name}: "):
            return line.split(": ", 1)[1].split()
    raise Failure(f"cannot read {name} from {config}")


def mode_constraints(pairs):
    constraints = {mode: ROOT / "constraints" / f"{mode}.sdc" for mode in MODES}
    for pair in pairs:
        mode, _, path = pair.partition("=")
        if mode not in MODES or not path:
            raise Failure(f"--sdc {pair} is not MODE=FILE with a mode of {MODES}")
        constraints[mode] = Path(path).resolve()
    return constraints


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def require(path, what):
    if not Path(path).is_file():
        raise Failure(f"{what} {path} not found")
    return Path(path).resolve()


def openroad():
    found = shutil.which("openroad")
    if found is None:
        raise Failure("openroad not found on PATH")
    return found


def run_openroad(script, log, threads=3):
    with open(log, "w") as stream:
        result = subprocess.run([openroad(), "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                                stdout=stream, stderr=subprocess.STDOUT)
    output = Path(log).read_text(errors="replace")
    if result.returncode != 0 or not re.search(r"^DONE$", output, flags=re.M):
        raise Failure(f"openroad stopped with status {result.returncode} (see {log})")
    return output


# LIBRARIES
# The kit's clock gate carries a condition on its clock arc that OpenSTA never finds true once the
# test enable is held at 1, which leaves every register behind a gate unclocked in shift mode.
# Sessions read a copy of the sequential libraries without it.
GATE_CONDITION = re.compile(r'\n *when : "\(ENA\) \+ \(!ENA \* SE\)";')


def corner_libraries(config, corner, folder):
    libraries = []
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for library in flow_setting(Path(config).resolve(), f"{corner.upper()}_LIB_FILES"):
        library = require(library, "Liberty")
        if "_SEQ_" in library.name:
            text, count = GATE_CONDITION.subn("", library.read_text(errors="replace"))
            if count == 0:
                raise Failure(f"no clock gate condition found in {library}")
            library = folder / library.name
            library.write_text(text)
        libraries.append(library)
    return libraries


# ABSTRACT
def read_lef(path):
    macro = None
    units = None
    pins = {}
    obstructions = {}
    stack = []
    pin = None
    layer = None
    for number, raw in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        context = stack[-1] if stack else None
        if keyword == "END":
            if len(words) == 2 and words[1] == "LIBRARY" and not stack:
                break
            if not stack:
                raise Failure(f"{path}:{number}: END outside any section")
            stack.pop()
            layer = None
            continue
        if context is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                stack.append("UNITS")
                continue
            if keyword == "MACRO":
                if macro is not None:
                    raise Failure(f"{path}:{number}: a second macro {words[1]}")
                macro = {"name": words[1], "size": None}
                stack.append("MACRO")
                continue
        elif context == "UNITS":
            if keyword == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
                continue
        elif context == "MACRO":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "ORIGIN":
                if [float(word) for word in words[1:3]] != [0.0, 0.0]:
                    raise Failure(f"{path}:{number}: origin {' '.join(words[1:3])} is not 0 0")
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                stack.append("PIN")
                continue
            if keyword == "OBS":
                stack.append("OBS")
                continue
        elif context == "PIN":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if keyword == "USE":
                pin["use"] = words[1]
                continue
            if keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT":
                stack.append("PORT")
                continue
        elif context in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 5 and layer is not None:
                box = tuple(float(word) for word in words[1:])
                if context == "PORT":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
                continue
        raise Failure(f"{path}:{number}: cannot read '{line}'")
    if stack:
        raise Failure(f"{path}: {stack[-1]} section not closed")
    if macro is None or macro["size"] is None or units is None:
        raise Failure(f"{path}: no macro with a size, or no database units")
    if macro["name"] != TOP:
        raise Failure(f"{path}: macro {macro['name']}, expected {TOP}")
    scale = lambda value: round(value * units)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(scale(value) for value in box)) for layer, box in pin["shapes"]]
    obstructions = {layer: [tuple(scale(value) for value in box) for box in boxes] for layer, boxes in obstructions.items()}
    width, height = (scale(value) for value in macro["size"])
    return {"width": width, "height": height, "units": units, "pins": pins, "obstructions": obstructions}


# WRAPPER
def write_wrapper(lef, path):
    buses = {}
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            raise Failure(f"pin {name} has direction {pin['direction']}")
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
        if match is None:
            raise Failure(f"pin name {name} is neither a scalar nor a bus bit")
        base, index = match.group(1), match.group(2)
        buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if buses[base]["direction"] != pin["direction"]:
            raise Failure(f"bus {base} has bits of both directions")
        buses[base]["bits"].append(None if index is None else int(index))
    declarations = []
    connections = []
    for base, bus in sorted(buses.items()):
        bits = bus["bits"]
        if bits == [None]:
            width = ""
        elif None not in bits and sorted(bits) == list(range(len(bits))):
            width = f"[{len(bits) - 1}:0] "
        else:
            raise Failure(f"bus {base} has bits {sorted(bit for bit in bits if bit is not None)}, not 0 to N-1")
        declarations.append(f"  {bus['direction'].lower()} {width}{base};")
        connections.append(f"    .{base}({base})")
    path.write_text(f"module {TOP}_wrapper (\n  " + ",\n  ".join(sorted(buses)) + "\n);\n" + "\n".join(declarations)
                    + f"\n\n  {TOP} u_{TOP} (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    return f"{TOP}_wrapper"


# PORT BUDGETS
# The block's budgets count from a reference register's clock arrival. The wrapper has no registers,
# so its budgets carry that register's late arrival for setup and its early arrival for hold. The
# wrapper takes no derate: the model is compared as the chip reads it, before the chip's own OCV.
def read_budgets(sdc):
    lines = []
    joined = ""
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if not joined:
            start = number
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        lines.append((start, (joined + line).strip()))
        joined = ""
    if joined:
        raise Failure(f"{sdc}:{start}: the last line goes on past the end of the file")
    references = {}
    kept = []
    for number, line in lines:
        if not line or line.startswith("#"):
            continue
        reference = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line)
        delay = re.fullmatch(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (-?[\d.]+) (\[get_ports .*\]|\$\w+)", line)
        if reference:
            references[reference.group(1)] = reference.group(2)
            kept.append(("reference", reference.group(1), reference.group(2)))
        elif delay:
            command, variable, side, value, ports = delay.groups()
            if variable not in references:
                raise Failure(f"{sdc}:{number}: ${variable} is not a clock reference")
            kept.append(("delay", command, variable, side, float(value), ports))
        elif re.match(r"(create_clock|set_clock_uncertainty|set_load|set_driving_cell|set_case_analysis) ", line):
            kept.append(("copy", line))
        elif re.match(r"(set_timing_derate|set_max_delay|set_false_path) ", line):
            continue
        elif re.fullmatch(r"source \S+", line):
            sourced = Path(line.split()[1])
            if not sourced.is_file():
                raise Failure(f"{sdc}:{number}: {sourced} not found")
            if re.search(r"^\s*set_(input|output)_delay\b", sourced.read_text(errors="replace"), flags=re.M):
                raise Failure(f"{sdc}:{number}: {sourced} sets port delays of its own")
        elif re.fullmatch(r"set \w+ .*|lappend \w+ .*|for \{.*\{|\}", line):
            kept.append(("copy", line))
        else:
            raise Failure(f"{sdc}:{number}: cannot place '{line}' among the port budgets")
    if not references or not any(item[0] == "delay" for item in kept):
        raise Failure(f"{sdc}: no port budget measured from a clock reference")
    return references, kept


def write_budgets(kept, offsets, path):
    references = {item[1]: item[2] for item in kept if item[0] == "reference"}
    out = []
    for item in kept:
        if item[0] == "copy":
            out.append(item[1])
        elif item[0] == "reference":
            out.append(f"set {item[1]} {{-clock {item[2]}}}")
        else:
            command, variable, side, value, ports = item[1:]
            offset = offsets[references[variable]][side]
            shifted = value + offset if command == "set_input_delay" else value - offset
            out.append(f"{command} {{*}}${variable} -{side} {shifted:.3f} {ports}")
    path.write_text("\n".join(out) + "\n")


# PORT FIGURES
def read_references(output, log):
    offsets = {}
    for clock, pin, late, early in re.findall(r"^REFERENCE (\S+) (\S+) (\S+) (\S+)$", output, flags=re.M):
        try:
            offsets[clock] = {"max": float(late), "min": float(early), "pin": pin}
        except ValueError:
            raise Failure(f"no clock arrival at the reference register of {clock} (see {log})")
    return offsets


def read_ports(output, log):
    """Port figures {port: {"direction", "max", "min"}} and pair figures {(from, to): {"max", "min"}},
    with None where there is no path."""
    def number(word):
        if word == "INF":
            return None
        try:
            value = float(word)
        except ValueError:
            raise Failure(f"cannot read the figure '{word}' (see {log})")
        return None if abs(value) > 1e9 else value

    ports = {}
    for line in re.findall(r"^PORT .*$", output, flags=re.M):
        words = line.split()
        if len(words) != 9:
            raise Failure(f"cannot read '{line}' (see {log})")
        name, direction = words[1], words[2]
        figures = {"direction": direction, "max": number(words[3]), "min": number(words[4])}
        arrivals = [number(word) for word in words[5:]]
        if direction == "input":
            # With no path from the port, the slack reads as the port's own arrival.
            for side, candidates in (("max", arrivals[0:2]), ("min", arrivals[2:4])):
                value = figures[side]
                if value is not None and any(arrival is not None and abs(abs(value) - abs(arrival)) < 1e-3
                                             for arrival in candidates):
                    figures[side] = None
        ports[name] = figures
    pairs = {}
    for line in re.findall(r"^PAIR .*$", output, flags=re.M):
        words = line.split()
        if len(words) != 5:
            raise Failure(f"cannot read '{line}' (see {log})")
        pairs[words[1], words[2]] = {"max": number(words[3]), "min": number(words[4])}
    if not ports:
        raise Failure(f"no port figures (see {log})")
    return ports, pairs


def model_pairs(library):
    """The (input, output) pairs that a combinational arc of the Liberty model joins."""
    text = Path(library).read_text(errors="replace")
    pairs = []
    heads = list(re.finditer(r'\n    pin\("([^"]+)"\) \{', text))
    for index, head in enumerate(heads):
        body = text[head.end():heads[index + 1].start() if index + 1 < len(heads) else len(text)]
        for source in re.findall(r'related_pin : "([^"]+)";\s*(?:timing_sense : \w+;\s*)?timing_type : combinational;', body):
            if (source, head.group(1)) not in pairs:
                pairs.append((source, head.group(1)))
    return pairs


def wrapper_ports(model, lef, sdc, offsets, config, corner, work, tag):
    """Times the model in a wrapper under the block's budgets; returns its port and pair figures."""
    work = Path(work)
    libraries = [library for library in flow_setting(Path(config).resolve(), f"{corner.upper()}_LIB_FILES")
                 if not Path(library).name.startswith("fake")]
    tech_lef = require(flow_setting(Path(config).resolve(), "TECH_LEF")[0], "technology LEF")
    cell_lef = require(flow_setting(Path(config).resolve(), "SC_LEF")[0], "cell LEF")
    netlist = work / f"{TOP}_wrapper_{tag}.v"
    top = write_wrapper(read_lef(lef), netlist)
    references, kept = read_budgets(sdc)
    if set(offsets) != set(references.values()):
        raise Failure(f"reference arrivals given for {', '.join(sorted(offsets)) or 'no clock'}, "
                      f"the budgets need {', '.join(sorted(references.values()))}")
    constraints = work / f"wrapper_{tag}.sdc"
    write_budgets(kept, offsets, constraints)
    script = work / f"wrapper_{tag}.tcl"
    script.write_text(
        f"set lefs {tcl_list([tech_lef, cell_lef, require(lef, 'abstract')])}\n"
        f"set libraries {tcl_list(libraries + [require(model, 'Liberty')])}\n"
        f"set netlist {{{netlist}}}\n"
        f"set top {top}\n"
        f"set constraints {{{constraints}}}\n"
        f"set pairs {tcl_list(' '.join(pair) for pair in model_pairs(model))}\n" + WRAPPER_TCL)
    log = work / f"wrapper_{tag}.log"
    output = run_openroad(script, log, threads=1)
    return read_ports(output, log)
