#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power_report.py: checks of both windows and the idle-power ratio
# -----------------------------------------------------------------------------
"""Usage: idle_power_report.py FOLDER INPUTS_JSON"""

import json
import math
import os
import re
import sys

TARGET_RATIO = 0.15
MISSING_LIMIT = 0.02
MARKER_TOLERANCE_NS = 1.0
NO_ACTIVITY = {'unannotated', 'propagated', 'default'}
WINDOWS = {'full': ('full_start_ns', 'full_end_ns'), 'idle': ('idle_start_ns', 'idle_end_ns')}


def read_text(path):
    with open(path) as handle:
        return handle.read()


def pairs(path):
    found = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 2:
            found[fields[0]] = fields[1]
    return found


def power_total(path, name=None):
    """Total power of a report_power JSON, of the design or summed over instances."""
    # sta writes the escapes of hierarchical names as they are, \[ included
    data = json.loads(read_text(path).replace('\\', '\\\\'))
    if name:
        return float(data[name]['total'])
    return sum(float(entry['total']) for entry in data)


def vcd_time_stamps(path):
    count = 0
    with open(path, 'rb') as handle:
        for line in handle:
            if line.startswith(b'#'):
                count += 1
    return count


def sta_results(folder, window, entry):
    """Coverage and power of one window, with the failures they show."""
    failures = []
    result_path = os.path.join(folder, f'{window}.result')
    if not os.path.exists(result_path):
        return [f'{window} window: sta gave no result']
    counts = {name: int(value) for name, value in pairs(result_path).items()}
    pins = {name[len('pins_'):]: value for name, value in counts.items() if name.startswith('pins_')}
    unknown = sum(value for name, value in pins.items() if name in NO_ACTIVITY)
    annotated = sum(value for name, value in pins.items() if name not in NO_ACTIVITY)
    missing = unknown / max(annotated + unknown, 1)
    missing_parasitics = counts['missing_parasitics'] / max(counts['drivers'], 1)
    entry.update(pins=pins, missing_activity_fraction=round(missing, 5),
                 drivers=counts['drivers'], drivers_without_parasitics=counts['missing_parasitics'],
                 partitions=counts['partitions'], srams=counts['srams'])
    if annotated == 0 or missing > MISSING_LIMIT:
        failures.append(f'{window} window: activity missing on {100 * missing:.1f}% of pins')
    if missing_parasitics > MISSING_LIMIT:
        failures.append(f'{window} window: parasitics missing on {100 * missing_parasitics:.1f}% of drivers')

    # power
    total = power_total(os.path.join(folder, f'{window}.design.json'), 'Total')
    sram = power_total(os.path.join(folder, f'{window}.sram.json'))
    entry.update(total_w=total, sram_w=sram, standard_cell_w=total - sram)
    if not math.isfinite(total - sram) or total - sram <= 0:
        failures.append(f'{window} window: no standard-cell power')
    return failures


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 1
    folder = sys.argv[1]
    inputs = json.loads(read_text(sys.argv[2]))
    failures = []
    result = {'target_ratio': TARGET_RATIO, 'corner': 'typ_1p20V_25C', 'inputs': inputs,
              'excluded': 'SRAM macros (RM_IHPSG13_2P_256x32_c2_bm_bist)', 'windows': {}}

    # bench run
    log_path = os.path.join(folder, 'run.log')
    log = read_text(log_path) if os.path.exists(log_path) else ''
    status_path = os.path.join(folder, 'run.status')
    if not os.path.exists(status_path) or read_text(status_path).strip() != '0':
        failures.append('the gate-level simulation did not finish')

    # the bench's verdict is its last line, simulator notes aside
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith('- ')]
    if not lines or lines[-1] != 'BENCH PASS' or re.search(r'BENCH FAIL|%Error|Assertion failed', log):
        failures.append('the gate-level workload run did not pass')
    printed = {name: float(value) for name, value in re.findall(r'^FIGURE (\w+_ns) (\d+)$', log, re.M)}
    markers_path = os.path.join(folder, 'windows.txt')
    markers = {name: float(value) for name, value in pairs(markers_path).items()} \
        if os.path.exists(markers_path) else {}
    if 'unclosed_window_ns' in markers:
        failures.append('a window was still open when the run ended')

    period_ns = float(inputs['clk_smp_period_ns'])
    for window, (start_name, end_name) in WINDOWS.items():
        entry = {}
        result['windows'][window] = entry

        # markers
        if start_name not in markers or end_name not in markers:
            failures.append(f'{window} window: marker missing from the run')
            continue
        start, end = markers[start_name], markers[end_name]
        entry.update(start_ns=start, end_ns=end, clk_smp_cycles=round((end - start) / period_ns, 1))
        for name in (start_name, end_name):
            if name not in printed or abs(printed[name] - markers[name]) > MARKER_TOLERANCE_NS:
                failures.append(f'{window} window: {name} differs from the bench log')
        if end - start < period_ns:
            failures.append(f'{window} window: shorter than one clk_smp period')

        # activity file
        vcd_path = os.path.join(folder, f'{window}.vcd')
        if not os.path.exists(vcd_path) or vcd_time_stamps(vcd_path) < 2:
            failures.append(f'{window} window: no value changes dumped')
            continue

        # sta results
        try:
            failures += sta_results(folder, window, entry)
        except (OSError, ValueError, KeyError, TypeError) as problem:
            failures.append(f'{window} window: sta results unreadable ({problem})')

    # ratio
    full = result['windows'].get('full', {}).get('standard_cell_w')
    idle = result['windows'].get('idle', {}).get('standard_cell_w')
    ratio = idle / full if full and idle is not None and full > 0 else None
    result['ratio'] = ratio
    if ratio is not None and ratio > TARGET_RATIO:
        failures.append(f'idle power is {100 * ratio:.1f}% of full load, above {100 * TARGET_RATIO:.0f}%')
    if ratio is None:
        failures.append('no ratio')
    result['failures'] = failures
    result['pass'] = not failures

    with open(os.path.join(folder, 'idle_power.json'), 'w') as handle:
        json.dump(result, handle, indent=2)
        handle.write('\n')

    # summary
    for window in WINDOWS:
        watts = result['windows'].get(window, {}).get('standard_cell_w')
        figure = f'{1000 * watts:9.3f} mW' if watts is not None else '        none'
        print(f'{window:<5} standard-cell power  {figure}')
    print(f'ratio                      {100 * ratio:8.2f} %' if ratio is not None else 'ratio                          none')
    print(f'target                     {100 * TARGET_RATIO:8.2f} % at most')
    for failure in failures:
        print(f'FAIL {failure}')
    print('idle power PASS' if not failures else 'idle power FAIL')
    return 0 if not failures else 1


if __name__ == '__main__':
    sys.exit(main())
