import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_PORTS = {"clk": "core_clk", "pclk": "apb_clk"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
LIBERTY_FILES = [f"asap7sc7p5t_{name}" for vt in ("LVT", "RVT", "SLVT") for name in (
    f"AO_{vt}_SS_nldm_211120.lib.gz", f"INVBUF_{vt}_SS_nldm_220122.lib.gz", f"OA_{vt}_SS_nldm_211120.lib.gz",
    f"SIMPLE_{vt}_SS_nldm_211120.lib.gz", f"SEQ_{vt}_SS_nldm_220123.lib")]

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<bad>\S)
)""", re.X | re.S)


class Failure(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind is None or kind == "comment":
                continue
            if kind == "bad":
                self.fail(match.start(kind), f"unexpected character {match.group(kind)!r}")
            self.tokens.append((kind, match.group(kind), match.start(kind)))
        self.position = 0
        self.module = None
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.aliases = {}
        self.physical = []
        self.parse()

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, text, offset = self.peek()
        if expected is not None and text != expected:
            self.fail(offset, f"expected {expected!r}, found {text!r}")
        self.position += 1
        return text

    def name(self):
        kind, text, offset = self.peek()
        if kind not in ("word", "escaped"):
            self.fail(offset, f"expected a name, found {text!r}")
        self.position += 1
        return text

    def integer(self):
        kind, text, offset = self.peek()
        if kind != "number" or not text.isdigit():
            self.fail(offset, f"expected an integer, found {text!r}")
        self.position += 1
        return int(text)

    def bits(self, name, low=None, high=None):
        width = self.widths.get(name)
        if width is None:
            return [name]
        if low is None:
            low, high = min(width), max(width)
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]

    # a net, a bit or part select, a constant or a concatenation, as single-bit nets from the MSB
    def expression(self):
        kind, text, offset = self.peek()
        if text == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[bB]([01]+)", text)
            if not match or len(match.group(2)) != int(match.group(1)):
                self.fail(offset, f"unsupported constant {text}")
            return [f"1'b{bit}" for bit in match.group(2)]
        name = self.name()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        if name not in self.widths:
            self.fail(offset, f"select on {name}, which is not a bus")
        if high < low:
            return self.bits(name, high, low)[::-1]
        return self.bits(name, low, high)

    def declaration(self, keyword):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            width = (high, low)
        while True:
            name = self.name()
            if width is not None:
                self.widths[name] = width
            if keyword != "wire":
                self.directions[name] = keyword
            if self.take() == ";":
                break

    def instance(self, master, offset):
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if pins:
                self.take(",")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
        self.take(")")
        end = self.tokens[self.position][2] + 1
        if self.text.startswith("\n", end):
            end += 1
        self.take(";")
        if name in self.instances:
            self.fail(offset, f"instance {name} appears twice")
        self.instances[name] = (master, pins)
        if not pins:
            self.physical.append((offset, end))

    def parse(self):
        self.take("module")
        self.module = self.name()
        while self.take() != ";":
            pass
        while True:
            kind, text, offset = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(text)
            elif text == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail(offset, "assign with unequal widths")
                self.aliases.update(zip(left, right))
            elif kind in ("word", "escaped"):
                self.take()
                self.instance(text, offset)
            else:
                self.fail(offset, f"unexpected {text!r}")
        if self.position != len(self.tokens):
            self.fail(self.tokens[self.position][2], "more than one module; the netlist must be flat")

    # the netlist without its pinless cells (fill, taps), which cannot change the simulation
    def write_simulation_copy(self, path):
        with open(path, "w") as stream:
            start = 0
            for begin, end in self.physical:
                stream.write(self.text[start:begin])
                start = end
            stream.write(self.text[start:])


def plain(name):
    return name.replace("\\", "").strip()


def run(command, log, timeout, cwd=ROOT):
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, log {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise Failure(f"{command[0]} failed with code {result.returncode}, log {log}:\n" + "\n".join(tail))
    return time.time() - start


def port_list(source):
    directions = {}
    for module, body in re.findall(r"^module\s+(\w+)\s*(.*?)^endmodule", source, re.M | re.S):
        ports = directions.setdefault(module, {})
        for direction, name in re.findall(r"\b(input|output|inout)\b(?:\s+(?:logic|wire|reg))?\s*(?:\[[^]]*\]\s*)?(\w+)",
                                          body):
            ports[name] = direction
    return directions


def cell_models(out):
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    reads = []
    for name in LIBERTY_FILES:
        if not (library / name).is_file():
            raise Failure(f"missing Liberty file {library / name}")
        reads.append(f"read_liberty -ignore_miss_func {library / name}")
    models = out / "cells.v"
    seconds = run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {models}"])],
                  out / "yosys.log", 600)
    return models, seconds


class Chains:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        for name, direction in netlist.directions.items():
            if direction == "input":
                for net in netlist.bits(name):
                    self.drivers[net] = ("port", net, None)
        for name, (master, pins) in netlist.instances.items():
            outputs = directions.get(master, {})
            for pin, nets in pins.items():
                if outputs.get(pin) == "output":
                    for net in nets:
                        if net in self.drivers:
                            raise Failure(f"net {net} has two drivers")
                        self.drivers[net] = ("cell", name, pin)
        for net, source in netlist.aliases.items():
            self.drivers[net] = ("assign", source, None)

    def pin(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets or len(nets) != 1:
            return None
        return nets[0]

    # back from a net through buffers, inverters and (for clocks) clock gates to its source
    def source(self, net, gates=False):
        inversions = 0
        seen = set()
        while True:
            if net is None:
                return ("open", None, None), inversions
            if net in seen:
                return ("loop", net, None), inversions
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, None), inversions
            kind, name, pin = driver
            if kind == "port":
                return driver, inversions
            if kind == "assign":
                net = name
                continue
            master = self.netlist.instances[name][0]
            if BUFFER.match(master):
                net = self.pin(name, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.pin(name, "A")
            elif gates and CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.pin(name, "CLK")
            else:
                return driver, inversions

    def describe(self, driver):
        kind, name, pin = driver
        if kind == "cell":
            return f"{self.netlist.instances[name][0]} {plain(name)}/{pin}"
        if kind == "port":
            return f"port {name}"
        if kind == "open":
            return "an open pin"
        if name.startswith("1'b"):
            return f"constant {name}"
        return f"{kind} net {name}"

    def trace(self, count):
        instances = self.netlist.instances
        flops = sorted(name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master))
        problems = []
        previous = {}
        heads = {}
        broken = {}
        for flop in flops:
            driver, inversions = self.source(self.pin(flop, "SI"))
            kind, name, pin = driver
            if kind == "cell" and SCAN_FLOP.match(instances[name][0]) and pin == "QN":
                previous[flop] = (name, inversions)
            elif kind == "port" and name.startswith("scan_in["):
                heads[flop] = (int(name[8:-1]), inversions)
            else:
                broken[flop] = f"SI of {plain(flop)} comes from {self.describe(driver)}"

            enable, inversions = self.source(self.pin(flop, "SE"))
            if enable[:2] != ("port", "scan_enable") or inversions % 2:
                problems.append(f"SE of {plain(flop)} comes from {self.describe(enable)}")

        following = {}
        for flop, (before, inversions) in previous.items():
            following.setdefault(before, []).append(flop)
        for before, after in following.items():
            if len(after) > 1:
                problems.append(f"{plain(before)} feeds {len(after)} scan inputs: "
                                + ", ".join(plain(name) for name in after[:4]))

        for name, (master, pins) in instances.items():
            if CLOCK_GATE.match(master):
                enable, inversions = self.source(self.pin(name, "SE"))
                if enable[:2] != ("port", "scan_enable") or inversions % 2:
                    problems.append(f"SE of clock gate {plain(name)} comes from {self.describe(enable)}")

        chains = []
        visited = set()
        for index in range(count):
            chain = {"index": index, "flops": [], "inversions": 0, "clock": None, "whole": False, "errors": []}
            chains.append(chain)
            driver, inversions = self.source(f"scan_out[{index}]")
            chain["inversions"] = inversions
            kind, flop, pin = driver
            if not (kind == "cell" and SCAN_FLOP.match(instances[flop][0]) and pin == "QN"):
                chain["errors"].append(f"scan_out[{index}] comes from {self.describe(driver)}")
                continue
            while True:
                if flop in visited:
                    chain["errors"].append(f"{plain(flop)} is reached twice")
                    break
                visited.add(flop)
                chain["flops"].append(flop)
                chain["inversions"] += 1
                if flop in previous:
                    flop, inversions = previous[flop]
                    chain["inversions"] += inversions
                elif flop in heads:
                    start, inversions = heads[flop]
                    chain["inversions"] += inversions
                    chain["whole"] = True
                    if start != index:
                        chain["errors"].append(f"starts at scan_in[{start}]")
                    break
                else:
                    chain["errors"].append(f"cut {len(chain['flops'])} flops before scan_out: {broken[flop]}")
                    break
            chain["flops"].reverse()

            clocks = {}
            for flop in chain["flops"]:
                driver, inversions = self.source(self.pin(flop, "CLK"), gates=True)
                clock = CLOCK_PORTS.get(driver[1]) if driver[0] == "port" else None
                clocks.setdefault(clock or self.describe(driver), []).append(flop)
            if len(clocks) == 1 and None not in clocks:
                chain["clock"] = next(iter(clocks))
            else:
                chain["errors"].append("clocks " + ", ".join(f"{name} ({len(flops)})" for name, flops in clocks.items()))

        orphans = [flop for flop in flops if flop not in visited]
        if orphans:
            problems.append(f"{len(orphans)} scan flip-flops on no chain: "
                            + ", ".join(plain(name) for name in orphans[:6]))
        return chains, flops, problems


def read_report(path, count):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        raise Failure(f"{path}: no chain report header")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+(\S+) / (\S+)\s*", line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        index = int(match.group(1))
        if index in rows:
            raise Failure(f"{path}:{number}: chain {index} appears twice")
        rows[index] = {"clock": match.group(2), "length": int(match.group(3)),
                       "first": plain(match.group(4)), "last": plain(match.group(5))}
    if sorted(rows) != list(range(count)):
        raise Failure(f"{path}: chains {sorted(rows)}, the netlist has scan_in[{count - 1}:0]")
    return rows


# every latency and polarity at which the window of the pattern comes out
def latencies(pattern, response, window):
    pattern = "".join(map(str, pattern[:window]))
    inverted = pattern.translate(str.maketrans("01", "10"))
    response = "".join(map(str, response))
    found = []
    for delay in range(len(response) - window + 1):
        observed = response[delay:delay + window]
        if observed == pattern:
            found.append((delay, 0))
        elif observed == inverted:
            found.append((delay, 1))
    return found


def delivered(pattern, response, length, parity, window):
    found = latencies(pattern, response, window)
    if found == [(length, parity)]:
        wrong = sum(response[cycle] != pattern[cycle - length] ^ parity for cycle in range(length, len(response)))
        return ("pass", str(length)) if not wrong else ("FAIL", f"{wrong} bad")
    if not found:
        return "FAIL", "none"
    return "FAIL", ",".join(f"{delay}{'~' if inverted else ''}" for delay, inverted in found)


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report from scripts/scan_stitch.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
    started = time.time()

    # netlist and chain trace
    netlist = Netlist(arguments.netlist)
    if netlist.widths.get("scan_in") is None or netlist.widths.get("scan_in") != netlist.widths.get("scan_out") \
            or min(netlist.widths["scan_in"]) != 0:
        raise Failure(f"{arguments.netlist}: module {netlist.module} has no scan_in and scan_out buses of one width")
    count = max(netlist.widths["scan_in"]) + 1
    if count != 16:
        raise Failure(f"{arguments.netlist}: scan_in has {count} bits, tb/scan_shift_tb.sv drives 16")
    report = read_report(arguments.chains, count)
    macros = sorted((ROOT / "rtl/macros").glob("*.sv"))
    models, yosys_seconds = cell_models(out)
    directions = port_list(models.read_text())
    for path in macros:
        directions.update(port_list(path.read_text()))

    used = {master for master, pins in netlist.instances.values() if pins}
    gates = sorted(master for master in used if CLOCK_GATE.match(master) and master not in directions)
    icg_ports = port_list((ROOT / "tb/scan_shift_icg.sv").read_text())["scan_shift_icg"]
    for master in gates:
        directions[master] = icg_ports
    missing = sorted(used - set(directions))
    if missing:
        raise Failure("no simulation model for " + ", ".join(missing))

    chains, flops, problems = Chains(netlist, directions).trace(count)
    unscanned = sorted(name for name, (master, pins) in netlist.instances.items()
                       if master.startswith(("DFF", "ASYNC", "DHL", "DLL")))
    traced_seconds = time.time() - started
    print(f"scan_shift: {arguments.netlist}: {len(netlist.instances) - len(netlist.physical)} cells, "
          f"{len(flops)} scan flip-flops, {len(unscanned)} flip-flops and latches left unscanned, "
          f"{count} chains, traced in {traced_seconds:.1f} s")
    for problem in problems:
        print(f"scan_shift: error: {problem}")

    # expected latency, from the trace where it is whole and from the report otherwise
    for chain in chains:
        row = report[chain["index"]]
        flops_on_chain = chain["flops"]
        if chain["errors"]:
            chain["length"] = row["length"]
            chain["parity"] = row["length"] % 2
            continue
        chain["length"] = len(flops_on_chain)
        chain["parity"] = chain["inversions"] % 2
        if row["length"] != len(flops_on_chain):
            chain["errors"].append(f"report gives {row['length']} flops")
        if row["clock"] != chain["clock"]:
            chain["errors"].append(f"report gives clock {row['clock']}")
        if (row["first"], row["last"]) != (plain(flops_on_chain[0]), plain(flops_on_chain[-1])):
            chain["errors"].append(f"report gives {row['first']} / {row['last']}")

    # stimulus: a pattern longer than the longest chain, a capture cycle, a second pattern
    longest = max(max(chain["length"], report[chain["index"]]["length"]) for chain in chains)
    window = longest + 64
    shift = longest + window
    generator = random.Random(arguments.seed)
    first = [[generator.getrandbits(1) for _ in range(shift)] for _ in range(count)]
    second = [[generator.getrandbits(1) for _ in range(shift)] for _ in range(count)]
    words = []
    for patterns, enable in ((first, 1), (None, 0), (second, 1)):
        for cycle in range(shift if patterns else 1):
            value = sum(patterns[index][cycle] << index for index in range(count)) if patterns else 0
            words.append(enable << 16 | value)
    stimulus = out / "stimulus.hex"
    stimulus.write_text("".join(f"{word:05x}\n" for word in words))

    # gate-level models and the build
    netlist.write_simulation_copy(out / "netlist.v")
    wrappers = out / "clock_gates.v"
    wrappers.write_text("// written by scripts/scan_shift.py\n" + "".join(
        f"module {master} (input CLK, input ENA, input SE, output GCLK, output IQ);\n"
        f"  scan_shift_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK), .IQ(IQ));\n"
        f"endmodule\n" for master in gates))
    sources = [ROOT / "tb/scan_shift_tb.sv", ROOT / "tb/scan_shift_icg.sv", wrappers, models, *macros, out / "netlist.v"]
    build_seconds = run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
                         "-Wno-style", "--timescale", "1ns/1ps", "--x-assign", "fast", "--x-initial", "fast",
                         "-CFLAGS", "-O0", "--top-module", "scan_shift_tb", "-Mdir", str(out / "obj"),
                         "-o", "scan_shift_tb", *map(str, sources)], out / "verilator.log", arguments.timeout)

    response_path = out / "response.hex"
    response_path.unlink(missing_ok=True)
    simulation_seconds = run([str(out / "obj/scan_shift_tb"), f"+stimulus={stimulus}", f"+response={response_path}",
                              f"+cycles={len(words)}"], out / "simulation.log", arguments.timeout)
    if "SCAN SHIFT DONE" not in (out / "simulation.log").read_text():
        raise Failure(f"simulation did not finish, log {out / 'simulation.log'}")
    lines = response_path.read_text().split()
    if len(lines) != len(words) or any(not re.fullmatch(r"[0-9a-f]{4}", line) for line in lines):
        raise Failure(f"{response_path}: {len(lines)} lines of scan_out for {len(words)} cycles, or unknown bits")
    responses = [int(line, 16) for line in lines]

    # one line per chain
    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'report':>6}  {'inverts':<7}  {'shift':>6} "
          f"{'after capture':>13}  result")
    failed = 0
    for chain in chains:
        index = chain["index"]
        unload = [(word >> index) & 1 for word in responses]
        loaded, latency = delivered(first[index], unload[:shift], chain["length"], chain["parity"], window)
        recaptured, latency_after = delivered(second[index], unload[shift + 1:], chain["length"], chain["parity"],
                                              window)
        passed = loaded == recaptured == "pass" and not chain["errors"]
        failed += not passed
        flops_on_chain = str(len(chain["flops"])) if chain["whole"] else "-"
        print(f"{index:>5} {chain['clock'] or '-':<9} {flops_on_chain:>6} {report[index]['length']:>6}  "
              f"{'yes' if chain['parity'] else 'no':<7}  {latency:>6} {latency_after:>13}  {'pass' if passed else 'FAIL'}")
        for error in chain["errors"]:
            print(f"      chain {index}: {error}")

    print(f"scan_shift: Liberty models {yosys_seconds:.1f} s, verilator {build_seconds:.1f} s, "
          f"simulation {simulation_seconds:.1f} s of {len(words)} cycles, total {time.time() - started:.1f} s")
    if failed or problems:
        print(f"scan_shift: FAIL, {failed} of {count} chains failed, {len(problems)} other errors")
        return 1
    print(f"scan_shift: PASS, {count} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"scan_shift: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
