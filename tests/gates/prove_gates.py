#!/usr/bin/env python3
import argparse
import concurrent.futures
import contextlib
import io
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "mutants"))
import prove  # noqa: E402

SRAM_FILE = "rtl/fms_sram_2p.sv"
MACRO = "fakeregfile_128x64"
CONNECTION_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)


def connections(text):
    return dict(CONNECTION_PATTERN.findall(text.strip()))


# The clock of each macro port as the copy's RTL wires it: clk itself, or the output of a clock gate in
# the macro's wrapper, whose enable or scan enable at the edge lets the port run.
def macro_clocks(folder, copy):
    text = prove.COMMENT_PATTERN.sub("", (folder / SRAM_FILE).read_text())
    macro = re.search(rf"\b{MACRO}\s+u_macro\s*\((.*?)\);", text, re.DOTALL)
    if not macro:
        sys.exit(f"{copy}: {SRAM_FILE} has no {MACRO} u_macro")
    pins = connections(macro.group(1))
    gates = {}
    for instance, wiring in re.findall(r"\bfms_clock_gate\s+(\w+)\s*\((.*?)\);", text, re.DOTALL):
        ports = connections(wiring)
        if ports.get("clk") != "clk":
            sys.exit(f"{copy}: clock gate {instance} of the macro wrapper is not clocked by clk")
        gates[ports["gclk"]] = instance
    lines = []
    for pin, port in (("rclk", "read"), ("wclk", "write")):
        clock = pins.get(pin)
        if clock == "clk":
            running = "1'b1"
        elif clock in gates:
            gate = f"{copy}.g_table[table_index].g_way[way].u_sram.{gates[clock]}"
            running = f"{gate}.enable | {gate}.scan_en"
        else:
            sys.exit(f"{copy}: the macro's {pin} is '{clock}', neither clk nor a clock gate of the wrapper")
        lines.append(f"      assign {copy}_{port}_on[table_index][way] = {running};")
    return lines


def write_macro_clocks(work):
    clocks = macro_clocks(work / "gold", "gold") + macro_clocks(work / "mutant", "mutant")
    lines = ["  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_clock",
             "    for (genvar way = 0; way < WAYS; way++) begin : g_way"] + clocks + ["    end", "  end"]
    (work / "macro_clocks.svh").write_text("\n".join(lines) + "\n")
    return [line.strip() for line in clocks]


# A bad input is checked from one reachable state after the reset's sweep, which is too deep for a bounded
# check from power-up with free inputs. For the given number of cycles every input but clk is held: the
# power-up state at zero, the reset input high and the rest low. The inputs are free after that, so a failure
# found is a run from power-up.
HELD_HIGH = {"reset_in"}


def cell(kind, parameters, wiring, outputs):
    return {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
            "port_directions": {port: "output" if port in outputs else "input" for port in wiring},
            "connections": wiring}


def binary(kind, a, b, y):
    widths = {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": format(len(a), "b"), "B_WIDTH": format(len(b), "b"),
              "Y_WIDTH": format(len(y), "b")}
    return cell(kind, widths, {"A": a, "B": b, "Y": y}, {"Y"})


