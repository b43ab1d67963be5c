# Forward latency per bank from the bench

import argparse
import os
import re
import sys

LIMIT = 5
FIGURE = re.compile(r"^FIGURE load_latency_bank(\S*)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description="Load latency per bank from the bench's FIGURE lines, against the specification's limit.")
    parser.add_argument("logs", nargs="+", help="bench logs of the workload run")
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--limit", type=int, default=LIMIT)
    args = parser.parse_args()

    # Collect the figures of every log
    latency = {}
    broken = []
    for path in args.logs:
        print(f"load_latency: reading {path}", flush=True)
        if not os.path.isfile(path):
            print(f"load_latency: FAIL, cannot measure: bench log {path} not found")
            return 1
        for number, line in enumerate(open(path, errors="replace"), 1):
            if not line.startswith("FIGURE load_latency"):
                continue
            found = FIGURE.match(line)
            if not found or not found.group(1).isdigit() or not found.group(2).isdigit():
                broken.append(f"{path}:{number}: {line.strip()}")
                continue
            bank = int(found.group(1))
            cycles = int(found.group(2))
            # Keep the worst of repeated figures
            latency[bank] = max(cycles, latency.get(bank, cycles))
    if broken:
        print("load_latency: FAIL, cannot measure: unparsed figure lines:")
        for line in broken:
            print(f"  {line}")
        return 1

    # Judge each bank
    failures = []
    print(f"  {'bank':>4}  {'cycles':>6}")
    for bank in range(args.banks):
        if bank in latency:
            print(f"  {bank:>4}  {latency[bank]:>6}")
            if latency[bank] > args.limit:
                failures.append(f"bank {bank} takes {latency[bank]} cycles")
        else:
            print(f"  {bank:>4}  {'none':>6}")
            failures.append(f"bank {bank} has no figure")
    extra = sorted(bank for bank in latency if bank >= args.banks)
    if extra:
        failures.append("figures for banks the block does not have: " + " ".join(str(bank) for bank in extra))
    if failures:
        print(f"load_latency: FAIL, the specification's limit is {args.limit} cycles: " + "; ".join(failures))
        return 1
    print(f"load_latency: PASS, worst {max(latency.values())} cycles over {args.banks} banks, "
          f"the specification's limit is {args.limit} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
