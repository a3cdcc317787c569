#!/usr/bin/env python3
"""Half-perimeter wirelength of a placement, by top-level instance and by register group.

Reads the cells and sites that flow/arc_estimates.py wrote. A net whose cells all
lie in one top-level instance counts as that instance's own; any other net counts as
crossing. Clock nets and nets of more than 4,000 cells (the global reset) are left
out, because they run on the global network.
"""
import argparse
import collections
import json
import re
import sys

SUFFIX = re.compile(r"(_TRELLIS|_LUT4|_CCU2C|_DP16KD|\[|\$).*")


def instance(cell):
    return cell.split(".")[0] if "." in cell else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimates")
    parser.add_argument("--instance", help="list the register groups of this instance")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    with open(args.estimates) as handle:
        cells = json.load(handle)["cells"]
    nets = collections.defaultdict(set)
    for name, cell in cells.items():
        if cell["loc"] is None:
            if cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
                sys.exit("cell %s has no site" % name)
            continue
        for net in cell["ports"].values():
            if net:
                nets[net].add(name)
    if not nets:
        sys.exit("no placed nets in %s" % args.estimates)

    total = 0
    own = collections.Counter()
    crossing = collections.Counter()
    groups = collections.Counter()
    group_nets = collections.Counter()
    for net, members in nets.items():
        if len(members) < 2 or len(members) > 4000 or "$glbnet$" in net:
            continue
        xs = [cells[name]["loc"][0] for name in members]
        ys = [cells[name]["loc"][1] for name in members]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        total += length
        owners = {instance(name) for name in members}
        if len(owners) == 1:
            owner = owners.pop()
            own[owner] += length
            if owner == args.instance:
                group = SUFFIX.sub("", net)
                groups[group] += length
                group_nets[group] += 1
        else:
            crossing["+".join(sorted(owners))] += length

    print("total %d" % total)
    print("%-40s %9s %6s" % ("instance", "own", "share"))
    for owner, length in own.most_common():
        print("%-40s %9d %5.1f%%" % (owner, length, 100.0 * length / total))
    crossed = sum(crossing.values())
    print("%-40s %9d %5.1f%%" % ("(crossing nets)", crossed, 100.0 * crossed / total))
    for owners, length in crossing.most_common(args.top):
        print("  %-38s %9d %5.1f%%" % (owners[:38], length, 100.0 * length / total))
    if args.instance:
        if not groups:
            sys.exit("no nets of its own in instance %s" % args.instance)
        own_total = own[args.instance]
        print("\n%s by register group" % args.instance)
        for group, length in groups.most_common(args.top):
            print("  %-60s %8d %5.1f%% %6d nets" % (group[:60], length, 100.0 * length / own_total,
                                                  group_nets[group]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
