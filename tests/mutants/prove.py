#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# the reset synchronizers and the time base are cut out, and the macro and kit cells keep their names
# in the mutant copy
CUT_MODULES = {"fms_reset_sync", "fms_timebase", "fms_sync"}
TOP_FILE = "rtl/fms.sv"
GATE_CELL = "ICGx2_ASAP7_75t_L"
SHARED_MODULES = {"fakeregfile_128x64", GATE_CELL, "AO22x2_ASAP7_75t_R", "INVx1_ASAP7_75t_R"}
PACKAGE_FILE = "rtl/fms_pkg.sv"

MODULE_PATTERN = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
ASSERTION_PATTERN = re.compile(r"^\s*assert\s+property\b[^;]*;\s*$", re.MULTILINE)
COMMENT_PATTERN = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
HAND_DRIVEN_PATTERN = re.compile(r"^\s*assign\s+gold\.(\w+)\.(\w+)\s*=", re.MULTILINE)


# A time-out ends the tool and every process it started. sby runs each engine in a process group of its
# own, so the whole session is ended, as the solver would otherwise run on.
def run(command, log, cwd, timeout):
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            end_session(process.pid)
            process.wait()
            raise


def end_session(session):
    for stat in pathlib.Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
            if int(fields[3]) == session:
                os.kill(int(stat.parent.name), signal.SIGKILL)
        except (OSError, IndexError, ValueError):
            pass


# design.json names the files, and those under rtl/ are read from the given RTL folder
def source(name, rtl_dir):
    parts = pathlib.PurePosixPath(name).parts
    path = rtl_dir.joinpath(*parts[1:]) if parts[0] == "rtl" else ROOT / name
    if not path.is_file():
        sys.exit(f"{path} is missing")
    return path


# a tree that brings its own design.json, as a release copy does, names its own files
def design_files(rtl_dir):
    listing = rtl_dir.parent / "design.json"
    design = json.loads((listing if listing.is_file() else ROOT / "design.json").read_text())
    files = []
    cut = []
    for name in design["files"]:
        text = source(name, rtl_dir).read_text()
        modules = set(MODULE_PATTERN.findall(text))
        if modules and modules <= CUT_MODULES:
            cut.append(name)
        else:
            files.append(name)
    return files, cut


# RTL assertions are left out, as the mutant check reads the RTL without them
def copy_rtl(files, rtl_dir, folder):
    for name in files:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(ASSERTION_PATTERN.sub("", source(name, rtl_dir).read_text()))


