#!/usr/bin/env python3
"""Hand-written mutants of RTL lines against the main testbench."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def say(text):
    print(f"register_mutants: {text}", flush=True)


def fail(text):
    print(f"register_mutants: FAIL {text}", flush=True)
    sys.exit(1)


class Mutant:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.old = []
        self.new = []


# Mutant list
def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        keyword, _, rest = text.partition(" ")
        if keyword == "mutant":
            name, _, description = rest.partition(":")
            if not re.fullmatch(r"\w+", name):
                fail(f"{path} line {number}: bad mutant name '{name}'")
            mutants.append(Mutant(name, description.strip()))
        elif keyword in ("old", "new") and mutants:
            getattr(mutants[-1], keyword).append(rest.strip())
        else:
            fail(f"{path} line {number}: cannot read '{text}'")
    if not mutants:
        fail(f"{path} holds no mutant")
    for mutant in mutants:
        if not mutant.old or not mutant.new:
            fail(f"mutant {mutant.name} has no old or no new lines")
        if mutant.old == mutant.new:
            fail(f"mutant {mutant.name} gives the same lines as it replaces")
    return mutants


# Apply one mutant to the module's lines
def apply_mutant(lines, mutant, source):
    stripped = [line.strip() for line in lines]
    size = len(mutant.old)
    places = [i for i in range(len(lines) - size + 1) if stripped[i:i + size] == mutant.old]
    if len(places) != 1:
        fail(f"mutant {mutant.name}: its old lines occur {len(places)} times in {source}, not once")
    start = places[0]
    indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
    return lines[:start] + [indent + text for text in mutant.new] + lines[start + size:]


# Write every mutant as a module of its own behind a wrapper that takes the module's name
# The wrapper passes the outputs of the variant chosen by +mutant=N, and variant 0 is the module unchanged,
# so one build serves every mutant.
def write_schema(source, mutants, output):
    text = Path(source).read_text()
    lines = text.splitlines()
    header_start = [i for i, line in enumerate(lines) if re.match(r"\s*module\s+(\w+)", line)]
    if len(header_start) != 1:
        fail(f"{source} holds {len(header_start)} modules, not one")
    first = header_start[0]
    module = re.match(r"\s*module\s+(\w+)", lines[first]).group(1)
    last = next((i for i in range(first, len(lines)) if lines[i].strip() == ");"), None)
    if last is None:
        fail(f"cannot find the end of the port list of {module} in {source}")
    header = lines[first:last + 1]
    ports = []
    for line in header:
        found = re.match(r"\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", line)
        if found:
            ports.append((found.group(1), found.group(2) or "", found.group(3)))
    parameters = [re.search(r"parameter\s+\w+\s+(\w+)\s*=", line).group(1)
                  for line in header if re.search(r"parameter\s+\w+\s+(\w+)\s*=", line)]
    if not ports:
        fail(f"no ports read from {source}")

    variants = [lines] + [apply_mutant(lines, mutant, source) for mutant in mutants]
    body = [f"// Mutant schema of {module}, written by scripts/register_mutants.py", ""]
    for index, variant in enumerate(variants):
        renamed = list(variant)
        renamed[first] = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_variant_{index}", renamed[first])
        body += renamed + [""]

    body += header[:]
    body += ["", "    int selected;", "", "    initial begin",
             '        if (!$value$plusargs("mutant=%d", selected)) selected = 0;',
             f"        if (selected < 0 || selected > {len(mutants)}) $fatal(1, \"no mutant %0d\", selected);",
             "    end", ""]
    outputs = [port for port in ports if port[0] == "output"]
    for _, width, name in outputs:
        body.append(f"    logic {width} {name}_of [0:{len(mutants)}];".replace("logic  ", "logic "))
    body.append("")
    overrides = ", ".join(f".{name}({name})" for name in parameters)
    for index in range(len(variants)):
        connections = []
        for direction, _, name in ports:
            target = f"{name}_of[{index}]" if direction == "output" else name
            connections.append(f"        .{name}({target})")
        instance = f"    {module}_variant_{index}"
        if overrides:
            instance += f" #({overrides})"
        body.append(f"{instance} u_variant_{index} (")
        body.append(",\n".join(connections))
        body.append("    );")
    body.append("")
    for _, _, name in outputs:
        body.append(f"    assign {name} = {name}_of[selected];")
    body += ["", "endmodule", ""]
    Path(output).write_text("\n".join(body))
    return module


# Run one bench run, stopped at its first failure
def run_bench(binary, root, plusargs, mutant_index, log, timeout):
    command = [str(binary)] + plusargs.split() + [f"+mutant={mutant_index}"]
    first_failure = None
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        passed = False
        for line in process.stdout:
            handle.write(line)
            if line.startswith("BENCH FAIL") and first_failure is None:
                first_failure = line.strip()
                process.kill()
                break
            if line.strip() == "BENCH PASS":
                passed = True
            if time.time() - start > timeout:
                first_failure = f"no verdict after {timeout} s"
                process.kill()
                break
        process.wait()
    if first_failure is not None:
        return False, first_failure
    if process.returncode != 0 or not passed:
        return False, f"exit {process.returncode} without BENCH PASS"
    return True, "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout whose RTL, bench and cases are used")
    parser.add_argument("--design", default="designs/haro_rast.json")
    parser.add_argument("--module", default="rtl/apb_regs.sv", help="the file that the mutants change")
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--tests", default="core_reset,both_reset,apb_reset,apb",
                        help="runs of the design's bench, tried in this order")
    parser.add_argument("--models", nargs="+", default=["sim/fakeram_256x128.v", "sim/ICGx1_ASAP7_75t_R.sv"])
    parser.add_argument("--work", default="build/register_mutants")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((root / args.design).read_text())
    module_file = root / args.module
    if not module_file.is_file():
        fail(f"{module_file} does not exist")
    mutants = read_mutants(args.mutants)
    say(f"{len(mutants)} mutants from {args.mutants} on {module_file}")

    # pick the runs from the design's bench
    runs = []
    for test in args.tests.split(","):
        matches = [entry for entry in design["bench"]["plusargs"] if f"+test={test}" in entry.split()]
        if len(matches) != 1:
            fail(f"the bench of {args.design} has {len(matches)} runs of +test={test}, not one")
        runs.append(matches[0])

    # build the bench once over the schema
    schema = work / Path(args.module).name
    write_schema(module_file, mutants, schema)
    sources = [schema if file == args.module else root / file for file in design["files"]]
    sources += [root / model for model in args.models]
    sources += [root / file for file in design["bench"]["files"]]
    for source in sources:
        if not Path(source).is_file():
            fail(f"{source} does not exist")
    build = work / "obj"
    say(f"building the bench with {len(mutants)} mutants and the unchanged module in {build}")
    start = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"],
               "--Mdir", str(build), "-o", "bench"] + [str(source) for source in sources]
    with open(work / "build.log", "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the build failed, log in {work / 'build.log'}")
    say(f"built in {time.time() - start:.0f} s")
    binary = build / "bench"

    # Judge one mutant: caught at the first run that fails
    def judge(index):
        name = "unchanged" if index == 0 else mutants[index - 1].name
        for plusargs in runs:
            test = plusargs.split()[0].lstrip("+").replace("test=", "")
            passed, verdict = run_bench(binary, root, plusargs, index, work / f"{name}.{test}.log", args.timeout)
            if not passed:
                return name, test, verdict
        return name, None, None

    # the unchanged module must pass every run
    name, test, verdict = judge(0)
    if test is not None:
        fail(f"the bench fails with no mutant, at +test={test}: {verdict}")
    say(f"no mutant: {len(runs)} runs pass")

    survivors = []
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        for name, test, verdict in pool.map(judge, range(1, len(mutants) + 1)):
            if test is None:
                survivors.append(name)
                say(f"mutant {name}: survived {len(runs)} runs")
            else:
                say(f"mutant {name}: caught by +test={test}, {verdict}")

    caught = len(mutants) - len(survivors)
    if survivors:
        for name in survivors:
            say(f"FAIL mutant {name} survived")
        fail(f"{caught} of {len(mutants)} mutants caught")
    say(f"PASS, {caught} of {len(mutants)} mutants caught")


if __name__ == "__main__":
    main()
