#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]|\S")


class ChainError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def port_directions(paths):
    """Directions of the ports of every module in the files, ANSI or not."""
    modules = {}
    declaration = re.compile(r"(input|output|inout)\b\s*(?:logic\b|wire\b|reg\b)?\s*(?:\[[^\]]*\])?\s*(.*)", re.DOTALL)
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:import\s+[^;]*;\s*)?(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                                 text, re.DOTALL):
            ports = {}
            direction = None
            for piece in match.group(2).split(","):
                found = declaration.match(piece.strip())
                if found:
                    direction = found.group(1)
                    piece = found.group(2)
                name = piece.strip()
                if direction and re.fullmatch(r"\w+", name):
                    ports[name] = direction
            for statement in match.group(3).split(";"):
                found = declaration.match(statement.strip())
                if found:
                    for name in found.group(2).split(","):
                        ports[name.strip()] = found.group(1)
            modules[match.group(1)] = ports
    return modules


class Netlist:
    """One structural module as written by OpenROAD."""

    def __init__(self, name, ports, widths, instances, aliases):
        self.name = name
        self.ports = ports
        self.widths = widths
        self.instances = instances
        self.parent = {}
        for left, right in aliases:
            self.union(left, right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b


def bits_of(tokens, position, widths):
    """One connection expression as a list of bit names, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = bits_of(tokens, position, widths)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        count = int(token.split("'")[0])
        return [f"const:{token}"] * count, position + 1
    # an escaped name keeps its backslash, so that \a[3] stays apart from bit 3 of a
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position
    return [name], position


def read_netlist(path):
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = unescape(tokens[position + 1])
        position += 2
        ports = {}
        widths = {}
        instances = []
        aliases = []
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        net = tokens[position]
                        if width:
                            widths[net] = width
                        if keyword != "wire":
                            ports[net] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = bits_of(tokens, position + 1, widths)
                right, position = bits_of(tokens, position + 1, widths)
                if len(left) != len(right):
                    raise ChainError(f"{path}: assign of {len(right)} bits to {len(left)}")
                aliases += zip(left, right)
                position += 1
            else:
                master = unescape(keyword)
                instance = unescape(tokens[position + 1])
                position += 2
                if tokens[position] == "#":
                    raise ChainError(f"{path}: parameterized instance {instance} is not structural")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = unescape(tokens[position + 1])
                        position += 3
                        if tokens[position] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], position = bits_of(tokens, position, widths)
                        position += 1
                    else:
                        position += 1
                position += 2
                instances.append((master, instance, pins))
        modules[name] = Netlist(name, ports, widths, instances, aliases)
        position += 1
    return modules


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.chains = {}

    def pin_bits(self, master, pin, count):
        """Bit names of a hierarchical instance's pin, in the order of its connection list."""
        child = self.modules[master]
        if pin in child.widths:
            msb, lsb = child.widths[pin]
            step = -1 if msb >= lsb else 1
            return [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
        return [pin] if count == 1 else [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for master, instance, pins in module.instances:
            for pin, bits in pins.items():
                if master in self.modules:
                    names = self.pin_bits(master, pin, len(bits))
                    outputs = [(name, bit) for name, bit in zip(names, bits)
                               if self.modules[master].ports.get(name.split("[")[0]) == "output"]
                elif master not in self.directions:
                    raise ChainError(f"{module.name}: no model gives the pins of {master} ({instance})")
                else:
                    direction = self.directions[master].get(pin)
                    if direction != "output":
                        continue
                    outputs = [(f"{pin}[{i}]" if len(bits) > 1 else pin, bit)
                               for i, bit in zip(range(len(bits) - 1, -1, -1), bits)]
                for name, bit in outputs:
                    if bit.startswith("const:"):
                        continue
                    net = module.find(bit)
                    if net in drivers:
                        raise ChainError(f"{module.name}: net {bit} has two drivers")
                    drivers[net] = (master, instance, name, pins)
        self.drivers[module.name] = drivers
        return drivers

    def pin_net(self, master, pins, name):
        base = name.split("[")[0]
        bits = pins.get(base)
        if bits is None:
            return None
        if master in self.modules:
            names = self.pin_bits(master, base, len(bits))
        else:
            names = [base] if len(bits) == 1 else [f"{base}[{i}]" for i in range(len(bits) - 1, -1, -1)]
        if name not in names:
            return None
        return bits[names.index(name)]

    def chain(self, module_name, index):
        """Flops from scan_in[index] to scan_out[index] of a module, and the number of inversions."""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        start = module.find(f"scan_in[{index}]")
        scan_inputs = {module.find(f"scan_in[{i}]"): i for i in range(module.widths["scan_in"][0] + 1)}
        net = module.find(f"scan_out[{index}]")
        flops = []
        inversions = 0
        seen = set()
        while net != start:
            if net in seen:
                raise ChainError(f"{module_name} chain {index} loops at net {net}")
            seen.add(net)
            if net.startswith("const:"):
                raise ChainError(f"{module_name} chain {index} is tied to a constant")
            if net in scan_inputs:
                raise ChainError(f"{module_name} chain {index} starts at scan_in[{scan_inputs[net]}]")
            if net not in drivers:
                raise ChainError(f"{module_name} chain {index} is cut: net {net} has no driver")
            master, instance, pin, pins = drivers[net]
            if master.startswith("SDF") and pin == "QN":
                flops.append(f"{module_name}:{instance}")
                inversions += 1
                net = self.pin_net(master, pins, "SI")
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = self.pin_net(master, pins, "A")
            elif master.startswith("INV") and pin == "Y":
                inversions += 1
                net = self.pin_net(master, pins, "A")
            elif master in self.modules and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = int(pin[9:-1])
                inner_flops, inner_inversions = self.chain(master, inner)
                flops += [f"{instance}/{flop}" for flop in reversed(inner_flops)]
                inversions += inner_inversions
                net = self.pin_net(master, pins, f"scan_in[{inner}]")
            elif master.startswith("TIE"):
                raise ChainError(f"{module_name} chain {index} ends on the tie cell {instance}")
            else:
                raise ChainError(f"{module_name} chain {index} passes through {master} {instance}, pin {pin}")
            if net is None:
                raise ChainError(f"{module_name} chain {index} is cut at {instance}: its input pin is open")
            net = module.find(net)
        flops.reverse()
        self.chains[key] = (flops, inversions)
        return flops, inversions


def scan_flops(modules, name, prefix=""):
    found = []
    for master, instance, _ in modules[name].instances:
        if master.startswith("SDF"):
            found.append(f"{prefix}{name}:{instance}")
        elif master in modules:
            found += scan_flops(modules, master, f"{prefix}{instance}/")
    return found


def stitch_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        found = re.fullmatch(r"scan_in\[(\d+)\] (\S+) (\d+) flops, (\S+) to (\S+)", line.strip())
        if not found:
            raise ChainError(f"{path}: line not understood: {line}")
        clean = [name.replace("\\[", "[").replace("\\]", "]") for name in found.group(4, 5)]
        chains[int(found.group(1))] = (int(found.group(3)), clean[0], clean[1])
    if not chains:
        raise ChainError(f"{path}: no chains")
    return chains


TESTBENCH = """`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int CYCLES = @CYCLES@;

  int length [CHAINS] = '{@LENGTHS@};
  bit parity [CHAINS] = '{@PARITIES@};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CYCLES-1:0] sent [CHAINS];

  always #@HALF@ clk = ~clk;

  @MODULE@ dut (
@CONNECTIONS@
  );

  // one pseudo-random stream per chain, seen at scan_out after exactly the chain's length
  int errors = 0;
  int checked [CHAINS];
  logic [31:0] lfsr [CHAINS];

  task automatic fail(input int chain, input int cycle, input logic seen, input logic wanted);
    errors++;
    if (errors <= 40) begin
      $display("ERROR chain %0d: scan_out is %b after %0d shifts, expected %b", chain, seen, cycle, wanted);
    end
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h9e37_79b9 ^ (32'(c) * 32'h0101_0437);
      checked[c] = 0;
    end
    // the first bit goes in before the first rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle < length[c]) begin
          if (scan_out[c] !== 1'bx) fail(c, cycle, scan_out[c], 1'bx);
        end else if (scan_out[c] !== (sent[c][cycle - length[c]] ^ parity[c])) begin
          fail(c, cycle, scan_out[c], sent[c][cycle - length[c]] ^ parity[c]);
        end else begin
          checked[c]++;
        end
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[c][cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked", c, length[c], parity[c] ? "inverting" : "not inverting", checked[c]);
      if (checked[c] != CYCLES - length[c]) begin
        errors++;
        $display("ERROR chain %0d: %0d of %0d bits came out as sent", c, checked[c], CYCLES - length[c]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains of @MODULE@ shifted for %0d cycles", CHAINS, CYCLES);
      $finish;
    end
    $display("SCAN FAIL: %0d errors", errors);
    $fatal(1);
  end

endmodule
"""


def testbench(module, chains, period, cycles):
    connections = []
    for port, direction in module.ports.items():
        if port in ("clk", "sensor_clk"):
            value = "clk"
        elif port in ("rst_n", "sensor_rst_n", "scan_enable"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    fields = {
        "CHAINS": str(len(chains)),
        "CYCLES": str(cycles),
        "LENGTHS": ", ".join(str(length) for length, _ in chains),
        "PARITIES": ", ".join(str(parity) for _, parity in chains),
        "HALF": f"{period / 2:g}",
        "MODULE": module.name,
        "CONNECTIONS": ",\n".join(connections),
    }
    text = TESTBENCH
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[], help="files that give the pin directions of leaf cells")
    parser.add_argument("--report", action="append", default=[], help="MODULE=PATH of a stitch report to compare with")
    parser.add_argument("--chains-out", type=Path, required=True)
    parser.add_argument("--testbench", type=Path, required=True)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--extra", type=int, default=64, help="shifts beyond the longest chain")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            modules.update(read_netlist(path))
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in the netlists")
        top = modules[args.top]
        if "scan_in" not in top.widths or "scan_out" not in top.widths:
            raise ChainError(f"{args.top} has no scan_in or scan_out bus")
        msb, lsb = top.widths["scan_in"]
        if lsb != 0 or top.widths["scan_out"] != (msb, lsb):
            raise ChainError(f"{args.top} scan buses are not [N-1:0] on both sides")

        tracer = Tracer(modules, port_directions(args.cells))
        chains = [tracer.chain(args.top, index) for index in range(msb + 1)]

        # every scan flop on exactly one chain
        on_chains = [flop for flops, _ in chains for flop in flops]
        everything = scan_flops(modules, args.top)
        if len(set(on_chains)) != len(on_chains):
            raise ChainError("a scan flop is on two chains")
        missing = sorted(set(everything) - set(on_chains))
        if missing:
            raise ChainError(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

        # the stitcher's record of each level
        for item in args.report:
            name, path = item.split("=", 1)
            record = stitch_report(path)
            # a chain that runs through a partition is compared in the partition's own report
            own = {index for (module_name, index), (flops, _) in tracer.chains.items()
                   if module_name == name and all(flop.startswith(f"{name}:") for flop in flops)}
            for (module_name, index), (flops, _) in tracer.chains.items():
                if module_name != name or index not in own:
                    continue
                length, first, last = record[index]
                ends = [flop.split(":", 1)[1] for flop in (flops[0], flops[-1])] if flops else ["", ""]
                if (len(flops), ends[0], ends[1]) != (length, first, last):
                    raise ChainError(f"{name} chain {index}: traced {len(flops)} flops from {ends[0]} to {ends[1]}, "
                                     f"the stitch report has {length} from {first} to {last}")
            if not own <= set(record):
                raise ChainError(f"{name}: chains {sorted(own - set(record))} are not in {path}")
    except ChainError as error:
        print(f"scan_chains: {error}")
        sys.exit(1)

    with args.chains_out.open("w") as out:
        for index, (flops, inversions) in enumerate(chains):
            out.write(f"chain {index} {len(flops)} flops {inversions} inversions\n")
        for index, (flops, _) in enumerate(chains):
            for flop in flops:
                out.write(f"{index} {flop}\n")
    summary = [(len(flops), inversions % 2) for flops, inversions in chains]
    if min(length for length, _ in summary) == 0:
        print("scan_chains: a chain holds no flop")
        sys.exit(1)
    cycles = max(length for length, _ in summary) + args.extra
    args.testbench.write_text(testbench(top, summary, args.period, cycles))
    print(f"scan_chains: {args.top}, {len(chains)} chains, {len(on_chains)} flops, "
          f"lengths {min(l for l, _ in summary)} to {max(l for l, _ in summary)}, "
          f"{sum(p for _, p in summary)} inverting")


if __name__ == "__main__":
    main()
