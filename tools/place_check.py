# ============================================================================
# place_check.py : judge the placement check and flow logs
# ============================================================================

import re
import sys

# check session lines that are not findings
INFO = re.compile(r"^place_check: (mode \w+|\d+ macros|done)$")

# names that match nothing, and constraints that come to nothing
UNMATCHED = re.compile(r"\[WARNING STA-(0349|0350|0351|0352|0353|0354|0355|0366|0367|0471|0472|0473|0138|9736)\]")
SETUP = re.compile(r"^Warning: There (is|are) (\d+) (.*)\.$")
MESSAGE = re.compile(r"^(\[(WARNING|ERROR|CRITICAL) [A-Z]+-\d+\]|Warning|Error|ERROR)")


def judge_check_log(path):
    findings = []
    done = False
    listing = False
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if listing and line.startswith("  "):
            continue
        listing = False
        if line.startswith("place_check: "):
            if INFO.match(line):
                done = done or line == "place_check: done"
            else:
                findings.append(("layout", line))
        elif SETUP.match(line):
            findings.append(("check_setup", line))
            listing = True
        elif UNMATCHED.search(line):
            findings.append(("constraint", line))
        elif line.startswith("[INFO") or line.startswith("read ") or line.startswith("generated-by"):
            continue
        elif MESSAGE.match(line):
            findings.append(("message", line))
        elif line.strip():
            findings.append(("unparsed", line))
    if not done:
        findings.append(("incomplete", f"{path}: the check did not reach its end"))
    return findings


# In the flow's own logs only unmatched names and errors count.
def judge_flow_log(path):
    findings = []
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if UNMATCHED.search(line):
            findings.append(("constraint", f"{path}: {line}"))
        elif line.startswith("[ERROR") or line.startswith("Error"):
            findings.append(("error", f"{path}: {line}"))
    return findings


def main():
    check_logs = []
    flow_logs = []
    target = check_logs
    for word in sys.argv[1:]:
        if word == "--flow":
            target = flow_logs
        else:
            target.append(word)
    if not check_logs:
        sys.exit("place_check: no check log given")

    findings = []
    for path in check_logs:
        findings += judge_check_log(path)
    for path in flow_logs:
        findings += judge_flow_log(path)

    # the first ten of each kind
    kinds = {}
    for kind, line in findings:
        kinds.setdefault(kind, []).append(line)
    for kind, lines in kinds.items():
        for line in lines[:10]:
            print(f"{kind:12} {line}")
        if len(lines) > 10:
            print(f"{kind:12} ... {len(lines) - 10} more")
    print(f"place_check: {len(findings)} findings in {len(check_logs)} check logs and {len(flow_logs)} flow logs")
    sys.exit(1 if findings else 0)


main()
