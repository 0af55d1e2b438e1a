#!/usr/bin/env python3
# ==============================================================================
# mutate_changes.py
# Mutants of the RTL lines that an ECO patch changes
# ==============================================================================
"""Draws mutants of the RTL lines that a patch adds or changes and runs every
run of the patched bench on each.

Each mutant changes one operator, constant, width, index, term, condition or
register update on one changed line of the patched copy. --sim takes the
simulator's command from the Makefile with @RTL_LIST@ and @TB_LIST@ in place
of the file lists. A draw whose copy does not start the bench's first run
is taken as not compiling and is drawn again.
"""

import argparse
import json
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import textwrap
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

DECLARATION = re.compile(r"^(\s*(?:input|output|inout)?\s*(?:logic|wire|reg)\b\s*)(\[(\d+):(\d+)\]\s*)?(\w+)")
CONNECTION = re.compile(r"^(\s*\.\w+\s*\()\s*(\w+)\s*(\).*)$")
ASSIGNMENT = re.compile(r"(?<![=!<>])(<=|=)(?!=)")
LITERAL = re.compile(r"\b(\d+)'([bdh])([0-9a-fA-F_]+)\b")
PART_SELECT = re.compile(r"\b(\w+)\[(\d+):(\d+)\]")
BIT_SELECT = re.compile(r"\b(\w+)\[(\d+)\](?!\s*:)")
IDENTIFIER = re.compile(r"(?<!['.\w])([A-Za-z_]\w*)\b(?!\s*\[)")
CONDITION = re.compile(r"\bif\s*\(\s*(\w+)\s*\)")
OPERATORS = [("&&", "||"), ("||", "&&"), ("==", "!="), ("!=", "=="), ("&", "|"), ("|", "&")]
OPEN = "([{"
CLOSE = ")]}"


# ------------------------------------------------------------------------------
# Changed lines
# ------------------------------------------------------------------------------

def changed_lines(patch_text, source):
    """The added RTL lines of the patch, each checked against the copy."""
    lines = []
    path = None
    number = 0
    for row in patch_text.splitlines():
        if row.startswith("+++ "):
            name = row[4:].split("\t")[0]
            path = name[2:] if name.startswith("b/") else None
            if path and not (path.startswith("rtl/") and path.endswith((".sv", ".v"))):
                path = None
            continue
        if row.startswith("--- ") or row.startswith("diff "):
            continue
        hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", row)
        if hunk:
            number = int(hunk.group(1))
            continue
        if path is None or not number:
            continue
        if row.startswith("+"):
            text = row[1:]
            code = text.split("//")[0].strip()
            if code:
                lines.append({"file": path, "number": number, "text": text})
            number += 1
        elif row.startswith(" ") or row == "":
            number += 1

    if not lines:
        raise SystemExit("mutate_changes: the patch changes no RTL line")
    for line in lines:
        copy = source / line["file"]
        if not copy.is_file():
            raise SystemExit(f"mutate_changes: {copy} is missing")
        rows = copy.read_text().splitlines()
        found = rows[line["number"] - 1] if line["number"] <= len(rows) else None
        if found is None or found.rstrip() != line["text"].rstrip():
            raise SystemExit(f"mutate_changes: changed line {line['file']}:{line['number']} of the patch "
                             f"is not in the copy ('{line['text'].strip()}')")
    return lines


# ------------------------------------------------------------------------------
# Expression helpers
# ------------------------------------------------------------------------------

def groups(text, start, end, opening):
    """Spans inside the brackets of one kind between start and end."""
    spans = []
    stack = []
    for index in range(start, end):
        if text[index] == opening:
            stack.append(index)
        elif text[index] == CLOSE[OPEN.index(opening)] and stack:
            spans.append((stack.pop() + 1, index))
    return sorted(spans)


def split_top(text, start, end, separator):
    """Terms of text[start:end] between separators outside any bracket."""
    terms = []
    depth = 0
    begin = start
    index = start
    while index < end:
        character = text[index]
        if character in OPEN:
            depth += 1
        elif character in CLOSE:
            depth -= 1
        elif depth == 0 and text.startswith(separator, index):
            terms.append((begin, index))
            index += len(separator)
            begin = index
            continue
        index += 1
    terms.append((begin, end))
    stripped = []
    for left, right in terms:
        while left < right and text[left].isspace():
            left += 1
        while right > left and text[right - 1].isspace():
            right -= 1
        stripped.append((left, right))
    return stripped


