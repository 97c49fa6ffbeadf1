#!/usr/bin/env python3
# Scan chain tracing and cell models for the shift simulation

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TOKEN = re.compile(r"""
    \\\S+
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
  | \d+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \S
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*[^;]*?\*\)", re.S)
DIRECTIVE = re.compile(r"^\s*`[^\n]*", re.M)
DIRECTIONS = {"input", "output", "inout"}
DECLARATIONS = {"wire", "reg", "tri", "logic", "supply0", "supply1", "wand", "wor"}
SKIPPED_BLOCKS = {"specify": "endspecify", "function": "endfunction", "task": "endtask",
                  "generate": "endgenerate", "table": "endtable"}
VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t)_(L|R|SL)$")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        for port in self.ports:
            for bit in self.bits(port):
                yield bit, self.directions[port]


# Reading Verilog

def tokenize(text):
    text = COMMENT.sub(" ", text)
    text = DIRECTIVE.sub(" ", text)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, tokens, source, with_body):
        self.tokens = tokens
        self.source = source
        self.with_body = with_body
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}' but found '{token}'")
        self.at += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token == "primitive":
                self.skip_to("endprimitive")
        return found

    def range_(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction):
        while self.peek() in DECLARATIONS or self.peek() == "signed":
            self.take()
        width = self.range_() if self.peek() == "[" else None
        names = []
        while True:
            name = plain(self.take())
            names.append(name)
            while self.peek() == "[":
                self.skip_balanced("[", "]")
            if width:
                module.ranges[name] = width
            if direction:
                module.directions[name] = direction
            if self.peek() == "=":
                while self.peek() not in (",", ";"):
                    self.take()
            if self.peek() == "," and self.peek(1) not in DIRECTIONS:
                self.take()
                continue
            return names

    def module(self):
        module = Module(plain(self.take()), self.source)
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.peek()
                if token in DIRECTIONS:
                    self.take()
                    module.ports += self.declaration(module, token)
                elif token == ",":
                    self.take()
                else:
                    module.ports.append(plain(self.take()))
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS:
                self.declaration(module, token)
                self.take(";")
            elif token in DECLARATIONS:
                self.at -= 1
                self.declaration(module, None)
                self.take(";")
            elif token in SKIPPED_BLOCKS:
                self.skip_to(SKIPPED_BLOCKS[token])
            elif token in ("begin", "end", "endcase", "else"):
                continue
            elif not self.with_body:
                if token != ";":
                    self.skip_to(";")
            elif token == "assign":
                self.assign(module)
            elif re.match(r"[A-Za-z_\\]", token) and (self.peek() == "#" or re.match(r"[A-Za-z_\\]", self.peek() or "")):
                self.instance(module, plain(token))
            elif token != ";":
                self.skip_to(";")

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = ([None] * len(left) + right)[-len(left):]
            module.assigns += [(a, b) for a, b in zip(left, right) if b is not None]
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                raise NetlistError(f"{self.source}: {name} is connected by position")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                bits = self.expression(module)
                self.take("}")
                self.take("}")
                return bits * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            width, value = token.split("'")
            base = value[0] if value[0] not in "sS" else value[1]
            digits = value.lstrip("sS")[1:].replace("_", "").lower()
            if base in "bB":
                bits = [f"1'b{digit}" for digit in digits]
            else:
                number = int(digits, {"o": 8, "d": 10, "h": 16}[base.lower()])
                bits = [f"1'b{digit}" for digit in format(number, "b")]
            size = int(width) if width else len(bits)
            return (["1'b0"] * size + bits)[-size:]
        if re.fullmatch(r"\d+", token):
            return [f"1'b{digit}" for digit in format(int(token), "032b")]
        name = plain(token)
        if self.peek() == "[" and not token.startswith("\\"):
            msb, lsb = self.range_()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(name)


def read_verilog(paths, with_body):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        try:
            found = Reader(tokenize(text), str(path), with_body).modules()
        except (NetlistError, ValueError, IndexError) as error:
            fail(f"cannot read {path}: {error}")
        modules.update(found)
    return modules


def model_directions(modules):
    table = {}
    for module in modules.values():
        table[module.name] = dict(module.port_bits())
    return table


# Cell models

def kit_sources(kit):
    files = sorted(Path(kit).glob("asap7sc7p5t_*.v"))
    if not files:
        fail(f"no ASAP7 cell models in {kit}")
    modules = {}
    primitives = {}
    for path in files:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def kit_name(master):
    match = VT_SUFFIX.match(master)
    return f"{match.group(1)}_R" if match else None


def patch_model(text, master):
    text = re.sub(r"^(module\s+)\S+", lambda match: match.group(1) + master, text, count=1, flags=re.M)

    # Drop the edge paths with ifnone, which Icarus rejects with a warning for every instance
    text = re.sub(r"^\s*ifnone\s*\(.*?;\s*$\n?", "", text, flags=re.M)

    # Delay the outputs of flops and latches by one time step. In a zero-delay netlist a flop's new state
    # could otherwise reach the next stage ahead of a clock that passes more gates, such as a clock gate.
    if re.search(r"\baltos_(dff|latch)", text):
        text = re.sub(r"^(\s*)buf\s*\((Q|QN),", r"\1buf #(0.01) (\2,", text, flags=re.M)
    return text


def command_cells(options):
    netlists = read_verilog(options.netlists, True)
    project_models = read_verilog(options.models, False)
    kit_models, primitives = kit_sources(options.kit)

    # Collect the masters that the netlists use
    used = {}
    for module in netlists.values():
        for master, name, pins in module.instances:
            if master in netlists:
                continue
            used[master] = used.get(master, False) or any(pins.values())

    # Take each master from the project's models, else from the kit
    project_masters = []
    lines = ["// Cell models for the scan shift simulation, from the kit's RVT models", "`timescale 1ns/10ps", ""]
    empty = []
    missing = []
    for master in sorted(used):
        if master in project_models:
            project_masters.append(master)
            continue
        source = kit_name(master)
        if source in kit_models:
            lines += ["`celldefine", patch_model(kit_models[source], master), "`endcelldefine", ""]
        elif not used[master]:
            empty.append(master)
            lines += [f"module {master};", "endmodule", ""]
        else:
            missing.append(master)
    if missing:
        fail(f"no cell model for {', '.join(missing)}")
    lines += [text + "\n" for text in primitives.values()]
    Path(options.out).write_text("\n".join(lines))
    project_files = sorted({project_models[master].source for master in project_masters})
    Path(options.model_list).write_text("".join(f"{path}\n" for path in project_files))

    kit_count = len(used) - len(project_masters) - len(empty)
    print(f"scan shift: {len(used)} cell masters, {kit_count} from the kit's models in {options.kit}, "
          f"{len(empty)} physical only, {len(project_masters)} from {', '.join(project_files) or 'no project model'}")


# Chain tracing

class Design:
    def __init__(self, netlists, cell_directions):
        self.modules = netlists
        self.directions = dict(cell_directions)
        for module in netlists.values():
            self.directions[module.name] = dict(module.port_bits())
        self.views = {}
        self.traces = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]

    def pin_direction(self, master, pin):
        if master not in self.directions:
            fail(f"no model or netlist tells the pins of {master}")
        return self.directions[master].get(pin)


class ModuleView:
    """Nets of one module, with their loads and drivers at bit level."""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if not right.startswith("1'b"):
                self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.pins = []
        for index, (master, name, pins) in enumerate(module.instances):
            connection = {}
            for pin, bits in pins.items():
                pin_bits = self.pin_bits(master, pin)
                if len(bits) != len(pin_bits):
                    bits = ([None] * len(pin_bits) + bits)[-len(pin_bits):]
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit is None or bit.startswith("1'b"):
                        continue
                    net = self.net(bit)
                    connection[pin_bit] = net
                    direction = design.pin_direction(master, pin_bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((index, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
            self.pins.append(connection)
        self.port_of = {}
        for bit, direction in module.port_bits():
            self.port_of.setdefault(self.net(bit), []).append((bit, direction))

    def pin_bits(self, master, pin):
        if master in self.design.modules:
            return self.design.modules[master].bits(pin)
        return [pin]

    def net(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.net(a), self.net(b)
        if a != b:
            self.parent[a] = b


def port_base(bit):
    return bit.split("[")[0]


def is_scan_flop(directions):
    return directions.get("SI") == "input" and directions.get("SE") == "input" and (
        directions.get("QN") == "output" or directions.get("Q") == "output")


def cell_kind(master):
    base = master.split("_ASAP7")[0]
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"INV", base):
        return "inverter"
    if re.match(r"D[HL]L", base):
        return "latch"
    return None


def follow(view, net, inverted):
    """Scan inputs and scan ports reached from a net through buffers, inverters and lockup latches."""
    design = view.design
    module = view.module
    stages = []
    ends = []
    seen = set()
    frontier = [(net, inverted, 0, 0)]
    while frontier:
        net, inverted, buffers, lockups = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in view.port_of.get(net, []):
            if direction == "output" and port_base(bit).startswith("scan_out"):
                ends.append((bit, inverted, buffers, lockups))
        for index, pin in view.loads.get(net, []):
            master, name, _ = module.instances[index]
            kind = cell_kind(master)
            if master in design.modules:
                if port_base(pin).startswith("scan_in"):
                    stages.append((index, pin, inverted, buffers, lockups))
            elif pin == "SI" and is_scan_flop(design.directions[master]):
                stages.append((index, pin, inverted, buffers, lockups))
            elif pin == "A" and kind in ("buffer", "inverter") and view.pins[index].get("Y"):
                frontier.append((view.pins[index]["Y"], inverted ^ (kind == "inverter"), buffers + 1, lockups))
            elif pin == "D" and kind == "latch" and view.pins[index].get("Q"):
                frontier.append((view.pins[index]["Q"], inverted, buffers, lockups + 1))
    return stages, ends


def clock_root(view, net, gated=False, depth=0):
    """The port or cell that a clock net comes from, through buffers and clock gates, and whether it passed a gate."""
    if net is None:
        return ("cell", "unconnected clock pin"), gated
    for bit, direction in view.port_of.get(net, []):
        if direction == "input":
            return ("port", port_base(bit)), gated
    for index, pin in view.drivers.get(net, []):
        master, name, _ = view.module.instances[index]
        source = None
        if cell_kind(master):
            source = view.pins[index].get("A")
        elif pin == "GCLK":
            source = view.pins[index].get("CLK")
            gated = True
        if source and depth < 64:
            return clock_root(view, source, gated, depth + 1)
        return ("cell", f"{name} ({master})"), gated
    return ("cell", f"undriven net {net}"), gated


def trace_chain(design, module_name, start_net, start_name):
    """Stages from a net of a module to one of its scan outputs, with their inversions and clocks."""
    view = design.view(module_name)
    module = view.module
    stages = []
    net = start_net
    inverted = 0
    visited = set()
    buffers = 0
    lockups = 0
    last = start_name
    while True:
        found, ends = follow(view, net, inverted)
        if len(found) > 1:
            names = ", ".join(module.instances[entry[0]][1] + "/" + entry[1] for entry in found[:4])
            raise NetlistError(f"after {last} the chain forks to {names}")
        if not found:
            if len(ends) == 1:
                bit, inverted, end_buffers, end_lockups = ends[0]
                return stages, bit, inverted, buffers + end_buffers, lockups + end_lockups
            if len(ends) > 1:
                raise NetlistError(f"after {last} the chain reaches {len(ends)} scan outputs")
            raise NetlistError(f"the chain ends after {last}, which reaches no scan input or scan output")
        index, pin, inverted, step_buffers, step_lockups = found[0]
        buffers += step_buffers
        lockups += step_lockups
        if index in visited:
            raise NetlistError(f"the chain loops back to {module.instances[index][1]}")
        visited.add(index)
        master, name, _ = module.instances[index]

        # Step through a flop
        if master not in design.modules:
            directions = design.directions[master]
            output = "QN" if directions.get("QN") == "output" else "Q"
            net = view.pins[index].get(output)
            inverted ^= output == "QN"
            clock, gated = clock_root(view, view.pins[index].get("CLK"))
            edge = "falling" if re.match(r"SDFL", master) else "rising"
            stages.append({"path": [name], "master": master, "inverted": inverted, "clock": clock, "gated": gated,
                           "edge": edge})
            last = name
            if net is None:
                raise NetlistError(f"the chain ends at {name}, whose {output} is unconnected")
            continue

        # Step through a block, by its own chain from this scan input
        key = (master, pin)
        if key not in design.traces:
            try:
                design.traces[key] = trace_chain(design, master, design.view(master).net(pin), f"{master} port {pin}")
            except NetlistError as error:
                raise NetlistError(f"inside {name} ({master}) from {pin}: {error}")
        inner, exit_bit, inner_inverted, inner_buffers, inner_lockups = design.traces[key]
        buffers += inner_buffers
        lockups += inner_lockups
        for stage in inner:
            clock, gated = stage["clock"], stage["gated"]
            if clock[0] == "port":
                clock, gated = clock_root(view, view.pins[index].get(clock[1]), gated)
            stages.append(dict(stage, path=[name] + stage["path"], inverted=stage["inverted"] ^ inverted,
                               clock=clock, gated=gated))
        net = view.pins[index].get(exit_bit)
        inverted ^= inner_inverted
        last = f"{name} port {exit_bit}"
        if net is None:
            raise NetlistError(f"{name} port {exit_bit} is unconnected")


def count_scan_flops(design, name):
    module = design.modules[name]
    count = 0
    for master, _, _ in module.instances:
        if master in design.modules:
            count += count_scan_flops(design, master)
        elif is_scan_flop(design.directions.get(master, {})):
            count += 1
    return count


def trace_design(design, top):
    if top not in design.modules:
        fail(f"the netlists have no module {top}")
    view = design.view(top)
    inputs = [bit for bit, direction in view.module.port_bits() if direction == "input" and port_base(bit).startswith("scan_in")]
    inputs.sort(key=lambda bit: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", bit)])
    outputs = [bit for bit, direction in view.module.port_bits() if direction == "output" and port_base(bit).startswith("scan_out")]
    if not inputs or not outputs:
        fail(f"{top} has no scan_in or scan_out port, so it has no scan chains")
    chains = []
    problems = []
    for bit in inputs:
        try:
            stages, exit_bit, inverted, buffers, lockups = trace_chain(design, top, view.net(bit), f"port {bit}")
        except NetlistError as error:
            problems.append(f"chain from {bit}: {error}")
            continue
        if not stages:
            problems.append(f"chain from {bit} reaches {exit_bit} through no flop")
            continue
        chains.append({"input": bit, "output": exit_bit, "inverted": inverted, "buffers": buffers, "lockups": lockups,
                       "stages": stages})
    used = [chain["output"] for chain in chains]
    for bit in outputs:
        if used.count(bit) > 1:
            problems.append(f"{bit} ends {used.count(bit)} chains")
    for bit in outputs:
        if bit not in used and not problems:
            problems.append(f"no chain ends at {bit}")
    for problem in problems:
        print(f"FAIL scan shift: {problem}")
    if problems:
        sys.exit(1)
    return chains


# Shift mode of the level

def shift_mode(project, level):
    path = project / "signoff" / f"{level}.toml"
    if not path.exists():
        fail(f"no sign-off configuration {path}")
    configuration = tomllib.loads(path.read_text())
    sdc_files = [sdc for mode in configuration.get("mode", []) if mode.get("name") == "shift" for sdc in mode.get("sdc", [])]
    if not sdc_files:
        fail(f"{path} has no shift mode")
    clocks = []
    holds = {}
    for name in sdc_files:
        text = (project / name).read_text()
        for match in re.finditer(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]}]+)\}?\]", text, re.M):
            clocks += match.group(1).split()
        for match in re.finditer(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", text, re.M):
            for port in match.group(2).split():
                holds[port] = match.group(1)
    if not clocks:
        fail(f"{', '.join(sdc_files)} create no clock on a port")

    design_file = project / configuration.get("design", f"designs/{level}.json")
    reset = json.loads(design_file.read_text()).get("reset") if design_file.exists() else None
    resets = reset if isinstance(reset, list) else [reset] if reset else []
    synchronizers = [target for crossing in configuration.get("crossing", []) if crossing.get("scheme", "").startswith("synchroni")
                     for target in crossing.get("to", [])]
    return {"sdc": sdc_files, "clocks": clocks, "holds": holds, "resets": resets, "synchronizers": synchronizers}


# Testbench setup

def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def verilog_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_setup(options, chains, top_module, mode, chains_file, dut_file):
    # Chain table
    longest = max(len(chain["stages"]) for chain in chains)
    lines = ["// Scan chains traced from the reference netlist", "",
             f"localparam CHAINS = {len(chains)};", f"localparam LONGEST = {longest};", ""]
    for function, key in (("chain_length", None), ("chain_inverts", "inverted")):
        lines += [f"function integer {function}(input integer chain);", "    case (chain)"]
        for k, chain in enumerate(chains):
            value = len(chain["stages"]) if key is None else chain[key]
            lines.append(f"        {k}: {function} = {value};")
        lines += [f"        default: {function} = 0;", "    endcase", "endfunction", ""]
    for function, key in (("chain_input", "input"), ("chain_output", "output")):
        lines += [f"function string {function}(input integer chain);", "    case (chain)"]
        for k, chain in enumerate(chains):
            lines.append(f"        {k}: {function} = {verilog_string(chain[key])};")
        lines += [f"        default: {function} = \"\";", "    endcase", "endfunction", ""]
    Path(chains_file).write_text("\n".join(lines))

    # Device under test
    reset_ports = {reset["port"]: reset.get("active", "low") for reset in mode["resets"]}
    chain_of_input = {chain["input"]: k for k, chain in enumerate(chains)}
    chain_of_output = {chain["output"]: k for k, chain in enumerate(chains)}
    connections = []
    held = []
    for port in top_module.ports:
        direction = top_module.directions[port]
        bits = top_module.bits(port)
        if direction == "output":
            if port_base(port).startswith("scan_out"):
                wires = [f"scan_out_bits[{chain_of_output[bit]}]" if bit in chain_of_output else "" for bit in bits]
                if all(wires):
                    connections.append(f".{escape(port)}({{{', '.join(wires)}}})")
            continue
        if port in mode["clocks"]:
            value = "shift_clock"
        elif port in mode["holds"]:
            value = f"{len(bits)}'b{mode['holds'][port] * len(bits)}" if mode["holds"][port] in "01" else None
            if value is None:
                fail(f"cannot hold {port} at {mode['holds'][port]}")
            held.append(f"{port} = {mode['holds'][port]}")
        elif port in reset_ports:
            value = "~reset_asserted" if reset_ports[port] == "low" else "reset_asserted"
        elif port_base(port).startswith("scan_in"):
            value = "{" + ", ".join(f"scan_in_bits[{chain_of_input[bit]}]" for bit in bits) + "}"
        else:
            value = f"{{{len(bits)}{{1'bx}}}}"
        connections.append(f".{escape(port)}({value})")
    if not held:
        fail(f"{', '.join(mode['sdc'])} hold no port for shift")
    missing = [bit for chain in chains for bit in (chain["input"], chain["output"]) if port_base(bit) not in top_module.ports]
    if missing:
        fail(f"the simulated netlist has no port {missing[0]}")

    lines = ["// Device under test and its scan flops", "",
             f"{escape(top_module.name)} dut (", "    " + ",\n    ".join(connections), ");", "",
             "task check_stages(input integer edges);", "begin"]
    for k, chain in enumerate(chains):
        for position, stage in enumerate(chain["stages"], 1):
            reference = "dut." + ".".join(escape(part) for part in stage["path"]) + "." + stage["output_pin"]
            lines.append(f"    check_stage({k}, {position}, {stage['inverted']}, {reference}, edges, "
                         f"{verilog_string('.'.join(stage['path']))});")
    lines += ["end", "endtask", ""]
    Path(dut_file).write_text("\n".join(lines))
    return held, reset_ports


def command_trace(options):
    project = Path(options.project)
    mode = shift_mode(project, options.level)

    # Trace the reference
    cells = model_directions(read_verilog(options.models, False))
    reference = Design(read_verilog(options.reference, True), cells)
    chains = trace_design(reference, options.level)
    for chain in chains:
        for stage in chain["stages"]:
            directions = reference.directions[stage["master"]]
            stage["output_pin"] = "QN" if directions.get("QN") == "output" else "Q"

    # Check the simulated netlist against it
    simulated = read_verilog(options.netlists, True)
    if options.level not in simulated:
        fail(f"the simulated netlist has no module {options.level}")
    instances = {module.name: {name: master for master, name, _ in module.instances} for module in simulated.values()}
    for chain in chains:
        for stage in chain["stages"]:
            module = options.level
            for part in stage["path"]:
                if part not in instances.get(module, {}):
                    fail(f"the simulated netlist has no {'.'.join(stage['path'])}")
                module = instances[module][part]

    held, reset_ports = write_setup(options, chains, simulated[options.level], mode, options.chains_vh, options.dut_vh)
    Path(options.json).write_text(json.dumps(chains, indent=1))

    # Report the chains
    print(f"scan shift: shift mode from {', '.join(mode['sdc'])}: clocks {', '.join(mode['clocks'])}, "
          f"held {', '.join(held)}, reset {', '.join(reset_ports) or 'none'} asserted then released")
    lengths = []
    for chain in chains:
        stages = chain["stages"]
        lengths.append(len(stages))
        clocks = sorted({stage["clock"][1] for stage in stages})
        gated = sum(stage["gated"] for stage in stages)
        print(f"scan shift: chain {chain['input']} to {chain['output']}, {len(stages)} flops ({gated} behind clock gates), "
              f"{chain['buffers']} buffers or inverters and {chain['lockups']} lockup latches, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}, "
              f"clocked by {', '.join(clocks)}, first {'.'.join(stages[0]['path'])}, last {'.'.join(stages[-1]['path'])}")

    # Note what looks wrong in the chains
    notes = []
    for chain in chains:
        stages = chain["stages"]
        roots = [stage["clock"] for stage in stages]
        changes = sum(1 for a, b in zip(roots, roots[1:]) if a != b)
        if len(set(roots)) > 1:
            notes.append(f"{chain['input']} mixes {len(set(roots))} clocks, with {changes} changes along the chain "
                         f"and {chain['lockups']} lockup latches")
        unknown = [root for root in set(roots) if root[0] != "port"]
        for root in unknown:
            notes.append(f"{chain['input']} has flops clocked from {root[1]}, not from a clock port")
        falling = sum(1 for stage in stages if stage["edge"] == "falling")
        if falling:
            notes.append(f"{chain['input']} has {falling} falling-edge flops")
        for position in (0, len(stages) - 1):
            name = ".".join(stages[position]["path"])
            for target in mode["synchronizers"]:
                if re.match(re.escape(target) + r"(\W|$)", name):
                    where = "starts" if position == 0 else "ends"
                    notes.append(f"{chain['input']} {where} on {name}, the first stage of a synchronizer")
    total = count_scan_flops(reference, options.level)
    if total != sum(lengths):
        notes.append(f"{total - sum(lengths)} of the {total} scan flops are on no chain")
    if max(lengths) - min(lengths) > 1:
        notes.append(f"chain lengths differ by {max(lengths) - min(lengths)} flops ({min(lengths)} to {max(lengths)})")
    for note in notes:
        print(f"note: {note}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="write the cell models that the netlists use")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--models", nargs="*", default=[])
    cells.add_argument("--out", required=True)
    cells.add_argument("--model-list", required=True)
    cells.add_argument("netlists", nargs="+")

    trace = commands.add_parser("trace", help="trace the reference's chains and write the testbench setup")
    trace.add_argument("--project", required=True)
    trace.add_argument("--level", required=True)
    trace.add_argument("--models", nargs="*", default=[])
    trace.add_argument("--reference", nargs="+", required=True)
    trace.add_argument("--chains-vh", required=True)
    trace.add_argument("--dut-vh", required=True)
    trace.add_argument("--json", required=True)
    trace.add_argument("netlists", nargs="+")

    options = parser.parse_args()
    if options.command == "cells":
        command_cells(options)
    else:
        command_trace(options)


if __name__ == "__main__":
    main()
