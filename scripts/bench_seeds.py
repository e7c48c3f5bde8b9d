#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Every log must hold BENCH PASS, no BENCH FAIL, and rate_pct once.
rates = {}
failed = []
for name in sys.argv[1:]:
    path = Path(name)
    match = re.fullmatch(r'(\w+)_(\d+)\.log', path.name)
    if not match:
        failed.append(f'{name}: not a seed log')
        continue
    simulator, seed = match.group(1), int(match.group(2))
    lines = path.read_text(errors='replace').splitlines()
    found = [float(m.group(1)) for line in lines for m in [re.match(r'FIGURE rate_pct ([0-9.]+)$', line)] if m]
    passed = 'BENCH PASS' in lines
    if not passed or any('BENCH FAIL' in line for line in lines) or len(found) != 1:
        failed.append(f'{name}: no pass or no single rate_pct')
        continue
    rates.setdefault(simulator, {})[seed] = found[0]

seeds = sorted({seed for by_seed in rates.values() for seed in by_seed})
print('seed  ' + '  '.join(f'{simulator:>10}' for simulator in sorted(rates)))
for seed in seeds:
    print(f'{seed:>4}  ' + '  '.join(f'{rates[simulator].get(seed, float("nan")):>10.1f}' for simulator in sorted(rates)))
for simulator in sorted(rates):
    values = list(rates[simulator].values())
    print(f'{simulator}: rate_pct {min(values):.1f} to {max(values):.1f}, mean {sum(values) / len(values):.2f}, '
          f'over {len(values)} seeds')
for line in failed:
    print(f'bench_seeds: {line}')
sys.exit(1 if failed or not rates else 0)
