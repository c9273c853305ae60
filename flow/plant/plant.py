#!/usr/bin/env python3
# ============================================================================
# plant.py
# Planted-fault draw and check harness
# ============================================================================

import argparse
import concurrent.futures
import csv
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SEED = 7321

FIELDS = ["id", "pool", "file", "line", "original", "operator", "mutated", "check",
          "status", "note"]
STATUSES = ["open", "caught", "not built", "line gone", "equivalent"]
LIVE = ("open", "caught")

# ============================================================================
# Files, pools and the check that must catch each fault
# ============================================================================

# First match wins. Probe tops are elaborated to tell a mutant that does not
# build from one that the check catches. A failure counts as a catch only when
# the log holds the pattern, because check-pins goes on to plant faults of its
# own and those can fail on an already mutated LPF.
CHECKS = [
    ("rtl/fft_*.sv",          "rtl",         "test-unit-fft",         ["fft_unit"], ""),
    ("rtl/gain_taper.sv",     "rtl",         "test-unit-gain-delay",  ["gain_taper"], ""),
    ("rtl/delay_sum*.sv",     "rtl",         "test-unit-gain-delay",  ["delay_sum"], ""),
    ("rtl/corner_turn*.sv",   "rtl",         "test-unit-corner-turn", ["corner_turn"], ""),
    ("rtl/table_bank.sv",     "rtl",         "test-unit-gain-delay",  ["delay_sum"], ""),
    ("rtl/eth_*.sv",          "eth",         "test-unit-eth",         ["eth_core"], ""),
    ("rtl/pkt_*.sv",          "eth",         "test-unit-eth",         ["eth_core"], ""),
    ("rtl/reg_engine.sv",     "regs",        "test-unit-regs",        ["reg_engine"], ""),
    ("rtl/table_ctrl.sv",     "regs",        "test-unit-regs",        ["table_ctrl"], ""),
    ("rtl/ping_seq.sv",       "regs",        "test-unit-regs",        ["ping_seq"], ""),
    ("rtl/link_*.sv",         "link",        "test-link-tb",          ["link_rx"], ""),
    ("rtl/beam_*.sv",         "beam",        "test-unit-beam",        ["beam_unit"], ""),
    ("rtl/detect.sv",         "beam",        "test-unit-beam",        ["beam_unit"], ""),
    ("rtl/line_assembly.sv",  "beam",        "test-unit-beam",        ["beam_unit"], ""),
    ("constraints/fls.lpf",   "constraints", "check-pins",            [],
     r"^check-pins: \d+ fault\(s\) in constraints/fls\.lpf$"),
    ("flow/synth.sh",         "flow",        "check-flow",            [], ""),
    ("flow/pnr.sh",           "flow",        "check-flow",            [], ""),
    ("flow/report.py",        "flow",        "check-flow",            [], ""),
    ("mk/flow.mk",            "flow",        "check-flow",            [], ""),
]
POOLS = ("rtl", "eth", "regs", "link", "beam", "constraints", "flow")
SOURCE_DIRECTORIES = ("rtl", "constraints", "flow", "mk")

CHECK_TIMEOUT = 600
COPY_SKIP = {".git", "build", "__pycache__", ".pytest_cache"}


def check_of(path):
    for pattern, pool, target, probes, _ in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return pool, target, probes
    return None


def probes_of(target):
    tops = []
    for _, _, name, probes, _ in CHECKS:
        if name == target:
            tops += [top for top in probes if top not in tops]
    return tops


def signature_of(target):
    return next((pattern for _, _, name, _, pattern in CHECKS if name == target and pattern), "")


# A failing check counts only when its judging step printed a failing verdict.
# Without one, the copy did not build, crashed or timed out.
TALLY_FAILED = r"^\d+ passed, [1-9]\d* failed$"
VERDICTS = {
    "test-unit-fft":         r"^test-unit-fft: \d+ passed, [1-9]\d* failed$|^rw_summary: FAIL",
    "test-unit-gain-delay":  r"^test-unit-gain-delay: \d+ passed, [1-9]\d* failed$|^rw_summary: FAIL"
                             r"|^%Warning-",
    "test-unit-corner-turn": r"^test-unit-corner-turn: \d+ passed, [1-9]\d* failed$|^rw_summary: FAIL",
    "test-unit-eth":         TALLY_FAILED,
    "test-unit-regs":        TALLY_FAILED,
    "test-link-tb":          TALLY_FAILED,
    "test-unit-beam":        r"^test-unit-beam: \d+ passed, [1-9]\d* failed$|^test-unit-beam: FAIL"
                             r"|^rw_summary: FAIL",
    "check-pins":            r"^check-pins: \d+ fault\(s\) in constraints/fls\.lpf$",
    "check-flow":            r"^check-flow: FAIL (?!cannot)|^Result: FAIL$",
}

