#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tkinter
from pathlib import Path

TOP = "doris_ido"
DIE_UM = (237.384, 170.910)
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# planned edge of each port, first match wins, and the layers of each edge
PLANNED_EDGES = (("rx_", "west"), ("axi_", "east"), ("", "south"))
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SUPPLY_LAYER = "M9"
EDGE_REACH_UM = 0.5

WNS_TOLERANCE_PS = 1.0
REFERENCE_TOLERANCE_PS = 0.15
CHECK_TOLERANCE_PS = 1.0
# the model lumps the wire from an output's driver to its pin into the driver's load, which on a
# long wire leaves the model early by more than the other arcs' tolerance
DELAY_TOLERANCE_PS = 16.0
SESSION_TIMEOUT_S = 1800

# sign-off's figures that the plain session must give again: mode, corner, kind, report key. In
# shift mode the kit's clock gates pass no clock while their test enable is held, so a plain
# session leaves the gated registers untimed and its figures are shown beside sign-off's only
SIGNOFF_FIGURES = tuple(("func", corner, kind, f"{kind}_slack_func_{corner}_ns") for corner in CORNERS
                        for kind in ("setup", "hold")) + \
                  (("shift", "SS", "setup", "setup_slack_shift_SS_ns"), ("shift", "FF", "hold", "hold_slack_shift_FF_ns"))


class Results:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def item(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)
        return ok

    def note(self, name, text):
        print(f"note  {name}: {text}", flush=True)


def view_files(views):
    files = {"lef": f"{TOP}.lef", "netlist": f"{TOP}.v", "spef": f"{TOP}.spef", "gds": f"{TOP}.gds",
             "macros": "macros.json", "memory_list": "memory_list.py"}
    files.update({f"sdc_{mode}": f"{TOP}_{mode}.sdc" for mode in MODES})
    files.update({f"lib_{corner}": f"{TOP}_{corner.lower()}.lib" for corner in CORNERS})
    return {key: views / name for key, name in files.items()}


def netlist_declarations(path):
    text = path.read_text()
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {TOP}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;",
                                                module.group(2), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    listed = {name.strip() for name in module.group(1).split(",")}
    declared = {name.split("[")[0] for name in ports}
    if listed != declared:
        raise ValueError(f"port list and declarations differ: {sorted(listed ^ declared)[:5]}")
    return ports, re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?\S+\s*;", module.group(2), re.M)


