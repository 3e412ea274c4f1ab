#!/usr/bin/env python3
"""Shift a pattern through every scan chain of each level's gate-level netlist."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
LEVELS = ("cipher_lane", "slot_cache", "epv_top")
CHAINS = {"cipher_lane": 2, "slot_cache": 2, "epv_top": 16}
SUBLEVELS = {"cipher_lane": [], "slot_cache": [], "epv_top": ["cipher_lane", "slot_cache"]}
MEMORIES = ["fakeram_256x64", "fakeram7_128x64"]
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")


class Failure(Exception):
    pass


def run(command, log, timeout, env=None, cwd=None):
    start = time.time()
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=env, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran out of its {timeout} s; see {log}")
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
    if done.returncode != 0:
        raise Failure(f"{command[0]} stopped with exit {done.returncode}; see {log}")
    return time.time() - start


def liberty_files():
    files = sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_*_TT_nldm_*.lib*"))
    files = [name for name in files if "FAKE" not in name]
    groups = {os.path.basename(name).split("_")[1] for name in files}
    if len(files) < 15 or len(groups) != 5:
        raise Failure(f"the ASAP7 Liberty files are not all in {LIB_DIR}")
    return files


def memory_liberty():
    files = [f"{LIB_DIR}/{name}.lib" for name in MEMORIES]
    for name in files:
        if not os.path.isfile(name):
            raise Failure(f"{name} does not exist")
    return files


def cell_models(work):
    """Functional models of the kit's cells, made by Yosys from Liberty; the clock gate has none."""
    target = f"{work}/cells.v"
    if os.path.isfile(target):
        return target
    script = f"{work}/cells.ys"
    with open(script, "w") as stream:
        for name in liberty_files():
            stream.write(f"read_liberty -ignore_miss_func {name}\n")
        stream.write(f"write_verilog -noattr {target}.tmp\n")
    run(["yosys", "-q", "-s", script], f"{work}/cells.log", 600)
    os.replace(f"{target}.tmp", target)
    return target


def write_netlist(odb, target, log):
    if not os.path.isfile(odb):
        raise Failure(f"{odb} does not exist")
    env = dict(os.environ, LEVEL_ODB=os.path.abspath(odb), LEVEL_NETLIST=os.path.abspath(target))
    run(["openroad", "-exit", "-no_init", "-threads", "1", f"{ROOT}/scripts/scan_shift_netlist.tcl"], log, 900, env=env)
    if not os.path.isfile(target):
        raise Failure(f"no netlist was written from {odb}; see {log}")


def connectivity(top, netlists, work):
    """The netlist as Yosys JSON, with the kit's cells and the SRAMs as black boxes."""
    target = f"{work}/{top}.json"
    script = f"{work}/{top}.json.ys"
    with open(script, "w") as stream:
        for name in liberty_files() + memory_liberty():
            stream.write(f"read_liberty -lib -ignore_miss_func {name}\n")
        for name in netlists:
            stream.write(f"read_verilog {name}\n")
        stream.write(f"hierarchy -check -top {top}\n")
        stream.write("opt_clean\n")
        stream.write(f"write_json {target}\n")
    run(["yosys", "-q", "-s", script], f"{work}/{top}.json.log", 900)
    with open(target) as stream:
        return json.load(stream)["modules"]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.loads = {}
        self.outputs = {}
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    self.outputs.setdefault(bit, []).append((port, index))
        for cell, info in self.cells.items():
            for pin, bits in info["connections"].items():
                if info.get("port_directions", {}).get(pin) == "input":
                    for index, bit in enumerate(bits):
                        self.loads.setdefault(bit, []).append((cell, pin, index))


