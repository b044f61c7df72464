import os
import sys

PATH_COUNT = 10


def read_table(file_name):
    if not os.path.isfile(file_name):
        sys.exit('%s is missing' % file_name)
    design = None
    paths = []
    with open(file_name) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'design' and len(fields) == 3:
                design = (float(fields[1]), float(fields[2]))
            elif fields[0] == 'path' and len(fields) >= 3:
                paths.append(fields[1:])
            else:
                sys.exit('%s:%d: cannot parse %r' % (file_name, number, line))
    if design is None:
        sys.exit('%s: no design line' % file_name)
    return design, paths


extraction_file, estimate_file, report_file, estimate_rc = sys.argv[1:]
extraction_design, extraction_paths = read_table(extraction_file)
estimate_design, estimate_paths = read_table(estimate_file)

# PAIR THE PATHS
if len(extraction_paths) != PATH_COUNT:
    sys.exit('%s: %d paths, expected %d' % (extraction_file, len(extraction_paths), PATH_COUNT))
if len(estimate_paths) != PATH_COUNT:
    sys.exit('%s: %d paths traced on the estimate, expected %d' % (estimate_file, len(estimate_paths), PATH_COUNT))
rows = []
for index, (extracted, estimated) in enumerate(zip(extraction_paths, estimate_paths), 1):
    pins = extracted[1].split(' ')
    start, end = pins[0], pins[-1]
    if len(estimated) != 3 or estimated[1:] != [start, end]:
        sys.exit('path %d: estimate line %r does not match %s to %s' % (index, '\t'.join(estimated), start, end))
    # The difference is taken from the printed figures, so that every row adds up as shown.
    extraction_slack = round(float(extracted[0]), 3)
    estimate_slack = round(float(estimated[0]), 3)
    rows.append((start, end, '%+.3f' % estimate_slack, '%+.3f' % extraction_slack, '%+.3f' % (extraction_slack - estimate_slack)))

# REPORT
if estimate_rc:
    values = 'the platform values, then %s' % estimate_rc
else:
    values = 'the platform values only'
heading = ('Start', 'End', 'Estimate (ns)', 'Extraction (ns)', 'Difference (ns)')
widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]


def table_line(cells):
    return '| ' + ' | '.join(cell.ljust(width) for cell, width in zip(cells, widths)) + ' |'


with open(report_file, 'w') as report:
    report.write('Setup at the slow corner: global-route estimate of 7_grt.odb with %s,\n' % values)
    report.write('against the extraction of 8_route.odb (8_route_slow.spef), through the same pins.\n')
    report.write('Difference is extraction less estimate.\n\n')
    report.write(table_line(heading) + '\n')
    report.write(table_line(['-' * width for width in widths]) + '\n')
    for row in rows:
        report.write(table_line(row) + '\n')
    report.write('\n')
    report.write('| Parasitics | WNS (ns) | TNS (ns) |\n')
    report.write('| ---------- | -------- | -------- |\n')
    report.write('| Estimate   | %+8.3f | %+8.3f |\n' % estimate_design)
    report.write('| Extraction | %+8.3f | %+8.3f |\n' % extraction_design)
