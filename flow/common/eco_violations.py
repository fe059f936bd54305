"""Read an ECO's detailed-routing violations and choose the nets for its next pass

Runs in OpenROAD's Python (openroad -python) after
flow/common/eco_detail_route.tcl, on its routed database (frozen nets still
special, with the property eco_frozen) and its violation report. Each
violation's nets are sorted:

- a frozen net that a violation names beside a net that the ECO routed is
  left unfrozen in the next pass, for the router to move (in run top-15's
  trials, new nets of a hold buffer and a repeater kept shorts on M2 with
  two frozen neighbours in the spine's congested west end);
- a routed two-pin net whose violation names a supply net, or no other net,
  is routed again on the guide layer of flow/common/eco_route.tcl
  (ECO_REROUTE_LAYER) in the next pass (in the same trials, the new
  repeater's input net4206 shorted to VDD on M4 there).

The choices are appended to ECO_NET_LISTS, one "unfreeze NAME" or
"reroute NAME" a line, which flow/mdx_top.mk reads for the next pass.

Exit status: 0 with no violation, 3 with new nets for another pass, 4 with
violations left and nothing new to try, 1 on an error (a missing or
unparsed report, a net that the database does not hold).

Environment: ECO_ODB_IN, ECO_DRC_RPT, ECO_NET_LISTS.
"""

import os
import re
import sys

import odb

SUPPLY_TYPES = ("POWER", "GROUND")


def read_report(path):
    """The violations of a detailed-routing report as (type, nets, layer, bbox text)"""
    if not os.path.isfile(path):
        sys.exit(f"eco_violations: no report {path}")
    violations = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            match = re.match(r"violation type: (.+)$", text)
            if match:
                current = {"type": match.group(1), "nets": [], "where": ""}
                violations.append(current)
                continue
            if current is None:
                sys.exit(f"eco_violations: line {number} of {path} outside a violation: {text}")
            if text.startswith("srcs:"):
                for token in text.split()[1:]:
                    if token.startswith("net:"):
                        current["nets"].append(token[4:])
                continue
            if text.startswith("bbox"):
                current["where"] = text
                continue
            sys.exit(f"eco_violations: unparsed line {number} of {path}: {text}")
    return violations


def main():
    db = odb.dbDatabase.create()
    db = odb.read_db(db, os.environ["ECO_ODB_IN"])
    if db is None:
        sys.exit("eco_violations: cannot read the routed database")
    block = db.getChip().getBlock()
    lists_path = os.environ["ECO_NET_LISTS"]
    listed = set()
    if os.path.isfile(lists_path):
        with open(lists_path) as lists:
            listed = {tuple(line.split()) for line in lists if line.strip()}
    violations = read_report(os.environ["ECO_DRC_RPT"])
    print(f"eco_violations: {len(violations)} violations in {os.environ['ECO_DRC_RPT']}")
    if not violations:
        return 0
    new = []
    for violation in violations:
        nets = []
        for name in violation["nets"]:
            net = block.findNet(name)
            if net is None:
                sys.exit(f"eco_violations: no net {name} in the routed database")
            nets.append(net)
        frozen = [n for n in nets if odb.dbBoolProperty.find(n, "eco_frozen") is not None]
        supply = [n for n in nets if n.getSigType() in SUPPLY_TYPES]
        routed = [n for n in nets if n not in frozen and n not in supply]
        print(f"eco_violations: {violation['type']} {violation['where']}: "
              f"routed {' '.join(n.getName() for n in routed) or '-'}, "
              f"frozen {' '.join(n.getName() for n in frozen) or '-'}, "
              f"supply {' '.join(n.getName() for n in supply) or '-'}")
        if routed:
            for net in frozen:
                new.append(("unfreeze", net.getName()))
        if not frozen and len(routed) == 1:
            net = routed[0]
            if len(net.getITerms()) == 2 and len(net.getBTerms()) == 0:
                new.append(("reroute", net.getName()))
            else:
                print(f"eco_violations: {net.getName()} has other than two pins and is not routed again")
    added = []
    for entry in new:
        if entry not in listed and entry not in added:
            added.append(entry)
    with open(lists_path, "a") as lists:
        for kind, name in added:
            lists.write(f"{kind} {name}\n")
            print(f"eco_violations: {kind} {name} in the next pass")
    if added:
        return 3
    print("eco_violations: violations left and no new net to try")
    return 4


sys.exit(main())
