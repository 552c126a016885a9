"""Count failing setup endpoints of a sign-off timing run by class, with the worst path of each.

Reads the slack table (sta.tsv) that sign-off writes for each mode and corner, and prints one line a class.
"""
import collections
import sys


def unit(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top"


def classify(mode, endpoint, startpoint):
    end_pin = endpoint.rsplit("/", 1)[-1]
    if mode != "func":
        return f"{mode} mode"
    if "/" not in startpoint or "/" not in endpoint:
        port = startpoint if "/" not in startpoint else endpoint
        for prefix, label in (("snp", "snoop ports"), ("core_", "core ports"), ("l2_", "L2 ports"), ("ahb_", "AHB ports")):
            if port.startswith(prefix):
                return label
        return "other ports"
    if ".u_macro/" in startpoint:
        return "macro read to " + unit(endpoint)
    if ".u_macro/" in endpoint:
        return "macro write from " + unit(startpoint)
    if end_pin in ("ENA", "SE") or ".u_gate" in endpoint or "clock_gate" in endpoint:
        return "clock gate enable"
    return f"register {unit(startpoint)} to {unit(endpoint)}"


def main(paths):
    counts = collections.Counter()
    worst = {}
    total = 0
    for path in paths:
        mode = path.rstrip("/").split("/")[-3]
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            if len(fields) < 7:
                sys.exit(f"unparsed line in {path}: {line.strip()}")
            slack = float(fields[4])
            if slack >= 0:
                continue
            total += 1
            label = classify(mode, fields[5], fields[6])
            counts[label] += 1
            if label not in worst or slack < worst[label][0]:
                worst[label] = (slack, fields[6], fields[5])
    print(f"failing endpoints {total}")
    for label, count in sorted(counts.items(), key=lambda item: worst[item[0]][0]):
        slack, start, end = worst[label]
        print(f"{label}\t{count}\t{slack * 1000:.1f} ps\t{start} -> {end}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: report_failing_classes.py TIMING/MODE/CORNER/sta.tsv ...")
    main(sys.argv[1:])
