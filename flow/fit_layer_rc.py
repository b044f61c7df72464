#!/usr/bin/env python3
import re
import sys

import numpy as np

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
CUTS = ['Via1', 'Via2', 'Via3', 'Via4']
MINIMUM_LENGTH = 20.0  # um
MINIMUM_NETS = 1000

CAPACITANCE_UNITS = {'FF': 1e-3, 'PF': 1.0, 'NF': 1e3}  # to pF
RESISTANCE_UNITS = {'OHM': 1.0, 'KOHM': 1e3}  # to ohm


def fail(message):
    sys.exit(f'fit_layer_rc.py: {message}')


def read_lines(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    if not lines:
        fail(f'{path} is empty')
    return lines


# SPEF
# Total capacitance in pF and the sum of the resistors in ohm of every net.
def read_spef(path):
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    section = None
    net = None
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or line.startswith('//'):
            continue
        keyword = fields[0]
        if keyword in ('*C_UNIT', '*R_UNIT'):
            units = CAPACITANCE_UNITS if keyword == '*C_UNIT' else RESISTANCE_UNITS
            if len(fields) != 3 or fields[2].upper() not in units:
                fail(f'{path}:{number}: unknown unit "{line}"')
            value = float(fields[1]) * units[fields[2].upper()]
            if keyword == '*C_UNIT':
                capacitance_unit = value
            else:
                resistance_unit = value
        elif keyword == '*NAME_MAP':
            section = 'map'
        elif keyword == '*D_NET':
            if capacitance_unit is None or resistance_unit is None:
                fail(f'{path}:{number}: net before *C_UNIT and *R_UNIT')
            name = names.get(fields[1], fields[1]).replace('\\', '')
            net = nets[name] = [float(fields[2]) * capacitance_unit, 0.0]
            section = None
        elif keyword == '*RES':
            section = 'res'
        elif keyword.startswith('*') and section == 'map' and len(fields) == 2:
            names[keyword] = fields[1]
        elif keyword.startswith('*'):
            section = None
        elif section == 'res':
            if len(fields) != 4:
                fail(f'{path}:{number}: unparsed resistor "{line}"')
            net[1] += float(fields[3]) * resistance_unit
    if not nets:
        fail(f'{path} holds no *D_NET')
    return nets


# DEF
# Routed length in um on each layer and via count on each cut layer of every net. Patches
# (RECT) add no length.
def cut_layer(via, path):
    match = re.match(r'(TopVia\d|Via\d)', via)
    if not match:
        fail(f'{path}: cannot tell the cut layer of via {via}')
    return match.group(1)


def add_wiring(tokens, lengths, cuts, units, path, net):
    layer = tokens[0]
    previous = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            end = tokens.index(')', index)
            point = tokens[index + 1:end]
            x = previous[0] if point[0] == '*' else float(point[0])
            y = previous[1] if point[1] == '*' else float(point[1])
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
            index = end + 1
        elif token == 'RECT':
            index = tokens.index(')', index) + 1
        elif token == 'MASK':
            index += 2
        elif re.match(r'[A-Za-z]', token):
            # A point after a via would continue on the via's other layer, which this reader
            # does not follow.
            if index + 1 < len(tokens) and tokens[index + 1] == '(':
                fail(f'{path}: net {net} continues after via {token}')
            cut = cut_layer(token, path)
            cuts[cut] = cuts.get(cut, 0) + 1
            index += 1
        else:
            fail(f'{path}: net {net}: unparsed token {token} in wiring')


def read_def(path):
    units = None
    declared = None
    nets = {}
    in_nets = False
    tokens = []
    for line in read_lines(path):
        fields = line.split()
        if fields[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            units = float(fields[3])
        elif fields[:1] == ['NETS']:
            declared = int(fields[1])
            in_nets = True
        elif fields[:2] == ['END', 'NETS']:
            in_nets = False
            if tokens or len(nets) != declared:
                fail(f'{path}: NETS section declares {declared} nets and holds {len(nets)} whole ones')
        elif in_nets:
            tokens += line.replace('(', ' ( ').replace(')', ' ) ').split()
            if tokens and tokens[-1] == ';':
                name = tokens[1].replace('\\', '')
                lengths, cuts = {}, {}
                statements = re.split(r' (?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) ', ' '.join(tokens[:-1]))
                for statement in statements[1:]:
                    wiring = statement.split(' + ')[0].split()
                    add_wiring(wiring, lengths, cuts, units, path, name)
                nets[name] = (lengths, cuts)
                tokens = []
    if units is None:
        fail(f'{path} has no UNITS DISTANCE MICRONS')
    if not nets or in_nets:
        fail(f'{path} holds no whole NETS section')
    return nets


# FIT
def main():
    if len(sys.argv) != 3:
        fail('usage: fit_layer_rc.py ROUTED.def NOMINAL.spef')
    wires = read_def(sys.argv[1])
    parasitics = read_spef(sys.argv[2])

    rows, capacitances, resistances = [], [], []
    for name, (lengths, cuts) in wires.items():
        if name not in parasitics or sum(lengths.values()) < MINIMUM_LENGTH:
            continue
        if set(lengths) - set(LAYERS) or set(cuts) - set(CUTS):
            continue
        rows.append([lengths.get(layer, 0.0) for layer in LAYERS])
        capacitances.append(parasitics[name][0])
        resistances.append(parasitics[name][1])
    if len(rows) < MINIMUM_NETS:
        fail(f'only {len(rows)} nets of {MINIMUM_LENGTH:g} um or more on {LAYERS[0]} to {LAYERS[-1]} '
             f'match between the DEF and the SPEF, {MINIMUM_NETS} needed')

    # The resistance is fitted on length alone, so each layer's figure carries the routed vias.
    lengths = np.array(rows)
    for index, layer in enumerate(LAYERS):
        if not lengths[:, index].any():
            fail(f'no qualifying net runs on {layer}')
    capacitance, *_ = np.linalg.lstsq(lengths, np.array(capacitances), rcond=None)
    resistance, *_ = np.linalg.lstsq(lengths, np.array(resistances) * 1e-3, rcond=None)
    if (capacitance <= 0).any() or (resistance <= 0).any():
        fail('fit gives a value of zero or less')

    for index, layer in enumerate(LAYERS):
        print(f'{layer} {resistance[index]:.2E} {capacitance[index]:.2E}')
    print(f'nets {len(rows)}')


if __name__ == '__main__':
    main()
