#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"

# Scan input bits of each chain group, as the interface note assigns them.
# A partition's bits run straight through to its own scan_in[3:0].
TOP_GROUPS = [
    ("u_slice0", "core_clk", range(0, 4)),
    ("u_slice1", "core_clk", range(4, 8)),
    ("u_lookup", "core_clk", range(8, 12)),
    ("u_slice2", "core_clk", range(12, 16)),
    ("u_slice3", "core_clk", range(16, 20)),
    ("", "core_clk", range(20, 24)),
    ("", "fab_clk", range(24, 25)),
]
PARTITION_GROUPS = [("", "core_clk", range(0, 4))]
PARTITIONS = ("mre_slice", "mre_lookup")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[RLS]L?$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_[RLS]L?$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_[RLS]L?$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_[RLS]L?$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUTS = {"rd_out"}


class TraceError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD writes: port and wire
# declarations, cell and block instances with named connections, and
# one-bit assigns.
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, msb, lsb or None)
        self.widths = {}     # bus -> (msb, lsb)
        self.instances = []  # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []    # (left bit, right bit)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.conflicts = defaultdict(list)

    def drive(self, net, driver):
        if net in self.drivers:
            self.conflicts[net].append(driver)
        else:
            self.drivers[net] = driver

    def bits(self, expression):
        expression = expression.strip()
        if expression == "":
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            result = []
            for item in split_concatenation(inner):
                result.extend(self.bits(item))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            return ["1'b?"] * width
        if expression.startswith("\\"):
            return [net_name(expression)]
        part = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
        if part:
            msb, lsb = int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{part.group(1)}[{i}]" for i in range(msb, lsb + step, step)]
        single = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
        if single:
            return [f"{single.group(1)}[{single.group(2)}]"]
        if expression in self.widths:
            msb, lsb = self.widths[expression]
            step = -1 if msb >= lsb else 1
            return [f"{expression}[{i}]" for i in range(msb, lsb + step, step)]
        return [expression]


def split_concatenation(text):
    items = []
    depth = 0
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(current)
            current = ""
            continue
        current += char
    if current.strip():
        items.append(current)
    return items


def split_statements(body):
    """Statements end at a semicolon outside an escaped identifier."""
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            statements.append("".join(current).strip())
            current = []
            continue
        current.append(char)
    return statements


def read_netlist(path, modules):
    text = strip_comments(Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        for statement in split_statements(match.group(3)):
            parse_statement(module, statement)
        modules[module.name] = module


def parse_statement(module, statement):
    if not statement:
        return
    declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
    if declaration:
        kind, msb, lsb, names = declaration.groups()
        for name in re.findall(IDENT, names):
            name = net_name(name)
            if msb is not None:
                module.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                module.ports[name] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
        return
    assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
    if assign:
        left = module.bits(assign.group(1))
        right = module.bits(assign.group(2))
        if len(left) != len(right):
            raise TraceError(f"{module.name}: unequal assign widths in '{statement}'")
        module.assigns.extend(zip(left, right))
        return
    instance = re.fullmatch(r"(\w+)\s+(" + IDENT + r")\s*\((.*)\)", statement, flags=re.S)
    if not instance:
        raise TraceError(f"{module.name}: unparsed statement '{statement[:120]}'")
    cell, name, connections = instance.groups()
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections, flags=re.S):
        pins[pin] = module.bits(expression)
    module.instances.append((cell, net_name(name), pins))


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [(name, direction)]
    step = -1 if msb >= lsb else 1
    return [(f"{name}[{i}]", direction) for i in range(msb, lsb + step, step)]