def drop_term(text, terms, index):
    if index < len(terms) - 1:
        return text[:terms[index][0]] + text[terms[index + 1][0]:]
    return text[:terms[index - 1][1]] + text[terms[index][1]:]


def simple(term):
    return re.fullmatch(r"\w+(\[[\d:]+\])?|\(.*\)", term) is not None


def format_literal(width, base, value):
    if base == "b":
        return f"{width}'b{value:0{width}b}"
    if base == "h":
        return f"{width}'h{value:0{(width + 3) // 4}X}"
    return f"{width}'d{value}"


def enclosing_condition(rows, index):
    """The condition of the innermost 'if' above the line, and of its block."""
    indent = len(rows[index]) - len(rows[index].lstrip())
    start = index
    while start > 0 and not re.match(r"^\s*always", rows[start]):
        start -= 1
    inner = None
    for row in reversed(rows[start:index]):
        row_indent = len(row) - len(row.lstrip())
        if row_indent < indent and re.match(r"^\s*(end\s+)?(else\s+)?if\b", row.strip()):
            inner = row
            break
    block_indent = len(rows[start]) - len(rows[start].lstrip())
    stop = index
    while stop < len(rows) - 1:
        stop += 1
        row = rows[stop]
        if row.strip() and len(row) - len(row.lstrip()) <= block_indent:
            break
    names = []
    for row in rows[start:stop]:
        for name in CONDITION.findall(row):
            if name not in names:
                names.append(name)
    return inner, names


# ------------------------------------------------------------------------------
# Mutants of one line
# ------------------------------------------------------------------------------