# Signs of a copy that stopped: a Python traceback, a checker that turned its
# own exception into a one-failure tally, a missing simulation log, and a
# simulator killed by its time-out or by a signal (make prints the exit code
# even where the recipe ignores it).
STOPPED = re.compile(r"Traceback \(most recent call last\)|^(?:test-unit-[a-z-]+: )?0 passed, 1 failed$"
                     r"|FAIL checker stopped|FAIL missing log|check-flow: FAIL cannot"
                     r"|Error (?:124|137|139)\b|Segmentation fault|^Killed$", re.M)


# ============================================================================
# SystemVerilog scanning
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d+\s*'s?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|'s?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d[\d_]*)
  | (?P<ident>[A-Za-z_$][\w$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<op>===|!==|<<<|>>>|\*\*|<=|>=|==|!=|&&|\|\||<<|>>|->|=>|\+\+|--|\+=|-=|\+:|-:|::|'\{|.)
""", re.X)

OPERAND_END = ("ident", "number")

# A changed width in a declaration mostly fails to build or changes nothing,
# so only statements, parameters and instances are drawn.
DECLARATIONS = {"logic", "wire", "reg", "bit", "int", "integer", "input", "output", "inout",
                "function", "task", "module", "import", "genvar", "typedef", "package"}
CLOSERS = (")", "]", "}")


def code_masks(lines):
    """Per line, a list of booleans marking characters outside comments."""
    masks = []
    in_block = False
    for text in lines:
        mask = [False] * len(text)
        index = 0
        in_string = False
        while index < len(text):
            if in_block:
                if text.startswith("*/", index):
                    in_block = False
                    index += 2
                    continue
                index += 1
                continue
            if in_string:
                mask[index] = True
                if text[index] == "\\":
                    if index + 1 < len(text):
                        mask[index + 1] = True
                    index += 2
                    continue
                if text[index] == '"':
                    in_string = False
                index += 1
                continue
            if text.startswith("//", index):
                break
            if text.startswith("/*", index):
                in_block = True
                index += 2
                continue
            if text[index] == '"':
                in_string = True
            mask[index] = True
            index += 1
        masks.append(mask)
    return masks


def tokens_of(text, mask):
    code = "".join(ch if keep else " " for ch, keep in zip(text, mask))
    tokens = []
    for match in TOKEN.finditer(code):
        kind = match.lastgroup
        if kind == "space":
            continue
        tokens.append((kind, match.group(), match.start(), match.end()))
    return tokens


def literal_value(text):
    """Value, width, base and signedness of a literal, or None."""
    match = re.fullmatch(r"(\d+)?\s*'(s?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if match:
        width = int(match.group(1)) if match.group(1) else None
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        return int(match.group(4).replace("_", ""), base), width, match.group(3), match.group(2)
    if re.fullmatch(r"\d[\d_]*", text):
        return int(text.replace("_", "")), None, None, ""
    return None


def format_literal(original, value):
    parsed = literal_value(original)
    _, width, base, signed = parsed
    if base is None:
        return str(value)
    if width:
        value %= 1 << width
    digits = {"b": "b", "o": "o", "d": "d", "h": "X"}[base.lower()]
    body = format(value, digits)
    if base.lower() in "bh" and width:
        size = width if base.lower() == "b" else (width + 3) // 4
        body = body.zfill(size)
    prefix = f"{width}" if width else ""
    return f"{prefix}'{signed}{base}{body}"


def previous_is_operand(tokens, index):
    if index == 0:
        return False
    kind, text, _, _ = tokens[index - 1]
    return kind in OPERAND_END or text in CLOSERS


def operand_extent(tokens, index):
    """End token index (exclusive) of the operand that starts at index."""
    pairs = {"(": ")", "[": "]", "{": "}", "'{": "}"}

    def primary(position):
        if position >= len(tokens):
            return None
        kind, text, _, _ = tokens[position]
        if text in ("-", "+", "~", "!"):
            return primary(position + 1)
        if kind == "number" and position + 1 < len(tokens) and tokens[position + 1][1] == "'":
            position += 1
            kind, text = "cast", "'"
        if text in pairs or kind == "cast":
            if kind == "cast":
                position += 1
                if position >= len(tokens) or tokens[position][1] != "(":
                    return None
            depth = 0
            while position < len(tokens):
                token = tokens[position][1]
                if token in pairs:
                    depth += 1
                elif token in (")", "]", "}"):
                    depth -= 1
                    if depth == 0:
                        return position + 1
                position += 1
            return None
        if kind in ("ident", "number"):
            position += 1
            while position < len(tokens) and tokens[position][1] in ("[", "(", "::", "."):
                if tokens[position][1] in ("::", "."):
                    position += 2
                    continue
                end = primary(position)
                if end is None:
                    return None
                position = end
            return position
        return None

    end = primary(index)
    while end is not None and end < len(tokens) and tokens[end][1] in ("*", "/", "%", "**"):
        end = primary(end + 1)
    return end


# ============================================================================
# Operators
# ============================================================================

# Every operator returns the sites of one line as (start, end, replacement).

COMPARE_SWAP = {"<": ">=", ">=": "<", ">": "<=", "<=": ">", "==": "!=", "!=": "==",
                "===": "!==", "!==": "==="}
IO_TYPE_SWAP = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25",
                "LVTTL33": "LVCMOS25", "LVCMOS18": "LVCMOS33"}


def op_compare_invert(text, tokens, rng):
    sites = []
    depth = 0
    assigned = False
    for _, token, start, end in tokens:
        if token in ("(", "[", "{", "'{"):
            depth += 1
        elif token in CLOSERS:
            depth -= 1
        if token == "<=" and depth == 0 and not assigned:
            assigned = True
            continue
        if token == "=" and depth == 0:
            assigned = True
        if token in COMPARE_SWAP:
            sites.append((start, end, COMPARE_SWAP[token]))
    return sites


def op_add_sub_swap(text, tokens, rng):
    return [(start, end, "-" if token == "+" else "+")
            for _, token, start, end in tokens if token in ("+", "-")]


def op_literal_off_by_one(text, tokens, rng):
    sites = []
    for index, (kind, token, start, end) in enumerate(tokens):
        if kind != "number" or token.startswith("'"):
            continue
        if index + 1 < len(tokens) and tokens[index + 1][1] == "'":
            continue
        parsed = literal_value(token)
        if parsed is None:
            continue
        value = parsed[0]
        step = 1 if value == 0 else rng.choice((1, -1))
        sites.append((start, end, format_literal(token, value + step)))
    return sites


def op_drop_term(text, tokens, rng):
    sites = []
    for index, (kind, token, start, end) in enumerate(tokens):
        if token not in ("+", "-") or not previous_is_operand(tokens, index):
            continue
        stop = operand_extent(tokens, index + 1)
        if stop is None:
            continue
        sites.append((start, tokens[stop - 1][3], ""))
    return sites


def op_round_constant(text, tokens, rng):
    sites = []
    for index, (kind, token, start, end) in enumerate(tokens):
        if kind != "number" or index == 0 or tokens[index - 1][1] != "+":
            continue
        parsed = literal_value(token)
        if parsed is None:
            continue
        value = parsed[0]
        if value >= 2 and value & (value - 1) == 0:
            sites.append((start, end, format_literal(token, value - 1)))
    return sites


def op_concat_swap(text, tokens, rng):
    sites = []
    for index, (kind, token, start, end) in enumerate(tokens):
        if token != "{":
            continue
        if previous_is_operand(tokens, index) and tokens[index - 1][1] != ")":
            continue
        elements = []
        depth = 0
        first = index + 1
        replication = False
        for position in range(index + 1, len(tokens)):
            inner = tokens[position][1]
            if inner in ("(", "[", "{", "'{"):
                if inner == "{" and depth == 0 and position > first:
                    replication = True
                depth += 1
            elif inner in CLOSERS:
                if depth == 0:
                    elements.append((first, position))
                    break
                depth -= 1
            elif inner == "," and depth == 0:
                elements.append((first, position))
                first = position + 1
        else:
            continue
        if replication or len(elements) < 2 or any(left >= right for left, right in elements):
            continue
        for left, right in zip(elements, elements[1:]):
            left_text = text[tokens[left[0]][2]:tokens[left[1] - 1][3]]
            right_text = text[tokens[right[0]][2]:tokens[right[1] - 1][3]]
            if left_text == right_text:
                continue
            span_start = tokens[left[0]][2]
            span_end = tokens[right[1] - 1][3]
            between = text[tokens[left[1] - 1][3]:tokens[right[0]][2]]
            sites.append((span_start, span_end, right_text + between + left_text))
    return sites


def op_stuck_at(text, tokens, rng):
    sites = []
    for index, (kind, token, start, end) in enumerate(tokens):
        if token != "if" or index + 1 >= len(tokens) or tokens[index + 1][1] != "(":
            continue
        stop = operand_extent(tokens, index + 1)
        if stop is None:
            continue
        sites.append((tokens[index + 1][2], tokens[stop - 1][3], rng.choice(("(1'b1)", "(1'b0)"))))
    return sites


# ---- Constraints ----

BGA_ROWS = ["A", "B", "C", "D", "E", "F", "G", "H", "J", "K", "L", "M", "N", "P", "R", "T",
            "U", "V", "W", "Y", "AA", "AB", "AC", "AD", "AE", "AF"]


def op_locate_neighbour(text, context, rng):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', text)
    if not match:
        return []
    row, column = match.group(1), int(match.group(2))
    if row not in BGA_ROWS:
        return []
    position = BGA_ROWS.index(row)
    candidates = []
    for step_row, step_column in ((0, -1), (0, 1), (-1, 0), (1, 0)):
        if not 0 <= position + step_row < len(BGA_ROWS):
            continue
        ball = f"{BGA_ROWS[position + step_row]}{column + step_column}"
        if ball in context["balls"] and ball not in context["taken"]:
            candidates.append(ball)
    return [(match.start(1), match.end(2), ball) for ball in candidates]


def op_io_type_change(text, context, rng):
    match = re.search(r"IO_TYPE=(\w+)", text)
    if not match or match.group(1) not in IO_TYPE_SWAP:
        return []
    return [(match.start(1), match.end(1), IO_TYPE_SWAP[match.group(1)])]


def op_frequency_change(text, context, rng):
    match = re.search(r"FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)", text)
    if not match:
        return []
    value = float(match.group(1)) / 2
    return [(match.start(1), match.end(1), f"{value:g}")]


def op_remove_line(text, context, rng):
    return [(0, len(text), "")]


# ---- Flow settings ----

FLOW_TOOLS = re.compile(r"nextpnr-ecp5|ecppack|yosys|read_slang|hierarchy|synth_ecp5|--\w")
OPTION = re.compile(r"(?<![\w$-])(--?[A-Za-z][\w-]*)((?:\s+|=)(?!-|\\)[^\s\\;]+)?")


def op_drop_argument(text, context, rng):
    """One option of a tool command is removed with its value."""
    if not FLOW_TOOLS.search(text):
        return []
    sites = []
    for match in OPTION.finditer(text):
        start, end = match.start(), match.end()
        if text[:start].strip():
            while text[start - 1] == " ":
                start -= 1
        else:
            while end < len(text) and text[end] == " ":
                end += 1
        sites.append((start, end, ""))
    return sites


def op_value_change(text, context, rng):
    """A number given to a tool (speed grade, seed, clock target) moves by one."""
    sites = []
    for match in re.finditer(r"(?:--speed\s+|--seed\s+|\?=\s*|:)(\d+)(?=[\s'\"]|$)", text):
        value = int(match.group(1))
        for changed in (value - 1, value + 1):
            if changed >= 0:
                sites.append((match.start(1), match.end(1), str(changed)))
    return sites


def op_threshold_invert(text, context, rng):
    """A comparison of a report threshold is inverted."""
    tokens = tokens_of(text, [True] * len(text))
    return [(start, end, COMPARE_SWAP[token]) for _, token, start, end in tokens
            if token in COMPARE_SWAP]


SV_OPERATORS = {
    "compare_invert":     op_compare_invert,
    "add_sub_swap":       op_add_sub_swap,
    "literal_off_by_one": op_literal_off_by_one,
    "drop_term":          op_drop_term,
    "round_constant":     op_round_constant,
    "concat_swap":        op_concat_swap,
    "stuck_at":           op_stuck_at,
}

FLOW_OPERATORS = {
    "drop_argument":      op_drop_argument,
    "value_change":       op_value_change,
    "threshold_invert":   op_threshold_invert,
}

LPF_OPERATORS = {
    "locate_neighbour":   op_locate_neighbour,
    "io_type_change":     op_io_type_change,
    "frequency_change":   op_frequency_change,
    "remove_line":        op_remove_line,
}


# ============================================================================
# Draw
# ============================================================================

def lpf_context(lines):
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    import pins

    balls = pins.load_package()
    taken = set()
    for line in lines:
        match = re.search(r'SITE\s+"(\w+)"', line)
        if match and not line.lstrip().startswith("#"):
            taken.add(match.group(1))
            taken.add(balls.get(match.group(1), {}).get("complement", ""))
    return {"balls": balls, "taken": taken}


def candidates_of(path, rng):
    """Every line of a file with the operators that apply to it."""
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    counts = {}
    for line in lines:
        counts[line] = counts.get(line, 0) + 1

    found = []
    if path.endswith(".lpf"):
        context = lpf_context(lines)
        for number, line in enumerate(lines, 1):
            statement = line.split("#")[0].strip()
            if not statement or counts[line] > 1:
                continue
            operators = {}
            for name, operator in LPF_OPERATORS.items():
                sites = operator(line, context, rng)
                if sites:
                    operators[name] = sites
            if operators:
                found.append((number, line, operators))
        return found

    if not path.endswith(".sv"):
        for number, line in flow_lines(path, lines):
            if counts[line] > 1:
                continue
            operators = {}
            for name, operator in FLOW_OPERATORS.items():
                if (name == "threshold_invert") != path.endswith(".py"):
                    continue
                sites = [site for site in operator(line, {}, rng) if apply_site(line, site) != line]
                if sites:
                    operators[name] = sites
            if operators:
                found.append((number, line, operators))
        return found

    masks = code_masks(lines)
    for number, (line, mask) in enumerate(zip(lines, masks), 1):
        tokens = tokens_of(line, mask)
        if not tokens or counts[line] > 1 or tokens[0][1] in DECLARATIONS:
            continue
        operators = {}
        for name, operator in SV_OPERATORS.items():
            sites = [site for site in operator(line, tokens, rng) if apply_site(line, site) != line]
            if sites:
                operators[name] = sites
        if operators:
            found.append((number, line, operators))
    return found


def apply_site(line, site):
    start, end, replacement = site
    return line[:start] + replacement + line[end:]


# Lines of mk/flow.mk that check-flow runs: the clock and seed settings and the
# I/O shell recipes. The whole-device recipes run only outside CI.
FLOW_MK_VARIABLES = ("FLOW_LPF", "FLOW_CLOCKS", "PNR_SEED", "FLOW_PNR_INPUTS")


def flow_lines(path, lines):
    """Numbered code lines of a flow file that the flow check runs."""
    chosen = []
    in_scope = False
    continued = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continued = False
            if path.endswith(".mk") and "I/O shell with a counter core" in line:
                in_scope = True
            elif path.endswith(".mk") and "I/O shell testbench" in line:
                in_scope = False
            continue
        if path.endswith(".mk"):
            variable = line.split()[0] in FLOW_MK_VARIABLES
            if in_scope or variable or continued:
                chosen.append((number, line))
            continued = (variable or continued) and line.endswith("\\")
            continue
        if not stripped.startswith("if __name__"):
            chosen.append((number, line))
    return chosen


def make_variable(name, directory=ROOT):
    command = ["make", "-s", "--no-print-directory", "-f", "Makefile",
               "--eval", f"plant-print-variable: ; @echo $({name})", "plant-print-variable"]
    result = subprocess.run(command, cwd=directory, env=clean_environment(),
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"plant: cannot read {name} from the Makefile: {result.stderr.strip()}")
    return result.stdout.split()


def pool_files(pool, targets):
    files = []
    for directory in SOURCE_DIRECTORIES:
        for name in sorted(os.listdir(os.path.join(ROOT, directory))):
            path = f"{directory}/{name}"
            found = check_of(path)
            if found and found[0] == pool and found[1] in targets:
                files.append((path, found[1]))
    return files


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows]
    return f"P{max(numbers, default=0) + 1:02d}"


def cmd_draw(args):
    rows = read_table(args.table)
    tests = set(make_variable("TEST_TARGETS"))
    targets = {target for _, _, target, _, _ in CHECKS if target in tests}
    if args.check:
        targets &= set(args.check)

    # Only checks that pass on the unmutated tree can judge a fault
    work = os.path.abspath(args.work)
    source = snapshot(work)
    clean = run_clean(source, work, sorted(targets), args.jobs)
    for target, (passed, seconds, log) in sorted(clean.items()):
        print(f"clean   {target:24} {'passes' if passed else 'FAILS, not drawn from'} ({seconds:.0f} s)")
    targets = {target for target, (passed, _, _) in clean.items() if passed}

    files = pool_files(args.pool, targets)
    if not files:
        sys.exit(f"plant: no file of pool {args.pool} has a check that runs and passes")

    for _ in range(args.count):
        row_id = next_id(rows)
        rng = random.Random(f"{SEED}:{row_id}")
        choices = []
        for path, target in files:
            for number, line, operators in candidates_of(path, rng):
                choices.append((path, target, number, line, operators))
        path, target, number, line, operators = rng.choice(choices)
        operator = rng.choice(sorted(operators))
        mutated = apply_site(line, rng.choice(operators[operator]))
        row = {"id": row_id, "pool": args.pool, "file": path, "line": str(number),
               "original": line, "operator": operator, "mutated": mutated, "check": target,
               "status": "open", "note": ""}
        rows.append(row)
        print(f"drawn   {row_id} {path}:{number} {operator} -> {target}")
    write_table(args.out or args.table, rows)
    print(f"table with the new rows written to {args.out or args.table}")
    return 0


# ============================================================================
# Table
# ============================================================================

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            sys.exit(f"plant: {path} columns are {reader.fieldnames}, expected {FIELDS}")
        rows = list(reader)
    for row in rows:
        if row["status"] not in STATUSES:
            sys.exit(f"plant: {path} row {row['id']}: unknown status {row['status']!r}")
    return rows


def write_table(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def cmd_mark(args):
    rows = read_table(args.table)
    for row in rows:
        if row["id"] == args.id:
            if row["status"] not in LIVE:
                sys.exit(f"plant: {args.id} has left the table ({row['status']}) and stays so")
            if args.status == "equivalent" and not args.note:
                sys.exit("plant: an equivalent fault needs a note that shows why")
            row["status"] = args.status
            if args.note:
                row["note"] = args.note
            write_table(args.table, rows)
            return 0
    sys.exit(f"plant: no row {args.id} in {args.table}")


# ============================================================================
# Copies and checks
# ============================================================================

def clean_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKE_TERMOUT",
                 "MAKE_TERMERR"):
        environment.pop(name, None)
    environment["TMPDIR"] = "/tmp"
    return environment


def snapshot(work):
    """Copy the tree once, so that every row sees the same sources."""
    source = os.path.join(work, "source")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(work, exist_ok=True)

    def skip(directory, names):
        return [name for name in names
                if name in COPY_SKIP or os.path.join(directory, name) == work]

    shutil.copytree(ROOT, source, ignore=skip, symlinks=True)
    return source


def copy_tree(source, destination):
    shutil.rmtree(destination, ignore_errors=True)
    shutil.copytree(source, destination, symlinks=True)


def run_check(tree, target, log_path):
    """Run one make target in a copy. Returns (exit code or None on time-out, seconds)."""
    command = ["make", "--no-print-directory", "BUILD=out", f"PYTHON={sys.executable}", target]
    began = time.monotonic()
    with open(log_path, "w") as log:
        log.write(f"$ cd {tree} && {' '.join(command)}\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=tree, env=clean_environment(), stdout=log,
                                    stderr=subprocess.STDOUT, timeout=CHECK_TIMEOUT,
                                    start_new_session=True)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.monotonic() - began


def read_log(log_path):
    with open(log_path) as handle:
        return handle.read()


def run_clean(source, work, targets, jobs):
    results = {}

    def one(target):
        tree = os.path.join(work, "clean", target)
        copy_tree(source, tree)
        log_path = os.path.join(tree, "plant.log")
        code, seconds = run_check(tree, target, log_path)
        return target, (code == 0, seconds, log_path)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for target, result in pool.map(one, targets):
            results[target] = result
    return results


def locate_line(lines, row):
    """Index of the row's original line, following it if it has moved."""
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1] == row["original"]:
        return number - 1
    matches = [index for index, line in enumerate(lines) if line == row["original"]]
    if not matches:
        return None
    return min(matches, key=lambda index: abs(index + 1 - number))


def probe_build(tree, row):
    """Empty string when the mutant builds, else the reason it does not."""
    if row["file"].endswith(".lpf"):
        command = [sys.executable, "-c", "import sys; sys.path.insert(0, 'flow'); import pins; "
                   f"pins.read_lpf({row['file']!r})"]
        result = subprocess.run(command, cwd=tree, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            last = result.stdout.strip().splitlines()[-1:] or [""]
            return f"LPF does not parse: {last[0]}"
        return ""

    if row["pool"] == "flow":
        if row["file"].endswith(".py"):
            command = [sys.executable, "-m", "py_compile", row["file"]]
        elif row["file"].endswith(".sh"):
            command = ["sh", "-n", row["file"]]
        else:
            command = ["make", "-n", "--no-print-directory", "BUILD=out", row["check"]]
        result = subprocess.run(command, cwd=tree, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, env=clean_environment())
        if result.returncode != 0:
            last = result.stdout.strip().splitlines()[-1:] or [""]
            return f"{row['file']} does not parse: {last[0]}"
        return ""

    for top in probes_of(row["check"]):
        command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timing",
                   "-y", "rtl", "-y", "sim/ecp5", "+libext+.sv+.v", "rtl/fls_pkg.sv",
                   "rtl/eth_pkg.sv", f"rtl/{top}.sv", "--top-module", top]
        result = subprocess.run(command, cwd=tree, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            first = next((line for line in result.stdout.splitlines() if "%Error" in line), "")
            return f"{top} does not elaborate: {first.strip()}"
    return ""


def judge(row, source, work, clean):
    """Verdict of one row: (counted as passed, verdict word, detail)."""
    tree = os.path.join(work, row["id"])
    copy_tree(source, tree)

    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return False, "LINE GONE", f"{row['file']} no longer exists"
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = locate_line(lines, row)
    if index is None:
        return False, "LINE GONE", "original text not found, mark line gone and draw another"
    moved = "" if index + 1 == int(row["line"]) else f", now at line {index + 1}"
    lines[index] = row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))

    reason = probe_build(tree, row)
    if reason:
        return False, "NOT BUILT", f"{reason}; mark not built and draw another"

    passed_clean, _, clean_log = clean.get(row["check"], (False, 0, ""))
    if not passed_clean:
        return False, "NO CHECK", f"{row['check']} does not pass on the clean tree ({clean_log})"

    breakage = row.get("break")
    if breakage:
        with open(os.path.join(tree, breakage[0]), "w") as handle:
            handle.write(breakage[1])

    log_path = os.path.join(tree, "plant.log")
    code, seconds = run_check(tree, row["check"], log_path)
    if code is None:
        return False, "NO VERDICT", f"{row['check']} timed out after {CHECK_TIMEOUT} s ({log_path})"
    log = read_log(log_path)
    if "No rule to make target" in log:
        return False, "NO CHECK", f"{row['check']} has no rule in the copy"
    if code == 0:
        return False, "NOT CAUGHT", f"{row['check']} passed on the mutant ({seconds:.0f} s{moved})"
    stopped = STOPPED.search(log)
    if stopped:
        return False, "NO VERDICT", (f"{row['check']} stopped ({stopped.group(0)!r}), not a verdict "
                                     f"of the check ({log_path})")
    if not re.search(VERDICTS.get(row["check"], r"(?!)"), log, re.M):
        return False, "NO VERDICT", (f"{row['check']} failed with exit {code} before its verdict, so the "
                                     f"copy did not build or run; if the mutant stops the build or flow, "
                                     f"mark it not built and draw another ({log_path})")
    signature = signature_of(row["check"])
    if signature and not re.search(signature, log, re.M):
        return False, "NOT CAUGHT", (f"{row['check']} failed, but not in the step that judges "
                                     f"this file ({log_path})")
    return True, "caught", f"{row['check']} failed with exit {code} ({seconds:.0f} s{moved})"


