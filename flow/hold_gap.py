"""Hold at the fast corner, endpoint by endpoint: the extraction of the detailed route against
the global-route estimate, by endpoint class. Reads the two lists that flow/hold_gap.tcl writes
and fails on a missing file, a line it cannot parse, or lists without a common endpoint."""
import os
import sys

WORST_ROWS = 20


def read_ends(file_name):
    if not os.path.isfile(file_name):
        sys.exit('%s is missing' % file_name)
    ends = {}
    with open(file_name) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4 or fields[0] != 'end':
                sys.exit('%s:%d: cannot parse %r' % (file_name, number, line))
            try:
                slack = round(float(fields[2]), 3)
            except ValueError:
                sys.exit('%s:%d: cannot parse %r' % (file_name, number, line))
            ends[fields[1]] = (slack, fields[3])
    if not ends:
        sys.exit('%s: no endpoint' % file_name)
    return ends


def end_class(end, start):
    pin = end.rsplit('/', 1)[-1]
    if start.startswith('scan_in'):
        return 'scan input to its chain\'s first register'
    if '/' not in start:
        return 'other input port'
    if '_reg/' not in end:
        return 'SRAM input pin'
    if pin == 'SCD':
        return 'scan chain link (SCD)'
    return 'register data or control pin'


extraction_file, estimate_file, report_file = sys.argv[1:]
extraction = read_ends(extraction_file)
estimate = read_ends(estimate_file)
rows = []
for end, (slack, start) in extraction.items():
    if end in estimate:
        rows.append((slack, estimate[end][0], round(slack - estimate[end][0], 3), end, start))
if not rows:
    sys.exit('no endpoint is in both lists')
rows.sort()

classes = {}
for row in rows:
    classes.setdefault(end_class(row[3], row[4]), []).append(row[2])

with open(report_file, 'w') as report:
    report.write('Hold at the fast corner, endpoint by endpoint: extraction of 8_route.odb (8_route_fast.spef)\n')
    report.write('against the global-route estimate of 7_grt.odb (platform values, then flow/layer_rc.tcl).\n')
    report.write('Endpoints within 0.40 ns on both: %d. Gap is extraction less estimate.\n\n' % len(rows))
    report.write('| Class | Endpoints | Largest loss (ns) | 5th percentile (ns) | Median (ns) |\n')
    report.write('| ----- | --------- | ----------------- | ------------------- | ----------- |\n')
    for name in sorted(classes, key=lambda name: min(classes[name])):
        gaps = sorted(classes[name])
        report.write('| %s | %d | %+.3f | %+.3f | %+.3f |\n' % (
            name, len(gaps), gaps[0], gaps[len(gaps) // 20], gaps[len(gaps) // 2]))
    report.write('\nWorst %d endpoints on the extraction:\n\n' % WORST_ROWS)
    report.write('| Extraction (ns) | Estimate (ns) | Gap (ns) | Endpoint | Start |\n')
    report.write('| --------------- | ------------- | -------- | -------- | ----- |\n')
    for row in rows[:WORST_ROWS]:
        report.write('| %+.3f | %+.3f | %+.3f | %s | %s |\n' % row)