def connect(modules):
    """Record each net's driver and loads, module by module."""
    for module in modules.values():
        for name in module.ports:
            for bit, direction in port_bits(module, name):
                if direction == "input":
                    module.drive(bit, ("port", bit))
                else:
                    module.loads[bit].append(("port", bit))
        for index, (cell, name, pins) in enumerate(module.instances):
            child = modules.get(cell)
            for pin, nets in pins.items():
                if child is not None:
                    if pin not in child.ports:
                        raise TraceError(f"{module.name}: {name} has no port {pin}")
                    child_bits = port_bits(child, pin)
                    if len(child_bits) != len(nets):
                        raise TraceError(f"{module.name}: {name}.{pin} has {len(nets)} bits, not {len(child_bits)}")
                    for net, (bit, direction) in zip(nets, child_bits):
                        if direction == "output":
                            module.drive(net, ("inst", index, bit))
                        else:
                            module.loads[net].append(("inst", index, bit))
                    continue
                for bit_index, net in enumerate(nets):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit_index}]"
                    if pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS:
                        module.drive(net, ("inst", index, pin_name))
                    else:
                        module.loads[net].append(("inst", index, pin_name))
        for left, right in module.assigns:
            module.drive(left, ("assign", right))
            module.loads[right].append(("assign", left))


def driver_name(module, driver):
    if driver[0] == "inst":
        cell, name, pins = module.instances[driver[1]]
        return f"{cell} {name}/{driver[2]}"
    if driver[0] == "assign":
        return f"assign from {driver[1]}"
    return f"port {driver[1]}"


def conflicts(modules, traced):
    """A net with two drivers on a chain or a flop's clock path fails the
    chain. Others are listed, since the netlist is wrong there too."""
    faults = []
    notes = []
    for module in modules.values():
        for net, others in sorted(module.conflicts.items()):
            drivers = [driver_name(module, d) for d in [module.drivers[net]] + others]
            line = f"{module.name}: net {net} has {len(drivers)} drivers: {'; '.join(drivers)}"
            (faults if (module.name, net) in traced else notes).append(line)
    return faults, notes


TRACED = set()


# CHAIN TRACE
class Context:
    """One instance of a module in the hierarchy under the level."""

    def __init__(self, module, path, parent=None, index=None):
        self.module = module
        self.path = path
        self.parent = parent
        self.index = index

    def label(self, name):
        return f"{self.path}.{name}" if self.path else name


def trace_chain(modules, top, bit, visited):
    """Follow scan_in[bit] to scan_out. Returns flops, inverters, the
    partition instance holding the chain (or ''), and the clocks seen."""
    context = Context(top, "")
    net = f"scan_in[{bit}]"
    flops = 0
    inverters = 0
    order = []
    homes = set()
    clocks = set()
    while True:
        ends, passed_inverters = next_elements(modules, context, net)
        if len(ends) != 1:
            found = ", ".join(describe(end) for end in ends) or "nothing"
            raise TraceError(f"chain {bit}: net {context.label(net)} reaches {found}, not exactly one scan input")
        inverters += passed_inverters
        kind, end_context, item = ends[0]
        if kind == "out":
            if item != f"scan_out[{bit}]":
                raise TraceError(f"chain {bit} ends at {item}")
            return flops, inverters, homes, clocks, order
        index = item
        key = (end_context.path, index)
        if key in visited:
            raise TraceError(f"chain {bit}: {describe(ends[0])} is reached twice (a loop or a shared link)")
        visited[key] = bit
        flops += 1
        homes.add(end_context.path)
        clocks.add(clock_of(modules, end_context, index))
        cell, name, pins = end_context.module.instances[index]
        order.append(f"{end_context.label(name)} {inverters}")
        context = end_context
        net = pins["QN"][0]


def describe(end):
    kind, context, item = end
    if kind == "out":
        return item
    return context.label(context.module.instances[item][1])


def next_elements(modules, context, net):
    """Scan inputs and scan outputs reached from one net through buffers,
    inverters, assigns and partition ports, with the inverters passed."""
    ends = []
    inverters_seen = set()
    pending = [(context, net, 0, ())]
    seen = set()
    while pending:
        context, net, inverted, path = pending.pop()
        if (context.path, net) in seen:
            continue
        seen.add((context.path, net))
        path = path + ((context.module.name, net),)
        for load in context.module.loads.get(net, []):
            if load[0] == "assign":
                pending.append((context, load[1], inverted, path))
            elif load[0] == "port":
                if context.parent is None:
                    if load[1].startswith("scan_out["):
                        ends.append(("out", context, load[1]))
                        inverters_seen.add(inverted)
                        TRACED.update(path)
                    continue
                parent = context.parent
                pins = parent.module.instances[context.index][2]
                name, _, index = load[1].partition("[")
                nets = pins[name]
                position = 0 if not index else len(nets) - 1 - (int(index[:-1]) - min(context.module.widths[name]))
                pending.append((parent, nets[position], inverted, path))
            else:
                _, index, pin = load
                cell, name, pins = context.module.instances[index]
                child = modules.get(cell)
                if child is not None:
                    pending.append((Context(child, context.label(name), context, index), pin, inverted, path))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    ends.append(("flop", context, index))
                    inverters_seen.add(inverted)
                    TRACED.update(path)
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((context, pins["Y"][0], inverted, path))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((context, pins["Y"][0], inverted + 1, path))
    if len(inverters_seen) > 1:
        raise TraceError(f"net {net} reaches its scan input through different inverter counts")
    return ends, (inverters_seen.pop() if inverters_seen else 0)


