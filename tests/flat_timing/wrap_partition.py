#!/usr/bin/env python3
# wrap_partition.py NETLIST MODULE INSTANCE TOP OUT.v OUT.spef

import re
import sys

netlist, module, instance, top, verilog_out, spef_out = sys.argv[1:7]

text = open(netlist).read()
header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)\n\s*\n", text, re.S)
if header is None:
    sys.exit(f"wrap_partition: module {module} not found in {netlist}")
declarations = re.findall(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;", header.group(2), re.M)
if not declarations:
    sys.exit(f"wrap_partition: no port declarations in {module}")

ports = []
for direction, _, high, low, name in declarations:
    if high:
        step = 1 if int(low) >= int(high) else -1
        bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
    else:
        bits = [name]
    ports.append((direction, f"[{high}:{low}] " if high else "", name, bits))

# every port comes out under its own name, so the partition's constraints apply
with open(verilog_out, "w") as out:
    out.write(f"module {top} ({', '.join(p[2] for p in ports)});\n")
    for direction, width, name, _ in ports:
        out.write(f"  {direction} {width}{name};\n")
    out.write(f"\n  {module} {instance} (\n")
    out.write(",\n".join(f"    .{name}({name})" for _, _, name, _ in ports))
    out.write("\n  );\nendmodule\n")

# one resistor and one capacitor on each bit, in the units of the flow's SPEF
with open(spef_out, "w") as out:
    out.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "{top}"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "wrap_partition"\n'
              '*VERSION "1.0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
              '*BUS_DELIMITER []\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n*PORTS\n')
    for direction, _, _, bits in ports:
        for bit in bits:
            out.write(f"{bit} {direction[0].upper()}\n")
    out.write("\n")
    for direction, _, _, bits in ports:
        inner = "I" if direction == "input" else "O"
        outer = direction[0].upper()
        for bit in bits:
            out.write(f"*D_NET {bit} 1.0\n*CONN\n*P {bit} {outer}\n*I {instance}:{bit} {inner}\n"
                      f"*CAP\n1 {instance}:{bit} 1.0\n*RES\n1 {bit} {instance}:{bit} 0.01\n*END\n\n")
