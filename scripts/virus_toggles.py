#!/usr/bin/env python3
import sys

DUT = "dxu_tb.dut"
ADDER = DUT + ".u_execute.u_adder"
CHECKED = ["sum0", "sum1", "carry_in0", "carry_in1", "carry0", "carry1"]
INPUTS = ["a", "b"]

# carry_in0[0] and carry_in1[0] are the adder's constant carries into digit 0
TIED = {("carry_in0", 0): 0, ("carry_in1", 0): 1}

SAMPLED = {
    "add thread offered": DUT + ".iss_valid",
    "add thread ready": DUT + ".iss_ready",
    "multiplies started": DUT + ".u_execute.mul_start",
    "divides started": DUT + ".u_execute.div_start",
}


def fail(message):
    print(f"FAIL {message}")
    print("VIRUS TOGGLES FAIL")
    sys.exit(1)


def read_figures(path):
    figures = {}
    passed = False
    try:
        with open(path) as log:
            for line in log:
                words = line.split()
                if len(words) == 3 and words[0] == "FIGURE":
                    figures[words[1]] = float(words[2])
                if line.strip() == "BENCH PASS":
                    passed = True
                if "BENCH FAIL" in line:
                    passed = False
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not passed:
        fail(f"{path} does not end the virus run with BENCH PASS")
    for name in ("virus_cycles", "virus_start_ns", "virus_end_ns"):
        if name not in figures:
            fail(f"{path} has no FIGURE {name}")
    return figures


