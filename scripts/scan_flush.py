#!/usr/bin/env python3
# Scan flush simulation

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HELPERS = Path(__file__).resolve().with_suffix("")
sys.path.insert(0, str(HELPERS))

import liberty  # noqa: E402
import netlist  # noqa: E402

PERIOD_NS = 10
WINDOW = 512
MINIMUM_MATCH = 256
PRBS_SEED = 0x1A5A5A
HELD_HIGH = ("scan_en", "test_mode")
# The scan protocol holds the resets inactive in shift (the Girder-MDX
# specification, section Clocks and modes); the partition has rst_n only.
RESETS_HELD_HIGH = ("rst_n", "reg_rst_n")
PARTITION_ORDER = ("u_part0", "u_part2", "u_part4", "u_part6", "u_part7", "u_part5", "u_part3", "u_part1")
LEVELS = {
    "part": {"module": "mdx_part", "clocks": ("clk", "clk", "clk", "clk")},
    "top": {"module": "mdx_top", "clocks": ("clk", "clk", "clk", "clk", "clk", "reg_clk"),
            "block": "mdx_part", "through_blocks": (0, 1, 2, 3)},
}

started = time.monotonic()
failures = []


def say(message):
    print(f"scan_flush: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL: {message}")


def finish():
    elapsed = time.monotonic() - started
    if failures:
        say(f"FAIL ({len(failures)} failures, {elapsed:.0f} s)")
        sys.exit(1)
    say(f"PASS ({elapsed:.0f} s)")
    sys.exit(0)


def run(command, log, timeout, cwd=None, env=None):
    """Run a tool into a log; return its exit status, or None on a time-out."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            handle.write(f"{error}\n")
            return 127
    return result.returncode


def tail(log, count=15):
    for line in Path(log).read_text(errors="replace").splitlines()[-count:]:
        print(f"  {line}")


def netlist_file(path, work, timeout):
    """Return a Verilog netlist, written from a database if the path is one."""
    path = Path(path).resolve()
    if not path.is_file():
        fail(f"{path} not found")
        return None
    if path.suffix != ".odb":
        return path

    target = work / f"{path.parent.parent.name}_{path.stem}.v"
    log = work / f"{target.stem}.log"
    environment = dict(os.environ, SCAN_FLUSH_ODB=str(path), SCAN_FLUSH_NETLIST=str(target))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
               str(HELPERS / "write_netlist.tcl")]
    status = run(command, log, timeout, env=environment)
    if status != 0 or not target.is_file():
        fail(f"openroad could not write a netlist from {path} (log {log})")
        tail(log)
        return None
    say(f"wrote {target} from {path}")
    return target


def source_modules(paths):
    """Module names defined in the hand-written models."""
    names = {}
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "module":
                names[words[1].split("(")[0].strip()] = path
    return names


def prbs23(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def bench_text(module, chain_count, clocks, cycles, pattern_file, response_file):
    width = {port: len(module.bits(port)) for port in module.ports}
    missing = [port for port in clocks + HELD_HIGH + ("scan_in", "scan_out") if port not in width]
    if missing:
        raise netlist.NetlistError(f"{module.name} has no port {', '.join(missing)}")
    if width["scan_in"] != chain_count or width["scan_out"] != chain_count:
        raise netlist.NetlistError(f"{module.name} has {width['scan_in']} scan inputs, {chain_count} expected")

    # Tie every other input to 0 and leave every other output open
    connections = []
    for port in module.ports:
        if port in clocks:
            value = "clock"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif module.directions.get(port) == "output":
            value = ""
        elif port in HELD_HIGH or port in RESETS_HELD_HIGH:
            value = "1'b1"
        else:
            value = f"{width[port]}'d0"
        connections.append(f"    .{port}({value})")
    joined = ",\n".join(connections)

    return f"""// Scan flush bench
