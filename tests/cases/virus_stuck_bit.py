#!/usr/bin/env python3
# Writes a four-cycle virus dump and its run log in which every watched net
# toggles except sum0[37] of the add pipeline's adder (none with --clean).
import sys

CYCLES = 4
START_PS = 1000
PERIOD_PS = 1176
STUCK = ("sum0", 37)

adder = [("sum0", 124), ("sum1", 124), ("carry_in0", 31), ("carry_in1", 31),
         ("carry0", 1), ("carry1", 1), ("a", 124), ("b", 124)]
banks = [("u_buffer_a", "banks", f"u_bank_a{k}") for k in range(4)] + \
        [("u_buffer_b", "banks", f"u_bank_b{k}") for k in range(4)] + \
        [("u_result_buffer", f"u_bank_r{k}") for k in range(2)]

if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--clean"]):
    sys.exit("usage: virus_stuck_bit.py DUMP.vcd RUN.log [--clean]")
stuck = None if sys.argv[3:] else STUCK

# HEADER
codes = {}
lines = ["$timescale 1ps $end", "$scope module dxu_tb $end", "$scope module dut $end"]


def declare(name, width):
    codes[name] = f"n{len(codes)}"
    lines.append(f"$var wire {width} {codes[name]} {name.split('.')[-1]} $end")


declare("clk", 1)
declare("iss_valid", 2)
declare("iss_ready", 2)
lines.append("$scope module u_execute $end")
declare("mul_start", 1)
declare("div_start", 1)
lines.append("$scope module u_adder $end")
for name, width in adder:
    declare("u_adder." + name, width)
lines += ["$upscope $end", "$upscope $end"]
for path in banks:
    lines += [f"$scope module {scope} $end" for scope in path + ("u_sram",)]
    declare(".".join(path) + ".ren_in", 1)
    declare(".".join(path) + ".wen_in", 1)
    lines += ["$upscope $end"] * (len(path) + 1)
lines += ["$upscope $end", "$upscope $end", "$enddefinitions $end"]


def vector(name, width, level):
    value = (1 << width) - 1 if level else 0
    if name == "carry_in0":
        value &= ~1
    if name == "carry_in1":
        value |= 1
    if stuck and name == stuck[0]:
        value &= ~(1 << stuck[1])
    return f"b{value:0{width}b} {codes['u_adder.' + name]}"


# CHANGES
for half in range(2 * CYCLES + 1):
    level = half % 2
    lines.append(f"#{START_PS + half * PERIOD_PS // 2}")
    lines.append(f"{1 - level}{codes['clk']}")
    if half % 2 == 0:
        lines.append(f"b11 {codes['iss_valid']}")
        lines.append(f"b11 {codes['iss_ready']}")
        for net in ("mul_start", "div_start"):
            lines.append(f"{(half // 2) % 2}{codes[net]}")
        for name, width in adder:
            lines.append(vector(name, width, (half // 2) % 2))
        for path in banks:
            lines.append(f"1{codes['.'.join(path) + '.ren_in']}")
            lines.append(f"1{codes['.'.join(path) + '.wen_in']}")

with open(sys.argv[1], "w") as dump:
    dump.write("\n".join(lines) + "\n")
with open(sys.argv[2], "w") as log:
    end_ps = START_PS + CYCLES * PERIOD_PS
    log.write(f"FIGURE virus_cycles {CYCLES}\n")
    log.write(f"FIGURE virus_start_ns {START_PS / 1000:.3f}\n")
    log.write(f"FIGURE virus_end_ns {end_ps / 1000:.3f}\n")
    log.write("BENCH PASS\n")
