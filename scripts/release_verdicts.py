# Rebuilt release's verdict lines against their record

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Shapes of a verdict line, tried in this order
# Each gives the check that the line judges and its verdict. The sign-off command's table lines
# belong to the configuration that the next SIGNOFF line names, since that line closes each run.
MAKE_ERROR = re.compile(r"^make(\[\d+\])?: \*\*\* ")
SIGNOFF_VERDICT = re.compile(r"^SIGNOFF (?P<verdict>[A-Z]+) (?P<subject>[^\s:]+)")
SIGNOFF_CHECK = re.compile(r"^(?P<verdict>[A-Z][A-Z/]*) {2,}(?P<subject>[a-z_]+)( {2,}|$)")
FLOORPLAN_SUMMARY = re.compile(r"^Floorplan check (?P<verdict>passed|FAILED)\b")
CHECK_ITEM = re.compile(r"^(?P<verdict>pass|FAIL) (?P<subject>[a-z_]+)\b")
TAGGED = re.compile(r"^(?P<subject>[A-Z][A-Z_]+) (?P<verdict>PASS|FAIL)\b")
CASE_END = re.compile(r"^Case (?P<subject>\S+): (passed|failed) as expected")
MUTANT = re.compile(r"^(?P<name>[a-z][\w-]*): mutant (?P<subject>\S+): (?P<verdict>caught|survived)\b")
NAMED = re.compile(r"^(?P<name>[a-z][\w-]*(?: [a-z][\w-]*)?): (?P<rest>.*)$")
VERDICT_WORD = re.compile(r"(?<![\w/-])(PASS|PASSED|FAIL|FAILED|DIFFERENT)(?![\w/-])")
COMPARED = re.compile(r"(?<=: )(same|DIFFERENT)$")
FIGURE = re.compile(r"^[-+]?\d+\.\d+")

# Lines that hold a verdict word without giving a verdict
# A bad-input test names the verdict it expects before each case, after a description of the
# case where it has one. A description that holds a verdict word is not read as one.
TOOL_MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR) [A-Z]+-\d+\]|^\s+note: ")
CASE_START = re.compile(r"^Case \S+: (?P<description>.*, )?expecting ")
WALL_TIME = re.compile(r"(?<![\w.])\d+(\.\d+)? s(?!\w)")
REPORT_LIMIT = 20


class Failure(Exception):
    pass


class Verdict:
    def __init__(self, step, number, text, check, verdict):
        self.step = step
        self.number = number
        self.text = text
        self.check = check
        self.verdict = verdict

    def masked(self):
        return WALL_TIME.sub("T s", self.text)


def say(text):
    print(f"release_verdicts: {text}", flush=True)


# Give the check and verdict of one line, None for a line without a verdict, or raise Failure
def classify(text):
    if MAKE_ERROR.match(text):
        return "make", "ERROR"
    match = SIGNOFF_VERDICT.match(text)
    if match:
        return f"SIGNOFF {match['subject']}", match["verdict"]
    match = SIGNOFF_CHECK.match(text)
    if match:
        return f"signoff {match['subject']}", match["verdict"]
    match = FLOORPLAN_SUMMARY.match(text)
    if match:
        return "Floorplan check", "PASS" if match["verdict"] == "passed" else "FAIL"
    match = CHECK_ITEM.match(text)
    if match:
        return match["subject"], match["verdict"].upper()
    match = TAGGED.match(text)
    if match:
        return match["subject"], match["verdict"]
    if TOOL_MESSAGE.match(text):
        return None
    match = CASE_START.match(text)
    if match and not VERDICT_WORD.search(match["description"] or ""):
        return None
    match = CASE_END.match(text)
    if match:
        return f"Case {match['subject']}", "PASS"

    # Read a hand-written mutant's line as caught or survived
    # A caught mutant's line quotes the bench's failure, which is the check passing.
    match = MUTANT.match(text)
    if match:
        return f"{match['name']} mutant {match['subject']}", match["verdict"].upper()
    match = NAMED.match(text)
    word = (COMPARED.search(match["rest"]) or VERDICT_WORD.search(match["rest"])) if match else None
    if word:
        # A subject before the verdict word names the checked item, up to its first colon or comma
        # and before its first measured figure
        subject = []
        for token in re.split(r"[:,]", match["rest"][:word.start()])[0].split():
            if FIGURE.match(token):
                break
            subject.append(token)
        verdict = {"PASSED": "PASS", "FAILED": "FAIL", "same": "SAME"}.get(word.group(1), word.group(1))
        return " ".join([match["name"]] + subject), verdict
    if VERDICT_WORD.search(text) or re.match(r"^(pass|fail|passed|failed)\b", text, re.IGNORECASE):
        raise Failure("unparsed")
    return None