`timescale 1ns/1ps
module scan_flush_bench;

  localparam int CYCLES = {cycles};

  logic [{chain_count - 1}:0] pattern [CYCLES];
  logic [{chain_count - 1}:0] scan_in;
  wire  [{chain_count - 1}:0] scan_out;
  logic clock = 1'b0;
  integer response;

  {module.name} dut (
{joined}
  );

  // Shift one bit into each chain a cycle and sample scan_out just before the edge
  initial begin
    $readmemb("{pattern_file}", pattern);
    response = $fopen("{response_file}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS // 2 - 1} $fwrite(response, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
"""


def simulate(simulator, sources, work, timeout, block):
    """Build and run the bench; return True when it finished."""
    build = work / "sim"
    if build.exists():
        shutil.rmtree(build)
    build.mkdir()
    build_log = work / "build.log"
    run_log = work / "run.log"

    if simulator == "verilator":
        # Keep the model on one thread and build with two jobs at low optimisation,
        # because the flush runs in seconds and the C++ build takes minutes
        command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
                   "--top-module", "scan_flush_bench", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "--Mdir", str(build), "-o", "scan_flush_bench"]

        # Verilate the partition once for all its instances, which more than halves the top's build
        if block:
            settings = work / "hierarchy.vlt"
            settings.write_text(f'`verilator_config\nhier_block -module "{block}"\n')
            command += ["--hierarchical", str(settings)]
        command += [str(source) for source in sources]
        binary = [str(build / "scan_flush_bench")]
    else:
        command = ["iverilog", "-g2012", "-s", "scan_flush_bench", "-o", str(build / "scan_flush_bench.vvp")]
        command += [str(source) for source in sources]
        binary = ["vvp", "-n", str(build / "scan_flush_bench.vvp")]

    say(f"building the bench with {simulator}")
    mark = time.monotonic()
    status = run(command, build_log, timeout, cwd=work)
    if status != 0:
        fail(f"{simulator} build {'timed out' if status is None else f'exited {status}'} (log {build_log})")
        tail(build_log)
        return False
    say(f"built in {time.monotonic() - mark:.0f} s")

    say("running the flush")
    mark = time.monotonic()
    status = run(binary, run_log, timeout, cwd=work)
    if status != 0:
        fail(f"simulation {'timed out' if status is None else f'exited {status}'} (log {run_log})")
        tail(run_log)
        return False
    say(f"ran in {time.monotonic() - mark:.0f} s")
    return True


def measure(driven, seen):
    """Find the delay and polarity at which the output repeats the input."""
    cycles = len(driven)
    inverse = driven.translate(str.maketrans("01", "10"))
    for delay in range(cycles - MINIMUM_MATCH + 1):
        window = seen[delay:]
        if window == driven[:cycles - delay]:
            return delay, False
        if window == inverse[:cycles - delay]:
            return delay, True
    return None, None


def edges(bits):
    rising = sum(1 for first, second in zip(bits, bits[1:]) if first + second == "01")
    falling = sum(1 for first, second in zip(bits, bits[1:]) if first + second == "10")
    return rising, falling


def scan_flop_count(modules, names, scan_cells):
    """Scan flip-flops under the first module, an upper bound on any chain."""
    def count(name):
        return sum(1 if instance.master in scan_cells else count(instance.master) if instance.master in names else 0
                   for instance in modules[name].instances.values())
    return count(names[0])


