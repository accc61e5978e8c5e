# Correlation table from the sessions' path reports
#
# Usage: python3 scripts/correlate_table.py OUT_DIR
# OUT_DIR holds LABEL.paths.txt and LABEL.slack.tsv from the correlate_*.tcl sessions.

import re
import sys
from pathlib import Path

out = Path(sys.argv[1])

# Sessions, and the steps that take the flow's final figure to sign-off's one by one
SESSIONS = ["flow_groute", "flow_final", "signoff_replica"]
STEPS = [
    ("flow session", "flow_final", "flowlibs2_unscaled_flowsdc"),
    ("one corner", "flowlibs2_unscaled_flowsdc", "flowlibs_unscaled_flowsdc"),
    ("sign-off stdcell Liberty", "flowlibs_unscaled_flowsdc", "so_unscaled_flowsdc"),
    ("func SDC (case analysis)", "so_unscaled_flowsdc", "so_unscaled"),
    ("C x1.12 at slow", "so_unscaled", "signoff_replica"),
]


def numbers(text):
    return [float(value) for value in text.split()]


def parse_paths(path):
    """Worst path at each endpoint pin, with its rows and clock terms."""
    found = {}
    blocks = re.split(r"\n(?=Startpoint: )", path.read_text())
    for block in blocks:
        if "slack" not in block:
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        rows = []
        terms = {}
        section = "data"
        for line in block.splitlines():
            match = re.match(r"^([\s\d.-]+?)\s+([v^])\s+(\S+)\s+\((\S+)\)", line)
            if match:
                values = numbers(match.group(1))
                row = {"section": section, "pin": match.group(3), "cell": match.group(4),
                       "edge": match.group(2), "slew": values[-3], "delay": values[-2], "time": values[-1],
                       "cap": values[-4] if len(values) >= 4 else None,
                       "output": len(values) >= 4}
                rows.append(row)
                continue
            match = re.match(r"^\s+([-\d.]+)\s+([-\d.]+)\s+(clock \S+ \(\w+ edge\)|max_delay|clock uncertainty|"
                             r"clock reconvergence pessimism|library setup time|library recovery time|"
                             r"clock gating setup time|input external delay|clock source latency)", line)
            if match:
                key = match.group(3)
                if key.startswith("clock ") and key.endswith("edge)") or key == "max_delay":
                    key = "edge"
                if key == "edge" and section == "data" and rows:
                    section = "capture"
                terms[key] = (float(match.group(1)), float(match.group(2)))
            if "data arrival time" in line:
                section = "capture"
            match = re.match(r"^\s+([-\d.]+)\s+slack", line)
            if match:
                slack = float(match.group(1))
        arrival = float(re.search(r"([-\d.]+)\s+data arrival time", block).group(1))
        required = float(re.search(r"([-\d.]+)\s+data required time", block).group(1))
        data = [row for row in rows if row["section"] == "data"]
        capture = [row for row in rows if row["section"] == "capture"]
        start_at = next((i for i, row in enumerate(data) if row["pin"].startswith(start + "/")), 0)
        launch = data[start_at]["time"] if data else 0.0
        capture_pin = next((row for row in capture if row["pin"].startswith(end + "/")), None)
        edge = terms.get("edge", (0.0, 0.0))[1]
        path_rows = data[start_at + 1:]
        record = {
            "start": start, "end": data[-1]["pin"], "group": group, "slack": slack, "arrival": arrival,
            "required": required, "launch": launch,
            "capture": capture_pin["time"] - edge if capture_pin else 0.0,
            "uncertainty": terms.get("clock uncertainty", (0.0, 0.0))[0],
            "crpr": terms.get("clock reconvergence pessimism", (0.0, 0.0))[0],
            "setup": next((terms[key][0] for key in ("library setup time", "library recovery time",
                                                     "clock gating setup time") if key in terms), 0.0),
            "edge": edge,
            "cells": sum(row["delay"] for row in path_rows if row["output"]),
            "wires": sum(row["delay"] for row in path_rows if not row["output"]),
            "rows": path_rows,
        }
        pin = record["end"]
        if pin not in found or slack < found[pin]["slack"]:
            found[pin] = record
    return found


