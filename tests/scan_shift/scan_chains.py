#!/usr/bin/env python3
import argparse
import json
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\d_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.summaries = {}
        self.roots = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.directions.get(cell, {}).get(pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit, None)
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.direction(cell, pin) != "output":
                    continue
                pin_bits = self.modules[cell].bits(pin) if self.is_bus(cell, pin) else [pin]
                for bit, pin_bit in zip(bits, pin_bits):
                    drivers[bit] = ("cell", (cell, name, pins), pin_bit)
        for target, source in module.assigns:
            for bit_target, bit_source in zip(target, source):
                drivers[bit_target] = ("assign", bit_source, None)
        self.drivers[module.name] = drivers
        return drivers

    def is_bus(self, cell, pin):
        return cell in self.modules and pin in self.modules[cell].range

    def pin_net(self, pins, cell, pin_bit):
        match = re.match(r"^(.*)\[(\d+)\]$", pin_bit)
        if match and self.is_bus(cell, match.group(1)):
            pin = match.group(1)
            pin_bits = self.modules[cell].bits(pin)
            bits = pins.get(pin, [])
            position = pin_bits.index(pin_bit)
            return bits[position] if position < len(bits) else None
        bits = pins.get(pin_bit, [])
        return bits[0] if bits else None

    # A chain is walked back from its scan output to the input port that feeds it.
    def trace(self, module, output_bit):
        key = (module.name, output_bit)
        if key in self.summaries:
            return self.summaries[key]
        drivers = self.driver_map(module)
        step = {"length": 0, "inversions": 0, "latches": 0, "flops": [], "inner": [], "start": None,
                "problem": None, "last": None, "first": None, "tree_changes": 0}
        elements = []
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                step["problem"] = f"loop at net {net}"
                break
            seen.add(net)
            if net.startswith("1'b"):
                step["problem"] = f"constant {net[3]} on the path"
                break
            driver = drivers.get(net)
            if driver is None:
                step["problem"] = f"net {net} has no driver"
                break
            kind, what, pin_bit = driver
            if kind == "port":
                step["start"] = what
                break
            if kind == "assign":
                net = what
                continue
            cell, name, pins = what
            if SCAN_FLOP.match(cell) and pin_bit == "QN":
                step["length"] += 1
                step["inversions"] += 1
                step["flops"].append(name)
                elements.append(("flop", name, self.clock_root(module, self.pin_net(pins, cell, "CLK"))))
                step["first"] = name
                if step["last"] is None:
                    step["last"] = name
                net = self.pin_net(pins, cell, "SI")
            elif LATCH.match(cell) and pin_bit == "Q":
                step["latches"] += 1
                elements.append(("latch", name, self.clock_root(module, self.pin_net(pins, cell, "CLK"))))
                net = self.pin_net(pins, cell, "D")
            elif BUFFER.match(cell) and pin_bit == "Y":
                net = self.pin_net(pins, cell, "A")
            elif INVERTER.match(cell) and pin_bit == "Y":
                step["inversions"] += 1
                net = self.pin_net(pins, cell, "A")
            elif cell in self.modules:
                inner = self.trace(self.modules[cell], pin_bit)
                step["length"] += inner["length"]
                step["inversions"] += inner["inversions"]
                step["latches"] += inner["latches"]
                step["tree_changes"] += inner["tree_changes"]
                step["inner"].append({"instance": name, "module": cell, "output": pin_bit,
                                      "input": inner["start"], "length": inner["length"]})
                if inner["problem"]:
                    step["problem"] = f"inside {name}: {inner['problem']}"
                    break
                if step["last"] is None:
                    step["last"] = f"{name}/{inner['last']}"
                step["first"] = f"{name}/{inner['first']}"
                elements.append(("block", name, None))
                net = self.pin_net(pins, cell, inner["start"])
            else:
                step["problem"] = f"{cell} {name} pin {pin_bit} drives the path"
                break
            if net is None:
                step["problem"] = f"{cell} {name} has an open scan input"
                break
        if step["problem"] is None:
            step["problem"] = self.check_lockups(elements, step)
        if step["problem"] is None and step["last"] and "meta" in step["last"]:
            step["problem"] = f"ends on the synchronizer stage {step['last']}"
        self.summaries[key] = step
        return step

    def check_lockups(self, elements, step):
        # Elements run from scan_out back to scan_in. Where two neighbouring flops hang on different
        # clock trees, a lockup latch on the launching flop's tree must stand between them.
        forward = list(reversed(elements))
        for index in range(len(forward) - 1):
            kind, name, tree = forward[index]
            if kind != "flop":
                continue
            following = forward[index + 1]
            latch = None
            if following[0] == "latch":
                latch = following
                following = forward[index + 2] if index + 2 < len(forward) else None
            if following is None or following[0] != "flop" or following[2] == tree:
                continue
            step["tree_changes"] += 1
            if latch is None:
                return f"{name} and {following[1]} are on different clock trees with no lockup latch"
            if latch[2] != tree:
                return f"lockup latch {latch[1]} is not on the tree of {name}, which launches into it"
        return None

    def clock_root(self, module, net):
        # The root of a tree is the first driver that is not a buffer, inverter or clock gate: the
        # clock port or a clock multiplexer.
        memo = self.roots.setdefault(module.name, {})
        walked = []
        drivers = self.driver_map(module)
        root = None
        while root is None:
            if net in memo:
                root = memo[net]
                break
            walked.append(net)
            driver = drivers.get(net)
            if driver is None or net is None:
                root = f"undriven {net}"
            elif driver[0] == "port":
                root = driver[1]
            elif driver[0] == "assign":
                net = driver[1]
            else:
                cell, name, pins = driver[1]
                if (BUFFER.match(cell) or INVERTER.match(cell)) and driver[2] == "Y":
                    net = self.pin_net(pins, cell, "A")
                elif CLOCK_GATE.match(cell) and driver[2] == "GCLK":
                    net = self.pin_net(pins, cell, "CLK")
                else:
                    root = f"{cell} {name}"
        for item in walked:
            memo[item] = root
        return root

    def plain_flops(self, module, prefix=""):
        found = []
        for cell, name, pins in module.instances:
            if PLAIN_FLOP.match(cell):
                found.append(prefix + name)
            elif cell in self.modules:
                found.extend(self.plain_flops(self.modules[cell], f"{prefix}{name}/"))
        return found

    def scan_flop_count(self, module):
        count = 0
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.scan_flop_count(self.modules[cell])
        return count


