#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched database and check what comes out."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIB_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIB_FLAVOURS = ("LVT", "RVT", "SLVT")
MACRO_MODEL = ROOT / "rtl/sim/fakeregfile_32x46.sv"
MAX_CHAIN_LENGTH = 600
SHIFT_PERIOD_NS = 10
MARKER = "1011100010"


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (see {log})")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (see {log})")


# Netlist from the database

def write_netlist(database, netlist, work):
    if not database.is_file():
        fail(f"no database {database}")
    script = work / f"{netlist.stem}_write.tcl"
    # Physical-only cells (taps, fillers) have no signal pins and no model, so they are left out.
    script.write_text(
        f"read_db {database}\n"
        "set physical {}\n"
        "foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {\n"
        "  set signal 0\n"
        "  foreach term [[[ord::get_db] findMaster $master] getMTerms] {\n"
        "    if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }\n"
        "  }\n"
        "  if {!$signal} { lappend physical $master }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], work / f"{netlist.stem}_write.log", 600)
    if not netlist.is_file():
        fail(f"openroad wrote no netlist {netlist}")


# Verilog reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port, way in self.ports.items() if way == direction for bit in self.bits(port)]


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"const{bit}" for bit in bits]


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            fail(f"netlist: expected '{value}', read '{item[1]}'")
        self.position += 1
        return item

    def skip_statement(self):
        while self.peek()[1] != ";":
            if self.peek()[0] == "end":
                fail("netlist: unexpected end of file")
            self.take()
        self.take(";")

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.take()
        if value == "{" and kind == "symbol":
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "const":
            return constant_bits(value)
        if kind != "name":
            fail(f"netlist: unexpected '{value}' in a connection")
        if self.peek()[1] == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)


def read_modules(path, wanted=None):
    """Modules of a file with their ports, and for netlists their instances and assigns."""
    reader = Reader(Path(path).read_text())
    modules = {}
    while reader.peek()[0] != "end":
        if reader.take()[1] != "module":
            continue
        module = Module(reader.take()[1])
        keep = wanted is None or module.name in wanted
        while True:
            kind, value = reader.peek()
            if kind == "end":
                fail(f"{path}: module {module.name} has no endmodule")
            if value == "endmodule":
                reader.take()
                break
            if value in ("input", "output", "inout"):
                reader.take()
                while reader.peek()[1] in ("wire", "logic", "reg", "signed"):
                    reader.take()
                width = reader.range() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.take()[1]
                    module.ports[name] = value
                    if width:
                        module.widths[name] = width
                    if reader.peek()[1] == "," and reader.peek(1)[1] not in ("input", "output", "inout"):
                        reader.take(",")
                        continue
                    break
                if reader.peek()[1] in (",", ";"):
                    reader.take()
                continue
            if not keep:
                reader.take()
                continue
            if value == "wire":
                reader.take()
                width = reader.range() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.take()[1]
                    if width:
                        module.widths[name] = width
                    if reader.peek()[1] != ",":
                        break
                    reader.take(",")
                reader.skip_statement()
                continue
            if value == "assign":
                reader.take()
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                module.assigns.append((left, right))
                continue
            if kind == "name" and reader.peek(1)[0] == "name" and reader.peek(2)[1] == "(":
                master = reader.take()[1]
                name = reader.take()[1]
                reader.take("(")
                pins = {}
                while reader.peek()[1] == ".":
                    reader.take(".")
                    pin = reader.take()[1]
                    reader.take("(")
                    pins[pin] = reader.expression(module) if reader.peek()[1] != ")" else []
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, pins))
                continue
            reader.take()
        modules[module.name] = module
    return modules


# Cell models

def liberty_files():
    files = []
    for flavour in LIB_FLAVOURS:
        for group in LIB_GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} Liberty in {LIB_DIR}")
            files.append(found[0])
    return files