def candidates(line, rows, widths):
    """Every mutant of one line, as (kind, mutated line, old part, new part)."""
    text = line["text"]
    index = line["number"] - 1
    found = []

    def add(kind, mutated, old=None, new=None):
        if mutated != text and all(mutated != entry[1] for entry in found):
            if old is None:
                old, new = change_text(text, mutated)
            found.append((kind, mutated, old, new))

    # Declarations
    declaration = DECLARATION.match(text)
    if declaration and not ASSIGNMENT.search(text.split("//")[0]):
        head, has_range = declaration.group(1), declaration.group(2)
        tail = text[declaration.start(5):]
        if has_range:
            high, low = int(declaration.group(3)), int(declaration.group(4))
            for new_high, new_low in ((high - 1, low), (high + 1, low), (high, low + 1), (high + 1, low + 1)):
                if new_high > new_low >= 0:
                    add("width", f"{head}[{new_high}:{new_low}]  {tail}")
        else:
            for new_high in (1, 2):
                add("width", f"{head}[{new_high}:0] {tail}")
        return found

    # Port connections
    connection = CONNECTION.match(text)
    if connection:
        head, signal_name, tail = connection.groups()
        add("term", f"{head}1'b0{tail}", signal_name, "1'b0")
        add("constant", f"{head}1'b1{tail}", signal_name, "1'b1")
        add("negation", f"{head}!{signal_name}{tail}", signal_name, f"!{signal_name}")
        return found

    code_end = text.find("//") if "//" in text else len(text)
    assignment = ASSIGNMENT.search(text, 0, code_end)
    if not assignment:
        raise SystemExit(f"mutate_changes: no mutant form for {line['file']}:{line['number']}: '{text.strip()}'")
    start = assignment.end()
    end = text.rfind(";", start, code_end)
    end = end if end >= 0 else code_end
    inner, conditions = enclosing_condition(rows, index)
    in_reset = inner is not None and re.search(r"\w*rst\w*", inner) is not None

    # Operators
    for old, new in OPERATORS:
        for match in re.finditer(re.escape(old), text[start:end]):
            position = start + match.start()
            before, after = text[position - 1:position], text[position + 1:position + 2]
            if len(old) == 1 and (before == old or after in (old, "=")):
                continue
            mutated = text[:position] + new + text[position + len(old):]
            left = text.rfind(" ", start, text.rfind(" ", start, position)) + 1
            right = text.find(" ", text.find(" ", position) + 1, end)
            right = end if right < 0 else right
            add("operator", mutated, text[left:right], mutated[left:right + len(new) - len(old)])
    for match in re.finditer(r"[~!](?!=)", text[start:end]):
        position = start + match.start()
        add("negation", text[:position] + text[position + 1:])

    # Constants and their widths
    for match in LITERAL.finditer(text, start, end):
        width, base = int(match.group(1)), match.group(2)
        digits = match.group(3).replace("_", "")
        value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
        for bit in range(width):
            literal = format_literal(width, base, value ^ (1 << bit))
            add("reset" if in_reset else "constant", text[:match.start()] + literal + text[match.end():])
        for new_width in (width - 1, width + 1):
            if new_width >= 1 and value < (1 << new_width):
                literal = format_literal(new_width, base, value)
                add("width", text[:match.start()] + literal + text[match.end():])

    # Indices and bit order
    for match in PART_SELECT.finditer(text, start, end):
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        for new_high, new_low in ((high - 1, low), (high + 1, low), (high, low + 1), (high, low - 1),
                                  (high + 1, low + 1), (high - 1, low - 1)):
            if new_high >= new_low >= 0:
                add("index", text[:match.start()] + f"{name}[{new_high}:{new_low}]" + text[match.end():])
        if high > low:
            reverse = "{" + ", ".join(f"{name}[{bit}]" for bit in range(low, high + 1)) + "}"
            add("order", text[:match.start()] + reverse + text[match.end():], match.group(0),
                f"{{{name}[{low}], ..., {name}[{high}]}}")
    for match in BIT_SELECT.finditer(text, start, end):
        name, bit = match.group(1), int(match.group(2))
        for new_bit in (bit - 1, bit + 1):
            if new_bit >= 0:
                add("index", text[:match.start()] + f"{name}[{new_bit}]" + text[match.end():])
    for match in IDENTIFIER.finditer(text, start, end):
        name = match.group(1)
        if widths.get(name, (0, 0))[0] > widths.get(name, (0, 0))[1]:
            high, low = widths[name]
            reverse = "{" + ", ".join(f"{name}[{bit}]" for bit in range(low, high + 1)) + "}"
            add("order", text[:match.start()] + reverse + text[match.end():], name,
                f"{{{name}[{low}], ..., {name}[{high}]}}")

    # Terms of && chains and concatenations
    spans = [(start, end)] + groups(text, start, end, "(")
    for left, right in spans:
        terms = split_top(text, left, right, "&&")
        if len(terms) < 2:
            continue
        for number, (term_start, term_end) in enumerate(terms):
            term = text[term_start:term_end]
            add("term", drop_term(text, terms, number), term, "(dropped)")
            negated = f"!{term}" if simple(term) else f"!({term})"
            add("negation", text[:term_start] + negated + text[term_end:], term, negated)
    for left, right in groups(text, start, end, "{"):
        terms = split_top(text, left, right, ",")
        if len(terms) < 2:
            continue
        for number, (term_start, term_end) in enumerate(terms):
            term = text[term_start:term_end]
            add("term", drop_term(text, terms, number), term, "(dropped)")
            if re.fullmatch(r"\w+(\[[\d:]+\])?", term) and not LITERAL.fullmatch(term):
                add("negation", text[:term_start] + "~" + term + text[term_end:], term, f"~{term}")
        for number in range(len(terms) - 1):
            (a_start, a_end), (b_start, b_end) = terms[number], terms[number + 1]
            add("order", text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end]
                + text[b_end:])

    # Conditions
    question = split_top(text, start, end, "?")
    if len(question) == 2:
        branches = split_top(text, question[1][0], question[1][1], ":")
        if len(branches) == 2:
            (t_start, t_end), (f_start, f_end) = branches
            add("condition", text[:t_start] + text[f_start:f_end] + text[t_end:f_start] + text[t_start:t_end]
                + text[f_end:])
            condition = text[question[0][0]:question[0][1]]
            add("condition", text[:question[0][0]] + f"!{condition}" + text[question[0][1]:], "(condition) ?",
                "!(condition) ?")

    # Register updates
    if assignment.group(1) == "<=":
        target = text[:assignment.start()].strip()
        indent = text[:len(text) - len(text.lstrip())]
        statement = text.strip()
        add("update", text[:start] + " " + target + text[end:], f"<= {text[start:end].strip()}",
            f"<= {target}")
        inner_name = CONDITION.search(inner).group(1) if inner and CONDITION.search(inner) else None
        for name in conditions:
            if name != inner_name and not in_reset:
                add("update", f"{indent}if ({name}) {statement}", "(no condition)", f"if ({name})")
                add("update", f"{indent}if (!{name}) {statement}", "(no condition)", f"if (!{name})")
    return found