def clock_of(modules, context, index):
    cell, name, pins = context.module.instances[index]
    net = pins["CLK"][0]
    for _ in range(200):
        TRACED.add((context.module.name, net))
        driver = context.module.drivers.get(net)
        if driver is None:
            raise TraceError(f"clock of {context.label(name)}: net {context.label(net)} has no driver")
        if driver[0] == "assign":
            net = driver[1]
        elif driver[0] == "port":
            if context.parent is None:
                return driver[1]
            parent = context.parent
            pins_up = parent.module.instances[context.index][2]
            net = pins_up[driver[1]][0]
            context = parent
        else:
            driver_cell, driver_name, driver_pins = context.module.instances[driver[1]]
            if CLOCK_GATE.match(driver_cell):
                net = driver_pins["CLK"][0]
            elif BUFFER.match(driver_cell) or INVERTER.match(driver_cell):
                net = driver_pins["A"][0]
            else:
                raise TraceError(f"clock of {context.label(name)} comes from {driver_cell} {context.label(driver_name)}")
    raise TraceError(f"clock of {context.label(name)} is not traced within 200 steps")


def all_flops(modules, top):
    """Every scan flop under the level, with its path and clock."""
    flops = []
    stack = [Context(top, "")]
    while stack:
        context = stack.pop()
        for index, (cell, name, pins) in enumerate(context.module.instances):
            child = modules.get(cell)
            if child is not None:
                stack.append(Context(child, context.label(name), context, index))
            elif SCAN_FLOP.match(cell):
                flops.append((context, index))
    return flops


def planned_lengths(count, chains):
    """The stitcher cuts a domain's flops into bands of ceil(N / chains)."""
    per_chain = math.ceil(count / chains)
    return [min(per_chain, max(count - i * per_chain, 0)) for i in range(chains)]


def check_plan(modules, top, groups, chains, partition_stubs):
    flops_by_group = defaultdict(int)
    for context, index in all_flops(modules, top):
        clock = clock_of(modules, context, index)
        home = context.path.split(".")[0] if context.path else ""
        flops_by_group[(home, clock)] += 1

    faults = []
    for home, clock, bits in groups:
        if home in partition_stubs:
            continue
        count = flops_by_group.pop((home, clock), 0)
        plan = planned_lengths(count, len(bits))
        for bit, length in zip(bits, plan):
            found = chains[bit]
            where = home or "top logic"
            if found["home"] != home or found["clock"] != clock:
                faults.append(f"chain {bit}: runs in {found['home'] or 'top logic'} on {found['clock']}, "
                              f"not in {where} on {clock}")
            if found["flops"] != length:
                faults.append(f"chain {bit}: {found['flops']} flops, the plan gives {length} "
                              f"({count} {clock} flops in {where} over {len(bits)} chains)")
    for (home, clock), count in flops_by_group.items():
        faults.append(f"{count} scan flops in {home or 'top logic'} on {clock} belong to no chain group")
    return faults


