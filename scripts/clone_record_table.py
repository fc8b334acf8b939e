import argparse
import sys


def read_record(path):
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "register":
                continue
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
            name, sinks, clones, slack, after = fields
            registers[name] = (int(sinks), int(clones), float(slack), int(after))
    if not registers:
        sys.exit(f"{path}: no registers recorded")
    return registers


def read_check(path):
    final = {}
    passed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("clone check passed"):
                passed = True
            if len(fields) < 5 or fields[-1] not in ("pass", "FAIL"):
                continue
            if fields[-1] == "FAIL":
                sys.exit(f"{path}:{number}: the clone check failed: {line.rstrip()}")
            final[fields[0]] = int(fields[-3])
    if not passed:
        sys.exit(f"{path}: no pass line from the clone check")
    return final


def main():
    parser = argparse.ArgumentParser(description="reST table of the cloned registers")
    parser.add_argument("--record", required=True, help="clone record of the clone stage")
    parser.add_argument("--check", required=True, help="table of the clone check on the routed database")
    args = parser.parse_args()

    registers = read_record(args.record)
    final = read_check(args.check)

    rows = []
    for name, (sinks, clones, slack, after) in sorted(registers.items()):
        names = [name] + [f"{name}_clone{copy}" for copy in range(1, clones + 1)]
        missing = [copy for copy in names if copy not in final]
        if missing:
            sys.exit(f"{args.check}: no routed sink count for {', '.join(missing)}")
        copies = [final[copy] for copy in names[1:]]
        rows.append((f"``{name}``", str(sinks), str(clones), f"{slack:.1f}", str(after),
                     str(final[name]), f"{min(copies)} to {max(copies)}" if clones > 1 else str(copies[0])))

    header = ("Register", "Placed sinks", "Clones", "Placed slack ps", "Most after cloning",
              "Routed sinks", "Routed sinks of clones")
    widths = [max(len(header[i]), max(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