def trace_chains(modules, top, count):
    """Follow each chain from scan_in to scan_out through buffers, inverters and partition ports."""
    design = {name: Module(name, body) for name, body in modules.items()
              if "blackbox" not in body.get("attributes", {})}

    def reach(path, bit, parity):
        """Scan flop inputs and top outputs reached through buffers, inverters and hierarchy."""
        found = []
        stack = [(path, bit, parity)]
        seen = set()
        while stack:
            path, bit, parity = stack.pop()
            if (path, bit) in seen or isinstance(bit, str):
                continue
            seen.add((path, bit))
            module = design[path[-1][0]]
            for cell, pin, index in module.loads.get(bit, []):
                kind = module.cells[cell]["type"]
                if kind in design:
                    inner = design[kind].ports[pin]["bits"][index]
                    stack.append((path + ((kind, cell),), inner, parity))
                elif SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", path, cell, parity))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    output = module.cells[cell]["connections"]["Y"][0]
                    stack.append((path, output, parity ^ bool(INVERTER.match(kind))))
            for port, index in module.outputs.get(bit, []):
                if len(path) == 1:
                    if port == "scan_out":
                        found.append(("out", port, index, parity))
                else:
                    parent = design[path[-2][0]]
                    outer = parent.cells[path[-1][1]]["connections"][port][index]
                    stack.append((path[:-1], outer, parity))
        return found

    def name_of(path, cell):
        return ".".join([frame[1] for frame in path[1:]] + [cell])

    chains = []
    root = ((top, ""),)
    if "scan_in" not in design[top].ports or len(design[top].ports["scan_in"]["bits"]) != count:
        raise Failure(f"{top} has no scan_in[{count - 1}:0]")
    for chain in range(count):
        flops, problem = [], None
        bit, path, parity = design[top].ports["scan_in"]["bits"][chain], root, False
        while problem is None:
            found = reach(path, bit, parity)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                problem = f"after {where}: " + ("no scan input or scan_out follows" if not found else
                                                f"{len(found)} scan inputs or outputs follow")
                break
            if found[0][0] == "out":
                _, port, index, parity = found[0]
                if index != chain:
                    problem = f"ends at {port}[{index}]"
                break
            _, path, cell, parity = found[0]
            name = name_of(path, cell)
            if name in flops:
                problem = f"returns to {name}"
                break
            flops.append(name)
            connections = design[path[-1][0]].cells[cell]["connections"]
            output = "QN" if "QN" in connections else "Q"
            parity ^= output == "QN"
            bit = connections[output][0]
        chains.append({"flops": flops, "invert": int(parity), "problem": problem})

    # every scan flop of the design sits in exactly one chain
    every, plain = [], []

    def collect(path):
        module = design[path[-1][0]]
        for cell, info in module.cells.items():
            if info["type"] in design:
                collect(path + ((info["type"], cell),))
            elif SCAN_FLOP.match(info["type"]):
                every.append(name_of(path, cell))
            elif FLOP.match(info["type"]):
                plain.append(name_of(path, cell))

    collect(root)
    placed = [flop for chain in chains for flop in chain["flops"]]
    repeated = len(placed) - len(set(placed))
    missing = sorted(set(every) - set(placed))
    return chains, len(every), missing, repeated, plain


