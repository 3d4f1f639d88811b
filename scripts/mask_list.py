#!/usr/bin/env python3
"""Mask list: the GDS layers on which two layouts differ, from an XOR of each layer's flat geometry."""

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {'pin', 'label', 'net', 'blockage'}
LAYOUTS = []
STORE = []


class InputError(Exception):
    pass


def layer_names(properties_path, technology_path):
    """Name of each (layer, datatype): the kit's layer properties first, then the LEF/DEF layer map of its technology."""
    names = {}
    try:
        root = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f'layer properties {properties_path}: {error}')
    for entry in root.iter('properties'):
        source = re.fullmatch(r'\s*(\d+)/(\d+)(@\d+)?\s*', entry.findtext('source') or '')
        label = re.fullmatch(r'\s*\d+\s*/\s*\d+\s+(.+?)\s*', entry.findtext('name') or '')
        if not source or not label:
            continue
        words = label.group(1).split()
        if words[-1].lower() == 'drawing' and len(words) > 1:
            name = '_'.join(words[:-1])
        elif words[-1].lower() in PURPOSES and len(words) > 1:
            name = '_'.join(words[:-1]) + '.' + words[-1].lower()
        else:
            name = '_'.join(words)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise InputError(f'layer properties {properties_path}: no named layers')

    if technology_path:
        try:
            root = ElementTree.parse(technology_path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise InputError(f'technology {technology_path}: {error}')
        for mapping in root.iter('layer-map'):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping.text or ''):
                base, _, purpose = name.partition('.')
                names.setdefault((int(layer), int(datatype)), base + ('.' + purpose.lower() if purpose else ''))
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f'{path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f'{path}: {len(tops)} top cells ({", ".join(cell.name for cell in tops[:4])})')
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    shapes = sum(layout.cell(cell).shapes(index).size() for cell in range(layout.cells()) for index in layers.values())
    if not layers or shapes == 0:
        raise InputError(f'{path}: no shapes')
    return layout, layers


def flat_texts(top, index):
    found = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror())] += 1
        shapes.next()
    return found


