#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

SHIFT_MARGIN = 16
WALK_BITS = 64

# hold repair can put tens of buffers in a row on a scan path
BUFFER_RUN = 200

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

FOUR_STATE_JUDGE = """
  int known_at [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      random[chain] = 32'h9e3779b9 * (chain + 1);
      known_at[chain] = -1;
      mismatches[chain] = 0;
      early[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #3;

      // scan_out just before the edge holds the bit sent LENGTH cycles ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
            if (known_at[chain] < 0) begin
              known_at[chain] = cycle;
            end
          end
        end else begin
          if (known_at[chain] < 0 && !$isunknown(scan_out[chain])) begin
            known_at[chain] = cycle;
          end
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      @(negedge clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && early[chain] == 0 && known_at[chain] == LENGTH[chain]) begin
        $display("chain %0d: length %0d, %0d bits compared, PASS", chain, LENGTH[chain], CYCLES - LENGTH[chain]);
      end else begin
        failed = 1'b1;
        $display("chain %0d: length %0d, first known bit at cycle %0d, %0d mismatches, FAIL",
                 chain, LENGTH[chain], known_at[chain], mismatches[chain] + early[chain]);
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
"""

# Without unknowns the first LENGTH bits out of a chain are its start state,
# so a chain's length shows only as the offset at which the streams agree.
TWO_STATE_JUDGE = """
  localparam int SEARCH = 64;

  logic received [CHAINS][CYCLES];

  function automatic int mismatches(int chain, int length, logic invert);
    int count = 0;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      count += int'(received[chain][cycle] != (sent[chain][cycle - length] ^ invert));
    end
    return count;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      random[chain] = 32'h9e3779b9 * (chain + 1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      @(negedge clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      int found;
      logic invert;
      count = mismatches(chain, LENGTH[chain], INVERTED[chain]);
      if (count == 0) begin
        $display("chain %0d: length %0d, %0d bits compared, PASS", chain, LENGTH[chain], CYCLES - LENGTH[chain]);
      end else begin
        failed = 1'b1;
        found = -1;
        invert = INVERTED[chain];
        for (int length = LENGTH[chain] - SEARCH; length <= LENGTH[chain] + SEARCH && found < 0; length++) begin
          for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
            if (length > 0 && mismatches(chain, length, logic'(polarity)) == 0) begin
              found = length;
              invert = logic'(polarity);
            end
          end
        end
        if (found < 0) begin
          $display("chain %0d: length %0d, %0d mismatches, no length within %0d fits, FAIL",
                   chain, LENGTH[chain], count, SEARCH);
        end else begin
          $display("chain %0d: length %0d, %0d mismatches, shifts as %0d flops%s, FAIL",
                   chain, LENGTH[chain], count, found, invert ? " inverting" : " non-inverting");
        end
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
"""


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.alias = {}

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first


def statements(text):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield ["endmodule"]
        else:
            statement.append(token)


def bits(tokens, module):
    # one net name a bit, most significant first
    if not tokens:
        return []
    if tokens[0] == "{":
        result = []
        part = []
        for token in tokens[1:-1]:
            if token == ",":
                result += bits(part, module)
                part = []
            else:
                part.append(token)
        return result + bits(part, module)
    if "'" in tokens[0]:
        return [f"const {tokens[0]}"]
    name = tokens[0]
    if len(tokens) >= 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for statement in statements(text):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.directions[name] = head
                        module.ports.append(name)
            elif head == "assign":
                split = statement.index("=")
                left = bits(statement[1:split], module)
                right = bits(statement[split + 1:], module)
                for target, source in zip(left, right):
                    module.join(source, target)
            else:
                master, name = statement[0], statement[1]
                pins = {}
                index = 3
                while index < len(statement):
                    if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
                        pin = statement[index + 1]
                        depth = 0
                        end = index + 2
                        while True:
                            depth += statement[end] == "("
                            depth -= statement[end] == ")"
                            if depth == 0:
                                break
                            end += 1
                        pins[pin] = bits(statement[index + 3:end], module)
                        index = end + 1
                    else:
                        index += 1
                module.instances.append((master, name, pins))
    return modules