def wrapper(modules, top, chains, target):
    """A fixed port list around the level: both clocks from the bench, resets released, other inputs low."""
    ports = modules[top]["ports"]
    for needed in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in ports:
            raise Failure(f"{top} has no port {needed}")
    lines = []
    for port, info in sorted(ports.items()):
        width = len(info["bits"])
        if info["direction"] == "output":
            lines.append(f"    .{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port in ("clk", "cfg_clk"):
            lines.append(f"    .{port}(clk)")
        elif port in ("scan_en", "test_mode", "scan_in"):
            lines.append(f"    .{port}({port})")
        elif port.endswith("rst_n"):
            lines.append(f"    .{port}({{{width}{{1'b1}}}})")
        else:
            lines.append(f"    .{port}({width}'d0)")
    with open(target, "w") as stream:
        stream.write("// generated by scripts/scan_shift.py\n")
        stream.write(f"module scan_dut (\n  input logic clk,\n  input logic scan_en,\n  input logic test_mode,\n"
                     f"  input logic [{chains - 1}:0] scan_in,\n  output logic [{chains - 1}:0] scan_out\n);\n\n")
        stream.write(f"  {top} dut (\n" + ",\n".join(lines) + "\n  );\n\nendmodule\n")


def clock_gate_models(netlists, target):
    """The latch and AND of every clock gate flavour and size in the netlists, which Liberty gives no model."""
    with open(target, "w") as stream:
        for name in sorted({name for path in netlists for name in re.findall(r"\bICG\w+_ASAP7_75t_\w+", open(path).read())}):
            stream.write(GATE_MODEL.format(name=name))
    return target


GATE_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

"""


def simulate(level, netlists, expected, modules, work, threads):
    count = CHAINS[level]
    wrapper(modules, level, count, f"{work}/scan_dut.sv")
    with open(f"{work}/expected.hex", "w") as stream:
        for length, invert in expected:
            stream.write(f"{length:x}\n{invert:x}\n")
    longest = max([length for length, _ in expected] + [1])
    sources = [cell_models(os.path.dirname(work)), clock_gate_models(netlists, f"{work}/clock_gates.sv")]
    sources += [f"{ROOT}/tb/models/{name}.sv" for name in MEMORIES]
    sources += netlists + [f"{work}/scan_dut.sv", f"{ROOT}/tb/scan/scan_tb.sv"]
    for name in sources:
        if not os.path.isfile(name):
            raise Failure(f"{name} does not exist")
    objects = f"{work}/obj"
    shutil.rmtree(objects, ignore_errors=True)
    build = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                 "--top-module", "scan_tb", f"-GCHAINS={count}", f"-GLONGEST={longest}",
                 "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                 "-j", str(threads), "--Mdir", objects] + sources, f"{work}/build.log", 3600)
    log = f"{work}/sim.log"
    shift = run([f"{objects}/Vscan_tb", f"+expect={work}/expected.hex", "+verilator+rand+reset+2",
                 "+verilator+seed+7"], log, 1800)
    results = {}
    ended = False
    with open(log) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["CHAIN"] and len(words) == 15:
                results[int(words[1])] = {"measured": int(words[6]), "measured_invert": int(words[7]),
                                          "checked": int(words[9]), "mismatches": int(words[11]),
                                          "first": int(words[13]), "verdict": words[14]}
            elif words[:2] == ["SIM", "END"]:
                ended = True
            elif words[:1] == ["CHAIN"] or words[:2] == ["SIM", "ERROR"] or line.startswith("%Error"):
                raise Failure(f"unread simulation line: {line.strip()}")
    if not ended or sorted(results) != list(range(count)):
        raise Failure(f"the simulation reported {len(results)} of {count} chains; see {log}")
    return results, build, shift


def level_netlists(level, args, work):
    netlists = []
    for name in [level] + SUBLEVELS[level]:
        given = getattr(args, f"{short(name)}_netlist")
        if given:
            if not os.path.isfile(given):
                raise Failure(f"{given} does not exist")
            netlists.append(os.path.abspath(given))
            continue
        odb = getattr(args, f"{short(name)}_odb")
        if not odb or not os.path.isfile(odb):
            raise Failure(f"no database for {name}: {odb}")
        # written once a run, so that the top reuses its partitions' netlists
        target = os.path.abspath(f"{work}/../netlists/{name}.v")
        if not os.path.isfile(target) or os.path.getmtime(target) < os.path.getmtime(odb):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            write_netlist(odb, target, f"{target}.log")
        netlists.append(os.path.abspath(target))
    return netlists


def short(level):
    return {"cipher_lane": "lane", "slot_cache": "slot", "epv_top": "top"}[level]


def check_level(level, args, expected=None):
    work = os.path.abspath(f"{args.out}/{level}")
    os.makedirs(work, exist_ok=True)
    netlists = level_netlists(level, args, work)
    modules = connectivity(level, netlists, work)
    traced, total, missing, repeated, plain = trace_chains(modules, level, CHAINS[level])
    # a chain that does not trace is shifted all the same, with its length unknown
    if expected is None:
        expected = [(0 if chain["problem"] else len(chain["flops"]), chain["invert"]) for chain in traced]
    results, build, shift = simulate(level, netlists, expected, modules, work, args.threads)

    failed = False
    print(f"{level}: {total} scan flops, {len(plain)} other flops; Verilator build {build:.0f} s, shift {shift:.1f} s")
    print(f"  {'chain':>5} {'length':>6} {'inverts':>7} {'measured':>8} {'checked':>7} {'mismatches':>10}  result")
    for chain, trace in enumerate(traced):
        result = results[chain]
        ok = trace["problem"] is None and result["verdict"] == "PASS"
        failed |= not ok
        length = len(trace["flops"]) if trace["problem"] is None else "?"
        inverts = "?" if trace["problem"] else "yes" if trace["invert"] else "no"
        measured = result["measured"] if result["measured"] >= 0 else "none"
        note = "" if trace["problem"] is None else f"  trace: {trace['problem']}"
        print(f"  {chain:>5} {length:>6} {inverts:>7} {measured:>8} "
              f"{result['checked']:>7} {result['mismatches']:>10}  {'PASS' if ok else 'FAIL'}{note}")
    if missing:
        failed = True
        print(f"  FAIL {len(missing)} scan flops on no chain, e.g. {' '.join(missing[:3])}")
    if repeated:
        failed = True
        print(f"  FAIL {repeated} scan flops on more than one chain")
    if plain:
        print(f"  not scanned: {' '.join(sorted(plain)[:8])}{' ...' if len(plain) > 8 else ''}")
    return failed, results, traced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in LEVELS:
        parser.add_argument(f"--{short(level)}-odb", help=f"{level} database")
        parser.add_argument(f"--{short(level)}-netlist", help=f"{level} netlist, in place of its database")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--out", default="build/scripts/scan_shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--break-chain", action="store_true",
                        help="rewire one scan input of the lane in a copy of its netlist and expect that chain to fail")
    args = parser.parse_args()
    levels = args.levels.split(",")
    if args.break_chain:
        return break_chain(args)

    failed = False
    for level in levels:
        if level not in LEVELS:
            print(f"error: unknown level {level}")
            failed = True
            continue
        try:
            failed |= check_level(level, args)[0]
        except Failure as error:
            print(f"{level}: error: {error}")
            failed = True
    print("SCAN-SHIFT FAIL" if failed else "SCAN-SHIFT PASS")
    return 1 if failed else 0


def break_chain(args):
    """Move one flop of chain 1 onto chain 0's shift net; chain 1 must fail and chain 0 still pass."""
    level = "cipher_lane"
    os.makedirs(args.out, exist_ok=True)
    try:
        work = os.path.abspath(f"{args.out}/{level}")
        os.makedirs(work, exist_ok=True)
        netlist = level_netlists(level, args, work)[0]
        modules = connectivity(level, [netlist], work)
        traced = trace_chains(modules, level, CHAINS[level])[0]
        if any(chain["problem"] for chain in traced):
            raise Failure("the lane's chains do not trace before the break")
        victim, donor = traced[1]["flops"][10], traced[0]["flops"][10]
        text = open(netlist).read()

        def shift_net(cell):
            found = re.search(r"\s" + re.escape(cell if re.fullmatch(r"\w+", cell) else "\\" + cell + " ")
                              + r"\s*\((.*?)\);", text, re.S)
            if not found:
                raise Failure(f"no instance {cell} in {netlist}")
            pin = re.search(r"\.SI\(([^()]*)\)", found.group(1))
            if not pin:
                raise Failure(f"{cell} has no SI connection")
            return found, pin

        found, pin = shift_net(victim)
        new_net = shift_net(donor)[1].group(1)
        start = found.start(1) + pin.start(1)
        broken = text[:start] + new_net + text[start + len(pin.group(1)):]
        target = f"{args.out}/broken/{level}.v"
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as stream:
            stream.write(broken)
        print(f"broken copy: {victim}/SI moved from {pin.group(1).strip()} to {new_net.strip()} in {target}")
        args.lane_netlist = target
        args.out = f"{args.out}/broken"
        # the bench is held to the intact chains, so that the simulation alone must show the break
        intact = [(len(chain["flops"]), chain["invert"]) for chain in traced]
        failed, results, traced = check_level(level, args, intact)
    except Failure as error:
        print(f"error: {error}")
        print("SCAN-SHIFT SELFTEST FAIL")
        return 1
    caught = (failed and results[1]["verdict"] == "FAIL" and results[1]["mismatches"] > 0
              and results[0]["verdict"] == "PASS")
    print(f"simulation: chain 0 {results[0]['verdict']}, chain 1 {results[1]['verdict']} "
          f"(expected PASS and FAIL)")
    print("SCAN-SHIFT SELFTEST PASS" if caught else "SCAN-SHIFT SELFTEST FAIL")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