def declared_widths(rows):
    widths = {}
    for row in rows:
        match = DECLARATION.match(row)
        if match and match.group(2):
            widths[match.group(5)] = (int(match.group(3)), int(match.group(4)))
    return widths


def change_text(before, after):
    """The part of the line that the mutant changes, before and after."""
    head = 0
    while head < min(len(before), len(after)) and before[head] == after[head]:
        head += 1
    tail = 0
    while tail < min(len(before), len(after)) - head and before[-1 - tail] == after[-1 - tail]:
        tail += 1
    while head > 0 and before[head - 1] not in " ,;({":
        head -= 1
    while tail > 0 and before[len(before) - tail] not in " ,;)}":
        tail -= 1
    old = before[head:len(before) - tail].strip() or "(nothing)"
    new = after[head:len(after) - tail].strip() or "(nothing)"
    return old, new


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def write_copy(source, folder, mutant=None):
    """Copy of the patched RTL with at most one line replaced, and its list."""
    if folder.exists():
        shutil.rmtree(folder)
    rtl = folder / "rtl"
    shutil.copytree(source / "rtl", rtl)
    if mutant:
        path = folder / mutant["file"]
        rows = path.read_text().splitlines(keepends=True)
        rows[mutant["number"] - 1] = mutant["mutated"] + "\n"
        path.write_text("".join(rows))
    prefix = (source / "rtl").as_posix() + "/"
    listed = []
    for row in (source / "rtl" / "files.f").read_text().splitlines():
        row = row.strip()
        if not row:
            continue
        if not row.startswith(prefix):
            raise SystemExit(f"mutate_changes: {source}/rtl/files.f names {row}, outside the copy")
        listed.append((rtl / row[len(prefix):]).as_posix())
    (rtl / "files.f").write_text("".join(name + "\n" for name in listed))
    return rtl / "files.f"


def command(template, rtl_list, tb_list, extra):
    return shlex.split(template.replace("@RTL_LIST@", str(rtl_list)).replace("@TB_LIST@", str(tb_list))) + extra


def execute(arguments, timeout):
    """Output and exit code of one command, or None for the code at a time-out."""
    try:
        process = subprocess.Popen(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
    except OSError as error:
        raise SystemExit(f"mutate_changes: cannot start {arguments[0]}: {error.strerror}")
    try:
        output, _ = process.communicate(timeout=timeout)
        return output, process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        return output, None


def compiles(args, rtl_list, tb_list):
    output, _ = execute(command(args.sim, rtl_list, tb_list, shlex.split(args.first_run)), args.timeout)
    return any(row.startswith("test ") for row in output.splitlines()), output


def first_failure(rows, code, rtl_folder, usual):
    """The bench's first error, else the first new line that names an RTL file and line."""
    for row in rows:
        if row.startswith("ERROR cycle"):
            return row
    for row in rows:
        if row.startswith("BENCH FAIL"):
            return row
    for row in rows:
        place = re.search(re.escape(rtl_folder) + r"/(\S+?):(\d+)", row)
        if place and row.replace(rtl_folder, "") not in usual:
            return f"simulator report at rtl/{place.group(1)}:{place.group(2)}"
    return f"exit {code}"


def bench_run(args, rtl_list, tb_list, plusargs, usual=frozenset()):
    """Verdict of one run ('pass', 'fail' or 'none' for no verdict), a message, seconds and output."""
    started = time.monotonic()
    output, code = execute(command(args.sim, rtl_list, tb_list, shlex.split(plusargs)), args.timeout)
    seconds = time.monotonic() - started
    if code is None:
        return "fail", f"no end within {args.timeout} s (a hang)", seconds, output
    rows = output.splitlines()
    began = any(row.startswith("test ") for row in rows)
    passed = any(row.startswith("BENCH PASS") for row in rows)
    failed = any(row.startswith("BENCH FAIL") for row in rows)
    if passed and not failed and code == 0:
        return "pass", "", seconds, output
    if failed or (began and code != 0):
        return "fail", first_failure(rows, code, Path(rtl_list).parent.as_posix(), usual), seconds, output
    return "none", rows[-1] if rows else f"exit {code} with no output", seconds, output


def run_name(plusargs):
    words = [word for word in plusargs.split() if not word.startswith("+data_dir=")]
    return " ".join(word.lstrip("+") for word in words)


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def simple_table(header, rows, wrap):
    """A reStructuredText simple table whose last column wraps at wrap."""
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header) - 1)]
    widths.append(wrap)
    rule = "  ".join("=" * width for width in widths)

    def lines(row):
        last = textwrap.wrap(row[-1], wrap, break_long_words=False, break_on_hyphens=False) or [""]
        out = ["  ".join(cell.ljust(width) for cell, width in zip(list(row[:-1]) + [last[0]], widths)).rstrip()]
        for more in last[1:]:
            out.append(("  ".join(" " * width for width in widths[:-1]) + "  " + more).rstrip())
        return out

    text = [rule] + lines(header) + [rule]
    for row in rows:
        text += lines(row)
    return "\n".join(text + [rule]) + "\n"