def model_top(declarations, path):
    names = [declaration.split()[-1].rstrip(";") for declaration in declarations]
    lines = [f"module {TOP}_model_top ({', '.join(names)});"]
    lines += [f"  {declaration.strip()}" for declaration in declarations]
    lines += [f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def model_constraints(handoff_sdc, root, path):
    lines = []
    for command in sdc_commands(handoff_sdc, root):
        if command[0] in ("create_clock", "set_load"):
            words = [f"[{word}]" if re.match(r"(get|all)_", word) else word for word in command]
            lines.append(" ".join(words))
    if not any(line.startswith("create_clock") for line in lines):
        raise ValueError(f"no clock in {handoff_sdc}")
    lines.append("set_propagated_clock [all_clocks]")
    path.write_text("\n".join(lines) + "\n")


def lef_macro(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, pin_body, end = match.groups()
        if end != name:
            raise ValueError(f"PIN {name} ends with END {end}")
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else "",
                      "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def planned_edge(port):
    return next(edge for prefix, edge in PLANNED_EDGES if port.startswith(prefix))


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    touching = {"west": x1 <= EDGE_REACH_UM, "east": x2 >= width - EDGE_REACH_UM,
                "south": y1 <= EDGE_REACH_UM, "north": y2 >= height - EDGE_REACH_UM}
    return {edge for edge, touches in touching.items() if touches}


def check_lef(results, lef, ports):
    size, pins = lef_macro(lef)
    results.item("lef/size", all(abs(a - b) < 0.0005 for a, b in zip(size, DIE_UM)),
                 f"{size[0]:.3f} x {size[1]:.3f} um, die {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f} um")

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    results.item("lef/pins", not missing and not extra,
                 f"{len(signal)} signal pins for {len(ports)} netlist ports"
                 + (f"; missing {' '.join(missing[:8])}" if missing else "")
                 + (f"; not in the netlist {' '.join(extra[:8])}" if extra else ""))

    misplaced = []
    for name in sorted(set(ports) & set(signal)):
        edge = planned_edge(name)
        shapes = signal[name]["shapes"]
        if not shapes or not any(layer in EDGE_LAYERS[edge] and edge in edge_of(box, size) for layer, box in shapes):
            found = ", ".join(f"{layer} {'/'.join(sorted(edge_of(box, size))) or 'inside'}" for layer, box in shapes)
            misplaced.append(f"{name} ({found or 'no shape'})")
        wrong = {"input": "INPUT", "output": "OUTPUT"}.get(ports[name]) != signal[name]["direction"]
        if wrong:
            misplaced.append(f"{name} direction {signal[name]['direction']}, netlist {ports[name]}")
    results.item("lef/edges", not misplaced,
                 f"{len(misplaced)} pins off their planned edge, layer or direction"
                 + (f": {'; '.join(misplaced[:6])}" if misplaced else " (rx_* west and axi_* east on M4 or M6,"
                    " the others south on M5 or M7)"))

    supplies = {pin["use"]: (name, pin) for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    texts = []
    ok = set(supplies) == {"POWER", "GROUND"}
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            texts.append(f"no {use} pin")
            continue
        name, pin = supplies[use]
        layers = {layer for layer, box in pin["shapes"]}
        widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for layer, box in pin["shapes"]})
        ok &= layers == {SUPPLY_LAYER}
        texts.append(f"{name} {len(pin['shapes'])} shapes on {' '.join(sorted(layers))}, "
                     f"{' '.join(f'{width:g}' for width in widths)} um wide")
    results.item("lef/supply", ok, "; ".join(texts))
    return size, signal


def layer_map(kit):
    text = (kit / "KLayout" / "asap7.lyt").read_text()
    mapped = dict(re.findall(r"'(M\d\.(?:LABEL|PIN)) : (\d+/\d+)'", text))
    if not mapped:
        raise ValueError("no metal label or pin layers in the kit's asap7.lyt")
    return mapped


def check_gds(results, gds, kit, ports, lef_pins):
    import klayout.db as db

    mapped = layer_map(kit)
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell for cell in layout.top_cells() if cell.name == TOP]
    if not tops:
        return results.item("gds/pins", False, f"no top cell {TOP}")
    top = tops[0]

    labels = {}
    pin_boxes = {}
    for key, pair in mapped.items():
        layer, datatype = (int(number) for number in pair.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        metal, kind = key.split(".")
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((metal, (shape.text.x * layout.dbu,
                                                                         shape.text.y * layout.dbu)))
            elif kind == "PIN":
                box = shape.bbox()
                pin_boxes.setdefault(metal, []).append((box.left * layout.dbu, box.bottom * layout.dbu,
                                                        box.right * layout.dbu, box.top * layout.dbu))

    def inside(point, box):
        return box[0] - 0.001 <= point[0] <= box[2] + 0.001 and box[1] - 0.001 <= point[1] <= box[3] + 0.001

    def overlap(one, other):
        return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]

    missing = []
    for name in sorted(ports):
        edge = planned_edge(name)
        shapes = [(layer, box) for layer, box in lef_pins.get(name, {}).get("shapes", []) if layer in EDGE_LAYERS[edge]]
        labelled = any(metal == layer and inside(point, box)
                       for metal, point in labels.get(name, []) for layer, box in shapes)
        drawn = any(overlap(box, pin_box) for layer, box in shapes for pin_box in pin_boxes.get(layer, []))
        if not (labelled or drawn):
            missing.append(name)
    results.item("gds/pins", not missing,
                 f"{len(ports) - len(missing)} of {len(ports)} ports have a label or pin shape on their LEF pin's "
                 f"shape and layer" + (f"; not so: {' '.join(missing[:8])}" if missing else ""))

    supply = {name: {metal for metal, point in labels.get(name, [])} for name in ("VDD", "VSS")}
    results.item("gds/supply", all(layers == {SUPPLY_LAYER} for layers in supply.values()),
                 "; ".join(f"{name} labels on {' '.join(sorted(layers)) or 'no layer'}" for name, layers in supply.items()))


