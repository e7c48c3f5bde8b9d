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
STAGES = ("placed", "clock", "routed", "eco", "final")
DRC_REPORTS = {"routed": "route_drc.rpt", "final": "final_drc.rpt"}
STAGE_LOGS = {"placed": "place", "routed": "route", "final": "finish"}

# FIGURES
# A row of the gate's own starts its reason with the figure: a slack
# ("-74.2 ps"), a count ("3 messages") or a count with the names it covers
# in parentheses, right after a word or two ("1 endpoint (ahb_htrans[0])",
# "6 violations (M4 Short, V6 Cut Spacing)").
SLACK_FIGURE = re.compile(r"([-+]?\d+(?:\.\d+)?) ps\b")
COUNT_FIGURE = re.compile(r"(\d{1,3}(?:,\d{3})+|\d+)\b(?![.,]\d)(?:(?: [a-z]+){0,3} \(([^()]*)\))?")


class Item:
    def __init__(self, check, item, detail, kind="plain", value=None, names=None):
        self.check = check
        self.item = item
        self.detail = detail
        self.kind = kind    # plain, slack, count, names or report
        self.value = value
        self.names = names


class Row:
    def __init__(self, number, key, reason):
        self.number = number
        self.key = key
        self.reason = reason
        self.used = False


def read_pending(path, levels):
    """Rows flow/LEVEL/STAGE/CHECK/ITEM are the gate's own, with the stage
    or stages (comma-separated) and the figure they excuse. Rows
    LEVEL:CHECK:ITEM belong to the sign-off and excuse nothing here."""
    own = {}
    other = []
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words:
                continue
            key = words[0]
            reason = words[1].strip() if len(words) > 1 else ""
            row = Row(number, key, reason)
            if key.count(":") >= 1 and not key.startswith("flow/"):
                other.append(row)
                continue
            if not key.startswith("flow/"):
                continue
            parts = key.split("/", 4)
            if len(parts) < 5 or parts[1] not in levels:
                if len(parts) < 5:
                    faults.append((row, "the key is not flow/LEVEL/STAGE/CHECK/ITEM"))
                continue
            level, stages, check, item = parts[1:]
            if "*" in key or "?" in key:
                faults.append((row, "the gate takes no wildcard"))
                continue
            unknown = [stage for stage in stages.split(",") if stage not in STAGES]
            if unknown:
                faults.append((row, "no stage %s" % ",".join(unknown)))
                continue
            row.level = level
            row.stages = stages.split(",")
            for stage in row.stages:
                if (level, stage, check, item) in own:
                    faults.append((row, "%s at %s is listed twice" % (item, stage)))
                own[(level, stage, check, item)] = row
    return own, other, faults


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


def message_verdict(text, rules):
    for verdict, check, pattern in rules:
        if pattern.search(text):
            return verdict, check
    return None


def setup_faults(path, rules):
    items = []
    sections = []
    messages = {}
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("  ") and section:
                section[2].append(text.strip())
                continue
            section = None
            match = re.match(r"Warning: There (?:are|is) (\d+) (.*?)\.?$", text)
            if match:
                name = next((key for pattern, key in SETUP_SECTIONS if re.search(pattern, match.group(2))), None)
                if name is None:
                    items.append(Item("report", "unparsed", text, "report"))
                    continue
                section = (name, int(match.group(1)), [])
                sections.append(section)
                continue
            verdict = message_verdict(text, rules)
            if verdict is None:
                items.append(Item("report", "unparsed", text, "report"))
            elif verdict[0] == "fault":
                messages.setdefault(verdict[1], []).append(text)
    for name, count, names in sections:
        if count != len(names):
            items.append(Item("report", "unparsed", "%s: %d counted, %d listed" % (name, count, len(names)), "report"))
        items.append(Item("constrained", name, "%d, such as %s" % (count, " ".join(names[:3])),
                          "names", count, set(names)))
    items += message_items(messages)
    return items


def message_items(messages):
    return [Item(check, "messages", "%d, such as %s" % (len(lines), lines[0][:200]), "count", len(lines))
            for check, lines in sorted(messages.items())]


def log_faults(path, rules):
    messages = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            for verdict, check, pattern in rules:
                if verdict == "fault" and pattern.search(line):
                    messages.setdefault(check, []).append(line.strip())
                    break
    return message_items(messages)