def literal(text):
    return f"``{text}``"


def write_report(path, args, lines, results, redrawn, runs):
    caught = sum(1 for result in results if result["verdict"] == "caught")
    counts = {}
    for result in results:
        key = (result["file"], result["number"])
        counts[key] = counts.get(key, 0) + 1
    title = f"Mutants of {Path(args.patch).name}"
    out = [
        ".. " + "=" * 75,
        f".. {path.name}",
        ".. Mutants of the RTL lines that the ECO patch changes",
        ".. " + "=" * 75,
        "",
        f".. Generated by tests/eco/mutate_changes.py (make metal-eco-mutants) with seed {args.seed}",
        f".. and {args.count} mutants from {args.patch}. Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Changed lines",
        "===============",
        "",
        textwrap.fill(f"The patch adds or changes {len(lines)} RTL lines, which the table lists with the "
                      f"mutants drawn on each. Line numbers are those of the patched copy.", 78),
        "",
    ]
    out.append(simple_table(
        ["Line", "Mutants", "Text"],
        [[f"{line['file']}:{line['number']}", str(counts.get((line["file"], line["number"]), 0)),
          literal(line["text"].strip())] for line in lines], 90))
    out += [
        "",
        "2 Mutants",
        "=========",
        "",
        textwrap.fill(f"Every mutant changes one line and runs all {len(runs)} runs of the patched bench, "
                      f"each within {args.timeout} s. A run that fails or outlasts that time catches the "
                      f"mutant, and the table names the first in the bench's order with its first error. "
                      f"Of {len(results)} mutants {caught} were caught and {len(results) - caught} "
                      f"survived.", 78),
        "",
    ]
    if redrawn:
        out += [textwrap.fill(f"{len(redrawn)} draws did not compile and were drawn again: " + "; ".join(
            f"{item['file']}:{item['number']} {literal(item['old'])} to {literal(item['new'])}"
            for item in redrawn) + ".", 78, break_long_words=False, break_on_hyphens=False), ""]
    else:
        out += ["Every draw compiled.", ""]
    out.append(simple_table(
        ["Mutant", "Line", "Kind", "Change", "Verdict", "Failing runs", "First failing run"],
        [[f"{result['index']:02d}", f"{result['file']}:{result['number']}", result["kind"],
          f"{literal(result['old'])} to {literal(result['new'])}", result["verdict"],
          f"{result['failures']} of {len(runs)}",
          f"{result['first_run']}: {result['message']}" if result["first_run"] else "none"]
         for result in results], 70))

    answers = {(answer["line"], answer["change"]): answer for answer in args.answers}
    rows = []
    for result in results:
        answer = answers.get((f"{result['file']}:{result['number']}", f"{result['old']} to {result['new']}"))
        if result["verdict"] == "survived" or answer:
            rows.append([f"{result['index']:02d}", result["verdict"],
                         answer["reason"] if answer else "No answer yet.",
                         answer["check"] if answer else "none"])
    unanswered = sum(1 for row in rows if row[1] == "survived" and row[3] == "none")
    out += [
        "",
        "3 Survivors",
        "===========",
        "",
        textwrap.fill(f"The table gives the answer to each survivor of this draw and to each mutant that "
                      f"an answer in {Path(args.answers_file).name if args.answers_file else 'no file'} "
                      f"names, and how the answer was checked. {unanswered} survivors have no answer.", 78),
        "",
    ]
    out.append(survivor_table(rows) if rows else "No mutant survived.\n")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(out))


