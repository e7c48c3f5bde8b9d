#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

CORNER_NAMES = {"slow": "SS", "fast": "FF", "typ": "TT"}
SETUP_SECTIONS = [
    (r"unconstrained endpoints?", "unconstrained_endpoints"),
    (r"input ports missing set_input_delay", "input_delay"),
    (r"output ports missing set_output_delay", "output_delay"),
    (r"unclocked register/latch pins", "unclocked"),
    (r"combinational loops", "loops"),
    (r"generated clocks", "generated_clocks"),
    (r"register/latch pins with multiple clocks", "multiple_clocks"),
    (r"unpropagated", "unpropagated"),
]


def read_pending(path):
    """Keys LEVEL:CHECK:ITEM of the sign-off's items, which the flow's own
    items of the same name share, and keys flow/LEVEL/CHECK/ITEM for an item
    that only the flow's own reports fail (where the sign-off's check of the
    same name passes, its key may not stand on the list)."""
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].count(":") >= 2:
                level, check, item = words[0].split(":", 2)
                keys.append((level, check, item))
            elif words and words[0].startswith("flow/") and words[0].count("/") >= 3:
                level, check, item = words[0].split("/", 3)[1:]
                keys.append((level, check, item))
    return keys


def read_messages(path):
    rules = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            verdict, check, pattern = line.split(None, 2)
            rules.append((verdict, check, re.compile(pattern)))
    return rules


def setup_faults(path, rules):
    faults = []
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("  ") and section:
                section[2].append(text.strip())
                continue
            match = re.match(r"Warning: There (?:are|is) (\d+) (.*?)\.?$", text)
            if match:
                name = next((key for pattern, key in SETUP_SECTIONS if re.search(pattern, match.group(2))), None)
                if name is None:
                    faults.append(("constrained", "unparsed", text))
                    section = None
                    continue
                section = ("constrained", name, [])
                faults.append(section)
                continue
            verdict = message_verdict(text, rules)
            if verdict is None:
                faults.append(("constrained", "unparsed", text))
            elif verdict[0] == "fault":
                faults.append((verdict[1], "message", text))
            section = None
    return [(check, item, detail if isinstance(detail, str) else
             "%d, such as %s" % (len(detail), " ".join(detail[:3])))
            for check, item, detail in faults]


def message_verdict(text, rules):
    for verdict, check, pattern in rules:
        if pattern.search(text):
            return verdict, check
    return None


def log_faults(path, rules):
    faults = []
    with open(path, errors="replace") as handle:
        for line in handle:
            for verdict, check, pattern in rules:
                if verdict == "fault" and pattern.search(line):
                    faults.append((check, "message", line.strip()[:300]))
                    break
    return faults


def check_faults(path, stage):
    faults = []
    seen = set()
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            seen.add(kind)
            if kind == "end":
                ended = True
            elif kind == "placement" and words[1:2] == ["legal"]:
                pass
            elif kind == "placement":
                faults.append(("placement", "illegal", " ".join(words[2:])[:300]))
            elif kind == "macro":
                faults.append(("macros", words[1], words[2]))
            elif kind == "supply":
                faults.append(("grid", "supply/%s/%s" % (words[1], words[2]), "unconnected supply pin"))
            elif kind == "unrouted":
                faults.append(("routing", "unrouted/%s" % words[1], "net without wires"))
            elif kind == "drc" and words[1:2] == ["unparsed"]:
                faults.append(("routing", "drc", "router report not read: %s" % words[2]))
            elif kind == "drc":
                if int(words[1]) > 0:
                    faults.append(("routing", "drc", "%s router violations" % words[1]))
            elif kind == "slack":
                check, clock, corner, value = words[1:5]
                item = "%s/func/%s" % (check, CORNER_NAMES.get(corner, corner))
                if value == "none":
                    continue
                if float(value) < 0:
                    faults.append(("slack", item, "%s %s ps on %s at %s" % (check, value, clock, corner)))
            elif kind in ("macros", "supply_pins", "unrouted_nets"):
                pass
            else:
                faults.append(("report", "unparsed", line.strip()))
    if not ended:
        faults.append(("report", "incomplete", "%s has no end line" % path))
    if "placement" not in seen or "slack" not in seen:
        faults.append(("report", "incomplete", "%s lacks placement or slack lines" % path))
    if stage in ("routed", "final") and "drc" not in seen:
        faults.append(("report", "incomplete", "%s lacks the router check" % path))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--messages", required=True, help="log messages that are faults, or known and harmless")
    parser.add_argument("--level", action="append", required=True, help="NAME:FOLDER:STAGE,STAGE..")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    rules = read_messages(args.messages)
    failed = 0
    excused = 0
    for level_arg in args.level:
        level, folder, stages = level_arg.split(":")
        for stage in stages.split(","):
            found = []
            for name, reader in (("%s_checks.rpt", lambda path: check_faults(path, stage)),
                                 ("%s_setup.rpt", lambda path: setup_faults(path, rules))):
                path = os.path.join(folder, name % stage)
                if not os.path.exists(path):
                    found.append(("report", "missing", path))
                else:
                    found += reader(path)
            # The floorplan's log is not read: the scan swap there makes the
            # flops anew, so the exceptions read before it lose their cells,
            # while every later stage reads the constraints afresh.
            log = os.path.join(folder, {"placed": "place", "routed": "route", "final": "finish"}.get(stage, stage) + ".log")
            if os.path.exists(log):
                found += log_faults(log, rules)
            else:
                found.append(("report", "missing", log))
            for check, item, detail in found:
                excuse = any(key_level == level and fnmatch.fnmatchcase(check, key_check)
                             and fnmatch.fnmatchcase(item, key_item)
                             for key_level, key_check, key_item in pending)
                verdict = "pending" if excuse else "FAIL"
                print("%-7s %s:%s:%s (%s) %s" % (verdict, level, check, item, stage, detail))
                if excuse:
                    excused += 1
                else:
                    failed += 1
            print("checked %s %s: %d items" % (level, stage, len(found)))
    print("flow gate: %s, %d failed, %d pending" % ("FAIL" if failed else "PASS", failed, excused))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