def router_rules(path):
    """Violations of the router's report by rule (layer and type)."""
    rules = {}
    rule_type = None
    count = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"violation type: (.+)$", text)
            if match:
                if rule_type is not None:
                    return None, "a violation without a layer"
                rule_type = match.group(1).strip()
                count += 1
                continue
            match = re.match(r"bbox = \(.*\) - \(.*\) on Layer (\S+)$", text)
            if match and rule_type is not None:
                rule = "%s %s" % (match.group(1), rule_type)
                rules[rule] = rules.get(rule, 0) + 1
                rule_type = None
                continue
            if not text or (text.startswith("srcs:") and rule_type is not None):
                continue
            return None, "unread line: %s" % text[:200]
    if rule_type is not None:
        return None, "a violation without a layer"
    return rules, count


def check_faults(path, stage, folder):
    items = []
    seen = set()
    unrouted = []
    unrouted_count = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            seen.add(kind)
            try:
                if ended:
                    items.append(Item("report", "unparsed", "after the end line: " + line.strip(), "report"))
                elif kind == "end":
                    ended = True
                elif kind == "placement" and words[1:] == ["legal"]:
                    pass
                elif kind == "placement" and words[1] == "illegal":
                    items.append(Item("placement", "illegal", " ".join(words[2:])[:300]))
                elif kind == "macro":
                    items.append(Item("macros", words[1], words[2]))
                elif kind == "supply":
                    items.append(Item("grid", "supply/%s/%s" % (words[1], words[2]), "unconnected supply pin"))
                elif kind == "unrouted":
                    unrouted.append(words[1])
                elif kind == "unrouted_nets":
                    unrouted_count = int(words[1])
                elif kind == "drc" and words[1] == "unparsed":
                    items.append(Item("report", "unread", "router report not read: %s" % words[2], "report"))
                elif kind == "drc":
                    items += router_items(int(words[1]), stage, folder)
                elif kind == "slack":
                    check, clock, corner, value = words[1:5]
                    if value == "none":
                        continue
                    item = "%s/func/%s/%s" % (check, CORNER_NAMES.get(corner, corner), clock)
                    if float(value) < 0:
                        items.append(Item("slack", item, "%s ps" % value, "slack", float(value)))
                elif kind in ("macros", "supply_pins"):
                    int(words[1])
                else:
                    items.append(Item("report", "unparsed", line.strip(), "report"))
            except (IndexError, ValueError):
                items.append(Item("report", "unparsed", line.strip(), "report"))
    if unrouted_count is not None and unrouted_count != len(unrouted):
        items.append(Item("report", "unparsed", "%d unrouted nets counted, %d listed"
                          % (unrouted_count, len(unrouted)), "report"))
    if unrouted:
        items.append(Item("routing", "unrouted", "%d, such as %s" % (len(unrouted), " ".join(unrouted[:3])),
                          "names", len(unrouted), set(unrouted)))
    if not ended:
        items.append(Item("report", "incomplete", "%s has no end line" % path, "report"))
    if "placement" not in seen or "slack" not in seen:
        items.append(Item("report", "incomplete", "%s lacks placement or slack lines" % path, "report"))
    if stage in DRC_REPORTS and ("drc" not in seen or "unrouted_nets" not in seen):
        items.append(Item("report", "incomplete", "%s lacks the router check" % path, "report"))
    return items


def router_items(count, stage, folder):
    if count == 0:
        return []
    path = os.path.join(folder, DRC_REPORTS.get(stage, "%s_drc.rpt" % stage))
    if not os.path.exists(path):
        return [Item("report", "missing", path, "report")]
    rules, read = router_rules(path)
    if rules is None:
        return [Item("report", "unread", "%s: %s" % (path, read), "report")]
    if read != count:
        return [Item("report", "unread", "%s: %d violations read, %d counted" % (path, read, count), "report")]
    worst = sorted(rules.items(), key=lambda pair: -pair[1])
    detail = "%d in %d rules, most %s" % (count, len(rules), ", ".join("%d %s" % (number, rule)
                                                                         for rule, number in worst[:3]))
    return [Item("routing", "drc", detail, "count", count, set(rules))]


# JUDGEMENT
def judge(found, row):
    """None if the row excuses the item, else the reason it does not."""
    text = row.reason
    if found.kind == "slack":
        match = SLACK_FIGURE.match(text)
        if not match:
            return "row %d lists no slack in ps" % row.number
        if found.value < float(match.group(1)):
            return "worse than the %s ps listed" % match.group(1)
        return None
    if found.kind in ("count", "names"):
        match = COUNT_FIGURE.match(text)
        if not match:
            return "row %d lists no count" % row.number
        listed = int(match.group(1).replace(",", ""))
        if found.names is not None:
            if match.group(2) is None:
                return "row %d lists no names in parentheses" % row.number
            new = sorted(found.names - {name.strip() for name in match.group(2).split(",")})
            if new:
                return "not listed: %s" % ", ".join(new[:5])
        if found.value > listed:
            return "more than the %d listed" % listed
        return None
    return None