def survivor_table(rows):
    """A grid table, since both text columns wrap."""
    widths = [6, 8, 56, 30]
    header = ["Mutant", "Verdict", "Answer", "Checked by"]

    def rule(character):
        return "+" + "+".join(character * (width + 2) for width in widths) + "+"

    def lines(row):
        cells = [textwrap.wrap(cell, width, break_long_words=False, break_on_hyphens=False) or [""]
                 for cell, width in zip(row, widths)]
        height = max(len(cell) for cell in cells)
        return ["| " + " | ".join((cell[line] if line < len(cell) else "").ljust(width)
                                  for cell, width in zip(cells, widths)) + " |" for line in range(height)]

    text = [rule("-")] + lines(header) + [rule("=")]
    for row in rows:
        text += lines(row) + [rule("-")]
    return "\n".join(text) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def draw(args, lines, source, scratch, tb_list):
    """Mutants drawn line by line in a seeded order, each seen to compile."""
    generator = random.Random(args.seed)
    pools = []
    for line in lines:
        rows = (source / line["file"]).read_text().splitlines()
        pool = candidates(line, rows, declared_widths(rows))
        if len(pool) < args.per_line:
            raise SystemExit(f"mutate_changes: {line['file']}:{line['number']} has {len(pool)} mutant forms, "
                             f"fewer than {args.per_line}")
        pools.append(pool)
    order = list(range(len(lines)))
    generator.shuffle(order)

    mutants = []
    redrawn = []
    trial = scratch / "compile"
    while len(mutants) < args.count:
        position = order[len(mutants) % len(order)]
        line, pool = lines[position], pools[position]
        while True:
            kinds = sorted({entry[0] for entry in pool})
            if not kinds:
                raise SystemExit(f"mutate_changes: no mutant of {line['file']}:{line['number']} left to draw")
            kind = generator.choice(kinds)
            choice = generator.choice([entry for entry in pool if entry[0] == kind])
            pool.remove(choice)
            mutant = dict(line, kind=kind, mutated=choice[1], old=choice[2], new=choice[3])
            ok, _ = compiles(args, write_copy(source, trial, mutant), tb_list)
            if ok:
                break
            redrawn.append(mutant)
            print(f"does not compile, drawn again: {line['file']}:{line['number']} "
                  f"{mutant['old']} -> {mutant['new']}")
        mutant["index"] = len(mutants) + 1
        mutants.append(mutant)
    shutil.rmtree(trial)
    return mutants, redrawn


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--patch", required=True, help="the ECO patch")
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--scratch", required=True, help="folder of the mutated copies")
    parser.add_argument("--sim", required=True, help="simulator command with @RTL_LIST@ and @TB_LIST@")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=26)
    parser.add_argument("--per-line", type=int, default=2, help="least number of mutants of each changed line")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--timeout", type=int, help="seconds a run may take (the design file's by default)")
    parser.add_argument("--out", help="reStructuredText table")
    parser.add_argument("--answers", dest="answers_file", help="answers to survivors (TOML)")
    args = parser.parse_args()
    args.answers = []
    if args.answers_file:
        args.answers = tomllib.loads(Path(args.answers_file).read_text()).get("answer", [])

    if "@RTL_LIST@" not in args.sim or "@TB_LIST@" not in args.sim:
        raise SystemExit("mutate_changes: --sim must hold @RTL_LIST@ and @TB_LIST@")
    source = Path(args.source)
    scratch = Path(args.scratch)
    if source.is_absolute() or scratch.is_absolute():
        raise SystemExit("mutate_changes: --source and --scratch must be relative to the project's root")
    os.chdir(ROOT)
    design = json.loads((source / "design.json").read_text())
    runs = design["bench"]["plusargs"]
    args.first_run = runs[0]
    args.timeout = args.timeout or int(design["bench"]["seconds"])
    tb_list = source / "tb" / "files.f"

    lines = changed_lines(Path(args.patch).read_text(), source)
    if args.count < args.per_line * len(lines):
        raise SystemExit(f"mutate_changes: {args.count} mutants cannot cover {len(lines)} changed lines "
                         f"{args.per_line} times each")
    print(f"{len(lines)} changed RTL lines in {args.patch}")
    for line in lines:
        print(f"  {line['file']}:{line['number']}  {line['text'].strip()}")

    # Unmutated copy
    started = time.monotonic()
    if scratch.exists():
        strangers = [entry.name for entry in scratch.iterdir()
                     if not re.fullmatch(r"base|compile|\d+", entry.name)]
        if strangers:
            raise SystemExit(f"mutate_changes: {scratch} holds {strangers[0]}, which it did not write")
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)
    base_list = write_copy(source, scratch / "base")
    ok, output = compiles(args, base_list, tb_list)
    if not ok:
        print(output)
        raise SystemExit("mutate_changes: the unmutated copy does not compile")
    with ThreadPoolExecutor(args.jobs) as pool:
        base = list(pool.map(lambda plusargs: bench_run(args, base_list, tb_list, plusargs), runs))
    failing = [(plusargs, message) for plusargs, (verdict, message, _, _) in zip(runs, base) if verdict != "pass"]
    for plusargs, (verdict, message, seconds, _) in zip(runs, base):
        print(f"unmutated  {run_name(plusargs):<18} {verdict:<5} {seconds:5.1f} s  {message}")
    if failing:
        raise SystemExit(f"mutate_changes: the unmutated copy fails {len(failing)} of {len(runs)} runs, "
                         f"first {run_name(failing[0][0])}: {failing[0][1]}")
    base_seconds = time.monotonic() - started
    base_folder = base_list.parent.as_posix()
    usual = frozenset(row.replace(base_folder, "") for _, _, _, output in base for row in output.splitlines())

    # Mutants
    mutants, redrawn = draw(args, lines, source, scratch, tb_list)
    lists = {mutant["index"]: write_copy(source, scratch / f"{mutant['index']:02d}", mutant) for mutant in mutants}
    tasks = [(mutant, plusargs) for mutant in mutants for plusargs in runs]
    with ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(lambda task: bench_run(args, lists[task[0]["index"]], tb_list, task[1], usual),
                                 tasks))

    results = []
    broken = []
    for mutant in mutants:
        own = [(plusargs, verdict) for (owner, plusargs), verdict in zip(tasks, verdicts) if owner is mutant]
        failures = [(plusargs, message) for plusargs, (verdict, message, _, _) in own if verdict == "fail"]
        broken += [(mutant, plusargs, message) for plusargs, (verdict, message, _, _) in own if verdict == "none"]
        first_run, message = failures[0] if failures else ("", "")
        results.append(dict(mutant, verdict="caught" if failures else "survived", failures=len(failures),
                            first_run=run_name(first_run) if first_run else "", message=message))
    total = time.monotonic() - started

    print()
    print(f"{'No':<3} {'line':<22} {'kind':<9} {'verdict':<9} {'fails':<6} change / first failing run")
    for result in results:
        print(f"{result['index']:02d}  {result['file'] + ':' + str(result['number']):<22} {result['kind']:<9} "
              f"{result['verdict']:<9} {result['failures']:>2}/{len(runs):<3} {result['old']} -> {result['new']}")
        if result["first_run"]:
            print(f"{'':49}{result['first_run']}: {result['message'][:110]}")
    caught = sum(1 for result in results if result["verdict"] == "caught")
    print(f"\nseed {args.seed}: {len(results)} mutants, {caught} caught, {len(results) - caught} survived, "
          f"{len(redrawn)} drawn again for not compiling")
    print(f"unmutated copy {base_seconds:.0f} s, all runs {total:.0f} s with {args.jobs} jobs")

    if broken:
        for mutant, plusargs, message in broken:
            print(f"mutant {mutant['index']:02d} {run_name(plusargs)}: no verdict ({message})")
        raise SystemExit(f"mutate_changes: {len(broken)} runs gave no verdict")
    if args.out:
        write_report(Path(args.out), args, lines, results, redrawn, runs)
        print(f"table written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