def hold_inputs(path, cycles):
    design = json.loads(path.read_text())
    module = design["modules"]["proof_top"]
    used = [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for item in module["cells"].values() for wires in item["connections"].values() for bit in wires]
    fresh = 1 + max(bit for bit in used if isinstance(bit, int))

    def bits(count):
        nonlocal fresh
        fresh += count
        return list(range(fresh - count, fresh))

    width = max(cycles, 1).bit_length() + 1
    count, next_count, step = bits(width), bits(width), bits(width)
    held = bits(1)
    limit = [str((cycles >> index) & 1) for index in range(width)]
    cells = module["cells"]
    cells["$hold$count"] = cell("$dff", {"CLK_POLARITY": "1", "WIDTH": format(width, "b")},
                                {"CLK": module["ports"]["clk"]["bits"], "D": next_count, "Q": count}, {"Q"})
    cells["$hold$below"] = binary("$lt", count, limit, held)
    cells["$hold$step"] = binary("$add", count, ["1"], step)
    cells["$hold$next"] = cell("$mux", {"WIDTH": format(width, "b")},
                               {"A": count, "B": step, "S": held, "Y": next_count}, {"Y"})
    module["netnames"]["hold_count"] = {"hide_name": 0, "bits": count, "attributes": {}}
    module["netnames"]["holding"] = {"hide_name": 0, "bits": held, "attributes": {}}

    for name, port in list(module["ports"].items()):
        if name == "clk" or port["direction"] != "input":
            continue
        free = bits(len(port["bits"]))
        value = ["1" if name in HELD_HIGH else "0"] * len(free)
        cells[f"$hold${name}"] = cell("$mux", {"WIDTH": format(len(free), "b")},
                                      {"A": free, "B": value, "S": held, "Y": port["bits"]}, {"Y"})
        module["ports"][f"{name}_free"] = {"direction": "input", "bits": free}
        module["netnames"][f"{name}_free"] = {"hide_name": 0, "bits": free, "attributes": {}}
        del module["ports"][name]
    path.write_text(json.dumps(design))


def write_sby(work, proof):
    (work / "proof.sby").write_text(f"""[options]
mode bmc
depth {proof['depth']}
skip {proof['hold']}
vcd off

[engines]
smtbmc yices

[script]
read_json model.json
hierarchy -top proof_top
chformal -lower
prep -top proof_top
setundef -zero -init

[files]
{work / 'model.json'}
""")


# PDR's answer counts only with the check of its invariant, and a run out of time is no answer
def judge_pdr(log):
    if re.search(r"was asserted in frame", log):
        return "FAIL"
    if re.search(r"Verification of invariant with \d+ clauses was successful", log) and "Property proved" in log:
        return "PASS"
    return "UNDECIDED"


# a bad input carries its change and the assertion that must fail in its header
def header(patch, key):
    found = re.findall(rf"^# {key}: (.*)$", patch.read_text(), re.MULTILINE)
    if len(found) != 1:
        sys.exit(f"{patch.name} needs one '# {key}:' line")
    return found[0].strip()


