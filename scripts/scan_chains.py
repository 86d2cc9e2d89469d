#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and write the shift testbench that runs through them."""

import argparse
import os
import re
import sys

CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
CELL_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
VT_TWINS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
RVT = "_ASAP7_75t_R"
EXTRA_CYCLES = 256
SHIFT_NS = 10.0

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
STITCH = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s*$", re.M)
KIT_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\([^)]*\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
WIRE = re.compile(r"^\s*(?:wire|input|output|inout)\s+\[(\d+):(\d+)\]\s+([^;]+);", re.M)
SELECT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]$")


class ChainError(Exception):
    pass


def read_module(path, name):
    with open(path) as handle:
        text = handle.read()
    for match in MODULE.finditer(text):
        if match.group(1) == name:
            return match.group(3)
    raise ChainError(f"no module {name} in {path}")


def ports_of(body):
    return [(kind, name, None if not msb else (int(msb), int(lsb)))
            for kind, msb, lsb, name in PORT.findall(body)]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bits(expression, widths):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [net for part in expression[1:-1].split(",") for net in bits(part, widths)]
    select = SELECT.match(expression)
    if select and select.group(3) is not None:
        name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


class Netlist:
    def __init__(self, body, blocks=()):
        self.ports = ports_of(body)
        self.cells = {}
        self.sinks = {}
        self.aliases = {}
        self.block_pins = {}
        widths = {}
        for high, low, names in WIRE.findall(body):
            for name in names.split(","):
                widths[name.strip()] = (int(high), int(low))
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "assign"):
                continue
            connections = dict(PIN.findall(pins))
            self.cells[name] = (cell, connections)
            if cell in blocks:
                # a block's pins by bit, so that a chain can be followed through it
                block_ports = {port: width for _, port, width in blocks[cell].ports}
                pins_by_bit = {}
                for pin, expression in connections.items():
                    nets = bits(expression, widths)
                    width = block_ports.get(pin)
                    if width is None:
                        pins_by_bit[(pin, None)] = nets[0]
                        continue
                    if len(nets) != width[0] - width[1] + 1:
                        raise ChainError(f"{name}: {len(nets)} nets on {pin}, {width[0] - width[1] + 1} bits")
                    for offset, net in enumerate(nets):
                        pins_by_bit[(pin, width[0] - offset)] = net
                self.block_pins[name] = pins_by_bit
                for (pin, bit), net in pins_by_bit.items():
                    self.sinks.setdefault(net, []).append((name, (pin, bit)))
                continue
            for pin, net in connections.items():
                self.sinks.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(body):
            self.aliases.setdefault(source, []).append(target)

    def scan_flops(self):
        return [name for name, (cell, _) in self.cells.items() if cell.startswith("SDF")]

    def follow(self, net, end):
        """Scan inputs and the chain end reached from net through buffers, inverters and assigns."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                found.append((None, parity))
            for target in self.aliases.get(net, []):
                stack.append((target, parity))
            for name, pin in self.sinks.get(net, []):
                cell, connections = self.cells[name]
                if name in self.block_pins:
                    if pin[0] == "scan_in":
                        found.append(((name, pin[1]), parity))
                elif cell.startswith("SDF") and pin == "SI":
                    found.append((name, parity))
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", cell) and "Y" in connections:
                    stack.append((connections["Y"], parity ^ ("INV" in cell)))
        return found

    def trace(self, chain, blocks=None):
        """Flops from scan_in[chain] to scan_out[chain], the block chains passed and the inversion."""
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
        passed = []
        parity = 0
        members = set()
        where = net
        while True:
            found = self.follow(net, end)
            if len(found) != 1:
                traced = len(flops) + sum(inner for _, _, inner in passed)
                raise ChainError(f"chain {chain}: {len(found)} scan inputs or ends after {where} "
                                 f"({traced} flops traced)")
            name, step = found[0]
            parity ^= step
            if name is None:
                return flops, passed, parity
            if isinstance(name, tuple):
                # through a block's own chain, then on from its scan output
                instance, bit = name
                if name in members:
                    raise ChainError(f"chain {chain}: loop at {instance} chain {bit}")
                members.add(name)
                block = blocks[self.cells[instance][0]]
                try:
                    inner, _, inner_parity = block.trace(bit)
                except ChainError as error:
                    raise ChainError(f"chain {chain}, inside {instance}: {error}") from None
                parity ^= inner_parity
                passed.append((instance, bit, len(inner)))
                net = self.block_pins[instance][("scan_out", bit)]
                where = f"{instance} chain {bit}"
                continue
            if name in members:
                raise ChainError(f"chain {chain}: loop at {name}")
            members.add(name)
            flops.append(name)
            where = f"flop {name}"
            cell, connections = self.cells[name]
            if "QN" not in connections:
                raise ChainError(f"chain {chain}: {name} ({cell}) has no QN")
            net = connections["QN"]
            parity ^= 1


def cell_models(cells, out):
    """Kit RVT files, with an RVT wrapper for every LVT and SLVT cell the netlists use."""
    files = []
    modules = {}
    for name in CELL_FILES:
        path = os.path.join(CELL_DIR, name)
        if not os.path.isfile(path):
            raise ChainError(f"kit cell model {path} is not there")
        files.append(path)
        with open(path) as handle:
            for module, body in KIT_MODULE.findall(handle.read()):
                modules[module] = [(kind, pin.strip()) for kind, pins in DIRECTION.findall(body)
                                   for pin in pins.split(",")]
    wrappers = []
    missing = []
    for cell in sorted(cells):
        twin = next((suffix for suffix in VT_TWINS if cell.endswith(suffix)), None)
        base = cell[:-len(twin)] + RVT if twin else cell
        if base not in modules:
            missing.append(cell)
        elif twin:
            pins = modules[base]
            wrappers.append(f"module {cell} ({', '.join(pin for _, pin in pins)});\n"
                            + "".join(f"  {kind} {pin};\n" for kind, pin in pins)
                            + f"  {base} u_cell ({', '.join(f'.{pin}({pin})' for _, pin in pins)});\n"
                            + "endmodule\n")
    path = os.path.join(out, "vt_twins.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(wrappers))
    files.append(path)
    return files, missing


def black_box(name, ports):
    lines = [f"module {name} ({', '.join(port for _, port, _ in ports)});"]
    for kind, port, width in ports:
        lines.append(f"  {kind} {'' if width is None else f'[{width[0]}:{width[1]}] '}{port};")
    return "\n".join(lines + ["endmodule", ""])


def port_width(ports, name):
    for _, port, width in ports:
        if port == name:
            return 1 if width is None else width[0] - width[1] + 1
    raise ChainError(f"the netlist has no port {name}")


def bench(top, ports, chains):
    connections = []
    for kind, port, width in ports:
        if kind != "input":
            if port == "scan_out":
                connections.append(f"    .{port} ({port})")
            continue
        if port in ("clk", "pclk"):
            value = "shift_clock"
        elif port in ("scan_en", "test_mode", "rst_n", "presetn"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    width = port_width(ports, "scan_in")
    longest = max(length for _, length, _ in chains)
    table = "\n".join(f"    '{{{number}, {length}, {invert}}}," for number, length, invert in chains)
    return f"""`timescale 1ns/1ps
module scan_tb;
  typedef struct {{
    int port;
    int length;
    bit invert;
  }} chain_t;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {longest + EXTRA_CYCLES};

  chain_t chain [CHAINS] = '{{
{table.rstrip(',')}
  }};

  logic shift_clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int unsigned state = 32'h1357_9BDF;
  int failures = 0;

  {top} dut (
{(','+chr(10)).join(connections)}
  );

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][cycle] = state[7];
      end
      checked[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
    end

    // shift, and compare each chain's output with its input one length ago
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[chain[c].port] = pattern[c][cycle];
      #({SHIFT_NS / 2}) shift_clock = 1'b1;
      #({SHIFT_NS / 2}) shift_clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle + 1 >= chain[c].length) begin
          checked[c]++;
          if (scan_out[chain[c].port] !== (pattern[c][cycle + 1 - chain[c].length] ^ chain[c].invert)) begin
            wrong[c]++;
            if (first_wrong[c] < 0)
              first_wrong[c] = cycle;
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d shifted bits wrong%s", chain[c].port, chain[c].length,
               chain[c].invert ? "inverted" : "not inverted", wrong[c], checked[c],
               wrong[c] != 0 ? $sformatf(", the first at cycle %0d", first_wrong[c]) : "");
      if (wrong[c] != 0 || checked[c] == 0)
        failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("SCAN FAIL");
    end
    $finish;
  end
endmodule
"""


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    blocks = {}
    block_records = {}
    for name, source, stitch in args.block:
        blocks[name] = Netlist(read_module(source, name))
        block_records[name] = read_stitch(stitch)
    netlist = Netlist(read_module(args.netlist, args.top), blocks)
    stitched = {number: (clock, length) for number, clock, length in read_stitch(args.stitch)}

    # Every bit of scan_in is a chain.  One that enters a block runs through
    # that block's own chain of the same position: instance e of a block
    # with c chains serves the top's chains c*e to c*e+c-1, instances taken
    # in the order of their names.
    instances = {name: sorted((instance for instance, (cell, _) in netlist.cells.items() if cell == name), key=natural)
                 for name in blocks}
    served = {}
    first = 0
    for name in sorted(blocks):
        count = len(block_records[name])
        for position, instance in enumerate(instances[name]):
            for bit, (_, clock, length) in enumerate(block_records[name]):
                served[first + position * count + bit] = (instance, bit, length, clock)
        first += count * len(instances[name])

    broken = False
    chains = []
    traced = 0
    used = set()
    for number in range(port_width(netlist.ports, "scan_in")):
        clock, expected = stitched.get(number, (None, 0))
        if number in served:
            instance, bit, length, block_clock = served[number]
            expected += length
            clock = clock or block_clock
        elif number not in stitched:
            print(f"FAIL chain {number}: neither in {args.stitch} nor served by a block")
            broken = True
            chains.append((number, 0, 0))
            continue
        try:
            flops, passed, parity = netlist.trace(number, blocks)
            length = len(flops) + sum(inner for _, _, inner in passed)
            traced += length
            route = "".join(f", through {instance} chain {bit} ({inner} flops)" for instance, bit, inner in passed)
            status = "" if length == expected else f", {length} traced"
            print(f"chain {number} ({clock}): {expected} flops{status}{route}, "
                  f"{'inverted' if parity else 'not inverted'}")
            if length != expected:
                broken = True
            if [(instance, bit) for instance, bit, _ in passed] != ([served[number][:2]] if number in served else []):
                print(f"FAIL chain {number}: expected through "
                      f"{'{} chain {}'.format(*served[number][:2]) if number in served else 'no block'}")
                broken = True
            for instance, bit, _ in passed:
                if (instance, bit) in used:
                    print(f"FAIL chain {number}: {instance} chain {bit} is on another chain too")
                    broken = True
                used.add((instance, bit))
        except ChainError as error:
            print(f"FAIL {error}")
            broken = True
            parity = expected % 2
        chains.append((number, expected, parity))
    for number in sorted(set(stitched) - {number for number, _, _ in chains}):
        print(f"FAIL chain {number} of {args.stitch} has no scan_in bit")
        broken = True

    scan_flops = len(netlist.scan_flops()) + sum(len(blocks[name].scan_flops()) * len(instances[name])
                                                 for name in blocks)
    total = sum(length for _, length, _ in chains)
    print(f"{scan_flops} scan flops in the netlists, {total} in the chains of the stitch records, {traced} traced")
    if args.all_flops and not scan_flops == total == traced:
        broken = True

    cells = {cell for cell, _ in netlist.cells.values()} - set(blocks)
    for block in blocks.values():
        cells |= {cell for cell, _ in block.cells.values()}
    files, missing = cell_models(cells, args.out)
    modeled = set()
    for path in args.model:
        with open(path) as handle:
            modeled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    boxes = []
    for entry in args.box:
        name, _, source = entry.partition("=")
        boxes.append(black_box(name, ports_of(read_module(source, name))))
    box_path = os.path.join(args.out, "boxes.v")
    with open(box_path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(boxes))
    missing = sorted(set(missing) - modeled - {entry.partition("=")[0] for entry in args.box})
    if missing:
        raise ChainError(f"no model for {', '.join(missing)}")

    bench_path = os.path.join(args.out, "scan_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(args.top, netlist.ports, chains))
    sources = [os.path.abspath(source) for _, source, _ in args.block] + [os.path.abspath(args.netlist)]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(files + args.model + [box_path] + sources + [bench_path]) + "\n")
    return 1 if broken else 0


def read_stitch(path):
    with open(path) as handle:
        stitched = [(int(number), clock, int(flops)) for number, clock, flops in STITCH.findall(handle.read())]
    if not stitched:
        raise ChainError(f"{path} lists no chains")
    return stitched


def cut(args):
    """Copy a netlist with the SI pin of its Nth scan flop tied low."""
    with open(args.netlist) as handle:
        text = handle.read()
    count = 0

    def tie(match):
        nonlocal count
        count += 1
        return ".SI(1'b0)" if count == args.flop else match.group(0)

    text = re.sub(r"\.SI\([^()]*\)", tie, text)
    if count < args.flop:
        raise ChainError(f"{args.netlist} has {count} scan inputs, fewer than {args.flop}")
    with open(args.copy, "w") as handle:
        handle.write(text)
    print(f"{args.copy}: scan input of flop {args.flop} of {count} tied low")
    return 0


def cut_block(args):
    """Copy a netlist with one scan input of a block instance tied low, or two swapped."""
    with open(args.netlist) as handle:
        text = handle.read()
    body = read_module(args.netlist, args.top)
    widths = {}
    for high, low, names in WIRE.findall(body):
        for name in names.split(","):
            widths[name.strip()] = (int(high), int(low))
    found = sorted(((name, pins) for cell, name, pins in INSTANCE.findall(body) if cell == args.block),
                   key=lambda entry: natural(entry[0]))
    if args.instance >= len(found):
        raise ChainError(f"{args.netlist} has {len(found)} instances of {args.block}")
    name, pins = found[args.instance]
    expression = dict(PIN.findall(pins)).get("scan_in")
    if expression is None:
        raise ChainError(f"{name} has no scan_in connection")
    nets = bits(expression, widths)
    first = len(nets) - 1 - args.bit
    if args.swap:
        second = first - 1
        if second < 0:
            raise ChainError(f"{name} has no scan input above bit {args.bit}")
        nets[first], nets[second] = nets[second], nets[first]
        change = f"scan inputs {args.bit} and {args.bit + 1} of {name} swapped"
    else:
        nets[first] = "1'b0"
        change = f"scan input {args.bit} of {name} tied low"
    old = re.search(r"\.scan_in\s*\(\s*" + re.escape(expression) + r"\s*\)", pins).group(0)
    new_pins = pins.replace(old, ".scan_in({" + ", ".join(f"{net} " if net.startswith("\\") else net
                                                           for net in nets) + "})")
    if text.count(pins) != 1:
        raise ChainError(f"the connections of {name} are not unique in {args.netlist}")
    with open(args.copy, "w") as handle:
        handle.write(text.replace(pins, new_pins))
    print(f"{args.copy}: {change}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    ready = commands.add_parser("prepare", help="trace the chains and write the bench and its file list")
    ready.add_argument("--netlist", required=True)
    ready.add_argument("--top", required=True)
    ready.add_argument("--stitch", required=True, help="chains.txt of the scan stitch stage")
    ready.add_argument("--out", required=True)
    ready.add_argument("--model", action="append", default=[], help="model file of a macro")
    ready.add_argument("--box", action="append", default=[], help="MODULE=FILE, an empty module with FILE's ports")
    ready.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "STITCH"),
                       help="a block simulated from its own netlist, whose chains the top's chains run through")
    ready.add_argument("--all-flops", action="store_true", help="every scan flop must be on a listed chain")
    tie = commands.add_parser("cut", help="copy a netlist with one chain cut")
    tie.add_argument("netlist")
    tie.add_argument("copy")
    tie.add_argument("--flop", type=int, required=True)
    block = commands.add_parser("cut-block", help="copy a netlist with one block's scan input cut or swapped")
    block.add_argument("netlist")
    block.add_argument("copy")
    block.add_argument("--top", required=True)
    block.add_argument("--block", required=True)
    block.add_argument("--instance", type=int, required=True, help="position of the instance in name order")
    block.add_argument("--bit", type=int, required=True)
    block.add_argument("--swap", action="store_true", help="swap the bit with the one above instead of tying it low")
    args = parser.parse_args()
    try:
        return {"prepare": prepare, "cut": cut, "cut-block": cut_block}[args.command](args)
    except (OSError, ChainError) as error:
        print(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