# TESTBENCH
def testbench(module, chains, clock, held, pattern_bits):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    cycles = max(chain["length"] for chain in chains) + pattern_bits
    lines = [f"module scan_shift_{module.name.removeprefix('kvc_')}_tb;", "",
             "  timeunit 1ns;", "  timeprecision 1ps;", "",
             f"  localparam int CHAINS = {count};",
             f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
             f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
             f"  localparam int CYCLES = {cycles};", "",
             "  // SCAN CLOCK",
             "  logic scan_clock = 1'b0;", "",
             "  always #5 scan_clock = !scan_clock;", "",
             "  // PORTS",
             f"  logic [CHAINS-1:0] scan_in = '0;",
             f"  wire  [CHAINS-1:0] scan_out;", ""]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port == clock:
            connections.append(f".{port}(scan_clock)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            width = len(module.bits(port))
            value = "1'b1" if port in held else "'0"
            connections.append(f".{port}({width}'({value}))" if width > 1 else f".{port}({value})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("""
  // PATTERN
  // Each chain gets its own pseudo-random sequence from a 31-bit LFSR.
  bit sent [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [30:0] lfsr = 31'h5a5a_0001 + 31'(chain) * 31'h0123_4567;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  end

  // SHIFT
  // The value seen after k rising edges is the one that went in k cycles earlier, and every
  // output stays unknown until the chain has been filled once from scan_in.
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      first_mismatch[chain] = -1;
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][0];
    end

    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) begin
          first_known[chain] = edges;
        end
        if (edges >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][edges - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edges;
            end
          end
        end
        if (edges < CYCLES) begin
          scan_in[chain] = sent[chain][edges];
        end
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit passed = (mismatches[chain] == 0) && (first_known[chain] == LENGTH[chain]);

      $display("  chain %2d: %5d cells, %s, %s, %0d of %0d bits matched%s",
               chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "same polarity",
               (first_known[chain] < 0) ? "never known" : $sformatf("first known after %0d shifts", first_known[chain]),
               compared[chain] - mismatches[chain], compared[chain],
               passed ? "" : $sformatf(", first mismatch after %0d shifts, FAIL", first_mismatch[chain]));
      failures += !passed;
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d of %0d chains failed", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="the input that carries the scan clock")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at 1 in shift")
    parser.add_argument("--pattern-bits", type=int, default=128)
    parser.add_argument("--json", required=True)
    parser.add_argument("--testbench", required=True)
    arguments = parser.parse_args()

    models = netlist.read_modules(arguments.models, header_only=True)
    modules = netlist.read_modules(arguments.netlist)
    design = Design(modules, {name: model.direction for name, model in models.items()})
    top = modules[arguments.top]

    # CHAINS
    chains = []
    problems = 0
    for index in range(len(top.bits("scan_out"))):
        step = design.trace(top, f"scan_out[{index}]")
        expected_start = f"scan_in[{index}]"
        problem = step["problem"]
        if problem is None and step["start"] != expected_start:
            problem = f"starts at {step['start']}, not {expected_start}"
        step["problem"] = problem
        chains.append(step)
        problems += problem is not None

    on_chains = sum(chain["length"] for chain in chains)
    total = design.scan_flop_count(top)
    own_flops = [flop for chain in chains for flop in chain["flops"]]
    repeated = len(own_flops) - len(set(own_flops))

    # SUMMARY
    for index, chain in enumerate(chains):
        inner = ", ".join(f"{part['instance']} {part['input']} to {part['output']} ({part['length']})"
                          for part in chain["inner"])
        print(f"  chain {index:2d}: {chain['length']:5d} scan cells, {chain['tree_changes']} clock tree changes, "
              f"{chain['latches']} lockup latches, "
              f"{chain['inversions'] % 2 and 'inverted' or 'same polarity'}"
              + (f", through {inner}" if inner else "")
              + (f", BROKEN: {chain['problem']}" if chain["problem"] else ""))
    print(f"  {on_chains} of {total} scan cells on chains, {repeated} on more than one")
    plain = design.plain_flops(top)
    if plain:
        shown = ", ".join(plain[:8]) + (" and more" if len(plain) > 8 else "")
        print(f"  registers that are no scan cells ({len(plain)}): {shown}")
    if on_chains != total or repeated:
        problems += 1

    with open(arguments.json, "w") as stream:
        json.dump({"top": arguments.top, "netlists": arguments.netlist, "scan_cells": total,
                   "chains": [{key: value for key, value in chain.items() if key != "flops"}
                              for chain in chains]}, stream, indent=1)
    with open(arguments.testbench, "w") as stream:
        stream.write(testbench(top, chains, arguments.clock, set(arguments.hold), arguments.pattern_bits))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
