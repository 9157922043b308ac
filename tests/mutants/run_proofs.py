#!/usr/bin/env python3
# Mutant proofs

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

EQUAL = "equal"
DIFFERENT = "different"
UNDECIDED = "undecided"
BROKEN = "could not run"
EXIT_CODES = {EQUAL: 0, DIFFERENT: 1, UNDECIDED: 2, BROKEN: 3}


def say(text):
    print(f"mutant-proofs: {text}", flush=True)


def read_table(path):
    proofs = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        patch, miter, clocks = line.split()
        proofs.append({"patch": HERE / patch, "miter": miter, "clocks": clocks})
    return proofs


def patched_file(patch):
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            return line.split()[1].removeprefix("b/")
    raise ValueError(f"{patch}: no target file in the patch")


def yosys_script(proof, rtl_files, mutant, module, work):
    sources = [str(ROOT / name) for name in rtl_files] + [str(name) for name in sorted(HERE.glob("*.sv"))]
    sources = " ".join(sources + [str(mutant)])
    lines = []

    # Read the design and the mutant, and pair them
    if proof["miter"].endswith(".sv"):
        top = Path(proof["miter"]).stem
        lines.append(f"read_slang --top {top} {sources}")
        lines.append(f"hierarchy -top {top}")
    else:
        lines.append(f"read_slang --top {module} --top {module}_mutant {sources}")
        lines.append(f"miter -equiv -flatten -make_assert {module} {module}_mutant miter")
        lines.append("hierarchy -top miter")
    lines.append("flatten")
    lines.append("chformal -lower")

    # Give each clock its own edges, or refuse latches where there is a single clock
    if proof["clocks"] == "two":
        lines.append("clk2fflogic")
    else:
        lines.append("select -assert-none t:$dlatch t:$adff t:$adffe t:$aldff t:$dffsr")

    # Start every register at zero and write the miter as an AIGER file
    lines += [
        "setundef -undriven -anyseq",
        "opt -fast",
        "setundef -zero -init",
        "delete -output",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -B -zinit {work / 'miter.aig'}",
    ]
    return "\n".join(lines) + "\n"


def verdict(log):
    if re.search(r"networks are not equivalent|was asserted in frame", log, re.I):
        return DIFFERENT
    if re.search(r"^Networks are equivalent", log, re.M):
        return EQUAL
    return UNDECIDED


def prove(proof, patch, rtl_files, work, limit):
    name = patch.stem
    target = patched_file(patch)
    module = Path(target).stem
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # Apply the patch to a copy and rename its module
    mutant = folder / f"{module}_mutant.sv"
    result = subprocess.run(["patch", "-s", "--fuzz=0", "-o", str(mutant), str(ROOT / target), str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        say(f"{name}: the patch does not apply to {target}: {result.stdout}{result.stderr}".strip())
        return BROKEN
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", mutant.read_text(), flags=re.M)
    if count != 1:
        say(f"{name}: found {count} declarations of module {module}")
        return BROKEN
    mutant.write_text(text)

    # Build the miter
    clocks = "one clock" if proof["clocks"] == "one" else f"{proof['clocks']} clocks"
    say(f"{name}: miter of {module} and its mutant ({proof['miter']}, {clocks})")
    script = folder / "miter.ys"
    script.write_text(yosys_script(proof, rtl_files, mutant, module, folder))
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), str(script)], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not (folder / "miter.aig").exists():
        say(f"{name}: yosys failed, see {folder / 'yosys.log'}")
        return BROKEN

    # Prove that no assertion can fail, with the input assumptions folded in first
    start = time.time()
    command = f"read_aiger {folder / 'miter.aig'}; fold; orpos; strash; print_stats; dprove -c"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], cwd=folder, capture_output=True, text=True,
                                timeout=limit)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode() + f"\nno answer within {limit} s\n"
    (folder / "abc.log").write_text(log)
    outcome = verdict(log)
    say(f"{name}: {outcome} ({time.time() - start:.1f} s, log in {folder / 'abc.log'})")
    return outcome


def main():
    parser = argparse.ArgumentParser(description="Prove mutants equal in function to the RTL.")
    parser.add_argument("--work", default="build/mutants_work/proofs", help="work folder")
    parser.add_argument("--limit", type=int, default=1800, help="seconds allowed for each proof")
    parser.add_argument("--planted", help="prove this patch instead, with the set-up of the proof --like names")
    parser.add_argument("--like", help="patch name of the proof whose set-up --planted takes")
    parser.add_argument("names", nargs="*", help="patch names to prove (default: every one in proofs.txt)")
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    rtl_files = json.loads((ROOT / "design.json").read_text())["files"]
    proofs = read_table(HERE / "proofs.txt")
    by_name = {proof["patch"].stem: proof for proof in proofs}

    # Prove a planted mutant and leave the verdict to the caller
    if args.planted:
        proof = by_name[Path(args.like).stem]
        return EXIT_CODES[prove(proof, (ROOT / args.planted).resolve(), rtl_files, work, args.limit)]

    chosen = [by_name[Path(name).stem] for name in args.names] if args.names else proofs
    outcomes = {}
    for proof in chosen:
        outcomes[proof["patch"].stem] = prove(proof, proof["patch"], rtl_files, work, args.limit)

    # Pass only when every proof is decided as equal
    for name, outcome in outcomes.items():
        say(f"{outcome:14} {name}")
    failed = [name for name, outcome in outcomes.items() if outcome != EQUAL]
    if failed:
        say(f"FAIL: {len(failed)} of {len(outcomes)} not proved equal")
        return 1
    say(f"PASS: {len(outcomes)} of {len(outcomes)} proved equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
