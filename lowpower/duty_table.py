"""Table of the bank enable duty from the DUTY lines of a workload log."""
import re
import sys

pattern = re.compile(r"^DUTY \S*gen_slice\[(\d+)\]\S* cycles (\d+) write (\d+) read (\d+) fallback (\d+)$")
rows = []
with open(sys.argv[1]) as stream:
    for line in stream:
        found = pattern.match(line.strip())
        if found:
            rows.append(tuple(int(value) for value in found.groups()))
if len(rows) != 8:
    raise SystemExit(f"duty_table.py: {len(rows)} slices in {sys.argv[1]}, 8 expected")

print(f"{'bank':>4} {'cycles':>7} {'write':>7} {'%':>6} {'read':>7} {'%':>6} {'fallback':>8} {'%':>6}")
totals = [0, 0, 0]
for slice_index, cycles, write, read, fallback in sorted(rows):
    print(f"{slice_index:>4} {cycles:>7} {write:>7} {100 * write / cycles:6.1f} {read:>7} {100 * read / cycles:6.1f}"
          f" {fallback:>8} {100 * fallback / cycles:6.1f}")
    totals = [total + value for total, value in zip(totals, (write, read, fallback))]
cycles = rows[0][1]
print(f"mean {cycles:>7} {totals[0] / 8:7.0f} {100 * totals[0] / 8 / cycles:6.1f} {totals[1] / 8:7.0f}"
      f" {100 * totals[1] / 8 / cycles:6.1f} {totals[2] / 8:8.0f} {100 * totals[2] / 8 / cycles:6.1f}")
