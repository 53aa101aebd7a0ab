#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

import prove

HERE = prove.HERE


def bit_pairs(module, names, differ):
    netnames = module["netnames"]
    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ("$dff", "$dffe"):
            for index, bit in enumerate(cell["connections"]["Q"]):
                drivers[bit] = (name, index)
    pairs = {}
    for name in names:
        if any(re.fullmatch(pattern, name) for pattern in differ):
            continue
        gold = netnames.get(f"gold.{name}")
        mutant = netnames.get(f"mutant.{name}")
        if not gold or not mutant or len(gold["bits"]) != len(mutant["bits"]):
            sys.exit(f"register {name} has no pair of equal width in the model")
        for gold_bit, mutant_bit in zip(gold["bits"], mutant["bits"]):
            if gold_bit == mutant_bit:
                continue
            if gold_bit not in drivers or mutant_bit not in drivers:
                sys.exit(f"register {name} is not a flip-flop in both copies of the model")
            if pairs.setdefault(mutant_bit, (gold_bit, name))[0] != gold_bit:
                sys.exit(f"register {name} shares a bit with another register of the other copy")
    return pairs, drivers


# Each register pair that the mutant must leave equal becomes the gold register alone, read by both copies,
# and an assertion that both copies give it the same next value. A trace of this model is one of the
# miter as long as those assertions hold, so a proof of the model is one of the miter. The logic that both
# copies now read from the same registers merges into one in the solver's model.
def share_registers(source, target, names, differ):
    design = json.loads(source.read_text())
    module = design["modules"]["proof_top"]
    pairs, drivers = bit_pairs(module, names, differ)
    cells = module["cells"]
    check = next(cell for cell in cells.values() if cell["type"] == "$check"
                 and cell["parameters"]["FLAVOR"] == "assert")
    used = [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    fresh = 1 + max(bit for bit in used if isinstance(bit, int))

    def next_value(cell, indices, replace):
        nonlocal fresh
        data = [replace.get(bit, bit) for bit in (cell["connections"]["D"][index] for index in indices)]
        if cell["type"] == "$dff":
            return data
        held = [replace.get(bit, bit) for bit in (cell["connections"]["Q"][index] for index in indices)]
        result = list(range(fresh, fresh + len(indices)))
        fresh += len(indices)
        added[f"$shared_next${len(added)}"] = {
            "hide_name": 1, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": format(len(indices), "b")},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": held, "B": data, "S": [replace.get(bit, bit) for bit in cell["connections"]["EN"]],
                            "Y": result}}
        return result

    groups = {}
    for mutant_bit, (gold_bit, name) in pairs.items():
        key = (drivers[gold_bit][0], drivers[mutant_bit][0], name)
        groups.setdefault(key, []).append((drivers[gold_bit][1], drivers[mutant_bit][1]))
    replace = {mutant_bit: gold_bit for mutant_bit, (gold_bit, _) in pairs.items()}
    added = {}
    for (gold_cell, mutant_cell, name), indices in sorted(groups.items()):
        gold_next = next_value(cells[gold_cell], [gold for gold, _ in indices], replace)
        mutant_next = next_value(cells[mutant_cell], [mutant for _, mutant in indices], replace)
        equal = fresh
        fresh += 1
        width = format(len(indices), "b")
        added[f"$shared_equal${len(added)}"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gold_next, "B": mutant_next, "Y": [equal]}}
        added[f"$shared_check${len(added)}"] = {
            "hide_name": 1, "type": "$check", "attributes": {"src": f"shared register {name}"},
            "parameters": dict(check["parameters"]), "port_directions": dict(check["port_directions"]),
            "connections": {"A": [equal], "ARGS": [], "EN": ["1"], "TRG": []}}

    # the mutant flip-flops lose their shared bits, and every reader takes the gold bit
    for name, cell in list(cells.items()):
        if cell["type"] in ("$dff", "$dffe") and any(bit in replace for bit in cell["connections"]["Q"]):
            kept = [index for index, bit in enumerate(cell["connections"]["Q"]) if bit not in replace]
            if not kept:
                del cells[name]
                continue
            for port in ("D", "Q"):
                cell["connections"][port] = [cell["connections"][port][index] for index in kept]
            cell["parameters"]["WIDTH"] = format(len(kept), "b")
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [replace.get(bit, bit) for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]
    cells.update(added)
    target.write_text(json.dumps(design))
    return len(pairs), len(groups)


# Several engines run side by side on the one model, and the first to decide ends the run.
def write_sby(work, mode, depth, engines):
    lines = "\n".join(engines)
    (work / "proof.sby").write_text(f"""[options]
mode {mode}
depth {depth}

[engines]
{lines}

[script]
read_json model.json
hierarchy -top proof_top
chformal -lower
prep -top proof_top
setundef -zero -init

[files]
{work / 'model.json'}
""")


