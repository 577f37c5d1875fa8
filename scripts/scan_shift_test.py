#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

CHAINS = 8
CORE_CHAINS = 7
PROBES = 16
TAIL_CYCLES = 64
SIMULATION_SECONDS = 3600
SYNCHRONIZER = re.compile(r"(^|\.)u_\w+_sync\w*\.[^.]+$|(^|\.)u_\w*reset\w*\.u_(first|second)$")


def fail(message):
    print(f"SCAN FAIL  {message}")
    sys.exit(1)


# LIBERTY
TOKEN = re.compile(r'\n|[ \t\r]+|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# A newline is kept as a token, because the kit's files end some simple attributes without a semicolon.
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.isspace() or token == "\n":
            yield token


def parse_group(stream):
    attributes = {}
    groups = []
    for token in stream:
        if token == "\n":
            continue
        if token == "}":
            return attributes, groups
        name = token
        token = next(stream)
        if token == ":":
            value = []
            for token in stream:
                if token in (";", "\n"):
                    break
                value.append(token)
            attributes[name] = " ".join(value).strip('"')
        elif token == "(":
            args = []
            for token in stream:
                if token == ")":
                    break
                if token not in (",", "\n"):
                    args.append(token.strip('"'))
            token = next(stream)
            if token == "{":
                group_attributes, subgroups = parse_group(stream)
                groups.append((name, args, group_attributes, subgroups))
            elif token not in (";", "\n"):
                raise ValueError(f"unexpected {token!r} after {name}")
        elif token not in (";", "\n"):
            raise ValueError(f"unexpected {token!r} after {name}")
    raise ValueError("unterminated group")


def read_cells(names):
    pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")
    cells = {}
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names - cells.keys():
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            depth = 0
            for brace in re.finditer(r"[{}]", text[start:]):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    break
            body = text[start:start + brace.end()].replace("\\\n", " ")
            body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S)
            stream = tokens(body[body.index("{") + 1:])
            cells[name] = parse_group(stream)
    return cells


