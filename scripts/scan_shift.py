#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
CLOCK_OF_CHAIN = ["clk"] * 7 + ["ring_clk"]
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_")
PLAIN_FLOP = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7_")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*sync\.")


def plain(name):
    """Instance name without escapes, so that the netlist's and the layout database's spellings match."""
    return name.strip().lstrip("\\").replace("\\", "")


# NETLIST
# A flat netlist as the router writes it: one cell a statement, pins by name, buses as
# concatenations, escaped names ending in a space.
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|" + NAME + r")?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in DECLARATION.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            self.master[name] = master
            pins = {}
            for pin, connection in PIN.findall(body):
                if not connection:
                    continue
                nets = re.findall(NAME, connection[1:-1]) if connection.startswith("{") else [connection]
                nets = [net.strip() for net in nets]
                pins[pin] = nets[0] if len(nets) == 1 else nets
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins
        if not self.master:
            raise ValueError(f"no cell instances in {path}")

    def flops(self, pattern):
        return sorted(name for name, master in self.master.items() if pattern.match(master))

    def forward(self, net):
        """Scan inputs and outputs reached from a net through repeaters, with the inversion on the way."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                reached.append(("port", current, inversion))
            for name, pin in self.loads.get(current, []):
                master = self.master[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    reached.append(("flop", name, inversion))
                elif pin == "A" and REPEATER.match(master) and "Y" in self.pins[name]:
                    stack.append((self.pins[name]["Y"], inversion ^ bool(INVERTER.match(master))))
        return reached

    def source(self, net, through_clock_gates):
        """Input port behind a net through repeaters (and clock gates), with the inversion, or None."""
        inversion = 0
        for _ in range(200):
            if net in self.inputs:
                return net, inversion
            if net not in self.driver:
                return None, inversion
            name, pin = self.driver[net]
            master = self.master[name]
            if REPEATER.match(master) and "A" in self.pins[name]:
                inversion ^= bool(INVERTER.match(master))
                net = self.pins[name]["A"]
            elif through_clock_gates and CLOCK_GATE.match(master) and "CLK" in self.pins[name]:
                net = self.pins[name]["CLK"]
            else:
                return None, inversion
        return None, inversion


def trace_chains(netlist, problems):
    chains = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        ended = False
        if net not in netlist.inputs:
            problems.append(f"netlist: no port scan_in[{chain}]")
            chains.append({"flops": flops, "inverted": None})
            continue
        while True:
            reached = netlist.forward(net)
            if len(reached) == 1 and reached[0][0] == "flop" and reached[0][1] not in flops:
                flops.append(reached[0][1])
                inversions += reached[0][2]
                net = netlist.pins[reached[0][1]].get("QN")
                if net is None:
                    problems.append(f"chain {chain}: {reached[0][1]} has no QN net")
                    break
            elif len(reached) == 1 and reached[0][:2] == ("port", f"scan_out[{chain}]"):
                inversions += reached[0][2]
                ended = True
                break
            else:
                where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
                targets = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
                problems.append(f"chain {chain}: breaks {where} ({len(flops)} flops), reaches {targets}")
                break
        inverted = (len(flops) + inversions) % 2 == 1 if ended else None
        chains.append({"flops": flops, "inverted": inverted})
    return chains


def check_structure(netlist, chains, problems):
    """Clock, scan enable and membership of every scan flop."""
    in_chain = {}
    for chain, entry in enumerate(chains):
        for flop in entry["flops"]:
            in_chain[flop] = chain
    scan_flops = netlist.flops(SCAN_FLOP)
    outside = [flop for flop in scan_flops if flop not in in_chain]
    if outside:
        problems.append(f"scan flops in no chain: {len(outside)}, such as {', '.join(outside[:3])}")

    wrong_clock = []
    wrong_enable = []
    for flop in scan_flops:
        port, _ = netlist.source(netlist.pins[flop].get("CLK", ""), through_clock_gates=True)
        chain = in_chain.get(flop)
        if chain is not None and port != CLOCK_OF_CHAIN[chain]:
            wrong_clock.append(f"{flop} (chain {chain}, clocked from {port or 'no port'})")
        port, inversion = netlist.source(netlist.pins[flop].get("SE", ""), through_clock_gates=False)
        if port != "scan_en" or inversion:
            wrong_enable.append(flop)
    if wrong_clock:
        problems.append(f"scan flops on the other clock: {len(wrong_clock)}, such as {'; '.join(wrong_clock[:3])}")
    if wrong_enable:
        problems.append(f"scan flops whose SE is not scan_en: {len(wrong_enable)}, such as {', '.join(wrong_enable[:3])}")

    # Clock gates must pass the clock in shift, so their test enable is scan_en too.
    gates = [name for name, master in netlist.master.items() if CLOCK_GATE.match(master)]
    closed = [gate for gate in gates if netlist.source(netlist.pins[gate].get("SE", ""), False) != ("scan_en", 0)]
    if closed:
        problems.append(f"clock gates whose SE is not scan_en: {len(closed)}, such as {', '.join(closed[:3])}")

    plain_flops = netlist.flops(PLAIN_FLOP)
    unscanned = [flop for flop in plain_flops if not SYNCHRONIZER.search(flop)]
    if unscanned:
        problems.append(f"plain flops that are no synchronizer stage: {len(unscanned)}, such as {', '.join(unscanned[:3])}")
    return len(scan_flops), plain_flops, len(gates)


# FLOW REPORTS
REPORT_ROW = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(?:\d+\s+)?(inverted|true)\s+(\S+)\s+/\s+(\S+)\s*$")


def read_report(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise ValueError(f"{path}: no header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = REPORT_ROW.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        chain, clock, length, polarity, first, last = match.groups()
        rows[int(chain)] = {"clock": clock, "length": int(length), "inverted": polarity == "inverted",
                            "first": plain(first), "last": plain(last)}
    if sorted(rows) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(rows)}, expected 0 to {CHAINS - 1}")
    return rows


def read_order(path):
    order = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) not in order:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        order[int(fields[0])].append(plain(fields[1]))
    return order


def compare(report, order, chains, problems):
    for chain in range(CHAINS):
        row = report[chain]
        derived = chains[chain]
        if row["clock"] != CLOCK_OF_CHAIN[chain]:
            problems.append(f"chain {chain}: the report puts it on {row['clock']}, not {CLOCK_OF_CHAIN[chain]}")
        if len(order[chain]) != row["length"]:
            problems.append(f"chain {chain}: the order file lists {len(order[chain])} flops, the report {row['length']}")
        if order[chain][:1] != [row["first"]] or order[chain][-1:] != [row["last"]]:
            problems.append(f"chain {chain}: first and last flop differ between the report and the order file")
        if row["inverted"] != (row["length"] % 2 == 1):
            problems.append(f"chain {chain}: the report gives {'an inverted' if row['inverted'] else 'a true'} "
                            f"scan_out for {row['length']} stages")
        if derived["inverted"] is None:
            continue
        if len(derived["flops"]) != row["length"]:
            problems.append(f"chain {chain}: {len(derived['flops'])} flops in the netlist, {row['length']} in the report")
        if derived["inverted"] != row["inverted"]:
            problems.append(f"chain {chain}: scan_out is {'inverted' if derived['inverted'] else 'true'} in the netlist, "
                            f"{'inverted' if row['inverted'] else 'true'} in the report")
        for position, (found, listed) in enumerate(zip(derived["flops"], order[chain]), 1):
            if found != listed:
                problems.append(f"chain {chain}: position {position} holds {found} in the netlist, {listed} in the order file")
                break


# BENCH PARAMETERS
def escaped(name):
    return "\\" + name + " "


def write_include(path, report, order):
    lengths = [report[chain]["length"] for chain in range(CHAINS)]
    longest = max(lengths)
    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LONGEST = {longest};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(report[chain]["inverted"])) for chain in range(CHAINS)) + "};",
        "localparam bit ON_RING_CLOCK [CHAINS] = '{" + ", ".join(str(int(clock == "ring_clk")) for clock in CLOCK_OF_CHAIN) + "};",
        "",
        "function automatic logic [LONGEST:1] chain_state(input int chain);",
        "  logic [LONGEST:1] state;",
        "  state = 'x;",
        "  case (chain)",
    ]
    for chain in range(CHAINS):
        lines.append(f"    {chain}: begin")
        for position, flop in enumerate(order[chain], 1):
            lines.append(f"      state[{position}] = dut.{escaped(flop)}.QN;")
        lines.append("    end")
    lines += ["    default: ;", "  endcase", "  return state;", "endfunction", ""]
    path.write_text("\n".join(lines))


# SIMULATION
RESULT = re.compile(r"^chain (\d+) length (\d+) measured (-?\d+) compared (\d+) mismatches (\d+) "
                    r"probed (\d+) probe_mismatches (\d+)")


def simulate(arguments, out, report, order):
    files = out / "files.f"
    sources = [Path(model).resolve() for model in shlex.split(arguments.models)]
    sources += [arguments.netlist.resolve(), arguments.bench.resolve()]
    for source in sources:
        if not source.is_file():
            raise FileNotFoundError(f"missing simulation input {source}")
    files.write_text("".join(f"{source}\n" for source in sources) + f"+incdir+{out.resolve()}\n")
    command = [word.format(files=files, top="scan_shift_tb") for word in shlex.split(arguments.simulate)]
    log = out / "simulation.log"
    started = time.time()
    with log.open("w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - started
    text = log.read_text()
    problems = []
    results = {int(match.group(1)): [int(value) for value in match.groups()[1:]]
               for match in map(RESULT.match, text.splitlines()) if match}
    for chain in range(CHAINS):
        if chain not in results:
            problems.append(f"simulation: no result for chain {chain}")
            continue
        length, measured, compared, mismatches, probed, probe_mismatches = results[chain]
        if length != report[chain]["length"] or measured != length or compared == 0 or mismatches:
            seen = f"walking one after {measured}" if measured >= 0 else "walking one never seen"
            problems.append(f"simulation: chain {chain} expected {report[chain]['length']}, {seen}, "
                            f"{mismatches} of {compared} scan_out bits wrong")
        if probed == 0 or probe_mismatches:
            problems.append(f"simulation: chain {chain} {probe_mismatches} of {probed} flop values wrong")
    for line in text.splitlines():
        match = re.match(r"^PROBE chain (\d+) position (\d+) cycle (\d+)", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            flop = order[chain][position - 1] if 0 < position <= len(order[chain]) else "?"
            problems.append(f"simulation: chain {chain} position {position} ({flop}) wrong at cycle {match.group(3)}")
    lines = [line for line in text.splitlines() if line.startswith("SCAN ")]
    if status != 0:
        problems.append(f"simulation: exit {status}, see {log}")
    if lines[-1:] != ["SCAN PASS"]:
        problems.append(f"simulation: no SCAN PASS at the end of {log}")
    return results, problems, seconds


def main():
    parser = argparse.ArgumentParser(description="Scan shift test of a netlist through every chain.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True, help="chain report of the layout flow")
    parser.add_argument("--order", type=Path, required=True, help="chain order file of the layout flow")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--models", required=True, help="cell and macro models, separated by spaces")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    started = time.time()

    # INPUTS
    for path in (arguments.netlist, arguments.report, arguments.order, arguments.bench):
        if not path.is_file():
            print(f"scan: missing {path}")
            print("SCAN FAILED")
            return 1
    arguments.out.mkdir(parents=True, exist_ok=True)
    problems = []
    try:
        report = read_report(arguments.report)
        order = read_order(arguments.order)
        netlist = Netlist(arguments.netlist)
    except ValueError as error:
        print(f"scan: {error}")
        print("SCAN FAILED")
        return 1

    # STRUCTURE
    chains = trace_chains(netlist, problems)
    scan_count, plain_flops, gate_count = check_structure(netlist, chains, problems)
    compare(report, order, chains, problems)
    print(f"scan: {len(netlist.master)} cells, {scan_count} scan flops, {gate_count} clock gates, "
          f"{len(plain_flops)} plain flops (synchronizer stages)")
    for flop in plain_flops:
        print(f"    {flop}")
    print(f"{'chain':>5}  {'clock':<8}  {'report':>6}  {'netlist':>7}  {'scan_out':<8}")
    for chain in range(CHAINS):
        derived = chains[chain]
        polarity = {None: "open", True: "inverted", False: "true"}[derived["inverted"]]
        print(f"{chain:>5}  {report[chain]['clock']:<8}  {report[chain]['length']:>6}  {len(derived['flops']):>7}  {polarity:<8}")
    structure_seconds = time.time() - started

    # SIMULATION
    # It runs on the report's lengths and order even when the trace disagrees, so that
    # the simulation judges the netlist on its own.
    write_include(arguments.out / "scan_chains.svh", report, order)
    try:
        results, simulation_problems, seconds = simulate(arguments, arguments.out, report, order)
    except FileNotFoundError as error:
        results, simulation_problems, seconds = {}, [f"simulation: {error}"], 0.0
    problems += simulation_problems
    for chain, (length, measured, compared, mismatches, probed, probe_mismatches) in sorted(results.items()):
        seen = f"walking one after {measured} of {length} cycles" if measured >= 0 else f"walking one never seen in {length} cycles"
        print(f"chain {chain}: {seen}, {compared - mismatches} of {compared} scan_out bits "
              f"and {probed - probe_mismatches} of {probed} flop values right")

    print(f"scan: netlist trace {structure_seconds:.1f} s, simulation {seconds:.1f} s, total {time.time() - started:.1f} s")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL and {len(problems) - 40} more")
    print("SCAN FAILED" if problems else "SCAN PASSED")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