def trace_level(modules, level, partition_stubs):
    top = modules[level]
    groups = TOP_GROUPS if level == "mre_top" else PARTITION_GROUPS
    bits = [bit for _, _, group_bits in groups for bit in group_bits]
    expected_bits = [int(b) for b in re.findall(r"scan_in\[(\d+)\]", " ".join(b for b, _ in port_bits(top, "scan_in")))]
    if sorted(expected_bits) != bits:
        raise TraceError(f"{level} has scan_in bits {sorted(expected_bits)}, the plan has {bits}")

    chains = {}
    visited = {}
    orders = {}
    for home, clock, group_bits in groups:
        for bit in group_bits:
            if home in partition_stubs:
                check_straight_through(top, home, bit, group_bits)
                chains[bit] = {"flops": 0, "inverters": 0, "home": home, "clock": clock, "stub": True}
                continue
            flops, inverters, homes, clocks, order = trace_chain(modules, top, bit, visited)
            orders[bit] = order
            if len(homes) > 1 or len(clocks) > 1:
                raise TraceError(f"chain {bit} crosses {sorted(homes)} on clocks {sorted(clocks)}")
            chain_home = next(iter(homes), "").split(".")[0]
            chains[bit] = {"flops": flops, "inverters": inverters, "home": chain_home,
                           "clock": next(iter(clocks), "none"), "stub": False}

    unchained = [f for f in all_flops(modules, top) if (f[0].path, f[1]) not in visited]
    faults = check_plan(modules, top, groups, chains, partition_stubs)
    if unchained:
        names = [f[0].label(f[0].module.instances[f[1]][1]) for f in unchained[:5]]
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {names}")
    return chains, orders, faults


def check_straight_through(top, home, bit, group_bits):
    """With a partition as a stub, its chain bits must still reach its pins in order."""
    local = bit - group_bits[0]
    for cell, name, pins in top.instances:
        if name != home:
            continue
        for pin, top_port in (("scan_in", "scan_in"), ("scan_out", "scan_out")):
            net = pins[pin][len(pins[pin]) - 1 - local]
            seen = set()
            while net not in seen:
                seen.add(net)
                if net == f"{top_port}[{bit}]":
                    break
                driver = top.drivers.get(net) if pin == "scan_in" else None
                if pin == "scan_in" and driver and driver[0] == "inst" and BUFFER.match(top.instances[driver[1]][0]):
                    net = top.instances[driver[1]][2]["A"][0]
                    continue
                if pin == "scan_out":
                    loads = [l for l in top.loads.get(net, [])]
                    forward = [l for l in loads if l[0] == "assign" or (l[0] == "inst" and BUFFER.match(top.instances[l[1]][0]))]
                    if any(l[0] == "port" and l[1] == f"scan_out[{bit}]" for l in loads):
                        net = f"scan_out[{bit}]"
                        break
                    if len(forward) == 1:
                        net = forward[0][1] if forward[0][0] == "assign" else top.instances[forward[0][1]][2]["Y"][0]
                        continue
                if driver and driver[0] == "assign":
                    net = driver[1]
                    continue
                raise TraceError(f"{home}.{pin}[{local}] does not reach the top's {top_port}[{bit}]")
        return
    raise TraceError(f"the top has no instance {home}")


# SIMULATION FILES
def write_netlist(odb, netlist, work):
    if not odb.exists():
        raise TraceError(f"no database {odb}")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        sys.stdout.write(result.stdout + result.stderr)
        raise TraceError(f"openroad could not write {netlist} from {odb}")