# module header and ports, read from an ANSI header
def module_header(text, module):
    text = COMMENT_PATTERN.sub("", text)
    start = re.search(rf"^\s*module\s+{module}\b", text, re.MULTILINE)
    if not start:
        return None
    depth = 0
    for index in range(start.end(), len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
        elif text[index] == ";" and depth == 0 and text[:index].rstrip().endswith(")"):
            return text[start.start():index + 1].strip()
    sys.exit(f"the header of {module} has no end")


def split_top_level(text):
    parts = [""]
    depth = 0
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("")
        else:
            parts[-1] += char
    return [part.strip() for part in parts if part.strip()]


def header_ports(header):
    end = header.rindex(")")
    depth = 0
    for start in range(end, -1, -1):
        depth += {")": 1, "(": -1}.get(header[start], 0)
        if depth == 0:
            break
    ports = {}
    direction = kind = None
    for declaration in split_top_level(header[start + 1:end]):
        words = re.match(r"(?:(input|output|inout)\b)?\s*(.*?)\s*(\w+)$", declaration, re.DOTALL)
        if not words:
            sys.exit(f"port declaration '{declaration}' is not understood")
        if words.group(1):
            direction, kind = words.group(1), words.group(2) or "logic"
        elif words.group(2):
            kind = words.group(2)
        ports[words.group(3)] = (direction, kind)
    return ports


# Each cut module becomes a stub with the RTL's own header, so that new ports need no change here. An
# output that proof_top.sv does not drive by hand becomes a free input of the harness, shared by both
# copies, and every input of a cut instance that does not come straight from a port of the top is asserted
# equal in both copies. This also covers an output that follows an input in the same cycle (the time slice
# follows time_shift_next), because the assertion then fails in the first cycle that the inputs differ.
def cut_modules(files, cut, rtl_dir, work):
    stubs = []
    headers = {}
    for name in cut:
        text = source(name, rtl_dir).read_text()
        for module in sorted(set(MODULE_PATTERN.findall(text))):
            header = module_header(text, module)
            stubs.append(header + "\nendmodule\n")
            headers[module] = header_ports(header)
    (work / "cuts.sv").write_text("\n".join(stubs))

    top = COMMENT_PATTERN.sub("", source(TOP_FILE, rtl_dir).read_text())
    top_inputs = {port for port, (direction, _) in header_ports(module_header(top, "fms")).items()
                  if direction == "input"}
    hand_driven = set(HAND_DRIVEN_PATTERN.findall((HERE / "proof_top.sv").read_text()))

    modules = "|".join(sorted(CUT_MODULES))
    instance_pattern = re.compile(rf"\b({modules})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\((.*?)\);",
                                  re.DOTALL)
    for name in files:
        if name != TOP_FILE and instance_pattern.search(COMMENT_PATTERN.sub("", source(name, rtl_dir).read_text())):
            sys.exit(f"{name} holds a cut module, and the harness cuts only instances of the top")

    port_lines = []
    body = ["  // outputs of the cut modules, alike in both copies"]
    checks = ["  // inputs of the cut modules"]
    for module, instance, connections in instance_pattern.findall(top):
        connected = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections.strip(), re.DOTALL))
        if re.search(r"\.\*", connections) or set(connected) != set(headers[module]):
            sys.exit(f"{instance} ({module}) must connect every port by name")
        for port, (direction, kind) in headers[module].items():
            if direction == "output" and (instance, port) not in hand_driven:
                free = f"{instance}_{port}"
                port_lines.append(f"  ,input {kind} {free}")
                body.append(f"  assign gold.{instance}.{port} = {free};")
                body.append(f"  assign mutant.{instance}.{port} = {free};")
            elif direction == "input" and connected[port] not in top_inputs:
                checks.append(f"  always_comb assert (gold.{instance}.{port} == mutant.{instance}.{port});")
            elif direction not in ("input", "output"):
                sys.exit(f"{instance}.{port} is neither input nor output")
    for instance, port in hand_driven:
        if not re.search(rf"\b{instance}\s*\(", top):
            sys.exit(f"proof_top.sv drives {instance}.{port}, and the top has no cut instance {instance}")
    (work / "cut_ports.svh").write_text("\n".join(port_lines) + "\n")
    (work / "cuts.svh").write_text("\n".join(body + [""] + checks) + "\n")


# The hash's first stage, a parity of key and secret bits per output bit and slice, becomes one free input
# shared by both copies. The harness holds key and secret equal in both, so the cut loses no behaviour,
# and the solver need not prove two large parity trees equal. A proof with keys_apart lets the keys
# differ, and the mutant then takes a free parity of its own while they do.
HASH_FILE = "rtl/fms_hash.sv"
HASH_PATTERN = re.compile(r"\^\(\s*key\[slice\s*\*\s*SLICE_BITS\s*\+:\s*SLICE_BITS\]\s*&\s*"
                          r"secret\[slice\s*\*\s*SLICE_BITS\s*\+\s*bit_index\s*\+:\s*SLICE_BITS\]\s*\)")


def cut_hash(folder, parity):
    path = folder / HASH_FILE
    text, count = HASH_PATTERN.subn(f"proof_top.{parity}[slice][bit_index]", path.read_text())
    if count != 1:
        sys.exit(f"the hash parity of {HASH_FILE} was found {count} times, not once")
    path.write_text(text)


