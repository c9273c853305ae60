#!/usr/bin/env python3
# ============================================================================
# regs_faults.py
# Broken RTL copies that the register unit testbench must catch
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

SOURCES = ("fls_pkg.sv", "sync_bit.sv", "reg_engine.sv", "table_ctrl.sv", "ping_seq.sv")

# ============================================================================
# Faults
# ============================================================================

FAULTS = [
    ("window_rule", "reg_engine.sv",
     "seq_ahead     <= seq_delta < 16'h8000;",
     "seq_ahead     <= 1'b1;"),
    ("repeat_not_stored", "reg_engine.sv",
     "          end else if (seq_same) begin\n            send_index <= '0;\n"
     "            send_hold  <= 1'b0;\n            state      <= S_SEND_STORED;",
     "          end else if (seq_same) begin\n            send_index <= '0;\n"
     "            send_hold  <= 1'b0;\n            state      <= S_SEND_HEADER;"),
    ("valid_kept_in_reset", "reg_engine.sv",
     "      last_valid    <= 1'b0;", "      last_valid    <= 1'b1;"),
    ("length_unchecked", "reg_engine.sv",
     "length_ok     <= {1'b0, byte_count} == {req_words, 3'd0};", "length_ok     <= 1'b1;"),
    ("open_with_ops", "reg_engine.sv",
     "\n                     && !(req_open && req_ops != 8'd0);", ";"),
    ("session_not_drawn", "reg_engine.sv",
     "session <= session_next;", "session <= session;"),
    ("commit_lock_ignored", "reg_engine.sv",
     "assign plain_busy = (check_lock && tbl_lock)\n                      || ",
     "assign plain_busy = "),
    ("timeout_done", "reg_engine.sv",
     "            op_status <= OP_NO_ADDR;\n            state     <= S_STORE;",
     "            op_status <= OP_DONE;\n            state     <= S_STORE;"),
    ("bus_address_late", "reg_engine.sv",
     "      cfg_addr  <= op_addr;", "      if (state == S_EXECUTE) cfg_addr <= op_addr;"),
    ("status_not_failed", "reg_engine.sv",
     "header_status <= any_failed ? STATUS_FAILED : 8'd0;", "header_status <= 8'd0;"),
    ("stored_reply_hangs", "reg_engine.sv",
     "          end else if (ram_wait == 2'd1) begin\n            rep_valid <= 1'b1;",
     "          end else if (ram_wait == 2'd1) begin\n            rep_valid <= 1'b0;"),
    ("armed_at_commit", "table_ctrl.sv",
     "        r_start      <= 1'b1;", "        r_start      <= 1'b1;\n        commit_armed <= 1'b1;"),
    ("busy_ignores_copy_back", "table_ctrl.sv",
     "if (commit_busy && token_landed && !any_swap_busy) begin",
     "if (commit_busy && token_landed) begin"),
    ("busy_ends_when_armed", "table_ctrl.sv",
     "        commit_armed <= 1'b1;\n      end",
     "        commit_armed <= 1'b1;\n        commit_busy  <= 1'b0;\n      end"),
    ("lock_ignores_clear", "table_ctrl.sv",
     "assign tbl_lock      = commit_busy || clearing;", "assign tbl_lock      = commit_busy;"),
    ("lock_open_during_r", "table_ctrl.sv",
     "assign tbl_lock      = commit_busy || clearing;",
     "assign tbl_lock      = (commit_busy && !r_running) || clearing;"),
    ("valid_at_token", "table_ctrl.sv",
     "        table_identity <= table_identity + 16'd1;",
     "        table_identity <= table_identity + 16'd1;\n        tables_valid   <= 1'b1;"),
    ("ping_while_invalid", "ping_seq.sv",
     "assign ping_now   = boundary && tables_valid &&", "assign ping_now   = boundary &&"),
    ("trigger_39_cycles", "ping_seq.sv",
     "trigger_count   <= 6'(CYCLES_PER_SAMPLE);", "trigger_count   <= 6'(CYCLES_PER_SAMPLE - 1);"),
    ("transition_four_hops", "ping_seq.sv",
     "transition_left <= 3'd4;", "transition_left <= 3'd3;"),
    ("history_four_blocks", "ping_seq.sv",
     "localparam int HISTORY = 5;", "localparam int HISTORY = 4;"),
    ("ping_number_from_zero", "ping_seq.sv",
     "hop_ping        <= ping_number + 32'd1;", "hop_ping        <= ping_number;"),
    ("period_one_short", "ping_seq.sv",
     "17'(hops_since_ping) + 17'd1 >= 17'(ping_period)",
     "17'(hops_since_ping) + 17'd2 >= 17'(ping_period)"),
    ("token_without_armed", "ping_seq.sv",
     "assign take_now   = boundary && commit_armed &&", "assign take_now   = boundary &&"),
]

