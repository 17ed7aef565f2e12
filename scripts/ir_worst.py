import argparse
import csv
import os
import sys

# Lists where a sign-off run's static drop sits: the instances with the largest drop on each supply net, with their
# place, cell and power, and the largest drop outside the first few, so that a single hot spot can be told from a
# drop spread over the core. It reads the run's ir/NET.voltage.csv and power/instances.tsv and judges nothing.


def fail(message):
    sys.exit(f"ir_worst: {message}")


def read_powers(path):
    powers = {}
    if not os.path.isfile(path):
        fail(f"no instance power table {path}")
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if len(header) != 6 or header[0] != "instance" or header[5] != "total_w":
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail(f"{path}:{number}: expected 6 fields, read {len(words)}")
            try:
                powers[words[0]] = (words[1], float(words[5]))
            except ValueError:
                fail(f"{path}:{number}: unparsed power '{words[5]}'")
    if not powers:
        fail(f"{path} holds no instance")
    return powers


def read_drops(path, reference):
    drops = {}
    if not os.path.isfile(path):
        fail(f"no voltage table {path}")
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: expected 6 fields, read {len(row)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed place or voltage")
            drop = abs(reference - volts)
            if row[0] not in drops or drop > drops[row[0]][0]:
                drops[row[0]] = (drop, x, y)
    if not drops:
        fail(f"{path} holds no pin")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, with ir/ and power/")
    parser.add_argument("--power", default="VDD", help="power net, referred to the supply")
    parser.add_argument("--ground", default="VSS", help="ground net, referred to 0 V")
    parser.add_argument("--supply-volts", type=float, default=0.7, help="the corner's supply")
    parser.add_argument("--count", type=int, default=8, help="instances listed per net")
    args = parser.parse_args()

    powers = read_powers(os.path.join(args.run, "power", "instances.tsv"))
    for net, reference in ((args.power, args.supply_volts), (args.ground, 0.0)):
        drops = read_drops(os.path.join(args.run, "ir", f"{net}.voltage.csv"), reference)
        ranked = sorted(drops.items(), key=lambda item: item[1][0], reverse=True)
        print(f"{net}: {len(drops)} instances; worst {1000 * ranked[0][1][0]:.2f} mV"
              f" ({100 * ranked[0][1][0] / args.supply_volts:.3f}% of {args.supply_volts} V)")
        print(f"  {'mV':>6} {'x um':>8} {'y um':>8} {'uW':>8}  cell  instance")
        for name, (drop, x, y) in ranked[:args.count]:
            # The voltage table writes names with the layout's escapes, the power table without. A name that the power
            # table still does not hold shows '-', never a zero.
            plain = name.replace("\\", "")
            cell, power = ("-", "-")
            if plain in powers:
                cell, power = powers[plain][0], f"{1e6 * powers[plain][1]:.2f}"
            print(f"  {1000 * drop:6.2f} {x:8.2f} {y:8.2f} {power:>8}  {cell}  {name}")
        # The worst drop among instances more than 5 um from every listed one shows the drop away from the hot spots.
        listed = [(x, y) for _, (_, x, y) in ranked[:args.count]]
        for name, (drop, x, y) in ranked[args.count:]:
            if all(abs(x - lx) > 5 or abs(y - ly) > 5 for lx, ly in listed):
                print(f"  away from those: {1000 * drop:.2f} mV at ({x:.2f}, {y:.2f}) um, {name}")
                break


if __name__ == "__main__":
    main()
