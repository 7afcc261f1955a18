"""Register clock arrival on the flow's timer beside sign-off's latency.

Reads the lines of tests/clock_arrival.tcl and the 'sink' rows of sign-off's
timing/func/SS/sta.tsv, and prints both spreads, the offset between them and
the registers at both ends.

    python3 tests/clock_arrival_compare.py ARRIVALS.txt build/signoff/tms/timing/func/SS/sta.tsv
"""
import statistics
import sys


def flow_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            arrivals[name.replace("\\", "")] = float(value)
    return arrivals


def signoff_latencies(path):
    latencies = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                latencies[fields[2].rsplit("/", 1)[0]] = float(fields[3]) * 1000.0
    return latencies


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    flow = flow_arrivals(sys.argv[1])
    signoff = signoff_latencies(sys.argv[2])
    common = sorted(set(flow) & set(signoff))
    if not common or len(common) != len(signoff):
        sys.exit(f"clock_arrival_compare: {len(common)} registers in common, sign-off lists {len(signoff)}")
    for label, values in (("flow", flow), ("signoff", signoff)):
        numbers = [values[name] for name in common]
        print(f"{label:8s} {min(numbers):7.1f} to {max(numbers):7.1f} ps, spread {max(numbers) - min(numbers):5.1f} ps")
    offsets = [flow[name] - signoff[name] for name in common]
    print(f"offset   mean {statistics.mean(offsets):.1f} ps, standard deviation {statistics.pstdev(offsets):.1f} ps")
    for name in sorted(common, key=lambda item: signoff[item])[:3] + sorted(common, key=lambda item: -signoff[item])[:3]:
        print(f"{name} flow {flow[name]:.1f} signoff {signoff[name]:.1f}")


if __name__ == "__main__":
    main()