# PDR answers from the power-up state itself, so its proof needs no base case of its own
def judge_pdr(log):
    if re.search(r"was asserted in frame|Property FAILED", log):
        return "FAIL"
    if re.search(r"^Property proved\.", log, re.MULTILINE):
        return "PASS"
    return "UNDECIDED"


# A bad input runs the harness of the proof that it names, with all of its assertions, either as a bounded
# check with the engines that it gives, which names the first assertion to fail, or with the proof's own
# commands.
def prove_shared(proof, build, rtl_dir, timeout, selftest):
    work = build / proof["name"]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    files, cut = prove.design_files(rtl_dir)
    prove.copy_rtl(files, rtl_dir, work / "gold")
    prove.copy_rtl(files, rtl_dir, work / "mutant")
    prove.cut_modules(files, cut, rtl_dir, work)
    print(f"{proof['name']}: {prove.patch_line(HERE / proof['patch'], rtl_dir)}: {proof['change']}")
    prove.apply_patch(HERE / proof["patch"], work / "mutant")
    prove.rename_modules(files, work / "mutant")
    names = prove.register_names(work, files, timeout)
    prove.cut_hash(work / "gold", "partial_in")
    prove.cut_hash(work / "mutant", "partial_in")
    prove.write_registers(work / "registers.svh", names, proof["differ"])
    prove.build_model(work, proof, files, files, timeout, False)
    shutil.move(work / "model.json", work / "paired.json")
    bits, registers = share_registers(work / "paired.json", work / "model.json", names, proof["differ"])
    print(f"  {bits} register bits of {registers} registers shared by both copies")
    if "abc" in proof and "engines" not in proof:
        prove.write_aiger(work, timeout)
        command = ["yosys-abc", "-c", f"read_aiger model.aig; print_stats; {proof['abc']}"]
    else:
        write_sby(work, "bmc" if selftest else "prove", proof["depth"], proof["engines"])
        command = ["sby", "-f", "proof.sby"]
    (work / "proof.log.cmd").write_text(f"cd {work} && {' '.join(repr(word) for word in command)}\n")
    start = time.monotonic()
    try:
        prove.run(command, work / "proof.log", work, timeout)
    except subprocess.TimeoutExpired:
        print(f"{proof['name']}: TIMEOUT after {timeout} s")
        return "TIMEOUT"
    seconds = time.monotonic() - start
    log = (work / "proof.log").read_text()
    if command[0] == "yosys-abc":
        verdict = judge_pdr(log)
    else:
        verdict = re.search(r"DONE \((\w+), rc=\d+\)", log)
        verdict = verdict.group(1) if verdict else "ERROR"
    for line in log.splitlines():
        if re.search(r"Assert failed|summary: (engine|Elapsed clock)|DONE \(|i/o =|asserted|Property", line):
            print(f"  {line.strip()}")
    print(f"{proof['name']}: {verdict} in {seconds:.0f} s")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=str(HERE / "proofs_lp_eco.toml"))
    parser.add_argument("--build", default="build/mutant_proofs_1_3")
    parser.add_argument("--rtl-dir", required=True, help="folder that stands for rtl/ of design.json")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--selftest", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    config = tomllib.loads(pathlib.Path(arguments.config).read_text())
    proofs = {proof["name"]: proof for proof in config["proof"]}
    if arguments.selftest:
        runs = [proofs[entry["proof"]] | entry for entry in config["selftest"]]
    else:
        runs = list(proofs.values())
    if arguments.names:
        runs = [proof for proof in runs if proof["name"] in arguments.names]
        if not runs:
            sys.exit("no proof of that name")
    build = pathlib.Path(arguments.build).resolve()
    rtl_dir = pathlib.Path(arguments.rtl_dir).resolve()
    print(f"RTL from {rtl_dir}")

    misses = []
    for proof in runs:
        try:
            verdict = prove_shared(proof, build, rtl_dir, arguments.timeout, arguments.selftest)
        except SystemExit as stop:
            print(f"{proof['name']}: {stop.code}")
            print(f"{proof['name']}: ERROR")
            verdict = "ERROR"
        wanted = "FAIL" if arguments.selftest else "PASS"
        if verdict != wanted:
            misses.append(f"{proof['name']} {verdict}, not {wanted}")
    if misses:
        print("MUTANT PROOFS FAIL: " + "; ".join(misses))
        sys.exit(1)
    print(f"MUTANT PROOFS PASS: {len(runs)} of {len(runs)} " +
          ("bad inputs failed" if arguments.selftest else "proved"))


if __name__ == "__main__":
    main()