# BOOLEAN FUNCTIONS
# Liberty binds ! and ' tightest, then ^, then AND (* & or a space), then OR (+ |).
def verilog_expression(function):
    raw = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", function)
    if "".join(raw) != re.sub(r"\s+", "", function):
        raise ValueError(f"cannot read function {function!r}")
    items = []
    for token in raw:
        ends_operand = items and (items[-1] in (")", "'") or re.match(r"\w", items[-1]))
        starts_operand = token in ("(", "!") or re.match(r"\w", token)
        if ends_operand and starts_operand:
            items.append("*")
        items.append(token)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {function!r}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"\w", token):
            value = token
        else:
            raise ValueError(f"unexpected {token!r} in {function!r}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        return primary()

    def chain(operand, operators, verilog):
        value = operand()
        while peek() in operators:
            take()
            value = f"({value} {verilog} {operand()})"
        return value

    def exclusive():
        return chain(unary, ("^",), "^")

    def conjunction():
        return chain(exclusive, ("*", "&"), "&")

    def disjunction():
        return chain(conjunction, ("+", "|"), "|")

    value = disjunction()
    if position != len(items):
        raise ValueError(f"trailing tokens in {function!r}")
    return value


CLEAR_PRESET = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


def storage_lines(kind, args, attributes, used):
    variables = [variable for variable in args if variable in used]
    values = {args[0]: "{}", args[1]: "~({})"}
    lines = [f"  reg {variable};" for variable in variables]
    branches = []
    if "clear" in attributes:
        lines.append(f"  wire clear = {verilog_expression(attributes['clear'])};")
    if "preset" in attributes:
        lines.append(f"  wire preset = {verilog_expression(attributes['preset'])};")
    if "clear" in attributes and "preset" in attributes:
        both = {variable: CLEAR_PRESET[attributes.get(f"clear_preset_var{index}", "X")] for index, variable in enumerate(args, 1)}
        branches.append(("clear && preset", both))
    if "clear" in attributes:
        branches.append(("clear", {args[0]: "1'b0", args[1]: "1'b1"}))
    if "preset" in attributes:
        branches.append(("preset", {args[0]: "1'b1", args[1]: "1'b0"}))

    # A clock that is a plain pin, or its inverse, is used directly, which saves Icarus an event per flop and edge.
    if kind == "ff":
        data = verilog_expression(attributes["next_state"])
        clock = verilog_expression(attributes["clocked_on"])
        inverted = re.fullmatch(r"\(~(\w+)\)", clock)
        if re.fullmatch(r"\w+", clock):
            edges = [f"posedge {clock}"]
        elif inverted:
            edges = [f"negedge {inverted.group(1)}"]
        else:
            lines.append(f"  wire clock = {clock};")
            edges = ["posedge clock"]
        edges += [f"posedge {name}" for name in ("clear", "preset") if name in attributes]
        lines.append(f"  always @({' or '.join(edges)}) begin")
        assign = "<="
    else:
        data = verilog_expression(attributes["data_in"])
        lines.append(f"  wire enable = {verilog_expression(attributes['enable'])};")
        lines.append("  always_latch begin")
        assign = "="
        branches.append(("enable", {variable: value.format(data) for variable, value in values.items()}))
    branches.append((None, {variable: value.format(data) for variable, value in values.items()}))

    if kind == "ff" and len(branches) == 1:
        lines += [f"    {variable} {assign} {branches[0][1][variable]};" for variable in variables]
        return lines + ["  end"]
    for index, (condition, results) in enumerate(branches):
        if condition is None and kind == "latch":
            break
        if condition is None:
            lines.append("    end else begin")
        else:
            lines.append(f"    {'end else if' if index else 'if'} ({condition}) begin")
        lines += [f"      {variable} {assign} {results[variable]};" for variable in variables]
    return lines + ["    end", "  end"]


def cell_model(name, cell):
    attributes, groups = cell
    pins = [(args[0], group_attributes) for kind, args, group_attributes, _ in groups if kind == "pin"]
    ports = [(pin, pin_attributes["direction"]) for pin, pin_attributes in pins
             if pin_attributes.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    lines += [f"  {direction} {pin};" for pin, direction in ports]

    # Clock gates carry a statetable, so their latch comes from the integrated cell's kind and the pins' roles.
    if "clock_gating_integrated_cell" in attributes:
        if attributes["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
            raise ValueError(f"{name}: no model for {attributes['clock_gating_integrated_cell']}")
        role = {}
        for pin, pin_attributes in pins:
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin_attributes.get(attribute) == "true":
                    role[attribute] = pin
        clock = role["clock_gate_clock_pin"]
        lines += ["  reg open;",
                  "  always_latch begin",
                  f"    if (!{clock}) begin",
                  f"      open = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};",
                  "    end",
                  "  end",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & open;",
                  "endmodule"]
        return lines

    used = set()
    for pin, pin_attributes in pins:
        used.update(re.findall(r"\w+", pin_attributes.get("function", "")))
    for kind, args, group_attributes, _ in groups:
        if kind in ("ff", "latch"):
            lines += storage_lines(kind, args, group_attributes, used)
        elif kind == "statetable":
            raise ValueError(f"{name}: no model for a statetable")
    for pin, pin_attributes in pins:
        if pin_attributes.get("direction") == "output":
            if "function" not in pin_attributes:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(pin_attributes['function'])};")
    lines.append("endmodule")
    return lines


# NETLIST
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^ (input|output) (?:\[(\d+):(\d+)\] )?(\w+);", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: [net.strip() for net in value.strip("{}").split(",")] for pin, value in CONNECTION.findall(body)}
        instances[name.strip().lstrip("\\")] = (master, pins, match.span())
    ports = [(direction, int(high or 0) - int(low or 0) + 1, name) for direction, high, low, name in PORT.findall(text)]
    return text, instances, ports


# SHIFT CONES
# With scan_en high a scan flop ignores D and a clock gate ignores its enable, so only the cones of the scan inputs,
# scan enables, clocks and scan outputs can change what is observed. The rest, nine tenths of the netlist, is left
# out, because Icarus would spend most of its time on it.
def shift_cones(instances, directions, gates):
    drivers = {}
    for name, (master, pins, _) in instances.items():
        for pin, nets in pins.items():
            if directions[master].get(pin) == "output":
                for net in nets:
                    drivers.setdefault(net, []).append(name)
    kept = set()
    frontier = [f"scan_out[{chain}]" for chain in range(CHAINS)]

    def keep(name):
        master, pins, _ = instances[name]
        kept.add(name)
        if master.startswith("SDFH"):
            used = ("SI", "SE", "CLK")
        elif master in gates:
            used = gates[master]
        else:
            used = [pin for pin in pins if directions[master].get(pin) == "input"]
        for pin in used:
            frontier.extend(pins.get(pin, []))

    for name, (master, _, _) in instances.items():
        if master.startswith("SDFH"):
            keep(name)
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name in drivers.get(net, []):
            if name not in kept:
                keep(name)
    return kept


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.match(r"chain (\d+) (\w+) (\d+)$", line.strip())
            if header:
                chains.append({"index": int(header.group(1)), "clock": header.group(2),
                               "length": int(header.group(3)), "flops": []})
            elif line.startswith("  ") and line.strip() and chains:
                chains[-1]["flops"].append(line.strip())
            elif line.strip():
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
    return chains


# BENCH
def bench(chains, ports):
    longest = max(chain["length"] for chain in chains)
    cycles = longest + PROBES + TAIL_CYCLES
    lines = ["`timescale 1ns / 1ps",
             "module scan_shift_tb;",
             f"  localparam int CHAINS = {CHAINS};",
             f"  localparam int LONGEST = {longest};",
             f"  localparam int PROBES = {PROBES};",
             f"  localparam int CYCLES = {cycles};",
             "",
             "  logic core_clk = 1'b0;",
             "  logic fabric_clk = 1'b0;",
             "  logic [CHAINS-1:0] scan_in = '0;",
             "  wire [CHAINS-1:0] scan_out;",
             "  logic pattern [CHAINS][CYCLES];",
             "  int shifts = 0;",
             "  int errors = 0;",
             "  int length [CHAINS];",
             "  int first_known [CHAINS];",
             "  int matched [CHAINS];",
             ""]

    # Shift mode with both clocks at 100 MHz, resets released and every functional input low.
    connections = []
    for direction, width, name in ports:
        if name in ("core_clk", "fabric_clk", "scan_in", "scan_out"):
            value = name
        elif name in ("core_rst_n", "fabric_rst_n", "scan_en"):
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines += ["  projector dut (", ",\n".join(connections), "  );", "",
              "  always #5 core_clk = ~core_clk;",
              "  always #5 fabric_clk = ~fabric_clk;",
              "",
              "  task automatic report(input string message);",
              "    errors++;",
              "    if (errors <= 20) begin",
              "      $display(\"MISMATCH %s\", message);",
              "    end",
              "  endtask",
              "",
              "  // Each flop inverts, so after n shifts the QN of flop k holds bit n-k of the pattern, inverted if k is odd.",
              "  task automatic probe(input int chain, input int position, input logic value, input string name);",
              "    logic expected;",
              "    expected = pattern[chain][shifts - position] ^ position[0];",
              "    if (value !== expected) begin",
              "      report($sformatf(\"chain %0d flop %0d %s: QN %b after %0d shifts, expected %b\", chain, position, name, value, shifts, expected));",
              "    end",
              "  endtask",
              "",
              "  task automatic probe_flops();"]
    for chain in chains:
        for position, name in enumerate(chain["flops"], 1):
            lines.append(f"    probe({chain['index']}, {position}, dut.\\{name} .QN, \"{name}\");")
    lines += ["  endtask",
              "",
              "  task automatic check_outputs();",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      if (shifts < length[chain]) begin",
              "        if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) begin",
              "          first_known[chain] = shifts;",
              "          report($sformatf(\"chain %0d: scan_out known after %0d shifts, before its %0d flops are loaded\", chain, shifts, length[chain]));",
              "        end",
              "      end else if (scan_out[chain] !== (pattern[chain][shifts - length[chain]] ^ length[chain][0])) begin",
              "        report($sformatf(\"chain %0d: scan_out %b after %0d shifts, expected %b\", chain, scan_out[chain], shifts, pattern[chain][shifts - length[chain]] ^ length[chain][0]));",
              "      end else begin",
              "        matched[chain]++;",
              "      end",
              "    end",
              "  endtask",
              "",
              "  initial begin",
              "    logic [31:0] state;",
              *[f"    length[{chain['index']}] = {chain['length']};" for chain in chains],
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      state = 32'h2545_F491 + 32'h9E37_79B9 * chain;",
              "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "        state = state ^ (state << 13);",
              "        state = state ^ (state >> 17);",
              "        state = state ^ (state << 5);",
              "        pattern[chain][cycle] = state[7];",
              "      end",
              "      first_known[chain] = -1;",
              "      matched[chain] = 0;",
              "      scan_in[chain] = pattern[chain][0];",
              "    end",
              "",
              "    // Inputs change on the falling edge, so every rising edge samples a settled bit.",
              "    for (shifts = 1; shifts < CYCLES; shifts++) begin",
              "      @(negedge core_clk);",
              "      check_outputs();",
              "      if (shifts >= LONGEST && shifts < LONGEST + PROBES) begin",
              "        probe_flops();",
              "      end",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        scan_in[chain] = pattern[chain][shifts];",
              "      end",
              "    end",
              "",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      $display(\"chain %0d: %0d flops, %0d of %0d output bits matched, %0s\", chain, length[chain], matched[chain],",
              "               CYCLES - length[chain], length[chain][0] ? \"inverted\" : \"not inverted\");",
              "    end",
              "    if (errors) begin",
              "      $display(\"SCAN FAIL  %0d mismatches\", errors);",
              "    end else begin",
              "      $display(\"SCAN PASS  %0d chains shifted %0d cycles, every flop probed %0d times\", CHAINS, CYCLES - 1, PROBES);",
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    # LISTING AGAINST NETLIST
    text, instances, ports = read_netlist(options.netlist)
    chains = read_chains(options.chains)
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        fail(f"{options.chains} lists chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")
    for chain in chains:
        clock = "core_clk" if chain["index"] < CORE_CHAINS else "fabric_clk"
        if chain["clock"] != clock or chain["length"] != len(chain["flops"]) or not chain["flops"]:
            fail(f"chain {chain['index']} is listed on {chain['clock']} with {len(chain['flops'])} of "
                 f"{chain['length']} flops, expected a nonempty chain on {clock}")

    listed = [name for chain in chains for name in chain["flops"]]
    scan_flops = {name for name, (master, _, _) in instances.items() if master.startswith("SDFH")}
    missing = [name for name in listed if name not in scan_flops]
    twice = len(listed) - len(set(listed))
    unlisted = sorted(scan_flops - set(listed))
    synchronizers = [name for name in listed if SYNCHRONIZER.search(name)]
    if missing or twice or unlisted or synchronizers:
        fail(f"{len(missing)} listed flops are no scan flops of the netlist {missing[:3]}, {twice} listed twice, "
             f"{len(unlisted)} scan flops unlisted {unlisted[:3]}, {len(synchronizers)} synchronizer stages listed {synchronizers[:3]}")

    # CELL MODELS
    masters = {master for master, _, _ in instances.values()}
    macros = {master for master in masters if os.path.exists(f"sim/{master}.sv")}
    cells = read_cells(masters - macros)
    unknown = sorted(masters - macros - cells.keys())
    if unknown:
        fail(f"no Liberty cell or model for {', '.join(unknown)}")
    models = []
    for name in sorted(cells):
        models += cell_model(name, cells[name]) + [""]
    with open(os.path.join(options.work, "cells.v"), "w") as handle:
        handle.write("\n".join(models))

    directions = {}
    gates = {}
    for name, (attributes, groups) in cells.items():
        directions[name] = {args[0]: pin["direction"] for kind, args, pin, _ in groups if kind == "pin" and "direction" in pin}
        if "clock_gating_integrated_cell" in attributes:
            gates[name] = [args[0] for kind, args, pin, _ in groups
                           if kind == "pin" and (pin.get("clock_gate_clock_pin") == "true" or pin.get("clock_gate_test_pin") == "true")]
    for macro in macros:
        with open(f"sim/{macro}.sv") as handle:
            directions[macro] = {pin: direction for direction, pin in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", handle.read())}

    sequential = {name for name, (_, groups) in cells.items() if any(group[0] in ("ff", "latch", "statetable") for group in groups)}
    plain = sorted(name for name, (master, _, _) in instances.items()
                   if master in sequential and not master.startswith("SDFH") and master not in gates and not SYNCHRONIZER.search(name))
    if plain:
        fail(f"{len(plain)} flops or latches are neither scan flops nor synchronizer stages: {plain[:3]}")
    print(f"Netlist: {len(instances)} instances of {len(masters)} masters, {len(scan_flops)} scan flops, all listed once")

    kept = shift_cones(instances, directions, gates)
    spans = sorted(span for name, (_, _, span) in instances.items() if name not in kept)
    pieces = []
    start = 0
    for first, last in spans:
        pieces.append(text[start:first])
        start = last
    pieces.append(text[start:])
    shift_netlist = os.path.join(options.work, "shift_netlist.v")
    with open(shift_netlist, "w") as handle:
        handle.write("".join(pieces))
    print(f"Shift cones: {len(kept)} instances kept, {len(instances) - len(kept)} left out")

    # SIMULATION
    bench_file = os.path.join(options.work, "scan_shift_tb.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench(chains, ports))
    executable = os.path.join(options.work, "scan_shift_tb.vvp")
    compile_command = ["iverilog", "-g2012", "-o", executable, "-s", "scan_shift_tb",
                       os.path.join(options.work, "cells.v"), *[f"sim/{macro}.sv" for macro in sorted(macros)],
                       shift_netlist, bench_file]
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=SIMULATION_SECONDS)
        if result.returncode:
            fail(f"iverilog stopped:\n{result.stdout}{result.stderr}")
        result = subprocess.run(["vvp", "-n", executable], capture_output=True, text=True, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation took over {SIMULATION_SECONDS} s")
    with open(os.path.join(options.work, "scan_shift.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    output = [line for line in result.stdout.splitlines() if line.startswith(("chain ", "MISMATCH ", "SCAN "))]
    print("\n".join(output))
    verdict = [line for line in output if line.startswith("SCAN ")]
    if result.returncode or len(verdict) != 1 or not verdict[0].startswith("SCAN PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