def compare_layer(key):
    """Polygon count, area in square dbu and extent of the XOR on one layer, and the texts found on one side only."""
    # Deep mode keeps each file's cell tree, so a cell moved intact still shows at both of its places.
    # A region drops texts, which are compared apart.
    if not STORE:
        STORE.append(db.DeepShapeStore())
        STORE[0].threads = 1
    regions = []
    texts = []
    for layout, layers in LAYOUTS:
        if key in layers:
            top = layout.top_cell()
            regions.append(db.Region(top.begin_shapes_rec(layers[key]), STORE[0]))
            texts.append(flat_texts(top, layers[key]))
        else:
            regions.append(db.Region())
            texts.append(collections.Counter())
    difference = regions[0] ^ regions[1]
    extent = difference.bbox()
    unmatched = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return key, difference.count(), difference.area(), None if extent.empty() else extent, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before', help='GDS of the earlier release')
    parser.add_argument('after', help='GDS of the later release')
    parser.add_argument('-o', '--output', required=True, help='mask list to write')
    parser.add_argument('--allow', help='comma-separated layers allowed to differ, by name (M2) or number (20/0); '
                        'any other changed layer fails')
    platform = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'KLayout')
    parser.add_argument('--layer-properties', default=os.path.join(platform, 'asap7.lyp'))
    parser.add_argument('--technology', default=os.path.join(platform, 'asap7.lyt'))
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    try:
        # Layer names and allowed layers
        names = layer_names(arguments.layer_properties, arguments.technology)
        allowed = set()
        if arguments.allow is not None:
            by_name = {name: key for key, name in names.items()}
            for item in filter(None, (item.strip() for item in arguments.allow.split(','))):
                number = re.fullmatch(r'(\d+)/(\d+)', item)
                if number:
                    allowed.add((int(number.group(1)), int(number.group(2))))
                elif item in by_name:
                    allowed.add(by_name[item])
                else:
                    raise InputError(f'--allow: no layer named {item}')

        # Both layouts
        LAYOUTS.extend([read_layout(arguments.before), read_layout(arguments.after)])
        (before, _), (after, _) = LAYOUTS
        if before.dbu != after.dbu:
            raise InputError(f'database units differ: {before.dbu} and {after.dbu} um')
        if before.top_cell().name != after.top_cell().name:
            raise InputError(f'top cells differ: {before.top_cell().name} and {after.top_cell().name}')
        keys = sorted(set(LAYOUTS[0][1]) | set(LAYOUTS[1][1]))

        # Layers side by side
        # The workers are forked after both files are read, so each shares the two layouts.
        with concurrent.futures.ProcessPoolExecutor(max(1, arguments.threads), multiprocessing.get_context('fork')) as pool:
            results = {result[0]: result[1:] for result in pool.map(compare_layer, keys)}
    except (InputError, OSError, RuntimeError, concurrent.futures.process.BrokenProcessPool) as error:
        print(f'FAIL mask list: {error}')
        sys.exit(2)
    if set(results) != set(keys):
        print(f'FAIL mask list: {len(results)} of {len(keys)} layers compared')
        sys.exit(2)

    # List
    dbu = before.dbu
    changed = []
    changed_lines = []
    lines = [f'# mask list: XOR of each layer\'s flat geometry, tolerance 0',
             f'# before {arguments.before}',
             f'# after  {arguments.after}',
             f'# {"layer":<8} {"name":<12} {"verdict":<10} {"polygons":>9} {"area_um2":>14} {"texts":>6}  extent_um']
    for key in keys:
        polygons, area, extent, texts = results[key]
        present = [side for side, (_, layers) in zip(('before', 'after'), LAYOUTS) if key in layers]
        differs = polygons > 0 or texts > 0 or len(present) == 1
        name = names.get(key, '-')
        if differs:
            changed.append((key, name))
        where = '-' if extent is None else \
            f'({extent.left * dbu:.3f},{extent.bottom * dbu:.3f};{extent.right * dbu:.3f},{extent.top * dbu:.3f})'
        note = f'  only in {present[0]}' if len(present) == 1 else ''
        line = f'{f"{key[0]}/{key[1]}":<10} {name:<12} {"changed" if differs else "unchanged":<10} ' \
            f'{polygons:>9} {area * dbu * dbu:>14.6f} {texts:>6}  {where}{note}'
        lines.append(line)
        if differs:
            changed_lines.append(line)

    listed = ', '.join(f'{name} {key[0]}/{key[1]}' for key, name in changed) or 'none'
    summary = f'summary: {len(changed)} of {len(keys)} layers changed: {listed}'
    refused = [(key, name) for key, name in changed if key not in allowed]
    if arguments.allow is not None:
        allowed_names = ', '.join(names.get(key, f'{key[0]}/{key[1]}') for key in sorted(allowed)) or 'none'
        if refused:
            summary += '; not allowed: ' + ', '.join(f'{name} {key[0]}/{key[1]}' for key, name in refused)
        summary += f' (allowed {allowed_names})'
    lines.append(summary)
    try:
        with open(arguments.output, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    except OSError as error:
        print(f'FAIL mask list: {error}')
        sys.exit(2)

    # Verdict
    print('\n'.join(changed_lines + [summary]))
    if arguments.allow is not None:
        verdict = 'FAIL' if refused else 'PASS'
        print(f'{verdict} mask list: {len(changed)} of {len(keys)} layers changed, {len(refused) or "none"} outside '
              f'the allowed ones ({time.time() - start:.0f} s, {arguments.output})')
        sys.exit(1 if refused else 0)
    print(f'mask list: {len(changed)} of {len(keys)} layers changed ({time.time() - start:.0f} s, {arguments.output})')


if __name__ == '__main__':
    main()
