#!/usr/bin/env python3
# ==============================================================================
# check_scan_shift.py : scan shift through every chain of a netlist
# ==============================================================================

import argparse
import json
import os
import random
import re
import sys
from own_report import closing

CHAINS = 16
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
REPEATERS = ("BUF", "HB", "INV", "CKINV")
# The flow gates each scan output with scan_en on pin B, which the shift holds high.
GATES = ("AND2",)
INVERTERS = ("INV", "CKINV")
NON_SCAN = ("DFF", "DHL", "DLL", "ASYNC")
# Spare flops of the ECO groups have their clock and data tied low and belong
# to no chain, so they are counted apart by name. A spare flop that an ECO
# has clocked stays off the chains too, because stitching it in would cut a
# routed chain and change the shift order of the released layout.
SPARE_PREFIX = "spare_"
SPARE_IN_USE = ("a metal-only ECO uses it, and stitching it into a chain would cut a routed "
                "chain and change the shift order of the released layout")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:SL|L|R)$")
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire")


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_models(paths):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
                pins.update(word.strip() for word in declaration.group(1).split(","))
            header = re.findall(r"output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", match.group(2))
            outputs[name] = pins | set(header)
    return outputs


def read_netlist(path):
    """Instances of the top module: {name: (master, {pin: [nets]})}, and unparsed statements."""
    with open(path) as source:
        text = source.read()
    instances = {}
    unparsed = []
    statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for chunk in text.split(";"):
        words = chunk.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = statement.match(chunk)
        if not match:
            unparsed.append(" ".join(words)[:80])
            continue
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, nets in connection.findall(body):
            nets = nets.strip()
            if nets.startswith("{"):
                pins[pin] = [net_name(net) for net in nets[1:-1].split(",")]
            elif nets:
                pins[pin] = [net_name(nets)]
        if body.strip() and not pins:
            unparsed.append(" ".join(words)[:80])
            continue
        instances[name] = (master, pins)
    return instances, unparsed