def build(proof, gold_dir, lp_dir, work, timeout, selftest, output):
    files, cut = prove.design_files(gold_dir)
    if prove.design_files(lp_dir) != (files, cut):
        sys.exit(f"{lp_dir.parent / 'design.json'} lists other files than {gold_dir.parent / 'design.json'}")
    prove.copy_rtl(files, gold_dir, work / "gold")
    prove.copy_rtl(files, lp_dir, work / "mutant")
    prove.cut_modules(files, cut, gold_dir, work)
    if selftest:
        patch = HERE / proof["patch"]
        output.append(f"{proof['name']}: {header(patch, 'change')}")
        result = subprocess.run(["patch", "-p1", "-F0", "-d", str(work / "mutant"), "-i", str(patch)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch.name} does not apply:\n{result.stdout}")
    output += [f"  {line}" for line in write_macro_clocks(work)]
    prove.rename_modules(files, work / "mutant")
    names = prove.register_names(work, files, timeout)
    prove.cut_hash(work / "gold", "partial_in")
    prove.cut_hash(work / "mutant", "partial_in")
    prove.write_registers(work / "registers.svh", names, None if selftest else proof.get("differ"))
    model = dict(proof, harness=str(HERE / proof["harness"]), power_up_aliases=True)
    with contextlib.redirect_stdout(io.StringIO()) as printed:
        prove.build_model(work, model, files, files, timeout, selftest)
    output += printed.getvalue().rstrip("\n").splitlines()
    for name in ("gold.json", "elaborated.json", "ungated.json"):
        (work / name).unlink(missing_ok=True)


def check(proof, gold_dir, lp_dir, root, timeout, selftest, output):
    work = root / proof["name"]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    build(proof, gold_dir, lp_dir, work, timeout, selftest, output)
    if selftest:
        hold_inputs(work / "model.json", proof["hold"])
        write_sby(work, proof)
        command = ["sby", "-f", "proof.sby"]
    else:
        prove.write_aiger(work, timeout)
        command = ["yosys-abc", "-c", f"read_aiger model.aig; print_stats; {proof['abc']}"]
    (work / "proof.log.cmd").write_text(f"cd {work} && {' '.join(repr(word) for word in command)}\n")
    output.append(f"  model built in {time.monotonic() - start:.0f} s")

    start = time.monotonic()
    try:
        prove.run(command, work / "proof.log", work, timeout)
    except subprocess.TimeoutExpired:
        output.append(f"{proof['name']}: TIMEOUT after {timeout} s")
        return "TIMEOUT", ""
    seconds = time.monotonic() - start
    log = (work / "proof.log").read_text()
    if selftest:
        verdict = re.search(r"DONE \((\w+), rc=\d+\)", log)
        verdict = verdict.group(1) if verdict else "ERROR"
    else:
        verdict = judge_pdr(log)
    for line in re.sub(r"\x1b\[[0-9;]*m", "", log).splitlines():
        if re.search(r"Assert failed|failed assertion|summary: Elapsed clock|DONE \(|i/o =|asserted in frame|"
                     r"Invariant F|Verification of invariant|Property", line):
            output.append(f"  {line.strip()}")
    output.append(f"{proof['name']}: {verdict} in {seconds:.0f} s")
    return verdict, log


def run_one(proof, arguments, gold_dir, lp_dir, root):
    output = []
    try:
        verdict, log = check(proof, gold_dir, lp_dir, root, arguments.timeout, arguments.selftest, output)
    except SystemExit as stop:
        output += [f"{proof['name']}: {stop.code}", f"{proof['name']}: ERROR"]
        return output, "ERROR"
    if not arguments.selftest:
        return output, verdict
    if verdict != "FAIL":
        return output, verdict
    expect = header(HERE / proof["patch"], "expect")
    failed = [line for line in log.splitlines() if re.search(r"Assert failed|failed assertion", line)]
    if not any(expect in line for line in failed):
        output.append(f"{proof['name']}: failed, but not on '{expect}'")
        return output, "FAIL on another assertion"
    output.append(f"{proof['name']}: failed as expected on '{expect}'")
    return output, "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=str(HERE / "gates.toml"))
    parser.add_argument("--gold-rtl", required=True, help="rtl folder of the release whose ports are the reference")
    parser.add_argument("--rtl", required=True, help="rtl folder of the release with the new clock gates")
    parser.add_argument("--build", default="build/lp_gate_proofs")
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--selftest", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    config = tomllib.loads(pathlib.Path(arguments.config).read_text())
    proofs = config["selftest" if arguments.selftest else "proof"]
    if arguments.names:
        proofs = [proof for proof in proofs if proof["name"] in arguments.names]
        if not proofs:
            sys.exit("no proof of that name")
    root = pathlib.Path(arguments.build).resolve()
    gold_dir = pathlib.Path(arguments.gold_rtl).resolve()
    lp_dir = pathlib.Path(arguments.rtl).resolve()
    print(f"ports of {lp_dir} against {gold_dir}", flush=True)

    # each check runs in a process of its own and prints its lines when it ends
    misses = []
    start = time.monotonic()
    wanted = "FAIL" if arguments.selftest else "PASS"
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run_one, proof, arguments, gold_dir, lp_dir, root) for proof in proofs]
        for proof, job in zip(proofs, jobs):
            output, verdict = job.result()
            print("\n".join(output), flush=True)
            if verdict != wanted:
                misses.append(f"{proof['name']} {verdict}, not {wanted}")
    total = f"in {time.monotonic() - start:.0f} s"
    if misses:
        print(f"GATE PROOFS FAIL {total}: " + "; ".join(misses))
        sys.exit(1)
    print(f"GATE PROOFS PASS {total}: {len(proofs)} of {len(proofs)} " +
          ("bad inputs failed as expected" if arguments.selftest else "proved"))


if __name__ == "__main__":
    main()