def write_cell_models(platform, work):
    """Copies of the kit's models for Icarus. LVT and SLVT cells are mapped
    to their RVT twins in the netlist copy, since only RVT models ship. Every
    flop output gets 10 ps, because a zero-delay output races the clock gates'
    zero-delay outputs and a flop behind a gate then takes its neighbour's
    new value in the same edge."""
    cells = Path(platform) / "verilog" / "stdcell"
    models = []
    for source in sorted(cells.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [cells / "empty.v"]:
        target = work / source.name
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"buf \(QN, int_fwire_IQN\);", "buf #0.01 (QN, int_fwire_IQN);", text)
            if count == 0:
                raise TraceError(f"no flop output found to delay in {source}")
        target.write_text(text)
        models.append(target)
    for macro in ("fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32"):
        text = (Path(platform) / "verilog" / f"{macro}.v").read_text()
        text, count = re.subn(r"\(wd_in\) \| \(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            raise TraceError(f"the write of {macro}'s model was not found")
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        (work / f"{macro}.v").write_text(text)
        models.append(work / f"{macro}.v")
    return models


def write_dut(top, level, chain_count, work):
    lines = ["module scan_dut (", "  input core_clk,", "  input fab_clk,", "  input scan_en,",
             f"  input [{chain_count - 1}:0] scan_in,", f"  output [{chain_count - 1}:0] scan_out", ");", "",
             f"  {level} u_level ("]
    connections = []
    for name, (direction, msb, lsb) in sorted(top.ports.items()):
        if name in ("core_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name == "fab_clk":
            connections.append("    .fab_clk(fab_clk)")
        elif direction == "input":
            width = 1 if msb is None else abs(msb - lsb) + 1
            value = "1'b1" if name.endswith("_rst_n") else f"{width}'d0"
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path = work / "scan_dut.v"
    path.write_text("\n".join(lines))
    return path


def write_stub(module, work):
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"  {d} {'' if m is None else f'[{m}:{l}] '}{n}" for n, (d, m, l) in module.ports.items()))
    lines += [");", "endmodule", ""]
    path = work / f"{module.name}_stub.v"
    path.write_text("\n".join(lines))
    return path


