#!/usr/bin/env python3
"""Hand-applied mutant probes for the top's surviving mutants.

Each probe copies the RTL, the model, the bench and tests/ into a folder of its
own under the build folder, applies one scripted edit (each edit must match
exactly once), builds the bench there with tests/run_bench.sh and runs the
named tests. A probe states what it expects: every run passes, or a named run
fails with a named message. The gap probes add a print of every configuration
packet's acceptance cycle to the bench and compare the prints of the clean
design and of mutant 20 over all twelve runs; the drain probe lets the bench's
slave keep its bursts through a core reset and expects the RTL's assertion on a
beat for an idle ID.

Usage: tests/cases/mutants/probes.py BUILD_DIR [--jobs N] [--only NAME,...]
       tests/cases/mutants/probes.py BUILD_DIR --selftest
Exit status 0 only when every probe met its expectation. A probe whose edit
does not match, whose build fails, or whose log lacks a verdict fails.
--selftest runs two probes that must be missed, an edit that matches nowhere
and the clean design expected to fail its axi run, and exits 0 only if both
are reported as missed.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
ALL_RUNS = ["workload", "fit_rate", "latency", "shapes", "config", "axi", "lanes",
            "reset_core", "reset_both", "bist", "bist_reset", "review"]

# Edits of the RTL that stand for a mutant (top numbering of the sign-off draw)
M16 = ("rtl/afc_pass_plan.sv",
       "(step_y_next > TERM_W'(span_y_limit(2) / (PASS_HEIGHT[c] - 1)))",
       "(step_y_next > ((c == 4) ? TERM_W'(155) : TERM_W'(span_y_limit(2) / (PASS_HEIGHT[c] - 1))))")
SPLIT_BAD = ("rtl/afc_pass_plan.sv",
             "(step_y_next > TERM_W'(span_y_limit(2) / (PASS_HEIGHT[c] - 1)))",
             "(step_y_next > ((c == 6) ? TERM_W'(71) : TERM_W'(span_y_limit(2) / (PASS_HEIGHT[c] - 1))))")
M22 = [("rtl/afc_mv_round.sv", "module afc_mv_round (",
        "module afc_mv_round #(parameter int POS_CLIP = 131071) ("),
       ("rtl/afc_mv_round.sv", "mv = 18'sd131071;", "mv = 18'(POS_CLIP);"),
       ("rtl/afc_fill_rowbox.sv", "    afc_mv_round u_round_y (\n      .field (field_y[col]),",
        "    afc_mv_round #(.POS_CLIP(col == 0 ? 131055 : 131071)) u_round_y (\n      .field (field_y[col]),")]
M93 = [("rtl/afc_coal_grant.sv",
        "    if (!rst_n) begin\n      valid_o <= 1'b0;\n      turn <= '0;",
        "    if (load_i) valid_o <= any_grant;\n    if (!rst_n) begin\n      turn <= '0;"),
       ("rtl/afc_coal_grant.sv",
        "      if (load_i) begin\n        valid_o <= any_grant;\n        if (any_grant) begin",
        "      if (load_i) begin\n        if (any_grant) begin")]
M20 = ("rtl/afc_coalescer.sv",
       "    end else if (return_valid) begin\n      return_quiet <= '0;",
       "    end else if (return_valid) begin\n      return_quiet <= 3'd2;")

# Bench edits
STIM_TWO_SLICES = ("tb/afc_tb.sv", "u = make_unit(1, 1024, 256, 3, 6, 10, 0, 48, 0, 48, 0, 48, 1280);",
                   "u = make_unit(1, 1036, 256, 3, 6, 10, 0, 48, 0, 48, 0, 48, 1280);")
GAP_PRINT = [("tb/afc_tb.sv", "  int stray_ars = 0;\n",
              "  int stray_ars = 0;\n  longint probe_last_r = 0;\n"),
             ("tb/afc_tb.sv", "      // command acceptance\n      if (cmd_valid && cmd_ready) begin",
              "      if (m_axi_rvalid && m_axi_rready) probe_last_r = cycle;\n"
              "      if (cmd_valid && cmd_ready && cmd_data[127:126] == KIND_CONFIG) begin\n"
              "        $display(\"PROBE config accepted in cycle %0d, %0d cycles after the last R beat\","
              " cycle, cycle - probe_last_r);\n"
              "      end\n"
              "      // command acceptance\n      if (cmd_valid && cmd_ready) begin")]
DRAIN = [("tb/afc_tb_axi.sv", "  int arready_long_stall = 0;\n",
          "  int arready_long_stall = 0;\n  bit drain_after_reset = 1'b0;\n"),
         ("tb/afc_tb_axi.sv",
          "    if (!rst_n) begin\n      // Drop every burst, because the master forgets its IDs in reset.",
          "    if (!rst_n && drain_after_reset) begin\n      arready <= 1'b0;\n      ar_held = 1'b0;\n"
          "      reset_high_cycles = 0;\n    end else if (!rst_n) begin\n"
          "      // Drop every burst, because the master forgets its IDs in reset."),
         ("tb/afc_tb.sv",
          "    // traffic resumes with a fresh configuration\n",
          "    setup_picture(7680, 4320, 10240);\n    wait_drained(2000, \"configuration\");\n"
          "    traffic(3, 1);\n    while (cmd_queue.size() > 0 || cmd_valid) @(posedge clk);\n"
          "    repeat (60) @(posedge clk);\n    u_axi.drain_after_reset = 1'b1;\n"
          "    start_core_reset(RESET_CYCLES);\n    send_config(16, 10240);\n"
          "    while (!u_axi.idle() || cmd_queue.size() > 0 || cmd_valid) @(posedge clk);\n"
          "    u_axi.drain_after_reset = 1'b0;\n\n"
          "    // traffic resumes with a fresh configuration\n")]

# name, edits, runs, expectation: None for every run passing, else (run, message)
PROBES = [
    ("clean", [], ALL_RUNS, None),
    ("split_bad", [SPLIT_BAD], ["shapes"], ("shapes", r"pass split: 300 beats fetched .* hold 296")),
    ("stimulus_two_slices", [STIM_TWO_SLICES], ["shapes"], ("shapes", r"stimulus: pass split: slice 1 also owns")),
    ("mutant16", [M16], ALL_RUNS, None),
    ("mutant22", M22, ALL_RUNS, None),
    ("mutant93", M93, ALL_RUNS, None),
    ("mutant20", [M20], ALL_RUNS, None),
    ("gap_clean", GAP_PRINT, ALL_RUNS, None),
    ("gap_mutant20", GAP_PRINT + [M20], ALL_RUNS, None),
    ("drain_clean", DRAIN, ["reset_core"], ("reset_core", r"read beat for an idle ID")),
]


def prepare(name, edits, build):
    folder = os.path.join(build, name)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for part in ("rtl", "model", "tb", "tests"):
        shutil.copytree(os.path.join(ROOT, part), os.path.join(folder, part))
    for path, old, new in edits:
        full = os.path.join(folder, path)
        with open(full) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise RuntimeError(f"{name}: edit of {path} matches {text.count(old)} times, not once")
        with open(full, "w") as handle:
            handle.write(text.replace(old, new))
    return folder


def run_probe(probe, build):
    name, edits, runs, expect = probe
    try:
        folder = prepare(name, edits, build)
    except (RuntimeError, OSError) as error:
        return name, False, str(error)
    env = dict(os.environ, AFC_BUILD=os.path.join(folder, "build"))
    result = subprocess.run([os.path.join(folder, "tests", "run_bench.sh")] + runs, cwd=folder, env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "probe.log"), "w") as handle:
        handle.write(result.stdout)
    verdicts = {}
    for line in result.stdout.splitlines():
        found = re.match(r"^(PASS|FAIL)\s+(\S+)", line)
        if found:
            verdicts[found.group(2)] = found.group(1)
    missing = [run for run in runs if run not in verdicts]
    if missing:
        return name, False, f"no verdict for {', '.join(missing)} (see {folder}/probe.log)"
    if expect is None:
        failed = [run for run in runs if verdicts[run] != "PASS"]
        if failed:
            return name, False, f"expected every run to pass, failed: {', '.join(failed)}"
        return name, True, f"{len(runs)} runs passed"
    run, message = expect
    with open(os.path.join(folder, "build", f"{run}.log")) as handle:
        log = handle.read()
    if verdicts[run] != "FAIL":
        return name, False, f"expected {run} to fail, it passed"
    if not re.search(message, log):
        return name, False, f"{run} failed without the expected message /{message}/"
    others = [r for r in runs if r != run and verdicts[r] != "PASS"]
    if others:
        return name, False, f"other runs failed as well: {', '.join(others)}"
    return name, True, f"{run} failed as expected: /{message}/"


def config_prints(build, name, run):
    path = os.path.join(build, name, "build", f"{run}.log")
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if line.startswith("PROBE config accepted")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    if args.selftest:
        bad = [("selftest_no_match", [("rtl/afc_coalescer.sv", "no such text", "")], ["axi"], None),
               ("selftest_wrong_expect", [], ["axi"], ("axi", r"BENCH FAIL"))]
        results = [run_probe(p, build) for p in bad]
        for name, passed, text in results:
            print(f"{'met   ' if passed else 'MISSED'}  {name:22s} {text}")
        caught = not any(passed for _, passed, _ in results)
        print("SELFTEST PASS: both bad probes were missed" if caught else "SELFTEST FAIL")
        return 0 if caught else 1
    chosen = [p for p in PROBES if not args.only or p[0] in args.only.split(",")]
    ok = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda p: run_probe(p, build), chosen))
    for name, passed, text in results:
        print(f"{'met   ' if passed else 'MISSED'}  {name:22s} {text}")
        ok = ok and passed

    # Mutant 20 against the clean design: the same acceptance cycles in every run
    names = [p[0] for p in chosen]
    if "gap_clean" in names and "gap_mutant20" in names:
        gaps = []
        same = True
        for run in ALL_RUNS:
            try:
                clean = config_prints(build, "gap_clean", run)
                mutant = config_prints(build, "gap_mutant20", run)
            except OSError as error:
                print(f"MISSED  gap compare            {error}")
                ok = False
                same = False
                break
            if not clean or clean != mutant:
                print(f"MISSED  gap compare            {run}: {len(clean)} clean and {len(mutant)} "
                      f"mutant acceptances, {'equal' if clean == mutant else 'different'}")
                same = False
            gaps += [int(line.split()[-7]) for line in clean]
        if same:
            print(f"met     gap compare            {len(gaps)} configuration acceptances in the same cycles,"
                  f" shortest gap from an R beat {min(gaps)} cycles")
        ok = ok and same
    print("PROBES PASS" if ok else "PROBES FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
