#!/usr/bin/env python3
"""Print the timing-model figures that the integration notes quote, from one views folder.

Usage: model_figures.py VIEWS_FOLDER

Reads rac_ss.lib, rac_tt.lib and rac_ff.lib (written by `make views` or `make views-eco`) and prints, for each
corner, the larger of rise and fall of:
  - clk to vd_tvalid at 5.76 fF (cell_rise / cell_fall at that load index),
  - the worst (largest) setup and hold of the rq_tdata bits to clk,
  - ring_clk to ring_out_valid at 5.76 fF.
A file, pin, arc or load index that is not found is an error (exit 1), never a blank figure.
"""
import re
import sys
from pathlib import Path

# The Liberty group reader of the kit update (comments and strings skipped, every brace matched).
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'eco'))
from kit import KitError, child_groups  # noqa: E402

LOAD = 5.76


def groups(text, start, end, keyword):
    """(name, body) of every group of that keyword directly inside text[start:end]."""
    return [(name, text[body:close - 1])
            for kind, name, _, body, close in child_groups(text, start, end) if kind == keyword]


def pin_blocks(text):
    """(pin name, body) of every pin of the model's cell, those inside a bus among them."""
    library = child_groups(text, 0, len(text))
    if len(library) != 1 or library[0][0] != 'library':
        raise ValueError('not one library group')
    cells = [g for g in child_groups(text, library[0][3], library[0][4] - 1) if g[0] == 'cell']
    if len(cells) != 1:
        raise ValueError(f'{len(cells)} cells in the library, one expected')
    _, _, _, body, close = cells[0]
    for kind, name, _, inner, inner_close in child_groups(text, body, close - 1):
        if kind == 'pin':
            yield name, text[inner:inner_close - 1]
        elif kind == 'bus':
            yield from groups(text, inner, inner_close - 1, 'pin')


def timing_groups(body):
    return [b for _, b in groups(body, 0, len(body), 'timing')]


def attr(group, name):
    m = re.search(name + r'\s*:\s*"?([A-Za-z_0-9]+)"?\s*;', group)
    return m.group(1) if m else None


def table(group, name):
    m = re.search(name + r'\([^)]*\)\s*\{(.*?)\}', group, re.S)
    if not m:
        return None
    idx = re.search(r'index_1\("([^"]+)"\)', m.group(1))
    vals = re.search(r'values\("([^"]+)"\)', m.group(1))
    if not vals:
        return None
    values = [float(v) for v in vals.group(1).split(',')]
    index = [float(v) for v in idx.group(1).split(',')] if idx else None
    return index, values


def clock_to_output(pins, pin, clock):
    for group in timing_groups(pins[pin]):
        if attr(group, 'related_pin') == clock and attr(group, 'timing_type') == 'rising_edge':
            figures = []
            for name in ('cell_rise', 'cell_fall'):
                found = table(group, name)
                if not found or not found[0]:
                    raise ValueError(f'{pin}: no {name} table')
                index, values = found
                hits = [k for k, x in enumerate(index) if abs(x - LOAD) < 1e-6]
                if not hits:
                    raise ValueError(f'{pin}: no load index {LOAD} fF')
                figures.append(values[hits[0]])
            return max(figures)
    raise ValueError(f'{pin}: no rising_edge arc from {clock}')


def constraint(pins, prefix, clock, kind):
    worst = None
    for pin, body in pins.items():
        if not pin.startswith(prefix + '['):
            continue
        for group in timing_groups(body):
            if attr(group, 'related_pin') == clock and attr(group, 'timing_type') == kind:
                for name in ('rise_constraint', 'fall_constraint'):
                    found = table(group, name)
                    if not found:
                        raise ValueError(f'{pin}: no {name} in {kind}')
                    v = max(found[1])
                    worst = v if worst is None else max(worst, v)
    if worst is None:
        raise ValueError(f'no {kind} arc on any {prefix} bit')
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    rows = []
    for corner in ('ss', 'tt', 'ff'):
        path = f'{folder}/rac_{corner}.lib'
        with open(path) as f:
            pins = dict(pin_blocks(f.read()))
        for need in ('vd_tvalid', 'ring_out_valid'):
            if need not in pins:
                raise SystemExit(f'{path}: no pin {need}')
        rows.append((corner.upper(),
                     clock_to_output(pins, 'vd_tvalid', 'clk'),
                     constraint(pins, 'rq_tdata', 'clk', 'setup_rising'),
                     constraint(pins, 'rq_tdata', 'clk', 'hold_rising'),
                     clock_to_output(pins, 'ring_out_valid', 'ring_clk')))
    print(f'timing model figures of {folder} (ps, larger of rise and fall)')
    print('corner  clk->vd_tvalid@5.76fF  rq_tdata setup  rq_tdata hold  ring_clk->ring_out_valid@5.76fF')
    for r in rows:
        print(f'{r[0]:6}  {r[1]:21.1f}  {r[2]:14.1f}  {r[3]:13.1f}  {r[4]:30.1f}')


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, KitError) as e:
        sys.exit(f'model_figures: {e}')