def simulation_netlist(source, work):
    target = work / (Path(source).stem + ".sim.v")
    text = Path(source).read_text()
    target.write_text(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text))
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--odb", help="the level's database")
    parser.add_argument("--partition-odb", action="append", default=[],
                        help="a partition's database, for a flat top")
    parser.add_argument("--netlist", help="a netlist to use in place of the one written from --odb")
    parser.add_argument("--partition-netlist", action="append", default=[],
                        help="a partition's netlist, in place of --partition-odb")
    parser.add_argument("--edit", help="a sed script applied to the level's netlist before the check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        return run(arguments, work)
    except TraceError as error:
        print(f"scan_shift: {arguments.level}: FAIL: {error}")
        return 1


def run(arguments, work):
    level = arguments.level
    netlists = []
    if arguments.netlist:
        netlists.append(Path(arguments.netlist).resolve())
    elif not arguments.odb:
        raise TraceError("give --odb or --netlist")
    else:
        netlists.append(work / f"{level}.v")
        write_netlist(Path(arguments.odb).resolve(), netlists[0], work)
    if arguments.edit:
        edited = work / f"{level}.edited.v"
        with edited.open("w") as handle:
            subprocess.run(["sed", "-f", arguments.edit, str(netlists[0])], stdout=handle, check=True)
        if edited.read_bytes() == netlists[0].read_bytes():
            raise TraceError(f"{arguments.edit} changed nothing in {netlists[0]}")
        print(f"scan_shift: {level}: netlist edited by {arguments.edit}")
        netlists[0] = edited
    partition_netlists = [Path(p).resolve() for p in arguments.partition_netlist]
    for odb in arguments.partition_odb:
        name = Path(odb).resolve().parent.name
        path = work / f"{name}.v"
        write_netlist(Path(odb).resolve(), path, work)
        partition_netlists.append(path)

    # TRACE
    modules = {}
    read_netlist(netlists[0], modules)
    if level not in modules:
        raise TraceError(f"{netlists[0]} holds no module {level}")
    for path in partition_netlists:
        read_netlist(path, modules)
    partition_stubs = set()
    stub_modules = []
    if level == "mre_top":
        for cell, name, pins in modules[level].instances:
            if cell in PARTITIONS and cell not in [m for m in modules if m != level and m in PARTITIONS]:
                partition_stubs.add(name)
        for name in PARTITIONS:
            if name not in modules:
                stub_modules.append(name)
        # A partition without a netlist is a black box with its ports read
        # from the top's instance, so only its pins are checked here.
        for name in stub_modules:
            modules[name] = stub_from_instances(modules[level], name)
    connect(modules)
    for name in stub_modules:
        modules[name].instances = []
    chains, orders, faults = trace_level(modules, level, partition_stubs)
    shorted, notes = conflicts(modules, TRACED)
    faults = shorted + faults
    with (work / "chains.txt").open("w") as handle:
        for bit in sorted(orders):
            for position, line in enumerate(orders[bit]):
                handle.write(f"{bit} {position} {line}\n")

    print(f"scan_shift: {level}: {'flat, with ' + ', '.join(p.stem for p in partition_netlists) if partition_netlists else 'own netlist'}"
          + (f"; partitions as stubs: {', '.join(sorted(partition_stubs))}" if partition_stubs else ""))
    for bit in sorted(chains):
        chain = chains[bit]
        if chain["stub"]:
            print(f"  chain {bit:2d}: {chain['home']} stub, pins wired straight through")
            continue
        polarity = (chain["flops"] + chain["inverters"]) % 2
        print(f"  chain {bit:2d}: {chain['home'] or level:10s} {chain['clock']:8s} {chain['flops']:4d} flops, "
              f"{chain['inverters']} inverters, output {'inverted' if polarity else 'true'}")
    for note in notes:
        print(f"  note: {note}")
    if faults:
        for fault in faults:
            print(f"  MISS: {fault}")
        raise TraceError(f"{len(faults)} faults in the chains")

    # SIMULATE
    plan = work / "chains.hex"
    with plan.open("w") as handle:
        for bit in range(max(chains) + 1):
            chain = chains[bit]
            word = chain["flops"] | ((chain["flops"] + chain["inverters"]) % 2) << 24
            word |= (1 << 28) if chain["clock"] == "fab_clk" else 0
            word |= (1 << 31) if chain["stub"] else 0
            handle.write(f"{word:08x}\n")
    longest = max(chain["flops"] for chain in chains.values())
    cycles = 2 * longest + 64
    sources = [simulation_netlist(p, work) for p in netlists + partition_netlists]
    sources += [write_stub(modules[name], work) for name in stub_modules]
    sources += write_cell_models(arguments.platform, work)
    sources.append(write_dut(modules[level], level, max(chains) + 1, work))
    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                       f"-DSCAN_CHAINS={max(chains) + 1}", f"-DSHIFT_CYCLES={cycles}", str(BENCH)]
    compile_command += [str(s) for s in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    log = work / "compile.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise TraceError("iverilog failed")
    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp"), f"+plan={plan}"],
                            capture_output=True, text=True, cwd=work)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    summary = [line for line in result.stdout.splitlines() if line.startswith(("chain", "  mismatch", "scan_shift_tb"))]
    for line in summary:
        print(f"  {line}")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("scan_shift_tb: ")]
    compared = {int(m.group(1)): int(m.group(2)) for m in
                re.finditer(r"^chain (\d+): .*?(\d+) bits compared", result.stdout, flags=re.M)}
    simulated = [bit for bit in chains if not chains[bit]["stub"]]
    if result.returncode != 0 or verdicts != ["scan_shift_tb: PASS"] or sorted(compared) != sorted(simulated) \
            or any(compared[bit] < chains[bit]["flops"] for bit in simulated):
        raise TraceError(f"simulation failed, see {work / 'simulation.log'}")
    print(f"scan_shift: {level}: PASS, {len(simulated)} chains shifted for {cycles} cycles")
    return 0


def stub_from_instances(top, name):
    """A black box whose ports are the widths that the top connects. A pin
    whose net has another driver in the top is an input, any other an output."""
    module = Module(name)
    drivers = set()
    for port, (direction, msb, lsb) in top.ports.items():
        if direction == "input":
            drivers.update(bit for bit, _ in port_bits(top, port))
    for cell, instance, pins in top.instances:
        if cell in PARTITIONS:
            continue
        for pin, nets in pins.items():
            if pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS:
                drivers.update(nets)
    drivers.update(left for left, right in top.assigns)
    for cell, instance, pins in top.instances:
        if cell != name:
            continue
        for pin, nets in pins.items():
            driven = [net in drivers or net.startswith("1'b") for net in nets]
            direction = "input" if all(driven) else "output"
            if any(driven) and not all(driven):
                raise TraceError(f"{instance}.{pin} is driven from the top on some bits only")
            width = len(nets)
            module.ports[pin] = (direction, width - 1 if width > 1 else None, 0 if width > 1 else None)
            if width > 1:
                module.widths[pin] = (width - 1, 0)
        break
    return module


if __name__ == "__main__":
    sys.exit(main())
