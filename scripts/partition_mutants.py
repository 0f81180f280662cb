#!/usr/bin/env python3
# ============================================================================
# partition_mutants.py : source mutants of a partition under the tile bench
# ============================================================================
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MODELS = ["model/macros/fakeregfile_64x64.v", "model/macros/fakeram7_256x32.v", "model/cells/asap7_cells.v"]
TILE_DESIGN = "signoff/designs/router_tile.json"
SELECT = "mutant_select"
SUFFIX = "_mutant"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "always",
            "initial", "begin", "end", "if", "else", "case", "casez", "casex", "endcase", "default",
            "for", "generate", "endgenerate", "localparam", "parameter", "integer", "genvar",
            "function", "endfunction", "task", "endtask", "posedge", "negedge", "or", "signed"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_][\w$]*|\$[A-Za-z_]\w*)
  | (?P<operator><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|~&|~\||~\^|\^~|\+:|-:|\*\*|[-+*/%&|^~!<>=?:;,.#@()\[\]{}])
""", re.X)
SWAPS = {"==": "!=", "!=": "==", "&&": "||", "||": "&&", "<": "<=", "<=": "<", ">": ">=", ">=": ">",
         "&": "|", "|": "&", "^": "~^", "+": "-", "-": "+"}
BINARY_ONLY = {"&", "|", "^", "+", "-"}


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{what} {path} is missing ({error.strerror})")


# ----------------------------------------------------------------------------
# Tokens of a source file
# ----------------------------------------------------------------------------
# Comments are blanked to spaces so that every offset stays that of the file.
def blank_comments(text):
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"/\*.*?\*/|//[^\n]*|\"(?:\\.|[^\"\\])*\"", spaces, text, flags=re.S)


def tokens_of(text, path):
    blanked = blank_comments(text)
    tokens = []
    position = 0
    while position < len(blanked):
        match = TOKEN.match(blanked, position)
        if not match:
            line = blanked.count("\n", 0, position) + 1
            fail(f"{path}:{line}: character '{blanked[position]}' not read")
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(0), match.start(), match.end()))
        position = match.end()
    return tokens


# ----------------------------------------------------------------------------
# Sites: right-hand sides of assignments and if conditions
# ----------------------------------------------------------------------------
def find_sites(tokens):
    """(kind, first token, end token, left-hand names) of each site."""
    sites = []
    depth = 0
    bracket = 0
    opener = []
    start = 0
    in_function = False
    index = 0
    while index < len(tokens):
        kind, text, _, _ = tokens[index]
        if text in ("function", "task"):
            in_function = True
        elif text in ("endfunction", "endtask"):
            in_function = False
            start = index + 1
        if text == "(":
            opener.append(tokens[index - 1][1] if index else "")
            depth += 1
        elif text == ")":
            depth -= 1
            keyword = opener.pop() if opener else ""
            if depth == 0 and keyword in ("if", "for", "@", "case", "casez", "casex", "while"):
                start = index + 1
        elif text in "[{":
            bracket += 1
        elif text in "]}":
            bracket -= 1
        elif depth == 0 and bracket == 0 and (text in (";", "begin", "end", "else", "assign", "endcase")
                                              or (text == ":" and not in_function)):
            start = index + 1
            if text == "begin" and index + 2 < len(tokens) and tokens[index + 1][1] == ":":
                start = index + 3
        elif depth == 0 and bracket == 0 and text in ("=", "<=") and not in_function:
            head = tokens[start:index]
            if head and valid_target(head):
                end = index + 1
                while end < len(tokens) and tokens[end][1] != ";":
                    end += 1
                if end == len(tokens):
                    break
                names = [token[1] for token in head if token[0] == "name"]
                sites.append(("assign", index + 1, end, names[:1]))
                index = end
                start = end + 1
                continue
        if text == "if" and not in_function and index + 1 < len(tokens) and tokens[index + 1][1] == "(":
            level = 0
            for close in range(index + 1, len(tokens)):
                if tokens[close][1] == "(":
                    level += 1
                elif tokens[close][1] == ")":
                    level -= 1
                    if level == 0:
                        sites.append(("if", index + 2, close, []))
                        break
        index += 1
    return sites


# A generate if must stay constant, so a condition of parameters and genvars
# alone takes no mutant.
def constant_condition(text, tokens, site):
    if site[0] != "if":
        return False
    constants = set(re.findall(r"\b(?:parameter|localparam)\s+(?:\[[^\]]*\]\s*)?(\w+)", text))
    for names in re.findall(r"\bgenvar\s+([\w\s,]+);", text):
        constants |= {name.strip() for name in names.split(",")}
    names = {token[1] for token in tokens[site[1]:site[2]] if token[0] == "name"}
    return names <= constants


def valid_target(head):
    if head[0][0] != "name" and head[0][1] != "{":
        return False
    level = 0
    for kind, text, _, _ in head:
        if kind == "name" and text in KEYWORDS:
            return False
        if text in "[{":
            level += 1
        elif text in "]}":
            level -= 1
        elif level == 0 and kind == "operator" and text not in (",", "."):
            return False
    return True


# ----------------------------------------------------------------------------
# Mutants of a site
# ----------------------------------------------------------------------------
def site_mutants(tokens, site):
    kind, first, end, names = site
    mutants = []
    if kind == "if":
        mutants.append(("negate", first, end, "condition inverted"))
    counter = bool(names) and any(token[1] == names[0] for token in tokens[first:end]) \
        and any(token[1] in ("+", "-") for token in tokens[first:end])
    bracket = 0
    for index in range(first, end):
        token_kind, text, _, _ = tokens[index]
        if text == "[":
            bracket += 1
        elif text == "]":
            bracket -= 1
        if bracket:
            continue
        previous = tokens[index - 1]
        binary = previous[0] in ("name", "number") or previous[1] in (")", "]", "}")
        following = tokens[index + 1][1] if index + 1 < len(tokens) else ""
        if token_kind == "operator" and text in SWAPS:
            if text in BINARY_ONLY and not binary:
                continue
            mutants.append(("swap", index, SWAPS[text], f"'{text}' to '{SWAPS[text]}'"))
        elif token_kind == "operator" and text in ("~", "!") and following not in ("&", "|", "^"):
            mutants.append(("swap", index, "", f"'{text}' removed"))
        elif token_kind == "number" and "'" in text and following != "{":
            flipped = flip_constant(text)
            if flipped:
                mutants.append(("swap", index, flipped, f"{text} to {flipped}"))
    control = kind == "if" or counter
    return [(mutant, control) for mutant in mutants]


def flip_constant(text):
    size, rest = text.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return None
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]) ^ 1
    form = {"b": "b", "o": "o", "d": "d", "h": "x"}[base]
    return f"{size}'{rest[0] if rest[0] in 'sS' else ''}{base}{format(value, form)}"


def mutated_text(text, tokens, site, mutant):
    kind, first, end, _ = site
    low, high = tokens[first][2], tokens[end - 1][3]
    if mutant[0] == "negate":
        return f"!({text[low:high]})"
    _, index, replacement, _ = mutant
    token_low, token_high = tokens[index][2], tokens[index][3]
    return text[low:token_low] + (f" {replacement} " if replacement else " ") + text[token_high:high]


# ----------------------------------------------------------------------------
# Mutated copies of the partition's files
# ----------------------------------------------------------------------------
def draw(args, files):
    candidates = []
    parsed = {}
    for path in files:
        text = read(path, "RTL file")
        tokens = tokens_of(text, path)
        sites = [site for site in find_sites(tokens) if not constant_condition(text, tokens, site)]
        parsed[path] = (text, tokens, sites)
        for number, site in enumerate(sites):
            for mutant, control in site_mutants(tokens, site):
                line = text.count("\n", 0, tokens[mutant[1]][2]) + 1
                candidates.append({"file": path, "line": line, "site": number, "mutant": mutant,
                                   "control": control, "change": mutant[3]})
    if args.region:
        found = re.fullmatch(r"(.+):(\d+)-(\d+)", args.region)
        if not found:
            fail(f"region {args.region} is not FILE:FIRST-LAST")
        path, first, last = found.group(1), int(found.group(2)), int(found.group(3))
        candidates = [candidate for candidate in candidates
                      if candidate["file"] == path and first <= candidate["line"] <= last]
    if not candidates:
        fail("no mutation site found")
    generator = random.Random(args.seed)
    control = [candidate for candidate in candidates if candidate["control"]]
    chosen_control = generator.sample(control, min(args.control, len(control)))
    rest = [candidate for candidate in candidates if candidate not in chosen_control]
    chosen_any = generator.sample(rest, min(args.count, len(rest)))
    if len(chosen_control) < args.control or len(chosen_any) < args.count:
        fail(f"only {len(control)} control and {len(rest)} other mutation candidates")
    chosen = sorted(chosen_any, key=lambda item: (item["file"], item["line"])) + \
        sorted(chosen_control, key=lambda item: (item["file"], item["line"]))
    for number, candidate in enumerate(chosen, 1):
        candidate["number"] = number
        candidate["group"] = "control" if candidate in chosen_control else "any"
    return parsed, chosen, len(candidates), len(control)


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", blank_comments(text), re.M)


def write_copies(args, parsed, chosen, work):
    renamed = {}
    for path in args.file:
        for module in module_names(parsed[path][0]):
            if module != args.level:
                renamed[module] = module + SUFFIX
    copies = []
    for path in args.file:
        text, tokens, sites = parsed[path]
        edits = []
        for number, site in enumerate(sites):
            mine = [candidate for candidate in chosen if candidate["file"] == path and candidate["site"] == number]
            if not mine:
                continue
            low, high = tokens[site[1]][2], tokens[site[2] - 1][3]
            original = text[low:high]
            expression = f"({original})"
            for candidate in mine:
                expression = (f"({SELECT} == {candidate['number']}) ? "
                              f"({mutated_text(text, tokens, site, candidate['mutant'])}) : {expression}")
            edits.append((low, high, f"({expression})"))

        # Select input after each module header
        for match in re.finditer(r"^\s*module\s+\w+", blank_comments(text), re.M):
            header_end = header_close(tokens, match.end())
            edits.append((header_end, header_end,
                          f"\n    integer {SELECT};\n    initial if (!$value$plusargs(\"mutant=%d\", {SELECT})) "
                          f"{SELECT} = 0;\n"))

        edits.sort()
        for left, right in zip(edits, edits[1:]):
            if left[1] > right[0]:
                fail(f"mutation sites overlap in {path}")
        for low, high, replacement in reversed(edits):
            text = text[:low] + replacement + text[high:]
        for old, new in renamed.items():
            text = re.sub(r"(^\s*(?:module\s+)?)" + old + r"\b", r"\g<1>" + new, text, flags=re.M)
        copy = os.path.join(work, "rtl", os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies, renamed


def header_close(tokens, offset):
    """Offset just after the ';' that ends the module header at offset."""
    level = 0
    for _, text, low, high in tokens:
        if low < offset:
            continue
        if text == "(":
            level += 1
        elif text == ")":
            level -= 1
        elif text == ";" and level == 0:
            return high
    fail("module header without its ';'")


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
def build(args, work, copies):
    design = json.loads(read(TILE_DESIGN, "design list"))
    level_file = [path for path in args.file if args.level in module_names(read(path, "RTL file"))]
    if len(level_file) != 1:
        fail(f"{len(level_file)} of the given files define {args.level}")
    kept = [path for path in design["files"] if os.path.abspath(path) != os.path.abspath(level_file[0])]
    missing = [path for path in args.file if os.path.abspath(path) not in
               {os.path.abspath(item) for item in design["files"]}]
    if missing:
        fail(f"{' '.join(missing)} not among the tile's RTL files")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"],
               "--Mdir", os.path.join(work, "obj"), "-o", "bench"] + \
        MODELS + kept + copies + design["bench"]["files"]
    log = os.path.join(work, "build.log")
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    started = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.build_timeout)
    except subprocess.TimeoutExpired:
        fail(f"bench build timed out after {args.build_timeout} s (log {log})")
    if result.returncode != 0 or not os.path.isfile(os.path.join(work, "obj", "bench")):
        fail(f"bench build failed with exit {result.returncode} (log {log})")
    return os.path.join(work, "obj", "bench"), design["bench"]["plusargs"], time.time() - started


# A run passes only with exit 0, BENCH PASS as its last line ahead of the
# simulator's notes, and no failure or error line.
def run_one(bench, plusarg, mutant, log, timeout):
    command = [bench, "+verilator+quiet", f"+mutant={mutant}"] + plusarg.split()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "hang"
    text = open(log, errors="replace").read()
    lines = [line for line in text.splitlines()
             if not re.match(r"- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)", line)]
    if "BENCH FAIL" in text:
        return "bench"
    if re.search(r"%Error|%Fatal|Assertion failed", text):
        return "error"
    if result.returncode != 0:
        return f"exit {result.returncode}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no pass line"
    return None


def run_mutant(bench, plusargs, mutant, work, timeout):
    """First failing run of a mutant, or None when every run passes."""
    for plusarg in plusargs:
        name = re.sub(r"[^\w]+", "_", plusarg.strip("+"))
        log = os.path.join(work, "runs", f"{mutant}_{name}.log")
        reason = run_one(bench, plusarg, mutant, log, timeout)
        if reason:
            return f"{plusarg} {reason}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--file", action="append", required=True)
    parser.add_argument("--count", type=int, default=30)
    parser.add_argument("--control", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--score", type=float, default=85.0)
    parser.add_argument("--control-score", type=float, default=70.0)
    parser.add_argument("--region", help="draw only from FILE:FIRST-LAST")
    parser.add_argument("--test", action="append", help="bench run, as +test=NAME; default: every run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=60)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    label = f"partition_mutants {args.level}"
    started = time.time()
    try:
        if shutil.which("verilator") is None:
            fail("verilator not found")
        work = os.path.abspath(args.work)
        shutil.rmtree(os.path.join(work, "runs"), ignore_errors=True)
        os.makedirs(os.path.join(work, "rtl"), exist_ok=True)
        os.makedirs(os.path.join(work, "runs"), exist_ok=True)

        parsed, chosen, found, found_control = draw(args, args.file)
        copies, renamed = write_copies(args, parsed, chosen, work)
        print(f"draw: {found} candidates ({found_control} control), {args.count} drawn over all and "
              f"{args.control} in control logic, seed {args.seed}")
        print(f"copies: {len(copies)} files, {' '.join(sorted(renamed))} renamed with {SUFFIX}")
        bench, plusargs, build_seconds = build(args, work, copies)
        print(f"build: {build_seconds:.0f} s")
        plusargs = args.test or plusargs

        # Unmutated bench
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            baseline = list(pool.map(
                lambda plusarg: (plusarg, run_one(bench, plusarg, 0, os.path.join(
                    work, "runs", "0_" + re.sub(r"[^\w]+", "_", plusarg.strip("+")) + ".log"), args.timeout)),
                plusargs))
        broken = [f"{plusarg} {reason}" for plusarg, reason in baseline if reason]
        if broken:
            fail(f"with no mutant on, {len(broken)} runs fail: {'; '.join(broken)}")
        print(f"baseline: {len(plusargs)} of {len(plusargs)} runs pass with no mutant on")

        run_started = time.time()
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            verdicts = list(pool.map(lambda item: run_mutant(bench, plusargs, item["number"], work, args.timeout),
                                     chosen))
        run_seconds = time.time() - run_started

        with open(os.path.join(work, "mutants.csv"), "w") as handle:
            handle.write("number,group,file,line,change,verdict\n")
            for item, verdict in zip(chosen, verdicts):
                handle.write(f"{item['number']},{item['group']},{item['file']},{item['line']},"
                             f"\"{item['change']}\",\"{('killed by ' + verdict) if verdict else 'survived'}\"\n")
                print(f"{'KILLED' if verdict else 'SURVIVED':8s} {item['number']:3d} {item['group']:7s} "
                      f"{item['file']}:{item['line']}  {item['change']}{'  (' + verdict + ')' if verdict else ''}")

        results = []
        passed = True
        for group, bar in (("any", args.score), ("control", args.control_score)):
            pairs = [(item, verdict) for item, verdict in zip(chosen, verdicts) if item["group"] == group]
            killed = sum(1 for _, verdict in pairs if verdict)
            share = 100.0 * killed / len(pairs) if pairs else 0.0
            passed = passed and bool(pairs) and share >= bar
            results.append(f"{group} {killed} of {len(pairs)} killed ({share:.0f}%, at least {bar:.0f}%)")
        survivors = [f"{item['file']}:{item['line']}" for item, verdict in zip(chosen, verdicts) if not verdict]
        figures = (f"{'; '.join(results)}; build {build_seconds:.0f} s, runs {run_seconds:.0f} s, "
                   f"total {time.time() - started:.0f} s")
        if survivors:
            print("survivors: " + " ".join(survivors))
        if not passed:
            print(f"{label}: FAIL ({figures})")
            return 1
        print(f"{label}: PASS ({figures})")
        return 0
    except CheckError as error:
        print(f"{label}: FAIL ({error})")
        return 1
    except Exception as error:
        print(f"{label}: FAIL (crashed: {type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
