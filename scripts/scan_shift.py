#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SEQ", "SIMPLE")
LIBERTY_VTS = ("LVT", "SLVT", "RVT")

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"spare_\d+_\w+")

# Write the netlist without cells that have no signal pins (taps, fill, decaps)
WRITE_NETLIST_TCL = """\
read_db {database}
set physical {{}}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {{$inst getMaster}}]] {{
  set signals 0
  foreach mterm [$master getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
      incr signals
    }}
  }}
  if {{$signals == 0}} {{
    lappend physical [$master getName]
  }}
}}
puts "Leaving out physical cells: [join $physical]"
write_verilog -remove_cells $physical {netlist}
"""


def say(text):
    print(text, flush=True)


def fail(text):
    say(f"scan-shift: {text}")
    sys.exit(1)


def run(command, log, timeout):
    """Run a tool with its output in a log; stop on failure or time-out."""
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-30:]))
        fail(f"{command[0]} ended with status {result.returncode}, see {log}")
    return time.time() - started


def liberty_files():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    files = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {vt} Liberty file under {platform}")
            files.append(found[-1])
    return files


def port_directions(paths):
    """Map each module of the model files to its output pins."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            outputs[module] = set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
    return outputs


def split_bits(text):
    """Split a connection into single nets, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text] if text else []


def read_netlist(path):
    """Parse a flat netlist written by OpenROAD into ports and instances."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module in {path}")
    top, body = match.group(1), match.group(3)

    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$", statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            if kind in ("input", "output"):
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            if statement.startswith("assign"):
                fail(f"assign statements are not handled: {statement[:80]}")
            continue
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            bits = split_bits(net)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances[name] = (cell, pins)
    return top, ports, instances


def trace_chains(ports, instances, outputs, chains):
    """Trace every chain backwards from scan_out[n] through buffers, inverters and scan flops."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        cell_outputs = outputs.get(cell)
        if cell_outputs is None:
            fail(f"no model for cell {cell} ({name})")
        for pin, net in pins.items():
            if pin.split("[")[0] in cell_outputs:
                drivers.setdefault(net, []).append((name, pin))

    results = []
    for chain in range(chains):
        flops, buffers, inverters, problem, start = [], 0, 0, None, None
        net = f"scan_out[{chain}]"
        seen = set()
        while True:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            driving = drivers.get(net, [])
            if len(driving) > 1:
                problem = f"net {net} has {len(driving)} drivers"
                break
            if not driving:
                if ports.get(net) == "input":
                    start = net
                    if net != f"scan_in[{chain}]":
                        problem = f"trace ends at {net}, not scan_in[{chain}]"
                else:
                    problem = f"net {net} has no driver"
                break
            name, pin = driving[0]
            cell, pins = instances[name]
            if "SI" in pins and pin == "QN":
                flops.append(name)
                net = pins["SI"]
            elif BUFFER.match(cell):
                buffers += 1
                net = pins["A"]
            elif INVERTER.match(cell):
                inverters += 1
                net = pins["A"]
            else:
                problem = f"net {net} is driven by {cell} {name}"
                break
        flops.reverse()
        results.append({
            "chain": chain,
            "flops": flops,
            "buffers": buffers,
            "inverters": inverters,
            "invert": (len(flops) + inverters) % 2,
            "start": start,
            "problem": problem,
        })
    return results


