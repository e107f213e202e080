#!/usr/bin/env python3
# ============================================================================
# trace_summary.py : one line per cycle of a pipeline trace
# ============================================================================

import re
import sys


def describe_op(state, stage):
    prefix = "pipe[%d]." % stage
    kind = state.get(prefix + "kind", "OP_NONE")
    if kind == "OP_NONE":
        return "-"
    if kind == "OP_PROBE":
        hit = "hit b%s" % state.get(prefix + "hbank") if state.get(prefix + "hit") == "true" else "miss"
        return "probe c%s %s %s" % (state.get(prefix + "ctx"), state.get(prefix + "key", "?")[2:], hit)
    if kind == "OP_INSREAD":
        return "insert read %s b%s k%s" % (state.get(prefix + "outcome", "?")[3:].lower(),
                                           state.get(prefix + "hbank", "?"), state.get(prefix + "bucket", "?"))
    if kind == "OP_SCANREAD":
        return "scanner read k%s" % state.get(prefix + "bucket")
    if kind == "OP_WRITE":
        return "%s write b%s k%s" % (state.get(prefix + "write.purpose", "?")[2:].lower(),
                                     state.get(prefix + "write.bank"), state.get(prefix + "write.bucket"))
    if kind == "OP_CLEAR":
        return "clear k%s" % state.get(prefix + "bucket")
    return kind


def describe_word(state, bank, bucket):
    prefix = "mem[%d][%d][0]." % (bank, bucket)
    if state.get(prefix + "err") == "E_DOUBLE":
        return "double"
    if state.get(prefix + "valid") != "true":
        return "empty"
    text = state.get(prefix + "key", "?")[2:] + "/g" + state.get(prefix + "gen", "?")
    if state.get(prefix + "oneshot") == "true":
        text += "/os"
    if state.get(prefix + "expired") == "true":
        text += "/exp"
    if state.get(prefix + "err") == "E_SINGLE":
        text += "/1err"
    return text


def locks(state):
    held = []
    for index in range(8):
        if state.get("locks[%d].used" % index) == "true":
            held.append("b%s k%s" % (state.get("locks[%d].bank" % index), state.get("locks[%d].bucket" % index)))
    return ", ".join(held) or "none"


def main(path):
    state = {}
    message = None
    step = -1
    rows = []
    with open(path) as handle:
        text = handle.read()
    if "error trace" not in text:
        print("FAIL %s: no error trace" % path)
        return 1
    body = text.split("error trace for the error:", 1)[1].split("End of the error trace", 1)[0]

    for line in body.splitlines():
        line = line.strip()
        if not line or line.startswith("---"):
            continue
        if message is None:
            message = line
            continue
        if line.startswith("Startstate") or line.startswith("Rule"):
            if step >= 0:
                rows.append((step, dict(state)))
            step += 1
            continue
        match = re.match(r"^([\w\[\]\.]+):(.*)$", line)
        if match:
            state[match.group(1)] = match.group(2)
    rows.append((step, dict(state)))

    print("Error: %s" % message)
    first = rows[0][1]
    print("Start table: %s" % "  ".join(
        "b%d k%d %s" % (bank, bucket, describe_word(first, bank, bucket)) for bank in range(2) for bucket in range(2)))
    print("%-6s %-28s %-28s %s" % ("cycle", "issued (stage I)", "merging (stage M)", "locks after the edge"))
    for step, row in rows[1:]:
        print("%-6d %-28s %-28s %s" % (step, describe_op(row, 0), describe_op(row, 7), locks(row)))
    last = rows[-1][1]
    print("Final table: %s" % "  ".join(
        "b%d k%d %s" % (bank, bucket, describe_word(last, bank, bucket)) for bank in range(2) for bucket in range(2)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