def base_cell(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def connectivity(instances, outputs):
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        model_pins = outputs.get(base_cell(master), set())
        for pin, nets in pins.items():
            for net in nets:
                if pin in model_pins:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def write_simulation_netlist(source_path, target_path):
    """Copy of the netlist without physical cells, every Vt flavour on the RVT models."""
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith(PHYSICAL) and "_ASAP7_75t_" in words[0]:
                continue
            if words and "_ASAP7_75t_" in words[0]:
                line = line.replace(words[0], base_cell(words[0]), 1)
            target.write(line)


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
def is_scan_flop(master):
    return master.startswith("SDF")


def successors(net, instances, loads, depth=0):
    """Scan inputs and scan_out ports that a net reaches through repeaters, with their inversion."""
    found = []
    if net.startswith("scan_out["):
        found.append(("port", net, 0))
    for owner, pin in loads.get(net, []):
        master = instances[owner][0]
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", owner, 0))
        elif master.startswith(REPEATERS + GATES) and pin == "A" and depth < 16:
            output = instances[owner][1].get("Y", [None])[0]
            if output:
                flip = 1 if master.startswith(INVERTERS) else 0
                found += [(kind, name, parity ^ flip)
                          for kind, name, parity in successors(output, instances, loads, depth + 1)]
    return found


def source_port(net, instances, drivers, depth=0):
    """Port that drives a net through repeaters, or the driving cell."""
    driver = drivers.get(net)
    if driver is None:
        return net
    owner, _ = driver
    master = instances[owner][0]
    if master.startswith(REPEATERS) and depth < 16:
        return source_port(instances[owner][1].get("A", [""])[0], instances, drivers, depth + 1)
    return f"{owner} ({master})"


def trace_chains(instances, loads):
    scan_flops = {name for name, (master, _) in instances.items() if is_scan_flop(master)}
    chains = []
    seen = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        parity = 0
        flops = []
        problem = ""
        end = None
        while True:
            following = successors(net, instances, loads)
            if len(following) != 1:
                targets = ", ".join(name for _, name, _ in following[:3])
                problem = (f"cut after {len(flops)} flops" if not following
                           else f"branches after {len(flops)} flops into {targets}")
                break
            kind, name, flip = following[0]
            parity ^= flip
            if kind == "port":
                end = name
                break
            if name in seen:
                problem = f"{name} already on chain {seen[name]}"
                break
            seen[name] = chain
            flops.append(name)
            # The scan flops of the kit have only an inverted output.
            parity ^= 1
            net = instances[name][1].get("QN", [None])[0]
            if net is None:
                problem = f"{name} has no QN net"
                break
        if end is not None and end != f"scan_out[{chain}]":
            problem = f"ends on {end}"
        chains.append({"chain": chain, "length": len(flops), "inverting": parity, "end": end,
                       "problem": problem, "first": flops[:1], "last": flops[-1:]})
    return chains, scan_flops, set(seen)


def enable_sources(instances, drivers):
    wrong = []
    for name, (master, pins) in instances.items():
        if not (is_scan_flop(master) or master.startswith("ICG")):
            continue
        net = pins.get("SE", [""])[0]
        source = source_port(net, instances, drivers)
        if source != "scan_en":
            wrong.append(f"{name} SE from {source}")
    return wrong


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------
def stimulus(cycles):
    """Per chain: alternating bits, a walking one, then bits drawn from the chain's own seed."""
    streams = []
    for chain in range(CHAINS):
        draw = random.Random(chain + 1)
        bits = [(cycle + chain) % 2 for cycle in range(16)]
        bits += [1 if offset == 4 + chain else 0 for offset in range(32)]
        bits += [draw.getrandbits(1) for _ in range(cycles - len(bits))]
        streams.append(bits)
    return streams


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    state = {"netlist": args.netlist, "problems": []}
    trace_path = os.path.join(args.out, "trace.json")
    for stale in ("trace.json", "stimulus.hex", "response.txt", "simulation.status", "files.f", "netlist.v"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    if not os.path.isfile(args.netlist):
        state["problems"].append(f"netlist {args.netlist} is missing")
        with open(trace_path, "w") as trace:
            json.dump(state, trace)
        return 0

    outputs = read_models(args.model)
    instances, unparsed = read_netlist(args.netlist)
    unknown = sorted({master for master, _ in instances.values()
                      if base_cell(master) not in outputs and not master.startswith(PHYSICAL)})
    if unparsed:
        state["problems"].append(f"{len(unparsed)} netlist statements not understood, such as '{unparsed[0]}'")
    if unknown:
        state["problems"].append(f"no model of {', '.join(unknown[:4])}")
    drivers, loads = connectivity(instances, outputs)

    chains, scan_flops, reached = trace_chains(instances, loads)
    non_scan = sorted(name for name, (master, _) in instances.items()
                      if master.startswith(NON_SCAN) and not name.startswith(SPARE_PREFIX))
    spares = sorted(name for name, (master, _) in instances.items()
                    if master.startswith(NON_SCAN) and name.startswith(SPARE_PREFIX))
    in_use = [name for name in spares
              if not all(net.startswith(SPARE_PREFIX) for net in instances[name][1].get("CLK", []))]
    state.update({
        "spare_flops": len(spares),
        "spare_flops_in_use": in_use,
        "chains": chains,
        "scan_flops": len(scan_flops),
        "reached": len(reached),
        "non_scan": non_scan[:8],
        "non_scan_count": len(non_scan),
        "wrong_enables": enable_sources(instances, drivers)[:8],
    })

    longest = max([chain["length"] for chain in chains] + [1])
    cycles = 2 * longest + 64
    streams = stimulus(cycles)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as hex_file:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(CHAINS))
            hex_file.write(f"{word:04x}\n")
    state["cycles"] = cycles

    write_simulation_netlist(args.netlist, os.path.join(args.out, "netlist.v"))
    with open(os.path.join(args.out, "files.f"), "w") as files:
        for path in args.model + [os.path.join(args.out, "netlist.v"), args.bench]:
            files.write(os.path.abspath(path) + "\n")
        files.write(f"+stimulus={os.path.abspath(os.path.join(args.out, 'stimulus.hex'))}\n")
        files.write(f"+response={os.path.abspath(os.path.join(args.out, 'response.txt'))}\n")
        files.write(f"+cycles={cycles}\n")
    with open(trace_path, "w") as trace:
        json.dump(state, trace, indent=1)
    return 0


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------
def measured_delay(streams, response, cycles):
    """Chain pattern, shift delay and inversion that the response repeats, or None."""
    patterns = ["".join(str(bit) for bit in stream) for stream in streams]
    inverted = [pattern.translate(str.maketrans("01", "10")) for pattern in patterns]
    for delay in range(1, cycles - 64):
        window = response[delay:cycles + 1]
        for source in range(len(streams)):
            if window == patterns[source][:len(window)]:
                return source, delay, 0
            if window == inverted[source][:len(window)]:
                return source, delay, 1
    return None


def judge(args):
    lines = []
    failures = []

    def report(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:14} {detail}")
        if not passed:
            failures.append(name)

    try:
        with open(os.path.join(args.out, "trace.json")) as trace:
            state = json.load(trace)
    except (OSError, ValueError) as error:
        state = {"problems": [f"no trace of the netlist ({error})"]}

    for problem in state.get("problems", []):
        report("netlist", False, problem)

    chains = state.get("chains", [])
    if chains:
        broken = [f"chain {chain['chain']} {chain['problem']}" for chain in chains if chain["problem"]]
        lengths = [chain["length"] for chain in chains]
        report("chains", not broken,
               "; ".join(broken[:4]) if broken else
               f"{CHAINS} chains from scan_in to scan_out, lengths {min(lengths)} to {max(lengths)}")
        whole = state["reached"] == state["scan_flops"] and state["scan_flops"] > 0
        report("scan flops", whole,
               f"{state['reached']} of {state['scan_flops']} scan flops on a chain, each on one")
        report("full scan", state["non_scan_count"] == 0,
               f"{state['non_scan_count']} flops without scan" +
               (f", such as {state['non_scan'][0]}" if state["non_scan"] else "") +
               f"; {state.get('spare_flops', 0)} spare flops ({SPARE_PREFIX}*) left out")
        for name in state.get("spare_flops_in_use", []):
            lines.append(f"NOTE  {'spare flop':14} {name} is clocked and on no chain: {SPARE_IN_USE}")
        report("scan enable", not state["wrong_enables"],
               "; ".join(state["wrong_enables"][:3]) if state["wrong_enables"] else
               "every scan flop and clock gate takes SE from scan_en")

    status_path = os.path.join(args.out, "simulation.status")
    response_path = os.path.join(args.out, "response.txt")
    status = None
    if os.path.exists(status_path):
        with open(status_path) as status_file:
            text = status_file.read().strip()
        status = int(text) if text.lstrip("-").isdigit() else None
    if chains:
        cycles = state["cycles"]
        response = []
        if os.path.exists(response_path):
            with open(response_path) as response_file:
                response = [line.strip() for line in response_file if line.strip()]
        complete = status == 0 and len(response) == cycles + 1 and all(len(word) == CHAINS for word in response)
        report("simulation", complete,
               f"status {status}, {len(response)} of {cycles + 1} samples of scan_out")
        if complete:
            streams = stimulus(cycles)
            wrong = []
            for chain in chains:
                index = chain["chain"]
                bits = "".join(word[CHAINS - 1 - index] for word in response)
                found = measured_delay(streams, bits, cycles)
                if found is None:
                    wrong.append(f"scan_out[{index}] repeats no pattern")
                elif found != (index, chain["length"], chain["inverting"]) or chain["problem"]:
                    source, delay, flip = found
                    wrong.append(f"scan_out[{index}] repeats scan_in[{source}] after {delay} cycles"
                                 f"{' inverted' if flip else ''}, netlist {chain['length']}")
            inverting = sum(chain["inverting"] for chain in chains)
            window = cycles + 1 - max(chain["length"] for chain in chains)
            report("shift", not wrong,
                   "; ".join(wrong[:4]) if wrong else
                   f"every scan_out repeats at least {window} bits of its scan_in after exactly the "
                   f"chain's length, {inverting} of {CHAINS} chains inverted")
    elif status is not None:
        report("simulation", False, "the netlist could not be traced, so the shift was not judged")

    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict}  scan shift     {state.get('netlist', '')}: "
                 f"{state.get('reached', 0)} scan flops on {CHAINS} chains"
                 + (f", {len(failures)} failed" if failures else ""))
    lines.extend(closing("check-scan-shift", failures))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.report, "w") as report_file:
        report_file.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="trace the chains and write the simulation inputs")
    step.add_argument("--netlist", required=True)
    step.add_argument("--model", action="append", required=True, help="cell or macro model")
    step.add_argument("--bench", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge", help="compare the simulated scan outputs")
    step.add_argument("--out", required=True)
    step.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.exit(prepare(args) if args.command == "prepare" else judge(args))


if __name__ == "__main__":
    main()
