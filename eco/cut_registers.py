#!/usr/bin/env python3
# Drive the data inputs of named registers from a new input port, in a netlist or in an elaborated reference

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("verilog")
parser.add_argument("--register", action="append", required=True, help="RTL name of a register bus, such as u_regs.groups")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.verilog).read()
header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
if not header:
    sys.exit("cut_registers: no module in %s" % args.verilog)


def port_name(register):
    return "cut_" + re.sub(r"\W", "_", register)


# Registers of one bit each, named as synthesis names them
def cut_cells(text, register, port):
    pattern = re.compile(r"(\n\s*\S+\s+\\%s\[(\d+)\]\$\S*\s*\()(.*?)(\);)" % re.escape(register), re.S)
    bits = []

    def replace(match):
        body, count = re.subn(r"\.D\([^()]*\)", ".D(%s[%s])" % (port, match.group(2)), match.group(3))
        if count != 1:
            sys.exit("cut_registers: %s[%s] has %d data pins" % (register, match.group(2), count))
        bits.append(int(match.group(2)))
        return match.group(1) + body + match.group(4)

    return pattern.sub(replace, text), bits


# A multi-bit register of the reference
def cut_bus(text, register, port):
    pattern = re.compile(r"(\\\$dff\s+#\(.*?\)\s*\S+\s*\(\s*\.CLK\([^()]*\),\s*)\.D\(([^()]*)\)(,\s*\.Q\(\\%s \)\s*\);)"
                         % re.escape(register), re.S)
    width = []

    def replace(match):
        declaration = re.search(r"wire\s+\[(\d+):0\]\s+\\%s ;" % re.escape(register), text)
        if not declaration:
            sys.exit("cut_registers: no declaration of %s" % register)
        width.append(int(declaration.group(1)) + 1)
        return "%s.D(%s)%s" % (match.group(1), port, match.group(3))

    return pattern.sub(replace, text), width


ports = []
for register in args.register:
    port = port_name(register)
    text, bits = cut_cells(text, register, port)
    if bits:
        if sorted(bits) != list(range(len(bits))):
            sys.exit("cut_registers: %s has bits %s" % (register, sorted(bits)))
        width = len(bits)
    else:
        text, found = cut_bus(text, register, port)
        if len(found) != 1:
            sys.exit("cut_registers: %s is neither one-bit cells nor one register of the reference" % register)
        width = found[0]
    ports.append((port, width))
    print("cut %s: %d bits from port %s" % (register, width, port))

# Declare the new ports
names = ", ".join(port for port, _ in ports)
start = header.end()
text = text[:start] + names + ", " + text[start:]
declarations = "".join("  input [%d:0] %s;\n" % (width - 1, port) for port, width in ports)
body = text.index(";", start) + 1
text = text[:body] + "\n" + declarations + text[body:]
with open(args.out, "w") as handle:
    handle.write(text)
print("wrote %s" % args.out)