def check_chain(chain, tracer, clock, clock_pins, level_name, through_blocks):
    """Hold a traced chain to its clock and, at the top, to the partition order."""
    problems = []
    wrong = {}
    for link in chain.links:
        if link.kind == "flop":
            master = tracer.module.instances[link.name].master
            source = tracer.clock_source(link.name, clock_pins[master])
        elif link.kind == "block":
            source = tracer.clock_source(link.name.split("/")[0], "clk")
        else:
            continue
        if source != clock:
            wrong.setdefault(source, []).append(link.name)
    for source, names in wrong.items():
        problems.append(f"{len(names)} stages clocked from {source or 'no port'}, not {clock} (first {names[0]})")

    if level_name == "top":
        blocks = [link.name for link in chain.links if link.kind == "block"]
        flops = sum(1 for link in chain.links if link.kind == "flop")
        if chain.index in through_blocks:
            expected = [f"{name}/scan_in[{chain.index}]" for name in PARTITION_ORDER]
            if blocks != expected or flops:
                order = " ".join(name.split("/")[0] for name in blocks) or "no partition"
                extra = f" and {flops} top flip-flops" if flops else ""
                problems.append(f"passes {order}{extra}, not {' '.join(PARTITION_ORDER)}")
        elif blocks:
            problems.append(f"runs through {', '.join(blocks)}")
    return problems


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def describe(chain):
    flops = sum(1 for link in chain.links if link.kind == "flop")
    blocks = [link.name.split("/")[0] for link in chain.links if link.kind == "block"]
    text = count(flops, "flip-flop")
    if blocks:
        text = f"{count(len(blocks), 'partition')} ({' '.join(blocks)}), {count(flops, 'top flip-flop')}"
    return f"{text}, {count(chain.buffers, 'buffer')} and {count(chain.inverters, 'inverter')} between stages"


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", help="netlist of the level (.v, or .odb to write one first)")
    parser.add_argument("--part-netlist", help="netlist of mdx_part (.v or .odb), needed for the top")
    parser.add_argument("--work", help="build folder (default build/scanflush/LEVEL)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    chain_count = len(level["clocks"])
    work = Path(arguments.work or ROOT / "build" / "scanflush" / arguments.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    say(f"level {arguments.level}, build folder {work}")

    # Check the tools and the models
    tools = ["verilator"] if arguments.simulator == "verilator" else ["iverilog", "vvp"]
    if arguments.netlist.endswith(".odb") or (arguments.part_netlist or "").endswith(".odb"):
        tools.append("openroad")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    platform = os.environ.get("FLOW_HOME")
    if not platform:
        fail("FLOW_HOME is not set, so the ASAP7 libraries can't be found")
    cell_files = sorted((ROOT / "sim" / "cells").glob("*.sv"))
    macro_files = sorted((ROOT / "sim" / "macros").glob("*.sv"))
    if not macro_files:
        fail("no macro models in sim/macros")
    if arguments.level == "top" and not arguments.part_netlist:
        fail("the top needs --part-netlist")
    if failures:
        finish()

    # Read the netlists
    netlists = [netlist_file(arguments.netlist, work, arguments.timeout)]
    if arguments.level == "top":
        netlists.append(netlist_file(arguments.part_netlist, work, arguments.timeout))
    if failures:
        finish()
    modules = {}
    for path in netlists:
        try:
            found = netlist.read(path)
        except (netlist.NetlistError, OSError, UnicodeDecodeError) as error:
            fail(f"can't read {path}: {error}")
            continue
        say(f"read {path}: " + ", ".join(f"{name} ({len(module.instances)} instances)"
                                         for name, module in found.items()))
        modules.update(found)
    needed = [level["module"]] + ([level["block"]] if "block" in level else [])
    for name in needed:
        if name not in modules:
            fail(f"no module {name} in {' '.join(str(path) for path in netlists)}")
    if failures:
        finish()

    # Model every standard cell from Liberty unless sim/ has a model
    hand_models = source_modules(cell_files + macro_files)
    masters = {instance.master for name in needed for instance in modules[name].instances.values()}
    library_masters = masters - set(modules) - set(hand_models)
    try:
        cells = liberty.read_cells(liberty.library_files(platform + "/platforms/asap7"), masters - set(modules))
    except (liberty.LibertyError, OSError) as error:
        fail(f"liberty: {error}")
        finish()
    missing = sorted(library_masters - set(cells))
    if missing:
        fail(f"no model for {len(missing)} masters: {', '.join(missing[:8])}")
    texts = []
    for name in sorted(library_masters & set(cells)):
        try:
            texts.append(liberty.verilog_model(cells[name]))
        except liberty.LibertyError as error:
            fail(f"model: {error}")
    models = work / "cells.v"
    models.write_text("// Cell models from Liberty\n\n" + "\n".join(texts))
    say(f"{len(masters)} masters: {len(texts)} modelled from Liberty, "
        f"{len(masters & set(hand_models))} from sim/, {len(masters & set(modules))} from the netlists")
    if failures:
        finish()

    # Sort the cells that chains and clocks pass through
    scan_cells = {}
    buffer_cells = {}
    gate_cells = {}
    clock_pins = {}
    plain_cells = set()
    for name, cell in cells.items():
        try:
            scan = liberty.scan_polarity(cell)
        except liberty.LibertyError as error:
            fail(f"liberty: {error}")
            continue
        if scan:
            scan_cells[name] = scan
            clock_pins[name] = cell.flop["clocked_on"]
        elif cell.flop:
            plain_cells.add(name)
        if liberty.buffer_polarity(cell):
            buffer_cells[name] = liberty.buffer_polarity(cell)
        if liberty.gate_pins(cell):
            gate_cells[name] = liberty.gate_pins(cell)

    # Trace the chains, the partition's first
    blocks = {}
    traced = {}
    for name in reversed(needed):
        module = modules[name]
        clocks = LEVELS["part"]["clocks"] if name == "mdx_part" else level["clocks"]
        widths = {(block, port): modules[block].ranges[port]
                  for block in blocks for port in modules[block].ranges if port in modules[block].directions}
        try:
            connectivity = netlist.Connectivity(module, widths)
        except netlist.NetlistError as error:
            fail(f"{name}: {error}")
            finish()
        tracer = netlist.Tracer(module, connectivity, scan_cells, buffer_cells, gate_cells, blocks)
        chains = [tracer.trace(index, f"scan_in[{index}]", f"scan_out[{index}]") for index in range(len(clocks))]

        on_chain = {link.name for chain in chains for link in chain.links if link.kind == "flop"}
        flops = tracer.scan_flops()
        loose = sorted(flops - on_chain)
        say(f"{name}: {len(flops)} scan flip-flops, {len(on_chain)} on its {len(clocks)} chains")
        if loose:
            fail(f"{len(loose)} scan flip-flops of {name} are on no chain ({', '.join(loose[:3])})")
        plain = sorted(instance for instance, item in module.instances.items() if item.master in plain_cells)
        if plain:
            fail(f"{len(plain)} flip-flops of {name} have no scan input ({', '.join(plain[:3])})")

        for chain in chains:
            chain.problems = [f"trace: {chain.error}"] if chain.error else []
            if not chain.error:
                chain.problems += check_chain(chain, tracer, clocks[chain.index], clock_pins,
                                              "top" if name == "mdx_top" else "part", level.get("through_blocks", ()))
            for problem in chain.problems:
                say(f"{name} chain {chain.index}: {problem}")
        traced[name] = chains
        blocks[name] = {f"scan_in[{chain.index}]": (f"scan_out[{chain.index}]",
                                                    None if chain.problems else chain.length, chain.inverting,
                                                    chain.buffers, chain.inverters)
                        for chain in chains}
    chains = traced[level["module"]]

    # Write the pattern
    lengths = [chain.length for chain in chains if not chain.error]
    longest = max(lengths) if lengths else scan_flop_count(modules, needed, scan_cells)
    cycles = longest + WINDOW
    streams = [prbs23(PRBS_SEED + index, cycles) for index in range(chain_count)]
    pattern = work / "pattern.mem"
    with open(pattern, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(chain_count))) + "\n")
    say(f"pattern: PRBS-23 (x^23 + x^18 + 1), one generator a chain seeded 0x{PRBS_SEED:X} + chain, "
        f"{cycles} cycles of {PERIOD_NS} ns")
    say(f"pattern: chain 0 begins {''.join(map(str, streams[0][:48]))}")

    # Simulate
    response = work / "response.txt"
    if response.exists():
        response.unlink()
    bench = work / "scan_flush_bench.sv"
    try:
        bench.write_text(bench_text(modules[level["module"]], chain_count, tuple(sorted(set(level["clocks"]))),
                                    cycles, pattern, response))
    except netlist.NetlistError as error:
        fail(f"bench: {error}")
        finish()
    used_models = sorted({hand_models[name] for name in masters if name in hand_models})
    sources = [models] + used_models + netlists[::-1] + [bench]
    simulated = simulate(arguments.simulator, sources, work, arguments.timeout, level.get("block"))

    seen = [""] * chain_count
    if simulated:
        lines = response.read_text().split() if response.exists() else []
        if len(lines) != cycles or any(len(line) != chain_count for line in lines):
            fail(f"the response has {len(lines)} lines, {cycles} expected")
            simulated = False
        else:
            seen = ["".join(line[chain_count - 1 - index] for line in lines) for index in range(chain_count)]

    # Compare each chain's output with its input
    say("")
    final = {}
    say(f"{'chain':<6}{'clock':<9}{'traced':>8}{'inverts':>9}{'simulated':>11}{'inverts':>9}"
        f"{'compared':>10}{'rise/fall':>11}  result")
    for chain in chains:
        driven = "".join(map(str, streams[chain.index]))
        delay, inverted = measure(driven, seen[chain.index]) if simulated else (None, None)
        problems = list(chain.problems)
        if not simulated:
            problems.append("not simulated")
        elif delay is None:
            problems.append("scan_out never repeats scan_in")
        elif not chain.error:
            if delay != chain.length:
                problems.append(f"simulated length {delay}, traced {chain.length}")
            if inverted != chain.inverting:
                problems.append(f"output {'inverted' if inverted else 'true'}, "
                                f"traced {'inverted' if chain.inverting else 'true'}")
        compared = cycles - delay if delay is not None else 0
        rise, fall = edges(seen[chain.index][delay:]) if delay is not None else (0, 0)
        if delay is not None and (rise == 0 or fall == 0):
            problems.append("no rising or no falling output in the compared cycles")

        yes_no = {True: "yes", False: "no", None: "-"}
        traced_length = "-" if chain.error else str(chain.length)
        traced_inverts = "-" if chain.error else yes_no[chain.inverting]
        simulated_length = "-" if delay is None else str(delay)
        say(f"{chain.index:<6}{level['clocks'][chain.index]:<9}{traced_length:>8}{traced_inverts:>9}"
            f"{simulated_length:>11}{yes_no[inverted]:>9}{compared:>10}{f'{rise}/{fall}':>11}  "
            f"{'FAIL' if problems else 'PASS'}")
        final[chain.index] = problems
    say("")
    for chain in chains:
        if not chain.error:
            say(f"chain {chain.index}: {describe(chain)}")
        for problem in final[chain.index]:
            fail(f"chain {chain.index}: {problem}")
    finish()


if __name__ == "__main__":
    try:
        main()
    except KeyboardInterrupt:
        fail("interrupted")
        finish()