# the line of a one-line patch in the RTL tree, for the log
def patch_line(patch, rtl_dir):
    text = patch.read_text()
    target = re.search(r"^\+\+\+ [^/\s]+/(\S+)", text, re.MULTILINE)
    removed = re.findall(r"^-(?!--)(.*)$", text, re.MULTILINE)
    if not target or len(removed) != 1:
        return ""
    lines = [line.strip() for line in source(target.group(1), rtl_dir).read_text().splitlines()]
    # a line that occurs more than once is told apart by its context
    hunk = [line for line in text.split("\n@@", 1)[1].splitlines()[1:] if line[:1] in (" ", "-", "")]
    mark = [line[:1] for line in hunk].index("-")
    context = [line[1:].strip() for line in hunk]
    found = [index + mark + 1 for index in range(len(lines) - len(context) + 1)
             if lines[index:index + len(context)] == context]
    if not found:
        found = [index + 1 for index, line in enumerate(lines) if line == removed[0].strip()]
    return f"{target.group(1)}:{','.join(map(str, found))}"


def apply_patch(patch, folder):
    command = ["patch", "-p1", "-F0", "-d", str(folder), "-i", str(patch)]
    result = subprocess.run(command + ["--dry-run"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        change_by_content(patch, folder, result.stdout)
        return
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, check=True)
    for line in result.stdout.splitlines():
        print(f"  {line}")


# A one-line change whose context has moved, as in another RTL tree, is placed by the removed line alone,
# which must then occur exactly once in the file.
def change_by_content(patch, folder, message):
    text = patch.read_text()
    target = re.search(r"^\+\+\+ [^/\s]+/(\S+)", text, re.MULTILINE)
    removed = re.findall(r"^-(?!--)(.*)$", text, re.MULTILINE)
    added = re.findall(r"^\+(?!\+\+)(.*)$", text, re.MULTILINE)
    if not target or len(removed) != 1 or len(added) != 1:
        sys.exit(f"patch {patch.name} does not apply, and it is no one-line change:\n{message}")
    path = folder / target.group(1)
    lines = path.read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip() == removed[0].strip()]
    if len(found) != 1:
        sys.exit(f"patch {patch.name} does not apply, and its line occurs {len(found)} times in {target.group(1)}")
    line = lines[found[0]]
    lines[found[0]] = line[:len(line) - len(line.lstrip())] + added[0].strip() + "\n"
    path.write_text("".join(lines))
    print(f"  patch {patch.name} does not apply to this tree, its line in {target.group(1)} was found by content")


# the mutant copy gets its own module names, so that both copies stand in one design
def rename_modules(files, folder):
    names = set()
    for name in files:
        names |= set(MODULE_PATTERN.findall((folder / name).read_text()))
    names -= SHARED_MODULES | CUT_MODULES
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for name in files:
        path = folder / name
        path.write_text(pattern.sub(r"mut_\1", path.read_text()))


def register_names(work, gold_files, timeout):
    script = work / "registers.ys"
    sources = " ".join(str(work / "gold" / name) for name in gold_files)
    script.write_text(f"read_slang {sources} {HERE / 'proof_cells.sv'} {work / 'cuts.sv'} --top fms\n"
                      "hierarchy -top fms\nproc\nflatten\n"
                      f"write_json {work / 'gold.json'}\n")
    if run(["yosys", "-Q", "-s", str(script)], work / "registers.log", work, timeout) != 0:
        sys.exit(f"register listing failed, see {work / 'registers.log'}")
    module = json.loads((work / "gold.json").read_text())["modules"]["fms"]
    state = set()
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$dffe", "$adff", "$sdff", "$dlatch", "$ff"):
            state |= set(cell["connections"]["Q"])
    names = []
    covered = set()
    for name, net in module["netnames"].items():
        if net.get("hide_name") or not net["bits"]:
            continue
        if all(bit in state for bit in net["bits"]):
            names.append(name)
            covered |= set(net["bits"])
    if covered != state:
        sys.exit(f"{len(state - covered)} register bits have no name of their own")
    return sorted(names)