# Log faults for the checker alone: name, pattern, replacement (first match)
LOG_FAULTS = [
    ("reply_byte", r"^(REP \d+ 5250..)00", r"\g<1>04"),
    ("descriptor_flags", r"^(DESC \d+ \d+ \d+ \d+ \d+ \w\w\w)[1-9a-f]$", r"\g<1>0"),
    ("bus_count", r"^BUS 1$", "BUS 2"),
    ("summary_missing", r"^SUMMARY.*$", ""),
]

# ============================================================================
# Runs
# ============================================================================

def plant(source_dir, target_dir, edits):
    target_dir.mkdir(parents=True, exist_ok=True)
    for name in SOURCES:
        shutil.copy(source_dir / name, target_dir / name)
    for name, old, new in edits:
        path = target_dir / name
        text = path.read_text()
        if text.count(old) != 1:
            raise RuntimeError(f"{name}: pattern found {text.count(old)} times: {old[:60]!r}")
        path.write_text(text.replace(old, new))


def run(root, rtl_dir, out_dir, python):
    obj = out_dir / "obj"
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O0",
             "--top-module", "tb_regs_unit", "-Mdir", str(obj), "-o", "tb_regs_unit"]
    build += [str(rtl_dir / name) for name in SOURCES] + [str(root / "tb/unit/regs/tb_regs_unit.sv")]
    with open(out_dir / "build.log", "w") as log:
        if subprocess.run(build, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode:
            return None, "build failed"
    with open(out_dir / "run.log", "w") as log:
        try:
            subprocess.run([str(obj / "tb_regs_unit"), f"+log={out_dir / 'sim.log'}"], cwd=root,
                           stdout=log, stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            pass
    return check(root, out_dir / "sim.log", out_dir / "run.log", python)


def check(root, sim_log, run_log, python):
    result = subprocess.run([python, str(root / "tb/unit/regs/regs_check.py"), "--log", str(sim_log),
                             "--run", str(run_log)], cwd=root, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    return result.returncode, failures[:3] + lines[-1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parents[3]
    out = pathlib.Path(args.out).resolve()
    # Faults are planted in a copy of the RTL, which must pass on its own first.
    base = out / "clean"
    plant(root / "rtl", base / "rtl", [])
    for name, file, old, new in FAULTS:
        plant(base / "rtl", out / name / "rtl", [(file, old, new)])

    jobs = [("clean", base)] + [(name, out / name) for name, *_ in FAULTS]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip([name for name, _ in jobs],
                           pool.map(lambda job: run(root, job[1] / "rtl", job[1], args.python), jobs)))

    missed = []
    code, lines = results["clean"]
    print(f"clean copy     exit {code}: {lines[-1] if lines else ''}")
    if code != 0:
        missed.append("clean copy does not pass")
    for name, *_ in FAULTS:
        code, lines = results[name]
        caught = code not in (0, None)
        print(f"{name:24s} {'caught' if caught else 'MISSED'}")
        for line in lines:
            print(f"    {line}")
        if not caught:
            missed.append(name)

    # Checker alone, on edited copies of the clean run's log
    clean = (base / "sim.log").read_text().splitlines()
    for name, pattern, replacement in LOG_FAULTS:
        edited, done = [], False
        for line in clean:
            if not done and re.search(pattern, line):
                line = re.sub(pattern, replacement, line)
                done = True
            edited.append(line)
        path = out / f"log_{name}.log"
        path.write_text("\n".join(edited) + "\n")
        code, lines = check(root, path, base / "run.log", args.python)
        caught = done and code != 0
        print(f"log_{name:20s} {'caught' if caught else 'MISSED'}")
        for line in lines:
            print(f"    {line}")
        if not caught:
            missed.append(f"log_{name}")

    print(f"{len(FAULTS) + len(LOG_FAULTS) - len([m for m in missed if m != 'clean copy does not pass'])}"
          f" of {len(FAULTS) + len(LOG_FAULTS)} faults caught")
    if missed:
        print("not caught: " + ", ".join(missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