# ============================================================================
# Run
# ============================================================================

def harness_rows(rows):
    """Bad rows that the harness itself must reject."""
    base = next((row for row in rows if row["status"] in LIVE and row["pool"] == "constraints"),
                next((row for row in rows if row["status"] in LIVE), None))
    if base is None:
        return []
    no_op = dict(base, id="H1", mutated=base["original"], operator="no_op")
    gone = dict(base, id="H2", original=base["original"] + " plant-missing-text",
                mutated=base["mutated"], operator="line_gone")
    broken = dict(base, id="H3", mutated=base["original"] + " ) ;", operator="unparsable")
    rows = [(no_op, "NOT CAUGHT"), (gone, "LINE GONE"), (broken, "NOT BUILT")]

    # A copy whose port elaboration stops must give no verdict, never a catch
    if base["check"] == "check-pins":
        stopped = dict(no_op, id="H4", operator="stopped_copy",
                       **{"break": ("flow/elaborate.sh", "#!/bin/sh\nexit 3\n")})
        rows.append((stopped, "NO VERDICT"))
    return rows


def cmd_run(args):
    rows = read_table(args.table)
    live = [row for row in rows if row["status"] in LIVE]
    work = os.path.abspath(args.work)
    began = time.monotonic()
    failures = []

    if len(live) < 3:
        failures.append(f"only {len(live)} live rows, at least 3 are needed")
    if not any(row["pool"] in ("constraints", "flow") for row in live):
        failures.append("no live row in the constraints or flow settings")

    source = snapshot(work)
    targets = sorted({row["check"] for row in live})
    clean = run_clean(source, work, targets, args.jobs)
    for target in targets:
        passed, seconds, log_path = clean[target]
        print(f"clean  {target:24} {'passes' if passed else 'FAILS'} ({seconds:.0f} s)")
        if not passed:
            failures.append(f"{target} fails on the clean tree, see {log_path}")

    selfcheck = harness_rows(rows) if args.selfcheck else []
    jobs = [(row, None) for row in live] + selfcheck
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lambda job: judge(job[0], source, work, clean), jobs))

    passed = failed = 0
    results = []
    for row in rows:
        if row["status"] not in LIVE:
            print(f"{row['id']:4} left   {row['file']}:{row['line']} {row['operator']} ({row['status']})")
    for (row, expected), (ok, word, detail) in zip(jobs, verdicts):
        where = f"{row['file']}:{row['line']}"
        if expected is None:
            passed += ok
            failed += not ok
            print(f"{row['id']:4} {word:10} {where:28} {row['operator']:18} {detail}")
            results.append((row["id"], word, detail))
        else:
            good = word == expected
            print(f"{row['id']:4} harness {'rejects' if good else 'ACCEPTS'} {row['operator']} row "
                  f"({word}, expected {expected})")
            if not good:
                failures.append(f"harness row {row['id']} gave {word}, expected {expected}")

    with open(os.path.join(work, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["id", "verdict", "detail"])
        writer.writerows(results)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"test-plant: {passed} passed, {failed} failed ({time.monotonic() - began:.0f} s)")
    return 0 if failed == 0 and not failures else 1


def main():
    parser = argparse.ArgumentParser(prog="plant.py")
    sub = parser.add_subparsers(dest="command", required=True)

    draw = sub.add_parser("draw", help="append rows drawn with the fixed seed")
    draw.add_argument("--table", required=True)
    draw.add_argument("--out", help="write the longer table here instead of over --table")
    draw.add_argument("--work", required=True)
    draw.add_argument("--pool", choices=POOLS, required=True)
    draw.add_argument("--count", type=int, default=1)
    draw.add_argument("--check", action="append", help="draw only for this make target")
    draw.add_argument("--jobs", type=int, default=4)

    run = sub.add_parser("run", help="plant every live row in a copy and run its check")
    run.add_argument("--table", required=True)
    run.add_argument("--work", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--selfcheck", action="store_true")

    mark = sub.add_parser("mark", help="set the status of a row")
    mark.add_argument("--table", required=True)
    mark.add_argument("id")
    mark.add_argument("status", choices=STATUSES[1:])
    mark.add_argument("--note", default="")

    args = parser.parse_args()
    return {"draw": cmd_draw, "run": cmd_run, "mark": cmd_mark}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