def load(label):
    """Endpoint slack, and the slack of sign-off's own path, by endpoint pin."""
    slacks = {}
    for line in (out / f"{label}.slack.tsv").read_text().splitlines():
        rank, pin, slack, start, path_slack = line.split("\t")
        slacks[pin] = {"rank": int(rank), "end": None if slack == "none" else float(slack), "start": start,
                       "path": None if path_slack == "none" else float(path_slack)}
    return slacks, parse_paths(out / f"{label}.paths.txt")


def electrical(label):
    rows = {}
    for line in (out / f"{label}.electrical.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 6:
            continue
        kind, pin, slew, pin_cap, wire_cap, total = fields
        rows[(kind, pin)] = (float(slew), float(total.split("-")[-1]) * 1000.0)
    return rows


def terms_line(name, record):
    return (f"  {name:16s} slack {record['slack']:8.4f} launch {record['launch']:7.4f} cells {record['cells']:7.4f} "
            f"wires {record['wires']:7.4f} arrival {record['arrival']:8.4f} capture {record['capture']:7.4f} "
            f"crpr {record['crpr']:7.4f} unc {record['uncertainty']:7.4f} setup {record['setup']:7.4f} "
            f"required {record['required']:8.4f}")


LABELS = SESSIONS + [step[2] for step in STEPS] + ["groute_trial", "final_trial"]
sessions = {label: load(label) for label in LABELS if (out / f"{label}.slack.tsv").exists()}
signoff_slacks = sessions["signoff_replica"][0]
order = sorted(signoff_slacks, key=lambda pin: signoff_slacks[pin]["rank"])


def slack(label, pin, kind="path"):
    return sessions[label][0][pin][kind]


# Slack at each endpoint as each session reports it, and the steps on sign-off's own path
print("Endpoint slack (ns). Steps: change of the slack of sign-off's path, in the order listed.")
print(f"{'#':>2} {'endpoint':50s} {'sign-off':>8} {'groute':>8} {'final':>8} {'SO-fin':>7} {'fin-gr':>7} " +
      " ".join(f"{name[:11]:>11}" for name, *_ in STEPS))
for pin in order:
    row = signoff_slacks[pin]
    groute = slack("flow_groute", pin, "end")
    final = slack("flow_final", pin, "end")
    steps = []
    for name, before, after in STEPS:
        if before in sessions and after in sessions:
            steps.append(f"{slack(after, pin) - slack(before, pin):11.3f}")
        else:
            steps.append(f"{'-':>11}")
    print(f"{row['rank']:2d} {pin:50s} {row['end']:8.3f} {groute:8.3f} {final:8.3f} {row['end'] - final:7.3f} "
          f"{final - groute:7.3f} " + " ".join(steps))

# Terms of sign-off's path in each session
print()
print("Change of each term of sign-off's path (ns): launch latency, data cells, data wires, capture latency,")
print("reconvergence credit, setup time (negative is worse for all but the latencies' net effect in slack)")
print(f"{'#':>2} {'from':>14} {'slack':>7} {'launch':>7} {'cells':>7} {'wires':>7} {'capture':>7} {'crpr':>7} "
      f"{'setup':>7}")
for pin in order:
    for before, after in (("flow_groute", "flow_final"), ("flow_final", "signoff_replica")):
        first = sessions[before][1].get(pin)
        second = sessions[after][1].get(pin)
        if not first or not second:
            continue
        print(f"{signoff_slacks[pin]['rank']:2d} {before[5:] + '>' + after[:7]:>14} "
              f"{second['slack'] - first['slack']:7.3f} {second['launch'] - first['launch']:7.3f} "
              f"{second['cells'] - first['cells']:7.3f} {second['wires'] - first['wires']:7.3f} "
              f"{second['capture'] - first['capture']:7.3f} {second['crpr'] - first['crpr']:7.3f} "
              f"{second['setup'] - first['setup']:7.3f}")

# Stages whose delay grew most from the estimate to the flow's extraction
print()
print("Largest stage delay changes on sign-off's path, global-route estimate to flow extraction")
for pin in order:
    first = {row["pin"]: row for row in sessions["flow_groute"][1][pin]["rows"]}
    second = sessions["flow_final"][1][pin]["rows"]
    changes = []
    for index, row in enumerate(second):
        other = first.get(row["pin"])
        if other and row["output"]:
            grown = row["delay"] - other["delay"]
            if index + 1 < len(second) and second[index + 1]["pin"] in first:
                grown += second[index + 1]["delay"] - first[second[index + 1]["pin"]]["delay"]
            changes.append((grown, row["pin"], row["cell"], other["cap"], row["cap"]))
    changes.sort(reverse=True)
    print(f"{signoff_slacks[pin]['rank']:2d} " + "; ".join(f"{name} ({cell}) {before * 1000:.0f}->{after * 1000:.0f} fF +{grown:.3f}"
                                                          for grown, name, cell, before, after in changes[:2]))

# Slew and capacitance at sign-off's worst pins
print()
columns = ["flow_groute", "groute_trial", "flow_final", "signoff_replica"]
columns = [label for label in columns if (out / f"{label}.electrical.tsv").exists()]
print("Slew (ns) and load (fF) at sign-off's worst pins: " + ", ".join(columns))
tables = {label: electrical(label) for label in columns}
for key in tables["signoff_replica"]:
    values = [tables[label].get(key) for label in columns]
    index = 0 if key[0] == "slew" else 1
    print(f"{key[0]:12s} {key[1]:48s} " + " ".join(f"{value[index]:9.3f}" if value else f"{'-':>9}" for value in values))

# Trial flow settings against sign-off
print()
print("Trial settings, sign-off's path slack (ns)")
for label in ("groute_trial", "final_trial"):
    if label in sessions:
        worst = float((out / f"{label}.worst.txt").read_text())
        values = [slack(label, pin) for pin in order]
        errors = [value - slack("signoff_replica", pin) for value, pin in zip(values, order)]
        print(f"{label:12s} worst {worst:7.3f}  against sign-off: mean {sum(errors) / len(errors):+.3f}, "
              f"from {min(errors):+.3f} to {max(errors):+.3f}")

# Every stage of sign-off's path in the three sessions
print()
for pin in order:
    print(f"{pin}")
    records = {label: sessions[label][1].get(pin) for label in SESSIONS}
    for label in SESSIONS:
        if records[label]:
            print(terms_line(label, records[label]) + f"  [{records[label]['group']}]")
    base = records["signoff_replica"]
    if not base:
        continue
    by_pin = {label: {row["pin"]: row for row in records[label]["rows"]} for label in SESSIONS if records[label]}
    print(f"    {'pin':58s} {'cap g/f/s (pF)':>23} {'slew g/f/s':>23} {'delay g/f/s':>23}")
    for row in base["rows"]:
        caps, slews, delays = [], [], []
        for label in SESSIONS:
            other = by_pin.get(label, {}).get(row["pin"])
            caps.append("-" if not other or other["cap"] is None else f"{other['cap']:.4f}")
            slews.append("-" if not other else f"{other['slew']:.4f}")
            delays.append("-" if not other else f"{other['delay']:.4f}")
        print(f"    {row['edge']} {row['pin'] + ' (' + row['cell'] + ')':56s} {'/'.join(caps):>23} "
              f"{'/'.join(slews):>23} {'/'.join(delays):>23}")
    print()