# liberty groups as (kind, arguments, attributes, children)
def liberty_parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 1:close] if word != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group()
                    children.append((name, arguments, inner_attributes, inner_children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return attributes, children

    attributes, children = group()
    if len(children) != 1 or children[0][0] != "library":
        raise ValueError("not one library group")
    return children[0]


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


def model_arcs(path):
    library = liberty_parse(path.read_text())
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [TOP]:
        raise ValueError(f"expected one cell {TOP}")
    pins = {}

    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1][0]] = child
            elif child[0] == "bus":
                walk(child)

    walk(cells[0])
    return library, pins


def port_facts(path):
    facts = {"ports": {}, "references": {}, "wns": {}, "unannotated": []}
    ended = False
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "port":
            facts["ports"][words[1]] = {"direction": words[2], "values": [float_or_none(word) for word in words[3:11]]}
        elif words[0] == "reference":
            facts["references"][words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "wns":
            facts["wns"][words[1]] = (float(words[2]), words[3], words[4])
        elif words[0] in ("annotation", "model"):
            facts[words[0]] = words[1]
        elif words[0] == "unannotated":
            facts["unannotated"].append(words[1])
        elif words[0] == "end":
            ended = True
        else:
            raise ValueError(f"unknown line '{line}'")
    if not ended:
        raise ValueError("the session's facts end early")
    return facts


def float_or_none(word):
    try:
        value = float(word)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def run_session(views, mode, corner, session, macro_libs, out, log):
    facts = out / f"facts_{mode}_{corner}_{session}.tsv"
    facts.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_VIEWS=str(views), HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
                       HANDOFF_SESSION=session, HANDOFF_FACTS=str(facts), HANDOFF_MACRO_LIBS=" ".join(macro_libs),
                       HANDOFF_MODEL_TOP=str(out / "model_top.v"), HANDOFF_MODEL_SDC=str(out / "model_top.sdc"))
    script = Path(__file__).with_suffix(".tcl")
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                timeout=SESSION_TIMEOUT_S).returncode
    errors = [line for line in log.read_text().splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if status or errors:
        raise RuntimeError(f"sta exited {status}: {'; '.join(errors[:3]) or 'see ' + str(log)}")
    return port_facts(facts)


# the SDC commands of a file, with the queries as text and each reference pin as the mean arrival
def sdc_commands(path, root):
    interpreter = tkinter.Tcl()
    interpreter.eval("""
        set ::commands {}
        proc record {args} {
          set at [lsearch -exact $args -reference_pin]
          if {$at >= 0} { lset args [expr {$at + 1}] {mean arrival} }
          lappend ::commands $args
        }
        foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                         set_clock_transition set_propagated_clock set_timing_derate set_case_analysis
                         set_driving_cell set_input_transition set_load set_input_delay set_output_delay
                         set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
                         set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units
                         source} {
          proc $command {args} "record $command {*}\\$args"
        }
        foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                       all_inputs all_outputs all_clocks all_registers} {
          proc $query {args} "return \\[list $query {*}\\$args\\]"
        }
        proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin {mean arrival}] }
    """)
    interpreter.eval(f"cd {{{root}}}")
    interpreter.eval(path.read_text())
    return [interpreter.splitlist(command) for command in interpreter.splitlist(interpreter.eval("set ::commands"))]


def check_sdc(results, mode, handoff, source, root):
    wanted = [command for command in sdc_commands(source, root) if command[0] != "source"]
    written = sdc_commands(handoff, root)
    propagated = [command for command in written if command[0] == "set_propagated_clock"]
    written = [command for command in written if command[0] != "set_propagated_clock"]
    header = handoff.read_text().splitlines()[:2]
    generated = bool(header) and header[0].startswith("# generated by scripts/handoff_sdc.tcl")
    difference = next(((index, a, b) for index, (a, b) in enumerate(zip(wanted, written)) if a != b), None)
    if difference is None and len(wanted) != len(written):
        index = min(len(wanted), len(written))
        difference = (index, wanted[index] if index < len(wanted) else "nothing",
                      written[index] if index < len(written) else "nothing")
    text = f"{len(written)} commands as {source.relative_to(root)} gives them, every budget counted from the mean arrival"
    if difference:
        index, want, got = difference
        text = (f"command {index + 1} reads '{' '.join(map(str, got))}' where {source.relative_to(root)} gives "
                f"'{' '.join(map(str, want))}'")
    if any(command[0] == "source" for command in written):
        text += "; sources another file"
        difference = True
    if not propagated:
        text += "; no set_propagated_clock"
    if not generated:
        text += "; no 'generated by' first line"
    results.item(f"sdc/{mode}/source", not difference and bool(propagated) and generated, text)


def reference_comments(handoff):
    text = handoff.read_text()
    found = {}
    for match in re.finditer(r"^# (\w+) port delays count from its arrival at the register clock pin\n"
                             r"# (\S+), the one nearest the mean of the clock's\n"
                             r"# \d+ registers: ([\d.]+) ps at SS, ([\d.]+) at TT and ([\d.]+) at FF "
                             r"\(mean ([\d.]+), ([\d.]+) and ([\d.]+)\)", text, re.M):
        clock, pin = match.group(1), match.group(2)
        values = [float(word) for word in match.groups()[2:]]
        found[clock] = (pin, dict(zip(CORNERS, values[:3])), dict(zip(CORNERS, values[3:])))
    return found


def check_model(results, corner, pins, ports, supplies, block, timed):
    name = f"lib/{corner}"
    results.item(f"{name}/parse", timed.get("model") == TOP,
                 f"read by the timer as cell {timed.get('model', 'none')}, {len(pins)} pins")
    missing = sorted(port for port in ports if port not in pins)
    wrong = sorted(port for port in ports if port in pins and pins[port][2].get("direction") != ports[port])
    extra = sorted(pin for pin in pins if pin not in ports)
    stray = [pin for pin in extra if pin not in supplies or any(child[0] == "timing" for child in pins[pin][3])]
    results.item(f"{name}/ports", not missing and not wrong and not stray,
                 f"{len(pins)} pins for {len(ports)} ports" + (f" and the supplies {' '.join(extra)}" if extra else "")
                 + (f"; missing {' '.join(missing[:8])}" if missing else "")
                 + (f"; direction differs at {' '.join(wrong[:8])}" if wrong else "")
                 + (f"; not in the netlist or the LEF's supplies {' '.join(stray[:8])}" if stray else ""))

    periods = {"clk": 1250.0, "pclk": 10000.0}
    compared = {"setup": [], "hold": [], "clock-to-output": []}
    early = []
    skipped = []
    for port, pin in sorted(pins.items()):
        facts = block["ports"].get(port)
        if facts is None or port not in ports:
            continue
        arrival_max, arrival_min = facts["values"][0:2], facts["values"][2:4]
        slack_max, slack_min = facts["values"][4:6], facts["values"][6:8]
        arcs = [child for child in pin[3] if child[0] == "timing"]
        related = {arc[2].get("related_pin") for arc in arcs}
        if len(related) > 1:
            skipped.append(f"{port} (arcs to {' and '.join(sorted(related))})")
            continue
        if not arcs and facts["direction"] == "input" and any(value is not None for value in slack_max):
            skipped.append(f"{port} (no arc)")
        for arc in arcs:
            kind = arc[2].get("timing_type")
            tables = {table[0]: table for table in arc[3]}
            for edge, table in enumerate(("rise_constraint", "fall_constraint")):
                if table not in tables:
                    continue
                if kind == "setup_rising" and slack_max[edge] is not None:
                    required = arrival_max[edge] + slack_max[edge]
                    model = periods[arc[2]["related_pin"]] - scalar(tables[table])
                    compared["setup"].append((abs(model - required), port, model, required))
                elif kind == "hold_rising" and slack_min[edge] is not None:
                    required = arrival_min[edge] - slack_min[edge]
                    model = scalar(tables[table])
                    compared["hold"].append((abs(model - required), port, model, required))
        model_facts = timed["ports"].get(port)
        if facts["direction"] == "output" and model_facts and any(arc[2].get("timing_type") == "rising_edge" for arc in arcs):
            for edge in (0, 1):
                model_max, model_min = model_facts["values"][edge], model_facts["values"][2 + edge]
                if model_max is not None and arrival_max[edge] is not None:
                    compared["clock-to-output"].append((abs(model_max - arrival_max[edge]), port, model_max,
                                                        arrival_max[edge]))
                if model_min is not None and arrival_min[edge] is not None:
                    early.append((model_min - arrival_min[edge], port, model_min, arrival_min[edge]))

    for kind, pairs in compared.items():
        tolerance = DELAY_TOLERANCE_PS if kind == "clock-to-output" else CHECK_TOLERANCE_PS
        if not pairs:
            results.item(f"{name}/{kind}", False, "no arc compared")
            continue
        worst = max(pairs)
        results.item(f"{name}/{kind}", worst[0] <= tolerance,
                     f"{len(pairs)} arcs, worst difference {worst[0]:.2f} ps at {worst[1]} (model {worst[2]:.1f}, "
                     f"block {worst[3]:.1f} ps; tolerance {tolerance:g} ps)")
    if skipped:
        results.note(f"{name}/not compared", "; ".join(skipped))
    if early:
        worst = max(early)
        results.note(f"{name}/early clock-to-output",
                     f"the model has one delay an arc, so its early arrival is up to {worst[0]:.1f} ps later than "
                     f"the block's (at {worst[1]}: {worst[2]:.1f} against {worst[3]:.1f} ps)")


def scalar(table):
    values = numbers(table[2]["values"])
    if len(values) != 1 or "index_1" in table[2]:
        raise ValueError("a check table that is not a scalar")
    return values[0]


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against each other and the block's timing")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--signoff-report", type=Path, required=True)
    parser.add_argument("--project", type=Path, default=Path.cwd())
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    results = Results()
    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
    args.out.mkdir(parents=True, exist_ok=True)
    files = view_files(args.views)

    def attempt(name, function, *arguments):
        try:
            return function(*arguments)
        except Exception as error:
            results.item(name, False, f"can't run: {type(error).__name__}: {error}")
            return None

    missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    results.item("files", not missing, f"{len(files) - len(missing)} of {len(files)} views present"
                 + (f"; missing or empty: {' '.join(missing)}" if missing else ""))

    # netlist, abstract and layout
    ports = supplies = None
    netlist = attempt("netlist", netlist_declarations, files["netlist"])
    if netlist:
        ports, declarations = netlist
        results.item("netlist", bool(ports), f"{len(ports)} ports in module {TOP}")
        lef = attempt("lef", check_lef, results, files["lef"], ports)
        if lef:
            supplies = {name for name, pin in lef_macro(files["lef"])[1].items() if pin["use"] in ("POWER", "GROUND")}
            attempt("gds", check_gds, results, files["gds"], kit, ports, lef[1])

    # constraints against the sources they were generated from
    for mode in MODES:
        attempt(f"sdc/{mode}/source", check_sdc, results, mode, files[f"sdc_{mode}"],
                args.project / "constraints" / f"{mode}.sdc", args.project)
    comments = attempt("sdc/func/reference", reference_comments, files["sdc_func"])

    macros = attempt("macros", lambda: json.loads(files["macros"].read_text()))
    macro_libs = attempt("macros", lambda: [macros["macros"][name]["liberty"]["WC"] for name in macros["design"]]) \
        if macros else None
    report = attempt("signoff report", lambda: json.loads(args.signoff_report.read_text())["figures"])
    if netlist is None or macro_libs is None:
        results.item("timing", False, "can't run without the netlist's ports and the macro list")
    else:
        model_top(declarations, args.out / "model_top.v")
        attempt("model constraints", model_constraints, files["sdc_func"], args.project, args.out / "model_top.sdc")

    # the netlist, parasitics and constraints as they stand, against sign-off's figures
    sessions = [("func", corner) for corner in CORNERS] + [("shift", "SS"), ("shift", "FF")]
    for mode, corner in sessions if macro_libs else []:
        label = f"{mode}/{corner}"
        facts = attempt(f"sta/{label}", run_session, args.views, mode, corner, "full", macro_libs, args.out,
                        args.out / f"sta_{mode}_{corner}.log")
        if facts is None:
            continue
        results.item(f"spef/{label}", facts.get("annotation") == "0",
                     f"{facts.get('annotation')} loaded nets without parasitics"
                     + (f": {' '.join(facts['unannotated'][:5])}" if facts["unannotated"] else ""))

        if mode == "func" and comments is not None:
            for clock, (pin, arrivals, means) in sorted(comments.items()):
                measured = facts["references"].get(clock)
                if measured is None or measured[0] != pin:
                    results.item(f"sdc/func/reference/{clock}/{corner}", False, f"the session found no {pin}")
                    continue
                middle = (measured[1] + measured[2]) / 2
                ok = (abs(middle - arrivals[corner]) <= REFERENCE_TOLERANCE_PS
                      and abs(arrivals[corner] - means[corner]) <= REFERENCE_TOLERANCE_PS)
                results.item(f"sdc/func/reference/{clock}/{corner}", ok,
                             f"{pin} at {middle:.2f} ps (early {measured[1]:.1f}, late {measured[2]:.1f}); "
                             f"the constraints give {arrivals[corner]:.1f} ps and a mean of {means[corner]:.1f} ps "
                             f"(tolerance {REFERENCE_TOLERANCE_PS:g} ps)")

        for figure_mode, figure_corner, kind, key in SIGNOFF_FIGURES:
            if (figure_mode, figure_corner) != (mode, corner):
                continue
            if report is None or key not in report or kind not in facts["wns"]:
                results.item(f"wns/{label}/{kind}", False, f"can't compare: no {key} or no {kind} slack")
                continue
            slack, start, end = facts["wns"][kind]
            signoff = report[key] * 1000
            text = f"{slack:.3f} ps, sign-off {signoff:.3f} ps, {start} to {end}"
            if mode == "shift":
                results.note(f"wns/{label}/{kind}", f"{text} (the gated registers are untimed here)")
            else:
                results.item(f"wns/{label}/{kind}", abs(slack - signoff) <= WNS_TOLERANCE_PS,
                             f"{text} (tolerance {WNS_TOLERANCE_PS:g} ps)")

    # each model against the block's own timing at its corner, as the model writer times it
    for corner in CORNERS if macro_libs else []:
        label = f"lib/{corner}"
        if not files[f"lib_{corner}"].is_file():
            results.item(label, False, f"no model {files[f'lib_{corner}']}")
            continue
        model = attempt(f"{label}/parse", model_arcs, files[f"lib_{corner}"])
        block = attempt(f"sta/func/{corner} ports", run_session, args.views, "func", corner, "ports", macro_libs,
                        args.out, args.out / f"sta_func_{corner}_ports.log")
        timed = attempt(f"sta/{label} model", run_session, args.views, "func", corner, "model", macro_libs,
                        args.out, args.out / f"sta_model_{corner}.log")
        if model and block and timed and ports is not None:
            attempt(label, check_model, results, corner, model[1], ports, supplies or set(), block, timed)

    print(f"handoff check: {results.passed} passed, {len(results.failed)} failed"
          + (f" ({', '.join(results.failed)})" if results.failed else ""))
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
