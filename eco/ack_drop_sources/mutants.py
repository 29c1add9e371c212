#!/usr/bin/env python3
import argparse
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CORE = "rtl/ct_ring_core.v"
REGISTERS = "rtl/ct_ring_registers.v"
SOURCES_UPDATE = "drop_sources <= (drop_clear ? {DROP_SOURCES{1'b0}} : drop_sources) | drop_seen;"
SOURCES_READ = "4'd10:   read_data = {23'd0, status_copy[119], status_copy[127:120]};"

# name, file, text, replacement
MUTANTS = [
    ("clear_wins", CORE, SOURCES_UPDATE,
     "drop_sources <= drop_clear ? {DROP_SOURCES{1'b0}} : drop_sources | drop_seen;"),
    ("seen_bypassed", CORE, SOURCES_UPDATE,
     "drop_sources <= (drop_clear ? {DROP_SOURCES{1'b0}} : drop_sources) | drop_pulse;"),
    ("clear_untaken", CORE, "wire drop_clear = config_take && config_word[15];",
     "wire drop_clear = config_word[15];"),
    ("clear_bit_14", CORE, "wire drop_clear = config_take && config_word[15];",
     "wire drop_clear = config_take && config_word[14];"),
    ("sources_kept_in_reset", CORE,
     "    if (core_reset)\n      drop_sources <= {DROP_SOURCES{1'b0}};\n    else\n      drop_sources",
     "    drop_sources"),
    ("seen_without_reset", CORE,
     "    if (core_reset)\n      drop_seen <= {DROP_SOURCES{1'b0}};\n    else\n      drop_seen",
     "    drop_seen"),
    ("read_order", REGISTERS, SOURCES_READ,
     "4'd10:   read_data = {23'd0, status_copy[127:119]};"),
    ("read_unit_slice", REGISTERS, SOURCES_READ,
     "4'd10:   read_data = {23'd0, status_copy[118], status_copy[127:120]};"),
    ("read_bank_slice", REGISTERS, SOURCES_READ,
     "4'd10:   read_data = {23'd0, status_copy[119], status_copy[126:119]};"),
    ("read_index_11", REGISTERS, SOURCES_READ,
     "4'd11:   read_data = {23'd0, status_copy[119], status_copy[127:120]};"),
    ("request_from_resume", REGISTERS, "else if (write_ctrl && write_data[1])",
     "else if (write_ctrl && write_data[0])"),
    ("request_without_ring_reset", REGISTERS,
     "    if (ring_reset)\n      clear_request <= 1'b0;\n    else if (write_ctrl && write_data[1])",
     "    if (write_ctrl && write_data[1])"),
    ("held_word_toggles", REGISTERS,
     "    if (config_start)\n      config_word <= {clear_request, select_enable, select_queue, class_mode, resume_request};",
     "    config_word <= (config_start ? {clear_request, select_enable, select_queue, class_mode, resume_request}"
     " : config_word) ^ 16'h2;"),
    ("request_kept_at_start", REGISTERS,
     "      clear_request <= 1'b1;\n    else if (config_start)\n      clear_request <= 1'b0;",
     "      clear_request <= 1'b1;"),
]

# operands swapped, so no run can tell it from the design; only for eco-mutants-bad
EQUIVALENT = ("equivalent", CORE, SOURCES_UPDATE,
              "drop_sources <= drop_seen | (drop_clear ? {DROP_SOURCES{1'b0}} : drop_sources);")

TESTS = ["drop_sources", "ring", "resets", "errors"]


def run_test(simulate, files, test, log, timeout):
    plusargs = f"+test={test} +seed=1"
    command = simulate.replace("{files}", str(files)).replace("{plusargs}", plusargs)
    try:
        result = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output = result.stdout
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
    log.write_text(output)
    lines = output.strip().splitlines()
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output


def first_failure(log):
    for line in log.read_text().splitlines():
        if line.startswith("BENCH FAIL") or "timed out" in line:
            return line
    return "no BENCH PASS line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy holding rtl/, tb/ and models/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command with {files} and {plusargs}")
    parser.add_argument("--only", nargs="*", help="mutant names, 'equivalent' included")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    source = Path(args.source)
    work = Path(args.work)
    mutants = MUTANTS + [EQUIVALENT]
    if args.only:
        mutants = [mutant for mutant in mutants if mutant[0] in args.only]
        if len(mutants) != len(args.only):
            sys.exit(f"unknown mutant among {args.only}")
    else:
        mutants = MUTANTS

    survivors = 0
    for name, path, text, replacement in mutants:
        folder = work / name
        if folder.exists():
            shutil.rmtree(folder)
        for part in ("rtl", "tb", "models"):
            shutil.copytree(source / part, folder / part)
        target = folder / path
        original = target.read_text()
        if original.count(text) != 1:
            print(f"FAIL {name}: the text to change is found {original.count(text)} times in {path}")
            survivors += 1
            continue
        target.write_text(original.replace(text, replacement))

        files = folder / "bench.f"
        listed = [folder / "tb/ct_reference.sv", folder / "tb/frondelite_ct_tb.sv"]
        listed += sorted((folder / "rtl").glob("*.v")) + sorted((folder / "models").glob("*.v"))
        files.write_text("".join(f"{item}\n" for item in listed))

        killer = None
        for test in TESTS:
            log = folder / f"{test}.log"
            if not run_test(args.simulate, files, test, log, args.timeout):
                killer = test
                break
        if killer:
            print(f"PASS {name} killed by {killer}: {first_failure(folder / f'{killer}.log')[:160]}")
        else:
            print(f"FAIL {name} survived {', '.join(TESTS)}")
            survivors += 1

    print(f"{len(mutants) - survivors} of {len(mutants)} mutants killed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