# Read the verdict lines of one step's text, in their order
# A line with a verdict word in no known shape is returned apart, so that it can never pass.
def read_verdicts(step, lines, where):
    verdicts = []
    unparsed = []
    waiting = []
    for number, text in enumerate(lines, start=1):
        text = text.rstrip("\n")
        try:
            found = classify(text)
        except Failure:
            unparsed.append(f"{where} line {number}: {text.strip()}")
            continue
        if found is None:
            continue
        check, verdict = found
        entry = Verdict(step, number, text, check, verdict)
        verdicts.append(entry)

        # Give the sign-off command's table lines the configuration of the run that they belong to
        if check.startswith("signoff "):
            waiting.append(entry)
        elif check.startswith("SIGNOFF "):
            for line in waiting:
                line.check = f"signoff {check.split()[1]} {line.check.split()[1]}"
            waiting = []
    for line in waiting:
        line.check = f"signoff (no SIGNOFF line) {line.check.split()[1]}"
    return verdicts, unparsed


def read_log(step, path):
    if not path.is_file():
        raise Failure(f"file the log of step {step}, {path}, is missing")
    return read_verdicts(step, path.read_text(errors="replace").splitlines(), str(path))


# Read a record: comments, a 'step NAME' line for each step, and that step's verdict lines
def read_record(path):
    if not path.is_file():
        raise Failure(f"file the record {path} is missing")
    sections = {}
    step = None
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        if text.startswith("#") or not text.strip():
            continue
        words = text.split()
        if words[0] == "step" and len(words) == 2:
            step = words[1]
            if step in sections:
                raise Failure(f"unparsed {path} line {number}: step {step} stands twice")
            sections[step] = []
            continue
        if step is None:
            raise Failure(f"unparsed {path} line {number}: a verdict line before any step line")
        sections[step].append((number, text))
    if not sections:
        raise Failure(f"unparsed {path} has no step line")
    record = {}
    for step, lines in sections.items():
        numbered = dict(enumerate((text for _, text in lines), start=1))
        verdicts, unparsed = read_verdicts(step, numbered.values(), str(path))
        for verdict in verdicts:
            verdict.number = lines[verdict.number - 1][0]
        if unparsed or len(verdicts) != len(lines):
            raise Failure(f"unparsed {path}: step {step} holds lines that are not verdict lines")
        record[step] = verdicts
    return record


def write_record(path, source, generator, logs):
    rows = [f"# Verdict lines of {source}, generated by {generator}; do not edit.",
            "# Each step of the rebuild has a 'step' line and then every verdict line of its log, in the log's order."]
    for step, verdicts in logs.items():
        rows.append(f"step {step}")
        rows.extend(verdict.text for verdict in verdicts)
    path.write_text("\n".join(rows) + "\n")


def count_text(counter):
    return ", ".join(f"{verdict} x{count}" if count > 1 else verdict for verdict, count in sorted(counter.items()))