def read_header(dump):
    names = {}
    widths = {}
    scope = []
    for number, line in enumerate(dump, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            if words[1:3] != ["1ps", "$end"]:
                fail(f"line {number}: timescale {' '.join(words[1:-1])}, expected 1ps")
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            names[".".join(scope + [name])] = code
            widths[code] = width
        elif words[0] == "$enddefinitions":
            return names, widths, number
    fail("the dump has no $enddefinitions")


def main():
    if len(sys.argv) != 3:
        fail("usage: virus_toggles.py DUMP.vcd RUN.log")
    figures = read_figures(sys.argv[2])
    try:
        dump = open(sys.argv[1])
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    names, widths, header_lines = read_header(dump)

    # NETS
    def code_of(path):
        if path not in names:
            fail(f"{path} is not in the dump")
        return names[path]

    clock = code_of(DUT + ".clk")
    checked = {net: code_of(f"{ADDER}.{net}") for net in CHECKED + INPUTS}
    sampled = {label: code_of(path) for label, path in SAMPLED.items()}
    banks = sorted(path[: -len(".ren_in")] for path in names
                   if path.startswith(DUT) and path.endswith(".u_sram.ren_in"))
    if len(banks) != 10:
        fail(f"{len(banks)} SRAM macros in the dump, expected 10")
    for bank in banks:
        sampled[bank + " read"] = code_of(bank + ".ren_in")
        sampled[bank + " write"] = code_of(bank + ".wen_in")
    watched = set(checked.values()) | set(sampled.values()) | {clock}

    # CHANGES
    value = {}
    toggles = {code: [0] * widths[code] for code in checked.values()}
    counts = {label: 0 for label in sampled}
    accepted = 0
    all_read = 0
    fill_write = 0
    result_write = 0
    edges = 0
    first = last = None
    pending = []

    def settle(counted):
        nonlocal edges, accepted, all_read, fill_write, result_write
        rising = counted and any(code == clock and new == 1 and value.get(clock) == 0
                                 for code, new in pending)
        if rising:
            edges += 1
            for label, code in sampled.items():
                counts[label] += value[code] & 1
            accepted += value[sampled["add thread offered"]] & value[sampled["add thread ready"]] & 1
            all_read += all(value[sampled[bank + " read"]] for bank in banks)
            fill_write += any(value[sampled[bank + " write"]] for bank in banks if ".u_buffer_" in bank)
            result_write += all(value[sampled[bank + " write"]] for bank in banks if ".u_result_buffer." in bank)
        for code, new in pending:
            old = value.get(code)
            if counted and code in toggles and old is not None:
                changed = old ^ new
                while changed:
                    bit = (changed & -changed).bit_length() - 1
                    toggles[code][bit] += 1
                    changed &= changed - 1
            value[code] = new
        pending.clear()

    for number, line in enumerate(dump, header_lines + 1):
        head = line[:1]
        if head == "#":
            if first is not None:
                settle(last != first)
            last = int(line[1:])
            if first is None:
                first = last
        elif head == "b":
            bits, code = line[1:].split()
            if code in watched:
                if "x" in bits or "z" in bits:
                    fail(f"line {number}: unknown value {bits} on a watched net")
                pending.append((code, int(bits, 2)))
        elif head in ("0", "1"):
            code = line[1:].strip()
            if code in watched:
                pending.append((code, int(head)))
        elif head in ("x", "z"):
            if line[1:].strip() in watched:
                fail(f"line {number}: unknown value on a watched net")
        elif line.startswith(("$dumpvars", "$end", "$comment")) or not line.strip():
            continue
        else:
            fail(f"line {number}: cannot read {line.strip()[:40]}")
    if first is None:
        fail("the dump holds no value change")
    settle(last != first)
    for code in watched:
        if code not in value:
            fail(f"net {code} has no value in the dump")

    # WINDOW
    start_ps = round(figures["virus_start_ns"] * 1000)
    end_ps = round(figures["virus_end_ns"] * 1000)
    if (first, last) != (start_ps, end_ps):
        fail(f"the dump spans {first} to {last} ps, the window is {start_ps} to {end_ps} ps")
    if edges != int(figures["virus_cycles"]):
        fail(f"{edges} clock edges in the dump, the run reports {int(figures['virus_cycles'])} cycles")

    print(f"window {figures['virus_start_ns']:.3f} to {figures['virus_end_ns']:.3f} ns, {edges} cycles")
    print()
    print(f"{'per cycle':<44} {'cycles':>7} {'rate':>6}")
    print(f"{'add thread accepted':<44} {accepted:>7} {accepted / edges:>6.3f}")
    for label in ("multiplies started", "divides started"):
        print(f"{label:<44} {counts[label]:>7} {counts[label] / edges:>6.3f}")
    for label, count in (("all ten macros read", all_read), ("fill write, any operand bank", fill_write),
                         ("result write, R0 and R1", result_write)):
        print(f"{label:<44} {count:>7} {count / edges:>6.3f}")
    for label in sampled:
        if label.endswith((" read", " write")):
            name = label[len(DUT) + 1:]
            print(f"{name:<44} {counts[label]:>7} {counts[label] / edges:>6.3f}")

    # ADDER TOGGLES
    print()
    print(f"{'adder net':<24} {'bits':>5} {'never':>6} {'fewest':>7} {'most':>7}")
    missing = []
    for net in CHECKED + INPUTS:
        counted = [(bit, count) for bit, count in enumerate(toggles[checked[net]])
                   if (net, bit) not in TIED]
        never = [bit for bit, count in counted if count == 0]
        fewest = min(count for _, count in counted)
        most = max(count for _, count in counted)
        print(f"{ADDER[len(DUT) + 1:] + '.' + net:<24} {len(counted):>5} {len(never):>6} {fewest:>7} {most:>7}")
        if net in CHECKED:
            missing += [f"{net}[{bit}]" for bit in never]
    for (net, bit), level in TIED.items():
        print(f"{net}[{bit}] is tied to {level} in the RTL and not counted")
    print()
    if missing:
        for name in missing:
            print(f"FAIL {ADDER}.{name} never toggles")
        print("VIRUS TOGGLES FAIL")
        sys.exit(1)
    print("VIRUS TOGGLES PASS")


if __name__ == "__main__":
    main()
