#!/usr/bin/env python3
# ==============================================================================
# run.py   Four-state reset simulation of one level's gate netlist
# ==============================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "scripts/scan_shift"))
sys.dont_write_bytecode = True

from netlist import cell_models, netlist_from  # noqa: E402

FAULTS = ROOT / "tests/cases/xcheck_faults.txt"
PACKAGE = ROOT / "rtl/rdu_pkg.sv"
MEMORY_MODELS = [ROOT / "rtl/macros/fakeregfile_64x64.sv", ROOT / "rtl/macros/fakeregfile_128x64.sv"]
BENCHES = {"rdu_part": "xcheck_part_tb", "tulcea_rdu": "xcheck_top_tb"}

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------


def read_faults():
    faults = {}
    for number, line in enumerate(FAULTS.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not re.fullmatch(r"XCHECK_\w+", words[1]):
            raise SystemExit(f"FAIL {FAULTS}:{number}: cannot read '{line}'")
        faults[words[0]] = words[1]
    if not faults:
        raise SystemExit(f"FAIL no faults in {FAULTS}")
    return faults


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------


def run(command, log, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise SystemExit(f"FAIL {command[0]} is not on PATH")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        Path(log).write_text(output.decode() if isinstance(output, bytes) else output)
        return None, time.time() - started
    Path(log).write_text(result.stdout)
    return result, time.time() - started


def simulate(arguments, netlists, define=None, name="clean"):
    """Returns 'pass', 'fail' (an output was unknown) or 'error' (no verdict), and the run's messages."""
    messages = []
    say = messages.append
    build = Path(arguments.build) / name
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    bench = BENCHES[arguments.level]
    sources = [PACKAGE, HERE / f"{bench}.sv"] + netlists + MEMORY_MODELS + [Path(arguments.build) / "asap7_cells.v"]
    defines = [f"-D{define}"] if define else []
    image = build / "xcheck.vvp"
    compiled, compile_seconds = run(["iverilog", "-g2012", "-I", str(HERE), "-o", str(image), "-s", bench]
                                    + defines + [str(source) for source in sources], build / "compile.log",
                                    arguments.timeout)
    if compiled is None or compiled.returncode != 0:
        say(f"ERROR iverilog failed or timed out, see {build / 'compile.log'}")
        return "error", messages
    say(f"compiled in {compile_seconds:.0f} s")

    simulated, run_seconds = run(["vvp", "-n", str(image)], build / "simulate.log", arguments.timeout)
    if simulated is None:
        say(f"ERROR simulation timed out after {arguments.timeout} s, see {build / 'simulate.log'}")
        return "error", messages
    say(f"simulated in {run_seconds:.0f} s")

    output = simulated.stdout.splitlines()
    for line in output:
        if re.match(r"(UNKNOWN|XCHECK|OUTPUTS|released) ", line):
            say(line)
    verdicts = [line for line in output if line.startswith("XCHECK ")]
    if simulated.returncode != 0 or len(verdicts) != 1:
        say(f"ERROR simulation ended without a verdict, see {build / 'simulate.log'}")
        return "error", messages
    return ("pass" if verdicts[0].startswith("XCHECK PASS") else "fail"), messages


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of one level")
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--netlist", required=True, help="gate netlist or database of the level")
    parser.add_argument("--part-netlist", help="the partition's gate netlist or database, for the top")
    parser.add_argument("--build", required=True)
    parser.add_argument("--faults", action="store_true", help="plant every fault of the list in turn")
    parser.add_argument("--jobs", type=int, default=1, help="fault runs at a time")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    netlists = [netlist_from(arguments.netlist, build, arguments.level)]
    if arguments.level == "tulcea_rdu":
        if not arguments.part_netlist:
            raise SystemExit("FAIL the top needs --part-netlist")
        netlists.append(netlist_from(arguments.part_netlist, build, "rdu_part"))

    cell_models(build)

    if not arguments.faults:
        verdict, messages = simulate(arguments, netlists)
        print("\n".join(messages))
        print(f"xcheck {arguments.level}: {verdict.upper()}")
        return 0 if verdict == "pass" else 1

    # A fault counts as caught only when the simulation ran to its verdict.
    faults = read_faults()
    missed = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(simulate, arguments, netlists, define, name) for name, define in faults.items()}
        for name, future in futures.items():
            verdict, messages = future.result()
            print(f"--- fault {name} ({faults[name]})")
            print("\n".join(messages))
            caught = verdict == "fail"
            print(f"fault {name}: {'caught' if caught else 'NOT CAUGHT (' + verdict + ')'}", flush=True)
            if not caught:
                missed.append(name)
    print(f"xcheck faults {arguments.level}: {len(faults) - len(missed)} of {len(faults)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