def write_registers(path, names, differ):
    if differ is None:
        path.write_text("")
        return
    unknown = [pattern for pattern in differ if not any(re.fullmatch(pattern, name) for name in names)]
    if unknown:
        sys.exit(f"no register matches {', '.join(unknown)}")
    lines = ["  // registers that the mutant leaves equal"]
    for name in names:
        if not any(re.fullmatch(pattern, name) for pattern in differ):
            lines.append(f"  always_comb assert (gold.{name} == mutant.{name});")
    path.write_text("\n".join(lines) + "\n")


# Every flip-flop behind a clock gate becomes one on clk with the gate's ENA or SE as its enable. This is
# what the gate's latch gives at a rising edge when ENA and SE change only at rising edges of clk.
def ungate_clocks(source, target):
    design = json.loads(source.read_text())
    module = design["modules"]["proof_top"]
    clock = module["ports"]["clk"]["bits"]
    fresh = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    gates = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        if pins["CLK"] != clock:
            sys.exit(f"clock gate {name} is not clocked by clk")
        enable = pins["ENA"][0]
        if pins["SE"] != ["0"]:
            enable = fresh
            fresh += 1
            module["cells"][f"$proof_enable${len(gates)}"] = {
                "hide_name": 1, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]}}
        gates[pins["GCLK"][0]] = enable
        del module["cells"][name]
    moved = 0
    for name, cell in module["cells"].items():
        if cell["connections"].get("CLK", [None])[0] not in gates:
            continue
        if cell["type"] != "$dff" or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            sys.exit(f"{name} ({cell['type']}) behind a clock gate cannot be given an enable")
        enable = gates[cell["connections"]["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = clock
        cell["connections"]["EN"] = [enable]
        moved += 1
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and set(bits) & set(gates):
                sys.exit(f"gated clock reaches {name}.{port}, which is not a flip-flop clock")
    del design["modules"][GATE_CELL]
    target.write_text(json.dumps(design))
    return len(gates), moved


# Both copies power up in one arbitrary state: in the first step every register pair loads the same free
# value, and every register of the harness's macro models a free value of its own. The harness asserts the
# core reset in the step after.
HARNESS_CONTROL = ("loading", "resetting")

def share_power_up(source, target, aliases=False):
    design = json.loads(source.read_text())
    module = design["modules"]["proof_top"]
    loading = module["netnames"]["loading"]["bits"][0]
    control = {module["netnames"][name]["bits"][0] for name in HARNESS_CONTROL}
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            copy = re.match(r"(gold|mutant)[._](.*)", name)
            if isinstance(bit, int) and copy:
                names.setdefault(bit, (copy.group(2), index))
    if aliases:
        pair_aliases(module, names)
    fresh = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    shared = {}
    cells = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        data = []
        for index, bit in enumerate(cell["connections"]["Q"]):
            key = names.get(bit, ("", bit))
            if bit in control:
                data.append(cell["connections"]["D"][index])
                continue
            if key not in shared:
                shared[key] = fresh
                fresh += 1
            data.append(shared[key])
        width = len(data)
        loaded = list(range(fresh, fresh + width))
        fresh += width
        cells[f"$power_up${name}"] = {
            "hide_name": 1, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": format(width, "b")},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["D"], "B": data, "S": [loading], "Y": loaded}}
        cell["connections"]["D"] = loaded
        if cell["type"] == "$dffe":
            enable = fresh
            fresh += 1
            cells[f"$power_up_enable${name}"] = {
                "hide_name": 1, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": cell["connections"]["EN"], "B": [loading], "Y": [enable]}}
            cell["connections"]["EN"] = [enable]
    module["cells"].update(cells)
    state = list(shared.values())
    module["ports"]["power_up_state"] = {"direction": "input", "bits": state}
    module["netnames"]["power_up_state"] = {"hide_name": 0, "bits": state, "attributes": {}}
    target.write_text(json.dumps(design))
    return len(state)


# With aliases, a register bit that has several names goes by the name of a register, one that the other
# copy also has where there is one. A register that one copy keeps under a new name and the old one as a
# wire then still pairs with the other copy's, and a mutant register that the gold copy has at a fraction
# of its width, as one kept once per table, takes the gold value in every part.
def pair_aliases(module, names):
    state = {bit for cell in module["cells"].values() if cell["type"] in ("$dff", "$dffe")
             for bit in cell["connections"]["Q"]}
    registers = {"gold": {}, "mutant": {}}
    for name, net in module["netnames"].items():
        copy = re.match(r"(gold|mutant)\.(.*)", name)
        if copy and net["bits"] and all(bit in state for bit in net["bits"]):
            for index, bit in enumerate(net["bits"]):
                registers[copy.group(1)].setdefault(bit, []).append((copy.group(2), index))
    for bit, found in registers["gold"].items():
        names[bit] = found[0]
    gold_keys = {names[bit] for bit in registers["gold"]}
    widths = {}
    for name, index in gold_keys:
        widths[name] = max(widths.get(name, 0), index + 1)
    for bit, found in registers["mutant"].items():
        common = [key for key in found if key in gold_keys]
        narrow = [(name, index % widths[name]) for name, index in found if name in widths]
        if common or narrow:
            names[bit] = (common + narrow)[0]


def build_model(work, proof, gold_files, mutant_files, timeout, ports_only):
    if (work / "gold" / PACKAGE_FILE).read_text() != (work / "mutant" / PACKAGE_FILE).read_text():
        sys.exit(f"the patch changes {PACKAGE_FILE}, which both copies share")
    sources = [f"gold/{name}" for name in gold_files] + \
              [f"mutant/{name}" for name in mutant_files if name != PACKAGE_FILE]
    shutil.copy(HERE / proof["harness"], work / "mutant.svh")
    for helper in proof.get("includes", []):
        shutil.copy(HERE / helper, work / pathlib.Path(helper).name)
    defines = (["KEYS_APART"] if proof.get("keys_apart") else []) + (["PORTS_ONLY"] if ports_only else [])
    (work / "elaborate.ys").write_text(
        f"read_slang --top proof_top -I {work} {''.join(f'-D {name} ' for name in defines)}{' '.join(sources)} "
        f"{HERE / 'proof_cells.sv'} {work / 'cuts.sv'} {HERE / 'proof_top.sv'}\n"
        "hierarchy -top proof_top\nproc\nflatten\nopt_clean\nwrite_json elaborated.json\n")
    if run(["yosys", "-Q", "-s", "elaborate.ys"], work / "elaborate.log", work, timeout) != 0:
        sys.exit(f"elaboration failed, see {work / 'elaborate.log'}")
    gates, moved = ungate_clocks(work / "elaborated.json", work / "ungated.json")
    state = share_power_up(work / "ungated.json", work / "model.json", proof.get("power_up_aliases", False))
    print(f"  {gates} clock gates, {moved} flip-flops given their enables, {state} free bits of power-up state")


# Every flip-flop starts at zero, and the harness loads the shared power-up state in the first step. A proof
# is k-induction to the given depth (base case from power-up, and the inductive step); a bad input is a
# bounded check, which must find the port that differs.
def write_sby(work, mode, depth):
    (work / "proof.sby").write_text(f"""[options]
mode {mode}
depth {depth}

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


# The same model as an and-inverter graph for ABC: signal correspondence merges the registers that the
# copies share, a bounded check from power-up gives the base case, and the inductive step must close
# within a depth no greater than it.
def write_aiger(work, timeout):
    (work / "aiger.ys").write_text(
        "read_json model.json\nhierarchy -top proof_top\nchformal -lower\nformalff -clk2ff\n"
        "setundef -undriven -expose\nsetundef -zero -init\nopt -fast\nmiter -assert -flatten proof_top\n"
        "techmap\nopt -fast\ndffunmap\naigmap\nopt_clean\nwrite_aiger -zinit model.aig\n")
    if run(["yosys", "-Q", "-s", "aiger.ys"], work / "aiger.log", work, timeout) != 0:
        sys.exit(f"the graph was not written, see {work / 'aiger.log'}")


def judge_abc(log):
    if re.search(r"was asserted in frame", log):
        return "FAIL"
    base = re.search(r"No output asserted in (\d+) frames", log)
    step = re.search(r"Completed (\d+) iterations\.\s*\n\s*Networks are equivalent", log)
    if base and step and int(base.group(1)) >= int(step.group(1)):
        return "PASS"
    return "UNDECIDED"


def prove(proof, build, rtl_dir, timeout, selftest):
    work = build / proof["name"]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    files, cut = design_files(rtl_dir)
    copy_rtl(files, rtl_dir, work / "gold")
    copy_rtl(files, rtl_dir, work / "mutant")
    cut_modules(files, cut, rtl_dir, work)
    print(f"{proof['name']}: {patch_line(HERE / proof['patch'], rtl_dir)}: {proof['change']}")
    apply_patch(HERE / proof["patch"], work / "mutant")
    rename_modules(files, work / "mutant")
    names = register_names(work, files, timeout)
    cut_hash(work / "gold", "partial_in")
    cut_hash(work / "mutant", "mutant_partial" if proof.get("keys_apart") else "partial_in")
    write_registers(work / "registers.svh", names, None if selftest else proof.get("differ"))
    build_model(work, proof, files, files, timeout, selftest)
    if "abc" in proof:
        write_aiger(work, timeout)
        command = ["yosys-abc", "-c", f"read_aiger model.aig; print_stats; {proof['abc']}"]
    else:
        write_sby(work, "bmc" if selftest else "prove", proof["depth"])
        command = ["sby", "-f", "proof.sby"]
    (work / "proof.log.cmd").write_text(f"cd {work} && {' '.join(repr(word) for word in command)}\n")
    start = time.monotonic()
    try:
        run(command, work / "proof.log", work, timeout)
    except subprocess.TimeoutExpired:
        print(f"{proof['name']}: TIMEOUT after {timeout} s")
        return "TIMEOUT"
    seconds = time.monotonic() - start
    log = (work / "proof.log").read_text()
    if "abc" in proof:
        verdict = judge_abc(log)
    else:
        verdict = re.search(r"DONE \((\w+), rc=\d+\)", log)
        verdict = verdict.group(1) if verdict else "ERROR"
    for line in log.splitlines():
        if re.search(r"Assert failed|summary: (engine|Elapsed clock)|DONE \(|i/o =|asserted|Completed|Networks are", line):
            print(f"  {line.strip()}")
    print(f"{proof['name']}: {verdict} in {seconds:.0f} s")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=str(HERE / "proofs.toml"))
    parser.add_argument("--build", default="build/mutant_proofs")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"), help="folder that stands for rtl/ of design.json")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--selftest", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    config = tomllib.loads(pathlib.Path(arguments.config).read_text())
    proofs = config["selftest" if arguments.selftest else "proof"]
    if arguments.names:
        proofs = [proof for proof in proofs if proof["name"] in arguments.names]
        if not proofs:
            sys.exit("no proof of that name")
    build = pathlib.Path(arguments.build).resolve()
    rtl_dir = pathlib.Path(arguments.rtl_dir).resolve()
    print(f"RTL from {rtl_dir}")

    # a harness that cannot be built is a miss, and the other proofs still run
    misses = []
    for proof in proofs:
        try:
            verdict = prove(proof, build, rtl_dir, arguments.timeout, arguments.selftest)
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
    print(f"MUTANT PROOFS PASS: {len(proofs)} of {len(proofs)} " +
          ("bad inputs failed" if arguments.selftest else "proved"))


if __name__ == "__main__":
    main()