def role(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base.startswith(("SDFH", "SDFL")):
        return "flop"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    return None


def port_bits(module, name):
    return [module.find(bit) for bit in bits([name], module)]


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def trace(self, name):
        if name in self.cache:
            return self.cache[name]
        module = self.modules[name]
        loads = {}
        for master, instance, pins in module.instances:
            for pin, nets in pins.items():
                for position, net in enumerate(reversed(nets)):
                    loads.setdefault(module.find(net), []).append((master, instance, pin, position, pins))
        outputs = {net: position for position, net in enumerate(reversed(port_bits(module, "scan_out")))}
        flop_count = sum(role(master) == "flop" for master, _, _ in module.instances)
        chains = []
        for chain, start in enumerate(reversed(port_bits(module, "scan_in"))):
            chains.append(self.walk(module, loads, outputs, chain, start))
        inner = 0
        for master, _, _ in module.instances:
            if master in self.modules and "scan_in" in self.modules[master].directions:
                inner += sum(chain["flops"] for chain in self.trace(master))
        on_chains = sum(chain["flops"] for chain in chains)
        for chain in chains:
            chain["module_flops"] = flop_count + inner
            chain["module_on_chains"] = on_chains
        self.cache[name] = chains
        return chains

    def sinks(self, module, loads, outputs, net, inverted, depth=0):
        found = []
        if net in outputs:
            found.append(("port", outputs[net], None, inverted))
        if depth > BUFFER_RUN:
            return found
        for master, instance, pin, position, pins in loads.get(net, []):
            kind = role(master)
            if kind == "flop" and pin == "SI":
                found.append(("flop", instance, module.find(pins["QN"][0]), inverted))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, module.find(pins["Q"][0]), inverted))
            elif kind in ("buffer", "inverter") and pin == "A":
                found += self.sinks(module, loads, outputs, module.find(pins["Y"][0]),
                                    inverted ^ (kind == "inverter"), depth + 1)
            elif master in self.modules and pin == "scan_in":
                outputs_of = list(reversed(pins["scan_out"]))
                found.append(("block", f"{instance} {position}", module.find(outputs_of[position]), inverted,
                              master, position))
        return found

    def walk(self, module, loads, outputs, chain, start):
        result = {"chain": chain, "flops": 0, "inverted": False, "latches": 0, "error": None, "order": [],
                  "blocks": []}
        net = start
        seen = set()
        while True:
            found = self.sinks(module, loads, outputs, net, False)
            if len(found) != 1:
                names = ", ".join(str(item[1]) for item in found) or "nothing"
                result["error"] = f"net {net} after {result['flops']} flops leads to {names}"
                return result
            item = found[0]
            result["inverted"] ^= item[3]
            if item[0] == "port":
                if item[1] != chain:
                    result["error"] = f"ends on scan_out[{item[1]}]"
                return result
            if item[1] in seen:
                result["error"] = f"loops at {item[1]}"
                return result
            seen.add(item[1])
            if item[0] == "flop":
                result["flops"] += 1
                result["inverted"] ^= True
                result["order"].append((item[1], net))
            elif item[0] == "latch":
                result["latches"] += 1
            else:
                inner = self.trace(item[4])[item[5]]
                if inner["error"]:
                    result["error"] = f"through {item[1]}: {inner['error']}"
                    return result
                result["flops"] += inner["flops"]
                result["latches"] += inner["latches"]
                result["inverted"] ^= inner["inverted"]
                result["blocks"].append(item[1])
            net = item[2]


def write_models(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in options.lib)
    subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {out / 'cells.v'}"], check=True,
                   env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})

    # read_liberty leaves out the clock gates, whose function is a state table
    gates = set()
    for path in options.lib:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)", handle.read()))
    with open(out / "clock_gates.v", "w") as handle:
        for gate in sorted(gates):
            handle.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK)\n"
                         "      enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n\n")


def report_trace(chains):
    failed = False
    for chain in chains:
        state = "inverting" if chain["inverted"] else "non-inverting"
        if chain["error"]:
            failed = True
            print(f"chain {chain['chain']}: broken, {chain['error']}")
        else:
            print(f"chain {chain['chain']}: {chain['flops']} flops, {chain['latches']} lockup latches, {state}")
    total = chains[0]["module_flops"] if chains else 0
    on_chains = sum(chain["flops"] for chain in chains)
    if on_chains != total:
        failed = True
        print(f"{on_chains} flops on the chains, {total} scan flops in the netlist")
    return failed