# Compare one step's verdicts, check by check
# A check's verdicts are compared as a multiset, since the sign-off command's table lines and
# the own checks' repeated lines come in an order that may vary.
def compare_step(step, recorded, rebuilt):
    faults = []
    recorded_checks = {}
    rebuilt_checks = {}
    for verdict in recorded:
        recorded_checks.setdefault(verdict.check, []).append(verdict)
    for verdict in rebuilt:
        rebuilt_checks.setdefault(verdict.check, []).append(verdict)
    for check in list(recorded_checks) + [name for name in rebuilt_checks if name not in recorded_checks]:
        before = Counter(verdict.verdict for verdict in recorded_checks.get(check, []))
        after = Counter(verdict.verdict for verdict in rebuilt_checks.get(check, []))
        if before == after:
            continue
        if not after:
            for verdict in recorded_checks[check]:
                faults.append(("missing", f"step {step}: {check}: no line of the rebuild, recorded '{verdict.text}'"))
        elif not before:
            for verdict in rebuilt_checks[check]:
                faults.append(("new", f"step {step}: {check}: line {verdict.number} '{verdict.text}' is not in the record"))
        else:
            lines = ", ".join(f"line {verdict.number} '{verdict.text}'" for verdict in rebuilt_checks[check]
                              if before[verdict.verdict] < after[verdict.verdict])
            faults.append(("changed", f"step {step}: {check}: recorded {count_text(before)}, rebuilt "
                           f"{count_text(after)}{' (' + lines + ')' if lines else ''}"))
    equal = sum((Counter(verdict.masked() for verdict in recorded)
                 & Counter(verdict.masked() for verdict in rebuilt)).values())
    return faults, equal


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the verdict lines of a rebuilt release's logs with "
                                                 "their record.")
    parser.add_argument("--log", action="append", required=True, metavar="STEP=PATH",
                        help="log of one step of the rebuild; repeat for every step")
    parser.add_argument("--record", type=Path, help="verdict record of the release")
    parser.add_argument("--write", action="store_true", help="write the record from the logs instead of comparing")
    parser.add_argument("--list", action="store_true", help="print the verdict lines of the logs and compare nothing")
    parser.add_argument("--source", help="what the logs are, for the record's header; needed with --write")
    parser.add_argument("--generator", default="scripts/release_verdicts.py --write",
                        help="the command that writes the record, for its header")
    arguments = parser.parse_args()
    if not arguments.list and not arguments.record:
        parser.error("--record is needed unless --list is given")
    if arguments.write and not arguments.source:
        parser.error("--write needs --source")
    steps = {}
    for text in arguments.log:
        step, separator, path = text.partition("=")
        if not separator or not step or not path or step in steps:
            parser.error(f"--log {text}: expected STEP=PATH, one for each step")
        steps[step] = Path(path)
    arguments.steps = steps
    return arguments


def main():
    arguments = parse_arguments()
    failures = []

    # Read every log
    logs = {}
    for step, path in arguments.steps.items():
        try:
            verdicts, unparsed = read_log(step, path)
        except Failure as failure:
            failures.append(str(failure))
            continue
        logs[step] = verdicts
        if not arguments.list:
            say(f"step {step}: {len(verdicts)} verdict lines in {path}")
        for text in unparsed:
            failures.append(f"unparsed verdict line in no known shape, {text}")

    # List the verdict lines
    if arguments.list:
        for verdicts in logs.values():
            for verdict in verdicts:
                print(verdict.text, flush=True)
        for failure in failures:
            say(f"FAIL {failure}")
        return 0

    # Write the record
    if arguments.write:
        if failures:
            for failure in failures:
                say(f"FAIL {failure}")
            say("FAIL the record was not written")
            return 1
        write_record(arguments.record, arguments.source, arguments.generator, logs)
        say(f"wrote {arguments.record}: " + ", ".join(f"{len(verdicts)} verdict lines of step {step}"
                                                       for step, verdicts in logs.items()))
        return 0

    # Compare step by step
    try:
        record = read_record(arguments.record)
    except Failure as failure:
        failures.append(str(failure))
        record = {}
    count = sum(len(verdicts) for verdicts in record.values())
    if record:
        say(f"record {arguments.record}: {count} verdict lines of steps {', '.join(record)}")
    faults = [tuple(failure.split(" ", 1)) for failure in failures]
    equal_total = 0
    for step in record:
        if step not in arguments.steps:
            faults.append(("file", f"no log of step {step} was given"))
            continue
        if step not in logs:
            continue
        step_faults, equal = compare_step(step, record[step], logs[step])
        faults.extend(step_faults)
        equal_total += equal
        say(f"step {step}: {len(logs[step])} verdict lines rebuilt against {len(record[step])} recorded, "
            f"{equal} equal to the record apart from wall times")
    for step in arguments.steps:
        if record and step not in record:
            faults.append(("step", f"the record has no step {step}"))

    # Report
    shown = Counter()
    for reason, text in faults:
        shown[reason] += 1
        if shown[reason] <= REPORT_LIMIT:
            say(f"FAIL {reason} {text}")
    for reason, number in shown.items():
        if number > REPORT_LIMIT:
            say(f"FAIL {reason} {number - REPORT_LIMIT} more not shown")
    if faults:
        say(f"FAIL {len(faults)} differences from {arguments.record}: {' '.join(sorted(shown))}")
        return 1
    say(f"PASS every verdict of the {count} recorded lines came again in steps {', '.join(record)}, and "
        f"{equal_total} lines are equal to the record apart from wall times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
