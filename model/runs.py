#!/usr/bin/env python3
# ============================================================================
# runs.py : model variants, run verdicts and the results table
# ============================================================================

import os
import re
import sys


def variant(source, output, settings):
    """Copy a Murphi model with constants set, failing on a constant it lacks."""
    with open(source) as handle:
        text = handle.read()
    for setting in settings:
        name, value = setting.split("=", 1)
        pattern = re.compile(r"^(  %s\s*:\s*)[^;]+;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            print("FAIL %s: constant %s found %d times" % (source, name, count))
            return 1
    with open(output, "w") as handle:
        handle.write(text)
    return 0


def judge(output, expected):
    """A run passes when rumur ends as expected: 'pass', or the first error message."""
    try:
        with open(output) as handle:
            text = handle.read()
    except OSError as error:
        print("FAIL %s: %s" % (output, error))
        return 1

    explored = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", text)
    if "Status:" not in text or explored is None:
        print("FAIL %s: no final status, the verifier did not finish" % output)
        return 1
    found = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
    message = found.group(1).strip() if found else None

    if expected == "pass":
        verdict = "No error found." in text and message is None
    else:
        verdict = message is not None and expected in message
    seen = message or "no error"
    print("%s %s: %s states in %s s, %s" % ("PASS" if verdict else "FAIL", os.path.basename(output),
                                           explored.group(1), explored.group(3), seen))
    return 0 if verdict else 1


def report(build, steps):
    failed = 0
    print("%-28s %s" % ("step", "result"))
    for step in steps:
        passed = os.path.exists(os.path.join(build, step + ".pass"))
        failed += not passed
        print("%-28s %s" % (step, "pass" if passed else "FAIL"))
    print("%d passed, %d failed" % (len(steps) - failed, failed))
    return 1 if failed else 0


def main(arguments):
    command = arguments[0] if arguments else ""
    if command == "variant" and len(arguments) >= 3:
        return variant(arguments[1], arguments[2], arguments[3:])
    if command == "judge" and len(arguments) == 3:
        return judge(arguments[1], arguments[2])
    if command == "report" and len(arguments) >= 2:
        return report(arguments[1], arguments[2:])
    print("usage: runs.py variant SOURCE OUTPUT NAME=VALUE... | judge OUTPUT EXPECTED | report BUILD STEP...")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