def write_bench(options):
    modules = parse(options.netlist)
    tracer = Chains(modules)
    chains = tracer.trace(options.top)
    if report_trace(chains):
        print("SCAN FAIL")
        sys.exit(1)
    top = modules[options.top]
    count = len(chains)
    longest = max(chain["flops"] for chain in chains)
    cycles = 2 * longest + SHIFT_MARGIN
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inversions = "".join("1" if chain["inverted"] else "0" for chain in reversed(chains))

    clocks = [name for name in top.ports if name in ("clk", "axil_clk")]
    held = {"scan_en": "1'b1", "test_mode": "1'b1"}
    lines = []
    for name in top.ports:
        if name in clocks:
            lines.append(f"    .{name}(clock),")
        elif name == "scan_in":
            lines.append(f"    .{name}(scan_in),")
        elif name == "scan_out":
            lines.append(f"    .{name}(scan_out),")
        elif top.directions[name] == "input":
            lines.append(f"    .{name}({held.get(name, chr(39) + '0')}),")
        else:
            lines.append(f"    .{name}(),")
    lines[-1] = lines[-1].rstrip(",")
    connections = "\n".join(lines)

    judge = TWO_STATE_JUDGE if options.two_state else FOUR_STATE_JUDGE
    bench = Path(options.out)
    bench.mkdir(parents=True, exist_ok=True)
    with open(bench / "scan_shift_tb.sv", "w") as handle:
        handle.write(f"""module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int WALK_BITS = {WALK_BITS};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inversions};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic sent [CHAINS][CYCLES];
  logic [31:0] random [CHAINS];
  bit failed = 1'b0;

  {options.top} dut (
{connections}
  );

  always #5 clock = ~clock;

  // walking one, then a different random stream a chain
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < WALK_BITS) begin
      return (cycle % 16) == (chain % 16);
    end
    random[chain] = random[chain] ^ (random[chain] << 13);
    random[chain] = random[chain] ^ (random[chain] >> 17);
    random[chain] = random[chain] ^ (random[chain] << 5);
    return random[chain][0];
  endfunction
{judge}
endmodule
""")
    files = [str(Path(path).resolve()) for path in options.netlist + options.model]
    with open(bench / "files.f", "w") as handle:
        handle.write("\n".join(files + [str((bench / "scan_shift_tb.sv").resolve())]) + "\n")


def break_chain(options):
    modules = parse(options.netlist)
    chains = Chains(modules).trace(options.top)
    order = chains[options.chain]["order"]
    middle = len(order) // 2
    victim, _ = order[middle]
    _, skipped_input = order[middle - 1]
    print(f"chain {options.chain}: {victim} now shifts from the input of {order[middle - 1][0]}")

    # point the victim's SI at the net that fed the flop before it, so one flop drops out
    text = Path(options.netlist[0]).read_text()
    escaped = re.escape(victim)
    pattern = re.compile(r"(\s" + escaped + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    changed, count = pattern.subn(lambda match: f"{match.group(1)}.SI({skipped_input} )", text, count=1)
    if count != 1:
        print(f"no SI pin found on {victim}")
        sys.exit(1)
    Path(options.out).write_text(changed)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--lib", nargs="+", required=True)
    models.add_argument("--out", required=True)

    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", nargs="+", required=True)
    bench.add_argument("--model", nargs="*", default=[])
    bench.add_argument("--top", required=True)
    bench.add_argument("--out", required=True)
    bench.add_argument("--two-state", action="store_true")

    damage = commands.add_parser("break")
    damage.add_argument("--netlist", nargs="+", required=True)
    damage.add_argument("--top", required=True)
    damage.add_argument("--chain", type=int, default=2)
    damage.add_argument("--out", required=True)

    options = parser.parse_args()
    if options.command == "models":
        write_models(options)
    elif options.command == "bench":
        write_bench(options)
    else:
        break_chain(options)


if __name__ == "__main__":
    main()