def clock_gate_model(master):
    # An unknown enable blocks the clock here, so that a gated register shifts only through SE.
    return (f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
            "  reg enable_latch;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK) enable_latch = ENA | SE;\n"
            "  assign GCLK = CLK & (enable_latch === 1'b1);\n"
            "endmodule\n")


def write_models(masters, work):
    models = work / "cells_liberty.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files())
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], work / "cells_liberty.log", 600)
    cells = read_modules(models, wanted=set())
    gates = work / "cells_clock_gate.v"
    gate_masters = sorted(master for master in masters if master.startswith("ICG"))
    gates.write_text("".join(clock_gate_model(master) for master in gate_masters))
    cells.update(read_modules(gates, wanted=set()))
    cells.update(read_modules(MACRO_MODEL, wanted=set()))
    return [models, gates, MACRO_MODEL], cells


# Chain tracing

class Level:
    """One module's nets: who drives each bit and which pins load it."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(target, source)
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for master, name, pins in module.instances:
            if master not in cells:
                fail(f"no model for cell {master} ({name})")
            cell = cells[master]
            for pin, bits in pins.items():
                if pin not in cell.ports:
                    fail(f"{master} has no pin {pin} ({name})")
                if bits and len(bits) != len(cell.bits(pin)):
                    fail(f"{name}: {len(bits)} nets on the {len(cell.bits(pin))} bits of {master}/{pin}")
                for pin_bit, net in zip(cell.bits(pin), bits):
                    net = self.find(net)
                    self.pins[(name, pin_bit)] = net
                    if cell.ports[pin] == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append(("", bit))
        for bit in module.port_bits("input"):
            self.drivers[self.find(bit)] = ("", bit)
        self.master_of = {name: master for master, name, _ in module.instances}

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def net(self, instance, pin):
        return self.pins.get((instance, pin))


def is_scan_flop(cell):
    return "SI" in cell.ports and "SE" in cell.ports


def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def inverting(master):
    return master.startswith(("INV", "CKINV"))


def output_pin(cell):
    outputs = cell.port_bits("output")
    if len(outputs) != 1:
        fail(f"{cell.name} has {len(outputs)} outputs")
    return outputs[0]


def next_stages(level, net, chains_of):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in level.loads.get(current, []):
            if instance == "":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            master = level.master_of[instance]
            cell = level.cells[master]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif master in chains_of and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inversions))
            elif is_repeater(master):
                out = level.net(instance, output_pin(cell))
                if out is not None:
                    pending.append((out, inversions + inverting(master)))
    return found


def clock_root(level, instance, pin="CLK"):
    """Port that clocks a pin, through buffers, inverters and clock gates."""
    net = level.net(instance, pin)
    for _ in range(200):
        if net is None or net not in level.drivers:
            return None
        driver, driver_pin = level.drivers[net]
        if driver == "":
            return driver_pin
        master = level.master_of[driver]
        if is_repeater(master):
            net = level.net(driver, "A")
        elif master.startswith("ICG"):
            net = level.net(driver, "CLK")
        else:
            return f"{driver}/{driver_pin}"
    return None


def trace_chains(level, chains_of):
    """Follow every scan_in port to its scan_out port. chains_of gives the chains of hardened blocks."""
    chains = {}
    used = {}
    heads = sorted((bit for bit in level.module.port_bits("input") if bit.startswith("scan_in[")),
                   key=lambda bit: int(bit[8:-1]))
    if not heads:
        fail("the netlist has no scan_in port")
    for head in heads:
        index = int(head[8:-1])
        net = level.find(head)
        length, inversions, clocks, path = 0, 0, set(), []
        while True:
            stages = next_stages(level, net, chains_of)
            if len(stages) != 1:
                where = path[-1] if path else head
                reached = ", ".join(str(stage[1]) for stage in stages) or "nothing"
                fail(f"chain {index} is broken after {where}: it reaches {reached}")
            kind, target, hop_inversions = stages[0]
            inversions += hop_inversions
            if kind == "port":
                if target != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {target}")
                break
            if kind == "block":
                instance, pin = target
                sub_index = int(pin[8:-1])
                sub = chains_of[level.master_of[instance]][sub_index]
                length += sub["length"]
                inversions += sub["inversions"]
                clocks.add(clock_root(level, instance, "clk"))
                key = (instance, sub_index)
                net = level.net(instance, f"scan_out[{sub_index}]")
            else:
                cell = level.cells[level.master_of[target]]
                length += 1
                inversions += output_pin(cell) == "QN"
                clocks.add(clock_root(level, target))
                key = target
                net = level.net(target, output_pin(cell))
            if key in used:
                fail(f"chain {index} passes {key} a second time (first on chain {used[key]})")
            used[key] = index
            path.append(key if isinstance(key, str) else f"{key[0]} chain {key[1]}")
            if net is None:
                fail(f"chain {index} stops at {path[-1]}, whose output is unconnected")
        chains[index] = {"length": length, "inversions": inversions % 2, "clocks": clocks}
    return chains, used


def structure_checks(level, used):
    problems = []
    gates = 0
    for master, name, _ in level.module.instances:
        cell = level.cells[master]
        if is_scan_flop(cell) and name not in used:
            problems.append(f"scan flop {name} is on no chain")
        if master.startswith(("DFF", "DHL", "DLL")):
            problems.append(f"{name} is a {master}, which cannot shift")
        if is_scan_flop(cell) or master.startswith("ICG"):
            if source_port(level, level.net(name, "SE")) != "scan_en":
                problems.append(f"SE of {name} is not driven by scan_en")
            elif master.startswith("ICG"):
                gates += 1
    return problems, gates


def source_port(level, net):
    # Repair puts dozens of repeaters in series on scan_en, so the walk has no hop limit and stops on a loop.
    seen = set()
    while net not in seen:
        seen.add(net)
        if net is None or net not in level.drivers:
            return None
        driver, pin = level.drivers[net]
        if driver == "":
            return pin
        master = level.master_of[driver]
        if not master.startswith("BUF"):
            return None
        net = level.net(driver, "A")
    return None


# Planted faults

def plant_inverter(netlist, level, chains_of, chains, used, work):
    """Copy of the netlist with an inverter ahead of SI of one flop, which only the simulator reads."""
    own = {}
    for key, index in used.items():
        if isinstance(key, str):
            own.setdefault(index, []).append(key)
    if not own:
        fail("plant: no scan flop of this level is on a chain")
    index = min(own)
    flop = own[index][len(own[index]) // 2]
    master = level.master_of[flop]
    if "INVx1_ASAP7_75t_R" not in level.cells:
        fail("plant: no model for INVx1_ASAP7_75t_R")
    text = netlist.read_text()
    if "planted_scan" in text:
        fail(f"plant: {netlist} already names a planted_scan object")

    header = re.compile(rf"\b{re.escape(master)}\s+\\?{re.escape(flop)}\s*\(")
    headers = list(header.finditer(text))
    if len(headers) != 1:
        fail(f"plant: {len(headers)} statements for {flop} in {netlist}")
    start = headers[0].start()
    end = text.index(";", headers[0].end())
    link = re.compile(r"\.SI\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
    links = list(link.finditer(text, headers[0].end(), end))
    if len(links) != 1:
        fail(f"plant: cannot read the SI connection of {flop} in {netlist}")
    source = links[0].group(1)
    planted = work / f"{netlist.stem}_planted.v"
    planted.write_text(text[:start]
                       + "wire planted_scan_link;\n"
                       + f" INVx1_ASAP7_75t_R planted_scan_inverter (.A({source}),\n    .Y(planted_scan_link));\n "
                       + text[start:links[0].start()] + ".SI(planted_scan_link)" + text[links[0].end():])

    # Trace the copy too, so that a plant that misses its link or breaks the chain is an error here.
    copy = read_modules(planted)
    if len(copy) != 1:
        fail(f"plant: {planted} holds {len(copy)} modules")
    planted_chains, _ = trace_chains(Level(next(iter(copy.values())), level.cells), chains_of)
    for other, chain in chains.items():
        turned = planted_chains[other]["inversions"] != chain["inversions"]
        if planted_chains[other]["length"] != chain["length"] or turned != (other == index):
            fail(f"plant: chain {other} of {planted} traces other than planned")
    print(f"SCAN PLANT chain {index}: inverter ahead of SI of {flop} in {planted}")
    return planted


def plant_flip(chains):
    index = min(chains)
    stream = chains[index]["stream"]
    position = len(stream) // 2
    chains[index]["stream"] = stream[:position] + str(1 - int(stream[position])) + stream[position + 1:]
    print(f"SCAN PLANT chain {index}: bit {position} of the expected stream flipped after the shift")


# Simulation

def stream_for(length):
    body = "0011" * (length // 4 + 2)
    return MARKER + body + MARKER


def write_bench(path, module, chains, cycles, clocks):
    top = module.name
    count = len(chains)
    lines = ["`timescale 1ns/1ps", f"module {top}_scan_tb;"]
    for name, way in module.ports.items():
        width = module.widths.get(name)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if name == "clk":
            lines.append("  reg clk = 1'b1;")
        elif name == "scan_en":
            lines.append("  reg scan_en = 1'b1;")
        elif way == "input":
            lines.append(f"  reg {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    for index, chain in sorted(chains.items()):
        stream = chain["stream"]
        lines.append(f"  reg [0:{len(stream) - 1}] stream_{index} = {len(stream)}'b{stream};")

    # The clock starts high so that the clock gates' latches open before the first rising edge.
    # Every other clock of the level follows clk in phase.
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;")
    for name in clocks:
        if name != "clk":
            lines.append(f"  always @(clk) {name} = clk;")
    connections = ", ".join(f".{name}({name})" for name in module.ports)
    lines.append(f"  {top} dut ({connections});")

    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, chain in sorted(chains.items()):
        stream = chain["stream"]
        lines.append(f"      scan_in[{index}] = cycle < {len(stream)} ? stream_{index}[cycle] : 1'b0;")
    lines.append("      @(posedge clk);")
    lines.append("      @(negedge clk);")
    lines.append('      $display("OUT %0d %b", cycle, scan_out);')
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def simulate(work, top, sources, bench, count, cycles):
    binary = work / "scan_tb.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", f"{top}_scan_tb"] + [str(path) for path in sources]
        + [str(bench)], work / "iverilog.log", 1200)
    log = work / "shift.log"
    run(["vvp", "-n", str(binary)], log, 3600)
    outputs = {}
    finished = False
    for line in log.read_text().splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            if len(bits) != count:
                fail(f"unreadable line in {log}: {line}")
            outputs[int(cycle)] = bits[::-1]
        elif line.strip() == "SHIFT DONE":
            finished = True
    if not finished or len(outputs) != cycles:
        fail(f"the shift simulation stopped early (see {log})")
    return outputs


def judge(chains, outputs):
    """Bit t of a chain's stream leaves scan_out after the edge that is the chain length later."""
    failures = 0
    for index, chain in sorted(chains.items()):
        length, stream = chain["length"], chain["stream"]
        flip = chain["inversions"]
        wrong = []
        for position, bit in enumerate(stream):
            expected = str(int(bit) ^ flip)
            seen = outputs[position + length - 1][index]
            if seen != expected:
                wrong.append((position, expected, seen))
        chain["result"] = "pass" if not wrong else "FAIL"
        chain["detail"] = ""
        if wrong:
            failures += 1
            position, expected, seen = wrong[0]
            chain["detail"] = (f"{len(wrong)} of {len(stream)} bits wrong, first at bit {position} "
                               f"(expected {expected}, saw {seen})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, type=Path, help="stitched database of the level")
    parser.add_argument("--block-db", type=Path, help="stitched database of ldq_bank, for the top")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--plant", choices=("invert", "flip"),
                        help="fault that must fail the check: an inverted scan link in the simulated netlist, "
                             "or one flipped bit of the expected stream")
    arguments = parser.parse_args()

    try:
        for tool in ("openroad", "yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                fail(f"{tool} is not installed")
        work = arguments.work
        work.mkdir(parents=True, exist_ok=True)

        # Netlists
        netlist = work / f"{arguments.db.stem}.v"
        write_netlist(arguments.db, netlist, work)
        modules = read_modules(netlist)
        if len(modules) != 1:
            fail(f"{netlist} holds {len(modules)} modules")
        module = next(iter(modules.values()))
        sources = [netlist]
        blocks = {}
        masters = {master for master, _, _ in module.instances}
        if "ldq_bank" in masters:
            if arguments.block_db is None:
                fail("the level holds ldq_bank: give --block-db")
            block_netlist = work / "ldq_bank.v"
            write_netlist(arguments.block_db, block_netlist, work)
            blocks = read_modules(block_netlist)
            if set(blocks) != {"ldq_bank"}:
                fail(f"{block_netlist} does not hold ldq_bank alone")
            sources.append(block_netlist)
            masters |= {master for master, _, _ in blocks["ldq_bank"].instances}
        model_files, cells = write_models(masters, work)
        sources += model_files

        # Chains
        chains_of = {}
        problems = []
        for name, block in blocks.items():
            block_level = Level(block, cells)
            block_chains, block_used = trace_chains(block_level, {})
            block_problems, block_gates = structure_checks(block_level, block_used)
            problems += [f"{name}: {problem}" for problem in block_problems]
            print(f"{name}: {len(block_chains)} chains, {len(block_used)} scan flops, "
                  f"{block_gates} clock gates with SE on scan_en")
            chains_of[name] = block_chains
            cells[name] = block
        level = Level(module, cells)
        chains, used = trace_chains(level, chains_of)
        level_problems, level_gates = structure_checks(level, used)
        problems += level_problems
        print(f"{module.name}: {len(chains)} chains, {len(used)} scan flops or bank chains, "
              f"{level_gates} clock gates with SE on scan_en")
        for index, chain in sorted(chains.items()):
            if chain["length"] > MAX_CHAIN_LENGTH:
                problems.append(f"chain {index} holds {chain['length']} flops")
            if len(chain["clocks"]) != 1 or None in chain["clocks"]:
                problems.append(f"chain {index} is clocked from {sorted(map(str, chain['clocks']))}")
            chain["stream"] = stream_for(chain["length"])

        # Planted fault
        if arguments.plant == "invert":
            sources[0] = plant_inverter(netlist, level, chains_of, chains, used, work)

        # Shift
        clocks = sorted({clock for chain in chains.values() for clock in chain["clocks"] if clock})
        cycles = max(chain["length"] + len(chain["stream"]) for chain in chains.values())
        bench = work / "scan_tb.v"
        write_bench(bench, module, chains, cycles, clocks)
        outputs = simulate(work, module.name, sources, bench, len(chains), cycles)
        if arguments.plant == "flip":
            plant_flip(chains)
        failures = judge(chains, outputs)

        print(f"{'chain':>5} {'clock':>7} {'flops':>6} {'inverting':>9}  result")
        for index, chain in sorted(chains.items()):
            clock = ",".join(sorted(map(str, chain["clocks"])))
            print(f"{index:>5} {clock:>7} {chain['length']:>6} {'yes' if chain['inversions'] else 'no':>9}  "
                  f"{chain['result']} {chain['detail']}".rstrip())
        print(f"{len(chains)} chains, {sum(chain['length'] for chain in chains.values())} flops, "
              f"{failures} failed")
        for problem in problems:
            print(f"SCAN FAIL {problem}")
        if failures or problems:
            print("SCAN FAIL")
            return 1
        print("SCAN PASS")
        return 0
    except CheckError as error:
        print(f"SCAN FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