def write_chain_table(path, traces, checked_bits, seed, source):
    """Write the chain table that the bench includes."""
    lengths = [len(trace["flops"]) if trace["start"] else 0 for trace in traces]
    cycles = max(len(trace["flops"]) for trace in traces) + checked_bits
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_shift.py from {source}\n")
        handle.write(f"localparam int CHAINS = {len(traces)};\n")
        handle.write(f"localparam int CHECKED_BITS = {checked_bits};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam int SEED = {seed};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};\n")
        handle.write("localparam bit TRACED [CHAINS] = '{" +
                     ", ".join("1'b1" if trace["start"] else "1'b0" for trace in traces) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{" +
                     ", ".join(f"1'b{trace['invert']}" for trace in traces) + "};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database to write the netlist from")
    source.add_argument("--netlist", help="netlist already written from a stitched database")
    source.add_argument("--newest-of", nargs="+", metavar="ODB",
                        help="stitched databases to take the newest existing one of")
    parser.add_argument("--prepare-only", action="store_true",
                        help="stop after writing the netlist and models and tracing the chains")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "current"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--checked-bits", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for tool in ["yosys", "verilator"] + (["openroad"] if args.odb or args.newest_of else []):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Pick the newest database only when none is named
    if args.newest_of:
        candidates = [path for path in args.newest_of if os.path.isfile(path)]
        if not candidates:
            fail("none of the stitched databases exists: " + " ".join(args.newest_of))
        args.odb = max(candidates, key=os.path.getmtime)
        say(f"no database named, taking the newest stitched one, {args.odb}")
    elif args.odb and not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")

    # Copy the database, since the flow may rewrite it, and write its netlist
    netlist = os.path.join(work, "netlist.v")
    if args.odb:
        database = os.path.join(work, os.path.basename(args.odb))
        shutil.copyfile(args.odb, database)
        say(f"writing the netlist of {args.odb}")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(WRITE_NETLIST_TCL.format(database=database, netlist=netlist))
        run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"), 600)
        source_name = os.path.basename(args.odb)
    else:
        if not os.path.isfile(args.netlist):
            fail(f"no netlist {args.netlist}")
        if os.path.abspath(args.netlist) != netlist:
            shutil.copyfile(args.netlist, netlist)
        source_name = os.path.basename(args.netlist)

    # Generate cell models from the kit's Liberty files
    say("generating cell models from Liberty")
    cells = os.path.join(work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files())
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), 600)

    # Model the other threshold flavours of each RVT model. Repair can swap
    # a clock gate's Vt, and the function is the same in every flavour.
    flavours = os.path.join(work, "flavours.sv")
    with open(flavours, "w") as handle:
        for model in MODELS:
            base = os.path.basename(model)[:-len(".sv")]
            if not base.endswith("_ASAP7_75t_R"):
                continue
            text = open(model).read()
            for vt in ("L", "SL"):
                handle.write(re.sub(rf"\b{base}\b", base[:-1] + vt, text) + "\n")
    models = MODELS + [flavours]

    # Trace the chains
    say(f"reading {netlist}")
    _, ports, instances = read_netlist(netlist)
    outputs = port_directions([cells] + models)
    traces = trace_chains(ports, instances, outputs, args.chains)
    scan_flops = {name for name, (cell, pins) in instances.items() if "SI" in pins and "QN" in pins}

    # Spare flops keep their clock and scan input tied until a fix uses them
    spares = {name for name, (cell, pins) in instances.items() if SPARE.fullmatch(name) and cell.startswith("SDF")}
    scan_flops -= spares
    owners = {}
    for trace in traces:
        for flop in trace["flops"]:
            owners.setdefault(flop, []).append(trace["chain"])
    unchained = sorted(scan_flops - set(owners))
    shared = sorted(flop for flop, chains in owners.items() if len(chains) > 1)

    say(f"{len(instances)} cells, {len(scan_flops)} scan flops")
    if spares:
        say(f"{len(spares)} unscanned spare flops ({SPARE.pattern}), clock and scan input tied, "
            f"for example {sorted(spares)[0]}")
    say("chain  flops  buffers  inverters  parity    trace")
    for trace in traces:
        parity = "inverted" if trace["invert"] else "true"
        say(f"{trace['chain']:>5}  {len(trace['flops']):>5}  {trace['buffers']:>7}  {trace['inverters']:>9}  "
            f"{parity:<8}  {trace['problem'] or 'scan_in to scan_out'}")
    lengths = [len(trace["flops"]) for trace in traces]
    say(f"length {min(lengths)} to {max(lengths)}, spread {max(lengths) - min(lengths)} flops")
    if unchained:
        say(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    if shared:
        say(f"{len(shared)} scan flops are on more than one chain, for example {shared[0]}")

    if args.prepare_only:
        return

    # Build the bench
    write_chain_table(os.path.join(work, "scan_chains.svh"), traces, args.checked_bits, args.seed, source_name)
    say(f"building the simulation with Verilator ({args.threads} threads)")
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build_time = run([
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
        "-j", str(args.threads), "--build-jobs", str(args.threads), "-O1", "-CFLAGS", "-O1",
        "--Mdir", objects, "-o", "scan_shift_tb", f"+incdir+{work}",
        cells, *models, netlist, BENCH,
    ], os.path.join(work, "build.log"), args.timeout)
    say(f"built in {build_time:.0f} s")

    # Run the shift and read each chain's result
    say("shifting")
    log = os.path.join(work, "run.log")
    results = {}
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(["timeout", str(args.timeout), os.path.join(objects, "scan_shift_tb")],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"cannot start the simulation: {error}")
        for line in process.stdout:
            handle.write(line)
            say("| " + line.rstrip())
            result = re.match(r"^chain (\d+): .*\b(PASS|FAIL)$", line.strip())
            if result:
                results[int(result.group(1))] = result.group(2)
        status = process.wait()
    if status == 124:
        fail(f"the simulation ran past {args.timeout} s")
    if status != 0:
        fail(f"the simulation ended with status {status}, see {log}")

    # Combine trace and simulation per chain
    passed = 0
    for trace in traces:
        simulated = results.get(trace["chain"])
        if trace["problem"] is None and simulated == "PASS":
            passed += 1
            continue
        reason = trace["problem"] or f"simulation {simulated or 'gave no result'}"
        say(f"chain {trace['chain']} failed: {reason}")
    failed = len(traces) - passed
    say(f"run time {time.time() - started:.0f} s")
    if unchained or shared:
        say("not every scan flop is on exactly one chain")
    say(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and not unchained and not shared else 1)


if __name__ == "__main__":
    main()