def better(found, row):
    if found.kind == "slack":
        listed = float(SLACK_FIGURE.match(row.reason).group(1))
        return found.value > listed
    if found.kind in ("count", "names"):
        listed = int(COUNT_FIGURE.match(row.reason).group(1).replace(",", ""))
        return found.value < listed
    return False


def figure(found):
    """The figure that a row would need to excuse the item as it is now."""
    if found.kind == "slack":
        return "%.1f ps" % found.value
    if found.names is not None:
        return "{:,} ({})".format(found.value, ", ".join(sorted(found.names)))
    if found.kind == "count":
        return "{:,}".format(found.value)
    return None


def wider_rows(level, found, other):
    """Sign-off rows that would match the item by their key alone, and why
    they do not excuse it."""
    parts = found.item.split("/")
    prefixes = ["/".join(parts[:end]) for end in range(1, len(parts) + 1)]
    reasons = []
    for row in other:
        fields = row.key.split(":", 2)
        if not fnmatch.fnmatchcase(level, fields[0]) or fields[1] != found.check:
            continue
        if len(fields) == 3 and not any(fnmatch.fnmatchcase(prefix, fields[2]) for prefix in prefixes):
            continue
        if len(fields) == 2 or any(char in row.key for char in "*?["):
            reasons.append("row %d %s is a wildcard" % (row.number, row.key))
        else:
            reasons.append("row %d %s is the sign-off's, with no stage or figure" % (row.number, row.key))
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--messages", required=True, help="log messages that are faults, or known and harmless")
    parser.add_argument("--level", action="append", required=True, help="NAME:FOLDER:STAGE,STAGE..")
    args = parser.parse_args()

    levels = {}
    for level_arg in args.level:
        level, folder, stages = level_arg.split(":")
        levels[level] = (folder, stages.split(","))
    own, other, row_faults = read_pending(args.pending, {level: stages for level, (folder, stages) in levels.items()})
    rules = read_messages(args.messages)
    failed = 0
    excused = 0

    for row, reason in row_faults:
        print("FAIL    row %d %s: %s" % (row.number, row.key, reason))
        failed += 1

    for level, (folder, stages) in levels.items():
        for stage in stages:
            found = []
            for name, reader in (("%s_checks.rpt", lambda path: check_faults(path, stage, folder)),
                                 ("%s_setup.rpt", lambda path: setup_faults(path, rules))):
                path = os.path.join(folder, name % stage)
                if not os.path.exists(path):
                    found.append(Item("report", "missing", path, "report"))
                else:
                    found += reader(path)
            # The floorplan's log is not read: the scan swap there makes the
            # flops anew, so the exceptions read before it lose their cells,
            # while every later stage reads the constraints afresh.
            log = os.path.join(folder, STAGE_LOGS.get(stage, stage) + ".log")
            if os.path.exists(log):
                found += log_faults(log, rules)
            else:
                found.append(Item("report", "missing", log, "report"))

            for item in found:
                key = "flow/%s/%s/%s/%s" % (level, stage, item.check, item.item)
                row = own.get((level, stage, item.check, item.item))
                if item.kind == "report":
                    reason = "a report not read is never excused"
                elif row is None:
                    reason = "not listed"
                    elsewhere = sorted({listed.number for (row_level, row_stage, check, name), listed in own.items()
                                        if (row_level, check, name) == (level, item.check, item.item)})
                    if elsewhere:
                        reason += " at %s (row %s names other stages)" % (stage, ", ".join(map(str, elsewhere)))
                    wider = wider_rows(level, item, other)
                    if wider:
                        reason += "; not taken: " + "; ".join(wider)
                else:
                    row.used = True
                    reason = judge(item, row)
                if reason is None:
                    excused += 1
                    print("pending %s %s" % (key, item.detail))
                    if better(item, row):
                        print("note    %s is better than row %d lists, now %s" % (key, row.number, figure(item)))
                else:
                    failed += 1
                    print("FAIL    %s %s (%s)" % (key, item.detail, reason))
                    if figure(item):
                        print("        figure now: %s" % figure(item))
            print("checked %s %s: %d items" % (level, stage, len(found)))

    for row in sorted(set(own.values()), key=lambda row: row.number):
        if not row.used and set(row.stages) & set(levels[row.level][1]):
            print("note    nothing fails under row %d %s" % (row.number, row.key))
    print("flow gate: %s, %d failed, %d pending" % ("FAIL" if failed else "PASS", failed, excused))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
