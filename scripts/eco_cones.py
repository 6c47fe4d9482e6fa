#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists and a routed database.

Usage: eco_cones.py OLD.v NEW.v NETS.tsv LEF... --plan PLAN.tcl --report REPORT.txt

OLD.v and NEW.v are the synthesized netlists of the frozen and the patched
RTL, from the same synthesis settings. NETS.tsv lists the routed database's
nets with their drivers (flow/eco_patch_nets.tcl). The plan holds the gates of
NEW.v that the database lacks, in the fan-in of every register whose next
state changed, and the Tcl that adds them.
"""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeregfile)")


# NETLIST
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return functions


def verilog_function(function, connections):
    def operand(match):
        name = match.group(0)
        if name in ("0", "1"):
            return f"1'b{name}"
        if name not in connections:
            sys.exit(f"function {function} names {name}, which is not connected")
        return connections[name]
    text = re.sub(r"[A-Za-z_]\w*|\b[01]\b", operand, function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}            # instance: (master, {pin: net})
        self.driver = {}           # net: (instance, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
        if not module:
            sys.exit(f"{path}: no module")
        body = module.group(0)
        if re.search(r"^\s*assign\b", body, re.M):
            sys.exit(f"{path}: assign statements are not read")

        # Ports, bit by bit
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = unescape(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)

        # Cells
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
        for master, instance, pins in statement.findall(body):
            if master in ("module", "input", "output", "wire", "reg", "assign"):
                continue
            instance = unescape(instance)
            if master not in directions:
                sys.exit(f"{path}: {instance} is a {master}, which no LEF describes")
            connections = {}
            bits = []
            for pin, net in connection.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    # A bus, most significant bit first
                    parts = [unescape(part) for part in net.strip("{}").split(",")]
                    width = len(parts)
                    bits.extend((f"{pin}[{width - 1 - i}]", part) for i, part in enumerate(parts))
                else:
                    bits.append((pin, unescape(net)))
            for pin, net in bits:
                if not net:
                    continue
                if re.fullmatch(r"\d+'[hbd][0-9a-fA-Fx]+", net):
                    sys.exit(f"{path}: {instance}/{pin} is tied to the constant {net}")
                connections[pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"{path}: {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            self.cells[instance] = (master, connections)
        self.directions = directions

    def rename(self, before, after):
        self.cells[after] = self.cells.pop(before)
        for net, source in self.driver.items():
            if source[0] == before:
                self.driver[net] = (after, source[1])
        for net, loads in self.loads.items():
            self.loads[net] = [(after if i == before else i, p) for i, p in loads]

    def is_register(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))

    def input_pins(self, instance):
        master, connections = self.cells[instance]
        return sorted((pin, net) for pin, net in connections.items() if self.directions[master][pin] != "OUTPUT")


# SIGNATURES
# A net's signature is its driving cell's master, output pin and its inputs'
# signatures, down to registers, ports and macros, which are named. Equal
# signatures mean equal logic, whatever the gate and net names.
def signatures(netlist):
    memo = {}

    def leaf(net):
        source = netlist.driver.get(net)
        if source is None:
            sys.exit(f"{netlist.path}: {net} has no driver")
        if source[0] == "PORT":
            return f"port {net}"
        instance, pin = source
        if netlist.is_register(instance):
            return f"register {instance}/{pin}"
        return None

    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            name = leaf(net)
            if name is not None:
                memo[net] = hashlib.sha1(name.encode()).hexdigest()
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            pending = [n for _, n in netlist.input_pins(instance) if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            master = netlist.cells[instance][0]
            text = master + "/" + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in netlist.input_pins(instance)) + ")"
            memo[net] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
    return memo


def register_inputs(netlist):
    data = {}
    for instance, (master, connections) in netlist.cells.items():
        if netlist.is_register(instance) and not master.startswith("fakeregfile"):
            data[instance] = {pin: net for pin, net in netlist.input_pins(instance)}
    return data


# Synthesis numbers the few registers that it leaves without an RTL name, and
# a change elsewhere shifts the numbers. Such registers are matched in order.
def rename_unnamed(old, new, old_registers, new_registers):
    def unnamed(registers):
        return sorted((r for r in registers if re.fullmatch(r"_\d+_", r)), key=lambda r: int(r.strip("_")))
    # The register's name ends in the cell type that synthesis inferred
    # ($_SDFFE_PP0P_ and so on), which a change of its logic can change
    def base(name):
        return name.split("$")[0]
    old_bases = defaultdict(list)
    for name in old_registers:
        old_bases[base(name)].append(name)
    for name in sorted(set(new_registers) - set(old_registers)):
        matches = [m for m in old_bases.get(base(name), []) if m not in new_registers]
        if len(matches) == 1:
            new.rename(name, matches[0])
            new_registers[matches[0]] = new_registers.pop(name)

    old_unnamed = unnamed(old_registers)
    new_unnamed = unnamed(new_registers)
    if len(old_unnamed) != len(new_unnamed):
        sys.exit(f"{len(old_unnamed)} unnamed registers in {old.path}, {len(new_unnamed)} in {new.path}")
    # Gates are numbered in the same series, so both take a common name, and
    # the database's name is kept for the plan
    aliases = {}
    for index, (before, after) in enumerate(zip(old_unnamed, new_unnamed)):
        if old.cells[before][0] != new.cells[after][0]:
            sys.exit(f"unnamed registers {before} and {after} differ in type")
        common = f"unnamed register {index}"
        old.rename(before, common)
        new.rename(after, common)
        old_registers[common] = old_registers.pop(before)
        new_registers[common] = new_registers.pop(after)
        aliases[common] = before
    return aliases


# FUNCTIONAL COMPARISON
# Each netlist is cut at its registers and written as one combinational
# module whose inputs are the ports and register outputs, and whose outputs
# are the output ports and register inputs, under the same names in both.
# Yosys then proves each output of the patched netlist against the frozen one.
def cut_ports(netlist):
    inputs = {}
    for net, source in netlist.driver.items():
        if source[0] == "PORT":
            inputs[f"port {net}"] = net
        elif netlist.is_register(source[0]):
            inputs[f"register {source[0]}/{source[1]}"] = net
    outputs = {f"port {net}": net for net in netlist.outputs}
    for instance in netlist.cells:
        if netlist.is_register(instance):
            for pin, net in netlist.input_pins(instance):
                outputs[f"input {instance}/{pin}"] = net
    return inputs, outputs


def cut_netlist(netlist, module, path, keys, all_inputs, outputs, functions):
    names = {}

    # Inner nets differ in name between the two, so that only ports are matched
    def name(net):
        if net not in names:
            names[net] = f"{module[0]}{len(names)}"
        return names[net]

    inputs, _ = cut_ports(netlist)
    lines = []
    for key in sorted(all_inputs):
        lines.append(f"  input i{keys[key]};")
        if key in inputs:
            lines.append(f"  assign {name(inputs[key])} = i{keys[key]};")
    for key, net in sorted(outputs.items()):
        lines.append(f"  output o{keys[key]};\n  assign o{keys[key]} = {name(net)};")
    for instance, (master, connections) in netlist.cells.items():
        if netlist.is_register(instance):
            continue
        nets = {pin: name(net) for pin, net in connections.items()}
        for pin, net in sorted(connections.items()):
            if netlist.directions[master][pin] != "OUTPUT":
                continue
            if (master, pin) not in functions:
                sys.exit(f"the Liberty files give no function for {master}/{pin}")
            lines.append(f"  assign {nets[pin]} = {verilog_function(functions[(master, pin)], nets)};")
    ports = sorted({line.split()[1].rstrip(";") for line in lines if line.lstrip().startswith(("input", "output"))})
    with open(path, "w") as out:
        out.write(f"module {module} ({', '.join(ports)});\n")
        out.write("\n".join(f"  wire {n};" for n in names.values()) + "\n")
        out.write("\n".join(lines) + "\n")
        out.write("endmodule\n")


def changed_outputs(old, new, functions, folder):
    old_inputs, old_outputs = cut_ports(old)
    new_inputs, new_outputs = cut_ports(new)
    all_inputs = set(old_inputs) | set(new_inputs)
    keys = {key: index for index, key in enumerate(sorted(all_inputs | set(old_outputs) | set(new_outputs)))}
    # An output of one netlist alone counts as changed
    one_sided = set(old_outputs) ^ set(new_outputs)
    shared = set(old_outputs) & set(new_outputs)
    cut_netlist(old, "frozen", f"{folder}/cut_frozen.v", keys, all_inputs, {k: old_outputs[k] for k in shared}, functions)
    cut_netlist(new, "patched", f"{folder}/cut_patched.v", keys, all_inputs, {k: new_outputs[k] for k in shared}, functions)
    # A miter with one output for each compared signal. ABC's fraiging proves
    # the equal ones constant.
    with open(f"{folder}/miter.ys", "w") as out:
        out.write(f"read_verilog {folder}/cut_frozen.v\nread_verilog {folder}/cut_patched.v\n"
                  "miter -equiv -flatten -make_outcmp frozen patched miter\n"
                  "hierarchy -top miter\ntechmap\nopt -fast\naigmap\nopt_clean\n"
                  f"write_aiger -symbols {folder}/miter.aig\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{folder}/miter.log", "-s", f"{folder}/miter.ys"],
                            capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"yosys stopped building the miter, see {folder}/miter.log")
    result = subprocess.run(["yosys-abc", "-c", f"&r {folder}/miter.aig; &st; &fraig -x -C 10000; &w {folder}/fraig.aig"],
                            capture_output=True, text=True)
    with open(f"{folder}/fraig.log", "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode:
        sys.exit(f"ABC stopped, see {folder}/fraig.log")

    # Output literals stand in text lines after the header, also in binary AIGER
    names = {}
    symbols = open(f"{folder}/miter.aig", "rb").read()
    for index, name in re.findall(rb"\no(\d+) (trigger|cmp_o\d+)(?=\n)", symbols):
        names[int(index)] = name.decode()
    with open(f"{folder}/fraig.aig", "rb") as aig:
        header = aig.readline().split()
        if header[0] != b"aig":
            sys.exit(f"{folder}/fraig.aig is no binary AIGER file")
        latches, outputs_count = int(header[3]), int(header[4])
        for _ in range(latches):
            aig.readline()
        literals = [int(aig.readline()) for _ in range(outputs_count)]
    if outputs_count != len(names):
        sys.exit(f"ABC returned {outputs_count} outputs of {len(names)}")
    index_of = {f"o{index}": key for key, index in keys.items()}
    changed = set()
    total = 0
    for index, literal in enumerate(literals):
        signal = names[index]
        if signal == "trigger":
            continue
        found = re.fullmatch(r"cmp_(o\d+)", signal)
        if not found:
            sys.exit(f"unexpected miter output {signal}")
        total += 1
        # Yosys's compare outputs are high where the two agree
        if literal != 1:
            changed.add(index_of[found.group(1)])
    return changed | one_sided, total


# ROUTED DATABASE
def read_database_nets(path):
    drivers = {}
    pins = {}
    ports = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}: unread line {line.strip()}")
            # The database escapes brackets in names, the netlists do not
            key = fields[1].replace("\\", "")
            if fields[0] == "net":
                drivers[key] = (fields[2].replace("\\", ""), fields[1])
            elif fields[0] == "pin":
                pins[key] = fields[2]
            elif fields[0] == "port":
                ports[key] = fields[2]
            else:
                sys.exit(f"{path}: unread line {line.strip()}")
    if not drivers or not pins or not ports:
        sys.exit(f"{path}: no nets, register pins or ports")
    return drivers, pins, ports


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("nets")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files that give the cells' functions")
    parser.add_argument("--work", required=True, help="folder for the cut netlists and the equivalence run")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    db_drivers, db_pins, db_ports = read_database_nets(args.nets)

    # Registers whose next state changed
    old_registers = register_inputs(old)
    new_registers = register_inputs(new)
    aliases = rename_unnamed(old, new, old_registers, new_registers)
    old_signature = signatures(old)
    new_signature = signatures(new)
    old_by_signature = {}
    for net, signature in old_signature.items():
        old_by_signature.setdefault(signature, net)
    if set(old_registers) != set(new_registers):
        only_old = sorted(set(old_registers) - set(new_registers))
        only_new = sorted(set(new_registers) - set(old_registers))
        sys.exit(f"the register sets differ: {len(only_old)} only in {args.old} ({only_old[:5]}), "
                 f"{len(only_new)} only in {args.new} ({only_new[:5]})")
    functions = read_liberty_functions(args.lib)
    different, compared = changed_outputs(old, new, functions, args.work)
    for key in sorted(different):
        if key.startswith("port "):
            sys.exit(f"output {key[5:]} changed: a port's logic is not patched by this script")
    changed = []
    for instance in sorted(new_registers):
        for pin, net in new_registers[instance].items():
            if pin not in old_registers[instance]:
                sys.exit(f"{instance}/{pin} is connected only in {args.new}")
            if f"input {instance}/{pin}" in different:
                changed.append((instance, pin, net))

    # A net of NEW.v that the database already has: the same logic in OLD.v,
    # under a name that the database still gives to the same driver
    def existing(net):
        signature = new_signature[net]
        old_net = old_by_signature.get(signature)
        if old_net is None:
            return None
        source = old.driver[old_net]
        if source[0] == "PORT":
            return ("net", db_ports[old_net]) if old_net in db_ports else None
        instance, pin = source
        if old.is_register(instance):
            key = f"{aliases.get(instance, instance)}/{pin}"
            return ("net", db_pins[key]) if key in db_pins else None
        if old_net in db_drivers and db_drivers[old_net][0] == f"{instance}/{pin}":
            return ("net", db_drivers[old_net][1])
        return None

    # The cone: gates of NEW.v back from each changed input to nets that exist
    cone = []
    cone_set = set()
    reused = {}
    seen = set()
    for instance, pin, root in changed:
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found = existing(net)
            if found is not None:
                reused[net] = found
                continue
            gate, out_pin = new.driver[net]
            if gate == "PORT" or new.is_register(gate):
                sys.exit(f"{net} comes from {gate}/{out_pin}, which the database does not have")
            if gate in cone_set:
                continue
            cone_set.add(gate)
            cone.append((gate, out_pin, net))
            stack.extend(n for _, n in new.input_pins(gate))

    # PLAN
    with open(args.plan, "w") as plan:
        plan.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
        plan.write("set eco_reused [dict create]\n")
        for net, (kind, name) in sorted(reused.items()):
            plan.write(f"dict set eco_reused {tcl_quote(net)} [list {kind} {tcl_quote(name)}]\n")
        plan.write("set eco_gates [list]\n")
        for gate, out_pin, net in cone:
            master, connections = new.cells[gate]
            pins = " ".join(f"{pin} {tcl_quote(n)}" for pin, n in sorted(connections.items()))
            plan.write(f"lappend eco_gates [list {tcl_quote(gate)} {master} [list {pins}]]\n")
        plan.write("set eco_registers [list]\n")
        for instance, pin, net in changed:
            plan.write(f"lappend eco_registers [list {tcl_quote(aliases.get(instance, instance))} {pin} {tcl_quote(net)}]\n")

    with open(args.report, "w") as report:
        report.write(f"registers\t{len(new_registers)}\n")
        report.write(f"outputs and register inputs compared\t{compared}\n")
        report.write(f"register inputs changed\t{len(changed)}\n")
        for instance, pin, net in changed:
            report.write(f"changed\t{instance}/{pin}\n")
        report.write(f"cone gates\t{len(cone)}\n")
        masters = defaultdict(int)
        for gate, _, _ in cone:
            masters[new.cells[gate][0]] += 1
        for master, count in sorted(masters.items()):
            report.write(f"cone master\t{master}\t{count}\n")
        report.write(f"cone inputs reused\t{len(reused)}\n")
        for net, (kind, name) in sorted(reused.items()):
            report.write(f"reused\t{net}\t{kind}\t{name}\n")
    print(open(args.report).read(), end="")
    if not changed:
        sys.exit("no register's next state changed")


if __name__ == "__main__":
    main()
